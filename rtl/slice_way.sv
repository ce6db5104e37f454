module slice_way (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         issue_key_read,
  input  logic         issue_state_read,
  input  logic [7:0]   issue_set,
  input  logic         read_valid,
  input  logic         read_init,
  input  logic         read_reserved,
  input  logic         read_high,
  input  logic [103:0] read_key,
  input  logic [11:0]  tick,
  input  logic         update_same_set,
  input  logic         update_matches_issue,
  input  logic         update_key_equal,
  input  logic         update_fill,
  input  logic         update_init,
  input  logic [7:0]   update_set,
  input  logic [11:0]  update_tick,
  input  logic [17:0]  update_length,
  input  logic [127:0] update_key,
  input  logic         decide_hit,
  input  logic         decide_fill,
  input  logic         decide_clear,
  input  logic         decide_rewrite,
  output logic         hit,
  output logic         entry_valid,
  output logic [11:0]  entry_age,
  output logic [127:0] report_key,
  output logic [63:0]  base_word,
  output logic         count_full
);

  logic [127:0] key_data;
  logic         key_write;
  logic [63:0]  state_low_data;
  logic [63:0]  state_high_data;
  logic [63:0]  state_data;
  logic [63:0]  state_word;
  logic         forward_write;
  logic         forward_done;
  logic         lane_write;
  logic [127:0] key_word;
  logic         key_clock;
  logic         forward_update;
  logic         update_keeps;
  logic         update_writes;
  logic [11:0]  update_last_seen;
  logic [11:0]  last_seen;
  logic         fill_here;
  logic         lane_hit;
  logic         lane_fill;
  logic         lane_clear;
  logic         lane_rewrite;
  logic         write_low;
  logic         write_high;
  logic [6:0]   write_addr;
  logic [63:0]  write_data;
  logic [63:0]  done_data;

  // macros
  // the fill slot writes the key of the update stage, no lookup issues then
  assign key_write = update_fill && lane_fill;

  sram_sp_256x128 u_key (
    .clk        (clk),
    .enable     (issue_key_read || key_write),
    .write      (key_write),
    .addr       (issue_set),
    .write_data (update_key),
    .read_data  (key_data)
  );

  sram_1r1w_128x64 u_state_low (
    .clk          (clk),
    .read_enable  (issue_state_read && !issue_set[7]),
    .read_addr    (issue_set[6:0]),
    .read_data    (state_low_data),
    .write_enable (write_low),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  sram_1r1w_128x64 u_state_high (
    .clk          (clk),
    .read_enable  (issue_state_read && issue_set[7]),
    .read_addr    (issue_set[6:0]),
    .read_data    (state_high_data),
    .write_enable (write_high),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  // forwarding selects, set up in I so that only the macro data is late in R
  assign lane_write = lane_hit || lane_fill || lane_clear || lane_rewrite || update_init;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_write <= 1'b0;
      forward_done <= 1'b0;
    end
    else begin
      forward_write <= lane_write && update_matches_issue;
      forward_done <= (issue_set[7] ? write_high : write_low) && write_addr == issue_set[6:0];
    end
  end

  // state forwarding
  // the update stage is not yet computed here, so its effect on valid and
  // last_seen is predicted from its controls and its word is taken in U
  assign state_data = read_high ? state_high_data : state_low_data;
  assign state_word = forward_write ? write_data : (forward_done ? done_data : state_data);

  assign update_keeps = lane_hit || lane_fill || lane_rewrite;
  assign update_writes = update_keeps || lane_clear;
  assign update_last_seen = lane_rewrite ? update_tick ^ 12'h800 : update_tick;
  assign forward_update = update_same_set && update_writes;

  assign entry_valid = forward_update ? update_keeps : state_word[19:0] != '0;
  assign last_seen = forward_update ? update_last_seen : state_word[63:52];
  assign entry_age = tick - last_seen;

  // key match
  // a fill in flight to this set replaces the key just read from the macro
  assign fill_here = update_same_set && lane_fill;
  assign hit = fill_here ? update_key_equal : (entry_valid && key_data[103:0] == read_key);
  assign key_word = fill_here ? update_key : key_data;

  // key word captured beside the macro for a possible report
  clock_gate u_key_gate (
    .clk     (clk),
    .en      (read_reserved),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .gclk    (key_clock)
  );

  always_ff @(posedge key_clock) begin
    report_key <= key_word;
  end

  // update lane
  slice_lane u_lane (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .capture            (read_valid && !read_init),
    .capture_word       (state_word),
    .capture_from_write (forward_update),
    .decide_hit         (decide_hit),
    .decide_fill        (decide_fill),
    .decide_clear       (decide_clear),
    .decide_rewrite     (decide_rewrite),
    .update_init        (update_init),
    .update_set         (update_set),
    .update_tick        (update_tick),
    .update_length      (update_length),
    .lane_hit           (lane_hit),
    .lane_fill          (lane_fill),
    .lane_clear         (lane_clear),
    .lane_rewrite       (lane_rewrite),
    .base_word          (base_word),
    .count_full         (count_full),
    .write_low          (write_low),
    .write_high         (write_high),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .done_data          (done_data)
  );

endmodule
