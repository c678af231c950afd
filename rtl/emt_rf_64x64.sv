// In-flight store register file with its BIST multiplexer
module emt_rf_64x64 (
  input  logic        clk,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [5:0]  macro_raddr;

  assign macro_wen   = bist_active ? (bist_ce & bist_we) : we;
  assign macro_waddr = bist_active ? bist_addr : waddr;
  assign macro_wdata = bist_active ? bist_wdata : wdata;
  assign macro_ren   = bist_active ? (bist_ce & ~bist_we) : re;
  assign macro_raddr = bist_active ? bist_addr : raddr;

  // Each port is clocked only on its own accesses
  logic write_clk;
  logic read_clk;

  emt_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_wen),
    .test_enable (1'b0),
    .gclk        (write_clk)
  );

  emt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_ren),
    .test_enable (1'b0),
    .gclk        (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (macro_raddr),
    .ren_in    (macro_ren),
    .rclk      (read_clk),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (macro_wen),
    .wclk      (write_clk)
  );

endmodule
