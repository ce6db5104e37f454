`timescale 1ns / 1ps

module latency_tb;

  localparam real CORE_PERIOD = 0.909;
  localparam real REG_PERIOD = 10.0;
  localparam int INPUTS = 4;
  localparam int SLICES = 4;
  localparam int TIMEOUT = 40;
  localparam int READY_TIMEOUT = 400;

  logic               clk_core = 1'b0;
  logic               clk_reg = 1'b0;
  logic               rst_core_n = 1'b0;
  logic               rst_reg_n = 1'b0;
  logic [INPUTS-1:0]  ev_valid = '0;
  logic [145:0]       ev_data [INPUTS];
  wire  [INPUTS-1:0]  ev_ready;
  wire                rpt_valid;
  wire  [255:0]       rpt_data;
  wire                reg_ack;
  wire  [31:0]        reg_rdata;
  wire  [35:0]        scan_out;
  logic [SLICES-1:0]  arrived;
  logic [103:0]       arrived_key [SLICES];
  longint             cycle = 0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  dta dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ev0_valid  (ev_valid[0]),
    .ev0_data   (ev_data[0]),
    .ev0_ready  (ev_ready[0]),
    .ev1_valid  (ev_valid[1]),
    .ev1_data   (ev_data[1]),
    .ev1_ready  (ev_ready[1]),
    .ev2_valid  (ev_valid[2]),
    .ev2_data   (ev_data[2]),
    .ev2_ready  (ev_ready[2]),
    .ev3_valid  (ev_valid[3]),
    .ev3_data   (ev_data[3]),
    .ev3_ready  (ev_ready[3]),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (1'b1),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (16'h0),
    .reg_wdata  (32'h0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (36'h0),
    .scan_out   (scan_out)
  );

  // partition input registers
  assign arrived[0] = dut.u_slice0.u_queue.input_valid;
  assign arrived[1] = dut.u_slice1.u_queue.input_valid;
  assign arrived[2] = dut.u_slice2.u_queue.input_valid;
  assign arrived[3] = dut.u_slice3.u_queue.input_valid;
  assign arrived_key[0] = dut.u_slice0.u_queue.input_data[103:0];
  assign arrived_key[1] = dut.u_slice1.u_queue.input_data[103:0];
  assign arrived_key[2] = dut.u_slice2.u_queue.input_data[103:0];
  assign arrived_key[3] = dut.u_slice3.u_queue.input_data[103:0];

  // crc-16 of the key, polynomial 0x1021, initial value 0xffff, msb first
  function automatic logic [15:0] crc16(input logic [103:0] key);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hffff;
    for (int i = 103; i >= 0; i--) begin
      feedback = crc[15] ^ key[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic [103:0] key_for(int slice, int serial);
    logic [103:0] key;
    key = {32'h1a7e_0000 + 32'(serial), 72'h0};
    while (crc16(key) % 4 != slice) begin
      key = key + 1;
    end
    return key;
  endfunction

  initial begin
    int worst;
    int measured;

    for (int i = 0; i < INPUTS; i++) begin
      ev_data[i] = '0;
    end

    // both resets well past their minimum lengths
    // the design's assertions see unknown resets until the reset level has
    // passed the synchronizers, so they are held off until both resets end.
    $assertoff(0, dut);
    repeat (8) @(posedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (8) @(posedge clk_core);
    rst_core_n = 1'b1;
    $asserton(0, dut);

    for (int wait_cycles = 0; ev_ready !== 4'hf; wait_cycles++) begin
      if (wait_cycles == READY_TIMEOUT) begin
        $display("LATENCY FAIL ready is %b %0d cycles after reset", ev_ready, READY_TIMEOUT);
        $finish;
      end
      @(posedge clk_core);
    end

    // one event at a time, from every input to every slice
    worst = 0;
    measured = 0;
    for (int input_index = 0; input_index < INPUTS; input_index++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [103:0] key;
        longint       transfer;
        int           latency;

        key = key_for(slice, INPUTS * input_index + slice);
        @(negedge clk_core);
        ev_data[input_index] = {18'd64, 8'd3, 8'd2, 8'd1, key};
        ev_valid[input_index] = 1'b1;
        do begin
          @(posedge clk_core);
        end while (ev_ready[input_index] !== 1'b1);
        transfer = cycle;
        #0.1;
        ev_valid[input_index] = 1'b0;

        latency = 0;
        for (int edges = 1; edges <= TIMEOUT; edges++) begin
          if (edges > 1) begin
            @(posedge clk_core);
          end
          #0.1;
          if (arrived[slice] === 1'b1 && arrived_key[slice] === key) begin
            latency = edges;
            break;
          end
        end
        if (latency == 0) begin
          $display("latency input %0d slice %0d: none within %0d cycles", input_index, slice, TIMEOUT);
        end
        else begin
          $display("latency input %0d slice %0d: %0d cycles (transfer in cycle %0d)", input_index, slice, latency,
                   transfer);
          measured++;
          worst = latency > worst ? latency : worst;
        end
        repeat (4) @(posedge clk_core);
      end
    end

    $display("LATENCY measured %0d of %0d worst %0d", measured, INPUTS * SLICES, worst);
    $finish;
  end

endmodule
