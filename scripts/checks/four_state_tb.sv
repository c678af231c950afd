// Four-state run of the pool, RTL or netlists, from an unknown start
`timescale 1ps/100fs

module checks_four_state_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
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

  string run_name = "rtl";

  // Control outputs of the top and of each partition. The partitions' are
  // read at the ports of the u_partN instances, which the netlist keeps.
  `define PART_CONTROLS(P) \
    dut.u_part``P.hreq0_credit, dut.u_part``P.hreq1_credit, dut.u_part``P.hrsp0_valid, \
    dut.u_part``P.hrsp1_valid, dut.u_part``P.vreq0_credit, dut.u_part``P.vreq1_credit, \
    dut.u_part``P.vrsp0_valid, dut.u_part``P.vrsp1_valid, dut.u_part``P.cfg_rvalid

  wire [3:0] top_controls = {lkp0_ready, lkp1_ready, res0_valid, res1_valid};
  wire [71:0] part_controls = {`PART_CONTROLS(0), `PART_CONTROLS(1), `PART_CONTROLS(2),
                               `PART_CONTROLS(3), `PART_CONTROLS(4), `PART_CONTROLS(5),
                               `PART_CONTROLS(6), `PART_CONTROLS(7)};

  int faults = 0;

  function automatic void fault(string text);
    faults++;
    if (faults <= 20) $error("%s", text);
  endfunction

  // First edge of each clock that samples its reset low
  int core_edges = 0;
  int ring_edges = 0;
  int core_reset_edge = -1;
  int ring_reset_edge = -1;

  always @(posedge clk) begin
    core_edges++;
    if (rst_n === 1'b0 && core_reset_edge < 0) core_reset_edge = core_edges;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_rst_n === 1'b0 && ring_reset_edge < 0) ring_reset_edge = ring_edges;
  end

  // Unknown control outputs. A value at a rising edge is sampled at the
  // falling edge before it. lkpN_ready and resN_valid are documented 0 from
  // the fourth clk edge after the first low sample of rst_n, and
  // ring_out_valid 0 after the second ring_clk edge after the first low
  // sample of ring_rst_n. The partitions' outputs count from the tenth clk
  // edge, after the synchronizer, the stretch and the partition's own reset
  // register. Checks stay on from then.
  int top_misses = 0;
  int part_misses = 0;
  int ring_misses = 0;

  always @(negedge clk) begin
    if (core_reset_edge >= 0 && core_edges >= core_reset_edge + 3 && $isunknown(top_controls)) begin
      top_misses++;
      if (top_misses <= 5) $error("unknown top control before clk edge %0d: lkp0/1_ready, res0/1_valid %b",
                                  core_edges + 1, top_controls);
    end
    if (core_reset_edge >= 0 && core_edges >= core_reset_edge + 9 && $isunknown(part_controls)) begin
      part_misses++;
      if (part_misses <= 5) $error("unknown partition control before clk edge %0d: %b", core_edges + 1, part_controls);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_reset_edge >= 0 && ring_edges >= ring_reset_edge + 2
        && ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data)))) begin
      ring_misses++;
      if (ring_misses <= 5) $error("unknown ring output after ring_clk edge %0d: valid %b data %h",
                                   ring_edges, ring_out_valid, ring_out_data);
    end
  end

  // Response frames leaving the node. Words pair up from the last idle cycle.
  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
  } frame_t;

  frame_t responses[$];
  int response_count = 0;
  int out_words = 0;
  logic [31:0] out_header;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (out_words % 2 == 0) begin
        out_header = ring_out_data;
      end else begin
        responses.push_back('{out_header, ring_out_data});
        response_count++;
      end
      out_words++;
    end else begin
      out_words = 0;
    end
  end

  // Ring frames
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_BIST_FAIL = 16'h0003;
  localparam logic [31:0] ID_VALUE = 32'h454D_5401;

  task automatic ring_send(logic [1:0] kind, logic [15:0] address, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {kind, 6'd0, 8'd0, address};
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // One access with hops 0 and its response, which must come within 60
  // ring_clk cycles with kind 2, hops 0 and the request's address
  task automatic ring_access(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data);
    frame_t frame;
    status = 'x;
    read_data = 'x;
    if (responses.size() != 0) begin
      fault($sformatf("%0d response(s) that no access asked for, first header %h",
                      responses.size(), responses[0].header));
      responses.delete();
    end
    ring_send(kind, address, data);
    for (int cycle = 0; cycle < 60 && responses.size() == 0; cycle++) @(posedge ring_clk);
    if (responses.size() == 0) begin
      fault($sformatf("no response to the access of %h (kind %0d)", address, kind));
      return;
    end
    frame = responses.pop_front();
    if (frame.header[31:24] !== {2'd2, 6'd0} || frame.header[21:0] !== {6'd0, address})
      fault($sformatf("response header %h to the access of %h", frame.header, address));
    status = frame.header[23:22];
    read_data = frame.data;
  endtask

  task automatic expect_access(logic [1:0] kind, logic [15:0] address, logic [31:0] data,
                               logic [31:0] expected, string what);
    logic [1:0] status;
    logic [31:0] read_data;
    ring_access(kind, address, data, status, read_data);
    if (status !== 2'd0 || read_data !== expected)
      fault($sformatf("%s: status %0d data %h, expected status 0 data %h", what, status, read_data, expected));
  endtask

  // A ring access just after a core reset may end with status 1 and data 0,
  // which software repeats (doc/interface.rst, crossing to the core)
  task automatic expect_id_after_reset(string what);
    logic [1:0] status;
    logic [31:0] read_data;
    ring_access(KIND_READ, ADDR_ID, 32'd0, status, read_data);
    if (status === 2'd1 && read_data === 32'd0) begin
      $display("FOUR-STATE %s %s answered status 1, read again", run_name, what);
      repeat (10) @(posedge ring_clk);
      ring_access(KIND_READ, ADDR_ID, 32'd0, status, read_data);
    end
    if (status !== 2'd0 || read_data !== ID_VALUE)
      fault($sformatf("%s: status %0d data %h, expected status 0 data %h", what, status, read_data, ID_VALUE));
  endtask

  // Write CONTROL, then read STATUS until bit 0 (busy) is clear
  task automatic run_command(logic [31:0] command, string name, output logic [31:0] last_status);
    logic [1:0] status;
    int polls = 0;
    expect_access(KIND_WRITE, ADDR_CONTROL, command, 32'd0, {name, " start"});
    do begin
      repeat (20) @(posedge ring_clk);
      ring_access(KIND_READ, ADDR_STATUS, 32'd0, status, last_status);
      if (status !== 2'd0) fault($sformatf("%s: STATUS read with status %0d", name, status));
      polls++;
    end while (last_status[0] === 1'b1 && polls < 100);
    $display("FOUR-STATE %s %s ended after %0d STATUS reads, STATUS %h", run_name, name, polls, last_status);
    if (last_status[0] !== 1'b0) fault($sformatf("%s: busy still %b after %0d reads", name, last_status[0], polls));
  endtask

  // No response may come out, for the given number of ring_clk cycles
  task automatic expect_silence(int cycles, string what);
    repeat (cycles) @(posedge ring_clk);
    if (responses.size() != 0) begin
      fault($sformatf("%s: %0d response(s), first header %h", what, responses.size(), responses[0].header));
      responses.delete();
    end
  endtask

  // lkpN_ready is 1 from the 14th clk edge after the first high sample of
  // rst_n, so at the falling edge before it
  task automatic expect_ready_after_release(string what);
    repeat (14) @(posedge clk);
    @(negedge clk);
    if (lkp0_ready !== 1'b1 || lkp1_ready !== 1'b1)
      fault($sformatf("%s: lkp0_ready %b lkp1_ready %b at the 14th clk edge after release",
                      what, lkp0_ready, lkp1_ready));
  endtask

  // Both resets together for 30 ns, released between clock edges
  task automatic both_resets();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #30000;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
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

  // Outputs that carry data, reported when unknown at the end, not judged
  function automatic string unknown_data_outputs();
    string names = "";
    if ($isunknown(res0_tag)) names = {names, " res0_tag"};
    if ($isunknown(res1_tag)) names = {names, " res1_tag"};
    if ($isunknown(res0_hit)) names = {names, " res0_hit"};
    if ($isunknown(res1_hit)) names = {names, " res1_hit"};
    if ($isunknown(res0_error)) names = {names, " res0_error"};
    if ($isunknown(res1_error)) names = {names, " res1_error"};
    if ($isunknown(res0_action)) names = {names, " res0_action"};
    if ($isunknown(res1_action)) names = {names, " res1_action"};
    if ($isunknown(ring_out_data)) names = {names, " ring_out_data"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    if ($isunknown(pscan_out)) names = {names, " pscan_out"};
    return names == "" ? " none" : names;
  endfunction

  `define ALL_PARTS(PORT) \
    {dut.u_part0.PORT, dut.u_part1.PORT, dut.u_part2.PORT, dut.u_part3.PORT, \
     dut.u_part4.PORT, dut.u_part5.PORT, dut.u_part6.PORT, dut.u_part7.PORT}
  `define NOTE_PART(PORT) if ($isunknown(`ALL_PARTS(PORT))) names = {names, `" PORT`"};

  function automatic string unknown_part_data();
    string names = "";
    `NOTE_PART(hrsp0_id) `NOTE_PART(hrsp0_hit) `NOTE_PART(hrsp0_slot) `NOTE_PART(hrsp0_more)
    `NOTE_PART(hrsp0_ptr) `NOTE_PART(hrsp1_id) `NOTE_PART(hrsp1_hit) `NOTE_PART(hrsp1_slot)
    `NOTE_PART(hrsp1_more) `NOTE_PART(hrsp1_ptr) `NOTE_PART(vrsp0_id) `NOTE_PART(vrsp0_hit)
    `NOTE_PART(vrsp0_error) `NOTE_PART(vrsp0_action) `NOTE_PART(vrsp1_id) `NOTE_PART(vrsp1_hit)
    `NOTE_PART(vrsp1_error) `NOTE_PART(vrsp1_action) `NOTE_PART(cfg_rdata) `NOTE_PART(scan_out)
    return names == "" ? " none" : names;
  endfunction

  initial begin
    logic [31:0] status;
    void'($value$plusargs("run=%s", run_name));

    // Both resets low from time 0, then an ID read, a table clear, a BIST
    // and its fail bits
    both_resets();
    expect_ready_after_release("first release");
    repeat (10) @(posedge ring_clk);
    expect_access(KIND_READ, ADDR_ID, 32'd0, ID_VALUE, "ID after both resets");

    run_command(32'h2, "table clear", status);
    if (status[3] !== 1'b1) fault($sformatf("table clear: STATUS %h without clear done", status));
    run_command(32'h1, "BIST", status);
    if (status[2:1] !== 2'b01) fault($sformatf("BIST: STATUS %h, expected done without fail", status));
    expect_access(KIND_READ, ADDR_BIST_FAIL, 32'd0, 32'd0, "BIST_FAIL");

    // A ring reset while a read is in the core, whose answer is dropped
    ring_send(KIND_READ, ADDR_ID, 32'd0);
    repeat (3) @(posedge ring_clk);
    ring_reset();
    expect_silence(60, "read cut by the ring reset");
    expect_access(KIND_READ, ADDR_ID, 32'd0, ID_VALUE, "ID after the ring reset");
    repeat (20) @(posedge ring_clk);

    // A core reset alone, then one more read
    core_reset();
    repeat (40) @(posedge clk);
    expect_id_after_reset("ID after the core reset");
    repeat (20) @(posedge ring_clk);

    // Both resets again, and a last read
    @(negedge ring_clk);
    #100;
    both_resets();
    expect_ready_after_release("second release");
    repeat (10) @(posedge ring_clk);
    expect_access(KIND_READ, ADDR_ID, 32'd0, ID_VALUE, "ID after the second pair of resets");
    expect_silence(20, "end of the run");

    $display("FOUR-STATE %s note: data outputs unknown at the end:%s; partition outputs:%s",
             run_name, unknown_data_outputs(), unknown_part_data());
    $display("FOUR-STATE %s responses %0d, faults %0d, unknown samples: top %0d, partitions %0d, ring %0d",
             run_name, response_count, faults, top_misses, part_misses, ring_misses);
    if (top_misses + part_misses + ring_misses == 0 && faults == 0) $display("FOUR-STATE %s PASS", run_name);
    else $display("FOUR-STATE %s FAIL", run_name);
    $finish;
  end

endmodule
