// simulation model of the kit's 64x64 two-port register file, with the pins of its LEF
// the read port holds its data between reads; a word read and written at the same time reads X and is reported
module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:64-1];
  time last_write_time;
  reg [5:0] last_write_address;
  time last_read_time;
  reg [5:0] last_read_address;

  initial begin
    last_write_time = 0;
    last_read_time = 0;
    last_write_address = 0;
    last_read_address = 0;
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
      last_write_time = $time;
      last_write_address = waddr_in;
      if (last_read_time == $time && $time != 0 && last_read_address == waddr_in) begin
        rdata_out <= {64{1'bx}};
        $error("fakeregfile_64x64 %m: word %0d read and written at %0t", waddr_in, $time);
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      last_read_time = $time;
      last_read_address = raddr_in;
      if (last_write_time == $time && $time != 0 && last_write_address == raddr_in) begin
        rdata_out <= {64{1'bx}};
        $error("fakeregfile_64x64 %m: word %0d read and written at %0t", raddr_in, $time);
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
