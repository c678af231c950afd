// Simulation model of the kit's fakeram_256x128 SRAM
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  // A write replaces the whole row and still returns the old row on rd_out.
  // An idle cycle leaves rd_out unknown, so nothing may use it then.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
