// Register file derate case: one flop drives the write enable of each macro
module regfile_derate (clk, d);
  input clk;
  input d;
  wire enable;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(enable));

  fakeregfile_128x64 file_128x64 (.wclk(clk), .rclk(clk), .wen_in(enable));
  fakeregfile_64x64 file_64x64 (.wclk(clk), .rclk(clk), .wen_in(enable));
  fakeregfile_32x46 file_32x46 (.wclk(clk), .rclk(clk), .wen_in(enable));
endmodule
