module ev_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init_done,
  input  logic         in_valid,
  input  logic [145:0] in_data,
  output logic         in_ready,
  output logic         head_valid,
  output logic [1:0]   head_slice,
  output logic [153:0] head_data,
  input  logic         head_pop,
  output logic         accepted,
  output logic         stalled
);

  function automatic logic [15:0] crc16(input logic [103:0] key, input logic [15:0] init);
    logic [15:0] value;
    value = init;
    for (int b = 103; b >= 0; b--) begin
      value = {value[14:0], 1'b0} ^ ((value[15] ^ key[b]) ? 16'h1021 : 16'h0000);
    end
    return value;
  endfunction

  function automatic logic [9:0][103:0] crc_masks();
    logic [9:0][103:0] masks;
    logic [15:0] column;
    for (int b = 0; b < 104; b++) begin
      column = crc16(104'd1 << b, 16'h0000);
      for (int j = 0; j < 10; j++) begin
        masks[j][b] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [9:0][103:0] CRC_MASKS = crc_masks();
  localparam logic [15:0] CRC_INIT = crc16(104'd0, 16'hffff);

  logic         port_valid;
  logic [145:0] port_data;
  logic         port_open;
  logic         push;
  logic [9:0]   crc;
  logic [155:0] entry [3];
  logic [155:0] head;
  logic [2:0]   entry_clk;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   count;
  logic [1:0]   count_next;

  // port register
  always_ff @(posedge clk) begin
    port_valid <= in_valid;
    port_data <= in_data;
  end

  // port_open repeats the ready that was driven while port_data was sampled
  assign push = port_valid & port_open;

  // crc-16, polynomial 0x1021, init 0xffff, key msb first
  // Each bit is written as the parity of a masked key to get a balanced xor
  // tree, because synthesis keeps the bit-serial loop as a long chain.
  for (genvar j = 0; j < 10; j++) begin : g_crc
    assign crc[j] = ^(port_data[103:0] & CRC_MASKS[j]) ^ CRC_INIT[j];
  end

  // three-entry buffer
  for (genvar k = 0; k < 3; k++) begin : g_entry
    clock_gate u_gate (
      .clk     (clk),
      .en      (push && write_pointer == 2'(k)),
      .rst_n   (rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk[k])
    );

    logic [155:0] stored;

    always_ff @(posedge entry_clk[k]) begin
      stored <= {crc[1:0], crc[9:2], port_data};
    end

    assign entry[k] = stored;
  end

  assign head_valid = count != 2'd0;
  assign head = read_pointer == 2'd2 ? entry[2] : read_pointer == 2'd1 ? entry[1] : entry[0];
  assign head_slice = head[155:154];
  assign head_data = head[153:0];
  assign count_next = count + 2'(push) - 2'(head_pop);

  // ready for the next cycle
  // An event may still be sampled under the current ready, so it is counted as
  // if it arrives. Three entries then let one input move one event per cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
      in_ready <= 1'b0;
      port_open <= 1'b0;
      accepted <= 1'b0;
      stalled <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count_next;
      in_ready <= init_done && (3'(count_next) + 3'(in_ready) <= 3'd2);
      port_open <= in_ready;
      accepted <= push;
      stalled <= port_valid & ~port_open;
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

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(push && !head_pop && count == 2'd3));

endmodule
