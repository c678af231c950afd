// Small first-in first-out queue of flops
module emt_lookup_port_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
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

  always_ff @(posedge clk) begin
    if (push)
      entry[write_ptr] <= push_data;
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
