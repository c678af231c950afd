// Hardened partition: one hash bank, one key-store bank and their BIST engine.
// Every input is captured in a register at the pins and every output leaves
// from a register, so each crossing to the top takes exactly one cycle. Requests
// are taken from the broadcast buses when they name this partition.
module emt_part
  import emt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [PART_W-1:0]     part_id,

  input  logic                  hreq0_valid,
  input  logic [ID_W-1:0]       hreq0_id,
  input  logic [PART_W-1:0]     hreq0_part,
  input  logic [BUCKET_W-1:0]   hreq0_bucket,
  input  logic [DIGEST_W-1:0]   hreq0_digest,
  input  logic [SLOTS-1:0]      hreq0_mask,
  output logic                  hreq0_credit,
  output logic                  hrsp0_valid,
  output logic [ID_W-1:0]       hrsp0_id,
  output logic                  hrsp0_hit,
  output logic [SLOT_W-1:0]     hrsp0_slot,
  output logic                  hrsp0_more,
  output logic [PTR_W-1:0]      hrsp0_ptr,
  input  logic                  hrsp0_credit,

  input  logic                  hreq1_valid,
  input  logic [ID_W-1:0]       hreq1_id,
  input  logic [PART_W-1:0]     hreq1_part,
  input  logic [BUCKET_W-1:0]   hreq1_bucket,
  input  logic [DIGEST_W-1:0]   hreq1_digest,
  input  logic [SLOTS-1:0]      hreq1_mask,
  output logic                  hreq1_credit,
  output logic                  hrsp1_valid,
  output logic [ID_W-1:0]       hrsp1_id,
  output logic                  hrsp1_hit,
  output logic [SLOT_W-1:0]     hrsp1_slot,
  output logic                  hrsp1_more,
  output logic [PTR_W-1:0]      hrsp1_ptr,
  input  logic                  hrsp1_credit,

  input  logic                  vreq0_valid,
  input  logic [ID_W-1:0]       vreq0_id,
  input  logic [PTR_W-1:0]      vreq0_ptr,
  input  logic [KEY_W-1:0]      vreq0_key,
  output logic                  vreq0_credit,
  output logic                  vrsp0_valid,
  output logic [ID_W-1:0]       vrsp0_id,
  output logic                  vrsp0_hit,
  output logic                  vrsp0_error,
  output logic [ACTION_W-1:0]   vrsp0_action,
  input  logic                  vrsp0_credit,

  input  logic                  vreq1_valid,
  input  logic [ID_W-1:0]       vreq1_id,
  input  logic [PTR_W-1:0]      vreq1_ptr,
  input  logic [KEY_W-1:0]      vreq1_key,
  output logic                  vreq1_credit,
  output logic                  vrsp1_valid,
  output logic [ID_W-1:0]       vrsp1_id,
  output logic                  vrsp1_hit,
  output logic                  vrsp1_error,
  output logic [ACTION_W-1:0]   vrsp1_action,
  input  logic                  vrsp1_credit,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  output logic                  cfg_rvalid,
  output logic [CFG_DATA_W-1:0] cfg_rdata,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_CHAINS-1:0] scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Reset, registered once more and fanned out
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Capture registers
  logic [PORTS-1:0]      hreq_valid_q;
  logic [ID_W-1:0]       hreq_id_q     [PORTS];
  logic [PART_W-1:0]     hreq_part_q   [PORTS];
  logic [BUCKET_W-1:0]   hreq_bucket_q [PORTS];
  logic [DIGEST_W-1:0]   hreq_digest_q [PORTS];
  logic [SLOTS-1:0]      hreq_mask_q   [PORTS];
  logic [PORTS-1:0]      hrsp_credit_q;
  logic [PORTS-1:0]      vreq_valid_q;
  logic [ID_W-1:0]       vreq_id_q     [PORTS];
  logic [PTR_W-1:0]      vreq_ptr_q    [PORTS];
  logic [KEY_W-1:0]      vreq_key_q    [PORTS];
  logic [PORTS-1:0]      vrsp_credit_q;
  logic [PART_W-1:0]     part_id_q;
  logic                  cfg_valid_q;
  logic                  cfg_write_q;
  logic [CFG_ADDR_W-1:0] cfg_addr_q;
  logic [CFG_DATA_W-1:0] cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hreq_valid_q  <= '0;
      hrsp_credit_q <= '0;
      vreq_valid_q  <= '0;
      vrsp_credit_q <= '0;
      cfg_valid_q   <= 1'b0;
    end else begin
      hreq_valid_q  <= {hreq1_valid, hreq0_valid};
      hrsp_credit_q <= {hrsp1_credit, hrsp0_credit};
      vreq_valid_q  <= {vreq1_valid, vreq0_valid};
      vrsp_credit_q <= {vrsp1_credit, vrsp0_credit};
      cfg_valid_q   <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_id_q        <= part_id;
    hreq_id_q[0]     <= hreq0_id;
    hreq_part_q[0]   <= hreq0_part;
    hreq_bucket_q[0] <= hreq0_bucket;
    hreq_digest_q[0] <= hreq0_digest;
    hreq_mask_q[0]   <= hreq0_mask;
    hreq_id_q[1]     <= hreq1_id;
    hreq_part_q[1]   <= hreq1_part;
    hreq_bucket_q[1] <= hreq1_bucket;
    hreq_digest_q[1] <= hreq1_digest;
    hreq_mask_q[1]   <= hreq1_mask;
    vreq_id_q[0]     <= vreq0_id;
    vreq_ptr_q[0]    <= vreq0_ptr;
    vreq_key_q[0]    <= vreq0_key;
    vreq_id_q[1]     <= vreq1_id;
    vreq_ptr_q[1]    <= vreq1_ptr;
    vreq_key_q[1]    <= vreq1_key;
    cfg_write_q      <= cfg_write;
    cfg_addr_q       <= cfg_addr;
    cfg_wdata_q      <= cfg_wdata;
  end

  // Requests for this partition
  logic [PORTS-1:0]   hash_push;
  logic [PORTS-1:0]   verify_push;
  logic [ENTRY_W-1:0] verify_entry [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_select
    assign hash_push[p]    = hreq_valid_q[p] && (hreq_part_q[p] == part_id_q);
    assign verify_push[p]  = vreq_valid_q[p] && (vreq_ptr_q[p][PTR_W-1 -: PART_W] == part_id_q);
    assign verify_entry[p] = vreq_ptr_q[p][ENTRY_W-1:0];
  end

  // BIST engine over memories 0-1 (hash) and 2-5 (key store)
  logic               bist_start_march;
  logic               bist_start_clear;
  logic [5:0]         bist_inject;
  logic               bist_busy;
  logic               bist_march_done;
  logic               bist_clear_done;
  logic [5:0]         bist_fail;
  logic               bist_active;
  logic               bist_ce;
  logic               bist_we;
  logic [7:0]         bist_addr;
  logic [ROW_W-1:0]   bist_wdata;
  logic [2*ROW_W-1:0] hash_rdata;
  logic [4*ROW_W-1:0] key_rdata;
  logic               hold;

  emt_bist_march #(
    .COUNT  (6),
    .DEPTH  (256),
    .ADDR_W (8),
    .WIDTH  (ROW_W)
  ) u_bist (
    .clk         (clk),
    .rst_n       (reset_n),
    .start_march (bist_start_march),
    .start_clear (bist_start_clear),
    .inject      (bist_inject),
    .busy        (bist_busy),
    .march_done  (bist_march_done),
    .clear_done  (bist_clear_done),
    .fail        (bist_fail),
    .mem_active  (bist_active),
    .mem_ce      (bist_ce),
    .mem_we      (bist_we),
    .mem_addr    (bist_addr),
    .mem_wdata   (bist_wdata),
    .mem_rdata   ({key_rdata, hash_rdata})
  );

  // A lookup granted in the cycle of a start still reads before the engine
  // takes the SRAMs, two edges later, so the start pulse need not hold the banks.
  assign hold = bist_busy;

  // Configuration slave
  logic                slot_req;
  logic                slot_write;
  logic [10:0]         slot_index;
  logic [31:0]         slot_wdata;
  logic                slot_done;
  logic [31:0]         slot_rdata;
  logic                entry_req;
  logic                entry_write;
  logic [ENTRY_W-1:0]  entry_index;
  logic [KEY_W-1:0]    stage_key;
  logic [ACTION_W-1:0] stage_action;
  logic [15:0]         err_inject;
  logic                entry_done;
  logic [KEY_W-1:0]    rb_key;
  logic [ACTION_W-1:0] rb_action;
  logic [9:0]          rb_status;
  logic                verify_served;
  logic                verify_corrected;
  logic                verify_uncorrectable;
  logic [PORTS-1:0]    hash_rsp_valid;
  logic [PORTS-1:0]    verify_rsp_valid;

  emt_part_cfg u_cfg (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .part_id              (part_id_q),
    .cfg_valid            (cfg_valid_q),
    .cfg_write            (cfg_write_q),
    .cfg_addr             (cfg_addr_q),
    .cfg_wdata            (cfg_wdata_q),
    .cfg_rvalid           (cfg_rvalid),
    .cfg_rdata            (cfg_rdata),
    .slot_req             (slot_req),
    .slot_write           (slot_write),
    .slot_index           (slot_index),
    .slot_wdata           (slot_wdata),
    .slot_done            (slot_done),
    .slot_rdata           (slot_rdata),
    .entry_req            (entry_req),
    .entry_write          (entry_write),
    .entry_index          (entry_index),
    .stage_key            (stage_key),
    .stage_action         (stage_action),
    .err_inject           (err_inject),
    .entry_done           (entry_done),
    .rb_key               (rb_key),
    .rb_action            (rb_action),
    .rb_status            (rb_status),
    .hash_served          (hash_rsp_valid != '0),
    .verify_served        (verify_served),
    .verify_corrected     (verify_corrected),
    .verify_uncorrectable (verify_uncorrectable),
    .bist_start_march     (bist_start_march),
    .bist_start_clear     (bist_start_clear),
    .bist_inject          (bist_inject),
    .bist_busy            (bist_busy),
    .bist_march_done      (bist_march_done),
    .bist_clear_done      (bist_clear_done),
    .bist_fail            (bist_fail)
  );

  // Hash bank
  logic [PORTS-1:0]  hash_freed;
  logic [ID_W-1:0]   hash_rsp_id   [PORTS];
  logic [PORTS-1:0]  hash_rsp_hit;
  logic [SLOT_W-1:0] hash_rsp_slot [PORTS];
  logic [PORTS-1:0]  hash_rsp_more;
  logic [PTR_W-1:0]  hash_rsp_ptr  [PORTS];

  emt_hash_bank u_hash (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .hold        (hold),
    .req_valid   (hash_push),
    .req_id      (hreq_id_q),
    .req_bucket  (hreq_bucket_q),
    .req_digest  (hreq_digest_q),
    .req_mask    (hreq_mask_q),
    .req_freed   (hash_freed),
    .rsp_valid   (hash_rsp_valid),
    .rsp_id      (hash_rsp_id),
    .rsp_hit     (hash_rsp_hit),
    .rsp_slot    (hash_rsp_slot),
    .rsp_more    (hash_rsp_more),
    .rsp_ptr     (hash_rsp_ptr),
    .rsp_credit  (hrsp_credit_q),
    .slot_req    (slot_req),
    .slot_write  (slot_write),
    .slot_index  (slot_index),
    .slot_wdata  (slot_wdata),
    .slot_done   (slot_done),
    .slot_rdata  (slot_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .mem_rdata   (hash_rdata)
  );

  // Key-store bank
  logic [PORTS-1:0]    verify_freed;
  logic [ID_W-1:0]     verify_rsp_id     [PORTS];
  logic [PORTS-1:0]    verify_rsp_hit;
  logic [PORTS-1:0]    verify_rsp_error;
  logic [ACTION_W-1:0] verify_rsp_action [PORTS];

  emt_key_bank u_key (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .hold                 (hold),
    .req_valid            (verify_push),
    .req_id               (vreq_id_q),
    .req_entry            (verify_entry),
    .req_key              (vreq_key_q),
    .req_freed            (verify_freed),
    .rsp_valid            (verify_rsp_valid),
    .rsp_id               (verify_rsp_id),
    .rsp_hit              (verify_rsp_hit),
    .rsp_error            (verify_rsp_error),
    .rsp_action           (verify_rsp_action),
    .rsp_credit           (vrsp_credit_q),
    .entry_req            (entry_req),
    .entry_write          (entry_write),
    .entry_index          (entry_index),
    .stage_key            (stage_key),
    .stage_action         (stage_action),
    .err_inject           (err_inject),
    .entry_done           (entry_done),
    .rb_key               (rb_key),
    .rb_action            (rb_action),
    .rb_status            (rb_status),
    .verify_served        (verify_served),
    .verify_corrected     (verify_corrected),
    .verify_uncorrectable (verify_uncorrectable),
    .bist_active          (bist_active),
    .bist_ce              (bist_ce),
    .bist_we              (bist_we),
    .bist_addr            (bist_addr),
    .bist_wdata           (bist_wdata),
    .mem_rdata            (key_rdata)
  );

  // Launch registers for the queue credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hreq0_credit <= 1'b0;
      hreq1_credit <= 1'b0;
      vreq0_credit <= 1'b0;
      vreq1_credit <= 1'b0;
    end else begin
      hreq0_credit <= hash_freed[0];
      hreq1_credit <= hash_freed[1];
      vreq0_credit <= verify_freed[0];
      vreq1_credit <= verify_freed[1];
    end
  end

  // Outputs
  assign hrsp0_valid  = hash_rsp_valid[0];
  assign hrsp0_id     = hash_rsp_id[0];
  assign hrsp0_hit    = hash_rsp_hit[0];
  assign hrsp0_slot   = hash_rsp_slot[0];
  assign hrsp0_more   = hash_rsp_more[0];
  assign hrsp0_ptr    = hash_rsp_ptr[0];
  assign hrsp1_valid  = hash_rsp_valid[1];
  assign hrsp1_id     = hash_rsp_id[1];
  assign hrsp1_hit    = hash_rsp_hit[1];
  assign hrsp1_slot   = hash_rsp_slot[1];
  assign hrsp1_more   = hash_rsp_more[1];
  assign hrsp1_ptr    = hash_rsp_ptr[1];
  assign vrsp0_valid  = verify_rsp_valid[0];
  assign vrsp0_id     = verify_rsp_id[0];
  assign vrsp0_hit    = verify_rsp_hit[0];
  assign vrsp0_error  = verify_rsp_error[0];
  assign vrsp0_action = verify_rsp_action[0];
  assign vrsp1_valid  = verify_rsp_valid[1];
  assign vrsp1_id     = verify_rsp_id[1];
  assign vrsp1_hit    = verify_rsp_hit[1];
  assign vrsp1_error  = verify_rsp_error[1];
  assign vrsp1_action = verify_rsp_action[1];

endmodule
