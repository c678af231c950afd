// Ring writes met by core resets, ring resets or both, swept against the phase of the ring clock
`timescale 1ns/1ps
module emt_reset_xing_tb;
  import emt_model_pkg::*;
  import emt_tb_pkg::seed_random;
  import emt_tb_pkg::random32;
  import emt_tb_pkg::random_below;
  import emt_tb_pkg::random_key;

  // Register map
  localparam logic [15:0] ID      = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] STATUS  = 16'h0002;

  localparam int STAGE_KEY0   = 'h800;
  localparam int ENTRY_WRITE  = 'h804;
  localparam int ENTRY_READ   = 'h805;
  localparam int ERR_INJECT   = 'h806;
  localparam int RB_KEY0      = 'h808;
  localparam int RB_STATUS    = 'h80C;

  localparam logic [31:0] ID_VALUE = 32'h454D5401;

  // Sweep
  localparam int OFFSETS = 16;
  localparam int KINDS = 3;
  localparam int KIND_INJECT = 0;
  localparam int KIND_ENTRY = 1;
  localparam int KIND_CLEAR = 2;

  // Edges after the low sample of rst_n in which lkpN_ready may still show
  // its value from before the reset
  localparam int RESET_WINDOW = 8;

  // After a one-edge reset an access that reaches the node up to six ring
  // cycles after the core has left reset may still end with status 1. The
  // core leaves reset one edge before lkpN_ready rises.
  localparam int LATE_RING_CYCLES = 6;

  // Entries sit in the middle rows, so that a clear that a reset stopped
  // after a few rows has not reached them from either end.
  localparam int MIDDLE_FIRST = 96;
  localparam int MIDDLE_ROWS = 64;

  // Clocks and resets
  real         period_ns = 0.909;
  real         ring_ns = 5.0;
  int unsigned seed = 1;
  int unsigned rounds = 1;
  int unsigned offset_step = 1;
  int unsigned jitter_ps = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Lookup and result ports
  logic        lkp_valid [2] = '{1'b0, 1'b0};
  logic        lkp_ready [2];
  logic [95:0] lkp_key [2] = '{96'd0, 96'd0};
  logic [6:0]  lkp_tag [2] = '{7'd0, 7'd0};
  logic        res_valid [2];
  logic [6:0]  res_tag [2];
  logic        res_hit [2];
  logic        res_error [2];
  logic [23:0] res_action [2];

  // Ring
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  // Test ports, idle
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [191:0] pscan_in = '0;
  logic [31:0]  scan_out;
  logic [191:0] pscan_out;

  emt_pool dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lkp0_valid     (lkp_valid[0]),
    .lkp0_ready     (lkp_ready[0]),
    .lkp0_key       (lkp_key[0]),
    .lkp0_tag       (lkp_tag[0]),
    .res0_valid     (res_valid[0]),
    .res0_tag       (res_tag[0]),
    .res0_hit       (res_hit[0]),
    .res0_error     (res_error[0]),
    .res0_action    (res_action[0]),
    .lkp1_valid     (lkp_valid[1]),
    .lkp1_ready     (lkp_ready[1]),
    .lkp1_key       (lkp_key[1]),
    .lkp1_tag       (lkp_tag[1]),
    .res1_valid     (res_valid[1]),
    .res1_tag       (res_tag[1]),
    .res1_hit       (res_hit[1]),
    .res1_error     (res_error[1]),
    .res1_action    (res_action[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pscan_in       (pscan_in),
    .pscan_out      (pscan_out)
  );

  // -------------------------------------------------------------------------
  // Clocks, counters and watchdog
  // -------------------------------------------------------------------------

  int unsigned clk_cycles = 0;
  int unsigned ring_edges = 0;
  realtime     last_clk_rise = 0;
  int unsigned watchdog_cycles = 100000;

  // The ring clock has its own generator, so that its draws do not move
  // the keys and values of a run.
  localparam int STRETCH_MAX_PS = 400;

  logic [31:0] ring_random = 32'h1;
  int unsigned steer_ps = 0;
  bit          steering = 1'b0;
  realtime     ring_next_fall = 0;

  function automatic int unsigned ring_draw(int unsigned limit);
    ring_random = ring_random * 32'd1664525 + 32'd1013904223;
    return (limit == 0) ? 0 : ring_random[31:8] % limit;
  endfunction

  // Each ring cycle is stretched by up to 400 ps: by the steer while one is
  // pending, at random while none is being set up. Stretches are even, so
  // that both halves are whole picoseconds.
  task automatic run_clocks();
    fork
      begin
        #0.001;
        forever #(period_ns / 2.0) clk = ~clk;
      end
      begin
        #(0.373 + real'(ring_draw(909)) / 1000.0);
        forever begin
          int unsigned stretch = 0;
          if (steer_ps != 0) begin
            stretch = (steer_ps > STRETCH_MAX_PS) ? STRETCH_MAX_PS : steer_ps;
            steer_ps -= stretch;
          end else if (!steering) begin
            stretch = 2 * ring_draw(jitter_ps / 2 + 1);
          end
          ring_next_fall = $realtime + ring_ns + real'(stretch) / 1000.0;
          #((ring_ns + real'(stretch) / 1000.0) / 2.0) ring_clk = 1'b1;
          #((ring_ns + real'(stretch) / 1000.0) / 2.0) ring_clk = 1'b0;
        end
      end
    join_none
  endtask

  realtime clk_rise_before = 0;

  always @(posedge clk) begin
    clk_cycles++;
    clk_rise_before = last_clk_rise;
    last_clk_rise = $realtime;
  end

  always @(negedge clk)
    if (clk_cycles > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: %0d clk cycles", clk_cycles);
      $fatal(1, "watchdog");
    end

  // -------------------------------------------------------------------------
  // Verdicts
  // -------------------------------------------------------------------------

  int unsigned violations = 0;

  function automatic void violation(string text);
    $display("BENCH FAIL %s (cycle %0d, %0t)", text, clk_cycles, $realtime);
    violations++;
  endfunction

  // The bench cannot go on after a broken ring exchange
  function automatic void stop(string text);
    $display("BENCH FAIL %s (cycle %0d, %0t)", text, clk_cycles, $realtime);
    $fatal(1, "bench stopped");
  endfunction

  // -------------------------------------------------------------------------
  // Ring master and monitor
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic        data_word;
    logic [31:0] word;
  } ring_word_t;

  ring_word_t  ring_queue [$];
  bit          ring_watch = 1'b0;
  bit          response_wanted = 1'b0;
  int unsigned response_words = 0;
  logic [31:0] response_header = '0;
  logic [31:0] response_data = '0;
  int unsigned reach_edge = 0;
  int          reach_phase_ps = 0;
  event        data_driven;
  event        header_driven;

  // Ring reset as the ports show it: the edge that first samples ring_rst_n
  // low, and the first one that samples it high again
  int unsigned ring_low_edge = 0;
  int unsigned ring_release_edge = 0;
  bit          response_lost = 1'b0;
  bit          response_cut = 1'b0;
  bit          cut_watch = 1'b0;

  // Phase of the edge that samples a request's data word, after clk's rise
  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_edges == reach_edge) begin
      reach_phase_ps = int'(($realtime - last_clk_rise) * 1000.0);
      steering = 1'b0;
    end
  end

  always @(negedge ring_clk) begin
    ring_word_t w;

    // The node may still send a word after the edge that follows the first
    // low sample of ring_rst_n, and nothing after the edge after that. A
    // response not complete by then is lost, and any later word before the
    // next request is unexpected.
    if (ring_watch && cut_watch && ring_low_edge != 0 && ring_edges == ring_low_edge + 2 && response_wanted
        && response_words < 2) begin
      response_lost = 1'b1;
      response_cut = (response_words == 1);
      response_wanted = 1'b0;
      response_words = 0;
    end

    if (ring_watch) begin
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
        stop("ring: ring_out_valid unknown");
      if (ring_out_valid) begin
        if (!response_wanted || response_words >= 2)
          stop($sformatf("ring: unexpected word %08h%s", ring_out_data,
                         (ring_low_edge != 0 && ring_edges > ring_low_edge)
                         ? $sformatf(" %0d ring edges after the first low sample of ring_rst_n", ring_edges - ring_low_edge)
                         : ""));
        if (response_words == 0)
          response_header = ring_out_data;
        else
          response_data = ring_out_data;
        response_words++;
      end else if (response_words == 1) begin
        stop("ring: response header without its data word");
      end
    end

    // Idle words carry noise
    if (ring_queue.size() != 0) begin
      w = ring_queue.pop_front();
      ring_in_valid <= w.valid;
      ring_in_data <= w.valid ? w.word : random32();
      if (w.data_word) begin
        reach_edge = ring_edges + 1;
        ->data_driven;
      end else if (w.valid) begin
        ->header_driven;
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= random32();
    end
  end

  task automatic ring_idle(int unsigned count);
    repeat (count)
      ring_queue.push_back('{1'b0, 1'b0, 32'd0});
  endtask

  // Core reset and port state as the ports show it
  typedef enum int {PORTS_UNKNOWN, PORTS_WAITING, PORTS_OPEN} ports_t;

  ports_t      ports = PORTS_UNKNOWN;
  int unsigned reset_cycle = 0;
  int unsigned ready_rise_edge = 0;
  bit          ports_fell = 1'b0;

  always @(negedge clk) begin
    if (ports == PORTS_WAITING && clk_cycles > reset_cycle + RESET_WINDOW) begin
      if (lkp_ready[0] === 1'b1 || lkp_ready[1] === 1'b1) begin
        if (ready_rise_edge == 0)
          ready_rise_edge = ring_edges;
        if (lkp_ready[0] === 1'b1 && lkp_ready[1] === 1'b1)
          ports = PORTS_OPEN;
      end
    end else if (ports == PORTS_OPEN && (lkp_ready[0] !== 1'b1 || lkp_ready[1] !== 1'b1)) begin
      ports_fell = 1'b1;
    end
  end

  // Status 1 after lkpN_ready rose
  int unsigned late_answers = 0;
  int unsigned latest_late = 0;
  int unsigned too_late = 0;

  function automatic void check_response(bit write, logic [15:0] address);
    if (response_header[31:30] != 2'd2 || response_header[29:24] != 0 || response_header[21:16] != 0
        || response_header[15:0] != address)
      stop($sformatf("ring: response header %08h to %s of %04h", response_header,
                     write ? "write" : "read", address));
    if ((write || response_header[23:22] != 0) && response_data != 0)
      stop($sformatf("ring: response data %08h with status %0d to %s of %04h", response_data,
                     response_header[23:22], write ? "write" : "read", address));
  endfunction

  // One request to this node and its response
  task automatic ring_try(bit write, logic [15:0] address, logic [31:0] wdata, int unsigned patience,
                          output bit answered, output logic [1:0] status, output logic [31:0] rdata);
    int unsigned guard = 0;
    response_words = 0;
    response_wanted = 1'b1;
    ring_queue.push_back('{1'b1, 1'b0, {1'b0, write, 6'd0, 2'd0, 6'd0, address}});
    ring_queue.push_back('{1'b1, 1'b1, wdata});
    ring_idle(2);
    while (response_words < 2 && guard < patience) begin
      @(negedge ring_clk);
      guard++;
    end
    answered = (response_words == 2);
    status = response_header[23:22];
    rdata = response_data;
    if (!answered)
      return;
    response_wanted = 1'b0;
    check_response(write, address);

    if (status == 2'd1 && ports == PORTS_OPEN && reach_edge > ready_rise_edge) begin
      int unsigned late = reach_edge - ready_rise_edge;
      late_answers++;
      if (late > latest_late)
        latest_late = late;
      if (late > LATE_RING_CYCLES)
        too_late++;
    end
  endtask

  task automatic ring_access(bit write, logic [15:0] address, logic [31:0] wdata,
                             output logic [1:0] status, output logic [31:0] rdata);
    bit answered;
    ring_try(write, address, wdata, 200, answered, status, rdata);
    if (!answered)
      stop($sformatf("ring: no response to %s of %04h", write ? "write" : "read", address));
  endtask

  // Software's rule: an access answered with status 1 is repeated, and one
  // answered busy waits for the command to end.
  int unsigned busy_answers = 0;
  int unsigned repeats = 0;

  task automatic wait_command_done();
    logic [1:0] status;
    logic [31:0] data;
    int unsigned polls = 0;
    do begin
      ring_access(1'b0, STATUS, 32'd0, status, data);
      if (++polls > 400)
        stop("command: STATUS bit 0 did not fall");
    end while (status != 0 || data[0]);
  endtask

  task automatic settled_access(bit write, logic [15:0] address, logic [31:0] wdata,
                                output logic [31:0] rdata);
    logic [1:0] status;
    int unsigned tries = 0;
    forever begin
      ring_access(write, address, wdata, status, rdata);
      if (status == 2'd0)
        return;
      if (status == 2'd1)
        repeats++;
      if (status == 2'd3)
        stop($sformatf("ring: %s of %04h refused", write ? "write" : "read", address));
      if (status == 2'd2) begin
        busy_answers++;
        wait_command_done();
      end
      if (++tries > 40)
        stop($sformatf("ring: %s of %04h not completed in 40 tries", write ? "write" : "read", address));
    end
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    settled_access(1'b1, address, data, rdata);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    settled_access(1'b0, address, 32'd0, data);
  endtask

  function automatic logic [15:0] part_address(int part, int offset);
    return 16'h8000 + 16'(part) * 16'h1000 + 16'(offset);
  endfunction

  // -------------------------------------------------------------------------
  // Core reset and lookups
  // -------------------------------------------------------------------------

  // rst_n low on exactly one rising edge
  task automatic core_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    reset_cycle = clk_cycles;
    ports = PORTS_WAITING;
    ready_rise_edge = 0;
    ports_fell = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // The pulse OFFSET cycles after the data word went onto the ring
  task automatic reset_pulse(int unsigned offset);
    @(data_driven);
    repeat (offset)
      @(negedge clk);
    core_pulse();
  endtask

  task automatic wait_ports_open();
    int unsigned guard = 0;
    while (ports != PORTS_OPEN) begin
      @(negedge clk);
      if (++guard > 5000)
        stop("lookup ports did not open after the core reset");
    end
  endtask

  key_t     lookup_keys [2][$];
  outcome_t lookup_results [2][$];

  // Lookups offered back to back, results in order
  task automatic port_lookups(int port);
    int unsigned sent = 0;
    int unsigned guard = 0;
    logic ready_before = 1'b0;
    lookup_results[port].delete();
    while (lookup_results[port].size() < lookup_keys[port].size()) begin
      @(negedge clk);
      if (res_valid[port] === 1'b1) begin
        if (res_tag[port] != 7'(lookup_results[port].size()))
          stop($sformatf("port %0d: result tag %02h, expected %02h", port, res_tag[port],
                         lookup_results[port].size()));
        lookup_results[port].push_back('{res_hit[port], res_error[port], res_action[port]});
      end
      if (lkp_valid[port] && ready_before)
        sent++;
      lkp_valid[port] = (sent < lookup_keys[port].size());
      if (lkp_valid[port]) begin
        lkp_key[port] = lookup_keys[port][sent];
        lkp_tag[port] = 7'(sent);
      end
      ready_before = lkp_ready[port];
      if (++guard > 2000)
        stop($sformatf("port %0d: lookups not answered", port));
    end
    lkp_valid[port] = 1'b0;
  endtask

  task automatic run_lookups();
    fork
      port_lookups(0);
      port_lookups(1);
    join
  endtask

  // -------------------------------------------------------------------------
  // Table contents
  // -------------------------------------------------------------------------

  typedef struct packed {
    key_t        key;
    action_t     action;
    logic [12:0] ptr;
  } entry_t;

  localparam int TABLE_KEYS = 3;

  entry_t      resident [TABLE_KEYS];
  entry_t      swap [2];
  logic [12:0] swap_ptr = '0;
  int          swap_current = 0;

  function automatic key_t middle_key(int part);
    key_t key;
    hash_t h;
    int unsigned draws = 0;
    do begin
      key = random_key();
      h = hash_key(key);
      if (++draws > 100000)
        stop($sformatf("bench: no key in the middle buckets of partition %0d", part));
    end while (h.part != part || h.bucket < MIDDLE_FIRST || h.bucket >= MIDDLE_FIRST + MIDDLE_ROWS);
    return key;
  endfunction

  function automatic logic [12:0] middle_ptr(int part, int memory);
    return {3'(part), 2'(memory), 8'(MIDDLE_FIRST + random_below(MIDDLE_ROWS))};
  endfunction

  task automatic write_entry(logic [12:0] ptr, key_t key, action_t action);
    int part = ptr[12:10];
    for (int i = 0; i < 3; i++)
      write_register(part_address(part, STAGE_KEY0 + i), key[32*i +: 32]);
    write_register(part_address(part, STAGE_KEY0 + 3), {8'd0, action});
    write_register(part_address(part, ENTRY_WRITE), {22'd0, ptr[9:0]});
  endtask

  task automatic write_slot_of(key_t key, logic [12:0] ptr);
    hash_t h = hash_key(key);
    write_register(part_address(h.part, int'(h.bucket) * 8), slot_word(1'b1, ptr, h.digest));
  endtask

  task automatic install_all();
    foreach (resident[i]) begin
      write_entry(resident[i].ptr, resident[i].key, resident[i].action);
      write_slot_of(resident[i].key, resident[i].ptr);
    end
    write_entry(swap_ptr, swap[swap_current].key, swap[swap_current].action);
    write_slot_of(swap[0].key, swap_ptr);
    write_slot_of(swap[1].key, swap_ptr);
  endtask

  // Read-back of one entry: key bits 31:0, check bits and flags. The check
  // bits cover the action, and the lookups compare it in full.
  task automatic read_entry(logic [12:0] ptr, output logic [31:0] key_low, output logic [31:0] flags);
    int part = ptr[12:10];
    write_register(part_address(part, ENTRY_READ), {22'd0, ptr[9:0]});
    read_register(part_address(part, RB_KEY0), key_low);
    read_register(part_address(part, RB_STATUS), flags);
  endtask

  function automatic bit entry_matches(key_t key, action_t action, logic [31:0] key_low,
                                       logic [31:0] flags);
    return key_low == key[31:0] && flags[9:0] == {2'b00, entry_row(key, action)[127:120]};
  endfunction

  // -------------------------------------------------------------------------
  // Start-up
  // -------------------------------------------------------------------------

  task automatic start_up();
    bit answered;
    logic [1:0] status;
    logic [31:0] data;
    int unsigned attempts = 0;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (24)
      @(negedge clk);
    repeat (8)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    reset_cycle = clk_cycles;
    ready_rise_edge = 0;
    ports = PORTS_WAITING;
    rst_n = 1'b1;
    wait_ports_open();

    // The node ignores words until its reset release is synchronized
    repeat (4)
      @(negedge ring_clk);
    ring_watch = 1'b1;
    do begin
      ring_try(1'b0, ID, 32'd0, 60, answered, status, data);
      if (++attempts > 12)
        stop("ring: node silent after its reset");
    end while (!answered);
    response_wanted = 1'b0;
    if (status != 0 || data != ID_VALUE)
      stop($sformatf("ring: ID read after reset gave status %0d data %08h", status, data));

    // Memories start from any value
    write_register(CONTROL, 32'h2);
    wait_command_done();
    read_register(STATUS, data);
    if (data[5:0] != 6'h28)
      stop($sformatf("clear: STATUS %08h after the first clear", data));
  endtask

  // -------------------------------------------------------------------------
  // Sweep
  // -------------------------------------------------------------------------

  // Three idle words go ahead of a steered request, and the stretch is
  // spread over their cycles, at most 400 ps each. The data word is then
  // sampled 27.5 ring periods plus the stretch after the falling edge at
  // which the steer is set, or one more period for each further idle word.
  localparam int STEER_IDLE = 3;

  task automatic steer_to(int target_ps, int unsigned idle_words = STEER_IDLE);
    int clk_ps;
    int rise_ps;
    int start_ps;
    int guess_ps;
    int stretch_ps;
    realtime start;
    steering = 1'b1;
    repeat (2)
      @(negedge ring_clk);
    start = $realtime;
    start_ps = int'(start * 1000.0);
    #0.1;
    clk_ps = int'((last_clk_rise - clk_rise_before) * 1000.0);
    rise_ps = int'(last_clk_rise * 1000.0);
    guess_ps = start_ps + int'(ring_ns * 1000.0) * (idle_words + 2) + int'(ring_ns * 500.0);
    stretch_ps = (target_ps - (guess_ps - rise_ps) % clk_ps + 2 * clk_ps) % clk_ps;
    steer_ps = stretch_ps & ~1;
    ring_idle(idle_words);
  endtask

  string       kind_names [KINDS] = '{"ERR_INJECT", "ENTRY_WRITE", "CONTROL clear"};
  int unsigned cases [KINDS] = '{0, 0, 0};
  int unsigned met [KINDS] = '{0, 0, 0};
  int unsigned completed [KINDS] = '{0, 0, 0};
  int unsigned landed [KINDS] = '{0, 0, 0};
  int unsigned acted [KINDS] = '{0, 0, 0};
  int unsigned phase_bins [KINDS] = '{0, 0, 0};
  int unsigned restores = 0;
  bit          acted_now = 1'b0;

  // An effect that the reset cannot explain
  function automatic void caught(string text);
    acted_now = 1'b1;
    violation(text);
  endfunction

  // Lookups agree with the entry read back, and the old contents are
  // written again where the write left neither
  task automatic check_swap_lookups(string what, int found);
    lookup_keys[0] = '{swap[0].key};
    lookup_keys[1] = '{swap[1].key};
    run_lookups();
    for (int i = 0; i < 2; i++) begin
      outcome_t expected = '0;
      if (found == i)
        expected = '{1'b1, 1'b0, swap[i].action};
      if (lookup_results[i][0] != expected)
        violation($sformatf("%s: lookup of key %0d gave hit %0d error %0d action %06h, expected hit %0d",
                            what, i, lookup_results[i][0].hit, lookup_results[i][0].error,
                            lookup_results[i][0].action, found == i));
    end
    if (found < 0) begin
      write_entry(swap_ptr, swap[swap_current].key, swap[swap_current].action);
      restores++;
    end else begin
      swap_current = found;
    end
  endtask

  task automatic run_case(int kind, int unsigned offset, int target_ps);
    logic [15:0] address;
    logic [31:0] wdata;
    logic [1:0]  status;
    logic [31:0] rdata;
    int          phase_ps;
    string       what;
    int          target = 1 - swap_current;
    int          part = random_below(8);

    case (kind)
      KIND_INJECT: begin
        address = part_address(part, ERR_INJECT);
        wdata = {16'(random32()), 16'(random32()) | 16'h0080};
      end
      KIND_ENTRY: begin
        for (int i = 0; i < 3; i++)
          write_register(part_address(swap_ptr[12:10], STAGE_KEY0 + i), swap[target].key[32*i +: 32]);
        write_register(part_address(swap_ptr[12:10], STAGE_KEY0 + 3), {8'd0, swap[target].action});
        address = part_address(swap_ptr[12:10], ENTRY_WRITE);
        wdata = {22'd0, swap_ptr[9:0]};
      end
      default: begin
        address = CONTROL;
        wdata = 32'h2;
      end
    endcase

    // Request and reset
    steer_to(target_ps);
    fork
      reset_pulse(offset);
      ring_access(1'b1, address, wdata, status, rdata);
    join
    phase_ps = reach_phase_ps;
    what = $sformatf("%s write %08h to %04h, reset %0d cycles after the data word, ring phase %0d ps, status %0d",
                     kind_names[kind], wdata, address, offset, phase_ps, status);
    if (phase_ps < target_ps - 4 || phase_ps > target_ps + 4)
      stop($sformatf("bench: ring phase %0d ps, steered to %0d ps", phase_ps, target_ps));
    cases[kind]++;
    phase_bins[kind] |= 1 << phase_eighth(phase_ps);
    acted_now = 1'b0;
    if (status == 2'd1)
      met[kind]++;
    else if (status == 2'd0)
      completed[kind]++;
    else
      violation({what, ": status not 0 or 1"});

    wait_ports_open();

    case (kind)
      KIND_INJECT: begin
        logic [31:0] value;
        read_register(address, value);
        if (value[15:0] != 0) begin
          if (status == 2'd1)
            caught($sformatf("%s: ERR_INJECT reads %04h after the reset", what, value[15:0]));
          else if (value[15:0] != wdata[15:0])
            violation($sformatf("%s: ERR_INJECT reads %04h after the reset", what, value[15:0]));
          else
            landed[kind]++;
          write_register(address, 32'd0);
        end
      end

      KIND_ENTRY: begin
        logic [31:0] key_low;
        logic [31:0] flags;
        int          found = -1;
        read_entry(swap_ptr, key_low, flags);
        for (int i = 0; i < 2; i++)
          if (entry_matches(swap[i].key, swap[i].action, key_low, flags))
            found = i;

        // A status-0 write that crossed after the reset writes whatever the
        // reset left in the staging registers.
        if (status == 2'd0 && found != target) begin
          key_t        staged_key;
          logic [31:0] staged_action;
          for (int i = 0; i < 3; i++) begin
            logic [31:0] word;
            read_register(part_address(swap_ptr[12:10], STAGE_KEY0 + i), word);
            staged_key[32*i +: 32] = word;
          end
          read_register(part_address(swap_ptr[12:10], STAGE_KEY0 + 3), staged_action);
          if (entry_matches(staged_key, staged_action[23:0], key_low, flags))
            landed[kind]++;
          else
            violation($sformatf("%s: entry reads key %08h status %03h, not the one written",
                                what, key_low, flags[9:0]));
        end else if (status == 2'd1 && found < 0) begin
          caught($sformatf("%s: entry reads key %08h status %03h, neither the old nor the new one",
                           what, key_low, flags[9:0]));
        end else if (found == target) begin
          landed[kind]++;
        end

        check_swap_lookups(what, found);
      end

      default: begin
        logic [31:0] value;
        int unsigned hits = 0;
        bit          cleared_after;
        read_register(STATUS, value);
        if (status == 2'd0 && value[0]) begin
          wait_command_done();
          read_register(STATUS, value);
        end
        cleared_after = value[3];
        if (status == 2'd1 && (value[0] || value[3] || ports_fell))
          caught($sformatf("%s: STATUS %08h after the reset%s", what, value,
                           ports_fell ? ", lookup ports closed again" : ""));
        else if (value[5:0] != (cleared_after ? 6'h28 : 6'h20))
          violation($sformatf("%s: STATUS %08h after the reset", what, value));

        lookup_keys[0] = '{resident[0].key, resident[1].key};
        lookup_keys[1] = '{resident[2].key, swap[swap_current].key};
        run_lookups();
        for (int p = 0; p < 2; p++)
          for (int i = 0; i < lookup_results[p].size(); i++)
            if (lookup_results[p][i].hit)
              hits++;
        if (status == 2'd1 && hits == 0)
          caught({what, ": every table erased"});
        else if (cleared_after && hits != 0)
          violation($sformatf("%s: %0d keys still hit after a clear that finished", what, hits));
        if (cleared_after)
          landed[kind]++;
        if (hits != TABLE_KEYS + 1) begin
          install_all();
          restores++;
        end
      end
    endcase

    if (acted_now)
      acted[kind]++;
    if (kind != KIND_CLEAR && busy_answers != 0)
      violation($sformatf("%s: %0d accesses answered busy with no command started", what, busy_answers));
    busy_answers = 0;
  endtask

  // ERR_INJECT writes sent 0 to 35 cycles after a one-edge reset reach the
  // node on both sides of the rise of lkpN_ready. Each seed takes every
  // sixth wait from its own start. The next reset clears what they wrote.
  localparam int RELEASE_WAITS = 6;

  int unsigned release_writes = 0;
  int unsigned release_met = 0;
  int          release_latest_met = -1000;
  int          release_earliest_done = 1000;

  task automatic run_release_probe();
    for (int step = 0; step < RELEASE_WAITS; step++) begin
      logic [1:0]  status;
      logic [31:0] rdata;
      logic [31:0] value;
      int          part = random_below(8);
      logic [15:0] address = part_address(part, ERR_INJECT);
      logic [31:0] wdata = {16'd0, 16'(random32()) | 16'h0080};
      int          wait_cycles = 6 * step + 2 * (int'(seed) % 3);
      int          after;
      string       what;

      core_pulse();
      repeat (wait_cycles)
        @(negedge clk);
      ring_access(1'b1, address, wdata, status, rdata);

      // Ready still low at the response: the write reached the node before it rose
      after = (ready_rise_edge != 0) ? int'(reach_edge) - int'(ready_rise_edge) : -1;
      what = $sformatf("ERR_INJECT write %08h to %04h %0d cycles after a reset, %0d ring cycles after lkpN_ready rose, status %0d",
                       wdata, address, wait_cycles, after, status);
      release_writes++;
      wait_ports_open();
      read_register(address, value);
      if (status == 2'd1) begin
        release_met++;
        if (after > release_latest_met)
          release_latest_met = after;
        if (value[15:0] != 0)
          violation($sformatf("%s: ERR_INJECT reads %04h", what, value[15:0]));
      end else if (status == 2'd0) begin
        if (after < release_earliest_done)
          release_earliest_done = after;
        if (value[15:0] != wdata[15:0])
          violation($sformatf("%s: ERR_INJECT reads %04h", what, value[15:0]));
      end else begin
        violation({what, ": status not 0 or 1"});
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Two resets
  // -------------------------------------------------------------------------

  // The second reset's first low sample comes 10 to 60 clk cycles after the
  // first one's, which places its core reset anywhere from inside the first
  // one to well after the node has seen the notice fall. Each gap takes one
  // ERR_INJECT write whose data word reaches the node LEAD ring cycles after
  // the first reset, for every fifth lead from a start that moves with the
  // gap and the seed.
  localparam int GAP_FIRST = 10;
  localparam int GAP_LAST = 60;
  localparam int LEADS = 20;
  localparam int LEAD_STEP = 5;

  // Watchdog allowance for each pair
  localparam int PAIR_CYCLES = 3000;

  bit          double_run = 1'b0;
  int unsigned pairs = 0;
  int unsigned pairs_met = 0;
  int unsigned pairs_completed = 0;
  int unsigned pairs_landed = 0;
  int unsigned pairs_acted = 0;
  int unsigned pairs_early = 0;
  int unsigned pair_phases = 0;
  int unsigned id_repeats = 0;

  task automatic run_pair(int unsigned gap, int unsigned lead, int clk_ps, int target_ps);
    logic [1:0]  status;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] id;
    int          part = random_below(8);
    logic [15:0] address = part_address(part, ERR_INJECT);
    logic [31:0] wdata = {16'(random32()), 16'(random32()) | 16'h0080};
    int unsigned first_edge;
    int unsigned first_cycle = 0;
    int unsigned second_cycle = 0;
    bit          second_started = 1'b0;
    bit          answered_early = 1'b0;
    int          phase_ps;
    string       what;

    // The first reset follows the third idle word, after the steer's
    // stretch, so the data word reaches the node exactly LEAD ring cycles
    // after the ring edge that starts it.
    steer_to(target_ps, STEER_IDLE + lead);
    first_edge = ring_edges + STEER_IDLE + 3;
    fork
      begin
        wait (ring_edges >= first_edge);
        core_pulse();
        first_cycle = reset_cycle;
        repeat (gap - 2)
          @(negedge clk);
        second_started = 1'b1;
        core_pulse();
        second_cycle = reset_cycle;
      end
      begin
        ring_access(1'b1, address, wdata, status, rdata);
        answered_early = !second_started;
      end
    join

    // A ring edge that meets a clk rise in the same time step may be
    // measured a whole clk period late
    phase_ps = reach_phase_ps;
    if ((phase_ps - target_ps + clk_ps + 4) % clk_ps > 8)
      stop($sformatf("bench: ring phase %0d ps, steered to %0d ps", phase_ps, target_ps));
    if (second_cycle - first_cycle != gap || reach_edge - first_edge != lead)
      stop($sformatf("bench: resets %0d clk cycles apart and data word %0d ring cycles after the first, not %0d and %0d",
                     second_cycle - first_cycle, reach_edge - first_edge, gap, lead));
    what = $sformatf("ERR_INJECT write %08h to %04h, resets %0d clk cycles apart, data word %0d ring cycles after the first, ring phase %0d ps, status %0d",
                     wdata, address, gap, lead, phase_ps, status);
    pairs++;
    pair_phases |= 1 << phase_eighth(phase_ps);

    // Software's first access after the resets
    repeats = 0;
    read_register(ID, id);
    id_repeats += repeats;
    if (id != ID_VALUE)
      violation($sformatf("%s: ID reads %08h", what, id));

    // The second reset clears whatever the write did before it, and the
    // next pair's resets clear what it did after. A write answered before
    // the second reset must therefore read 0, and one answered with status 1
    // must too, or it acted after a reset.
    wait_ports_open();
    read_register(address, value);
    if (status == 2'd1) begin
      pairs_met++;
      if (value[15:0] != 0) begin
        pairs_acted++;
        violation($sformatf("%s: ERR_INJECT reads %04h after the second reset", what, value[15:0]));
      end
    end else if (status == 2'd0) begin
      pairs_completed++;
      if (answered_early)
        pairs_early++;
      if (value[15:0] == wdata[15:0] && !answered_early)
        pairs_landed++;
      else if (value[15:0] != 0)
        violation($sformatf("%s%s: ERR_INJECT reads %04h after the second reset", what,
                            answered_early ? ", answered before the second reset" : "", value[15:0]));
    end else begin
      violation({what, ": status not 0 or 1"});
    end
    if (busy_answers != 0)
      violation($sformatf("%s: %0d accesses answered busy with no command started", what, busy_answers));
    busy_answers = 0;
  endtask

  task automatic run_pairs(int clk_ps, output bit stopped_early);
    stopped_early = 1'b0;
    for (int gap = GAP_FIRST; gap <= GAP_LAST && !stopped_early; gap++)
      for (int lead = (gap + int'(seed)) % LEAD_STEP; lead < LEADS && !stopped_early; lead += LEAD_STEP) begin
        int eighth = (3 * gap + 5 * (lead / LEAD_STEP) + 7 * int'(seed)) % 8;
        run_pair(gap, lead, clk_ps, (eighth * clk_ps + int'(random_below(clk_ps))) / 8);
        stopped_early = (violations >= 30);
      end

    $display("CHECK two resets %0d to %0d clk cycles apart: %0d pairs, %0d writes ended with status 1, %0d with status 0 (%0d answered before the second reset), %0d took effect, %0d caught acting after a reset; ID read with status 0 after every pair, %0d repeats for status 1; ring phases in %0d of 8 eighths of clk",
             GAP_FIRST, GAP_LAST, pairs, pairs_met, pairs_completed, pairs_early, pairs_landed, pairs_acted,
             id_repeats, bits_set(pair_phases));
    if (pairs_met == 0 || pairs_completed == 0)
      violation("two resets: the writes did not end with both status 0 and status 1");
  endtask

  // -------------------------------------------------------------------------
  // Ring resets
  // -------------------------------------------------------------------------

  // Core reset at the ports: the clk edges that first sample rst_n low and
  // high, and the ring edges counted at the low one
  logic        rst_sampled = 1'b1;
  logic        rst_seen = 1'b1;
  int unsigned core_low_clk = 0;
  int unsigned core_high_clk = 0;
  int unsigned core_low_ring = 0;
  event        core_low_sampled;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && rst_sampled !== 1'b0)
      core_low_ring = ring_edges;
    rst_sampled <= rst_n;
  end

  // lkpN_ready is 0 from the fourth edge after the first low sample of
  // rst_n, and 1 again from the 14th after the first high one. The value
  // seen after edge N is the one that edge N+1 samples.
  bit ready_check = 1'b0;
  bit ready_flagged = 1'b0;

  always @(negedge clk) begin
    if (rst_sampled === 1'b0 && rst_seen !== 1'b0) begin
      core_low_clk = clk_cycles;
      core_high_clk = 0;
      ready_flagged = 1'b0;
      ->core_low_sampled;
    end else if (rst_sampled === 1'b1 && rst_seen === 1'b0) begin
      core_high_clk = clk_cycles;
    end
    rst_seen = rst_sampled;

    if (ready_check && core_low_clk != 0 && !ready_flagged) begin
      if (clk_cycles + 1 >= core_low_clk + 4 && (core_high_clk == 0 || clk_cycles + 1 < core_high_clk + 14)
          && (lkp_ready[0] !== 1'b0 || lkp_ready[1] !== 1'b0)) begin
        violation($sformatf("lkpN_ready %b%b at edge %0d after the first low sample of rst_n%s",
                            lkp_ready[1], lkp_ready[0], clk_cycles + 1 - core_low_clk,
                            core_high_clk == 0 ? "" : $sformatf(", %0d after the first high one",
                                                                clk_cycles + 1 - core_high_clk)));
        ready_flagged = 1'b1;
      end else if (core_high_clk != 0 && clk_cycles + 1 == core_high_clk + 14
                   && (lkp_ready[0] !== 1'b1 || lkp_ready[1] !== 1'b1)) begin
        violation($sformatf("lkpN_ready %b%b at the 14th edge after the first high sample of rst_n",
                            lkp_ready[1], lkp_ready[0]));
        ready_flagged = 1'b1;
      end
    end
  end

  // ring_rst_n low over exactly one rising edge of ring_clk, from now
  realtime ring_fall_time = 0;

  task automatic ring_pulse();
    ring_rst_n = 1'b0;
    ring_low_edge = ring_edges + 1;
    ring_fall_time = $realtime;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release_edge = ring_edges + 1;
  endtask

  // A write whose response a ring reset may cut off
  task automatic ring_write_in_flight(logic [15:0] address, logic [31:0] wdata, output bit answered,
                                      output logic [1:0] status);
    int unsigned guard = 0;
    response_words = 0;
    response_lost = 1'b0;
    response_cut = 1'b0;
    response_wanted = 1'b1;
    cut_watch = 1'b1;
    ring_queue.push_back('{1'b1, 1'b0, {1'b0, 1'b1, 6'd0, 2'd0, 6'd0, address}});
    ring_queue.push_back('{1'b1, 1'b1, wdata});
    ring_idle(2);
    while (response_words < 2 && !response_lost) begin
      @(negedge ring_clk);
      if (++guard > 200)
        stop($sformatf("ring: no response to the write of %04h and no ring reset", address));
    end
    cut_watch = 1'b0;
    answered = (response_words == 2);
    status = response_header[23:22];
    if (answered) begin
      response_wanted = 1'b0;
      check_response(1'b1, address);
    end
  endtask

  // Status-1 answers and lost reads after the resets, by kind of reset:
  // ring reset alone, ring reset around a core reset, both for one edge,
  // both for 30 ns. Ring edges count after lkpN_ready rose (the core left
  // reset one clk edge before) and after ring_rst_n was first sampled high.
  localparam int CLASSES = 4;
  localparam int CLASS_ALONE = 0;
  localparam int CLASS_AROUND = 1;
  localparam int CLASS_BOTH_EDGE = 2;
  localparam int CLASS_BOTH_LONG = 3;
  localparam int NONE = -1000;

  string       class_names [CLASSES] = '{"ring reset alone", "ring reset around a core reset",
                                         "both resets for one edge", "both resets for 30 ns"};
  int unsigned class_cases [CLASSES] = '{0, 0, 0, 0};
  int unsigned class_late [CLASSES] = '{0, 0, 0, 0};
  int          late_after_core [CLASSES] = '{NONE, NONE, NONE, NONE};
  int          late_after_ring [CLASSES] = '{NONE, NONE, NONE, NONE};
  int          lost_after_ring [CLASSES] = '{NONE, NONE, NONE, NONE};
  int          answer_after_core [CLASSES] = '{-NONE, -NONE, -NONE, -NONE};
  int          answer_after_ring [CLASSES] = '{-NONE, -NONE, -NONE, -NONE};
  int unsigned class_lost_reads [CLASSES] = '{0, 0, 0, 0};
  int unsigned class_status1_reads [CLASSES] = '{0, 0, 0, 0};

  localparam int READ_PATIENCE = 40;
  localparam int READ_TRIES = 16;

  // The ring half is out of reset once the synchronized release reaches it,
  // two ring edges after the first high sample of ring_rst_n; words before
  // that are lost. It cannot echo the notice before then, so a ring reset
  // that comes before the node can have seen the notice fall may end the
  // status-1 window later than the core's own limit: the echo leaves at
  // that edge, the notice falls within six clk cycles (about one ring
  // cycle) and the node sees it fall two to three ring edges later.
  localparam int RING_SYNC_EDGES = 2;
  localparam int RING_LATE_CYCLES = 5;

  function automatic int max_of(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min_of(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int window_end(bit core_reset, bit ring_reset);
    int last = NONE;
    if (core_reset)
      last = (ready_rise_edge == 0) ? -NONE : int'(ready_rise_edge) + LATE_RING_CYCLES;
    if (core_reset && ring_reset && int'(ring_low_edge) <= last)
      last = max_of(last, int'(ring_release_edge) + RING_SYNC_EDGES + RING_LATE_CYCLES);
    return last;
  endfunction

  // Ring reads of ID until one is answered with status 0
  task automatic read_id_after_resets(int class_index, bit core_reset, bit ring_reset, string what);
    bit          answered;
    logic [1:0]  status;
    logic [31:0] data;
    int unsigned tries = 0;
    int          after_core;
    int          after_ring;

    forever begin
      ring_try(1'b0, ID, 32'd0, READ_PATIENCE, answered, status, data);
      after_core = (ready_rise_edge != 0 && core_reset) ? int'(reach_edge) - int'(ready_rise_edge) : NONE;
      after_ring = ring_reset ? int'(reach_edge) - int'(ring_release_edge) : NONE;
      if (!answered) begin
        response_wanted = 1'b0;
        response_words = 0;
        class_lost_reads[class_index]++;
        lost_after_ring[class_index] = max_of(lost_after_ring[class_index], after_ring);
        if (!ring_reset)
          violation($sformatf("%s: ID read lost with no ring reset", what));
        else if (after_ring > RING_SYNC_EDGES)
          violation($sformatf("%s: ID read lost, data word %0d ring cycles after ring_rst_n was first sampled high",
                              what, after_ring));
      end else if (status == 2'd1) begin
        class_status1_reads[class_index]++;
        late_after_core[class_index] = max_of(late_after_core[class_index], after_core);
        late_after_ring[class_index] = max_of(late_after_ring[class_index], after_ring);
        if (!core_reset)
          violation($sformatf("%s: ID read answered with status 1 with no core reset", what));
        else if (int'(reach_edge) > window_end(core_reset, ring_reset)) begin
          class_late[class_index]++;
          violation($sformatf("%s: ID read answered with status 1, reached the node %0d ring cycles after lkpN_ready rose and %0d after ring_rst_n was first sampled high",
                              what, after_core, after_ring));
        end
      end else begin
        if (status != 2'd0 || data != ID_VALUE)
          violation($sformatf("%s: ID read answered with status %0d data %08h", what, status, data));
        if (after_core != NONE)
          answer_after_core[class_index] = min_of(answer_after_core[class_index], after_core);
        if (after_ring != NONE)
          answer_after_ring[class_index] = min_of(answer_after_ring[class_index], after_ring);
        return;
      end
      if (++tries >= READ_TRIES)
        stop($sformatf("%s: no ID read answered with status 0 in %0d tries", what, READ_TRIES));
    end
  endtask

  // Outcomes by where the ring reset fell: ring edges from the data word
  // for a ring reset alone, from the first ring edge after the core reset's
  // first low sample otherwise
  localparam int BINS = 24;
  localparam int BIN_ZERO = 4;

  typedef struct {
    int unsigned cases;
    int unsigned status0;
    int unsigned status1;
    int unsigned lost;
    int unsigned cut;
    int unsigned lost_acted;
    int unsigned lost_idle;
  } tally_t;

  tally_t      alone_tally [BINS];
  tally_t      around_tally [BINS];
  int unsigned ring_caught = 0;
  logic [15:0] inject_previous = '0;

  // ERR_INJECT of a partition that holds no entry, for the ring reset alone
  localparam int ALONE_PART = 6;
  localparam int LOOKUPS = 96;

  function automatic int bin_of(int offset);
    return (offset + BIN_ZERO < 0) ? 0 : (offset + BIN_ZERO >= BINS) ? BINS - 1 : offset + BIN_ZERO;
  endfunction

  task automatic prepare_write(int kind, bit alone, output logic [15:0] address, output logic [31:0] wdata);
    int target = 1 - swap_current;
    if (kind == KIND_INJECT) begin
      address = part_address(alone ? ALONE_PART : random_below(8), ERR_INJECT);
      do
        wdata = {16'(random32()), 16'(random32()) | 16'h0080};
      while (alone && wdata[15:0] == inject_previous);
    end else begin
      for (int i = 0; i < 3; i++)
        write_register(part_address(swap_ptr[12:10], STAGE_KEY0 + i), swap[target].key[32*i +: 32]);
      write_register(part_address(swap_ptr[12:10], STAGE_KEY0 + 3), {8'd0, swap[target].action});
      address = part_address(swap_ptr[12:10], ENTRY_WRITE);
      wdata = {22'd0, swap_ptr[9:0]};
    end
  endtask

  // Read back what the write left. A core reset clears ERR_INJECT and the
  // staging registers, so a write that acted after it shows as a nonzero
  // ERR_INJECT or as an entry written from zeros.
  task automatic judge_write(int kind, bit core_reset, logic [15:0] address, logic [31:0] wdata,
                             bit answered, logic [1:0] status, string what, output int effect);
    int target = 1 - swap_current;
    effect = -1;
    if (kind == KIND_INJECT) begin
      logic [31:0] value;
      read_register(address, value);
      if (core_reset) begin
        if (value[15:0] != 0) begin
          ring_caught++;
          violation($sformatf("%s: ERR_INJECT reads %04h after the core reset", what, value[15:0]));
          write_register(address, 32'd0);
        end
      end else begin
        if (value[15:0] == wdata[15:0])
          effect = 1;
        else if (value[15:0] == inject_previous)
          effect = 0;
        else
          violation($sformatf("%s: ERR_INJECT reads %04h, neither %04h nor %04h", what, value[15:0],
                              inject_previous, wdata[15:0]));
        inject_previous = value[15:0];
      end
    end else begin
      logic [31:0] key_low;
      logic [31:0] flags;
      int          found = -1;
      read_entry(swap_ptr, key_low, flags);
      for (int i = 0; i < 2; i++)
        if (entry_matches(swap[i].key, swap[i].action, key_low, flags))
          found = i;
      if (found == target)
        effect = 1;
      else if (found == swap_current)
        effect = 0;
      else if (core_reset && entry_matches('0, '0, key_low, flags)) begin
        ring_caught++;
        violation({what, ": entry written from zeroed staging registers, so after the core reset"});
      end else begin
        violation($sformatf("%s: entry reads key %08h status %03h, neither the old nor the new one",
                            what, key_low, flags[9:0]));
      end

      check_swap_lookups(what, found);
    end

    if (answered && status == 2'd0 && effect == 0)
      violation({what, ": answered with status 0 but took no effect"});
    if (answered && status == 2'd1 && !core_reset)
      violation({what, ": answered with status 1 with no core reset"});
    if (answered && status > 2'd1)
      violation({what, ": status not 0 or 1"});
  endtask

  function automatic tally_t counted(tally_t t, bit answered, logic [1:0] status, int effect);
    t.cases++;
    if (answered && status == 2'd0)
      t.status0++;
    else if (answered && status == 2'd1)
      t.status1++;
    else if (!answered) begin
      t.lost++;
      if (response_cut)
        t.cut++;
      if (effect == 1)
        t.lost_acted++;
      else if (effect == 0)
        t.lost_idle++;
    end
    return t;
  endfunction

  // Lookups of the resident keys, checked against the table
  task automatic resident_lookups(string what);
    for (int p = 0; p < 2; p++) begin
      lookup_keys[p].delete();
      for (int i = 0; i < LOOKUPS; i++)
        lookup_keys[p].push_back(resident[(i + p) % TABLE_KEYS].key);
    end
    run_lookups();
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < LOOKUPS; i++) begin
        entry_t   e = resident[(i + p) % TABLE_KEYS];
        outcome_t expected = '{1'b1, 1'b0, e.action};
        if (lookup_results[p][i] != expected) begin
          violation($sformatf("%s: port %0d lookup %0d gave hit %0d error %0d action %06h, expected %06h",
                              what, p, i, lookup_results[p][i].hit, lookup_results[p][i].error,
                              lookup_results[p][i].action, e.action));
          return;
        end
      end
  endtask

  function automatic string ending_text(bit answered, logic [1:0] status);
    string text;
    if (answered)
      text = $sformatf("status %0d", status);
    else if (response_cut)
      text = "response cut";
    else
      text = "no response";
    return text;
  endfunction

  function automatic string length_text(bit long_resets);
    string text = "for one edge";
    if (long_resets)
      text = "for 30 ns";
    return text;
  endfunction

  function automatic bit phase_near(int phase_ps, int target_ps, int clk_ps);
    return (phase_ps - target_ps + clk_ps + 4) % clk_ps <= 8;
  endfunction

  // One write met by a one-edge ring reset. Alone, the ring reset is first
  // sampled OFFSET ring edges after the data word (-1: on the header) while
  // lookups run. Around a core reset it is first sampled OFFSET ring edges
  // after the first ring edge that follows the core reset's first low
  // sample; for OFFSET of 0 or more the core reset comes DELAY clk cycles
  // after the data word, as in the core reset sweep, and before that the
  // ring reset comes first and the core reset follows within the ring cycle.
  task automatic run_ring_case(int kind, bit with_core, int offset, int unsigned delay, int clk_ps,
                               int target_ps);
    logic [15:0] address;
    logic [31:0] wdata;
    logic [1:0]  status;
    bit          answered;
    int          effect;
    int          measured;
    int          phase_ps;
    int          class_index = with_core ? CLASS_AROUND : CLASS_ALONE;
    string       what;

    prepare_write(kind, !with_core, address, wdata);
    ring_low_edge = 0;
    ring_release_edge = 0;
    steer_to(target_ps);
    fork
      begin
        fork
          ring_write_in_flight(address, wdata, answered, status);
          if (!with_core) begin
            if (offset < 0)
              @(header_driven);
            else begin
              @(data_driven);
              repeat (offset)
                @(negedge ring_clk);
            end
            ring_pulse();
          end else if (offset >= 0) begin
            fork
              reset_pulse(delay);
              begin
                @(core_low_sampled);
                wait (ring_edges >= core_low_ring + offset);
                #0.01;
                ring_pulse();
              end
            join
          end else begin
            fork
              begin
                @(data_driven);
                repeat (delay % 3)
                  @(negedge ring_clk);
                ring_pulse();
              end
              begin
                wait (ring_low_edge != 0 && ring_edges + 1 >= ring_low_edge - offset);
                repeat (delay % 4)
                  @(negedge clk);
                core_pulse();
              end
            join
          end
        join

        phase_ps = reach_phase_ps;
        if (!phase_near(phase_ps, target_ps, clk_ps))
          stop($sformatf("bench: ring phase %0d ps, steered to %0d ps", phase_ps, target_ps));
        measured = with_core ? int'(ring_low_edge) - int'(core_low_ring) - 1
                             : int'(ring_low_edge) - int'(reach_edge);
        if (!with_core)
          what = $sformatf("%s write %08h to %04h, ring reset %0d ring cycles after the data word",
                           kind_names[kind], wdata, address, measured);
        else if (offset >= 0)
          what = $sformatf("%s write %08h to %04h, ring reset %0d ring cycles after the core reset, core reset %0d cycles after the data word",
                           kind_names[kind], wdata, address, measured, delay);
        else
          what = $sformatf("%s write %08h to %04h, ring reset %0d ring cycles after the core reset",
                           kind_names[kind], wdata, address, measured);
        what = $sformatf("%s, ring phase %0d ps, %s", what, phase_ps, ending_text(answered, status));
        class_cases[class_index]++;
        read_id_after_resets(class_index, with_core, 1'b1, what);
      end

      // Lookups run through a ring reset alone
      if (!with_core)
        resident_lookups($sformatf("ring reset %0d ring cycles after the data word", offset));
    join

    if (with_core)
      wait_ports_open();
    judge_write(kind, with_core, address, wdata, answered, status, what, effect);
    if (with_core)
      around_tally[bin_of(measured)] = counted(around_tally[bin_of(measured)], answered, status, effect);
    else
      alone_tally[bin_of(measured)] = counted(alone_tally[bin_of(measured)], answered, status, effect);
    if (busy_answers != 0)
      violation($sformatf("%s: %0d accesses answered busy with no command started", what, busy_answers));
    busy_answers = 0;
  endtask

  // ring_rst_n low at the next falling edge of ring_clk and rst_n low
  // STAGGER clk cycles after it (before it if negative), both for one edge
  // or both for 30 ns
  localparam real LONG_NS = 30.0;

  realtime core_fall_time = 0;

  task automatic both_resets(bit long_resets, int stagger);
    realtime ring_fall;
    #0.01;
    ring_fall = ring_next_fall;
    fork
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_low_edge = ring_edges + 1;
        ring_fall_time = $realtime;
        if (long_resets)
          #(LONG_NS - 0.02);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_release_edge = ring_edges + 1;
      end
      begin
        realtime start = ring_fall + real'(stagger) * period_ns - period_ns / 2.0;
        if (start > $realtime)
          #(start - $realtime);
        @(negedge clk);
        rst_n = 1'b0;
        core_fall_time = $realtime;
        reset_cycle = clk_cycles;
        ports = PORTS_WAITING;
        ready_rise_edge = 0;
        ports_fell = 1'b0;
        if (long_resets)
          #(LONG_NS - 0.02);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
  endtask

  int unsigned both_count [2][2] = '{'{0, 0}, '{0, 0}};   // [long][answered]
  int unsigned both_status1 [2] = '{0, 0};
  real         stagger_low = 1000.0;
  real         stagger_high = -1000.0;

  task automatic run_both_case(int kind, bit long_resets, int stagger, int unsigned lead,
                               int unsigned read_wait, int clk_ps, int target_ps);
    logic [15:0] address;
    logic [31:0] wdata;
    logic [1:0]  status;
    bit          answered;
    int          effect;
    int          phase_ps;
    real         stagger_clk;
    int          class_index = long_resets ? CLASS_BOTH_LONG : CLASS_BOTH_EDGE;
    string       what;

    prepare_write(kind, 1'b0, address, wdata);
    ring_low_edge = 0;
    ring_release_edge = 0;
    steer_to(target_ps);
    fork
      ring_write_in_flight(address, wdata, answered, status);
      begin
        @(data_driven);
        repeat (lead)
          @(negedge ring_clk);
        both_resets(long_resets, stagger);
      end
    join

    phase_ps = reach_phase_ps;
    if (!phase_near(phase_ps, target_ps, clk_ps))
      stop($sformatf("bench: ring phase %0d ps, steered to %0d ps", phase_ps, target_ps));
    stagger_clk = (core_fall_time - ring_fall_time) / period_ns;
    if (stagger_clk < stagger_low)
      stagger_low = stagger_clk;
    if (stagger_clk > stagger_high)
      stagger_high = stagger_clk;
    what = $sformatf("%s write %08h to %04h, both resets %s, rst_n falling %.1f clk cycles after ring_rst_n, ring reset %0d ring cycles after the data word, ring phase %0d ps, %s",
                     kind_names[kind], wdata, address, length_text(long_resets),
                     stagger_clk, int'(ring_low_edge) - int'(reach_edge), phase_ps, ending_text(answered, status));
    class_cases[class_index]++;

    repeat (read_wait)
      @(negedge ring_clk);
    read_id_after_resets(class_index, 1'b1, 1'b1, what);
    wait_ports_open();
    judge_write(kind, 1'b1, address, wdata, answered, status, what, effect);
    both_count[long_resets][answered]++;
    if (answered && status == 2'd1)
      both_status1[long_resets]++;
    if (busy_answers != 0)
      violation($sformatf("%s: %0d accesses answered busy with no command started", what, busy_answers));
    busy_answers = 0;
  endtask

  function automatic string edges_text(int edges);
    return (edges == NONE || edges == -NONE) ? "none" : $sformatf("%0d", edges);
  endfunction

  // In ring cycles: after lkpN_ready rose / after ring_rst_n was first sampled high
  function automatic void report_windows();
    for (int c = 0; c < CLASSES; c++)
      if (class_cases[c] != 0)
        $display("CHECK ID reads, %s: %0d cases; %0d reads lost, the latest %s after ring_rst_n rose (limit %0d); %0d with status 1, the latest %s after lkpN_ready rose and %s after ring_rst_n rose (limits %0d and %0d), %0d beyond; status 0 from %s and %s",
                 class_names[c], class_cases[c], class_lost_reads[c], edges_text(lost_after_ring[c]),
                 RING_SYNC_EDGES, class_status1_reads[c], edges_text(late_after_core[c]),
                 edges_text(late_after_ring[c]), LATE_RING_CYCLES, RING_SYNC_EDGES + RING_LATE_CYCLES,
                 class_late[c], edges_text(answer_after_core[c]), edges_text(answer_after_ring[c]));
  endfunction

  // Sweeps
  localparam int ALONE_FIRST = -1;
  localparam int ALONE_LAST = 8;
  localparam int AROUND_FIRST = -3;
  localparam int AROUND_LAST = 12;
  localparam int STAGGER_MOST = 4;
  localparam int CASE_CYCLES = 3000;

  bit ring_reset_run = 1'b0;
  bit both_resets_run = 1'b0;

  function automatic string tally_line(int offset, tally_t t);
    return $sformatf("%3d: %2d cases, %2d status 0, %2d status 1, %2d lost (%0d cut, %0d took effect, %0d did not)",
                     offset, t.cases, t.status0, t.status1, t.lost, t.cut, t.lost_acted, t.lost_idle);
  endfunction

  task automatic run_ring_resets(int clk_ps, output bit stopped_early);
    int index = 0;
    int unsigned alone_lost = 0;
    int unsigned alone_acted = 0;
    int unsigned alone_idle = 0;
    int unsigned around_lost = 0;
    int unsigned around_status1 = 0;

    stopped_early = 1'b0;
    for (int offset = ALONE_FIRST; offset <= ALONE_LAST && !stopped_early; offset++)
      for (int kind = 0; kind < 2 && !stopped_early; kind++) begin
        int eighth = (3 * index + 5 * kind + 7 * int'(seed)) % 8;
        run_ring_case(kind, 1'b0, offset, 0, clk_ps, (eighth * clk_ps + int'(random_below(clk_ps))) / 8);
        index++;
        stopped_early = (violations >= 30);
      end
    for (int offset = AROUND_FIRST; offset <= AROUND_LAST && !stopped_early; offset++)
      for (int kind = 0; kind < 2 && !stopped_early; kind++) begin
        int eighth = (3 * index + 5 * kind + 7 * int'(seed)) % 8;
        int unsigned delay = (3 * (offset - AROUND_FIRST) + 5 * kind + 7 * int'(seed)) % OFFSETS;
        run_ring_case(kind, 1'b1, offset, delay, clk_ps, (eighth * clk_ps + int'(random_below(clk_ps))) / 8);
        index++;
        stopped_early = (violations >= 30);
      end

    $display("CHECK ring reset alone, by ring cycles after the data word:");
    for (int b = 0; b < BINS; b++)
      if (alone_tally[b].cases != 0) begin
        $display("-   %s", tally_line(b - BIN_ZERO, alone_tally[b]));
        alone_lost += alone_tally[b].lost;
        alone_acted += alone_tally[b].lost_acted;
        alone_idle += alone_tally[b].lost_idle;
      end
    $display("CHECK ring reset around a core reset, by ring cycles after the core reset:");
    for (int b = 0; b < BINS; b++)
      if (around_tally[b].cases != 0) begin
        $display("-   %s", tally_line(b - BIN_ZERO, around_tally[b]));
        around_lost += around_tally[b].lost;
        around_status1 += around_tally[b].status1;
      end
    for (int offset = AROUND_FIRST; offset <= AROUND_LAST; offset++)
      if (around_tally[bin_of(offset)].cases == 0)
        violation($sformatf("ring reset around a core reset: no case %0d ring cycles after it", offset));
    if (alone_acted == 0 || alone_idle == 0)
      violation("ring reset alone: the lost writes did not both take effect and not");
    if (around_lost == 0 || around_status1 == 0)
      violation("ring reset around a core reset: the writes did not end both lost and with status 1");
    $display("CHECK ring resets: %0d writes alone (%0d lost, %0d of them took effect), %0d around a core reset (%0d lost, %0d status 1), %0d caught acting after the core reset",
             class_cases[CLASS_ALONE], alone_lost, alone_acted, class_cases[CLASS_AROUND], around_lost,
             around_status1, ring_caught);
  endtask

  task automatic run_both_resets(int clk_ps, output bit stopped_early);
    int index = 0;
    stopped_early = 1'b0;
    for (int long_resets = 0; long_resets < 2 && !stopped_early; long_resets++)
      for (int stagger = -STAGGER_MOST; stagger <= STAGGER_MOST && !stopped_early; stagger++)
        for (int kind = 0; kind < 2 && !stopped_early; kind++) begin
          int eighth = (3 * index + 7 * int'(seed)) % 8;
          int unsigned lead = (index + int'(seed)) % 7;
          int unsigned read_wait = (3 * index + int'(seed)) % 10;
          run_both_case(kind, long_resets, stagger, lead, read_wait, clk_ps,
                        (eighth * clk_ps + int'(random_below(clk_ps))) / 8);
          index++;
          stopped_early = (violations >= 30);
        end
    for (int long_resets = 0; long_resets < 2; long_resets++) begin
      $display("CHECK both resets %s: %0d writes, %0d answered (%0d with status 1), %0d lost",
               length_text(long_resets), both_count[long_resets][0] + both_count[long_resets][1],
               both_count[long_resets][1], both_status1[long_resets], both_count[long_resets][0]);
      if (both_count[long_resets][0] == 0)
        violation({"both resets ", length_text(long_resets), ": no write lost, so none was in flight"});
    end
    $display("CHECK both resets: rst_n fell %.1f to %.1f clk cycles after ring_rst_n; %0d writes caught acting after the core reset",
             stagger_low, stagger_high, ring_caught);
    if (stagger_low > -1.0 || stagger_high < 1.0)
      violation("both resets: rst_n did not fall on both sides of ring_rst_n");
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  function automatic int phase_eighth(int phase_ps);
    int eighth = (phase_ps * 8) / int'(period_ns * 1000.0 + 0.5);
    return (eighth < 0) ? 0 : (eighth > 7) ? 7 : eighth;
  endfunction

  function automatic int unsigned bits_set(int unsigned value);
    int unsigned n = 0;
    for (int i = 0; i < 32; i++)
      n += (value >> i) & 1;
    return n;
  endfunction

  // Table: resident keys, and one entry that the ENTRY_WRITE cases swap
  // between two contents, each key with a slot naming it
  task automatic set_up_table();
    for (int i = 0; i < TABLE_KEYS; i++)
      resident[i] = '{middle_key(2 * i), 24'(random32() | 1), middle_ptr(2 * i + 1, i)};
    swap_ptr = middle_ptr(7, 2);
    swap[0] = '{middle_key(3), 24'(random32() | 1), swap_ptr};
    swap[1] = '{middle_key(5), 24'(random32() | 1), swap_ptr};
    swap_current = 0;
    install_all();
  endtask

  initial begin
    bit stopped_early;
    int clk_ps;
    int eighth;

    stopped_early = 1'b0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("offset_step=%d", offset_step));
    void'($value$plusargs("jitter_ps=%d", jitter_ps));
    void'($value$plusargs("double=%d", double_run));
    void'($value$plusargs("ring_reset=%d", ring_reset_run));
    void'($value$plusargs("both_resets=%d", both_resets_run));
    if (jitter_ps > STRETCH_MAX_PS)
      stop($sformatf("bench: jitter_ps %0d above %0d", jitter_ps, STRETCH_MAX_PS));
    seed_random(seed);
    ring_random = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    run_clocks();

    start_up();
    clk_ps = int'((last_clk_rise - clk_rise_before) * 1000.0);

    if (double_run) begin
      watchdog_cycles += PAIR_CYCLES * (GAP_LAST - GAP_FIRST + 1) * (LEADS / LEAD_STEP);
      run_pairs(clk_ps, stopped_early);
    end else if (ring_reset_run || both_resets_run) begin
      set_up_table();
      watchdog_cycles += CASE_CYCLES * 60;
      ready_check = 1'b1;
      if (ring_reset_run)
        run_ring_resets(clk_ps, stopped_early);
      else
        run_both_resets(clk_ps, stopped_early);
    end else begin
      set_up_table();
      run_release_probe();

      // Every offset meets each kind at a ring phase in another eighth of clk,
      // and the offsets of one round cover all eight eighths twice.
      for (int round = 0; round < rounds && !stopped_early; round++)
        for (int offset = 0; offset < OFFSETS && !stopped_early; offset++)
          for (int kind = 0; kind < KINDS && !stopped_early; kind++) begin
            eighth = (3 * offset + 5 * round + 7 * int'(seed) + 2 * kind) % 8;
            run_case(kind, offset * offset_step, (eighth * clk_ps + int'(random_below(clk_ps))) / 8);
            stopped_early = (violations >= 30);
          end

      for (int kind = 0; kind < KINDS; kind++) begin
        $display("CHECK %s: %0d writes, %0d ended with status 1, %0d with status 0, %0d took effect, %0d caught acting after the reset; ring phases in %0d of 8 eighths of clk",
                 kind_names[kind], cases[kind], met[kind], completed[kind], landed[kind], acted[kind],
                 bits_set(phase_bins[kind]));
        if (met[kind] == 0)
          violation($sformatf("%s: no write ended with status 1, so the sweep missed the reset window",
                              kind_names[kind]));
      end
      $display("CHECK end of reset: %0d ERR_INJECT writes, %0d ended with status 1 and changed nothing%s, %0d completed%s",
               release_writes, release_met,
               release_met == 0 ? "" : $sformatf(" (the latest reached the node %0d ring cycles after lkpN_ready rose)",
                                                 release_latest_met),
               release_writes - release_met,
               release_met == release_writes ? "" : $sformatf(" (the earliest %0d ring cycles after)",
                                                              release_earliest_done));
      if (release_met == 0 || release_met == release_writes)
        violation("end of reset: the writes did not fall on both sides of the release");
    end

    // The limit is for one reset. A second reset that meets the falling
    // notice raises it again only after the old echo has fallen, which keeps
    // the node answering status 1 for longer, so two resets only report it.
    if (double_run) begin
      $display("CHECK status 1 after lkpN_ready rose: %0d accesses, the latest reached the node %0d ring cycles after it (no limit for two resets)",
               late_answers, latest_late);
    end else if (ring_reset_run || both_resets_run) begin
      report_windows();
    end else begin
      $display("CHECK status 1 after lkpN_ready rose: %0d accesses, the latest reached the node %0d ring cycles after it (limit %0d); %0d table restores",
               late_answers, latest_late, LATE_RING_CYCLES, restores);
      if (too_late != 0)
        violation($sformatf("%0d accesses reaching the node more than %0d ring cycles after lkpN_ready rose ended with status 1",
                            too_late, LATE_RING_CYCLES));
    end

    // Every run ends with a plain read of ID
    begin
      logic [1:0]  status;
      logic [31:0] id;
      ring_access(1'b0, ID, 32'd0, status, id);
      if (status != 2'd0 || id != ID_VALUE)
        violation($sformatf("last ID read: status %0d data %08h", status, id));
      else
        $display("CHECK last ID read: status 0, %08h", id);
    end

    if (stopped_early)
      $display("BENCH FAIL sweep stopped after %0d violations", violations);
    if (violations == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d violations", violations);
      $fatal(1, "bench failed");
    end
    $finish;
  end

endmodule
