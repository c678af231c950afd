// Small first-in first-out queue of flops
module emt_lookup_port_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic                     empty
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [COUNT_W-1:0] count;

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    if (int'(ptr) == DEPTH - 1)
      return '0;
    return ptr + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push)
        write_ptr <= next_ptr(write_ptr);
      if (pop)
        read_ptr <= next_ptr(read_ptr);
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // Only the entry at write_ptr is clocked. Its gate does not wait for push,
  // which can arrive late in the cycle, so the entry keeps its load enable.
  // A queue whose head starts a full cycle of logic stays ungated, since a
  // gated entry launches later by the gate's delay.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    if (GATED) begin : g_gate
      emt_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_ptr == PTR_W'(index)),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );
    end else begin : g_free
      assign entry_clk = clk;
    end

    always_ff @(posedge entry_clk) begin
      if (push && write_ptr == PTR_W'(index))
        value <= push_data;
    end

    assign entry[index] = value;
  end

  // Select only existing entries, so a depth that is not a power of two
  // leaves no read past the end
  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (int'(read_ptr) == index)
        head = entry[index];
    end
  end

  assign empty = count == '0;

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> (int'(count) < DEPTH || pop));
  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> (!empty || push));

endmodule
