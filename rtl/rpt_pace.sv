module rpt_pace (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         open,
  input  logic         scan_en,
  input  logic [8:0]   pace_rate,
  input  logic [7:0]   pace_depth,
  input  logic         head_valid,
  input  logic [255:0] head_data,
  output logic         head_take,
  output logic         rpt_valid,
  output logic [255:0] rpt_data,
  input  logic         rpt_ready,
  output logic         sent
);

  logic [15:0]  tokens;
  logic [15:0]  limit;
  logic [16:0]  refill_idle;
  logic [16:0]  refill_spent;
  logic [15:0]  tokens_idle;
  logic [15:0]  tokens_spent;
  logic         token_ready;
  logic         load;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_clk;
  logic         output_clk;

  // token bucket, 8 fractional bits
  assign limit = {pace_depth, 8'd0};
  assign token_ready = tokens[15:8] != 8'd0;
  assign refill_idle = 17'(tokens) + 17'(pace_rate);
  assign refill_spent = 17'(tokens) - 17'd256 + 17'(pace_rate);
  assign tokens_idle = refill_idle > 17'(limit) ? limit : refill_idle[15:0];
  assign tokens_spent = refill_spent > 17'(limit) ? limit : refill_spent[15:0];

  // The queue head is taken whenever the skid register is free, so rpt_ready
  // never reaches the queue read address. A token is spent only on the move
  // into the output register.
  assign head_take = head_valid && !skid_valid;
  assign load = open && (skid_valid || head_valid) && token_ready && (!rpt_valid || rpt_ready);

  // skid register
  clock_gate u_skid_gate (
    .clk     (clk),
    .en      (head_take && !load),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= head_data;
  end

  // output register
  clock_gate u_output_gate (
    .clk     (clk),
    .en      (load),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rpt_data <= skid_valid ? skid_data : head_data;
  end

  // The bucket resets full because the depth register holds its reset value by
  // the last reset edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= limit;
      skid_valid <= 1'b0;
      rpt_valid <= 1'b0;
      sent <= 1'b0;
    end else begin
      tokens <= load ? tokens_spent : tokens_idle;
      skid_valid <= skid_valid ? !load : head_take && !load;
      rpt_valid <= open && (load || (rpt_valid && !rpt_ready));
      sent <= rpt_valid && rpt_ready;
    end
  end

endmodule
