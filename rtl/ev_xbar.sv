module ev_xbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        head_valid,
  input  logic [3:0][1:0]   head_slice,
  input  logic [3:0][153:0] head_data,
  output logic [3:0]        head_pop,
  input  logic [3:0]        slice_credit,
  output logic [3:0]        out_valid,
  output logic [3:0][153:0] out_data
);

  logic [3:0]        credit_return;
  logic [3:0][3:0]   credits;
  logic [3:0][1:0]   last;
  logic [3:0][3:0]   request;
  logic [3:0][3:0]   grant;
  logic [3:0]        send;
  logic [153:0]      selected [4];
  logic [3:0]        out_clk;

  // requests by slice
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 4; i++) begin
        request[s][i] = head_valid[i] && head_slice[i] == 2'(s) && credits[s] != 4'd0;
      end
    end
  end

  // round-robin from the input after the last grant
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      grant[s] = 4'd0;
      for (int k = 1; k <= 4; k++) begin
        if (request[s][2'(last[s] + 2'(k))] && grant[s] == 4'd0) begin
          grant[s][2'(last[s] + 2'(k))] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_pop[i] = grant[0][i] | grant[1][i] | grant[2][i] | grant[3][i];
    end
  end

  // output register per slice
  for (genvar s = 0; s < 4; s++) begin : g_slice
    assign send[s] = |grant[s];

    always_comb begin
      selected[s] = 154'd0;
      for (int i = 0; i < 4; i++) begin
        selected[s] = selected[s] | ({154{grant[s][i]}} & head_data[i]);
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (send[s]),
      .rst_n   (rst_n),
      .test_en (scan_en),
      .gclk    (out_clk[s])
    );

    logic [153:0] stored;

    always_ff @(posedge out_clk[s]) begin
      stored <= selected[s];
    end

    assign out_data[s] = stored;
  end

  // credits and arbiter state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 4'd0;
      out_valid <= 4'd0;
      for (int s = 0; s < 4; s++) begin
        credits[s] <= 4'd10;
        last[s] <= 2'd3;
      end
    end else begin
      credit_return <= slice_credit;
      out_valid <= send;
      for (int s = 0; s < 4; s++) begin
        credits[s] <= credits[s] - 4'(send[s]) + 4'(credit_return[s]);
        for (int i = 0; i < 4; i++) begin
          if (grant[s][i]) begin
            last[s] <= 2'(i);
          end
        end
      end
    end
  end

  // assertions hold from the first reset on that lasts the 4 cycles of the
  // shortest reset (specification, Resets), since a random start can break
  // them before it. The registers between the reset pin and rst_n start at
  // random too, and a random low and then high at rst_n, before the pin's
  // reset had reached it, once enabled the assertions over random state.
  logic [2:0] reset_low = 3'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_low <= 3'd0;
    end else if (reset_low != 3'd4) begin
      reset_low <= reset_low + 3'd1;
    end
    if (rst_n === 1'b0 && reset_low == 3'd3) begin
      reset_seen <= 1'b1;
    end
  end

  no_extra_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) credits[0] <= 4'd10 && credits[1] <= 4'd10 && credits[2] <= 4'd10 && credits[3] <= 4'd10);

endmodule
