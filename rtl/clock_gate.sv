module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst_n,
  input  logic test_en,
  output logic gclk
);

  logic enable;

  // open while the domain is in reset so gated registers take their reset values
  assign enable = en | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
