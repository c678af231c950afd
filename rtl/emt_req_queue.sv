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
  input  logic             scan_en,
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
  logic               empty_select;
  logic               full;
  logic               store;
  logic               take;
  logic               leave;
  logic [COUNT_W-1:0] next_count;

  // empty is kept in two registers of its own, one for the control path and
  // one for the wide head multiplexer, so neither waits for a decode of count.
  assign head_valid = !empty || push;
  assign head_data  = empty_select ? push_data : entries[read_ptr];
  assign take       = pop && head_valid;
  assign store      = push && !(empty && pop);
  assign leave      = take && !empty;
  assign freed      = take;

  always_comb begin
    next_count = count;
    if (store && !leave)
      next_count = count + 1'b1;
    else if (!store && leave)
      next_count = count - 1'b1;
  end

  // The free entry at write_ptr takes the bus in every cycle, bypassed or
  // idle, so that the entry gates' enables depend on registers alone.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    emt_clock_gate u_gate (
      .clk         (clk),
      .enable      (!full && write_ptr == PTR_W'(index)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entries[index] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr     <= '0;
      write_ptr    <= '0;
      count        <= '0;
      empty        <= 1'b1;
      empty_select <= 1'b1;
      full         <= 1'b0;
    end else begin
      if (store)
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      if (leave)
        read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
      count        <= next_count;
      empty        <= (next_count == '0);
      empty_select <= (next_count == '0);
      full         <= (next_count == FULL);
    end
  end

  // The sender holds a credit for every entry, so a full queue never sees a push
  overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && full));

endmodule
