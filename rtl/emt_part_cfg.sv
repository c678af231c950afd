// Configuration slave of the partition.
// Register accesses complete in the cycle after capture. Slot accesses and
// entry writes and reads are handed to their bank as a pending request, and
// the access completes when the bank reports it done. Every access addressed
// to the partition gets exactly one cfg_rvalid pulse.
module emt_part_cfg
  import emt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [PART_W-1:0]     part_id,

  // Captured bus
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  output logic                  cfg_rvalid,
  output logic [CFG_DATA_W-1:0] cfg_rdata,

  // Hash bank
  output logic                  slot_req,
  output logic                  slot_write,
  output logic [10:0]           slot_index,
  output logic [31:0]           slot_wdata,
  input  logic                  slot_done,
  input  logic [31:0]           slot_rdata,

  // Key-store bank
  output logic                  entry_req,
  output logic                  entry_write,
  output logic [ENTRY_W-1:0]    entry_index,
  output logic [KEY_W-1:0]      stage_key,
  output logic [ACTION_W-1:0]   stage_action,
  output logic [15:0]           err_inject,
  input  logic                  entry_done,
  input  logic [KEY_W-1:0]      rb_key,
  input  logic [ACTION_W-1:0]   rb_action,
  input  logic [9:0]            rb_status,

  // Counter events
  input  logic                  hash_served,
  input  logic                  verify_served,
  input  logic                  verify_corrected,
  input  logic                  verify_uncorrectable,

  // BIST engine
  output logic                  bist_start_march,
  output logic                  bist_start_clear,
  output logic [5:0]            bist_inject,
  input  logic                  bist_busy,
  input  logic                  bist_march_done,
  input  logic                  bist_clear_done,
  input  logic [5:0]            bist_fail
);

  localparam logic [11:0] STAGE_KEY0    = 12'h800;
  localparam logic [11:0] STAGE_KEY1    = 12'h801;
  localparam logic [11:0] STAGE_KEY2    = 12'h802;
  localparam logic [11:0] STAGE_ACTION  = 12'h803;
  localparam logic [11:0] ENTRY_WRITE   = 12'h804;
  localparam logic [11:0] ENTRY_READ    = 12'h805;
  localparam logic [11:0] ERR_INJECT    = 12'h806;
  localparam logic [11:0] RB_KEY0       = 12'h808;
  localparam logic [11:0] RB_KEY1       = 12'h809;
  localparam logic [11:0] RB_KEY2       = 12'h80A;
  localparam logic [11:0] RB_ACTION     = 12'h80B;
  localparam logic [11:0] RB_STATUS     = 12'h80C;
  localparam logic [11:0] PCONTROL      = 12'h810;
  localparam logic [11:0] PSTATUS       = 12'h811;
  localparam logic [11:0] PBIST_INJECT  = 12'h812;
  localparam logic [11:0] CNT_HASH      = 12'h818;
  localparam logic [11:0] CNT_VERIFY    = 12'h819;
  localparam logic [11:0] CNT_CORRECTED = 12'h81A;
  localparam logic [11:0] CNT_UNCORR    = 12'h81B;

  // Address decode
  logic        access;
  logic [11:0] offset;
  logic        slot_access;
  logic        entry_access;
  logic        reg_access;
  logic        reg_write;

  assign access       = cfg_valid && cfg_addr[15] && (cfg_addr[14:12] == part_id);
  assign offset       = cfg_addr[11:0];
  assign slot_access  = access && !offset[11];
  assign entry_access = access && cfg_write && (offset == ENTRY_WRITE || offset == ENTRY_READ);
  assign reg_access   = access && !slot_access && !entry_access;
  assign reg_write    = reg_access && cfg_write;

  // Bank requests, held until the bank is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_req  <= 1'b0;
      entry_req <= 1'b0;
    end else begin
      if (slot_access)
        slot_req <= 1'b1;
      else if (slot_done)
        slot_req <= 1'b0;
      if (entry_access)
        entry_req <= 1'b1;
      else if (entry_done)
        entry_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_access) begin
      slot_write <= cfg_write;
      slot_index <= offset[10:0];
      slot_wdata <= cfg_wdata;
    end
    if (entry_access) begin
      entry_write <= (offset == ENTRY_WRITE);
      entry_index <= cfg_wdata[ENTRY_W-1:0];
    end
  end

  // Staging registers, which keep their values after ENTRY_WRITE. They are
  // clocked only to be written or reset.
  logic stage_clk;

  emt_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (reg_write || !rst_n),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      stage_key    <= '0;
      stage_action <= '0;
      err_inject   <= '0;
      bist_inject  <= '0;
    end else if (reg_write) begin
      case (offset)
        STAGE_KEY0:   stage_key[31:0]  <= cfg_wdata;
        STAGE_KEY1:   stage_key[63:32] <= cfg_wdata;
        STAGE_KEY2:   stage_key[95:64] <= cfg_wdata;
        STAGE_ACTION: stage_action     <= cfg_wdata[ACTION_W-1:0];
        ERR_INJECT:   err_inject       <= cfg_wdata[15:0];
        PBIST_INJECT: bist_inject      <= cfg_wdata[5:0];
        default: ;
      endcase
    end
  end

  // Commands, bit 0 first
  logic clearing_q;

  assign bist_start_march = reg_write && (offset == PCONTROL) && cfg_wdata[0];
  assign bist_start_clear = reg_write && (offset == PCONTROL) && !cfg_wdata[0] && cfg_wdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      clearing_q <= 1'b0;
    else if (!bist_busy && (bist_start_march || bist_start_clear))
      clearing_q <= bist_start_clear;
  end

  // Counters
  logic [31:0] count_hash;
  logic [31:0] count_verify;
  logic [31:0] count_corrected;
  logic [31:0] count_uncorrectable;

  emt_part_counter u_count_hash (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_pulse (hash_served),
    .count       (count_hash)
  );

  emt_part_counter u_count_verify (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_pulse (verify_served),
    .count       (count_verify)
  );

  emt_part_counter u_count_corrected (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_pulse (verify_corrected),
    .count       (count_corrected)
  );

  emt_part_counter u_count_uncorrectable (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_pulse (verify_uncorrectable),
    .count       (count_uncorrectable)
  );

  // Register reads
  logic [31:0] reg_rdata;
  logic [31:0] status;

  assign status = {22'd0, bist_busy && clearing_q, bist_clear_done, bist_fail,
                   bist_busy && !clearing_q, bist_march_done};

  always_comb begin
    case (offset)
      STAGE_KEY0:    reg_rdata = stage_key[31:0];
      STAGE_KEY1:    reg_rdata = stage_key[63:32];
      STAGE_KEY2:    reg_rdata = stage_key[95:64];
      STAGE_ACTION:  reg_rdata = {8'd0, stage_action};
      ERR_INJECT:    reg_rdata = {16'd0, err_inject};
      RB_KEY0:       reg_rdata = rb_key[31:0];
      RB_KEY1:       reg_rdata = rb_key[63:32];
      RB_KEY2:       reg_rdata = rb_key[95:64];
      RB_ACTION:     reg_rdata = {8'd0, rb_action};
      RB_STATUS:     reg_rdata = {22'd0, rb_status};
      PSTATUS:       reg_rdata = status;
      PBIST_INJECT:  reg_rdata = {26'd0, bist_inject};
      CNT_HASH:      reg_rdata = count_hash;
      CNT_VERIFY:    reg_rdata = count_verify;
      CNT_CORRECTED: reg_rdata = count_corrected;
      CNT_UNCORR:    reg_rdata = count_uncorrectable;
      default:       reg_rdata = 32'd0;
    endcase
  end

  // Completion, which drives the partition's pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= reg_access || (slot_req && slot_done) || (entry_req && entry_done);
      if (reg_access && !cfg_write)
        cfg_rdata <= reg_rdata;
      else if (slot_req && slot_done && !slot_write)
        cfg_rdata <= slot_rdata;
      else
        cfg_rdata <= '0;
    end
  end

endmodule
