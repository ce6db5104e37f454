module slice_issue #(
  parameter int WAYS = 5,
  parameter int REPORT_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_enable,
  input  logic         cfg_aging,
  input  logic         cfg_flush,
  input  logic [4:0]   cfg_tick_shift,
  input  logic         head_valid,
  input  logic [153:0] head_data,
  input  logic         update_fill,
  input  logic [7:0]   update_set,
  input  logic         report_release,
  input  logic         report_send,
  output logic         pop,
  output logic         issue_key_read,
  output logic         issue_state_read,
  output logic [7:0]   issue_set,
  output logic         flushing,
  output logic         read_valid,
  output logic         read_init,
  output logic         read_event,
  output logic         read_age,
  output logic         read_flush,
  output logic         read_reserved,
  output logic [7:0]   read_set,
  output logic [145:0] read_event_data
);

  localparam int PASS_BITS = WAYS > 1 ? $clog2(WAYS) : 1;
  localparam int RESERVE_BITS = $clog2(REPORT_DEPTH + 1);

  logic                    init_active;
  logic [6:0]              init_index;
  logic                    lookup_ready;
  logic                    flush_active;
  logic [7:0]              flush_set;
  logic [PASS_BITS-1:0]    flush_pass;
  logic                    flush_last;
  logic [7:0]              age_set;
  logic [33:0]             since_visit;
  logic [33:0]             since_visit_next;
  logic [33:0]             force_mask;
  logic                    age_forced;
  logic [RESERVE_BITS-1:0] reserved_count;
  logic [RESERVE_BITS-1:0] reserved_next;
  logic                    reserve_free;
  logic                    fill_slot;
  logic                    issue_init;
  logic                    issue_flush;
  logic                    issue_event;
  logic                    issue_age;
  logic                    issue_reserve;
  logic                    event_clock;

  // issue choice
  assign fill_slot = update_fill;
  assign issue_init = !fill_slot && init_active;
  assign issue_flush = !fill_slot && lookup_ready && flush_active && reserve_free;
  assign issue_event = !fill_slot && lookup_ready && !flush_active && !age_forced && head_valid && cfg_enable && reserve_free;
  assign issue_age = !fill_slot && lookup_ready && !issue_flush && !issue_event;
  assign issue_reserve = issue_event || issue_flush || (issue_age && cfg_aging && reserve_free);
  assign pop = issue_event;

  // macro controls
  assign issue_key_read = issue_reserve;
  assign issue_state_read = issue_event || issue_flush || issue_age;

  always_comb begin
    if (fill_slot) begin
      issue_set = update_set;
    end
    else if (init_active) begin
      issue_set = {1'b0, init_index};
    end
    else if (issue_flush) begin
      issue_set = flush_set;
    end
    else if (issue_event) begin
      issue_set = head_data[153:146];
    end
    else begin
      issue_set = age_set;
    end
  end

  // initialization sweep
  // lookups wait until the last sweep write has left the update stage, from
  // where the write and completed-write forwarding covers it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_index <= '0;
      lookup_ready <= 1'b0;
    end
    else begin
      if (issue_init) begin
        init_index <= init_index + 1'b1;
      end
      if (issue_init && init_index == 7'd127) begin
        init_active <= 1'b0;
      end
      lookup_ready <= !init_active && !read_init;
    end
  end

  // flush visits
  assign flush_last = flush_set == 8'd255 && flush_pass == PASS_BITS'(WAYS - 1);
  assign flushing = flush_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_set <= '0;
      flush_pass <= '0;
    end
    else if (!flush_active) begin
      flush_active <= cfg_flush;
      flush_set <= '0;
      flush_pass <= '0;
    end
    else if (issue_flush) begin
      if (flush_pass == PASS_BITS'(WAYS - 1)) begin
        flush_pass <= '0;
        flush_set <= flush_set + 1'b1;
      end
      else begin
        flush_pass <= flush_pass + 1'b1;
      end
      if (flush_last) begin
        flush_active <= 1'b0;
      end
    end
  end

  // aging visits
  // the count stops at 2^33, the longest forced interval, so it never wraps
  always_comb begin
    for (int i = 0; i < 34; i++) begin
      force_mask[i] = i >= int'(cfg_tick_shift) + 2;
    end
  end

  assign since_visit_next = issue_age ? 34'd1 : (since_visit[33] ? since_visit : since_visit + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_set <= '0;
      since_visit <= '0;
      age_forced <= 1'b0;
    end
    else begin
      if (issue_age) begin
        age_set <= age_set + 1'b1;
      end
      since_visit <= since_visit_next;
      age_forced <= (since_visit_next & force_mask) != '0;
    end
  end

  // report buffer reservations
  assign reserved_next = reserved_count + RESERVE_BITS'(issue_reserve) - RESERVE_BITS'(report_release) - RESERVE_BITS'(report_send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_count <= '0;
      reserve_free <= 1'b1;
    end
    else begin
      reserved_count <= reserved_next;
      reserve_free <= reserved_next < RESERVE_BITS'(REPORT_DEPTH);
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_init <= 1'b0;
      read_event <= 1'b0;
      read_age <= 1'b0;
      read_flush <= 1'b0;
      read_reserved <= 1'b0;
    end
    else begin
      read_valid <= issue_init || issue_state_read;
      read_init <= issue_init;
      read_event <= issue_event;
      read_age <= issue_age;
      read_flush <= issue_flush;
      read_reserved <= issue_reserve;
    end
  end

  always_ff @(posedge clk) begin
    read_set <= issue_set;
  end

  clock_gate u_event_gate (
    .clk     (clk),
    .en      (issue_event),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .gclk    (event_clock)
  );

  always_ff @(posedge event_clock) begin
    read_event_data <= head_data[145:0];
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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) reserved_count <= RESERVE_BITS'(REPORT_DEPTH));

endmodule
