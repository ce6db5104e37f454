module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];
  logic [63:0] read_value;
  logic        read_enabled;
  logic [5:0]  read_address;
  logic        write_enabled;
  logic [5:0]  write_address;
  realtime     read_time;
  realtime     write_time;
  realtime     value_time;
  realtime     collision_time;

  initial begin
    read_time = -1.0;
    write_time = -1.0;
    value_time = -2.0;
    collision_time = -3.0;
  end

  // The two clock pins may rise in either order within one time step. Each
  // side notes its edge, and the side that comes second finds the collision.

  // write port, masked by bit
  always @(posedge wclk) begin
    write_time = $realtime;
    write_enabled = wen_in;
    write_address = waddr_in;
    if ($isunknown(wen_in) || (wen_in === 1'b1 && $isunknown(waddr_in))) begin
      for (int w = 0; w < 64; w++) begin
        memory[w] <= 'x;
      end
    end else if (wen_in === 1'b1) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    if (wen_in !== 1'b0 && read_enabled === 1'b1 && read_time == $realtime && read_address == waddr_in) begin
      collision_time = $realtime;
    end
  end

  // read port, output unknown after an edge without a read
  always @(posedge rclk) begin
    read_time = $realtime;
    read_enabled = ren_in;
    read_address = raddr_in;
    value_time = $realtime;
    if (ren_in !== 1'b1 || $isunknown(raddr_in)) begin
      read_value <= 'x;
    end else if (write_enabled !== 1'b0 && write_time == $realtime && write_address == raddr_in) begin
      read_value <= 'x;
    end else begin
      read_value <= memory[raddr_in];
    end
  end

  assign rdata_out = collision_time == value_time ? 'x : read_value;

endmodule
