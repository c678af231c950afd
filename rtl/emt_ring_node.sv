// Register ring node and the ring half of the crossing to the core. Words are
// forwarded through an input and an output register, so each leaves exactly
// two ring_clk cycles after it arrived. A request with hops 0 is taken and
// crosses to the core by a four-phase handshake, and its response goes out in
// the two output slots left free by two consecutive idle input cycles.
module emt_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        xreq,
  output logic [15:0] xaddr,
  output logic        xwrite,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic [31:0] xrdata,
  input  logic [1:0]  xstatus,
  input  logic        xreset,
  output logic        xreset_ack,
  output logic        xring_up
);

  localparam logic [1:0] KIND_READ     = 2'd0;
  localparam logic [1:0] KIND_WRITE    = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] STATUS_OK     = 2'd0;
  localparam logic [1:0] STATUS_RESET  = 2'd1;

  // Crossing inputs: the acknowledge, and the core's reset notice, which
  // stays high from a core reset until the node has echoed it. Both
  // synchronizers and the echo run through the ring reset, so the node sees
  // the core's real state as soon as its own reset ends.
  logic ack_sync;
  logic core_reset_sync;
  logic reset_ack_q;

  emt_sync #(.WIDTH(2)) u_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     ({xack, xreset}),
    .q     ({ack_sync, core_reset_sync})
  );

  // The echo follows the notice on the edge at which the request state acts
  // on it, so by the time it rises any request raised before is down.
  always_ff @(posedge ring_clk) begin
    reset_ack_q <= core_reset_sync;
  end

  assign xreset_ack = reset_ack_q;

  // Low while the node is in reset, for the core half: a node in reset holds
  // no request.
  logic ring_up_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_up_q <= 1'b0;
    end else begin
      ring_up_q <= 1'b1;
    end
  end

  assign xring_up = ring_up_q;

  // Input register and word count. After an idle cycle the next word is a
  // header, and headers and data words alternate from there.
  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic        in_header_q;
  logic        expect_header_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid_q      <= 1'b0;
      in_data_q       <= '0;
      in_header_q     <= 1'b0;
      expect_header_q <= 1'b1;
    end else begin
      in_valid_q      <= ring_in_valid;
      in_data_q       <= ring_in_data;
      in_header_q     <= ring_in_valid && expect_header_q;
      expect_header_q <= !ring_in_valid || !expect_header_q;
    end
  end

  // Frame decode
  logic [1:0] in_kind;
  logic [5:0] in_hops;
  logic       in_request;
  logic       take_header;
  logic       take_data;
  logic       take_frame_q;
  logic       accept_frame_q;

  assign in_kind     = in_data_q[31:30];
  assign in_hops     = in_data_q[29:24];
  assign in_request  = in_kind == KIND_READ || in_kind == KIND_WRITE;
  assign take_header = in_valid_q && in_header_q && in_request && in_hops == '0;
  assign take_data   = in_valid_q && !in_header_q && take_frame_q;

  // Request and response state
  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACK_LOW,
    REQUEST,
    RESPOND,
    SEND_DATA
  } state_t;

  state_t      state_q;
  logic [15:0] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic [1:0]  status_q;
  logic [31:0] rdata_q;
  logic        request_q;
  logic        slots_free;
  logic        send_header;

  // Both input cycles that map onto the next two output slots are idle
  assign slots_free  = !in_valid_q && !ring_in_valid;
  assign send_header = state_q == RESPOND && slots_free;

  // A frame taken while the previous request is unanswered is dropped
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      take_frame_q   <= 1'b0;
      accept_frame_q <= 1'b0;
    end else begin
      take_frame_q   <= take_header;
      accept_frame_q <= take_header && state_q == IDLE;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state_q   <= IDLE;
      addr_q    <= '0;
      write_q   <= 1'b0;
      wdata_q   <= '0;
      status_q  <= STATUS_OK;
      rdata_q   <= '0;
      request_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (take_data && accept_frame_q) begin
            wdata_q  <= in_data_q;
            status_q <= STATUS_RESET;
            if (core_reset_sync) begin
              state_q <= RESPOND;
            end else begin
              state_q <= WAIT_ACK_LOW;
            end
          end
          if (take_header) begin
            addr_q  <= in_data_q[15:0];
            write_q <= in_kind == KIND_WRITE;
          end
        end
        WAIT_ACK_LOW: begin
          if (core_reset_sync) begin
            state_q <= RESPOND;
          end else if (!ack_sync) begin
            request_q <= 1'b1;
            state_q   <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            request_q <= 1'b0;
            status_q  <= xstatus;
            rdata_q   <= xrdata;
            state_q   <= RESPOND;
          end else if (core_reset_sync) begin
            request_q <= 1'b0;
            state_q   <= RESPOND;
          end
        end
        RESPOND: begin
          if (slots_free) begin
            state_q <= SEND_DATA;
          end
        end
        SEND_DATA: begin
          state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign xreq   = request_q;
  assign xaddr  = addr_q;
  assign xwrite = write_q;
  assign xwdata = wdata_q;

  // Output register: forwarded words, or the response in two free slots
  logic        out_valid_q;
  logic [31:0] out_data_q;
  logic        forward;
  logic [31:0] forward_data;

  assign forward = in_valid_q && !take_header && !take_data;

  always_comb begin
    forward_data = in_data_q;
    if (in_header_q && in_request) begin
      forward_data[29:24] = in_hops - 6'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
    end else if (send_header) begin
      out_valid_q <= 1'b1;
      out_data_q  <= {KIND_RESPONSE, 6'd0, status_q, 6'd0, addr_q};
    end else if (state_q == SEND_DATA) begin
      out_valid_q <= 1'b1;
      out_data_q  <= status_q == STATUS_OK && !write_q ? rdata_q : '0;
    end else if (forward) begin
      out_valid_q <= 1'b1;
      out_data_q  <= forward_data;
    end else begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;

endmodule
