module slice_report #(
  parameter int WAYS = 5,
  parameter int DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            slice_id,
  input  logic [31:0]           time_count,
  input  logic                  update_reserved,
  input  logic                  update_report,
  input  logic [1:0]            update_cause,
  input  logic [WAYS-1:0]       update_report_way,
  input  logic [7:0]            update_set,
  input  logic [WAYS-1:0][127:0] way_report_key,
  input  logic [WAYS-1:0][63:0] way_base,
  input  logic [WAYS-1:0]       way_count_full,
  input  logic                  credit,
  output logic                  report_release,
  output logic                  report_send,
  output logic                  rpt_valid,
  output logic [255:0]          rpt_data,
  output logic                  st_evict,
  output logic                  st_aged
);

  localparam logic [1:0] CAUSE_AGING = 2'd1;
  localparam logic [1:0] CAUSE_COUNT_FULL = 2'd3;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = 237;

  logic                  count_full;
  logic                  report_write;
  logic [1:0]            cause;
  logic [63:0]           state_word;
  logic [127:0]          key_word;
  logic [2:0]            way_index;
  logic [ENTRY_BITS-1:0] new_entry;
  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [DEPTH-1:0]      entry_clock;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] entry_count;
  logic [COUNT_BITS-1:0] credits;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [16:0]           sequence_number;
  logic                  output_clock;

  // report of the update stage
  assign count_full = way_count_full != '0;
  assign report_write = update_report || count_full;
  assign cause = count_full ? CAUSE_COUNT_FULL : update_cause;
  assign report_release = update_reserved && !report_write;

  always_comb begin
    state_word = '0;
    key_word = '0;
    way_index = '0;
    for (int i = 0; i < WAYS; i++) begin
      state_word = state_word | (way_base[i] & {64{update_report_way[i]}});
      key_word = key_word | (way_report_key[i] & {128{update_report_way[i]}});
      way_index = way_index | (update_report_way[i] ? 3'(i) : 3'd0);
    end
  end

  assign new_entry = {time_count, update_set, way_index, cause, state_word, key_word};

  // buffer entries
  // a reserved update always has a free entry under the write index, so the
  // entry is loaded on the reservation and kept only when the index moves
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (update_reserved && write_index == INDEX_BITS'(i)),
      .rst_n   (rst_n),
      .test_en (scan_en),
      .gclk    (entry_clock[i])
    );

    logic [ENTRY_BITS-1:0] data;

    always_ff @(posedge entry_clock[i]) begin
      data <= new_entry;
    end

    assign entry[i] = data;
  end

  // sending against the spine's landing credits
  assign report_send = entry_count != '0 && credits != '0;
  assign head_entry = entry[read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      entry_count <= '0;
      credits <= COUNT_BITS'(DEPTH);
      sequence_number <= '0;
    end
    else begin
      if (report_write) begin
        write_index <= write_index + 1'b1;
      end
      if (report_send) begin
        read_index <= read_index + 1'b1;
        sequence_number <= sequence_number + 1'b1;
      end
      entry_count <= entry_count + COUNT_BITS'(report_write) - COUNT_BITS'(report_send);
      credits <= credits + COUNT_BITS'(credit) - COUNT_BITS'(report_send);
    end
  end

  // output register
  clock_gate u_output_gate (
    .clk     (clk),
    .en      (report_send),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    rpt_data <= {sequence_number, head_entry[236:194], slice_id, head_entry[193:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      st_evict <= 1'b0;
      st_aged <= 1'b0;
    end
    else begin
      rpt_valid <= report_send;
      st_evict <= report_write && cause != CAUSE_AGING;
      st_aged <= report_write && cause == CAUSE_AGING;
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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(report_write && entry_count == COUNT_BITS'(DEPTH) && !report_send));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) credits <= COUNT_BITS'(DEPTH));

endmodule
