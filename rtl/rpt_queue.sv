module rpt_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_valid,
  input  logic [255:0] write_data,
  output logic         space,
  output logic         head_valid,
  output logic [255:0] head_data,
  input  logic         head_take,
  output logic [6:0]   entries
);

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [5:0] read_address;
  logic       read_enable;
  logic [6:0] stored;

  // A read only goes to an entry written on an earlier edge, so no word is read
  // on the edge that writes it. The head is read again on every edge until the
  // pacer takes it, because the macro does not hold its output.
  assign space = !stored[6];
  assign read_address = read_pointer + 6'(head_take);
  assign read_enable = stored > 7'(head_take);

  // 64 bits of each report per bank
  for (genvar k = 0; k < 4; k++) begin : g_bank
    sram_1r1w_64x64 u_bank (
      .clk        (clk),
      .read_en    (read_enable),
      .read_addr  (read_address),
      .read_data  (head_data[64 * k +: 64]),
      .write_en   (write_valid),
      .write_addr (write_pointer),
      .write_data (write_data[64 * k +: 64])
    );
  end

  // pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored <= 7'd0;
      head_valid <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 6'd1;
      end
      read_pointer <= read_address;
      stored <= stored + 7'(write_valid) - 7'(head_take);
      head_valid <= read_enable;
    end
  end

  assign entries = stored;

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

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(write_valid && stored == 7'd64));

endmodule
