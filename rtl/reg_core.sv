module reg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        bundle_write,
  input  logic [15:2] bundle_addr,
  input  logic [10:0] bundle_wdata,
  output logic        ack,
  output logic [31:0] read_data,
  input  logic [3:0]  st_hit,
  input  logic [3:0]  st_miss,
  input  logic [3:0]  st_evict,
  input  logic [3:0]  st_aged,
  input  logic [3:0]  st_flushing,
  input  logic [3:0]  accepted,
  input  logic [3:0]  stalled,
  input  logic        report_sent,
  input  logic [6:0]  queue_entries,
  output logic        init_done,
  output logic        cfg_enable,
  output logic        cfg_aging,
  output logic        cfg_flush,
  output logic [10:0] cfg_age_limit,
  output logic [4:0]  cfg_tick_shift,
  output logic [8:0]  pace_rate,
  output logic [7:0]  pace_depth
);

  localparam logic [13:0] CTRL_ADDRESS = 14'h0000;
  localparam logic [13:0] FLUSH_ADDRESS = 14'h0001;
  localparam logic [13:0] AGE_LIMIT_ADDRESS = 14'h0002;
  localparam logic [13:0] TICK_SHIFT_ADDRESS = 14'h0003;
  localparam logic [13:0] PACE_RATE_ADDRESS = 14'h0004;
  localparam logic [13:0] PACE_DEPTH_ADDRESS = 14'h0005;
  localparam logic [13:0] STATUS_ADDRESS = 14'h0006;
  localparam logic [13:0] REPORTS_ADDRESS = 14'h00c0;
  localparam int STATISTICS = 25;

  logic        request_sync;
  logic        capture;
  logic        pending;
  logic        perform;
  logic        write_access;
  logic        access_clk;
  logic        access_write;
  logic [13:0] access_address;
  logic [10:0] access_wdata;
  logic [31:0] read_value;
  logic        read_clk;
  logic        enable;
  logic        aging;
  logic [10:0] age_limit;
  logic [4:0]  tick_shift;
  logic        age_limit_clk;
  logic        pace_rate_clk;
  logic        pace_depth_clk;
  logic        flush_start;
  logic        flush_pulse;
  logic        flush_busy;
  logic [3:0]  flush_seen;
  logic [7:0]  init_count;
  logic [3:0]  hit_pulse;
  logic [3:0]  miss_pulse;
  logic [3:0]  evict_pulse;
  logic [3:0]  aged_pulse;
  logic [3:0]  flushing;
  logic [STATISTICS-1:0] statistic_count;
  logic [STATISTICS-1:0] statistic_clear;
  logic [31:0] statistic [STATISTICS];

  // request crossing
  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The handshake state is reset only by the register port, so a core reset
  // never repeats or drops an acknowledged access. An access is started and
  // performed only while the core is out of reset.
  assign capture = request_sync && !ack && !pending && port_rst_n && rst_n;
  assign perform = pending && rst_n;
  assign write_access = perform && access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= capture || (pending && !perform);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ack <= 1'b0;
    end else if (perform) begin
      ack <= 1'b1;
    end else if (!request_sync) begin
      ack <= 1'b0;
    end
  end

  // bundle capture, opened only by the synchronized request
  clock_gate u_access_gate (
    .clk     (clk),
    .en      (capture),
    .rst_n   (1'b1),
    .test_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= bundle_write;
    access_address <= bundle_addr;
    access_wdata <= bundle_wdata;
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      aging <= 1'b0;
      tick_shift <= 5'd10;
    end else if (write_access) begin
      if (access_address == CTRL_ADDRESS) begin
        enable <= access_wdata[0];
        aging <= access_wdata[1];
      end
      if (access_address == TICK_SHIFT_ADDRESS) begin
        if (access_wdata[4:0] < 5'd6) begin
          tick_shift <= 5'd6;
        end else if (access_wdata[4:0] > 5'd20) begin
          tick_shift <= 5'd20;
        end else begin
          tick_shift <= access_wdata[4:0];
        end
      end
    end
  end

  clock_gate u_age_limit_gate (
    .clk     (clk),
    .en      (write_access && access_address == AGE_LIMIT_ADDRESS),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .gclk    (age_limit_clk)
  );

  always_ff @(posedge age_limit_clk) begin
    if (!rst_n) begin
      age_limit <= 11'd1024;
    end else begin
      age_limit <= access_wdata[10:0];
    end
  end

  clock_gate u_pace_rate_gate (
    .clk     (clk),
    .en      (write_access && access_address == PACE_RATE_ADDRESS),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .gclk    (pace_rate_clk)
  );

  always_ff @(posedge pace_rate_clk) begin
    if (!rst_n) begin
      pace_rate <= 9'd256;
    end else begin
      pace_rate <= access_wdata[8:0];
    end
  end

  clock_gate u_pace_depth_gate (
    .clk     (clk),
    .en      (write_access && access_address == PACE_DEPTH_ADDRESS),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .gclk    (pace_depth_clk)
  );

  always_ff @(posedge pace_depth_clk) begin
    if (!rst_n) begin
      pace_depth <= 8'd16;
    end else begin
      pace_depth <= access_wdata[7:0] == 8'd0 ? 8'd1 : access_wdata[7:0];
    end
  end

  // flush
  // A slice raises st_flushing a few cycles after the pulse, so busy ends only
  // once every slice has been seen flushing and none still is.
  assign flush_start = write_access && access_address == FLUSH_ADDRESS && access_wdata[0] && !flush_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pulse <= 1'b0;
      flush_busy <= 1'b0;
      flush_seen <= 4'd0;
    end else begin
      flush_pulse <= flush_start;
      if (flush_start) begin
        flush_busy <= 1'b1;
      end else if (flush_seen == 4'hf && flushing == 4'd0) begin
        flush_busy <= 1'b0;
      end
      if (!flush_busy) begin
        flush_seen <= 4'd0;
      end else begin
        flush_seen <= flush_seen | flushing;
      end
    end
  end

  // slice configuration stage
  always_ff @(posedge clk) begin
    cfg_enable <= enable;
    cfg_aging <= aging;
    cfg_flush <= flush_pulse;
    cfg_age_limit <= age_limit;
    cfg_tick_shift <= tick_shift;
  end

  // initialization sweep of the slices, 128 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= 8'd0;
    end else if (!init_count[7]) begin
      init_count <= init_count + 8'd1;
    end
  end

  assign init_done = init_count[7];

  // statistics
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_pulse <= 4'd0;
      miss_pulse <= 4'd0;
      evict_pulse <= 4'd0;
      aged_pulse <= 4'd0;
      flushing <= 4'd0;
    end else begin
      hit_pulse <= st_hit;
      miss_pulse <= st_miss;
      evict_pulse <= st_evict;
      aged_pulse <= st_aged;
      flushing <= st_flushing;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice_count
    assign statistic_count[4 * s] = hit_pulse[s];
    assign statistic_count[4 * s + 1] = miss_pulse[s];
    assign statistic_count[4 * s + 2] = evict_pulse[s];
    assign statistic_count[4 * s + 3] = aged_pulse[s];
  end

  for (genvar i = 0; i < 4; i++) begin : g_input_count
    assign statistic_count[16 + 2 * i] = accepted[i];
    assign statistic_count[17 + 2 * i] = stalled[i];
  end

  assign statistic_count[24] = report_sent;

  // counters 0 to 15 sit at 0x100, 16 to 23 at 0x200 and 24 at 0x300
  for (genvar c = 0; c < STATISTICS; c++) begin : g_statistic
    localparam logic [13:0] ADDRESS = c < 16 ? 14'h0040 + 14'(c) : c < 24 ? 14'h0080 + 14'(c - 16) : REPORTS_ADDRESS;

    assign statistic_clear[c] = write_access && access_address == ADDRESS;

    reg_counter u_counter (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .count   (statistic_count[c]),
      .clear   (statistic_clear[c]),
      .value   (statistic[c])
    );
  end

  // read
  always_comb begin
    read_value = 32'd0;
    if (access_address[13:4] == 10'h004) begin
      read_value = statistic[5'(access_address[3:0])];
    end else if (access_address[13:3] == 11'h010) begin
      read_value = statistic[5'd16 + 5'(access_address[2:0])];
    end else begin
      case (access_address)
        CTRL_ADDRESS: read_value = {30'd0, aging, enable};
        FLUSH_ADDRESS: read_value = {31'd0, flush_busy};
        AGE_LIMIT_ADDRESS: read_value = {21'd0, age_limit};
        TICK_SHIFT_ADDRESS: read_value = {27'd0, tick_shift};
        PACE_RATE_ADDRESS: read_value = {23'd0, pace_rate};
        PACE_DEPTH_ADDRESS: read_value = {24'd0, pace_depth};
        STATUS_ADDRESS: read_value = {17'd0, queue_entries, 6'd0, flush_busy, init_done};
        REPORTS_ADDRESS: read_value = statistic[24];
        default: read_value = 32'd0;
      endcase
    end
  end

  // The read value stays put while the acknowledge crosses, through a core
  // reset too, so the gate has no reset term.
  clock_gate u_read_gate (
    .clk     (clk),
    .en      (perform),
    .rst_n   (1'b1),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
