// Scan shift of the pool's netlist: every chain of the top and of the partitions
`timescale 1ps/1ps

module checks_scan_tb;

  localparam int CHAINS = 224;  // scan_in[31:0], then pscan_in[191:0]
  localparam int MAX_ROUNDS = 1024;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [191:0] pscan_in = '0;
  wire [31:0] scan_out;
  wire [191:0] pscan_out;
  wire lkp0_ready, lkp1_ready, res0_valid, res1_valid, res0_hit, res1_hit, res0_error, res1_error;
  wire [6:0] res0_tag, res1_tag;
  wire [23:0] res0_action, res1_action;
  wire ring_out_valid;
  wire [31:0] ring_out_data;

  emt_pool dut (
    .clk(clk), .rst_n(1'b1),
    .lkp0_valid(1'b0), .lkp0_ready(lkp0_ready), .lkp0_key(96'd0), .lkp0_tag(7'd0),
    .res0_valid(res0_valid), .res0_tag(res0_tag), .res0_hit(res0_hit), .res0_error(res0_error),
    .res0_action(res0_action),
    .lkp1_valid(1'b0), .lkp1_ready(lkp1_ready), .lkp1_key(96'd0), .lkp1_tag(7'd0),
    .res1_valid(res1_valid), .res1_tag(res1_tag), .res1_hit(res1_hit), .res1_error(res1_error),
    .res1_action(res1_action),
    .ring_clk(ring_clk), .ring_rst_n(1'b1), .ring_in_valid(1'b0), .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out), .pscan_in(pscan_in), .pscan_out(pscan_out)
  );

  always #454.5 clk = ~clk;

  // Pattern of every chain, one line per round
  logic [CHAINS-1:0] pattern [0:MAX_ROUNDS-1];
  int rounds;
  string pattern_file;
  int late;

  function automatic int group_of(int chain);
    return chain < 32 ? 0 : (chain - 32) / 48;
  endfunction

  function automatic logic [CHAINS-1:0] outputs();
    return {pscan_out, scan_out};
  endfunction

  task automatic apply(int group, int round);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (group_of(chain) == group) begin
        if (chain < 32) scan_in[chain] = pattern[round][chain];
        else pscan_in[chain - 32] = pattern[round][chain];
      end
    end
  endtask

  // Edges count from S, the first edge that samples scan_en high
  int edge_count = -1000;
  logic [CHAINS-1:0] last;

  initial begin
    if (!$value$plusargs("rounds=%d", rounds) || !$value$plusargs("pattern=%s", pattern_file)
        || !$value$plusargs("late=%d", late)) begin
      $fatal(1, "checks_scan_tb: +rounds, +pattern and +late are needed");
    end
    if (rounds > MAX_ROUNDS) $fatal(1, "checks_scan_tb: at most %0d rounds", MAX_ROUNDS);
    $readmemb(pattern_file, pattern);

    // The controller clears on clk edges with test_mode low, and test_mode
    // rises while scan_en is low
    repeat (4) @(negedge clk);
    test_mode = 1'b1;
    repeat (4) @(negedge clk);

    // First bit of every chain before scan_en rises, then 8 cycles per round
    for (int group = 0; group < 4; group++) apply(group, 0);
    last = outputs();
    $display("START %b", last);
    scan_en = 1'b1;
    edge_count = -1;
    // scan_en may fall inside the last round: the first low sample at
    // S + 8n + late, which doc/clocking.rst allows from late = -5 to +2
    repeat (8 * rounds + late) @(negedge clk);
    scan_en = 1'b0;

    // The last round ends at F = S + 8n + 6, and capture follows
    repeat (16) @(negedge clk);
    $display("DONE rounds %0d edges %0d", rounds, edge_count);
    $finish;
  end

  always @(posedge clk) edge_count++;

  // Changes of the scan outputs, with the edge that made them, and strobes at
  // each group's falling shift clock edge, where the next bit is applied
  always @(negedge clk) begin
    if (edge_count >= 0) begin
      if (outputs() !== last) begin
        $display("CHANGE %0d %b", edge_count, outputs());
        last = outputs();
      end
      for (int group = 0; group < 4; group++) begin
        if (edge_count >= 8 + 2 * group && (edge_count - 8 - 2 * group) % 8 == 0) begin
          automatic int round = (edge_count - 8 - 2 * group) / 8;
          if (round < rounds) begin
            $display("STROBE %0d %0d %b", group, round, outputs());
            if (round + 1 < rounds) apply(group, round + 1);
          end
        end
      end
    end
  end

endmodule
