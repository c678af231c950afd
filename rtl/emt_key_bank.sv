// Key-store bank: two request queues, four entry SRAMs, correction and compare.
// Each cycle the bank starts one access: a pending entry access first, else a
// verify from the port queues in turn, when that port holds a response
// credit. The selected SRAM's row is registered after the read, corrected and
// compared in the next cycle, and the outcome is registered once more before
// the response register. Entry writes encode the staged key and action into
// one whole row.
module emt_key_bank
  import emt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                hold,

  // Requests of both ports
  input  logic [PORTS-1:0]    req_valid,
  input  logic [ID_W-1:0]     req_id    [PORTS],
  input  logic [ENTRY_W-1:0]  req_entry [PORTS],
  input  logic [KEY_W-1:0]    req_key   [PORTS],
  output logic [PORTS-1:0]    req_freed,

  // Responses
  output logic [PORTS-1:0]    rsp_valid,
  output logic [ID_W-1:0]     rsp_id     [PORTS],
  output logic [PORTS-1:0]    rsp_hit,
  output logic [PORTS-1:0]    rsp_error,
  output logic [ACTION_W-1:0] rsp_action [PORTS],
  input  logic [PORTS-1:0]    rsp_credit,

  // Entry access
  input  logic                entry_req,
  input  logic                entry_write,
  input  logic [ENTRY_W-1:0]  entry_index,
  input  logic [KEY_W-1:0]    stage_key,
  input  logic [ACTION_W-1:0] stage_action,
  input  logic [15:0]         err_inject,
  output logic                entry_done,
  output logic [KEY_W-1:0]    rb_key,
  output logic [ACTION_W-1:0] rb_action,
  output logic [9:0]          rb_status,

  // Verify outcomes for the counters
  output logic                verify_served,
  output logic                verify_corrected,
  output logic                verify_uncorrectable,

  // BIST
  input  logic                bist_active,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic [ROW_W-1:0]    bist_wdata,
  output logic [4*ROW_W-1:0]  mem_rdata
);

  localparam int ENTRY_BITS = ID_W + ENTRY_W + KEY_W;
  localparam int CREDIT_W   = $clog2(RESP_CREDITS + 1);

  // Queues
  logic [PORTS-1:0]      head_valid;
  logic [ENTRY_BITS-1:0] head_data  [PORTS];
  logic [ID_W-1:0]       head_id    [PORTS];
  logic [ENTRY_W-1:0]    head_entry [PORTS];
  logic [KEY_W-1:0]      head_key   [PORTS];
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
      .push_data  ({req_id[p], req_entry[p], req_key[p]}),
      .head_valid (head_valid[p]),
      .head_data  (head_data[p]),
      .pop        (grant[p]),
      .freed      (req_freed[p])
    );

    assign {head_id[p], head_entry[p], head_key[p]} = head_data[p];
  end

  // Response credits, taken when a verify starts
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

  // Entry access sequence
  logic entry_busy_q;
  logic entry_start;

  assign entry_start = entry_req && !entry_busy_q && !hold;

  // Arbitration between the ports
  logic [PORTS-1:0] eligible;
  logic             last_port_q;

  assign eligible = head_valid & credit_ready & {PORTS{!hold && !entry_start}};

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

  // Row written by an entry write, with the injected errors
  logic [DATA_W-1:0]  stage_data;
  logic [CHECK_W-1:0] stage_check;
  logic [CHECK_W-1:0] encode_check;
  logic [ROW_W-1:0]   inject_mask;

  assign stage_data = {stage_action, stage_key};

  emt_secded_encode u_encode (
    .data  (stage_data),
    .check (encode_check)
  );

  // The check bits are registered once, off the write path. The staging
  // registers settle several cycles before an ENTRY_WRITE arrives, because
  // the top issues one configuration access at a time.
  always_ff @(posedge clk) begin
    stage_check <= encode_check;
  end

  staged_before_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (entry_start && entry_write) |-> ($stable(stage_key) && $stable(stage_action)));

  for (genvar k = 0; k < ROW_W; k++) begin : g_inject
    assign inject_mask[k] = (err_inject[7] && err_inject[6:0] == 7'(k))
                          ^ (err_inject[15] && err_inject[14:8] == 7'(k));
  end

  // Stage A: SRAM inputs and the request that goes with them
  logic                sel_port;
  logic [ENTRY_W-1:0]  sel_entry;
  logic [3:0]          sel_sram;
  logic [3:0]          a_ce_q;
  logic [3:0]          a_we_q;
  logic [7:0]          a_addr_q [4];
  logic [ROW_W-1:0]    a_wdata_q;
  logic                a_lookup_q;
  logic                a_read_q;
  logic                a_port_q;
  logic [ID_W-1:0]     a_id_q;
  logic [KEY_W-1:0]    a_key_q;

  assign sel_port  = grant[1];
  assign sel_entry = entry_start ? entry_index : head_entry[sel_port];
  assign sel_sram  = 4'b0001 << sel_entry[9:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_ce_q     <= '0;
      a_we_q     <= '0;
      a_lookup_q <= 1'b0;
      a_read_q   <= 1'b0;
    end else begin
      a_lookup_q <= grant != '0;
      a_read_q   <= entry_start && !entry_write;
      a_ce_q     <= (entry_start || grant != '0) ? sel_sram : 4'b0000;
      a_we_q     <= (entry_start && entry_write) ? sel_sram : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++)
      a_addr_q[m] <= sel_entry[7:0];
    a_wdata_q <= {stage_check, stage_data} ^ inject_mask;
    a_port_q <= sel_port;
    a_id_q   <= head_id[sel_port];
    a_key_q  <= head_key[sel_port];
  end

  // Entry SRAMs, selected by entry bits 9:8
  logic [ROW_W-1:0] read_row [4];

  for (genvar m = 0; m < 4; m++) begin : g_sram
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

  assign mem_rdata = {read_row[3], read_row[2], read_row[1], read_row[0]};

  // Stage B: the SRAM read edge has passed
  logic             b_lookup_q;
  logic             b_read_q;
  logic             b_port_q;
  logic [ID_W-1:0]  b_id_q;
  logic [KEY_W-1:0] b_key_q;
  logic [3:0]       b_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_lookup_q <= 1'b0;
      b_read_q   <= 1'b0;
    end else begin
      b_lookup_q <= a_lookup_q;
      b_read_q   <= a_read_q;
    end
  end

  always_ff @(posedge clk) begin
    b_port_q <= a_port_q;
    b_id_q   <= a_id_q;
    b_key_q  <= a_key_q;
    b_select_q <= a_ce_q;
  end

  // Stage C: the read row, and its key XOR the lookup's key
  logic             c_lookup_q;
  logic             c_read_q;
  logic             c_port_q;
  logic [ID_W-1:0]  c_id_q;
  logic [ROW_W-1:0] c_row_q;
  logic [KEY_W-1:0] c_diff_q;
  logic [ROW_W-1:0] selected_row;

  always_comb begin
    selected_row = '0;
    for (int m = 0; m < 4; m++)
      selected_row |= read_row[m] & {ROW_W{b_select_q[m]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_lookup_q <= 1'b0;
      c_read_q   <= 1'b0;
    end else begin
      c_lookup_q <= b_lookup_q;
      c_read_q   <= b_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (b_lookup_q || b_read_q)
      c_row_q <= selected_row;
    if (b_lookup_q) begin
      c_port_q <= b_port_q;
      c_id_q   <= b_id_q;
      c_diff_q <= selected_row[KEY_W-1:0] ^ b_key_q;
    end
  end

  // Correction, and the key compare folded into groups of eight bits
  localparam int GROUPS = KEY_W / 8;

  logic [DATA_W-1:0] fixed_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DATA_W-1:0] flip;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              corrected;
  logic              uncorrectable;
  logic [KEY_W-1:0]  key_diff;
  logic [GROUPS-1:0] group_differs;

  emt_secded_decode u_decode (
    .row           (c_row_q),
    .data          (fixed_data),
    .flip          (flip),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  assign key_diff = c_diff_q ^ flip[KEY_W-1:0];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_differs[g] = (key_diff[8*g +: 8] != '0);
  end

  // Stage D: outcome of the read
  logic                d_lookup_q;
  logic                d_port_q;
  logic [ID_W-1:0]     d_id_q;
  logic [GROUPS-1:0]   d_differs_q;
  logic                d_uncorrectable_q;
  logic [ACTION_W-1:0] d_action_q;
  logic                hit;

  always_ff @(posedge clk) begin
    if (!rst_n)
      d_lookup_q <= 1'b0;
    else
      d_lookup_q <= c_lookup_q;
  end

  always_ff @(posedge clk) begin
    if (c_lookup_q) begin
      d_port_q          <= c_port_q;
      d_id_q            <= c_id_q;
      d_differs_q       <= group_differs;
      d_uncorrectable_q <= uncorrectable;
      d_action_q        <= fixed_data[KEY_W +: ACTION_W];
    end
  end

  assign hit = (d_differs_q == '0) && !d_uncorrectable_q;

  // Response registers, which drive the partition's pins
  for (genvar p = 0; p < PORTS; p++) begin : g_rsp
    logic take;

    assign take = d_lookup_q && (d_port_q == p[0]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        rsp_valid[p] <= 1'b0;
      else
        rsp_valid[p] <= take;
    end

    always_ff @(posedge clk) begin
      if (take) begin
        rsp_id[p]     <= d_id_q;
        rsp_hit[p]    <= hit;
        rsp_error[p]  <= d_uncorrectable_q;
        rsp_action[p] <= hit ? d_action_q : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verify_served        <= 1'b0;
      verify_corrected     <= 1'b0;
      verify_uncorrectable <= 1'b0;
    end else begin
      verify_served        <= c_lookup_q;
      verify_corrected     <= c_lookup_q && corrected;
      verify_uncorrectable <= c_lookup_q && uncorrectable;
    end
  end

  // Read-back registers and completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_key    <= '0;
      rb_action <= '0;
      rb_status <= '0;
    end else if (c_read_q) begin
      rb_key    <= fixed_data[KEY_W-1:0];
      rb_action <= fixed_data[KEY_W +: ACTION_W];
      rb_status <= {uncorrectable, corrected, c_row_q[DATA_W +: CHECK_W]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_busy_q <= 1'b0;
      entry_done   <= 1'b0;
    end else begin
      entry_done <= (entry_start && entry_write) || c_read_q;
      if (entry_start)
        entry_busy_q <= 1'b1;
      else if (entry_done)
        entry_busy_q <= 1'b0;
    end
  end

endmodule
