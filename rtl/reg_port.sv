module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:2] reg_addr,
  input  logic [10:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        bundle_write,
  output logic [15:2] bundle_addr,
  output logic [10:0] bundle_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic req_sampled;
  logic ack_sync;
  logic rdata_clk;

  // pin registers
  always_ff @(posedge clk) begin
    bundle_write <= reg_write;
    bundle_addr <= reg_addr;
    bundle_wdata <= reg_wdata;
  end

  // The request leaves one cycle after the bundle was sampled, so the core
  // never captures a bundle that has been stable for less than a clk_reg period.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_sampled <= 1'b0;
      request <= 1'b0;
    end else begin
      req_sampled <= reg_req;
      request <= req_sampled;
    end
  end

  // acknowledge
  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_sync;
    end
  end

  // Read data is held in the core while its acknowledge is high. The gate has
  // no reset term so that only the synchronized acknowledge opens it.
  clock_gate u_rdata_gate (
    .clk     (clk),
    .en      (ack_sync & ~reg_ack),
    .rst_n   (1'b1),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= core_rdata;
  end

endmodule
