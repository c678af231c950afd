// Core and ring resets: synchronized, stretched and released in order
module emt_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic part_rst_n,
  output logic core_rst_n,
  output logic ring_rst_n_sync
);

  // Partitions leave reset at count 6, which holds them for at least 8 edges
  // after rst_n rises. The core follows 4 edges later.
  localparam logic [3:0] PART_RELEASE = 4'd6;
  localparam logic [3:0] CORE_RELEASE = 4'd10;

  // Core reset
  logic       rst_sync;
  logic [3:0] stretch_q;
  logic       part_rst_q;
  logic       core_rst_q;

  emt_sync u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync) begin
      stretch_q <= '0;
    end else if (stretch_q != CORE_RELEASE) begin
      stretch_q <= stretch_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    part_rst_q <= rst_sync && stretch_q >= PART_RELEASE;
    core_rst_q <= rst_sync && stretch_q == CORE_RELEASE;
  end

  // Ring reset
  logic ring_rst_sync;

  emt_sync u_ring_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_rst_sync)
  );

  // Scan takes every reset straight from its port
  emt_reset_mux u_part_mux (
    .func_rst_n (part_rst_q),
    .test_rst_n (rst_n),
    .select     (test_mode),
    .rst_n_out  (part_rst_n)
  );

  emt_reset_mux u_core_mux (
    .func_rst_n (core_rst_q),
    .test_rst_n (rst_n),
    .select     (test_mode),
    .rst_n_out  (core_rst_n)
  );

  emt_reset_mux u_ring_mux (
    .func_rst_n (ring_rst_sync),
    .test_rst_n (ring_rst_n),
    .select     (test_mode),
    .rst_n_out  (ring_rst_n_sync)
  );

endmodule
