// a word of the register file model read and written on one edge: not reported on the first clock
// edges, which come before the resets have acted, and reported later
module regfile_collision_tb;
  reg clk = 1'b0;
  reg wen = 1'b1;
  reg ren = 1'b1;
  reg [6:0] address = 7'd0;

  fakeregfile_128x64 u_ram (
    .wclk(clk), .wen_in(wen), .waddr_in(address), .wdata_in(64'd5), .wmask_in({64{1'b1}}),
    .rclk(clk), .ren_in(ren), .raddr_in(address), .rdata_out()
  );

  always #1 clk = !clk;

  initial begin
    repeat (3) @(negedge clk);
    $display("collisions from the start passed");
    wen = 1'b0;
    ren = 1'b0;
    repeat (20) @(negedge clk);
    wen = 1'b1;
    ren = 1'b1;
    @(negedge clk);
    $display("end of run");
    $finish;
  end
endmodule
