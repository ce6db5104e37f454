`timescale 1ns / 1ps

`include "scan_chains.svh"

module scan_tb;

  localparam real PERIOD = 10.0;
  localparam int LEAST_CHECKED = 64;

  logic                clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;
  int                  mismatches [CHAINS];
  int                  checked [CHAINS];
  int                  cycles;

  always #(PERIOD / 2) clk = ~clk;

  // both clocks come from one source in shift mode
`ifdef SCAN_TOP
  wire [3:0]   ev_ready;
  wire         rpt_valid;
  wire [255:0] rpt_data;
  wire         reg_ack;
  wire [31:0]  reg_rdata;

  dta dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .ev0_valid  (1'b0),
    .ev0_data   (146'h0),
    .ev0_ready  (ev_ready[0]),
    .ev1_valid  (1'b0),
    .ev1_data   (146'h0),
    .ev1_ready  (ev_ready[1]),
    .ev2_valid  (1'b0),
    .ev2_data   (146'h0),
    .ev2_ready  (ev_ready[2]),
    .ev3_valid  (1'b0),
    .ev3_data   (146'h0),
    .ev3_ready  (ev_ready[3]),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (1'b0),
    .clk_reg    (clk),
    .rst_reg_n  (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (16'h0),
    .reg_wdata  (32'h0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  wire         ev_credit;
  wire         rpt_valid;
  wire [255:0] rpt_data;
  wire [4:0]   statistics;

  dta_slice dut (
    .clk_core       (clk),
    .rst_core_n     (1'b1),
    .ev_valid       (1'b0),
    .ev_data        (154'h0),
    .ev_credit      (ev_credit),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_credit     (1'b0),
    .cfg_enable     (1'b0),
    .cfg_aging      (1'b0),
    .cfg_flush      (1'b0),
    .cfg_age_limit  (11'h0),
    .cfg_tick_shift (5'h0),
    .slice_id       (2'h0),
    .st_hit         (statistics[0]),
    .st_miss        (statistics[1]),
    .st_evict       (statistics[2]),
    .st_aged        (statistics[3]),
    .st_flushing    (statistics[4]),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mixed;
    mixed = 32'(cycle) * 32'h9e3779b1 ^ 32'(chain) * 32'h85ebca6b;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b3c6d;
    mixed = mixed ^ (mixed >> 12);
    return mixed[0];
  endfunction

  function automatic int window(int chain);
    return LENGTH[chain] > LEAST_CHECKED ? LENGTH[chain] : LEAST_CHECKED;
  endfunction

  // every chain is flushed once: the bit shifted in before edge t leaves on
  // scan_out after edge t + length - 1, with the chain's polarity
  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      checked[chain] = 0;
      cycles = LENGTH[chain] + window(chain) > cycles ? LENGTH[chain] + window(chain) : cycles;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        offset = cycle - LENGTH[chain];
        if (offset >= 0 && offset < window(chain)) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern(chain, offset) ^ INVERTED[chain])) begin
            if (mismatches[chain] == 0) begin
              $display("chain %0d: first mismatch at bit %0d, scan_out %b, expected %b", chain, offset,
                       scan_out[chain], pattern(chain, offset) ^ INVERTED[chain]);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d inverted %0d checked %0d mismatches %0d", chain, LENGTH[chain],
               INVERTED[chain], checked[chain], mismatches[chain]);
    end
    $display("SCAN done %0d chains %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
