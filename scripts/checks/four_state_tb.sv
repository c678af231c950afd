// Four-state run of the RTL pool from an unknown start: resets, a ring read,
// a ring reset during a read, and a core reset, with every control output
// checked for unknown values once its reset has acted
`timescale 1ps/1ps

module checks_four_state_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire lkp0_ready, lkp1_ready, res0_valid, res1_valid, res0_hit, res1_hit, res0_error, res1_error;
  wire [6:0] res0_tag, res1_tag;
  wire [23:0] res0_action, res1_action;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [31:0] scan_out;
  wire [191:0] pscan_out;

  emt_pool dut (
    .clk(clk), .rst_n(rst_n),
    .lkp0_valid(1'b0), .lkp0_ready(lkp0_ready), .lkp0_key(96'd0), .lkp0_tag(7'd0),
    .res0_valid(res0_valid), .res0_tag(res0_tag), .res0_hit(res0_hit), .res0_error(res0_error),
    .res0_action(res0_action),
    .lkp1_valid(1'b0), .lkp1_ready(lkp1_ready), .lkp1_key(96'd0), .lkp1_tag(7'd0),
    .res1_valid(res1_valid), .res1_tag(res1_tag), .res1_hit(res1_hit), .res1_error(res1_error),
    .res1_action(res1_action),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .test_mode(1'b0), .scan_en(1'b0),
    .scan_in(32'd0), .scan_out(scan_out), .pscan_in(192'd0), .pscan_out(pscan_out)
  );

  always #454.5 clk = ~clk;
  always #2500 ring_clk = ~ring_clk;

  // Control outputs of the top and of each partition
  `define PART_CONTROLS(P) \
    dut.u_part``P.hreq0_credit, dut.u_part``P.hreq1_credit, dut.u_part``P.hrsp0_valid, \
    dut.u_part``P.hrsp1_valid, dut.u_part``P.vreq0_credit, dut.u_part``P.vreq1_credit, \
    dut.u_part``P.vrsp0_valid, dut.u_part``P.vrsp1_valid, dut.u_part``P.cfg_rvalid

  wire [3:0] top_controls = {lkp0_ready, lkp1_ready, res0_valid, res1_valid};
  wire [71:0] part_controls = {`PART_CONTROLS(0), `PART_CONTROLS(1), `PART_CONTROLS(2),
                               `PART_CONTROLS(3), `PART_CONTROLS(4), `PART_CONTROLS(5),
                               `PART_CONTROLS(6), `PART_CONTROLS(7)};

  // The top's outputs count once four clk edges have seen the reset, the
  // partitions' once ten have (synchronizer, stretch and the partition's own
  // reset register), and the ring outputs once three ring_clk edges have.
  // Checks stay on from then.
  bit core_checked = 0;
  bit part_checked = 0;
  bit ring_checked = 0;
  int misses = 0;
  int core_edges = 0;
  int ring_edges = 0;

  always @(posedge clk) begin
    core_edges++;
    if ((core_checked && $isunknown(top_controls)) || (part_checked && $isunknown(part_controls))) begin
      misses++;
      if (misses <= 10) $error("unknown core control at edge %0d: top %b partitions %b",
                               core_edges, top_controls, part_controls);
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_checked && ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data)))) begin
      misses++;
      if (misses <= 10) $error("unknown ring output at ring edge %0d: valid %b data %h",
                               ring_edges, ring_out_valid, ring_out_data);
    end
  end

  // A ring read of a top register (hops 0, address 0), with its data word
  task automatic ring_read(logic [15:0] address);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd0, 6'd0, 8'd0, address};
    @(negedge ring_clk);
    ring_in_data = '0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  // Each reset is low on exactly one rising edge of its clock, which the
  // interface allows
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  int responses = 0;
  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_data[31:30] == 2'd2) responses++;
  end

  initial begin
    fork
      begin
        core_reset();
        repeat (4) @(posedge clk);
        core_checked = 1;
        repeat (6) @(posedge clk);
        part_checked = 1;
      end
      begin
        ring_reset();
        repeat (3) @(posedge ring_clk);
        ring_checked = 1;
      end
    join
    repeat (40) @(posedge clk);

    ring_read(16'h0000);
    repeat (60) @(posedge ring_clk);

    // A ring reset while the next read is in the core
    ring_read(16'h0000);
    repeat (3) @(posedge ring_clk);
    ring_reset();
    repeat (60) @(posedge ring_clk);
    ring_read(16'h0000);
    repeat (60) @(posedge ring_clk);

    // A core reset alone, then one more read
    core_reset();
    repeat (40) @(posedge clk);
    ring_read(16'h0000);
    repeat (60) @(posedge ring_clk);

    $display("FOUR-STATE responses %0d, misses %0d, core edges %0d, ring edges %0d",
             responses, misses, core_edges, ring_edges);
    if (responses < 3) $error("only %0d ring responses came back", responses);
    if (misses == 0 && responses >= 3) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
