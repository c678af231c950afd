// March C- and clear engine for a group of equal memories.
// All COUNT memories see the same address and data and are tested in
// parallel. A march runs six elements with all-zero and all-one words and
// leaves every row at zero, and a clear writes zeros once upwards. In the
// cycle after the macro's read edge each eighth of a word is compared and the
// result registered, and in the next cycle a mismatch in any eighth sets that
// memory's sticky fail bit.
module emt_bist_march #(
  parameter int COUNT  = 6,
  parameter int DEPTH  = 256,
  parameter int ADDR_W = 8,
  parameter int WIDTH  = 128
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start_march,
  input  logic                   start_clear,
  input  logic [COUNT-1:0]       inject,
  output logic                   busy,
  output logic                   march_done,
  output logic                   clear_done,
  output logic [COUNT-1:0]       fail,
  output logic                   mem_active,
  output logic                   mem_ce,
  output logic                   mem_we,
  output logic [ADDR_W-1:0]      mem_addr,
  output logic [WIDTH-1:0]       mem_wdata,
  input  logic [COUNT*WIDTH-1:0] mem_rdata
);

  localparam logic [ADDR_W-1:0] LAST_ROW = ADDR_W'(DEPTH - 1);
  localparam int SLICES  = 8;
  localparam int SLICE_W = WIDTH / SLICES;

  logic              running;
  logic              clearing;
  logic [2:0]        element;
  logic              second;
  logic [ADDR_W-1:0] address;
  logic [1:0]        flush;

  logic              active_q;
  logic              ce_q;
  logic              we_q;
  logic [ADDR_W-1:0] addr_q;
  logic              bit_q;
  logic              check_q;
  logic              expect_q;

  // Current operation
  logic down;
  logic has_second;
  logic op_read;
  logic op_bit;
  logic last_row;
  logic last_element;

  assign down         = (element >= 3'd3);
  assign has_second   = (element != 3'd0) && (element != 3'd5);
  assign op_read      = !second && (element != 3'd0);
  assign last_row     = down ? (address == '0) : (address == LAST_ROW);
  assign last_element = clearing || (element == 3'd5);

  always_comb begin
    if (op_read)
      op_bit = (element == 3'd2) || (element == 3'd4);
    else if (second)
      op_bit = (element == 3'd1) || (element == 3'd3);
    else
      op_bit = 1'b0;
  end

  assign busy = running || (flush != 2'd0);

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      clearing   <= 1'b0;
      element    <= 3'd0;
      second     <= 1'b0;
      address    <= '0;
      flush      <= 2'd0;
      march_done <= 1'b0;
      clear_done <= 1'b0;
    end else if (!busy) begin
      if (start_march || start_clear) begin
        running  <= 1'b1;
        clearing <= !start_march;
        element  <= 3'd0;
        second   <= 1'b0;
        address  <= '0;
      end
      if (start_march)
        march_done <= 1'b0;
      else if (start_clear)
        clear_done <= 1'b0;
    end else if (running) begin
      if (has_second && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_row) begin
          address <= down ? address - 1'b1 : address + 1'b1;
        end else if (last_element) begin
          // The last read sets fail three edges from here
          running <= 1'b0;
          flush   <= 2'd3;
        end else begin
          element <= element + 3'd1;
          address <= (element >= 3'd2) ? LAST_ROW : '0;
        end
      end
    end else begin
      flush <= flush - 2'd1;
      if (flush == 2'd1) begin
        if (clearing)
          clear_done <= 1'b1;
        else
          march_done <= 1'b1;
      end
    end
  end

  // Memory port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      ce_q     <= 1'b0;
      we_q     <= 1'b0;
      addr_q   <= '0;
      bit_q    <= 1'b0;
    end else begin
      active_q <= running;
      ce_q     <= running;
      we_q     <= running && !op_read;
      addr_q   <= address;
      bit_q    <= op_bit;
    end
  end

  assign mem_active = active_q;
  assign mem_ce     = ce_q;
  assign mem_we     = we_q;
  assign mem_addr   = addr_q;
  assign mem_wdata  = {WIDTH{bit_q}};

  // Compare in slices one cycle after the read edge, then collect
  logic                         compare_q;
  logic [COUNT-1:0][SLICES-1:0] differ_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q   <= 1'b0;
      expect_q  <= 1'b0;
      compare_q <= 1'b0;
    end else begin
      check_q   <= ce_q && !we_q;
      expect_q  <= bit_q;
      compare_q <= check_q;
    end
  end

  always_ff @(posedge clk) begin
    if (check_q) begin
      for (int k = 0; k < COUNT; k++) begin
        for (int slice = 0; slice < SLICES; slice++)
          differ_q[k][slice] <= mem_rdata[k*WIDTH + slice*SLICE_W +: SLICE_W]
                                != {SLICE_W{expect_q ^ inject[k]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (!busy && start_march) begin
      fail <= '0;
    end else if (compare_q) begin
      for (int k = 0; k < COUNT; k++) begin
        if (differ_q[k] != '0)
          fail[k] <= 1'b1;
      end
    end
  end

endmodule
