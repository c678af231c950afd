// Hash request issue of one port. New lookups leave in allocation order from
// a short queue. A retry waits in its own queue until its partition has a
// hash credit and it wins the key read port, and then launches from the key
// high file's read data ahead of every new lookup.
module emt_hash_issue
  import emt_pkg::*;
#(
  parameter int NEW_DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  // New lookups, in allocation order
  input  logic                new_push,
  input  logic [28:0]         new_fields,
  output logic                new_pop,

  // Retries
  input  logic                retry_push,
  input  logic [ID_W-1:0]     retry_push_id,
  output logic [ID_W-1:0]     retry_head_id,
  input  logic [PART_W-1:0]   retry_part,
  input  logic [SLOTS-1:0]    retry_mask,
  output logic                retry_read_request,
  input  logic                retry_read_grant,
  input  logic [28:0]         retry_read_fields,

  // Crossbar 1 launch
  output logic                hreq_valid,
  output logic [ID_W-1:0]     hreq_id,
  output logic [PART_W-1:0]   hreq_part,
  output logic [BUCKET_W-1:0] hreq_bucket,
  output logic [DIGEST_W-1:0] hreq_digest,
  output logic [SLOTS-1:0]    hreq_mask,
  input  logic [PARTS-1:0]    hreq_credit
);

  logic [28:0]      new_head;
  logic             new_empty;
  logic [ID_W-1:0]  issue_index;

  logic             retry_empty;
  logic             read_pending;

  logic [PARTS-1:0] credit_available;
  logic [PARTS-1:0] credit_take;
  logic             new_launch;

  // New lookups
  emt_lookup_port_fifo #(
    .WIDTH (29),
    .DEPTH (NEW_DEPTH)
  ) u_new (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (new_push),
    .push_data (new_fields),
    .pop       (new_pop),
    .head      (new_head),
    .empty     (new_empty)
  );

  // Retries. The head leaves the queue a cycle after its read, which keeps
  // the grant off the queue's pointers.
  emt_lookup_port_fifo #(
    .WIDTH (ID_W),
    .DEPTH (INFLIGHT)
  ) u_retry (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (retry_push),
    .push_data (retry_push_id),
    .pop       (read_pending),
    .head      (retry_head_id),
    .empty     (retry_empty)
  );

  // The request is registered to keep the head's partition and credit
  // lookup off the read port's arbitration. It stays true in the next cycle
  // because the head does not move and no other request takes a hash credit
  // while a retry waits.
  logic retry_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      retry_ready  <= 1'b0;
    end else begin
      read_pending <= retry_read_grant;
      retry_ready  <= !retry_empty && !read_pending && !retry_read_grant && credit_available[retry_part];
    end
  end

  assign retry_read_request = retry_ready;

  ready_retry_has_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    retry_ready |-> !retry_empty && !read_pending && credit_available[retry_part]);

  // Credits of the partitions' hash queues
  for (genvar part = 0; part < PARTS; part++) begin : g_credit
    emt_credit_counter #(
      .CREDITS (QUEUE_DEPTH)
    ) u_credit (
      .clk          (clk),
      .rst_n        (rst_n),
      .credit_pulse (hreq_credit[part]),
      .take         (credit_take[part]),
      .available    (credit_available[part])
    );
  end

  // New lookups wait while any retry of the port waits. A new lookup that
  // finds the queue empty leaves straight from the CRC, and still passes
  // through the queue in the same cycle.
  logic        new_waiting;
  logic [28:0] new_next;

  assign new_waiting = !new_empty || new_push;
  assign new_next    = new_empty ? new_fields : new_head;
  assign new_launch  = retry_empty && !read_pending && new_waiting && credit_available[new_next[2:0]];
  assign new_pop     = new_launch;

  always_comb begin
    credit_take = '0;
    if (retry_read_grant)
      credit_take[retry_part] = 1'b1;
    else if (new_launch)
      credit_take[new_next[2:0]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_index <= '0;
    else if (new_launch)
      issue_index <= issue_index + 1'b1;
  end

  // Launch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hreq_valid  <= 1'b0;
      hreq_id     <= '0;
      hreq_part   <= '0;
      hreq_bucket <= '0;
      hreq_digest <= '0;
      hreq_mask   <= '0;
    end else begin
      hreq_valid <= read_pending || new_launch;
      if (read_pending) begin
        hreq_id     <= retry_head_id;
        hreq_part   <= retry_read_fields[2:0];
        hreq_bucket <= retry_read_fields[10:3];
        hreq_digest <= retry_read_fields[28:11];
        hreq_mask   <= retry_mask;
      end else if (new_launch) begin
        hreq_id     <= issue_index;
        hreq_part   <= new_next[2:0];
        hreq_bucket <= new_next[10:3];
        hreq_digest <= new_next[28:11];
        hreq_mask   <= '0;
      end
    end
  end

endmodule
