// Group clocks for the three modes. In func every group runs on clk through
// an open gate. In shift a divide-by-8 of clk gives each group its own shift
// clock, group N two clk cycles behind group N-1, and the last round always
// completes in every group. In capture one gate on clk, and one on ring_clk,
// passes at most the two pulses that a scan-loaded sequencer allows.
module emt_clock_ctrl (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] group_clk,
  output logic       ring_group_clk,
  output logic       scan_enable_int
);

  // Shift request
  logic scan_request_q;

  always_ff @(posedge clk) begin
    scan_request_q <= test_mode & scan_en;
  end

  // Round timer, held clear between rounds. Whether another round follows is
  // decided at count 1, one edge before shift_clk0 would rise.
  logic       running_q;
  logic [2:0] count_q;

  always_ff @(posedge clk) begin
    if (!test_mode) begin
      running_q <= 1'b0;
      count_q   <= '0;
    end else if (!running_q) begin
      running_q <= scan_request_q;
      count_q   <= '0;
    end else if (count_q == 3'd1 && !scan_request_q) begin
      running_q <= 1'b0;
      count_q   <= '0;
    end else begin
      count_q <= count_q + 3'd1;
    end
  end

  // Shift clock sources: phase_q[0] is high for counts 2 to 5, and group N
  // takes the same waveform 2N cycles later from the delay line.
  logic [6:0] phase_q;

  always_ff @(posedge clk) begin
    if (!test_mode) begin
      phase_q <= '0;
    end else begin
      phase_q[0]   <= running_q && count_q >= 3'd2 && count_q <= 3'd5;
      phase_q[6:1] <= phase_q[5:0];
    end
  end

  // Internal scan enable, high until shift_clk3 has fallen after its last round
  logic       shift_busy;
  logic       scan_enable_q;
  logic       scan_enable_out_q;
  logic [1:0] tail_q;
  logic       select_next;

  assign shift_busy = scan_request_q || running_q || (|phase_q);

  always_ff @(posedge clk) begin
    if (!test_mode) begin
      scan_enable_q <= 1'b0;
      tail_q        <= '0;
    end else begin
      scan_enable_q <= shift_busy;
      tail_q        <= {tail_q[0], scan_enable_q};
    end
  end

  // A copy of scan_enable_q drives every scan enable of the pool. The
  // layout gives the controller's own registers an early clock root, and
  // this one must stay on the balanced tree with the loads it launches to.
  always_ff @(posedge clk) begin
    if (!test_mode)
      scan_enable_out_q <= 1'b0;
    else
      scan_enable_out_q <= shift_busy;
  end

  assign scan_enable_int = scan_enable_out_q;
  assign select_next     = scan_enable_q || (|tail_q);

  // The muxes switch on the falling edge of clk, where clk, the gated clock and
  // every shift source are low, so no group sees a runt pulse. The select stays
  // on the shift sources two cycles after scan_enable_int falls, which gives
  // the scan enable three cycles to settle before the first capture pulse.
  logic shift_select_q;
  logic shift_select;
  logic gate_open;

  always_ff @(negedge clk) begin
    shift_select_q <= select_next;
  end

  assign shift_select = test_mode & shift_select_q;
  assign gate_open    = !test_mode | shift_select_q;

  // Core domain: the sequencer and the gate run on clk, or on shift_clk0 in
  // shift, so that the sequencer sits on the top's own chains
  logic       control_clk;
  logic       core_gclk;
  logic [1:0] core_sequence_q;

  emt_clock_mux u_shift_mux0 (
    .clk0    (clk),
    .clk1    (phase_q[0]),
    .select  (shift_select),
    .clk_out (control_clk)
  );

  // Scan loads the sequencer; in capture it shifts towards the enable and takes
  // in zeros, so the gate passes at most two pulses.
  always_ff @(posedge control_clk) begin
    if (!test_mode) begin
      core_sequence_q <= '0;
    end else begin
      core_sequence_q <= {1'b0, core_sequence_q[1]};
    end
  end

  emt_clock_gate u_core_gate (
    .clk         (control_clk),
    .enable      (core_sequence_q[0]),
    .test_enable (gate_open),
    .gclk        (core_gclk)
  );

  // Group clocks
  assign group_clk[0] = core_gclk;

  emt_clock_mux u_group_mux1 (
    .clk0    (core_gclk),
    .clk1    (phase_q[2]),
    .select  (shift_select),
    .clk_out (group_clk[1])
  );

  emt_clock_mux u_group_mux2 (
    .clk0    (core_gclk),
    .clk1    (phase_q[4]),
    .select  (shift_select),
    .clk_out (group_clk[2])
  );

  emt_clock_mux u_group_mux3 (
    .clk0    (core_gclk),
    .clk1    (phase_q[6]),
    .select  (shift_select),
    .clk_out (group_clk[3])
  );

  // Ring domain: ring_clk in func and capture, shift_clk0 in shift. The select
  // changes only while ring_clk is held low in test mode.
  logic       ring_control_clk;
  logic [1:0] ring_sequence_q;

  emt_clock_mux u_ring_mux (
    .clk0    (ring_clk),
    .clk1    (control_clk),
    .select  (shift_select),
    .clk_out (ring_control_clk)
  );

  always_ff @(posedge ring_control_clk) begin
    if (!test_mode) begin
      ring_sequence_q <= '0;
    end else begin
      ring_sequence_q <= {1'b0, ring_sequence_q[1]};
    end
  end

  emt_clock_gate u_ring_gate (
    .clk         (ring_control_clk),
    .enable      (ring_sequence_q[0]),
    .test_enable (gate_open),
    .gclk        (ring_group_clk)
  );

endmodule
