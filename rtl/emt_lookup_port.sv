// One lookup port. An accepted key gets the next in-flight index and is
// written to the key files, its CRC-32C chooses partition, bucket and digest,
// and its hash and verify trips cross to the partitions on the port's two
// buses. Results leave in allocation order from the in-flight store.
module emt_lookup_port
  import emt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ports_block,

  input  logic                    lkp_valid,
  output logic                    lkp_ready,
  input  logic [KEY_W-1:0]        lkp_key,
  input  logic [TAG_W-1:0]        lkp_tag,
  output logic                    res_valid,
  output logic [TAG_W-1:0]        res_tag,
  output logic                    res_hit,
  output logic                    res_error,
  output logic [ACTION_W-1:0]     res_action,

  output logic                    hreq_valid,
  output logic [ID_W-1:0]         hreq_id,
  output logic [PART_W-1:0]       hreq_part,
  output logic [BUCKET_W-1:0]     hreq_bucket,
  output logic [DIGEST_W-1:0]     hreq_digest,
  output logic [SLOTS-1:0]        hreq_mask,
  input  logic [PARTS-1:0]        hreq_credit,
  input  logic [PARTS-1:0]        hrsp_valid,
  input  logic [PARTS*ID_W-1:0]   hrsp_id,
  input  logic [PARTS-1:0]        hrsp_hit,
  input  logic [PARTS*SLOT_W-1:0] hrsp_slot,
  input  logic [PARTS-1:0]        hrsp_more,
  input  logic [PARTS*PTR_W-1:0]  hrsp_ptr,
  output logic [PARTS-1:0]        hrsp_credit,

  output logic                    vreq_valid,
  output logic [ID_W-1:0]         vreq_id,
  output logic [PTR_W-1:0]        vreq_ptr,
  output logic [KEY_W-1:0]        vreq_key,
  input  logic [PARTS-1:0]        vreq_credit,
  input  logic [PARTS-1:0]        vrsp_valid,
  input  logic [PARTS*ID_W-1:0]   vrsp_id,
  input  logic [PARTS-1:0]        vrsp_hit,
  input  logic [PARTS-1:0]        vrsp_error,
  input  logic [PARTS*ACTION_W-1:0] vrsp_action,
  output logic [PARTS-1:0]        vrsp_credit,

  input  logic                    fence_start,
  output logic                    fence_pending,
  output logic                    port_idle,
  output logic                    stat_accept,
  output logic                    stat_hit,
  output logic                    stat_error,

  input  logic                    rf_bist_active,
  input  logic                    rf_bist_ce,
  input  logic                    rf_bist_we,
  input  logic [5:0]              rf_bist_addr,
  input  logic [63:0]             rf_bist_wdata,
  output logic [191:0]            rf_bist_rdata
);

  localparam int NEW_DEPTH = 4;
  localparam int NEW_COUNT_W = $clog2(NEW_DEPTH + 1);
  localparam int HASH_RSP_W = ID_W + 1 + SLOT_W + 1 + PTR_W;
  localparam int VERIFY_RSP_W = ID_W + 1 + 1 + ACTION_W;

  // Accept
  logic                   accept;
  logic [ID_W-1:0]        alloc_index;
  logic                   inflight_room;
  logic [NEW_COUNT_W-1:0] new_pending;
  logic [NEW_COUNT_W-1:0] new_kept;
  logic                   new_room;
  logic                   new_pop;

  // The accept arrives late from the pins, so it only picks between two
  // counts worked out ahead of it.
  assign accept   = lkp_valid && lkp_ready;
  assign new_kept = new_pending - NEW_COUNT_W'(new_pop);
  assign new_room = accept ? int'(new_kept) < NEW_DEPTH - 1 : int'(new_kept) < NEW_DEPTH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_ready   <= 1'b0;
      alloc_index <= '0;
      new_pending <= '0;
    end else begin
      lkp_ready   <= !ports_block && inflight_room && new_room;
      new_pending <= accept ? new_kept + 1'b1 : new_kept;
      if (accept)
        alloc_index <= alloc_index + 1'b1;
    end
  end

  // Input register
  logic               in_valid;
  logic [KEY_W-1:0]   in_key;
  logic [TAG_W-1:0]   in_tag;
  logic [ID_W-1:0]    in_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        in_crc;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= accept;
  end

  // Loaded every cycle to keep the accept's fanout small
  always_ff @(posedge clk) begin
    in_key   <= lkp_key;
    in_tag   <= lkp_tag;
    in_index <= alloc_index;
  end

  assign stat_accept = in_valid;

  emt_crc32c u_crc (
    .data (in_key),
    .crc  (in_crc)
  );

  // Key files, both written from the input register a cycle after accept.
  // The key comes late from the pins and the file needs 50 ps of hold, so
  // its write is taken from a register. A key is first read at verify, after
  // the hash trip, long after the write has landed.
  logic              key_low_re;
  logic              key_high_re;
  logic [ID_W-1:0]   key_raddr;
  logic [63:0]       key_low_rdata;
  logic [63:0]       key_high_rdata;
  logic              result_we;
  logic [ID_W-1:0]   result_waddr;
  logic [63:0]       result_wdata;
  logic              result_re;
  logic [ID_W-1:0]   result_raddr;
  logic [63:0]       result_rdata;

  emt_rf_64x64 u_key_low (
    .clk         (clk),
    .we          (in_valid),
    .waddr       (in_index),
    .wdata       (in_key[63:0]),
    .re          (key_low_re),
    .raddr       (key_raddr),
    .rdata       (key_low_rdata),
    .bist_active (rf_bist_active),
    .bist_ce     (rf_bist_ce),
    .bist_we     (rf_bist_we),
    .bist_addr   (rf_bist_addr),
    .bist_wdata  (rf_bist_wdata)
  );

  emt_rf_64x64 u_key_high (
    .clk         (clk),
    .we          (in_valid),
    .waddr       (in_index),
    .wdata       ({3'b000, in_crc[28:0], in_key[95:64]}),
    .re          (key_high_re),
    .raddr       (key_raddr),
    .rdata       (key_high_rdata),
    .bist_active (rf_bist_active),
    .bist_ce     (rf_bist_ce),
    .bist_we     (rf_bist_we),
    .bist_addr   (rf_bist_addr),
    .bist_wdata  (rf_bist_wdata)
  );

  emt_rf_64x64 u_result (
    .clk         (clk),
    .we          (result_we),
    .waddr       (result_waddr),
    .wdata       (result_wdata),
    .re          (result_re),
    .raddr       (result_raddr),
    .rdata       (result_rdata),
    .bist_active (rf_bist_active),
    .bist_ce     (rf_bist_ce),
    .bist_we     (rf_bist_we),
    .bist_addr   (rf_bist_addr),
    .bist_wdata  (rf_bist_wdata)
  );

  assign rf_bist_rdata = {result_rdata, key_high_rdata, key_low_rdata};

  // No key read of an entry from its accept until its write has landed, and
  // no BIST while a key write waits in the input register
  key_written_before_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (key_low_re || key_high_re) |->
      !(accept && key_raddr == alloc_index) && !(in_valid && key_raddr == in_index));
  key_write_before_bist: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_valid |-> !rf_bist_active);

  // Hash trip
  logic              retry_push;
  logic [ID_W-1:0]   retry_push_id;
  logic [ID_W-1:0]   retry_head_id;
  logic [PART_W-1:0] retry_part;
  logic [SLOTS-1:0]  retry_mask;
  logic              retry_read_request;
  logic              retry_read_grant;

  emt_hash_issue #(
    .NEW_DEPTH (NEW_DEPTH)
  ) u_hash_issue (
    .clk                (clk),
    .rst_n              (rst_n),
    .new_push           (in_valid),
    .new_fields         (in_crc[28:0]),
    .new_pop            (new_pop),
    .retry_push         (retry_push),
    .retry_push_id      (retry_push_id),
    .retry_head_id      (retry_head_id),
    .retry_part         (retry_part),
    .retry_mask         (retry_mask),
    .retry_read_request (retry_read_request),
    .retry_read_grant   (retry_read_grant),
    .retry_read_fields  (key_high_rdata[60:32]),
    .hreq_valid         (hreq_valid),
    .hreq_id            (hreq_id),
    .hreq_part          (hreq_part),
    .hreq_bucket        (hreq_bucket),
    .hreq_digest        (hreq_digest),
    .hreq_mask          (hreq_mask),
    .hreq_credit        (hreq_credit)
  );

  // Hash responses
  logic [PARTS*HASH_RSP_W-1:0] hash_rsp_data;
  logic                        hash_take_enable;
  logic                        hash_take;
  logic [HASH_RSP_W-1:0]       hash_take_data;
  logic [ID_W-1:0]             hash_id;
  logic                        hash_hit;
  logic [SLOT_W-1:0]           hash_slot;
  logic                        hash_more;
  logic [PTR_W-1:0]            hash_ptr;

  for (genvar part = 0; part < PARTS; part++) begin : g_hash_rsp
    assign hash_rsp_data[part*HASH_RSP_W +: HASH_RSP_W] = {
      hrsp_id[part*ID_W +: ID_W],
      hrsp_hit[part],
      hrsp_slot[part*SLOT_W +: SLOT_W],
      hrsp_more[part],
      hrsp_ptr[part*PTR_W +: PTR_W]
    };
  end

  emt_resp_sink #(
    .PARTS (PARTS),
    .SLOTS (RESP_CREDITS),
    .WIDTH (HASH_RSP_W)
  ) u_hash_sink (
    .clk         (clk),
    .rst_n       (rst_n),
    .rsp_valid   (hrsp_valid),
    .rsp_data    (hash_rsp_data),
    .rsp_credit  (hrsp_credit),
    .take_enable (hash_take_enable),
    .take_valid  (hash_take),
    .take_data   (hash_take_data)
  );

  assign {hash_id, hash_hit, hash_slot, hash_more, hash_ptr} = hash_take_data;

  // Verify trip
  emt_verify_issue u_verify_issue (
    .clk                (clk),
    .rst_n              (rst_n),
    .hash_take          (hash_take && hash_hit),
    .hash_id            (hash_id),
    .hash_ptr           (hash_ptr),
    .hash_take_enable   (hash_take_enable),
    .retry_read_request (retry_read_request),
    .retry_read_id      (retry_head_id),
    .retry_read_grant   (retry_read_grant),
    .key_low_re         (key_low_re),
    .key_high_re        (key_high_re),
    .key_raddr          (key_raddr),
    .key_low_rdata      (key_low_rdata),
    .key_high_rdata     (key_high_rdata[31:0]),
    .vreq_valid         (vreq_valid),
    .vreq_id            (vreq_id),
    .vreq_ptr           (vreq_ptr),
    .vreq_key           (vreq_key),
    .vreq_credit        (vreq_credit)
  );

  // Verify responses
  logic [PARTS*VERIFY_RSP_W-1:0] verify_rsp_data;
  logic                          verify_take;
  logic [VERIFY_RSP_W-1:0]       verify_take_data;
  logic [ID_W-1:0]               verify_id;
  logic                          verify_hit;
  logic                          verify_error;
  logic [ACTION_W-1:0]           verify_action;

  for (genvar part = 0; part < PARTS; part++) begin : g_verify_rsp
    assign verify_rsp_data[part*VERIFY_RSP_W +: VERIFY_RSP_W] = {
      vrsp_id[part*ID_W +: ID_W],
      vrsp_hit[part],
      vrsp_error[part],
      vrsp_action[part*ACTION_W +: ACTION_W]
    };
  end

  emt_resp_sink #(
    .PARTS (PARTS),
    .SLOTS (RESP_CREDITS),
    .WIDTH (VERIFY_RSP_W)
  ) u_verify_sink (
    .clk         (clk),
    .rst_n       (rst_n),
    .rsp_valid   (vrsp_valid),
    .rsp_data    (verify_rsp_data),
    .rsp_credit  (vrsp_credit),
    .take_enable (1'b1),
    .take_valid  (verify_take),
    .take_data   (verify_take_data)
  );

  assign {verify_id, verify_hit, verify_error, verify_action} = verify_take_data;

  assign result_we    = verify_take && verify_hit;
  assign result_waddr = verify_id;
  assign result_wdata = {{(64 - ACTION_W){1'b0}}, verify_action};

  // In-flight entries and retire
  emt_inflight u_inflight (
    .clk           (clk),
    .rst_n         (rst_n),
    .accept        (accept),
    .room          (inflight_room),
    .lkp_ready     (lkp_ready),
    .init_valid    (in_valid),
    .init_index    (in_index),
    .init_tag      (in_tag),
    .init_part     (in_crc[2:0]),
    .hash_take     (hash_take),
    .hash_id       (hash_id),
    .hash_hit      (hash_hit),
    .hash_slot     (hash_slot),
    .hash_more     (hash_more),
    .verify_take   (verify_take),
    .verify_id     (verify_id),
    .verify_hit    (verify_hit),
    .verify_error  (verify_error),
    .retry_push    (retry_push),
    .retry_push_id (retry_push_id),
    .retry_head_id (retry_head_id),
    .retry_part    (retry_part),
    .retry_mask    (retry_mask),
    .result_re     (result_re),
    .result_raddr  (result_raddr),
    .result_action (result_rdata[ACTION_W-1:0]),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_hit       (res_hit),
    .res_error     (res_error),
    .res_action    (res_action),
    .fence_start   (fence_start),
    .fence_pending (fence_pending),
    .port_idle     (port_idle)
  );

  assign stat_hit   = res_valid && res_hit;
  assign stat_error = res_valid && res_error;

endmodule
