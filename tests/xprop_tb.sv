`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_PERIOD = 0.909;
  localparam real REG_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int REG_RESET_CYCLES = 4;
  localparam int CORE_CYCLES = 400;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         core_checked = 1'b0;
  logic         reg_checked = 1'b0;
  wire  [3:0]   ev_ready;
  wire          rpt_valid;
  wire  [255:0] rpt_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [35:0]  scan_out;
  int           unknown_core = 0;
  int           unknown_reg = 0;
  int           samples = 0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  dta dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ev0_valid  (1'b0),
    .ev0_data   (146'h0),
    .ev0_ready  (ev_ready[0]),
    .ev1_valid  (1'b0),
    .ev1_data   (146'h0),
    .ev1_ready  (ev_ready[1]),
    .ev2_valid  (1'b0),
    .ev2_data   (146'h0),
    .ev2_ready  (ev_ready[2]),
    .ev3_valid  (1'b0),
    .ev3_data   (146'h0),
    .ev3_ready  (ev_ready[3]),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (1'b0),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (16'h0),
    .reg_wdata  (32'h0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (36'h0),
    .scan_out   (scan_out)
  );

  // control outputs, from the first edge after each reset pin rises
  always @(negedge clk_core) begin
    if (core_checked) begin
      samples++;
      if ($isunknown({ev_ready, rpt_valid})) begin
        if (unknown_core < 10) begin
          $display("unknown at %.3f ns: ev_ready %b rpt_valid %b", $realtime, ev_ready, rpt_valid);
        end
        unknown_core++;
      end
    end
  end

  always @(negedge clk_reg) begin
    if (reg_checked && $isunknown(reg_ack)) begin
      if (unknown_reg < 10) begin
        $display("unknown at %.3f ns: reg_ack %b", $realtime, reg_ack);
      end
      unknown_reg++;
    end
  end

  // every register starts unknown, and each reset is held for its minimum length
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    @(posedge clk_core);
    #0.1;
    core_checked = 1'b1;
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
    #0.1;
    rst_reg_n = 1'b1;
    @(posedge clk_reg);
    #0.1;
    reg_checked = 1'b1;
  end

  // the design's assertions see unknown resets until the reset level has
  // passed the synchronizers, so they are held off until both resets end.
  initial begin
    $assertoff(0, dut);
    wait (core_checked && reg_checked);
    $asserton(0, dut);
    repeat (CORE_CYCLES) @(posedge clk_core);
    $display("XPROP samples %0d unknown %0d", samples, unknown_core + unknown_reg);
    $finish;
  end

endmodule
