// simulation model of the kit's 128x64 two-port register file, with the pins of its LEF
// the read port holds its data between reads; a word read and written at the same time reads X and is reported
// from each port's 16th clock edge on. From a random start the resets take up to six core cycles to reach every
// RAM, and a collision before then belongs to the state that they clear
module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output wire [63:0] rdata_out
);

  reg [63:0] mem [0:128-1];
  reg [63:0] read_word;
  reg read_collision;
  reg write_collision;
  integer write_edges;
  integer read_edges;
  time last_write_time;
  reg [6:0] last_write_address;
  time last_read_time;
  reg [6:0] last_read_address;

  initial begin
    last_write_time = 0;
    last_read_time = 0;
    last_write_address = 0;
    last_read_address = 0;
    read_collision = 1'b0;
    write_collision = 1'b0;
    write_edges = 0;
    read_edges = 0;
  end

  // write port
  always @(posedge wclk) begin
    write_collision <= 1'b0;
    if (write_edges < 16)
      write_edges = write_edges + 1;
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
      last_write_time = $time;
      last_write_address = waddr_in;
      if (last_read_time == $time && $time != 0 && last_read_address == waddr_in) begin
        write_collision <= 1'b1;
        if (write_edges >= 16 && read_edges >= 16)
          $error("fakeregfile_128x64 %m: word %0d read and written at %0t", waddr_in, $time);
      end
    end
  end

  // read port
  always @(posedge rclk) begin
    if (read_edges < 16)
      read_edges = read_edges + 1;
    if (ren_in) begin
      last_read_time = $time;
      last_read_address = raddr_in;
      read_word <= mem[raddr_in];
      read_collision <= 1'b0;
      if (last_write_time == $time && $time != 0 && last_write_address == raddr_in) begin
        read_collision <= 1'b1;
        if (write_edges >= 16 && read_edges >= 16)
          $error("fakeregfile_128x64 %m: word %0d read and written at %0t", raddr_in, $time);
      end
    end
  end

  assign rdata_out = (read_collision || (write_collision && last_read_address == last_write_address && last_read_time == last_write_time)) ? {64{1'bx}} : read_word;

endmodule
