// Simulation model of the kit's fakeregfile_64x64 register file
module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input      [5:0]  raddr_in,
  input             ren_in,
  input             rclk,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             wclk
);

  reg [63:0] mem [0:63];

  // A read and a write of one row in the same cycle return the old row,
  // because the read samples the array before the write updates it.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= 64'bx;
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
