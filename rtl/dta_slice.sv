module dta_slice #(
  parameter int WAYS = 5
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         ev_valid,
  input  logic [153:0] ev_data,
  output logic         ev_credit,
  output logic         rpt_valid,
  output logic [255:0] rpt_data,
  input  logic         rpt_credit,
  input  logic         cfg_enable,
  input  logic         cfg_aging,
  input  logic         cfg_flush,
  input  logic [10:0]  cfg_age_limit,
  input  logic [4:0]   cfg_tick_shift,
  input  logic [1:0]   slice_id,
  output logic         st_hit,
  output logic         st_miss,
  output logic         st_evict,
  output logic         st_aged,
  output logic         st_flushing,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                     rst_n;
  logic                     enable;
  logic                     aging;
  logic                     flush;
  logic [10:0]              age_limit;
  logic [4:0]               tick_shift;
  logic                     credit;
  logic [31:0]              time_count;
  logic [31:0]              time_next;
  logic [11:0]              tick;
  logic                     head_valid;
  logic [153:0]             head_data;
  logic                     pop;
  logic                     issue_key_read;
  logic                     issue_state_read;
  logic [7:0]               issue_set;
  logic                     read_valid;
  logic                     read_init;
  logic                     read_event;
  logic                     read_age;
  logic                     read_flush;
  logic                     read_reserved;
  logic [7:0]               read_set;
  logic [145:0]             read_event_data;
  logic [WAYS-1:0]          way_hit;
  logic [WAYS-1:0]          way_valid;
  logic [WAYS-1:0][11:0]    way_age;
  logic [WAYS-1:0][127:0]   way_report_key;
  logic [WAYS-1:0][63:0]    way_base;
  logic [WAYS-1:0]          way_count_full;
  logic                     update_same_set;
  logic                     update_matches_issue;
  logic                     update_key_equal;
  logic [WAYS-1:0]          decide_hit;
  logic [WAYS-1:0]          decide_fill;
  logic [WAYS-1:0]          decide_clear;
  logic [WAYS-1:0]          decide_rewrite;
  logic                     update_init;
  logic                     update_hit;
  logic                     update_fill;
  logic                     update_reserved;
  logic                     update_report;
  logic [1:0]               update_cause;
  logic [WAYS-1:0]          update_report_way;
  logic [7:0]               update_set;
  logic [11:0]              update_tick;
  logic [17:0]              update_length;
  logic [127:0]             update_key;
  logic                     report_release;
  logic                     report_send;

  assign scan_out = '0;

  // reset and configuration at the pins
  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  always_ff @(posedge clk_core) begin
    enable <= cfg_enable;
    aging <= cfg_aging;
    age_limit <= cfg_age_limit;
    tick_shift <= cfg_tick_shift;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      flush <= 1'b0;
      credit <= 1'b0;
    end
    else begin
      flush <= cfg_flush;
      credit <= rpt_credit;
    end
  end

  // time and tick
  assign time_next = rst_n ? time_count + 1'b1 : '0;

  always_ff @(posedge clk_core) begin
    time_count <= time_next;
    tick <= 12'(time_next >> tick_shift);
  end

  // event queue
  slice_queue u_queue (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .ev_valid   (ev_valid),
    .ev_data    (ev_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .ev_credit  (ev_credit)
  );

  // issue
  slice_issue #(
    .WAYS (WAYS)
  ) u_issue (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_enable       (enable),
    .cfg_aging        (aging),
    .cfg_flush        (flush),
    .cfg_tick_shift   (tick_shift),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .update_fill      (update_fill),
    .update_set       (update_set),
    .report_release   (report_release),
    .report_send      (report_send),
    .pop              (pop),
    .issue_key_read   (issue_key_read),
    .issue_state_read (issue_state_read),
    .issue_set        (issue_set),
    .flushing         (st_flushing),
    .read_valid       (read_valid),
    .read_init        (read_init),
    .read_event       (read_event),
    .read_age         (read_age),
    .read_flush       (read_flush),
    .read_reserved    (read_reserved),
    .read_set         (read_set),
    .read_event_data  (read_event_data)
  );

  // ways
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    slice_way u_way (
      .clk              (clk_core),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .issue_key_read   (issue_key_read),
      .issue_state_read (issue_state_read),
      .issue_set        (issue_set),
      .read_valid       (read_valid),
      .read_init        (read_init),
      .read_reserved    (read_reserved),
      .read_high        (read_set[7]),
      .read_key         (read_event_data[103:0]),
      .tick             (tick),
      .update_same_set  (update_same_set),
      .update_matches_issue (update_matches_issue),
      .update_key_equal (update_key_equal),
      .update_fill      (update_fill),
      .update_init      (update_init),
      .update_set       (update_set),
      .update_tick      (update_tick),
      .update_length    (update_length),
      .update_key       (update_key),
      .decide_hit       (decide_hit[w]),
      .decide_fill      (decide_fill[w]),
      .decide_clear     (decide_clear[w]),
      .decide_rewrite   (decide_rewrite[w]),
      .hit              (way_hit[w]),
      .entry_valid      (way_valid[w]),
      .entry_age        (way_age[w]),
      .report_key       (way_report_key[w]),
      .base_word        (way_base[w]),
      .count_full       (way_count_full[w])
    );
  end

  // hit, victim and report choice
  slice_lookup #(
    .WAYS (WAYS)
  ) u_lookup (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_age_limit     (age_limit),
    .tick              (tick),
    .read_valid        (read_valid),
    .read_init         (read_init),
    .read_event        (read_event),
    .read_age          (read_age),
    .read_flush        (read_flush),
    .read_reserved     (read_reserved),
    .read_set          (read_set),
    .issue_set         (issue_set),
    .read_event_data   (read_event_data),
    .way_hit           (way_hit),
    .way_valid         (way_valid),
    .way_age           (way_age),
    .update_same_set   (update_same_set),
    .update_matches_issue (update_matches_issue),
    .update_key_equal  (update_key_equal),
    .decide_hit        (decide_hit),
    .decide_fill       (decide_fill),
    .decide_clear      (decide_clear),
    .decide_rewrite    (decide_rewrite),
    .update_init       (update_init),
    .update_hit        (update_hit),
    .update_fill       (update_fill),
    .update_reserved   (update_reserved),
    .update_report     (update_report),
    .update_cause      (update_cause),
    .update_report_way (update_report_way),
    .update_set        (update_set),
    .update_tick       (update_tick),
    .update_length     (update_length),
    .update_key        (update_key)
  );

  // report buffer and output
  slice_report #(
    .WAYS (WAYS)
  ) u_report (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .slice_id          (slice_id),
    .time_count        (time_count),
    .update_reserved   (update_reserved),
    .update_report     (update_report),
    .update_cause      (update_cause),
    .update_report_way (update_report_way),
    .update_set        (update_set),
    .way_report_key    (way_report_key),
    .way_base          (way_base),
    .way_count_full    (way_count_full),
    .credit            (credit),
    .report_release    (report_release),
    .report_send       (report_send),
    .rpt_valid         (rpt_valid),
    .rpt_data          (rpt_data),
    .st_evict          (st_evict),
    .st_aged           (st_aged)
  );

  // statistics
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      st_hit <= 1'b0;
      st_miss <= 1'b0;
    end
    else begin
      st_hit <= update_hit;
      st_miss <= update_fill;
    end
  end

endmodule
