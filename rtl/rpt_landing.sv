module rpt_landing (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         head_valid,
  output logic [255:0] head_data,
  input  logic         head_pop,
  output logic         credit
);

  logic [255:0] entry [4];
  logic [3:0]   entry_clk;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;

  // four entries, one per credit held by the slice
  for (genvar k = 0; k < 4; k++) begin : g_entry
    clock_gate u_gate (
      .clk     (clk),
      .en      (in_valid && write_pointer == 2'(k)),
      .rst_n   (rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk[k])
    );

    logic [255:0] stored;

    always_ff @(posedge entry_clk[k]) begin
      stored <= in_data;
    end

    assign entry[k] = stored;
  end

  // head and credit return
  assign head_valid = count != 3'd0;
  assign head_data = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(in_valid) - 3'(head_pop);
      credit <= head_pop;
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

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(in_valid && !head_pop && count == 3'd4));

endmodule
