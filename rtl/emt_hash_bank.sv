// Hash bank: two request queues, the bucket SRAMs and the slot compare.
// Each cycle the bank starts one access: a pending slot access first, else a
// lookup from the port queues in turn, when that port holds a response credit.
// A lookup reads both SRAMs of the bucket. In the cycle after the read edge the
// eight slots are compared and the match vector is registered beside the
// SRAMs, and in the next cycle the lowest match goes to the response register.
// A slot write reads its SRAM row, merges the new slot and writes the row back.
module emt_hash_bank
  import emt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                hold,

  // Requests of both ports
  input  logic [PORTS-1:0]    req_valid,
  input  logic [ID_W-1:0]     req_id     [PORTS],
  input  logic [BUCKET_W-1:0] req_bucket [PORTS],
  input  logic [DIGEST_W-1:0] req_digest [PORTS],
  input  logic [SLOTS-1:0]    req_mask   [PORTS],
  output logic [PORTS-1:0]    req_freed,

  // Responses
  output logic [PORTS-1:0]    rsp_valid,
  output logic [ID_W-1:0]     rsp_id     [PORTS],
  output logic [PORTS-1:0]    rsp_hit,
  output logic [SLOT_W-1:0]   rsp_slot   [PORTS],
  output logic [PORTS-1:0]    rsp_more,
  output logic [PTR_W-1:0]    rsp_ptr    [PORTS],
  input  logic [PORTS-1:0]    rsp_credit,

  // Slot access
  input  logic                slot_req,
  input  logic                slot_write,
  input  logic [10:0]         slot_index,
  input  logic [31:0]         slot_wdata,
  output logic                slot_done,
  output logic [31:0]         slot_rdata,

  // BIST
  input  logic                bist_active,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic [ROW_W-1:0]    bist_wdata,
  output logic [2*ROW_W-1:0]  mem_rdata
);

  localparam int ENTRY_BITS  = ID_W + BUCKET_W + DIGEST_W + SLOTS;
  localparam int CREDIT_W    = $clog2(RESP_CREDITS + 1);

  // Queues
  logic [PORTS-1:0]      head_valid;
  logic [ENTRY_BITS-1:0] head_data [PORTS];
  logic [ID_W-1:0]       head_id     [PORTS];
  logic [BUCKET_W-1:0]   head_bucket [PORTS];
  logic [DIGEST_W-1:0]   head_digest [PORTS];
  logic [SLOTS-1:0]      head_mask   [PORTS];
  logic [PORTS-1:0]      grant;

  for (genvar p = 0; p < PORTS; p++) begin : g_queue
    emt_req_queue #(
      .WIDTH (ENTRY_BITS),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (req_valid[p]),
      .push_data  ({req_id[p], req_bucket[p], req_digest[p], req_mask[p]}),
      .head_valid (head_valid[p]),
      .head_data  (head_data[p]),
      .pop        (grant[p]),
      .freed      (req_freed[p])
    );

    assign {head_id[p], head_bucket[p], head_digest[p], head_mask[p]} = head_data[p];
  end

  // Response credits, taken when a lookup starts
  logic [CREDIT_W-1:0] credits [PORTS];
  logic [PORTS-1:0]    credit_ready;

  for (genvar p = 0; p < PORTS; p++) begin : g_credit
    assign credit_ready[p] = (credits[p] != '0) || rsp_credit[p];

    always_ff @(posedge clk) begin
      if (!rst_n)
        credits[p] <= CREDIT_W'(RESP_CREDITS);
      else if (rsp_credit[p] && !grant[p])
        credits[p] <= credits[p] + 1'b1;
      else if (!rsp_credit[p] && grant[p])
        credits[p] <= credits[p] - 1'b1;
    end
  end

  // Stage B: the SRAM read edge has passed
  logic                b_lookup_q;
  logic                b_port_q;
  logic [ID_W-1:0]     b_id_q;
  logic [DIGEST_W-1:0] b_digest_q;
  logic [SLOTS-1:0]    b_mask_q;
  logic                b_slot_q;
  logic                b_merge_q;

  // Slot access sequence
  logic slot_busy_q;
  logic slot_start;
  logic slot_merge;

  assign slot_start = slot_req && !slot_busy_q && !hold;
  assign slot_merge = b_merge_q;

  // Arbitration between the ports
  logic [PORTS-1:0] eligible;
  logic             last_port_q;
  logic             lookup_open;

  assign lookup_open = !hold && !slot_start && !slot_merge;
  assign eligible    = head_valid & credit_ready & {PORTS{lookup_open}};

  always_comb begin
    grant = '0;
    if (eligible[0] && eligible[1])
      grant[last_port_q ? 0 : 1] = 1'b1;
    else
      grant = eligible;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_port_q <= 1'b0;
    else if (grant != '0)
      last_port_q <= grant[1];
  end

  // Stage A: SRAM inputs and the request that goes with them
  logic                sel_port;
  logic [1:0]          a_ce_q;
  logic [1:0]          a_we_q;
  logic [7:0]          a_addr_q [2];
  logic [ROW_W-1:0]    a_wdata_q;
  logic                a_lookup_q;
  logic                a_port_q;
  logic [ID_W-1:0]     a_id_q;
  logic [DIGEST_W-1:0] a_digest_q;
  logic [SLOTS-1:0]    a_mask_q;
  logic                a_slot_q;
  logic [ROW_W-1:0]    merged_row;
  logic [ROW_W-1:0]    read_row [2];

  assign sel_port = grant[1];

  // The new slot goes in by constant selects. Yosys writes a variable
  // part-select as a select at a negative offset, which Verilator gets wrong,
  // so the design as Yosys reads it kept only writes to slots 0 and 4.
  always_comb begin
    merged_row = slot_index[2] ? read_row[1] : read_row[0];
    for (int s = 0; s < 4; s++) begin
      if (slot_index[1:0] == s[1:0])
        merged_row[32*s +: 32] = slot_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_ce_q     <= '0;
      a_we_q     <= '0;
      a_lookup_q <= 1'b0;
      a_slot_q   <= 1'b0;
    end else begin
      a_lookup_q <= grant != '0;
      a_slot_q   <= slot_start;
      if (slot_merge) begin
        a_ce_q <= slot_index[2] ? 2'b10 : 2'b01;
        a_we_q <= slot_index[2] ? 2'b10 : 2'b01;
      end else if (slot_start) begin
        a_ce_q <= slot_index[2] ? 2'b10 : 2'b01;
        a_we_q <= 2'b00;
      end else begin
        a_ce_q <= {2{grant != '0}};
        a_we_q <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++)
      a_addr_q[m] <= (slot_start || slot_merge) ? slot_index[10:3] : head_bucket[sel_port];
    if (slot_merge)
      a_wdata_q <= merged_row;
    a_port_q   <= sel_port;
    a_id_q     <= head_id[sel_port];
    a_digest_q <= head_digest[sel_port];
    a_mask_q   <= head_mask[sel_port];
  end

  // Bucket SRAMs, slots 0-3 and 4-7
  for (genvar m = 0; m < 2; m++) begin : g_sram
    emt_sram_256x128 u_sram (
      .clk         (clk),
      .ce          (a_ce_q[m]),
      .we          (a_we_q[m]),
      .addr        (a_addr_q[m]),
      .wdata       (a_wdata_q),
      .rdata       (read_row[m]),
      .bist_active (bist_active),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata)
    );
  end

  assign mem_rdata = {read_row[1], read_row[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_lookup_q <= 1'b0;
      b_slot_q   <= 1'b0;
      b_merge_q  <= 1'b0;
    end else begin
      b_lookup_q <= a_lookup_q;
      b_slot_q   <= a_slot_q;
      b_merge_q  <= a_slot_q && slot_write;
    end
  end

  always_ff @(posedge clk) begin
    b_port_q   <= a_port_q;
    b_id_q     <= a_id_q;
    b_digest_q <= a_digest_q;
    b_mask_q   <= a_mask_q;
  end

  // Slot compare, registered beside the SRAMs
  logic [31:0]      slot_word [SLOTS];
  logic [SLOTS-1:0] match;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_word[s] = read_row[s / 4][32 * (s % 4) +: 32];
    assign match[s] = slot_word[s][SLOT_VALID_BIT]
                   && (slot_word[s][SLOT_DIGEST_LSB +: DIGEST_W] == b_digest_q)
                   && !b_mask_q[s];
  end

  // Stage C: match vector and the pointers of all slots
  logic             c_lookup_q;
  logic             c_port_q;
  logic [ID_W-1:0]  c_id_q;
  logic [SLOTS-1:0] c_match_q;
  logic [PTR_W-1:0] c_ptr_q [SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n)
      c_lookup_q <= 1'b0;
    else
      c_lookup_q <= b_lookup_q;
  end

  always_ff @(posedge clk) begin
    if (b_lookup_q) begin
      c_port_q  <= b_port_q;
      c_id_q    <= b_id_q;
      c_match_q <= match;
      for (int s = 0; s < SLOTS; s++)
        c_ptr_q[s] <= slot_word[s][SLOT_PTR_LSB +: PTR_W];
    end
  end

  // Lowest matching slot
  logic              found;
  logic [SLOT_W-1:0] first;
  logic [PTR_W-1:0]  first_ptr;
  logic              more;

  always_comb begin
    first     = '0;
    first_ptr = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (c_match_q[s]) begin
        first     = SLOT_W'(s);
        first_ptr = c_ptr_q[s];
      end
    end
  end

  assign found = (c_match_q != '0);
  assign more  = ((c_match_q & (c_match_q - 1'b1)) != '0);

  // Response registers, which drive the partition's pins
  for (genvar p = 0; p < PORTS; p++) begin : g_rsp
    logic take;

    assign take = c_lookup_q && (c_port_q == p[0]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        rsp_valid[p] <= 1'b0;
      else
        rsp_valid[p] <= take;
    end

    always_ff @(posedge clk) begin
      if (take) begin
        rsp_id[p]   <= c_id_q;
        rsp_hit[p]  <= found;
        rsp_slot[p] <= first;
        rsp_more[p] <= more;
        rsp_ptr[p]  <= first_ptr;
      end
    end
  end

  // Slot read data and completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy_q <= 1'b0;
      slot_done   <= 1'b0;
    end else begin
      slot_done <= b_slot_q;
      if (slot_start)
        slot_busy_q <= 1'b1;
      else if (slot_done)
        slot_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_slot_q)
      slot_rdata <= slot_write ? 32'd0 : slot_word[slot_index[2:0]];
  end

endmodule
