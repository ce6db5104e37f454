module slice_lookup #(
  parameter int WAYS = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [10:0]             cfg_age_limit,
  input  logic [11:0]             tick,
  input  logic                    read_valid,
  input  logic                    read_init,
  input  logic                    read_event,
  input  logic                    read_age,
  input  logic                    read_flush,
  input  logic                    read_reserved,
  input  logic [7:0]              read_set,
  input  logic [7:0]              issue_set,
  input  logic [145:0]            read_event_data,
  input  logic [WAYS-1:0]         way_hit,
  input  logic [WAYS-1:0]         way_valid,
  input  logic [WAYS-1:0][11:0]   way_age,
  output logic                    update_same_set,
  output logic                    update_matches_issue,
  output logic                    update_key_equal,
  output logic [WAYS-1:0]         decide_hit,
  output logic [WAYS-1:0]         decide_fill,
  output logic [WAYS-1:0]         decide_clear,
  output logic [WAYS-1:0]         decide_rewrite,
  output logic                    update_init,
  output logic                    update_hit,
  output logic                    update_fill,
  output logic                    update_reserved,
  output logic                    update_report,
  output logic [1:0]              update_cause,
  output logic [WAYS-1:0]         update_report_way,
  output logic [7:0]              update_set,
  output logic [11:0]             update_tick,
  output logic [17:0]             update_length,
  output logic [127:0]            update_key
);

  localparam logic [1:0] CAUSE_CAPACITY = 2'd0;
  localparam logic [1:0] CAUSE_AGING = 2'd1;
  localparam logic [1:0] CAUSE_FLUSH = 2'd2;

  logic                  hit_any;
  logic [WAYS-1:0]       empty_lowest;
  logic [WAYS-1:0]       valid_lowest;
  logic [WAYS-1:0]       saturated;
  logic [WAYS-1:0]       stale;
  logic [WAYS-1:0]       candidate;
  logic [WAYS-1:0]       oldest;
  logic [WAYS-1:0][WAYS-1:0] older;
  logic [WAYS-1:0]       fill_way;
  logic [WAYS-1:0]       evict_way;
  logic [WAYS-1:0]       report_way;
  logic                  report;
  logic [1:0]            cause;
  logic                  key_clock;

  // forwarding from the update stage
  // a sweep write covers both halves, so it matches on the low set bits
  assign update_matches_issue = update_set[6:0] == issue_set[6:0] && (update_init || update_set[7] == issue_set[7]);
  assign update_key_equal = update_key[103:0] == read_event_data[103:0];

  // way classes
  assign hit_any = way_hit != '0;
  assign empty_lowest = ~way_valid & (way_valid + 1'b1);
  assign valid_lowest = way_valid & (~way_valid + 1'b1);

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      saturated[i] = way_valid[i] && way_age[i] > 12'd2048;
      stale[i] = way_valid[i] && way_age[i] > {1'b0, cfg_age_limit};
    end
  end

  // greatest age, ties to the lowest way
  assign candidate = read_event ? way_valid : (stale & {WAYS{read_reserved}});

  always_comb begin
    older = '0;
    for (int i = 0; i < WAYS; i++) begin
      for (int j = 0; j < i; j++) begin
        older[i][j] = way_age[i] > way_age[j];
      end
    end
    for (int i = 0; i < WAYS; i++) begin
      oldest[i] = candidate[i];
      for (int j = 0; j < WAYS; j++) begin
        if (j < i && candidate[j] && !older[i][j]) begin
          oldest[i] = 1'b0;
        end
        if (j > i && candidate[j] && older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  assign fill_way = empty_lowest != '0 ? empty_lowest : oldest;
  assign evict_way = read_age ? oldest : valid_lowest;

  // per-way decisions
  assign decide_hit = {WAYS{read_event}} & way_hit;
  assign decide_fill = {WAYS{read_event && !hit_any}} & fill_way;
  assign decide_clear = {WAYS{read_age || read_flush}} & evict_way;
  assign decide_rewrite = {WAYS{read_age}} & saturated & ~evict_way;

  // report made in U
  always_comb begin
    report = 1'b0;
    cause = CAUSE_CAPACITY;
    report_way = way_hit;
    if (read_event && !hit_any) begin
      report = empty_lowest == '0;
      report_way = fill_way;
    end
    if (read_age) begin
      report = evict_way != '0;
      cause = CAUSE_AGING;
      report_way = evict_way;
    end
    if (read_flush) begin
      report = evict_way != '0;
      cause = CAUSE_FLUSH;
      report_way = evict_way;
    end
  end

  // update stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_same_set <= 1'b0;
      update_init <= 1'b0;
      update_hit <= 1'b0;
      update_fill <= 1'b0;
      update_reserved <= 1'b0;
      update_report <= 1'b0;
    end
    else begin
      update_same_set <= read_valid && !read_init && read_set == issue_set;
      update_init <= read_init;
      update_hit <= read_event && hit_any;
      update_fill <= read_event && !hit_any;
      update_reserved <= read_reserved;
      update_report <= report;
    end
  end

  always_ff @(posedge clk) begin
    update_set <= read_set;
    update_tick <= tick;
    update_cause <= cause;
    update_report_way <= report_way;
  end

  clock_gate u_key_gate (
    .clk     (clk),
    .en      (read_event),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .gclk    (key_clock)
  );

  always_ff @(posedge key_clock) begin
    update_key <= read_event_data[127:0];
    update_length <= read_event_data[145:128];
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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) read_event |-> $onehot0(way_hit));

endmodule
