// Verify request issue of one port. Hash hits wait here, oldest first, for
// the key read port and a credit of the key-store queue that their pointer
// names. A hit that finds the queue empty and both free is read at once.
module emt_verify_issue
  import emt_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               hash_take,
  input  logic [ID_W-1:0]    hash_id,
  input  logic [PTR_W-1:0]   hash_ptr,
  output logic               hash_take_enable,

  input  logic               retry_read_request,
  input  logic [ID_W-1:0]    retry_read_id,
  output logic               retry_read_grant,

  output logic               key_low_re,
  output logic               key_high_re,
  output logic [ID_W-1:0]    key_raddr,
  input  logic [63:0]        key_low_rdata,
  input  logic [31:0]        key_high_rdata,

  output logic               vreq_valid,
  output logic [ID_W-1:0]    vreq_id,
  output logic [PTR_W-1:0]   vreq_ptr,
  output logic [KEY_W-1:0]   vreq_key,
  input  logic [PARTS-1:0]   vreq_credit
);

  localparam int DEPTH   = 8;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // Verify queue
  logic [ID_W-1:0]    queue_id  [DEPTH];
  logic [PTR_W-1:0]   queue_ptr [DEPTH];
  logic [INDEX_W-1:0] tail;
  logic [INDEX_W-1:0] head;
  logic [COUNT_W-1:0] count;
  logic               queue_empty;
  logic               push;
  logic               pop;

  assign queue_empty      = count == '0;
  assign hash_take_enable = int'(count) < DEPTH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail  <= '0;
      head  <= '0;
      count <= '0;
    end else begin
      if (push)
        tail <= tail + 1'b1;
      if (pop)
        head <= head + 1'b1;
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_id[tail]  <= hash_id;
      queue_ptr[tail] <= hash_ptr;
    end
  end

  // Oldest hit, or the hit taken now when none waits
  logic [ID_W-1:0]    candidate_id;
  logic [PTR_W-1:0]   candidate_ptr;
  logic [PARTS-1:0]   credit_available;
  logic [PARTS-1:0]   credit_take;
  logic               verify_request;
  logic               verify_grant;
  logic               retry_preferred;

  assign candidate_id  = queue_empty ? hash_id : queue_id[head];
  assign candidate_ptr = queue_empty ? hash_ptr : queue_ptr[head];

  for (genvar part = 0; part < PARTS; part++) begin : g_credit
    emt_credit_counter #(
      .CREDITS (QUEUE_DEPTH)
    ) u_credit (
      .clk          (clk),
      .rst_n        (rst_n),
      .credit_pulse (vreq_credit[part]),
      .take         (credit_take[part]),
      .available    (credit_available[part])
    );

    assign credit_take[part] = verify_grant && candidate_ptr[12:10] == PART_W'(part);
  end

  // A hit taken now is read at once only while every partition has a
  // credit, which keeps the pointer's credit lookup off that late path.
  assign verify_request = queue_empty ? hash_take && &credit_available
                                      : credit_available[queue_ptr[head][12:10]];

  // Key read port, round-robin between verify and retry
  assign verify_grant     = verify_request && !(retry_read_request && retry_preferred);
  assign retry_read_grant = retry_read_request && !verify_grant;

  always_ff @(posedge clk) begin
    if (!rst_n)
      retry_preferred <= 1'b0;
    else if (verify_request && retry_read_request)
      retry_preferred <= !retry_preferred;
  end

  assign key_low_re  = verify_grant;
  assign key_high_re = verify_grant || retry_read_grant;
  assign key_raddr   = retry_read_grant ? retry_read_id : candidate_id;

  // A hit read at once still passes through the queue in the same cycle,
  // which keeps the grant off the queue's write enables.
  assign pop  = verify_grant;
  assign push = hash_take;

  // Launch a cycle after the key read
  logic             launch_pending;
  logic [ID_W-1:0]  launch_id;
  logic [PTR_W-1:0] launch_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_pending <= 1'b0;
      vreq_valid     <= 1'b0;
      vreq_id        <= '0;
      vreq_ptr       <= '0;
      vreq_key       <= '0;
    end else begin
      launch_pending <= verify_grant;
      vreq_valid     <= launch_pending;
      if (launch_pending) begin
        vreq_id  <= launch_id;
        vreq_ptr <= launch_ptr;
        vreq_key <= {key_high_rdata, key_low_rdata};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (verify_grant) begin
      launch_id  <= candidate_id;
      launch_ptr <= candidate_ptr;
    end
  end

endmodule
