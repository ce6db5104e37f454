module transport #(
  parameter int WIDTH = 154
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic         out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic         first_valid;
  logic [WIDTH-1:0] first_data;
  logic         first_clk;
  logic         second_clk;

  // data stages
  clock_gate u_first_gate (
    .clk     (clk),
    .en      (in_valid),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  clock_gate u_second_gate (
    .clk     (clk),
    .en      (first_valid),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= in_data;
  end

  always_ff @(posedge second_clk) begin
    out_data <= first_data;
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
      out_valid <= first_valid;
    end
  end

endmodule
