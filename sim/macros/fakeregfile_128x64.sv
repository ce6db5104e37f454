module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  realtime     read_time;
  realtime     write_time;
  logic        write_enable;
  logic [6:0]  write_addr;

  // a read and a write of one address on one edge give an unknown word,
  // whichever clock process runs first
  always @(posedge rclk) begin
    read_time = $realtime;
    if (ren_in) begin
      if (write_time == $realtime && write_enable && write_addr == raddr_in) begin
        rdata_out <= 'x;
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  always @(posedge wclk) begin
    write_time = $realtime;
    write_enable = wen_in;
    write_addr = waddr_in;
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (read_time == $realtime && ren_in && raddr_in == waddr_in) begin
        rdata_out <= 'x;
      end
    end
  end

endmodule
