`timescale 1ns / 1ps

module dta_tb;

  import dta_tb_pkg::*;

  localparam int HOST_IDLE = 0;
  localparam int HOST_WAIT_ACK = 1;
  localparam int HOST_WAIT_DROP = 2;
  localparam int HISTORY = 8192;
  localparam int MAX_ERRORS_SHOWN = 40;
  // tasks drive the ports this long after a clock edge, because Verilator runs
  // non-blocking assignments of initial processes as blocking ones
  localparam real DRIVE_DELAY = 0.05;

  localparam int TRAFFIC_POOL = 0;
  localparam int TRAFFIC_WINDOW = 1;
  localparam int TRAFFIC_SET_MISSES = 2;
  localparam int TRAFFIC_COUNTERS = 3;
  localparam int TRAFFIC_SLICE_HITS = 4;

  // a slice takes an event within these many core cycles before or after the
  // bench records its transfer, as long as no report holds up its issue
  localparam int EVENT_TIME_EARLY = 8;
  localparam int EVENT_TIME_LATE = 40;
  localparam int VISIT_TICKS = 1024;

  localparam logic [3:0] CAUSES_CAPACITY_FLUSH = 4'b0101;
  localparam logic [3:0] CAUSES_WITH_AGING = 4'b0111;
  localparam logic [3:0] CAUSES_WITH_COUNT_FULL = 4'b1101;

  typedef struct packed {
    logic [INPUTS-1:0][31:0] accepted;
    logic [INPUTS-1:0][31:0] stalls;
    logic [31:0] reports;
    logic [SLICES-1:0][31:0] slice_events;
  } counts_t;

  typedef struct packed {
    logic acked;
    logic aborted;
    logic [31:0] rdata;
    logic [63:0] req_cycle;
    logic [63:0] ack_cycle;
    logic [15:0] reg_cycles;
  } access_t;

  string test_name;
  int unsigned seed;
  real period_ns;
  real reg_phase_ns;
  bit clocks_running = 1'b1;
  bit finished = 1'b0;
  bit verbose = 1'b0;
  int errors = 0;
  longint cycle_limit = 100000;

  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  logic [INPUTS-1:0] ev_valid;
  event_t ev_data [INPUTS];
  wire [INPUTS-1:0] ev_ready;
  logic probe_valid;
  wire rpt_valid;
  wire [255:0] rpt_data;
  logic rpt_ready;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [35:0] scan_out;

  dta dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .ev0_valid(ev_valid[0]),
    .ev0_data(ev_data[0]),
    .ev0_ready(ev_ready[0]),
    .ev1_valid(ev_valid[1]),
    .ev1_data(ev_data[1]),
    .ev1_ready(ev_ready[1]),
    .ev2_valid(ev_valid[2]),
    .ev2_data(ev_data[2]),
    .ev2_ready(ev_ready[2]),
    .ev3_valid(ev_valid[3] | probe_valid),
    .ev3_data(ev_data[3]),
    .ev3_ready(ev_ready[3]),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    clk_core = 1'b0;
    while (clocks_running) begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk_core = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk_core = 1'b0;
    end
  end

  // the register clock starts at a seed-dependent phase so that its edges fall
  // at varying points of the core cycle
  initial begin
    int unsigned phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    reg_phase_ns = 1.0 + real'((phase_seed * 32'd2654435761) % 32'd8000) / 1000.0 + 0.0003;
    clk_reg = 1'b0;
    #(reg_phase_ns);
    while (clocks_running) begin
      clk_reg = 1'b1;
      #5.0;
      clk_reg = 1'b0;
      #5.0;
    end
  end

  // bench state
  longint cycle = 0;
  longint reg_cycle = 0;
  longint core_release_cycle = 0;
  longint last_activity = 0;
  int core_low_edges = 0;
  int reg_low_edges = 0;
  bit core_released_once = 1'b0;
  bit reg_released_once = 1'b0;
  bit epoch_open = 1'b0;
  bit init_pending = 1'b0;
  bit init_late_reported = 1'b0;
  int init_cycles_seen = 0;
  int core_assert_edges = 0;
  bit ready_fall_pending = 1'b0;
  int ready_fall_worst = 0;
  bit release_edge = 1'b0;
  logic [INPUTS-1:0] ready_seen = '0;

  longint accepted [INPUTS];
  longint stalls [INPUTS];
  longint reports_total = 0;
  longint slice_events [SLICES];
  longint cause_count [SLICES][4];
  logic [16:0] next_seq [SLICES];
  longint last_stamp [SLICES];
  longint first_transfer [INPUTS];
  longint last_transfer [INPUTS];
  counts_t history [HISTORY];

  event_t source [INPUTS][$];
  int gap_permille [INPUTS];
  bit withdraw [INPUTS];
  int rpt_ready_permille = 1000;
  bit rpt_pending = 1'b0;
  logic [255:0] rpt_held;

  longint sent_packets [logic [103:0]];
  longint sent_bytes [logic [103:0]];
  longint reported_packets [logic [103:0]];
  longint reported_bytes [logic [103:0]];
  int report_count [logic [103:0]];
  logic [127:0] flow_word [logic [103:0]];
  bit word_varies [logic [103:0]];
  longint transfer_cycle_of [logic [103:0]];
  longint report_stamp [logic [103:0]];
  longint tick_low [logic [103:0]];
  longint tick_high [logic [103:0]];
  longint previous_low [logic [103:0]];
  longint previous_high [logic [103:0]];
  int shift_epoch_of [logic [103:0]];
  report_t report_log [$];
  longint report_cycle_log [$];

  logic [3:0] cause_allowed = CAUSES_CAPACITY_FLUSH;
  int cfg_tick_shift = 10;
  int cfg_age_limit = 1024;
  bit age_check_on = 1'b1;
  bit last_seen_exact = 1'b0;
  int shift_epoch = 0;

  bit model_on = 1'b0;
  table_model model = new();

  int host_state = HOST_IDLE;
  bit host_abort = 1'b0;
  bit host_reading = 1'b0;
  int host_acks = 0;

  logic [31:0] stat_hits [SLICES];
  logic [31:0] stat_misses [SLICES];
  logic [31:0] stat_evicts [SLICES];
  logic [31:0] stat_aged [SLICES];
  logic [31:0] stat_accepted [INPUTS];
  logic [31:0] stat_stalls [INPUTS];
  logic [31:0] stat_reports;

  bit traffic_on = 1'b0;
  int traffic_mode = TRAFFIC_POOL;
  bit [INPUTS-1:0] traffic_inputs = '1;
  logic [103:0] traffic_pool [$];
  int traffic_new_percent = 20;
  longint traffic_start = 0;
  int traffic_sets [SLICES][$];
  logic [103:0] counter_residents [$];
  logic [103:0] slice_residents [SLICES][$];

  event tick_done;
  event reg_tick;

  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    if (errors <= MAX_ERRORS_SHOWN)
      $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    if (errors == MAX_ERRORS_SHOWN)
      $display("ERROR further errors not shown");
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    if (ready_fall_worst != 0)
      $display("FIGURE core_reset_to_ports_low_cycles %0d", ready_fall_worst);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
      // a failed run also ends with a nonzero exit status
      $fatal(1, "%s failed", test_name);
    end
    finished = 1'b1;
    clocks_running = 1'b0;
  endfunction

  function automatic counts_t counts_now();
    counts_t counts;
    for (int i = 0; i < INPUTS; i++) begin
      counts.accepted[i] = 32'(accepted[i]);
      counts.stalls[i] = 32'(stalls[i]);
    end
    counts.reports = 32'(reports_total);
    for (int s = 0; s < SLICES; s++)
      counts.slice_events[s] = 32'(slice_events[s]);
    return counts;
  endfunction

  function automatic counts_t counts_at(longint when);
    if (when < 0)
      when = 0;
    if (cycle - when >= HISTORY - 2)
      fail("count history too short for this window");
    return history[when % HISTORY];
  endfunction

  function automatic longint total_accepted();
    longint total = 0;
    for (int i = 0; i < INPUTS; i++)
      total += accepted[i];
    return total;
  endfunction

  function automatic bit sources_empty();
    for (int i = 0; i < INPUTS; i++)
      if (source[i].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [103:0] fresh_key(int slice = -1, int set = -1);
    return flow_keys::fresh(slice, set);
  endfunction

  function automatic event_t flow_event(logic [103:0] key, int length);
    return flow_keys::flow_event(key, length);
  endfunction

  function automatic event_t varied_event(logic [103:0] key, int length);
    return flow_keys::varied_event(key, length);
  endfunction

  function automatic int random_length();
    int pick;
    pick = $urandom_range(99);
    if (pick < 60)
      return $urandom_range(1518, 64);
    if (pick < 95)
      return $urandom_range(9216, 1519);
    return $urandom_range(262143, 0);
  endfunction

  function automatic void send(int input_index, event_t item);
    source[input_index].push_back(item);
  endfunction

  function automatic void stop_sources();
    for (int i = 0; i < INPUTS; i++) begin
      source[i].delete();
      withdraw[i] = 1'b1;
    end
  endfunction

  // epochs
  function automatic void open_epoch();
    epoch_open = 1'b1;
    init_pending = 1'b1;
    init_late_reported = 1'b0;
    rpt_pending = 1'b0;
    reports_total = 0;
    for (int i = 0; i < INPUTS; i++) begin
      accepted[i] = 0;
      stalls[i] = 0;
      first_transfer[i] = -1;
      last_transfer[i] = -1;
    end
    for (int s = 0; s < SLICES; s++) begin
      slice_events[s] = 0;
      next_seq[s] = '0;
      last_stamp[s] = 0;
      for (int c = 0; c < 4; c++)
        cause_count[s][c] = 0;
    end
    model.clear();
    sent_packets.delete();
    sent_bytes.delete();
    reported_packets.delete();
    reported_bytes.delete();
    report_count.delete();
    flow_word.delete();
    word_varies.delete();
    transfer_cycle_of.delete();
    report_stamp.delete();
    tick_low.delete();
    tick_high.delete();
    previous_low.delete();
    previous_high.delete();
    shift_epoch_of.delete();
    report_log.delete();
    report_cycle_log.delete();
    cfg_tick_shift = 10;
    cfg_age_limit = 1024;
    age_check_on = 1'b1;
  endfunction

  function automatic void check_model_done();
    string message;
    message = model.missing();
    if (message != "")
      fail(message);
  endfunction

  // transfers and reports
  function automatic void record_transfer(int input_index, event_t item);
    int slice;
    longint since_release;
    accepted[input_index]++;
    if (first_transfer[input_index] < 0)
      first_transfer[input_index] = cycle;
    last_transfer[input_index] = cycle;
    last_activity = cycle;
    slice = slice_of(item.key);
    slice_events[slice]++;
    if (!sent_packets.exists(item.key)) begin
      sent_packets[item.key] = 0;
      sent_bytes[item.key] = 0;
      flow_word[item.key] = item[127:0];
    end else if (flow_word[item.key] != item[127:0])
      word_varies[item.key] = 1'b1;
    sent_packets[item.key] += 1;
    sent_bytes[item.key] += item.length;
    transfer_cycle_of[item.key] = cycle;
    if (tick_low.exists(item.key)) begin
      previous_low[item.key] = tick_low[item.key];
      previous_high[item.key] = tick_high[item.key];
    end
    since_release = cycle - core_release_cycle;
    tick_low[item.key] = since_release < EVENT_TIME_EARLY ? 0 : (since_release - EVENT_TIME_EARLY) >> cfg_tick_shift;
    tick_high[item.key] = (since_release + EVENT_TIME_LATE) >> cfg_tick_shift;
    shift_epoch_of[item.key] = shift_epoch;
    if (model_on)
      model.take(item);
  endfunction

  // a visit rewrites an age above 2,048 to 2,048, and every set is visited
  // within VISIT_TICKS, so an entry idle past 2,048 ticks carries the tick of
  // its last visit less 2,048
  function automatic bit last_seen_fits(logic [11:0] seen, longint low, longint high, longint now);
    longint age;
    age = (now - longint'(seen)) & 4095;
    for (longint tick = low; tick <= high; tick++) begin
      if (now - tick <= 2048) begin
        if (longint'(seen) == (tick & 4095))
          return 1'b1;
      end else begin
        if (longint'(seen) == (tick & 4095) && now - tick - 2049 < VISIT_TICKS)
          return 1'b1;
        if (age >= 2048 && age - 2048 <= VISIT_TICKS && age - 2048 <= now - tick - 2049)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void record_report(logic [255:0] data);
    report_t item;
    logic [15:0] crc;
    logic [103:0] key;
    int slice;
    int age;
    longint now;
    longint low;
    longint high;
    string message;
    item = data;
    key = item.key_word[103:0];
    slice = item.slice;
    reports_total++;
    last_activity = cycle;
    if ($isunknown(data)) begin
      fail("rpt_data has unknown bits on a transfer");
      return;
    end
    crc = crc16(key);
    if (item.slice != crc[1:0] || item.set != crc[9:2])
      fail($sformatf("report of key %h names slice %0d set %0d, the CRC gives slice %0d set %0d",
                     key, item.slice, item.set, crc[1:0], crc[9:2]));
    if (item.way >= WAYS)
      fail($sformatf("report names way %0d", item.way));
    if (!cause_allowed[item.cause])
      fail($sformatf("report of key %h has cause %0d, not expected in this run", key, item.cause));
    if (item.seq != next_seq[slice])
      fail($sformatf("slice %0d report seq %0d, expected %0d", slice, item.seq, next_seq[slice]));
    next_seq[slice] = item.seq + 17'd1;
    if (item.packets == 0)
      fail($sformatf("report of key %h with zero packets", key));
    if (longint'(item.stamp) < last_stamp[slice])
      fail($sformatf("slice %0d report time %0d before the previous %0d", slice, item.stamp, last_stamp[slice]));
    last_stamp[slice] = item.stamp;
    if (longint'(item.stamp) > cycle - core_release_cycle)
      fail($sformatf("report time %0d is ahead of the %0d cycles since reset", item.stamp, cycle - core_release_cycle));
    if (age_check_on) begin
      age = int'(12'((item.stamp >> cfg_tick_shift) - item.last_seen));
      if (age > 3072)
        fail($sformatf("report of key %h carries age %0d, above the saturated bound", key, age));
      if (item.cause == CAUSE_AGING && age <= cfg_age_limit)
        fail($sformatf("aging report of key %h with age %0d, limit %0d", key, age, cfg_age_limit));
    end
    if (!sent_packets.exists(key))
      fail($sformatf("report for key %h that was never sent", key));
    else begin
      if (!reported_packets.exists(key)) begin
        reported_packets[key] = 0;
        reported_bytes[key] = 0;
        report_count[key] = 0;
      end
      reported_packets[key] += item.packets;
      reported_bytes[key] += item.bytes;
      report_count[key]++;
      if (reported_packets[key] > sent_packets[key] || reported_bytes[key] > sent_bytes[key])
        fail($sformatf("key %h reported %0d packets %0d bytes, only %0d packets %0d bytes sent",
                       key, reported_packets[key], reported_bytes[key], sent_packets[key], sent_bytes[key]));
      if (!word_varies.exists(key) && item.key_word != flow_word[key])
        fail($sformatf("report of key %h has key word %h, expected %h", key, item.key_word, flow_word[key]));
      if (last_seen_exact && shift_epoch_of[key] == shift_epoch
          && (item.cause != CAUSE_COUNT_FULL || previous_low.exists(key))) begin
        now = longint'(item.stamp) >> cfg_tick_shift;
        low = item.cause == CAUSE_COUNT_FULL ? previous_low[key] : tick_low[key];
        high = item.cause == CAUSE_COUNT_FULL ? previous_high[key] : tick_high[key];
        if (!last_seen_fits(item.last_seen, low, high, now))
          fail($sformatf("report of key %h cause %0d carries last_seen %0d, its last event was at tick %0d to %0d and the report at tick %0d",
                         key, item.cause, item.last_seen, low & 4095, high & 4095, now & 4095));
      end
    end
    if (verbose)
      $display("report cycle %0d slice %0d seq %0d set %0d way %0d cause %0d packets %0d bytes %0d last_seen %0d time %0d key %h",
               cycle, slice, item.seq, item.set, item.way, item.cause, item.packets, item.bytes, item.last_seen,
               item.stamp, key);
    cause_count[slice][item.cause]++;
    report_stamp[key] = item.stamp;
    report_log.push_back(item);
    report_cycle_log.push_back(cycle);
    if (model_on) begin
      message = model.compare(item);
      if (message != "")
        fail(message);
    end
  endfunction

  // core cycle monitor and event sources
  always @(posedge clk_core) begin
    bit taken;
    cycle++;
    release_edge = 1'b0;
    if (!finished) begin

      if (rst_core_n !== 1'b1) begin
        if (core_low_edges == 0) begin
          core_assert_edges = 0;
          ready_fall_pending = 1'b1;
        end
        core_low_edges++;
        epoch_open = 1'b0;
        rpt_pending = 1'b0;
      end else if (core_low_edges != 0) begin
        core_low_edges = 0;
        release_edge = 1'b1;
        core_release_cycle = cycle;
        core_released_once = 1'b1;
        open_epoch();
      end

      // ports held through reset and initialization
      if (ready_fall_pending) begin
        core_assert_edges++;
        if (ev_ready === '0 && rpt_valid === 1'b0) begin
          ready_fall_pending = 1'b0;
          if (core_assert_edges > ready_fall_worst)
            ready_fall_worst = core_assert_edges;
        end
      end
      if ((core_low_edges >= 5 || (init_pending && core_low_edges == 0)) && rpt_valid !== 1'b0)
        fail("rpt_valid is not low during core reset or initialization");
      if (core_low_edges >= 5 && ev_ready !== '0)
        fail($sformatf("evN_ready is %b during core reset", ev_ready));
      if (verbose && (init_pending || core_low_edges != 0) && ev_ready !== ready_seen)
        $display("cycle %0d: evN_ready %b, rst_core_n low for %0d edges", cycle, ev_ready, core_low_edges);
      ready_seen = ev_ready;
      if (release_edge && ev_ready !== '0)
        fail($sformatf("evN_ready is %b in the first cycle after a core reset", ev_ready));
      else if (init_pending && core_low_edges == 0) begin
        if (ev_ready === '1) begin
          init_pending = 1'b0;
          init_cycles_seen = int'(cycle - core_release_cycle);
          if (init_cycles_seen > INIT_CYCLES_MAX)
            fail($sformatf("evN_ready rose %0d cycles after reset", init_cycles_seen));
        end else if (cycle - core_release_cycle > INIT_CYCLES_MAX && !init_late_reported) begin
          fail($sformatf("evN_ready is %b %0d cycles after reset", ev_ready, INIT_CYCLES_MAX));
          init_late_reported = 1'b1;
        end
      end
      if (core_released_once && core_low_edges == 0 && ($isunknown(ev_ready) || $isunknown(rpt_valid)))
        fail("unknown value on evN_ready or rpt_valid after reset");

      // event inputs
      for (int i = 0; i < INPUTS; i++) begin
        taken = 1'b0;
        if (ev_valid[i] && ev_ready[i] === 1'b1) begin
          taken = 1'b1;
          if (epoch_open) begin
            if (init_pending && core_low_edges == 0)
              fail($sformatf("input %0d took an event during initialization", i));
            record_transfer(i, ev_data[i]);
          end
        end
        if (ev_valid[i] && ev_ready[i] !== 1'b1 && epoch_open)
          stalls[i]++;
        if (taken || !ev_valid[i] || withdraw[i]) begin
          if (source[i].size() != 0 && $urandom_range(999) >= gap_permille[i]) begin
            ev_valid[i] <= 1'b1;
            ev_data[i] <= source[i].pop_front();
            last_activity = cycle;
          end else
            ev_valid[i] <= 1'b0;
        end
        withdraw[i] = 1'b0;
      end

      // report output
      if (rpt_pending && core_low_edges == 0) begin
        if (rpt_valid !== 1'b1)
          fail("rpt_valid fell before its report was taken");
        else if (rpt_data !== rpt_held)
          fail("rpt_data changed before its report was taken");
      end
      if (rpt_valid === 1'b1 && rpt_ready) begin
        if (epoch_open)
          record_report(rpt_data);
      end
      if (rpt_valid === 1'b1)
        last_activity = cycle;
      rpt_pending = rpt_valid === 1'b1 && !rpt_ready && core_low_edges == 0;
      rpt_held = rpt_data;
      rpt_ready <= rpt_ready_permille >= 1000 || $urandom_range(999) < rpt_ready_permille;

      history[cycle % HISTORY] = counts_now();
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
        finish_run();
      end
    end
    ->tick_done;
  end

  // register clock monitor
  always @(posedge clk_reg) begin
    reg_cycle++;
    if (!finished) begin
      if (rst_reg_n !== 1'b1)
        reg_low_edges++;
      else begin
        if (reg_low_edges != 0)
          reg_released_once = 1'b1;
        reg_low_edges = 0;
      end
      if (reg_released_once && reg_low_edges == 0 && $isunknown(reg_ack))
        fail("unknown value on reg_ack after reset");
      if (reg_ack === 1'b1) begin
        if (reg_low_edges >= 5)
          fail("reg_ack is high during register port reset");
        else if (reg_low_edges == 0 && host_state == HOST_IDLE)
          fail("reg_ack rose with no request");
        if (host_reading && host_state != HOST_IDLE && $isunknown(reg_rdata))
          fail("reg_rdata has unknown bits while reg_ack is high");
      end
    end
    ->reg_tick;
  end

  task automatic step(int count = 1);
    repeat (count) @(tick_done);
  endtask

  task automatic reg_step(int count = 1);
    repeat (count) @(reg_tick);
  endtask

  // register host, one process for every access so that the access sequence
  // is compiled once
  bit service_busy = 1'b0;
  bit service_write = 1'b0;
  bit service_immediate = 1'b0;
  logic [15:0] service_addr;
  logic [31:0] service_wdata;
  access_t service_result;

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input bit immediate,
                            output access_t result);
    while (service_busy)
      @(reg_tick);
    service_write = write;
    service_addr = addr;
    service_wdata = wdata;
    service_immediate = immediate;
    service_busy = 1'b1;
    wait (!service_busy);
    result = service_result;
  endtask

  initial begin
    int waited;
    forever begin
      wait (service_busy);
      service_result = '0;
      if (!service_immediate) begin
        @(reg_tick);
        while (host_abort || host_state != HOST_IDLE)
          @(reg_tick);
        #(DRIVE_DELAY);
      end
      reg_write = service_write;
      reg_addr = service_addr;
      reg_wdata = service_wdata;
      reg_req = 1'b1;
      host_reading = !service_write;
      host_state = HOST_WAIT_ACK;
      service_result.req_cycle = cycle;
      waited = 0;
      forever begin
        @(reg_tick);
        #(DRIVE_DELAY);
        if (host_abort) begin
          reg_req = 1'b0;
          host_state = HOST_IDLE;
          service_result.aborted = 1'b1;
          break;
        end
        waited++;
        if (reg_ack === 1'b1)
          break;
        if (waited > 2000) begin
          fail($sformatf("no reg_ack for the access to %h", service_addr));
          reg_req = 1'b0;
          host_state = HOST_IDLE;
          break;
        end
      end
      if (host_state == HOST_WAIT_ACK) begin
        host_acks++;
        service_result.acked = 1'b1;
        service_result.rdata = reg_rdata;
        service_result.ack_cycle = cycle;
        service_result.reg_cycles = 16'(waited);
        reg_req = 1'b0;
        host_state = HOST_WAIT_DROP;
        waited = 0;
        forever begin
          @(reg_tick);
          #(DRIVE_DELAY);
          if (host_abort || reg_ack !== 1'b1)
            break;
          if (!service_write && reg_rdata !== service_result.rdata)
            fail($sformatf("reg_rdata of %h changed while reg_ack was high", service_addr));
          if (++waited > 2000) begin
            fail($sformatf("reg_ack of %h did not fall", service_addr));
            break;
          end
        end
        host_state = HOST_IDLE;
      end
      service_busy = 1'b0;
    end
  end

  // the block may apply a new age limit anywhere between request and
  // acknowledge, so the aging check holds the lower limit meanwhile
  task automatic reg_write_value(logic [15:0] addr, logic [31:0] data);
    access_t result;
    if (addr == ADDR_AGE_LIMIT && int'(data[10:0]) < cfg_age_limit)
      cfg_age_limit = int'(data[10:0]);
    if (addr == ADDR_TICK_SHIFT)
      shift_epoch++;
    reg_access(1'b1, addr, data, 1'b0, result);
    if (addr == ADDR_TICK_SHIFT) begin
      cfg_tick_shift = data[4:0] < 6 ? 6 : data[4:0] > 20 ? 20 : int'(data[4:0]);
      shift_epoch++;
    end
    if (addr == ADDR_AGE_LIMIT)
      cfg_age_limit = int'(data[10:0]);
  endtask

  task automatic reg_read_value(logic [15:0] addr, output logic [31:0] data);
    access_t result;
    reg_access(1'b0, addr, 32'd0, 1'b0, result);
    data = result.rdata;
  endtask

  task automatic expect_reg(logic [15:0] addr, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read_value(addr, data);
    if (data !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", name, addr, data, expected));
  endtask

  task automatic read_statistics();
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    logic [31:0] data;
    for (int s = 0; s < SLICES; s++)
      addresses.push_back(hits_addr(s));
    for (int s = 0; s < SLICES; s++)
      addresses.push_back(misses_addr(s));
    for (int s = 0; s < SLICES; s++)
      addresses.push_back(evicts_addr(s));
    for (int s = 0; s < SLICES; s++)
      addresses.push_back(aged_addr(s));
    for (int i = 0; i < INPUTS; i++)
      addresses.push_back(accepted_addr(i));
    for (int i = 0; i < INPUTS; i++)
      addresses.push_back(stalls_addr(i));
    addresses.push_back(ADDR_REPORTS);
    foreach (addresses[n]) begin
      reg_read_value(addresses[n], data);
      values.push_back(data);
    end
    for (int s = 0; s < SLICES; s++) begin
      stat_hits[s] = values[s];
      stat_misses[s] = values[SLICES + s];
      stat_evicts[s] = values[2 * SLICES + s];
      stat_aged[s] = values[3 * SLICES + s];
    end
    for (int i = 0; i < INPUTS; i++) begin
      stat_accepted[i] = values[4 * SLICES + i];
      stat_stalls[i] = values[4 * SLICES + INPUTS + i];
    end
    stat_reports = values[4 * SLICES + 2 * INPUTS];
  endtask

  // statistics are read once the block is idle. The core counts stall cycles
  // only from its own reset release, a few cycles after the bench starts, so
  // STALLS may read a little lower after a reset with events waiting.
  task automatic check_statistics(bit table_empty, bit stalls_exact, bit model_counts);
    longint evictions;
    longint all_reports;
    read_statistics();
    for (int i = 0; i < INPUTS; i++) begin
      if (stat_accepted[i] != 32'(accepted[i]))
        fail($sformatf("ACCEPTED%0d reads %0d, %0d events were taken", i, stat_accepted[i], accepted[i]));
      if (stalls_exact ? stat_stalls[i] != 32'(stalls[i])
                       : (longint'(stat_stalls[i]) > stalls[i] || longint'(stat_stalls[i]) < stalls[i] - 8))
        fail($sformatf("STALLS%0d reads %0d, the bench counted %0d", i, stat_stalls[i], stalls[i]));
    end
    if (stat_reports != 32'(reports_total))
      fail($sformatf("REPORTS reads %0d, %0d reports were taken", stat_reports, reports_total));
    for (int s = 0; s < SLICES; s++) begin
      evictions = cause_count[s][CAUSE_CAPACITY] + cause_count[s][CAUSE_FLUSH] + cause_count[s][CAUSE_COUNT_FULL];
      all_reports = evictions + cause_count[s][CAUSE_AGING];
      if (stat_evicts[s] != 32'(evictions))
        fail($sformatf("EVICTS%0d reads %0d, expected %0d", s, stat_evicts[s], evictions));
      if (stat_aged[s] != 32'(cause_count[s][CAUSE_AGING]))
        fail($sformatf("AGED%0d reads %0d, expected %0d", s, stat_aged[s], cause_count[s][CAUSE_AGING]));
      if (longint'(stat_hits[s]) + longint'(stat_misses[s]) != slice_events[s])
        fail($sformatf("HITS%0d + MISSES%0d read %0d + %0d, the slice was sent %0d events",
                       s, s, stat_hits[s], stat_misses[s], slice_events[s]));
      if (model_counts && (stat_hits[s] != 32'(model.hits[s]) || stat_misses[s] != 32'(model.misses[s])))
        fail($sformatf("HITS%0d/MISSES%0d read %0d/%0d, the model gives %0d/%0d",
                       s, s, stat_hits[s], stat_misses[s], model.hits[s], model.misses[s]));
      if (table_empty && longint'(stat_misses[s]) + cause_count[s][CAUSE_COUNT_FULL] != all_reports)
        fail($sformatf("slice %0d: %0d misses and %0d count-full reports, but %0d entries were reported",
                       s, stat_misses[s], cause_count[s][CAUSE_COUNT_FULL], all_reports));
    end
  endtask

  function automatic void check_conservation();
    longint flows;
    longint events;
    flows = 0;
    events = 0;
    foreach (sent_packets[key]) begin
      flows++;
      events += sent_packets[key];
      if (!reported_packets.exists(key))
        fail($sformatf("flow %h: %0d packets sent, never reported", key, sent_packets[key]));
      else if (reported_packets[key] != sent_packets[key] || reported_bytes[key] != sent_bytes[key])
        fail($sformatf("flow %h: sent %0d packets %0d bytes, reported %0d packets %0d bytes", key,
                       sent_packets[key], sent_bytes[key], reported_packets[key], reported_bytes[key]));
    end
    $display("scoreboard: %0d flows, %0d events, %0d reports", flows, events, reports_total);
  endfunction

  // waiting
  task automatic wait_quiet(int cycles);
    longint waited = 0;
    while (!sources_empty() || ev_valid != '0 || cycle - last_activity < cycles) begin
      step();
      if (++waited > 400000) begin
        fail("the block did not go quiet");
        return;
      end
    end
  endtask

  task automatic wait_init();
    int waited = 0;
    while (rst_core_n !== 1'b1 || rst_reg_n !== 1'b1 || init_pending) begin
      step();
      if (++waited > 5000) begin
        fail("initialization did not end");
        return;
      end
    end
  endtask

  task automatic wait_flush_done(output longint done_cycle);
    logic [31:0] status;
    int tries = 0;
    forever begin
      reg_read_value(ADDR_STATUS, status);
      if (!status[1])
        break;
      if (++tries > 400) begin
        fail("STATUS.flush_busy did not fall");
        break;
      end
    end
    done_cycle = cycle;
  endtask

  task automatic drain();
    logic [31:0] status;
    int tries = 0;
    forever begin
      wait_quiet(64);
      reg_read_value(ADDR_STATUS, status);
      if (!status[1] && status[14:8] == 0 && rpt_valid !== 1'b1)
        break;
      if (++tries > 100) begin
        fail($sformatf("report queue did not drain, STATUS %h", status));
        break;
      end
    end
  endtask

  task automatic flush_all();
    longint done_cycle;
    if (model_on)
      model.flush();
    reg_write_value(ADDR_FLUSH, 32'd1);
    wait_flush_done(done_cycle);
    drain();
  endtask

  task automatic power_up(bit minimum);
    int core_edges;
    int reg_edges;
    core_edges = minimum ? 4 : 16;
    reg_edges = minimum ? 4 : 6;
    fork
      begin
        repeat (core_edges) @(tick_done);
        #(DRIVE_DELAY);
        rst_core_n = 1'b1;
      end
      begin
        repeat (reg_edges) @(reg_tick);
        #(DRIVE_DELAY);
        rst_reg_n = 1'b1;
      end
    join
    wait_init();
    expect_reg(ADDR_STATUS, 32'h1, "STATUS after initialization");
  endtask

  task automatic set_tick_shift(int value);
    reg_write_value(ADDR_TICK_SHIFT, 32'(value));
  endtask

  task automatic core_reset_pulse(int edges);
    @(tick_done);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    repeat (edges) @(tick_done);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
  endtask

  // background traffic
  function automatic event_t traffic_event(int input_index);
    logic [103:0] key;
    int slice;
    int pick;
    case (traffic_mode)
      TRAFFIC_WINDOW: begin
        pick = int'((cycle - traffic_start) / 8) + $urandom_range(63);
        if (pick >= traffic_pool.size())
          pick = $urandom_range(traffic_pool.size() - 1);
        return flow_event(traffic_pool[pick], random_length());
      end
      TRAFFIC_SET_MISSES: begin
        slice = $urandom_range(SLICES - 1);
        key = fresh_key(slice, traffic_sets[slice][$urandom_range(traffic_sets[slice].size() - 1)]);
        return flow_event(key, random_length());
      end
      TRAFFIC_COUNTERS: begin
        if (input_index == 0)
          return flow_event(counter_residents[$urandom_range(counter_residents.size() - 1)], random_length());
        return flow_event(fresh_key(1, $urandom_range(7)), random_length());
      end
      TRAFFIC_SLICE_HITS: begin
        pick = $urandom_range(slice_residents[input_index].size() - 1);
        return flow_event(slice_residents[input_index][pick], $urandom_range(1518, 64));
      end
      default: begin
        if ($urandom_range(99) < traffic_new_percent || traffic_pool.size() == 0)
          return flow_event(fresh_key(), random_length());
        return flow_event(traffic_pool[$urandom_range(traffic_pool.size() - 1)], random_length());
      end
    endcase
  endfunction

  task automatic traffic_process();
    forever begin
      step();
      if (traffic_on)
        for (int i = 0; i < INPUTS; i++)
          if (traffic_inputs[i] && source[i].size() < 3)
            source[i].push_back(traffic_event(i));
    end
  endtask

  function automatic void build_pool(int size);
    traffic_pool.delete();
    repeat (size)
      traffic_pool.push_back(fresh_key());
  endfunction

  // one flow per slice in one set, then a flush whose visits must reach that
  // set in the same cycle in every slice
  task automatic check_time_alignment();
    int set;
    int first_report;
    int rank [SLICES];
    int previous_set [SLICES];
    longint base;
    longint stamp_of [SLICES];
    report_t item;
    set = $urandom_range(SETS - 1);
    for (int s = 0; s < SLICES; s++) begin
      send(s, flow_event(fresh_key(s, set), 100 + s));
      stamp_of[s] = -1;
      previous_set[s] = -1;
    end
    wait_quiet(64);
    first_report = report_log.size();
    flush_all();
    for (int n = first_report; n < report_log.size(); n++) begin
      item = report_log[n];
      if (item.cause == CAUSE_FLUSH && item.set == set && stamp_of[item.slice] < 0)
        stamp_of[item.slice] = item.stamp;
    end
    for (int s = 0; s < SLICES; s++)
      if (stamp_of[s] < 0)
        fail($sformatf("no flush report of set %0d from slice %0d", set, s));
    if (stamp_of[0] != stamp_of[1] || stamp_of[0] != stamp_of[2] || stamp_of[0] != stamp_of[3])
      fail($sformatf("flush reports of set %0d carry times %0d %0d %0d %0d; the slices' counts differ",
                     set, stamp_of[0], stamp_of[1], stamp_of[2], stamp_of[3]));
    base = stamp_of[0] - WAYS * set;
    for (int n = first_report; n < report_log.size(); n++) begin
      item = report_log[n];
      if (item.cause != CAUSE_FLUSH)
        continue;
      rank[item.slice] = item.set == previous_set[item.slice] ? rank[item.slice] + 1 : 0;
      previous_set[item.slice] = item.set;
      if (longint'(item.stamp) != base + WAYS * item.set + rank[item.slice])
        fail($sformatf("slice %0d flush report of set %0d made at %0d, visits give %0d",
                       item.slice, item.set, item.stamp, base + WAYS * item.set + rank[item.slice]));
    end
  endtask

  task automatic check_reset_values();
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    string names [$];
    addresses = '{ADDR_CTRL, ADDR_FLUSH, ADDR_AGE_LIMIT, ADDR_TICK_SHIFT, ADDR_PACE_RATE, ADDR_PACE_DEPTH};
    values = '{32'h1, 32'h0, 32'd1024, 32'd10, 32'd256, 32'd16};
    names = '{"CTRL", "FLUSH", "AGE_LIMIT", "TICK_SHIFT", "PACE_RATE", "PACE_DEPTH"};
    foreach (addresses[n])
      expect_reg(addresses[n], values[n], names[n]);
  endtask

  // a new TICK_SHIFT leaves the ages of valid entries undefined, so age checks
  // stay off until the next core reset clears the tables
  task automatic write_non_defaults();
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    age_check_on = 1'b0;
    addresses = '{ADDR_AGE_LIMIT, ADDR_TICK_SHIFT, ADDR_PACE_RATE, ADDR_PACE_DEPTH, ADDR_CTRL};
    values = '{32'd77, 32'd12, 32'd200, 32'd5, 32'd3};
    foreach (addresses[n])
      reg_write_value(addresses[n], values[n]);
  endtask

  function automatic real time_of_next_reg_edge(real after);
    real edge_time;
    edge_time = reg_phase_ns + 10.0 * $ceil((after - reg_phase_ns) / 10.0);
    if (edge_time < after)
      edge_time += 10.0;
    return edge_time;
  endfunction

  // checks of bucket bounds over every window of transfers
  function automatic void check_bucket(int first, int last, int depth, int rate, string name);
    longint span;
    real bound;
    int count;
    bit reported;
    reported = 1'b0;
    for (int i = first; i <= last && !reported; i++)
      for (int j = i; j <= last; j++) begin
        count = j - i + 1;
        span = report_cycle_log[j] - report_cycle_log[i] + 1;
        bound = real'(depth) + real'(span) * real'(rate) / 256.0 + 1.0;
        if (real'(count) > bound) begin
          fail($sformatf("%s: %0d reports left in %0d cycles, the bucket allows %0.2f", name, count, span, bound));
          reported = 1'b1;
          break;
        end
      end
  endfunction

  // runs

  task automatic run_workload();
    logic [103:0] pool [$];
    int residents [SLICES][SETS];
    logic [103:0] key;
    longint start_count;
    longint end_count;
    longint window;
    longint hits;
    longint misses;
    real rate;

    cycle_limit = 80000;
    power_up(1'b0);

    // resident flows, three at most per set
    while (pool.size() < 2048) begin
      key = fresh_key();
      if (residents[slice_of(key)][set_of(key)] < 3) begin
        residents[slice_of(key)][set_of(key)]++;
        pool.push_back(key);
      end
    end
    foreach (pool[n])
      send(n % INPUTS, flow_event(pool[n], random_length()));
    wait_quiet(64);

    // saturated inputs, one event in ten of a new flow
    for (int i = 0; i < INPUTS; i++)
      for (int n = 0; n < 5200; n++) begin
        if ($urandom_range(99) < 10)
          key = fresh_key();
        else
          key = pool[$urandom_range(pool.size() - 1)];
        send(i, flow_event(key, random_length()));
      end
    step(600);
    window = 4000;
    start_count = total_accepted();
    $display("FIGURE measure_start_ns %0.1f", $realtime);
    step(int'(window));
    end_count = total_accepted();
    $display("FIGURE measure_end_ns %0.1f", $realtime);
    stop_sources();
    rate = real'(end_count - start_count) / real'(window);
    $display("FIGURE events_per_cycle %0.3f", rate);
    if (rate < 2.2)
      fail($sformatf("%0.3f events per cycle, the block must sustain 2.2", rate));

    wait_quiet(64);
    read_statistics();
    hits = 0;
    misses = -longint'(pool.size());
    for (int s = 0; s < SLICES; s++) begin
      hits += stat_hits[s];
      misses += stat_misses[s];
    end
    $display("FIGURE miss_fraction %0.3f", real'(misses) / real'(hits + misses));

    flush_all();
    check_conservation();
    check_statistics(1'b1, 1'b1, 1'b0);
  endtask

  task automatic probe_ready(int count);
    logic ready_then;
    repeat (count) begin
      @(negedge clk_core);
      ready_then = ev_ready[3];
      probe_valid = 1'b1;
      #(period_ns / 8.0);
      if (ev_ready[3] !== ready_then)
        fail("ev3_ready changed with ev3_valid inside a cycle");
      probe_valid = 1'b0;
      @(posedge clk_core);
    end
  endtask

  task automatic lone_phase(string name, event_t items [$]);
    longint stalls_before;
    longint accepted_before;
    real rate;
    stalls_before = stalls[0];
    accepted_before = accepted[0];
    first_transfer[0] = -1;
    foreach (items[n])
      send(0, items[n]);
    wait_quiet(40);
    if (stalls[0] != stalls_before)
      fail($sformatf("%s: input 0 stalled %0d cycles with no contention", name, stalls[0] - stalls_before));
    rate = real'(accepted[0] - accepted_before) / real'(last_transfer[0] - first_transfer[0] + 1);
    $display("FIGURE lone_%s_events_per_cycle %0.3f", name, rate);
    if (accepted[0] - accepted_before != items.size())
      fail($sformatf("%s: %0d of %0d events taken", name, accepted[0] - accepted_before, items.size()));
  endtask

  task automatic run_lone_input();
    logic [103:0] residents [SLICES][$];
    logic [103:0] key;
    int probe_set [SLICES];
    event_t items [$];
    longint stamp_offset [SLICES];
    longint latency [SLICES];
    longint worst;
    int slice;
    int count;

    cycle_limit = 40000;
    power_up(1'b0);
    set_tick_shift(20);
    model_on = 1'b1;
    last_seen_exact = 1'b1;

    // full probe sets and resident flows
    for (int s = 0; s < SLICES; s++) begin
      probe_set[s] = $urandom_range(SETS - 1);
      for (int w = 0; w < WAYS; w++)
        send(0, varied_event(fresh_key(s, probe_set[s]), random_length()));
      while (residents[s].size() < 16) begin
        key = fresh_key(s, -1);
        if (set_of(key) != probe_set[s]) begin
          residents[s].push_back(key);
          send(0, varied_event(key, random_length()));
        end
      end
    end
    wait_quiet(40);

    // hits over all slices
    fork
      probe_ready(40);
    join_none
    items.delete();
    repeat (1500) begin
      slice = $urandom_range(SLICES - 1);
      items.push_back(varied_event(residents[slice][$urandom_range(15)], random_length()));
    end
    lone_phase("hits", items);

    // hits to one slice
    items.delete();
    repeat (1000)
      items.push_back(varied_event(residents[2][$urandom_range(3)], random_length()));
    lone_phase("one_slice", items);

    // new flows in turn over the slices
    items.delete();
    for (int n = 0; n < 1500; n++) begin
      if ($urandom_range(3) == 0) begin
        key = fresh_key(n % SLICES, -1);
        if (set_of(key) == probe_set[n % SLICES])
          key = residents[n % SLICES][0];
      end else
        key = residents[n % SLICES][$urandom_range(15)];
      items.push_back(varied_event(key, random_length()));
    end
    lone_phase("mixed", items);

    // one eviction per slice with nothing else in flight
    worst = 0;
    for (int s = 0; s < SLICES; s++) begin
      key = fresh_key(s, probe_set[s]);
      count = report_log.size();
      send(0, varied_event(key, random_length()));
      for (int n = 0; n < 2000 && report_log.size() == count; n++)
        step();
      wait_quiet(60);
      if (report_log.size() != count + 1 || report_log[$].slice != s || report_log[$].cause != CAUSE_CAPACITY) begin
        fail($sformatf("no capacity report from slice %0d for the probe event", s));
        continue;
      end
      latency[s] = report_cycle_log[$] - transfer_cycle_of[key];
      stamp_offset[s] = longint'(report_log[$].stamp) - (transfer_cycle_of[key] - core_release_cycle);
      if (latency[s] > worst)
        worst = latency[s];
      $display("slice %0d: report %0d cycles after the event, time field %0d cycles after it", s, latency[s],
               stamp_offset[s]);
    end
    $display("FIGURE event_to_report_cycles %0d", worst);
    $display("FIGURE event_to_time_field_cycles %0d", stamp_offset[0]);
    for (int s = 1; s < SLICES; s++)
      if (stamp_offset[s] != stamp_offset[0])
        fail($sformatf("slice %0d stamps its report %0d cycles after the event, slice 0 %0d", s, stamp_offset[s],
                       stamp_offset[0]));

    flush_all();
    check_model_done();
    check_conservation();
    check_statistics(1'b1, 1'b1, 1'b1);
  endtask

  task automatic burst(logic [103:0] keys [$]);
    foreach (keys[n])
      send(0, flow_event(keys[n], $urandom_range(1518, 64)));
    wait_quiet(40);
  endtask

  // markers are new flows into a second full set of the slice. With every age
  // tied each one replaces way 0 and reports the marker before it, so the
  // time fields of those reports count the issue cycles of each repetition.
  // A report can be made a cycle early or late, so the check allows two.
  task automatic repeat_pattern(string name, int pattern, int cost, int repetitions, int slice, int set_s,
                                int set_t, logic [103:0] residents [$], inout logic [103:0] current,
                                inout logic [103:0] marker);
    logic [103:0] keys [$];
    logic [103:0] markers [$];
    logic [103:0] x;
    logic [103:0] y;
    longint start;
    longint offset;
    markers.push_back(marker);
    marker = fresh_key(slice, set_t);
    keys.push_back(marker);
    for (int r = 0; r < repetitions; r++) begin
      case (pattern)
        0: begin
          x = fresh_key(slice, set_s);
          keys = {keys, x, x, x, x};
          current = x;
        end
        1: keys = {keys, residents[1], residents[1], residents[2], residents[3], residents[3]};
        2: begin
          x = fresh_key(slice, set_s);
          y = fresh_key(slice, set_s);
          keys = {keys, x, y};
          current = y;
        end
        3: keys = {keys, current, residents[1], current, residents[1], residents[2], residents[3], residents[3], current};
        default: begin
          x = fresh_key(slice, set_s);
          y = fresh_key(slice, set_s);
          keys = {keys, x, x, y, x};
          current = x;
        end
      endcase
      markers.push_back(marker);
      marker = fresh_key(slice, set_t);
      keys.push_back(marker);
    end
    burst(keys);
    foreach (markers[r])
      if (!report_stamp.exists(markers[r])) begin
        fail($sformatf("%s: marker report %0d missing", name, r));
        return;
      end
    start = report_stamp[markers[0]];
    for (int r = 1; r <= repetitions; r++) begin
      offset = report_stamp[markers[r]] - start - longint'(r * (cost + 2));
      if (offset > 2 || offset < -2) begin
        fail($sformatf("%s: repetition %0d ends %0d cycles from %0d issue cycles each", name, r, offset, cost + 2));
        break;
      end
    end
    $display("FIGURE same_set_%s_cycles %0.2f", name,
             real'(report_stamp[markers[repetitions]] - start) / real'(repetitions));
  endtask

  task automatic run_same_set();
    int slice;
    int set_s;
    int set_t;
    int set_u;
    logic [103:0] f [$];
    logic [103:0] g [$];
    logic [103:0] h [$];
    logic [103:0] current;
    logic [103:0] marker;
    logic [103:0] w;
    logic [103:0] p;
    logic [103:0] q;
    logic [103:0] keys [$];

    cycle_limit = 40000;
    power_up(1'b0);
    set_tick_shift(20);
    model_on = 1'b1;
    last_seen_exact = 1'b1;
    slice = 1;
    set_s = $urandom_range(SETS - 1);
    set_t = (set_s + 1 + $urandom_range(SETS - 3)) % SETS;
    set_u = (set_t + 1) % SETS == set_s ? (set_t + 2) % SETS : (set_t + 1) % SETS;
    for (int n = 0; n < WAYS; n++) begin
      f.push_back(fresh_key(slice, set_s));
      g.push_back(fresh_key(slice, set_t));
      h.push_back(fresh_key(slice, set_u));
    end

    // back-to-back fills of two sets
    keys = {f, g};
    burst(keys);
    current = f[0];
    marker = g[0];

    // new flows and their next drops, resident flows, two new flows in
    // consecutive cycles, hits around the way just filled, and a new flow
    // replaced while its first hit is in flight
    repeat_pattern("new_flow", 0, 2 + 1 + 1 + 1, 20, slice, set_s, set_t, f, current, marker);
    repeat_pattern("resident", 1, 5, 20, slice, set_s, set_t, f, current, marker);
    repeat_pattern("two_new", 2, 2 + 2, 20, slice, set_s, set_t, f, current, marker);
    repeat_pattern("mixed_hits", 3, 8, 20, slice, set_s, set_t, f, current, marker);
    repeat_pattern("evict_in_flight", 4, 2 + 1 + 2 + 2, 20, slice, set_s, set_t, f, current, marker);

    flush_all();
    check_model_done();
    model_on = 1'b0;

    // one new flow on two inputs in one cycle
    w = fresh_key(slice, set_s);
    send(0, flow_event(w, 300));
    send(1, flow_event(w, 500));
    wait_quiet(40);

    // two new flows into one full set in one cycle
    burst(h);
    p = fresh_key(slice, set_u);
    q = fresh_key(slice, set_u);
    send(0, flow_event(p, 700));
    send(1, flow_event(q, 900));
    wait_quiet(40);
    if (cause_count[slice][CAUSE_CAPACITY] == 0)
      fail("no capacity report for two new flows into a full set");

    flush_all();
    check_conservation();
    if (!report_count.exists(w) || report_count[w] != 1)
      fail("a flow presented on two inputs in one cycle was not reported exactly once");
    check_statistics(1'b1, 1'b1, 1'b0);
  endtask

  task automatic run_count_full();
    logic [103:0] first;
    logic [103:0] second;
    report_t item;

    cycle_limit = 60000;
    power_up(1'b0);
    set_tick_shift(20);
    cause_allowed = CAUSES_WITH_COUNT_FULL;
    model_on = 1'b1;
    last_seen_exact = 1'b1;
    first = fresh_key(0, -1);
    second = fresh_key(2, -1);

    // the byte count reaches all ones exactly, then passes it
    repeat (16384)
      send(0, flow_event(first, 262143));
    send(0, flow_event(first, 16383));
    send(0, flow_event(first, 0));
    send(0, flow_event(first, 1));
    repeat (200)
      send(0, flow_event(first, 262143));
    repeat (17500)
      send(1, flow_event(second, $urandom_range(262143, 240000)));
    wait_quiet(64);

    if (stalls[0] != 0 || stalls[1] != 0)
      fail($sformatf("one flow per input and slice stalled %0d and %0d cycles", stalls[0], stalls[1]));
    if (cause_count[0][CAUSE_COUNT_FULL] != 1 || cause_count[2][CAUSE_COUNT_FULL] != 1)
      fail($sformatf("count-full reports: slice 0 %0d, slice 2 %0d, expected one each",
                     cause_count[0][CAUSE_COUNT_FULL], cause_count[2][CAUSE_COUNT_FULL]));
    foreach (report_log[n]) begin
      item = report_log[n];
      if (item.cause == CAUSE_COUNT_FULL && item.slice == 0)
        $display("FIGURE count_full_packets %0d", item.packets);
    end

    flush_all();
    check_model_done();
    check_conservation();
    check_statistics(1'b1, 1'b1, 1'b1);
  endtask

  // one flow per input and slice, each filling its counts a different way.
  // The inputs pause around every tick boundary, so that the tick of every
  // event is known and the model can follow the time.
  localparam int FULL_TICK_SHIFT = 12;
  localparam longint FULL_PACKETS = 64'hFFFFF;
  localparam longint FULL_BYTES = 64'hFFFFFFFF;
  localparam int FULL_FLOWS = 3;
  localparam int FULL_AFTER = 100;

  // an event pushed here is taken within four cycles, so its transfer stays
  // outside the bench's timing window around the tick boundary
  function automatic bit full_window();
    longint offset;
    offset = (cycle - core_release_cycle) & ((longint'(1) << FULL_TICK_SHIFT) - 1);
    return offset >= EVENT_TIME_EARLY && offset < (longint'(1) << FULL_TICK_SHIFT) - EVENT_TIME_LATE - 8;
  endfunction

  function automatic logic [11:0] full_tick();
    return 12'((cycle - core_release_cycle) >> FULL_TICK_SHIFT);
  endfunction

  task automatic run_packet_full();
    logic [103:0] keys [FULL_FLOWS];
    longint bulk [FULL_FLOWS];
    longint sent [FULL_FLOWS];
    longint bytes [FULL_FLOWS];
    longint full_bytes [FULL_FLOWS];
    longint full_packets [FULL_FLOWS];
    longint pass_count [FULL_FLOWS];
    longint pass_cycle [FULL_FLOWS];
    longint after_packets [FULL_FLOWS];
    longint after_bytes [FULL_FLOWS];
    logic [11:0] full_seen [FULL_FLOWS];
    int offset [FULL_FLOWS];
    int length;
    int reach;
    int found;
    longint since;
    report_t item;

    cycle_limit = 1150000;
    power_up(1'b0);
    set_tick_shift(FULL_TICK_SHIFT);
    cause_allowed = 4'b1100;
    model_on = 1'b1;
    last_seen_exact = 1'b1;

    // flow 0 on slice 0 fills its packet count with lengths of at most 1,518
    // bytes, flow 1 on slice 1 fills both counts with the same event, and
    // flow 2 on slice 2 fills its byte count one packet short of the limit
    bulk[0] = FULL_PACKETS;
    bulk[1] = FULL_PACKETS - 1;
    bulk[2] = FULL_PACKETS - 2;
    for (int i = 0; i < FULL_FLOWS; i++) begin
      keys[i] = fresh_key(i, -1);
      sent[i] = 0;
      bytes[i] = 0;
      pass_cycle[i] = -1;
    end

    // bulk of every flow, one event per cycle on each input. Flows 1 and 2
    // alternate 4,096 + d and 4,096 - d bytes, so that one more event of a
    // computed length brings their byte counts exactly to all ones.
    while (sent[0] < bulk[0] || sent[1] < bulk[1] || sent[2] < bulk[2]) begin
      step();
      model.tick = full_tick();
      if (full_window())
        for (int i = 0; i < FULL_FLOWS; i++)
          if (sent[i] < bulk[i] && source[i].size() < 2) begin
            if (i == 0)
              length = $urandom_range(1518, 64);
            else if (sent[i] % 2 == 0) begin
              offset[i] = $urandom_range(2000);
              length = 4096 + offset[i];
            end else
              length = 4096 - offset[i];
            send(i, flow_event(keys[i], length));
            sent[i]++;
            bytes[i] += length;
          end
      for (int i = 0; i < FULL_FLOWS; i++)
        if (tick_low.exists(keys[i]) && tick_low[keys[i]] != tick_high[keys[i]])
          fail($sformatf("flow %0d: an event was taken too near a tick boundary", i));
    end
    wait_quiet(64);
    if (reports_total != 0)
      fail($sformatf("%0d reports before any count passed its limit", reports_total));
    full_seen[0] = 12'(tick_low[keys[0]]);

    // the limits, in the next tick. Flows 1 and 2 take the event that fills
    // their counts, the event that passes the limit and the next ones back
    // to back.
    while (full_tick() == 12'(tick_low[keys[0]]) || !full_window())
      step();
    model.tick = full_tick();
    full_seen[1] = full_tick();
    full_seen[2] = full_tick();
    full_packets[0] = FULL_PACKETS;
    full_bytes[0] = bytes[0];
    full_packets[1] = FULL_PACKETS;
    full_packets[2] = FULL_PACKETS - 1;
    for (int i = 1; i < FULL_FLOWS; i++) begin
      reach = int'(FULL_BYTES - bytes[i]);
      if (reach < 0 || reach > 262143)
        fail($sformatf("flow %0d needs %0d bytes to fill its count", i, reach));
      send(i, flow_event(keys[i], reach));
      full_bytes[i] = FULL_BYTES;
    end
    for (int i = 0; i < FULL_FLOWS; i++) begin
      length = $urandom_range(1518, 64);
      send(i, flow_event(keys[i], length));
      pass_count[i] = full_packets[i] + 1;
      after_packets[i] = 1;
      after_bytes[i] = length;
    end
    for (int i = 1; i < FULL_FLOWS; i++)
      repeat (FULL_AFTER) begin
        length = $urandom_range(1518, 64);
        send(i, flow_event(keys[i], length));
        after_packets[i]++;
        after_bytes[i] += length;
      end
    while (!sources_empty() || ev_valid != '0 || cycle - last_activity < 64) begin
      step();
      for (int i = 0; i < FULL_FLOWS; i++)
        if (pass_cycle[i] < 0 && accepted[i] >= pass_count[i])
          pass_cycle[i] = cycle;
    end
    for (int i = 0; i < FULL_FLOWS; i++)
      if (tick_low[keys[i]] != tick_high[keys[i]] || 12'(tick_low[keys[i]]) != full_seen[1])
        fail($sformatf("flow %0d: the events at the limits spread over two ticks", i));

    // flow 0 counts again once its report is out
    while (!full_window())
      step();
    model.tick = full_tick();
    repeat (FULL_AFTER) begin
      length = $urandom_range(1518, 64);
      send(0, flow_event(keys[0], length));
      after_packets[0]++;
      after_bytes[0] += length;
    end
    wait_quiet(64);
    for (int i = 0; i < FULL_FLOWS; i++)
      if (stalls[i] != 0)
        fail($sformatf("input %0d stalled %0d cycles with one flow of hits", i, stalls[i]));

    flush_all();
    check_model_done();
    check_conservation();
    check_statistics(1'b1, 1'b1, 1'b1);

    // the count-full report of each flow and the restarted entry
    for (int i = 0; i < FULL_FLOWS; i++) begin
      found = 0;
      foreach (report_log[n]) begin
        item = report_log[n];
        if (item.key_word[103:0] != keys[i])
          continue;
        found++;
        if (found == 1) begin
          since = pass_cycle[i] - core_release_cycle;
          if (item.cause != CAUSE_COUNT_FULL || item.packets != 20'(full_packets[i])
              || item.bytes != 32'(full_bytes[i]) || item.last_seen != full_seen[i]
              || item.way != 0 || item.seq != 0)
            fail($sformatf("flow %0d count-full report: cause %0d packets %0d bytes %0d last_seen %0d way %0d seq %0d, expected cause 3 packets %0d bytes %0d last_seen %0d way 0 seq 0",
                           i, item.cause, item.packets, item.bytes, item.last_seen, item.way, item.seq,
                           full_packets[i], full_bytes[i], full_seen[i]));
          if (pass_cycle[i] < 0 || report_cycle_log[n] <= pass_cycle[i]
              || longint'(item.stamp) < since - EVENT_TIME_EARLY || longint'(item.stamp) > since + EVENT_TIME_LATE)
            fail($sformatf("flow %0d count-full report at cycle %0d with time %0d, the event that passed the limit was taken at cycle %0d, time %0d",
                           i, report_cycle_log[n], item.stamp, pass_cycle[i], since));
          if (i == 0) begin
            $display("FIGURE packet_full_packets %0d", item.packets);
            $display("FIGURE packet_full_report_cycles %0d", report_cycle_log[n] - pass_cycle[i]);
          end
        end else if (found == 2) begin
          if (item.cause != CAUSE_FLUSH || item.packets != 20'(after_packets[i]) || item.bytes != 32'(after_bytes[i])
              || item.last_seen != 12'(tick_low[keys[i]]))
            fail($sformatf("flow %0d after the restart: cause %0d packets %0d bytes %0d last_seen %0d, expected cause 2 packets %0d bytes %0d last_seen %0d",
                           i, item.cause, item.packets, item.bytes, item.last_seen, after_packets[i],
                           after_bytes[i], tick_low[keys[i]] & 4095));
        end
      end
      if (found != 2)
        fail($sformatf("flow %0d has %0d reports, expected a count-full and a flush report", i, found));
    end
  endtask

  // events go a quarter of a tick past the boundary, so that the tick in
  // which the slice takes them is known
  task automatic wait_tick(int tick);
    while (cycle - core_release_cycle < (longint'(tick) << 6) + 16)
      step();
  endtask

  function automatic int report_age(report_t item);
    return int'(12'((item.stamp >> cfg_tick_shift) - item.last_seen));
  endfunction

  task automatic run_aging();
    int set_s [SLICES];
    int set_d [SLICES];
    int set_e [SLICES];
    logic [103:0] f [SLICES][WAYS];
    logic [103:0] d [SLICES];
    logic [103:0] n [SLICES];
    logic [103:0] idle [SLICES][SETS][WAYS];
    logic [103:0] order [$];
    report_t item;
    int age;
    int worst_delay;
    int found;
    int scanned;
    int position;
    int first;
    int expected;
    int way;
    int next_way [SLICES];
    longint previous_stamp;
    longint accepted_mark;
    longint cycle_mark;
    real rate;

    cycle_limit = 400000;
    power_up(1'b0);
    set_tick_shift(6);
    cause_allowed = CAUSES_WITH_AGING;
    last_seen_exact = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      set_s[s] = $urandom_range(SETS - 1);
      set_d[s] = (set_s[s] + 1 + $urandom_range(SETS - 2)) % SETS;
      do
        set_e[s] = $urandom_range(SETS - 1);
      while (set_e[s] == set_s[s] || set_e[s] == set_d[s]);
      for (int w = 0; w < WAYS; w++)
        f[s][w] = fresh_key(s, set_s[s]);
      d[s] = fresh_key(s, set_d[s]);
      n[s] = fresh_key(s, set_s[s]);
    end

    // every way of one set, a lone flow in another, every way of the rest
    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < WAYS; w++)
        send(s, flow_event(f[s][w], 1000 + w));
      send(s, flow_event(d[s], 999));
    end
    for (int w = 0; w < WAYS; w++)
      for (int j = 0; j < SETS; j++)
        for (int s = 0; s < SLICES; s++)
          if (j != set_s[s] && j != set_d[s]) begin
            idle[s][j][w] = fresh_key(s, j);
            send(s, flow_event(idle[s][j][w], 500 + w));
          end
    wait_quiet(40);

    // each input saturates its own slice with hits on four flows beside the
    // lone one, so that only forced visits rewrite the ages from here on
    wait_tick(2100);
    for (int s = 0; s < SLICES; s++)
      repeat (WAYS - 1)
        slice_residents[s].push_back(fresh_key(s, set_d[s]));
    traffic_mode = TRAFFIC_SLICE_HITS;
    traffic_on = 1'b1;
    step(1000);
    accepted_mark = total_accepted();
    cycle_mark = cycle;
    wait_tick(3000);
    rate = real'(total_accepted() - accepted_mark) / real'(cycle - cycle_mark);
    $display("FIGURE saturated_events_per_cycle %0.3f", rate);
    if (rate < 3.9)
      fail($sformatf("%0.3f events per cycle with every input on its own slice, expected 4", rate));
    for (int s = 0; s < SLICES; s++)
      send(s, flow_event(f[s][0], 64));

    // new flows in every set, and five in one of them, one set every eight
    // cycles so that the reports do not back up into the event queues
    wait_tick(3160);
    first = report_log.size();
    expected = 0;
    for (int j = 0; j < SETS; j++) begin
      for (int s = 0; s < SLICES; s++)
        if (j != set_s[s] && j != set_d[s])
          repeat (j == set_e[s] ? WAYS : 1) begin
            send(s, flow_event(fresh_key(s, j), 64));
            expected++;
          end
      step(8);
    end
    for (int c = 0; c < 8000 && report_log.size() - first < expected; c++)
      step();
    traffic_on = 1'b0;
    stop_sources();
    wait_quiet(40);
    if (report_log.size() - first != expected)
      fail($sformatf("%0d reports for the new flows in the idle sets, expected %0d", report_log.size() - first,
                     expected));
    for (int s = 0; s < SLICES; s++)
      next_way[s] = 0;
    for (int r = first; r < report_log.size(); r++) begin
      item = report_log[r];
      if (item.cause != CAUSE_CAPACITY || item.set == set_s[item.slice] || item.set == set_d[item.slice]) begin
        fail($sformatf("slice %0d set %0d made a report of cause %0d for a new flow", item.slice, item.set,
                       item.cause));
        continue;
      end
      way = 0;
      if (item.set == set_e[item.slice]) begin
        way = next_way[item.slice];
        next_way[item.slice]++;
      end
      // one visit left the ages of the set equal, so the ways go in order
      if (way < WAYS && (item.way != way || item.key_word[103:0] != idle[item.slice][item.set][way]))
        fail($sformatf("slice %0d set %0d replaced way %0d, the ways were saturated together, so way %0d is due",
                       item.slice, item.set, item.way, way));
    end

    // every way but way 2 of the first set seen again, way 2 idle past 4,096
    // ticks
    first = report_log.size();
    wait_tick(3500);
    for (int s = 0; s < SLICES; s++)
      send(s, flow_event(f[s][1], 64));
    wait_tick(4000);
    for (int s = 0; s < SLICES; s++)
      send(s, flow_event(f[s][3], 64));
    wait_tick(4100);
    for (int s = 0; s < SLICES; s++)
      send(s, flow_event(f[s][4], 64));
    wait_tick(4200);
    for (int s = 0; s < SLICES; s++)
      send(s, flow_event(n[s], 64));
    wait_quiet(40);

    if (report_log.size() - first != SLICES)
      fail($sformatf("%0d reports after the miss into the full sets, expected %0d", report_log.size() - first,
                     SLICES));
    for (int r = first; r < report_log.size(); r++) begin
      item = report_log[r];
      age = report_age(item);
      if (item.key_word[103:0] != f[item.slice][2] || item.cause != CAUSE_CAPACITY || item.way != 2)
        fail($sformatf("slice %0d replaced way %0d (key %h cause %0d), the oldest is way 2", item.slice, item.way,
                       item.key_word[103:0], item.cause));
      if (age < 2048 || age > 3072)
        fail($sformatf("slice %0d: idle entry reported with age %0d, saturation keeps it within 2048 to 3072",
                       item.slice, age));
    end

    // aging with CTRL.enable low, of the lone flows and the oldest way of the
    // first set, while the other sets age out
    reg_write_value(ADDR_AGE_LIMIT, 32'd1000);
    reg_write_value(ADDR_CTRL, 32'd2);
    found = 0;
    scanned = first;
    while (found < 2 * SLICES && ((cycle - core_release_cycle) >> 6) < 5400) begin
      step(64);
      for (; scanned < report_log.size(); scanned++) begin
        item = report_log[scanned];
        if (item.cause == CAUSE_AGING
            && (item.set == set_s[item.slice] || item.key_word[103:0] == d[item.slice]))
          found++;
      end
    end
    for (int r = first; r < report_log.size(); r++) begin
      item = report_log[r];
      if (item.cause != CAUSE_AGING)
        continue;
      age = report_age(item);
      if (item.key_word[103:0] == d[item.slice]) begin
        if (age < 2048 || age > 3072)
          fail($sformatf("slice %0d: lone idle flow aged out with age %0d", item.slice, age));
      end else if (item.set == set_s[item.slice] && item.key_word[103:0] != f[item.slice][0])
        fail($sformatf("slice %0d aged out key %h first, expected the oldest way", item.slice, item.key_word[103:0]));
    end
    if (found < 2 * SLICES)
      fail($sformatf("%0d of %0d lone flows and oldest ways aged out with CTRL.enable low", found, 2 * SLICES));

    // the rest of the first set, one way per visit
    reg_write_value(ADDR_AGE_LIMIT, 32'd100);
    reg_write_value(ADDR_CTRL, 32'd3);
    while (found < (WAYS + 1) * SLICES && ((cycle - core_release_cycle) >> 6) < 6600) begin
      step(64);
      for (; scanned < report_log.size(); scanned++) begin
        item = report_log[scanned];
        if (item.cause == CAUSE_AGING
            && (item.set == set_s[item.slice] || item.key_word[103:0] == d[item.slice]))
          found++;
      end
    end
    worst_delay = 0;
    for (int s = 0; s < SLICES; s++) begin
      order = '{f[s][0], f[s][1], f[s][3], f[s][4], n[s]};
      position = 0;
      previous_stamp = -1;
      foreach (report_log[r]) begin
        item = report_log[r];
        if (item.slice != s || item.cause != CAUSE_AGING || item.set != set_s[s])
          continue;
        if (position >= order.size() || item.key_word[103:0] != order[position])
          fail($sformatf("slice %0d aging report %0d is key %h, out of age order", s, position, item.key_word[103:0]));
        if (previous_stamp >= 0 && longint'(item.stamp) - previous_stamp < SETS)
          fail($sformatf("slice %0d evicted two ways of one set %0d cycles apart", s,
                         longint'(item.stamp) - previous_stamp));
        previous_stamp = item.stamp;
        if (item.key_word[103:0] == n[s]) begin
          age = report_age(item);
          if (age - 100 > 1024)
            fail($sformatf("slice %0d aged a flow out %0d ticks past the limit", s, age - 100));
          if (age - 100 > worst_delay)
            worst_delay = age - 100;
        end
        position++;
      end
      if (position != WAYS)
        fail($sformatf("slice %0d: %0d of %0d ways of the set aged out", s, position, WAYS));
    end
    $display("FIGURE aging_ticks_past_limit %0d", worst_delay);

    flush_all();
    check_conservation();
    check_statistics(1'b1, 1'b1, 1'b0);
  endtask

  task automatic run_flush_aging();
    logic [103:0] late [SLICES];
    access_t flush_write;
    access_t status_read;
    longint done_cycle;
    longint reports_before;
    longint stamps [SLICES][4];
    int sets [4];
    int ways [4];
    int index;
    int first_report;
    report_t item;
    logic [31:0] status;

    cycle_limit = 60000;
    power_up(1'b0);
    cause_allowed = CAUSES_WITH_AGING;

    // two ways of set 0, one of set 100, one of set 255 in every slice
    sets = '{0, 0, 100, 255};
    ways = '{0, 1, 0, 0};
    for (int s = 0; s < SLICES; s++)
      for (int e = 0; e < 4; e++)
        send(s, flow_event(fresh_key(s, sets[e]), 200 + e));
    wait_quiet(40);

    // flush, a second request, and enable off while it runs
    first_report = report_log.size();
    reg_access(1'b1, ADDR_FLUSH, 32'd1, 1'b0, flush_write);
    reg_write_value(ADDR_FLUSH, 32'd1);
    reg_write_value(ADDR_CTRL, 32'd0);
    reg_access(1'b0, ADDR_STATUS, 32'd0, 1'b0, status_read);
    if (status_read.ack_cycle < flush_write.req_cycle + WAYS * SETS && !status_read.rdata[1])
      fail($sformatf("STATUS.flush_busy low %0d cycles after the flush write",
                     status_read.ack_cycle - flush_write.req_cycle));
    for (int s = 0; s < SLICES; s++) begin
      late[s] = fresh_key(s, 7);
      send(s, flow_event(late[s], 4000));
    end
    wait_flush_done(done_cycle);
    $display("FIGURE flush_cycles %0d", done_cycle - flush_write.req_cycle);
    drain();

    for (int s = 0; s < SLICES; s++)
      for (int e = 0; e < 4; e++)
        stamps[s][e] = -1;
    for (int r = first_report; r < report_log.size(); r++) begin
      item = report_log[r];
      if (item.cause != CAUSE_FLUSH) begin
        fail($sformatf("report of cause %0d during an idle flush", item.cause));
        continue;
      end
      index = item.set == 0 ? int'(item.way) : item.set == 100 ? 2 : item.set == 255 ? 3 : -1;
      if (index < 0 || item.way != ways[index] || stamps[item.slice][index] >= 0)
        fail($sformatf("unexpected flush report: slice %0d set %0d way %0d", item.slice, item.set, item.way));
      else
        stamps[item.slice][index] = item.stamp;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (stamps[s][0] < 0 || stamps[s][1] < 0 || stamps[s][2] < 0 || stamps[s][3] < 0) begin
        fail($sformatf("slice %0d: flush reports missing", s));
        continue;
      end
      if (stamps[s][1] - stamps[s][0] != 1 || stamps[s][2] - stamps[s][0] != 100 * WAYS
          || stamps[s][3] - stamps[s][0] != 255 * WAYS)
        fail($sformatf("slice %0d flush visits at %0d %0d %0d %0d, expected one visit per way and set in a row", s,
                       stamps[s][0], stamps[s][1], stamps[s][2], stamps[s][3]));
      if (stamps[s][0] != stamps[0][0])
        fail($sformatf("slice %0d starts its flush at %0d, slice 0 at %0d", s, stamps[s][0], stamps[0][0]));
    end

    // enable written during the flush holds the events that came in it
    step(300);
    read_statistics();
    for (int s = 0; s < SLICES; s++)
      if (stat_misses[s] != 4)
        fail($sformatf("MISSES%0d reads %0d with CTRL.enable low after the flush, expected 4", s, stat_misses[s]));
    reports_before = reports_total;
    step(1500);
    expect_reg(ADDR_STATUS, 32'h1, "STATUS after the second flush request");
    reg_write_value(ADDR_CTRL, 32'd1);
    wait_quiet(64);
    if (reports_total != reports_before)
      fail("reports after the flush ended; the second flush request was not ignored");
    read_statistics();
    for (int s = 0; s < SLICES; s++)
      if (stat_misses[s] != 5)
        fail($sformatf("MISSES%0d reads %0d after CTRL.enable rose, expected 5", s, stat_misses[s]));

    // flushes during traffic with aging on
    set_tick_shift(6);
    reg_write_value(ADDR_AGE_LIMIT, 32'd40);
    reg_write_value(ADDR_CTRL, 32'd3);
    build_pool(2400);
    traffic_mode = TRAFFIC_WINDOW;
    traffic_start = cycle;
    for (int i = 0; i < INPUTS; i++)
      gap_permille[i] = 500;
    traffic_on = 1'b1;
    step(3500);
    reg_write_value(ADDR_FLUSH, 32'd1);
    step(3500);
    reg_write_value(ADDR_FLUSH, 32'd1);
    reg_read_value(ADDR_STATUS, status);
    if (!status[1])
      fail("STATUS.flush_busy low right after a flush write during traffic");
    step(3500);
    traffic_on = 1'b0;
    stop_sources();
    drain();
    $display("aging reports %0d, flush reports %0d, capacity reports %0d",
             cause_count[0][1] + cause_count[1][1] + cause_count[2][1] + cause_count[3][1],
             cause_count[0][2] + cause_count[1][2] + cause_count[2][2] + cause_count[3][2],
             cause_count[0][0] + cause_count[1][0] + cause_count[2][0] + cause_count[3][0]);
    if (cause_count[0][CAUSE_AGING] + cause_count[1][CAUSE_AGING] + cause_count[2][CAUSE_AGING]
        + cause_count[3][CAUSE_AGING] == 0)
      fail("no aging report during traffic");

    flush_all();
    check_conservation();
    check_statistics(1'b1, 1'b1, 1'b0);
  endtask

  task automatic run_backpressure();
    longint accepted_mark;
    longint reports_mark;
    access_t rate_write;
    logic [31:0] status;
    int first;
    int count;
    real rate;

    cycle_limit = 70000;
    power_up(1'b0);
    for (int s = 0; s < SLICES; s++)
      repeat (8)
        traffic_sets[s].push_back($urandom_range(SETS - 1));
    traffic_mode = TRAFFIC_SET_MISSES;
    traffic_on = 1'b1;

    // output held off
    rpt_ready_permille = 0;
    step(2500);
    accepted_mark = total_accepted();
    step(500);
    if (total_accepted() != accepted_mark)
      fail($sformatf("%0d events taken while the report path was stalled", total_accepted() - accepted_mark));
    if (ev_ready !== '0)
      fail($sformatf("evN_ready is %b with the report path stalled", ev_ready));
    reg_read_value(ADDR_STATUS, status);
    if (status[14:8] != QUEUE_ENTRIES)
      fail($sformatf("STATUS shows %0d queue entries with the output stalled", status[14:8]));

    // output ready three cycles in ten, then stalled again
    rpt_ready_permille = 300;
    step(3000);
    rpt_ready_permille = 0;
    step(2000);
    rpt_ready_permille = 1000;
    step(1000);
    traffic_on = 1'b0;
    stop_sources();
    drain();

    // paced output
    reg_write_value(ADDR_PACE_RATE, 32'd32);
    reg_write_value(ADDR_PACE_DEPTH, 32'd4);
    traffic_on = 1'b1;
    step(300);
    first = report_log.size();
    step(3000);
    check_bucket(first, report_log.size() - 1, 4, 32, "rate 32 depth 4");
    count = report_log.size() - first;
    rate = real'(count) / 3000.0;
    $display("FIGURE paced_reports_per_cycle %0.4f", rate);
    if (count < 3000 * 32 / 256 - 6)
      fail($sformatf("%0d reports in 3000 cycles at 1/8 token per cycle", count));

    // no tokens added
    reg_access(1'b1, ADDR_PACE_RATE, 32'd0, 1'b0, rate_write);
    reports_mark = reports_total;
    step(1500);
    if (reports_total - reports_mark > 5)
      fail($sformatf("%0d reports left with PACE_RATE 0 and depth 4", reports_total - reports_mark));
    traffic_on = 1'b0;
    stop_sources();
    reg_write_value(ADDR_PACE_RATE, 32'd256);
    drain();

    // a lower depth cuts a full bucket
    reg_write_value(ADDR_PACE_DEPTH, 32'd16);
    step(100);
    reg_write_value(ADDR_PACE_RATE, 32'd0);
    reg_write_value(ADDR_PACE_DEPTH, 32'd3);
    reports_mark = reports_total;
    traffic_on = 1'b1;
    step(2500);
    traffic_on = 1'b0;
    stop_sources();
    if (reports_total - reports_mark < 3 || reports_total - reports_mark > 4)
      fail($sformatf("%0d reports left after the depth fell to 3 with no rate", reports_total - reports_mark));
    reg_write_value(ADDR_PACE_RATE, 32'd256);
    reg_write_value(ADDR_PACE_DEPTH, 32'd16);
    drain();

    flush_all();
    check_conservation();
    check_statistics(1'b1, 1'b1, 1'b0);
  endtask

  task automatic run_misses();
    logic [103:0] keys [$];
    longint mark;
    longint count_mark;
    longint start;
    longint spacing;
    int first;
    int odd;
    real rate;
    report_t item;

    cycle_limit = 40000;
    power_up(1'b0);
    set_tick_shift(20);
    model_on = 1'b1;
    last_seen_exact = 1'b1;

    // a new flow for every way of slice 0
    for (int j = 0; j < SETS; j++)
      for (int w = 0; w < WAYS; w++)
        keys.push_back(fresh_key(0, j));
    keys.shuffle();
    foreach (keys[n])
      send(0, flow_event(keys[n], random_length()));
    start = cycle;
    step(300);
    count_mark = accepted[0];
    mark = cycle;
    step(1400);
    rate = real'(accepted[0] - count_mark) / real'(cycle - mark);
    $display("FIGURE fill_events_per_cycle %0.3f", rate);
    if (rate < 0.495)
      fail($sformatf("slice 0 takes %0.3f fills per cycle, a miss costs two cycles", rate));
    wait_quiet(40);
    if (report_log.size() != 0)
      fail("reports while filling empty ways");

    // every further new flow replaces a way
    keys.delete();
    repeat (2000)
      keys.push_back(fresh_key(0, -1));
    first = report_log.size();
    foreach (keys[n])
      send(0, flow_event(keys[n], random_length()));
    wait_quiet(40);
    odd = 0;
    for (int r = first + 100; r < report_log.size() - 100; r++) begin
      spacing = longint'(report_log[r].stamp) - longint'(report_log[first + 99].stamp) - 2 * (r - first - 99);
      if (spacing > 1 || spacing < -1)
        odd++;
    end
    if (report_log.size() - first > 300) begin
      item = report_log[report_log.size() - 101];
      $display("FIGURE miss_cycles %0.3f", real'(longint'(item.stamp) - longint'(report_log[first + 99].stamp))
               / real'(report_log.size() - 101 - first - 99));
    end
    if (odd != 0)
      fail($sformatf("%0d capacity misses drift more than a cycle from two cycles each", odd));

    flush_all();
    check_model_done();
    check_conservation();
    check_statistics(1'b1, 1'b1, 1'b1);
  endtask

  task automatic run_regs();
    logic [15:0] unmapped [$];
    logic [31:0] patterns [$];
    logic [31:0] data;
    logic [103:0] residents [SLICES][$];
    logic [103:0] key;
    access_t clear_accepted;
    access_t clear_stalls;
    access_t clear_reports;
    access_t clear_hits;
    counts_t at_req;
    counts_t at_ack;
    counts_t hits_req;
    counts_t hits_ack;
    counts_t stalls_req;
    counts_t stalls_ack;
    counts_t reports_req;
    counts_t reports_ack;
    longint low;
    longint high;
    longint done_cycle;
    int expected;
    int reg_cycles_total;
    int accesses;

    cycle_limit = 80000;
    power_up(1'b0);

    // reset values
    check_reset_values();
    expect_reg(ADDR_STATUS, 32'h1, "STATUS");
    read_statistics();
    for (int s = 0; s < SLICES; s++)
      if (stat_hits[s] != 0 || stat_misses[s] != 0 || stat_evicts[s] != 0 || stat_aged[s] != 0)
        fail($sformatf("slice %0d statistics not zero after reset", s));
    for (int i = 0; i < INPUTS; i++)
      if (stat_accepted[i] != 0 || stat_stalls[i] != 0)
        fail($sformatf("input %0d statistics not zero after reset", i));
    if (stat_reports != 0)
      fail("REPORTS not zero after reset");

    // unmapped addresses read zero and ignore writes
    unmapped = '{16'h001C, 16'h0020, 16'h0080, 16'h00FC, 16'h0140, 16'h01F0, 16'h0220, 16'h02FC,
                 16'h0304, 16'h0310, 16'h0400, 16'h1000, 16'h1300, 16'h4100, 16'h8000, 16'hFFFC};
    foreach (unmapped[n]) begin
      expect_reg(unmapped[n], 32'h0, "unmapped address");
      reg_write_value(unmapped[n], 32'hFFFFFFFF);
      expect_reg(unmapped[n], 32'h0, "unmapped address after a write");
    end
    check_reset_values();

    // widths and stored values
    reg_write_value(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_CTRL, 32'h0, "CTRL");
    reg_write_value(ADDR_CTRL, 32'hFFFFFFFF);
    expect_reg(ADDR_CTRL, 32'h3, "CTRL");
    reg_write_value(ADDR_CTRL, 32'hFFFFFFFE);
    expect_reg(ADDR_CTRL, 32'h2, "CTRL");
    reg_write_value(ADDR_CTRL, 32'h1);
    patterns = '{32'h0, 32'h7FF, 32'hFFFFFFFF, 32'h555, 32'h12345AAA, 32'h1, 32'hFFFFF800};
    foreach (patterns[n]) begin
      reg_write_value(ADDR_AGE_LIMIT, patterns[n]);
      expect_reg(ADDR_AGE_LIMIT, patterns[n] & 32'h7FF, "AGE_LIMIT");
    end
    for (int v = 0; v < 32; v++) begin
      reg_write_value(ADDR_TICK_SHIFT, 32'(v) | (v[0] ? 32'hFFFFFFE0 : 32'h0));
      expect_reg(ADDR_TICK_SHIFT, v < 6 ? 32'd6 : v > 20 ? 32'd20 : 32'(v), "TICK_SHIFT");
    end
    patterns = '{32'h0, 32'h1FF, 32'hFFFFFFFF, 32'h155, 32'hABCDE0AA, 32'h100, 32'hFFFFFE00};
    foreach (patterns[n]) begin
      reg_write_value(ADDR_PACE_RATE, patterns[n]);
      expect_reg(ADDR_PACE_RATE, patterns[n] & 32'h1FF, "PACE_RATE");
    end
    patterns = '{32'h0, 32'h1, 32'hFF, 32'h100, 32'hFFFFFFFF, 32'hAA, 32'h12345600};
    foreach (patterns[n]) begin
      data = patterns[n];
      reg_write_value(ADDR_PACE_DEPTH, data);
      expect_reg(ADDR_PACE_DEPTH, data[7:0] == 0 ? 32'h1 : 32'(data[7:0]), "PACE_DEPTH");
    end
    reg_write_value(ADDR_STATUS, 32'hFFFFFFFF);
    expect_reg(ADDR_STATUS, 32'h1, "STATUS after a write");
    reg_write_value(ADDR_FLUSH, 32'hFFFFFFFE);
    expect_reg(ADDR_FLUSH, 32'h0, "FLUSH after a write of bit 0 low");
    reg_write_value(16'h000B, 32'h123);
    expect_reg(ADDR_AGE_LIMIT, 32'h123, "AGE_LIMIT written at 000B");
    expect_reg(16'h000A, 32'h123, "AGE_LIMIT read at 000A");
    reg_write_value(ADDR_AGE_LIMIT, 32'd1024);
    reg_write_value(ADDR_TICK_SHIFT, 32'd10);
    reg_write_value(ADDR_PACE_RATE, 32'd256);
    reg_write_value(ADDR_PACE_DEPTH, 32'd16);
    check_reset_values();

    // flush of an empty table
    reg_write_value(ADDR_FLUSH, 32'h1);
    expect_reg(ADDR_FLUSH, 32'h1, "FLUSH while a flush runs");
    wait_flush_done(done_cycle);
    expect_reg(ADDR_FLUSH, 32'h0, "FLUSH after the flush");
    expect_reg(ADDR_STATUS, 32'h1, "STATUS after the flush");

    // statistics against the model, with input i feeding slice i
    set_tick_shift(20);
    model_on = 1'b1;
    for (int s = 0; s < SLICES; s++)
      for (int n = 0; n < 12; n++)
        residents[s].push_back(fresh_key(s, n % 8));
    for (int i = 0; i < INPUTS; i++) begin
      gap_permille[i] = 200;
      repeat (600) begin
        if ($urandom_range(3) == 0)
          key = fresh_key(i, $urandom_range(7));
        else
          key = residents[i][$urandom_range(11)];
        send(i, flow_event(key, random_length()));
      end
    end
    step(400);
    reg_write_value(ADDR_CTRL, 32'h0);
    step(300);
    reg_write_value(ADDR_CTRL, 32'h1);
    wait_quiet(64);
    for (int i = 0; i < INPUTS; i++)
      if (stalls[i] == 0)
        fail($sformatf("input %0d never stalled while CTRL.enable was low", i));
    check_statistics(1'b0, 1'b1, 1'b1);
    reg_cycles_total = 0;
    accesses = 0;
    for (int n = 0; n < 8; n++) begin
      access_t timing;
      reg_access(1'b0, ADDR_CTRL, 32'd0, 1'b0, timing);
      reg_cycles_total += timing.reg_cycles;
      accesses++;
    end
    $display("FIGURE reg_access_cycles %0.1f", real'(reg_cycles_total) / real'(accesses));

    // aging count
    model_on = 1'b0;
    age_check_on = 1'b0;
    cause_allowed = CAUSES_WITH_AGING;
    set_tick_shift(6);
    reg_write_value(ADDR_AGE_LIMIT, 32'd3);
    reg_write_value(ADDR_CTRL, 32'd3);
    step(64 * 40);
    wait_quiet(64);
    drain();
    check_statistics(1'b1, 1'b1, 1'b0);
    reg_write_value(ADDR_CTRL, 32'd1);
    age_check_on = 1'b1;
    set_tick_shift(10);

    // clearing counters while they count
    for (int s = 0; s < SLICES; s++)
      for (int n = 0; n < 12; n++)
        send(0, flow_event(residents[s][n], 64));
    wait_quiet(40);
    counter_residents.delete();
    for (int n = 0; n < 12; n++)
      counter_residents.push_back(residents[0][n]);
    traffic_mode = TRAFFIC_COUNTERS;
    traffic_inputs = 4'b0111;
    gap_permille[0] = 300;
    gap_permille[1] = 0;
    gap_permille[2] = 0;
    traffic_on = 1'b1;
    step(600);
    reg_access(1'b1, accepted_addr(0), 32'hFFFFFFFF, 1'b0, clear_accepted);
    at_req = counts_at(clear_accepted.req_cycle);
    at_ack = counts_at(clear_accepted.ack_cycle);
    reg_access(1'b1, stalls_addr(1), 32'h0, 1'b0, clear_stalls);
    stalls_req = counts_at(clear_stalls.req_cycle);
    stalls_ack = counts_at(clear_stalls.ack_cycle);
    reg_access(1'b1, ADDR_REPORTS, 32'h5, 1'b0, clear_reports);
    reports_req = counts_at(clear_reports.req_cycle);
    reports_ack = counts_at(clear_reports.ack_cycle);
    reg_access(1'b1, hits_addr(0), 32'h0, 1'b0, clear_hits);
    hits_req = counts_at(clear_hits.req_cycle - 40);
    hits_ack = counts_at(clear_hits.ack_cycle);
    step(500);
    traffic_on = 1'b0;
    stop_sources();
    wait_quiet(64);
    drain();
    read_statistics();
    low = accepted[0] - at_ack.accepted[0];
    high = accepted[0] - at_req.accepted[0];
    if (stat_accepted[0] < low || stat_accepted[0] > high)
      fail($sformatf("ACCEPTED0 cleared while counting reads %0d, expected %0d to %0d", stat_accepted[0], low, high));
    low = stalls[1] - stalls_ack.stalls[1];
    high = stalls[1] - stalls_req.stalls[1];
    if (stat_stalls[1] < low || stat_stalls[1] > high)
      fail($sformatf("STALLS1 cleared while counting reads %0d, expected %0d to %0d", stat_stalls[1], low, high));
    low = reports_total - reports_ack.reports;
    high = reports_total - reports_req.reports;
    if (stat_reports < low || stat_reports > high)
      fail($sformatf("REPORTS cleared while counting reads %0d, expected %0d to %0d", stat_reports, low, high));
    low = slice_events[0] - hits_ack.slice_events[0];
    high = slice_events[0] - hits_req.slice_events[0];
    if (stat_hits[0] < low || stat_hits[0] > high)
      fail($sformatf("HITS0 cleared while counting reads %0d, expected %0d to %0d", stat_hits[0], low, high));
    if (stat_stalls[1] == 0 || stat_accepted[0] == 0 || stat_reports == 0 || stat_hits[0] == 0)
      fail("a counter cleared during traffic did not count afterwards");

    // clearing every counter when idle
    for (int s = 0; s < SLICES; s++) begin
      reg_write_value(hits_addr(s), 32'h1);
      reg_write_value(misses_addr(s), 32'h1);
      reg_write_value(evicts_addr(s), 32'h1);
      reg_write_value(aged_addr(s), 32'h1);
    end
    for (int i = 0; i < INPUTS; i++) begin
      reg_write_value(accepted_addr(i), 32'h1);
      reg_write_value(stalls_addr(i), 32'h1);
    end
    reg_write_value(ADDR_REPORTS, 32'h1);
    read_statistics();
    for (int s = 0; s < SLICES; s++)
      if (stat_hits[s] != 0 || stat_misses[s] != 0 || stat_evicts[s] != 0 || stat_aged[s] != 0)
        fail($sformatf("slice %0d statistics not zero after clearing", s));
    for (int i = 0; i < INPUTS; i++)
      if (stat_accepted[i] != 0 || stat_stalls[i] != 0)
        fail($sformatf("input %0d statistics not zero after clearing", i));
    if (stat_reports != 0)
      fail("REPORTS not zero after clearing");

    flush_all();
    check_conservation();
  endtask

  // register access with a core reset at a chosen core cycle from its request.
  // Offsets up to 8 assert the reset before the request can reach the core.
  task automatic core_reset_during_access(bit write, int offset);
    access_t result;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] after;
    real request_time;
    longint release_cycle;
    int acks_before;
    bit late;
    bit early;

    value = 32'(300 + offset + (write ? 0 : 700));
    old_value = 32'(1200 + offset);
    if (!write)
      reg_write_value(ADDR_AGE_LIMIT, old_value);
    request_time = time_of_next_reg_edge($realtime + 30.0);
    acks_before = host_acks;
    late = 1'b0;
    fork
      begin
        #(request_time - 1.0 - $realtime);
        reg_access(write, ADDR_AGE_LIMIT, value, 1'b0, result);
      end
      begin
        #(request_time + real'(offset) * period_ns - 0.2 - $realtime);
        late = host_acks != acks_before;
        core_reset_pulse(4);
        release_cycle = cycle + 1;
      end
    join
    early = offset <= 8;
    if (!result.acked) begin
      fail($sformatf("access with a core reset %0d cycles after its request was not acknowledged", offset));
      return;
    end
    if (early && longint'(result.ack_cycle) <= release_cycle)
      fail($sformatf("reg_ack came before the core left reset, offset %0d", offset));
    reg_read_value(ADDR_AGE_LIMIT, after);
    if (write) begin
      if (early && after != value)
        fail($sformatf("write with a core reset at offset %0d: AGE_LIMIT %0d, the write must land after the reset",
                       offset, after));
      if (late && after != 32'd1024)
        fail($sformatf("write acknowledged before a core reset: AGE_LIMIT %0d after it, expected 1024", after));
      if (after != value && after != 32'd1024)
        fail($sformatf("write with a core reset at offset %0d: AGE_LIMIT %0d", offset, after));
    end else begin
      if (early && result.rdata != 32'd1024)
        fail($sformatf("read with a core reset at offset %0d returned %0d, expected the reset value",
                       offset, result.rdata));
      if (late && result.rdata != old_value)
        fail($sformatf("read acknowledged before a core reset returned %0d, expected %0d", result.rdata, old_value));
      if (result.rdata != old_value && result.rdata != 32'd1024)
        fail($sformatf("read with a core reset at offset %0d returned %0d", offset, result.rdata));
    end
  endtask

  function automatic real away_from_reg_edge(real when);
    real nearest;
    nearest = reg_phase_ns + 10.0 * $floor((when - reg_phase_ns) / 10.0 + 0.5);
    if (when - nearest < 0.2 && nearest - when < 0.2)
      return when + 0.5;
    return when;
  endfunction

  // register reset asserted between clock edges at a chosen core cycle from
  // the request, then a read in the first register cycle after it. With the
  // core reset as well the pulses overlap, so the configuration must read its
  // reset values afterwards.
  task automatic reg_reset_during_access(bit write, int offset, int core_delay, bit with_core);
    access_t result;
    access_t check;
    logic [31:0] value;
    logic [31:0] old_value;
    real request_time;
    real assert_time;
    int acks_before;
    bit late;
    bit early;

    old_value = 32'(100 + (offset & 255));
    value = 32'(600 + (offset & 255));
    reg_write_value(ADDR_AGE_LIMIT, old_value);
    request_time = time_of_next_reg_edge($realtime + 30.0);
    assert_time = away_from_reg_edge(request_time + real'(offset) * period_ns + 0.3);
    acks_before = host_acks;
    late = 1'b0;
    check = '0;
    fork
      begin
        #(request_time - 1.0 - $realtime);
        reg_access(write, ADDR_AGE_LIMIT, value, 1'b0, result);
      end
      begin
        #(assert_time - $realtime);
        late = host_acks != acks_before;
        rst_reg_n = 1'b0;
        host_abort = 1'b1;
        repeat (4) @(reg_tick);
        #(DRIVE_DELAY);
        rst_reg_n = 1'b1;
        host_abort = 1'b0;
        if (!with_core)
          reg_access(1'b0, ADDR_AGE_LIMIT, 32'd0, 1'b1, check);
      end
      begin
        if (with_core) begin
          #(assert_time + real'(core_delay) * period_ns - $realtime);
          core_reset_pulse(4);
        end
      end
    join
    if (with_core) begin
      wait (rst_core_n === 1'b1 && rst_reg_n === 1'b1);
      reg_access(1'b0, ADDR_AGE_LIMIT, 32'd0, 1'b0, check);
    end
    if (!check.acked) begin
      fail("no acknowledge for the first access after the reset");
      return;
    end
    early = offset <= 0;
    if (with_core) begin
      if (check.rdata != 32'd1024)
        fail($sformatf("AGE_LIMIT reads %0d after both resets, expected 1024", check.rdata));
    end else if (write) begin
      if (early && check.rdata != old_value)
        fail($sformatf("write dropped by a register reset at offset %0d still landed: %0d", offset, check.rdata));
      if (late && check.rdata != value)
        fail($sformatf("write acknowledged before a register reset is lost: %0d", check.rdata));
      if (check.rdata != old_value && check.rdata != value)
        fail($sformatf("write with a register reset at offset %0d: AGE_LIMIT %0d", offset, check.rdata));
    end else if (check.rdata != old_value)
      fail($sformatf("a read with a register reset changed AGE_LIMIT to %0d", check.rdata));
  endtask

  // every way of every set holds an entry whose age passes 2,048 at the tick
  // after the reset, so a visit that read one before the sweep cleared it
  // would bring it back
  task automatic flush_after_core_reset();
    access_t flush_write;
    real request_time;
    longint release_cycle;
    longint done_cycle;

    set_tick_shift(6);
    step(200);
    for (int w = 0; w < WAYS; w++)
      for (int j = 0; j < SETS; j++)
        for (int s = 0; s < SLICES; s++)
          send(s, flow_event(fresh_key(s, j), 64));
    wait_quiet(40);
    if (reports_total != 0)
      fail($sformatf("%0d reports while filling empty ways", reports_total));

    // the reset falls before the request reaches the core, which takes the
    // flush as soon as it leaves reset
    request_time = time_of_next_reg_edge($realtime + 30.0);
    fork
      begin
        #(request_time - 1.0 - $realtime);
        reg_access(1'b1, ADDR_FLUSH, 32'd1, 1'b0, flush_write);
      end
      begin
        #(request_time + 6.0 * period_ns - 0.2 - $realtime);
        core_reset_pulse(4);
        release_cycle = cycle + 1;
      end
    join
    if (!flush_write.acked)
      fail("the flush written across a core reset was not acknowledged");
    $display("FIGURE flush_ack_after_core_reset_cycles %0d", flush_write.ack_cycle - release_cycle);
    wait_init();
    wait_flush_done(done_cycle);
    drain();
    if (reports_total != 0)
      fail($sformatf("a flush in the initialization sweep sent %0d reports, the table is empty after a core reset",
                     reports_total));
    check_statistics(1'b1, 1'b0, 1'b0);
  endtask

  task automatic run_reset_core();
    access_t result;
    access_t first_access;
    logic [103:0] keys [SLICES][$];

    cycle_limit = 150000;
    cause_allowed = CAUSES_WITH_AGING;
    power_up(1'b1);
    check_reset_values();
    check_statistics(1'b1, 1'b1, 1'b0);
    flush_after_core_reset();

    // mid-traffic and mid-read
    write_non_defaults();
    build_pool(256);
    traffic_mode = TRAFFIC_POOL;
    for (int i = 0; i < INPUTS; i++)
      gap_permille[i] = 400;
    rpt_ready_permille = 700;
    traffic_on = 1'b1;
    step($urandom_range(900, 400));
    fork
      reg_access(1'b0, ADDR_AGE_LIMIT, 32'd0, 1'b0, result);
      begin
        wait (host_state == HOST_WAIT_ACK);
        step($urandom_range(40, 5));
        core_reset_pulse(4);
      end
    join
    if (!result.acked || (result.rdata != 32'd77 && result.rdata != 32'd1024))
      fail($sformatf("read across a core reset: acked %0d value %0d", result.acked, result.rdata));

    // mid-traffic, then a register access in the first cycle after it
    write_non_defaults();
    step($urandom_range(300, 100));
    fork
      core_reset_pulse(4);
      begin
        step(2);
        traffic_on = 1'b0;
        stop_sources();
      end
    join
    reg_access(1'b0, ADDR_CTRL, 32'd0, 1'b0, first_access);
    if (first_access.rdata != 32'h1)
      fail($sformatf("CTRL reads %h in the first access after a core reset", first_access.rdata));
    rpt_ready_permille = 1000;
    wait_init();

    // first events after it, against the model
    model_on = 1'b1;
    for (int i = 0; i < INPUTS; i++) begin
      gap_permille[i] = 0;
      repeat (WAYS + 2)
        keys[i].push_back(fresh_key(i, 17 * i));
      repeat (60)
        send(i, varied_event(keys[i][$urandom_range(WAYS + 1)], random_length()));
    end
    wait_quiet(64);
    check_reset_values();
    check_statistics(1'b0, 1'b0, 1'b1);
    flush_all();
    check_model_done();
    model_on = 1'b0;
    check_conservation();
    check_time_alignment();

    // every core cycle of a register write and of a read
    traffic_on = 1'b1;
    for (int i = 0; i < INPUTS; i++)
      gap_permille[i] = 700;
    for (int offset = -3; offset <= 70; offset++)
      core_reset_during_access(1'b1, offset);
    for (int offset = -3; offset <= 70; offset++)
      core_reset_during_access(1'b0, offset);
    traffic_on = 1'b0;
    stop_sources();
    wait_init();
    drain();
    flush_all();
    check_conservation();
    check_statistics(1'b1, 1'b0, 1'b0);
    check_time_alignment();
  endtask

  task automatic run_reset_reg();
    access_t first_access;

    cycle_limit = 120000;
    cause_allowed = CAUSES_WITH_AGING;
    power_up(1'b1);
    check_reset_values();

    write_non_defaults();
    reg_write_value(ADDR_CTRL, 32'd1);
    build_pool(256);
    traffic_mode = TRAFFIC_POOL;
    for (int i = 0; i < INPUTS; i++)
      gap_permille[i] = 600;
    rpt_ready_permille = 800;
    traffic_on = 1'b1;
    step($urandom_range(900, 400));

    // every core cycle of a register write and of a read
    for (int offset = 0; offset <= 70; offset++)
      reg_reset_during_access(1'b1, offset, 0, 1'b0);
    for (int offset = 0; offset <= 70; offset += 2)
      reg_reset_during_access(1'b0, offset, 0, 1'b0);

    // the core keeps its configuration and counts
    expect_reg(ADDR_TICK_SHIFT, 32'd12, "TICK_SHIFT after register resets");
    expect_reg(ADDR_PACE_RATE, 32'd200, "PACE_RATE after register resets");
    expect_reg(ADDR_PACE_DEPTH, 32'd5, "PACE_DEPTH after register resets");
    traffic_on = 1'b0;
    stop_sources();
    rpt_ready_permille = 1000;
    drain();
    check_statistics(1'b0, 1'b1, 1'b0);
    flush_all();
    check_conservation();
    check_statistics(1'b1, 1'b1, 1'b0);
  endtask

  task automatic run_reset_both();
    int offset;
    int core_delay;

    cycle_limit = 150000;
    cause_allowed = CAUSES_WITH_AGING;
    power_up(1'b1);
    check_reset_values();
    build_pool(256);
    traffic_mode = TRAFFIC_POOL;
    for (int i = 0; i < INPUTS; i++)
      gap_permille[i] = 600;
    rpt_ready_permille = 800;
    traffic_on = 1'b1;
    step($urandom_range(900, 400));

    // the register reset first by up to 40 core cycles, or the core reset
    // first by one cycle
    for (int n = 0; n < 40; n++) begin
      offset = $urandom_range(70);
      core_delay = n < 4 ? 0 : $urandom_range(41) - 1;
      if (n % 5 == 0)
        write_non_defaults();
      reg_reset_during_access(n % 2 == 0, offset, core_delay, 1'b1);
      if (n % 5 == 0) begin
        wait_init();
        check_reset_values();
      end
    end

    traffic_on = 1'b0;
    stop_sources();
    rpt_ready_permille = 1000;
    wait_init();
    drain();
    check_statistics(1'b0, 1'b0, 1'b0);
    flush_all();
    check_conservation();
    check_statistics(1'b1, 1'b0, 1'b0);
    check_time_alignment();
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    ev_valid = '0;
    probe_valid = 1'b0;
    rpt_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int i = 0; i < INPUTS; i++) begin
      ev_data[i] = '0;
      gap_permille[i] = 0;
      withdraw[i] = 1'b0;
      accepted[i] = 0;
      stalls[i] = 0;
      first_transfer[i] = -1;
      last_transfer[i] = -1;
    end
    for (int s = 0; s < SLICES; s++) begin
      slice_events[s] = 0;
      next_seq[s] = '0;
      last_stamp[s] = 0;
      for (int c = 0; c < 4; c++)
        cause_count[s][c] = 0;
    end
    model.clear();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    fork
      traffic_process();
    join_none

    case (test_name)
      "workload": run_workload();
      "lone_input": run_lone_input();
      "same_set": run_same_set();
      "count_full": run_count_full();
      "packet_full": run_packet_full();
      "aging": run_aging();
      "flush_aging": run_flush_aging();
      "backpressure": run_backpressure();
      "misses": run_misses();
      "regs": run_regs();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_both": run_reset_both();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
