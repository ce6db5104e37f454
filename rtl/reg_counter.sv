module reg_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        count,
  input  logic        clear,
  output logic [31:0] value
);

  logic counter_clk;

  // the gate is the enable, so the clock only arrives to count or to clear
  clock_gate u_gate (
    .clk     (clk),
    .en      (count | clear),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .gclk    (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      value <= 32'd0;
    end else if (clear) begin
      value <= 32'(count);
    end else begin
      value <= value + 32'd1;
    end
  end

endmodule
