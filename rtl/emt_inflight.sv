// In-flight entries of one port and in-order retire. Each entry keeps its
// tag, its verify progress and its result flags in flops, and the oldest
// entry leaves through the result file once it is done.
module emt_inflight
  import emt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                accept,
  output logic                room,
  input  logic                lkp_ready,

  input  logic                init_valid,
  input  logic [ID_W-1:0]     init_index,
  input  logic [TAG_W-1:0]    init_tag,
  input  logic [PART_W-1:0]   init_part,

  input  logic                hash_take,
  input  logic [ID_W-1:0]     hash_id,
  input  logic                hash_hit,
  input  logic [SLOT_W-1:0]   hash_slot,
  input  logic                hash_more,

  input  logic                verify_take,
  input  logic [ID_W-1:0]     verify_id,
  input  logic                verify_hit,
  input  logic                verify_error,

  output logic                retry_push,
  output logic [ID_W-1:0]     retry_push_id,
  input  logic [ID_W-1:0]     retry_head_id,
  output logic [PART_W-1:0]   retry_part,
  output logic [SLOTS-1:0]    retry_mask,

  output logic                result_re,
  output logic [ID_W-1:0]     result_raddr,
  input  logic [ACTION_W-1:0] result_action,

  output logic                res_valid,
  output logic [TAG_W-1:0]    res_tag,
  output logic                res_hit,
  output logic                res_error,
  output logic [ACTION_W-1:0] res_action,

  input  logic                fence_start,
  output logic                fence_pending,
  output logic                port_idle
);

  localparam int COUNT_W = $clog2(INFLIGHT + 1);

  logic [TAG_W-1:0]  tag   [INFLIGHT];
  logic [PART_W-1:0] part  [INFLIGHT];
  logic [SLOTS-1:0]  mask  [INFLIGHT];
  logic [SLOT_W-1:0] slot  [INFLIGHT];
  logic [INFLIGHT-1:0] more;
  logic [INFLIGHT-1:0] done;
  logic [INFLIGHT-1:0] hit;
  logic [INFLIGHT-1:0] error;

  logic [ID_W-1:0]    retire_index;
  logic               retire;

  // A free entry is never done, so the oldest entry retires once it is done
  assign retire = done[retire_index];

  always_ff @(posedge clk) begin
    if (!rst_n)
      retire_index <= '0;
    else if (retire)
      retire_index <= retire_index + 1'b1;
  end

  // Hash outcome, a cycle after the take
  logic              hash_done;
  logic              hash_found;
  logic [ID_W-1:0]   hash_found_id;
  logic [SLOT_W-1:0] hash_found_slot;
  logic              hash_found_more;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_done  <= 1'b0;
      hash_found <= 1'b0;
    end else begin
      hash_done  <= hash_take && !hash_hit;
      hash_found <= hash_take && hash_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (hash_take) begin
      hash_found_id   <= hash_id;
      hash_found_slot <= hash_slot;
      hash_found_more <= hash_more;
    end
  end

  // Verify outcome. A hit completes at once, and a miss is sorted into
  // retry or completion a cycle later.
  logic            verify_missed;
  logic [ID_W-1:0] verify_missed_id;
  logic            verify_retry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      verify_missed <= 1'b0;
    else
      verify_missed <= verify_take && !verify_hit;
  end

  always_ff @(posedge clk) begin
    if (verify_take)
      verify_missed_id <= verify_id;
  end

  assign verify_retry  = verify_missed && more[verify_missed_id];
  assign retry_push    = verify_retry;
  assign retry_push_id = verify_missed_id;
  assign retry_part    = part[retry_head_id];
  assign retry_mask    = mask[retry_head_id];

  // Entry flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      if (hash_done)
        done[hash_found_id] <= 1'b1;
      if (verify_take && verify_hit)
        done[verify_id] <= 1'b1;
      if (verify_missed && !verify_retry)
        done[verify_missed_id] <= 1'b1;
      if (retire)
        done[retire_index] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (init_valid) begin
      tag[init_index]   <= init_tag;
      part[init_index]  <= init_part;
      mask[init_index]  <= '0;
      hit[init_index]   <= 1'b0;
      error[init_index] <= 1'b0;
    end
    if (hash_found) begin
      slot[hash_found_id] <= hash_found_slot;
      more[hash_found_id] <= hash_found_more;
    end
    if (verify_take) begin
      if (verify_hit)
        hit[verify_id] <= 1'b1;
      if (verify_error)
        error[verify_id] <= 1'b1;
    end
    if (verify_retry)
      mask[verify_missed_id][slot[verify_missed_id]] <= 1'b1;
  end

  // Retire: read the action, then the output register
  logic               retire_valid;
  logic [TAG_W-1:0]   retire_tag;
  logic               retire_hit;
  logic               retire_error;

  assign result_re    = retire;
  assign result_raddr = retire_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
      res_valid    <= 1'b0;
      res_tag      <= '0;
      res_hit      <= 1'b0;
      res_error    <= 1'b0;
      res_action   <= '0;
    end else begin
      retire_valid <= retire;
      res_valid    <= retire_valid;
      if (retire_valid) begin
        res_tag    <= retire_tag;
        res_hit    <= retire_hit;
        res_error  <= retire_error;
        res_action <= retire_hit ? result_action : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      retire_tag   <= tag[retire_index];
      retire_hit   <= hit[retire_index];
      retire_error <= error[retire_index];
    end
  end

  // Lookups in flight, from accept to result. The accept arrives late from
  // the port, so it only picks between two counts worked out ahead of it.
  logic [COUNT_W-1:0] outstanding;
  logic [COUNT_W-1:0] outstanding_kept;
  logic [COUNT_W-1:0] outstanding_next;
  logic [COUNT_W-1:0] fence_left;

  assign outstanding_kept = outstanding - COUNT_W'(retire_valid);
  assign outstanding_next = accept ? outstanding_kept + 1'b1 : outstanding_kept;
  assign room = accept ? int'(outstanding_kept) < INFLIGHT - 1 : int'(outstanding_kept) < INFLIGHT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      fence_left  <= '0;
    end else begin
      outstanding <= outstanding_next;
      if (fence_start)
        fence_left <= outstanding_next;
      else if (retire_valid && fence_left != '0)
        fence_left <= fence_left - 1'b1;
    end
  end

  assign fence_pending = fence_left != '0;
  assign port_idle     = outstanding == '0 && !lkp_ready;

endmodule
