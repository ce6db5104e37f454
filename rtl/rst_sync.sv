module rst_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic stage;

  // both edges of the pin are synchronized because every register resets synchronously
  always_ff @(posedge clk) begin
    stage <= rst_pin_n;
    rst_n <= stage;
  end

endmodule
