// Request queue of one bank and port, with a bypass when empty.
// An arriving request is offered at the head in the cycle that it arrives if
// the queue is empty, and is stored only when the bank does not take it then.
// freed pulses for every request that leaves, stored or bypassed.
module emt_req_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,
  output logic             freed
);

  localparam int PTR_W   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [PTR_W-1:0]   LAST  = PTR_W'(DEPTH - 1);
  localparam logic [COUNT_W-1:0] FULL  = COUNT_W'(DEPTH);

  logic [WIDTH-1:0]   entries [DEPTH];
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   write_ptr;
  logic [COUNT_W-1:0] count;
  logic               empty;
  logic               store;
  logic               take;

  assign empty      = (count == '0);
  assign head_valid = !empty || push;
  assign head_data  = empty ? push_data : entries[read_ptr];
  assign take       = pop && head_valid;
  assign store      = push && !(empty && pop);
  assign freed      = take;

  // A bypassed request is also written, into the free entry at write_ptr, so
  // that the entry enables do not wait for the bank's grant.
  always_ff @(posedge clk) begin
    if (push)
      entries[write_ptr] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (store)
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      if (take && !empty)
        read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
      if (store && !(take && !empty))
        count <= count + 1'b1;
      else if (!store && take && !empty)
        count <= count - 1'b1;
    end
  end

  // The sender holds a credit for every entry, so a full queue never sees a push
  overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && count == FULL));

endmodule
