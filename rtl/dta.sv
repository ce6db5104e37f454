module dta (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         ev0_valid,
  input  logic [145:0] ev0_data,
  output logic         ev0_ready,
  input  logic         ev1_valid,
  input  logic [145:0] ev1_data,
  output logic         ev1_ready,
  input  logic         ev2_valid,
  input  logic [145:0] ev2_data,
  output logic         ev2_ready,
  input  logic         ev3_valid,
  input  logic [145:0] ev3_data,
  output logic         ev3_ready,
  output logic         rpt_valid,
  output logic [255:0] rpt_data,
  input  logic         rpt_ready,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic                core_reset_sync_n;
  logic                slice_reset_n;
  logic                core_reset_n;
  logic                reg_reset_n;
  logic                port_reset_n;
  logic                init_done;
  logic                ports_open;
  logic                reset_ahead_n;
  logic [3:0]          in_valid;
  logic [3:0][145:0]   in_data;
  logic [3:0]          in_ready;
  logic [3:0]          head_valid;
  logic [3:0][1:0]     head_slice;
  logic [3:0][153:0]   head_data;
  logic [3:0]          head_pop;
  logic [3:0]          accepted;
  logic [3:0]          stalled;
  logic [3:0]          xbar_valid;
  logic [3:0][153:0]   xbar_data;
  logic [3:0]          slice_ev_valid;
  logic [3:0][153:0]   slice_ev_data;
  logic [3:0]          slice_ev_credit;
  logic [3:0]          slice_rpt_valid;
  logic [3:0][255:0]   slice_rpt_data;
  logic [3:0]          slice_rpt_credit;
  logic [3:0]          landing_valid;
  logic [3:0][255:0]   landing_data;
  logic [3:0]          landing_head_valid;
  logic [3:0][255:0]   landing_head_data;
  logic [3:0]          landing_pop;
  logic                queue_write;
  logic [255:0]        queue_data;
  logic                queue_space;
  logic                queue_head_valid;
  logic [255:0]        queue_head_data;
  logic                queue_take;
  logic [6:0]          queue_entries;
  logic                report_sent;
  logic [3:0]          st_hit;
  logic [3:0]          st_miss;
  logic [3:0]          st_evict;
  logic [3:0]          st_aged;
  logic [3:0]          st_flushing;
  logic                cfg_enable;
  logic                cfg_aging;
  logic                cfg_flush;
  logic [10:0]         cfg_age_limit;
  logic [4:0]          cfg_tick_shift;
  logic [8:0]          pace_rate;
  logic [7:0]          pace_depth;
  logic                request;
  logic                bundle_write;
  logic [15:2]         bundle_addr;
  logic [10:0]         bundle_wdata;
  logic                core_ack;
  logic [31:0]         core_rdata;

  // resets
  rst_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .rst_n     (core_reset_sync_n)
  );

  rst_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_pin_n (rst_reg_n),
    .rst_n     (reg_reset_n)
  );

  rst_sync u_port_reset_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_reg_n),
    .rst_n     (port_reset_n)
  );

  // The slices register slice_reset_n once more at their pins, and the spine
  // takes the same second stage here, so every core register leaves reset in
  // one cycle.
  always_ff @(posedge clk_core) begin
    slice_reset_n <= core_reset_sync_n;
    core_reset_n <= slice_reset_n;
  end

  // event inputs
  assign in_valid = {ev3_valid, ev2_valid, ev1_valid, ev0_valid};
  assign in_data = {ev3_data, ev2_data, ev1_data, ev0_data};
  assign ev0_ready = in_ready[0];
  assign ev1_ready = in_ready[1];
  assign ev2_ready = in_ready[2];
  assign ev3_ready = in_ready[3];

  // The ports close as soon as the reset leaves the synchronizer, two cycles
  // before it reaches the registers, so that no event or report moves in the
  // cycles that the coming reset would clear.
  assign reset_ahead_n = core_reset_sync_n & slice_reset_n;
  assign ports_open = init_done & reset_ahead_n;

  for (genvar i = 0; i < 4; i++) begin : g_input
    ev_in u_ev_in (
      .clk        (clk_core),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .init_done  (ports_open),
      .in_valid   (in_valid[i]),
      .in_data    (in_data[i]),
      .in_ready   (in_ready[i]),
      .head_valid (head_valid[i]),
      .head_slice (head_slice[i]),
      .head_data  (head_data[i]),
      .head_pop   (head_pop[i]),
      .accepted   (accepted[i]),
      .stalled    (stalled[i])
    );
  end

  ev_xbar u_ev_xbar (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_slice   (head_slice),
    .head_data    (head_data),
    .head_pop     (head_pop),
    .slice_credit (slice_ev_credit),
    .out_valid    (xbar_valid),
    .out_data     (xbar_data)
  );

  // transport, one instance on the route of each slice
  transport #(.WIDTH(154)) u_ev_transport0 (
    .clk       (clk_core),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (xbar_valid[0]),
    .in_data   (xbar_data[0]),
    .out_valid (slice_ev_valid[0]),
    .out_data  (slice_ev_data[0])
  );

  transport #(.WIDTH(154)) u_ev_transport1 (
    .clk       (clk_core),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (xbar_valid[1]),
    .in_data   (xbar_data[1]),
    .out_valid (slice_ev_valid[1]),
    .out_data  (slice_ev_data[1])
  );

  transport #(.WIDTH(154)) u_ev_transport2 (
    .clk       (clk_core),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (xbar_valid[2]),
    .in_data   (xbar_data[2]),
    .out_valid (slice_ev_valid[2]),
    .out_data  (slice_ev_data[2])
  );

  transport #(.WIDTH(154)) u_ev_transport3 (
    .clk       (clk_core),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (xbar_valid[3]),
    .in_data   (xbar_data[3]),
    .out_valid (slice_ev_valid[3]),
    .out_data  (slice_ev_data[3])
  );

  // slices
  dta_slice u_slice0 (
    .clk_core       (clk_core),
    .rst_core_n     (slice_reset_n),
    .ev_valid       (slice_ev_valid[0]),
    .ev_data        (slice_ev_data[0]),
    .ev_credit      (slice_ev_credit[0]),
    .rpt_valid      (slice_rpt_valid[0]),
    .rpt_data       (slice_rpt_data[0]),
    .rpt_credit     (slice_rpt_credit[0]),
    .cfg_enable     (cfg_enable),
    .cfg_aging      (cfg_aging),
    .cfg_flush      (cfg_flush),
    .cfg_age_limit  (cfg_age_limit),
    .cfg_tick_shift (cfg_tick_shift),
    .slice_id       (2'd0),
    .st_hit         (st_hit[0]),
    .st_miss        (st_miss[0]),
    .st_evict       (st_evict[0]),
    .st_aged        (st_aged[0]),
    .st_flushing    (st_flushing[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:4]),
    .scan_out       (scan_out[11:4])
  );

  dta_slice u_slice1 (
    .clk_core       (clk_core),
    .rst_core_n     (slice_reset_n),
    .ev_valid       (slice_ev_valid[1]),
    .ev_data        (slice_ev_data[1]),
    .ev_credit      (slice_ev_credit[1]),
    .rpt_valid      (slice_rpt_valid[1]),
    .rpt_data       (slice_rpt_data[1]),
    .rpt_credit     (slice_rpt_credit[1]),
    .cfg_enable     (cfg_enable),
    .cfg_aging      (cfg_aging),
    .cfg_flush      (cfg_flush),
    .cfg_age_limit  (cfg_age_limit),
    .cfg_tick_shift (cfg_tick_shift),
    .slice_id       (2'd1),
    .st_hit         (st_hit[1]),
    .st_miss        (st_miss[1]),
    .st_evict       (st_evict[1]),
    .st_aged        (st_aged[1]),
    .st_flushing    (st_flushing[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:12]),
    .scan_out       (scan_out[19:12])
  );

  dta_slice u_slice2 (
    .clk_core       (clk_core),
    .rst_core_n     (slice_reset_n),
    .ev_valid       (slice_ev_valid[2]),
    .ev_data        (slice_ev_data[2]),
    .ev_credit      (slice_ev_credit[2]),
    .rpt_valid      (slice_rpt_valid[2]),
    .rpt_data       (slice_rpt_data[2]),
    .rpt_credit     (slice_rpt_credit[2]),
    .cfg_enable     (cfg_enable),
    .cfg_aging      (cfg_aging),
    .cfg_flush      (cfg_flush),
    .cfg_age_limit  (cfg_age_limit),
    .cfg_tick_shift (cfg_tick_shift),
    .slice_id       (2'd2),
    .st_hit         (st_hit[2]),
    .st_miss        (st_miss[2]),
    .st_evict       (st_evict[2]),
    .st_aged        (st_aged[2]),
    .st_flushing    (st_flushing[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:20]),
    .scan_out       (scan_out[27:20])
  );

  dta_slice u_slice3 (
    .clk_core       (clk_core),
    .rst_core_n     (slice_reset_n),
    .ev_valid       (slice_ev_valid[3]),
    .ev_data        (slice_ev_data[3]),
    .ev_credit      (slice_ev_credit[3]),
    .rpt_valid      (slice_rpt_valid[3]),
    .rpt_data       (slice_rpt_data[3]),
    .rpt_credit     (slice_rpt_credit[3]),
    .cfg_enable     (cfg_enable),
    .cfg_aging      (cfg_aging),
    .cfg_flush      (cfg_flush),
    .cfg_age_limit  (cfg_age_limit),
    .cfg_tick_shift (cfg_tick_shift),
    .slice_id       (2'd3),
    .st_hit         (st_hit[3]),
    .st_miss        (st_miss[3]),
    .st_evict       (st_evict[3]),
    .st_aged        (st_aged[3]),
    .st_flushing    (st_flushing[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:28]),
    .scan_out       (scan_out[35:28])
  );

  // top chains, stitched after placement
  assign scan_out[3:0] = 4'd0;

  // report transport, one instance on the route of each slice
  transport #(.WIDTH(256)) u_rpt_transport0 (
    .clk       (clk_core),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (slice_rpt_valid[0]),
    .in_data   (slice_rpt_data[0]),
    .out_valid (landing_valid[0]),
    .out_data  (landing_data[0])
  );

  transport #(.WIDTH(256)) u_rpt_transport1 (
    .clk       (clk_core),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (slice_rpt_valid[1]),
    .in_data   (slice_rpt_data[1]),
    .out_valid (landing_valid[1]),
    .out_data  (landing_data[1])
  );

  transport #(.WIDTH(256)) u_rpt_transport2 (
    .clk       (clk_core),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (slice_rpt_valid[2]),
    .in_data   (slice_rpt_data[2]),
    .out_valid (landing_valid[2]),
    .out_data  (landing_data[2])
  );

  transport #(.WIDTH(256)) u_rpt_transport3 (
    .clk       (clk_core),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (slice_rpt_valid[3]),
    .in_data   (slice_rpt_data[3]),
    .out_valid (landing_valid[3]),
    .out_data  (landing_data[3])
  );

  // report landing, merge, queue and pacer
  for (genvar s = 0; s < 4; s++) begin : g_landing
    rpt_landing u_rpt_landing (
      .clk        (clk_core),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .in_valid   (landing_valid[s]),
      .in_data    (landing_data[s]),
      .head_valid (landing_head_valid[s]),
      .head_data  (landing_head_data[s]),
      .head_pop   (landing_pop[s]),
      .credit     (slice_rpt_credit[s])
    );
  end

  rpt_merge u_rpt_merge (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .head_valid  (landing_head_valid),
    .head_data   (landing_head_data),
    .head_pop    (landing_pop),
    .space       (queue_space),
    .write_valid (queue_write),
    .write_data  (queue_data)
  );

  rpt_queue u_rpt_queue (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .write_valid (queue_write),
    .write_data  (queue_data),
    .space       (queue_space),
    .head_valid  (queue_head_valid),
    .head_data   (queue_head_data),
    .head_take   (queue_take),
    .entries     (queue_entries)
  );

  rpt_pace u_rpt_pace (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .open       (reset_ahead_n),
    .scan_en    (scan_en),
    .pace_rate  (pace_rate),
    .pace_depth (pace_depth),
    .head_valid (queue_head_valid),
    .head_data  (queue_head_data),
    .head_take  (queue_take),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready),
    .sent       (report_sent)
  );

  // register port
  reg_port u_reg_port (
    .clk          (clk_reg),
    .rst_n        (reg_reset_n),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr[15:2]),
    .reg_wdata    (reg_wdata[10:0]),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .bundle_write (bundle_write),
    .bundle_addr  (bundle_addr),
    .bundle_wdata (bundle_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata)
  );

  reg_core u_reg_core (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .port_rst_n     (port_reset_n),
    .scan_en        (scan_en),
    .request        (request),
    .bundle_write   (bundle_write),
    .bundle_addr    (bundle_addr),
    .bundle_wdata   (bundle_wdata),
    .ack            (core_ack),
    .read_data      (core_rdata),
    .st_hit         (st_hit),
    .st_miss        (st_miss),
    .st_evict       (st_evict),
    .st_aged        (st_aged),
    .st_flushing    (st_flushing),
    .accepted       (accepted),
    .stalled        (stalled),
    .report_sent    (report_sent),
    .queue_entries  (queue_entries),
    .init_done      (init_done),
    .cfg_enable     (cfg_enable),
    .cfg_aging      (cfg_aging),
    .cfg_flush      (cfg_flush),
    .cfg_age_limit  (cfg_age_limit),
    .cfg_tick_shift (cfg_tick_shift),
    .pace_rate      (pace_rate),
    .pace_depth     (pace_depth)
  );

endmodule
