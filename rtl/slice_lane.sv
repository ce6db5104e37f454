module slice_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        capture,
  input  logic [63:0] capture_word,
  input  logic        capture_from_write,
  input  logic        decide_hit,
  input  logic        decide_fill,
  input  logic        decide_clear,
  input  logic        decide_rewrite,
  input  logic        update_init,
  input  logic [7:0]  update_set,
  input  logic [11:0] update_tick,
  input  logic [17:0] update_length,
  output logic        lane_hit,
  output logic        lane_fill,
  output logic        lane_clear,
  output logic        lane_rewrite,
  output logic [63:0] base_word,
  output logic        count_full,
  output logic        write_low,
  output logic        write_high,
  output logic [6:0]  write_addr,
  output logic [63:0] write_data,
  output logic [63:0] done_data
);

  logic [63:0] captured_word;
  logic        from_write;
  logic        capture_clock;
  logic        lane_write;
  logic        write_clock;
  logic        done_clock;
  logic [19:0] packets_next;
  logic [17:0] bytes_low;
  logic        low_carry;
  logic [13:0] bytes_high;
  logic        bytes_carry;
  logic        packets_full;
  logic [63:0] new_word;

  // state word captured in R
  clock_gate u_capture_gate (
    .clk     (clk),
    .en      (capture),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured_word <= capture_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_write <= 1'b0;
      lane_hit <= 1'b0;
      lane_fill <= 1'b0;
      lane_clear <= 1'b0;
      lane_rewrite <= 1'b0;
    end
    else begin
      from_write <= capture_from_write;
      lane_hit <= decide_hit;
      lane_fill <= decide_fill;
      lane_clear <= decide_clear;
      lane_rewrite <= decide_rewrite;
    end
  end

  // update loop
  // the write register feeds straight back when the previous update wrote
  // this way of the same set, so back-to-back hits need no stall
  assign base_word = from_write ? write_data : captured_word;
  assign packets_full = base_word[19:0] == '1;
  assign packets_next = base_word[19:0] + 1'b1;

  // the length is 18 bits wide, so the byte count overflows only when the low
  // sum carries into an upper part that is all ones
  assign {low_carry, bytes_low} = {1'b0, base_word[37:20]} + {1'b0, update_length};
  assign bytes_high = base_word[51:38] + {13'd0, low_carry};
  assign bytes_carry = low_carry && base_word[51:38] == '1;
  assign count_full = lane_hit && (packets_full || bytes_carry);

  always_comb begin
    if (lane_clear || update_init) begin
      new_word = '0;
    end
    else if (lane_fill || count_full) begin
      new_word = {update_tick, 14'd0, update_length, 20'd1};
    end
    else if (lane_hit) begin
      new_word = {update_tick, bytes_high, bytes_low, packets_next};
    end
    else begin
      new_word = {update_tick ^ 12'h800, base_word[51:0]};
    end
  end

  // write register
  assign lane_write = lane_hit || lane_fill || lane_clear || lane_rewrite || update_init;

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (lane_write),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= new_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_low <= 1'b0;
      write_high <= 1'b0;
    end
    else begin
      write_low <= update_init || (lane_write && !update_set[7]);
      write_high <= update_init || (lane_write && update_set[7]);
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= update_set[6:0];
  end

  // completed write, kept one more cycle for a read sampled on its edge
  clock_gate u_done_gate (
    .clk     (clk),
    .en      (write_low || write_high),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .gclk    (done_clock)
  );

  always_ff @(posedge done_clock) begin
    done_data <= write_data;
  end

endmodule
