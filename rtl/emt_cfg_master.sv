// Core half of the ring crossing, the top registers, the configuration bus
// master and the BIST and clear sequencer. A ring access is taken once per
// rise of the synchronized request, answers from the top registers or from one
// partition over the bus, and is acknowledged until the request falls. A BIST
// or clear command closes the lookup ports, waits for both to drain, starts
// every engine and polls the partitions until all are done.
module emt_cfg_master (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         xreq,
  input  logic [15:0]  xaddr,
  input  logic         xwrite,
  input  logic [31:0]  xwdata,
  output logic         xack,
  output logic [31:0]  xrdata,
  output logic [1:0]   xstatus,
  output logic         xreset,
  input  logic         xreset_ack,
  input  logic         xring_up,
  output logic         cfg_valid,
  output logic         cfg_write,
  output logic [15:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [7:0]   part_cfg_rvalid,
  input  logic [255:0] part_cfg_rdata,
  output logic         ports_block,
  input  logic [1:0]   port_idle,
  output logic         fence_start,
  input  logic         fence_pending,
  input  logic [1:0]   stat_accept,
  input  logic [1:0]   stat_hit,
  input  logic [1:0]   stat_error,
  output logic         rf_bist_active,
  output logic         rf_bist_ce,
  output logic         rf_bist_we,
  output logic [5:0]   rf_bist_addr,
  output logic [63:0]  rf_bist_wdata,
  input  logic [383:0] rf_bist_rdata
);

  // Top register map
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL     = 16'h0001;
  localparam logic [15:0] ADDR_STATUS      = 16'h0002;
  localparam logic [15:0] ADDR_BIST_FAIL   = 16'h0003;
  localparam logic [15:0] ADDR_BIST_INJECT = 16'h0004;
  localparam logic [15:0] ADDR_LKP_COUNT0  = 16'h0008;
  localparam logic [15:0] ADDR_LKP_COUNT1  = 16'h0009;
  localparam logic [15:0] ADDR_HIT_COUNT0  = 16'h000A;
  localparam logic [15:0] ADDR_HIT_COUNT1  = 16'h000B;
  localparam logic [15:0] ADDR_ERR_COUNT   = 16'h000C;
  localparam logic [31:0] ID_VALUE         = 32'h454D_5401;

  // Partition registers
  localparam logic [11:0] OFFSET_PCONTROL = 12'h810;
  localparam logic [11:0] OFFSET_PSTATUS  = 12'h811;

  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_BUSY    = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  // Command wait after the ports close, so that a lookup accepted in the
  // closing cycles shows in port_idle before it is read
  localparam logic [2:0] DRAIN_GUARD = 3'd7;

  // Request from the ring, the ring half's echo of the reset notice, and
  // whether the ring half is out of reset. The synchronizer runs through the
  // core reset.
  logic request_sync;
  logic reset_ack_sync;
  logic ring_up_sync;

  emt_sync #(.WIDTH(3)) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({xring_up, xreset_ack, xreq}),
    .q     ({ring_up_sync, reset_ack_sync, request_sync})
  );

  // Reset notice to the ring half. It rises with a core reset and falls once
  // the core has left reset and the ring half has echoed it, by which time
  // the ring half has dropped every request raised before it saw the reset.
  // Requests are taken again once the echo has fallen. A reset that meets a
  // falling notice waits for the echo to fall before the notice rises again,
  // so that no stale echo is taken for the new one. While the core is in
  // reset and sees the ring half in reset, the notice rises whatever the
  // state was: a ring half in reset holds no request, and decides after its
  // reset only on samples of the notice taken after it. That gives the state
  // a known value after both resets, without a reset value.
  typedef enum logic [1:0] {
    LINK_NOTIFY,
    LINK_RELEASE,
    LINK_RENOTIFY,
    LINK_UP
  } link_state_t;

  link_state_t link_q;
  link_state_t link_d;
  logic        reset_notice_q;

  always_comb begin
    if (!core_rst_n) begin
      link_d = ring_up_sync && reset_ack_sync
               && (link_q == LINK_RELEASE || link_q == LINK_RENOTIFY) ? LINK_RENOTIFY : LINK_NOTIFY;
    end else begin
      case (link_q)
        LINK_NOTIFY:   link_d = reset_ack_sync ? LINK_RELEASE : LINK_NOTIFY;
        LINK_RELEASE:  link_d = reset_ack_sync ? LINK_RELEASE : LINK_UP;
        LINK_RENOTIFY: link_d = reset_ack_sync ? LINK_RENOTIFY : LINK_NOTIFY;
        LINK_UP:       link_d = LINK_UP;
        default:       link_d = LINK_NOTIFY;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    link_q         <= link_d;
    reset_notice_q <= link_d == LINK_NOTIFY;
  end

  assign xreset = reset_notice_q;

  // Ring access
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_BUS,
    ACCESS_FINISH,
    ACCESS_ACK
  } access_state_t;

  access_state_t access_q;
  logic          armed_q;
  logic [15:0]   access_addr_q;
  logic          access_write_q;
  logic [31:0]   access_wdata_q;
  logic          ack_q;
  logic [31:0]   rdata_q;
  logic [1:0]    status_q;

  logic        command_busy_q;
  logic        partition_space;
  logic        refused;
  logic        top_write;
  logic        ring_bus_start;
  logic [31:0] top_rdata;

  assign partition_space = access_addr_q[15];
  assign refused         = access_write_q && access_addr_q[11:0] == OFFSET_PCONTROL;
  assign top_write       = access_q == ACCESS_DECODE && !partition_space && access_write_q;
  assign ring_bus_start  = access_q == ACCESS_DECODE && partition_space && !command_busy_q && !refused;

  // Configuration bus
  logic        bus_start;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done_q;
  logic [31:0] bus_rdata_q;

  // The read data and status keep their value through a core reset. The ring
  // half sees the acknowledge two flops late, and may take it after the reset
  // has cleared it here, so the answer must still be the one acknowledged.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      access_q       <= ACCESS_IDLE;
      armed_q        <= 1'b1;
      access_addr_q  <= '0;
      access_write_q <= 1'b0;
      access_wdata_q <= '0;
      ack_q          <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed_q <= 1'b1;
      end
      case (access_q)
        ACCESS_IDLE: begin
          if (request_sync && armed_q && link_q == LINK_UP) begin
            armed_q        <= 1'b0;
            access_addr_q  <= xaddr;
            access_write_q <= xwrite;
            access_wdata_q <= xwdata;
            access_q       <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          rdata_q  <= '0;
          status_q <= STATUS_OK;
          if (!partition_space) begin
            if (!access_write_q) begin
              rdata_q <= top_rdata;
            end
            access_q <= ACCESS_FINISH;
          end else if (command_busy_q) begin
            status_q <= STATUS_BUSY;
            access_q <= ACCESS_FINISH;
          end else if (refused) begin
            status_q <= STATUS_REFUSED;
            access_q <= ACCESS_FINISH;
          end else begin
            access_q <= ACCESS_BUS;
          end
        end
        ACCESS_BUS: begin
          if (bus_done_q) begin
            if (!access_write_q) begin
              rdata_q <= bus_rdata_q;
            end
            access_q <= ACCESS_FINISH;
          end
        end
        ACCESS_FINISH: begin
          // A request that fell during the access was dropped by a ring
          // reset, so its answer is not sent.
          if (armed_q) begin
            access_q <= ACCESS_IDLE;
          end else begin
            ack_q    <= 1'b1;
            access_q <= ACCESS_ACK;
          end
        end
        ACCESS_ACK: begin
          if (!request_sync) begin
            ack_q    <= 1'b0;
            access_q <= ACCESS_IDLE;
          end
        end
        default: begin
          access_q <= ACCESS_IDLE;
        end
      endcase
    end
  end

  assign xack    = ack_q;
  assign xrdata  = rdata_q;
  assign xstatus = status_q;

  // Command sequencer
  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_DRAIN,
    COMMAND_START,
    COMMAND_POLL,
    COMMAND_WAIT_TOP
  } command_state_t;

  command_state_t command_q;
  logic           command_bist_q;
  logic [2:0]     command_part_q;
  logic [2:0]     guard_q;
  logic           outstanding_q;
  logic           ports_block_q;
  logic           top_start_q;
  logic           fence_start_q;
  logic           bist_done_q;
  logic           bist_fail_q;
  logic           clear_done_q;
  logic           part_fail_q;
  logic [5:0]     bist_inject_q;

  logic       start_bist;
  logic       start_clear;
  logic       start_fence;
  logic       sequence_bus_start;
  logic       pstatus_done;
  logic       top_busy;
  logic       top_march_done;
  logic [5:0] top_fail;
  logic       clear_done_unused;

  assign start_bist  = top_write && access_addr_q == ADDR_CONTROL && !command_busy_q && access_wdata_q[0];
  assign start_clear = top_write && access_addr_q == ADDR_CONTROL && !command_busy_q && !access_wdata_q[0]
                       && access_wdata_q[1];
  assign start_fence = top_write && access_addr_q == ADDR_CONTROL && !command_busy_q && access_wdata_q[2:0] == 3'b100;

  assign sequence_bus_start = (command_q == COMMAND_START || command_q == COMMAND_POLL) && !outstanding_q;

  // PSTATUS: BIST done in bit 0 and busy in bit 1, clear done in bit 8 and busy in bit 9
  assign pstatus_done = command_bist_q ? bus_rdata_q[0] && !bus_rdata_q[1] : bus_rdata_q[8] && !bus_rdata_q[9];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      command_q      <= COMMAND_IDLE;
      command_busy_q <= 1'b0;
      command_bist_q <= 1'b0;
      command_part_q <= '0;
      guard_q        <= '0;
      outstanding_q  <= 1'b0;
      ports_block_q  <= 1'b0;
      top_start_q    <= 1'b0;
      bist_done_q    <= 1'b0;
      bist_fail_q    <= 1'b0;
      clear_done_q   <= 1'b0;
      part_fail_q    <= 1'b0;
    end else begin
      top_start_q <= 1'b0;
      if (sequence_bus_start) begin
        outstanding_q <= 1'b1;
      end else if (bus_done_q) begin
        outstanding_q <= 1'b0;
      end
      case (command_q)
        COMMAND_IDLE: begin
          if (start_bist || start_clear) begin
            command_q      <= COMMAND_DRAIN;
            command_busy_q <= 1'b1;
            command_bist_q <= start_bist;
            ports_block_q  <= 1'b1;
            guard_q        <= '0;
            part_fail_q    <= 1'b0;
            if (start_bist) begin
              bist_done_q <= 1'b0;
              bist_fail_q <= 1'b0;
            end else begin
              clear_done_q <= 1'b0;
            end
          end
        end
        COMMAND_DRAIN: begin
          if (guard_q != DRAIN_GUARD) begin
            guard_q <= guard_q + 3'd1;
          end else if (&port_idle) begin
            command_part_q <= '0;
            top_start_q    <= command_bist_q;
            command_q      <= COMMAND_START;
          end
        end
        COMMAND_START: begin
          if (bus_done_q) begin
            command_part_q <= command_part_q + 3'd1;
            if (command_part_q == 3'd7) begin
              command_q <= COMMAND_POLL;
            end
          end
        end
        COMMAND_POLL: begin
          if (bus_done_q && pstatus_done) begin
            part_fail_q    <= part_fail_q || (command_bist_q && |bus_rdata_q[7:2]);
            command_part_q <= command_part_q + 3'd1;
            if (command_part_q == 3'd7) begin
              command_q <= COMMAND_WAIT_TOP;
            end
          end
        end
        COMMAND_WAIT_TOP: begin
          if (!command_bist_q || (!top_busy && top_march_done)) begin
            command_q      <= COMMAND_IDLE;
            command_busy_q <= 1'b0;
            ports_block_q  <= 1'b0;
            if (command_bist_q) begin
              bist_done_q <= 1'b1;
              bist_fail_q <= part_fail_q || |top_fail;
            end else begin
              clear_done_q <= 1'b1;
            end
          end
        end
        default: begin
          command_q <= COMMAND_IDLE;
        end
      endcase
    end
  end

  assign ports_block = ports_block_q;

  // Fence and injection
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fence_start_q <= 1'b0;
      bist_inject_q <= '0;
    end else begin
      fence_start_q <= start_fence;
      if (top_write && access_addr_q == ADDR_BIST_INJECT) begin
        bist_inject_q <= access_wdata_q[5:0];
      end
    end
  end

  assign fence_start = fence_start_q;

  // Configuration bus master, registered at both ends
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [15:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic [2:0]  bus_part_q;
  logic        bus_wait_q;
  logic [7:0]  part_rvalid_q;
  logic [31:0] part_rdata_q [8];
  logic [15:0] command_addr;

  assign command_addr = {1'b1, command_part_q, command_q == COMMAND_START ? OFFSET_PCONTROL : OFFSET_PSTATUS};

  assign bus_start = ring_bus_start || sequence_bus_start;
  assign bus_write = ring_bus_start ? access_write_q : command_q == COMMAND_START;
  assign bus_addr  = ring_bus_start ? access_addr_q : command_addr;
  assign bus_wdata = ring_bus_start ? access_wdata_q : {30'd0, !command_bist_q, command_bist_q};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_addr_q  <= '0;
      cfg_wdata_q <= '0;
      bus_part_q  <= '0;
      bus_wait_q  <= 1'b0;
    end else begin
      cfg_valid_q <= bus_start;
      if (bus_start) begin
        cfg_write_q <= bus_write;
        cfg_addr_q  <= bus_addr;
        cfg_wdata_q <= bus_wdata;
        bus_part_q  <= bus_addr[14:12];
        bus_wait_q  <= 1'b1;
      end else if (bus_done_q) begin
        bus_wait_q <= 1'b0;
      end
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_write = cfg_write_q;
  assign cfg_addr  = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;

  // Responses are registered beside each partition, then the target's is taken
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      part_rvalid_q <= '0;
      bus_done_q    <= 1'b0;
    end else begin
      part_rvalid_q <= part_cfg_rvalid;
      bus_done_q    <= bus_wait_q && !bus_done_q && part_rvalid_q[bus_part_q];
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 8; part++) begin
      part_rdata_q[part] <= part_cfg_rdata[part*32 +: 32];
    end
    bus_rdata_q <= part_rdata_q[bus_part_q];
  end

  // Counters
  logic [31:0] lkp_count_q [2];
  logic [31:0] hit_count_q [2];
  logic [31:0] err_count_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lkp_count_q[0] <= '0;
      lkp_count_q[1] <= '0;
      hit_count_q[0] <= '0;
      hit_count_q[1] <= '0;
      err_count_q    <= '0;
    end else begin
      lkp_count_q[0] <= lkp_count_q[0] + 32'(stat_accept[0]);
      lkp_count_q[1] <= lkp_count_q[1] + 32'(stat_accept[1]);
      hit_count_q[0] <= hit_count_q[0] + 32'(stat_hit[0]);
      hit_count_q[1] <= hit_count_q[1] + 32'(stat_hit[1]);
      err_count_q    <= err_count_q + 32'(stat_error[0]) + 32'(stat_error[1]);
    end
  end

  // Top register reads
  logic [31:0] status_word;

  assign status_word = {26'd0, !ports_block_q, fence_pending, clear_done_q, bist_fail_q, bist_done_q, command_busy_q};

  always_comb begin
    case (access_addr_q)
      ADDR_ID:          top_rdata = ID_VALUE;
      ADDR_STATUS:      top_rdata = status_word;
      ADDR_BIST_FAIL:   top_rdata = {26'd0, top_fail};
      ADDR_BIST_INJECT: top_rdata = {26'd0, bist_inject_q};
      ADDR_LKP_COUNT0:  top_rdata = lkp_count_q[0];
      ADDR_LKP_COUNT1:  top_rdata = lkp_count_q[1];
      ADDR_HIT_COUNT0:  top_rdata = hit_count_q[0];
      ADDR_HIT_COUNT1:  top_rdata = hit_count_q[1];
      ADDR_ERR_COUNT:   top_rdata = err_count_q;
      default:          top_rdata = '0;
    endcase
  end

  // Register file BIST
  emt_bist_march #(
    .COUNT  (6),
    .DEPTH  (64),
    .ADDR_W (6),
    .WIDTH  (64)
  ) u_rf_bist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start_march (top_start_q),
    .start_clear (1'b0),
    .inject      (bist_inject_q),
    .busy        (top_busy),
    .march_done  (top_march_done),
    .clear_done  (clear_done_unused),
    .fail        (top_fail),
    .mem_active  (rf_bist_active),
    .mem_ce      (rf_bist_ce),
    .mem_we      (rf_bist_we),
    .mem_addr    (rf_bist_addr),
    .mem_wdata   (rf_bist_wdata),
    .mem_rdata   (rf_bist_rdata)
  );

endmodule
