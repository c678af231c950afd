// Top-level testbench of the lookup pool
`timescale 1ns/1ps
module emt_tb;
  import emt_model_pkg::*;
  import emt_tb_pkg::*;

  // Register map
  localparam logic [15:0] ID          = 16'h0000;
  localparam logic [15:0] CONTROL     = 16'h0001;
  localparam logic [15:0] STATUS      = 16'h0002;
  localparam logic [15:0] BIST_FAIL   = 16'h0003;
  localparam logic [15:0] BIST_INJECT = 16'h0004;
  localparam logic [15:0] LKP_COUNT0  = 16'h0008;
  localparam logic [15:0] LKP_COUNT1  = 16'h0009;
  localparam logic [15:0] HIT_COUNT0  = 16'h000A;
  localparam logic [15:0] HIT_COUNT1  = 16'h000B;
  localparam logic [15:0] ERR_COUNT   = 16'h000C;

  localparam int STAGE_KEY0    = 'h800;
  localparam int STAGE_ACTION  = 'h803;
  localparam int ENTRY_WRITE   = 'h804;
  localparam int ENTRY_READ    = 'h805;
  localparam int ERR_INJECT    = 'h806;
  localparam int RB_KEY0       = 'h808;
  localparam int RB_ACTION     = 'h80B;
  localparam int RB_STATUS     = 'h80C;
  localparam int PCONTROL      = 'h810;
  localparam int PSTATUS       = 'h811;
  localparam int PBIST_INJECT  = 'h812;
  localparam int CNT_HASH      = 'h818;
  localparam int CNT_VERIFY    = 'h819;
  localparam int CNT_CORRECTED = 'h81A;
  localparam int CNT_UNCORR    = 'h81B;

  localparam logic [31:0] ID_VALUE = 32'h454D5401;

  // Clocks and resets
  real period_ns = 0.909;
  real ring_ns = 1.25;
  string test_name = "workload";
  string case_dir = "tests/cases";
  int unsigned seed = 1;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  realtime edge_time = 0;

  // Lookup and result ports
  logic        lkp_valid [2];
  logic        lkp_ready [2];
  logic [95:0] lkp_key [2];
  logic [6:0]  lkp_tag [2];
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

  // Scan inputs carry noise in some runs; with test_mode at 0 they must not matter
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [191:0] pscan_in = '0;
  logic [31:0]  scan_out;
  logic [191:0] pscan_out;
  bit           scan_noise = 1'b0;
  bit           scan_data = 1'b0;

  // A tester changes the scan inputs at the falling clk edge
  always @(negedge clk) begin
    if (scan_noise)
      scan_en <= random32()[0];
    if (scan_noise || scan_data) begin
      scan_in <= random32();
      pscan_in <= {random32(), random32(), random32(), random32(), random32(), random32()};
    end
  end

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

  for (genvar p = 0; p < 2; p++) begin : g_port
    emt_tb_port #(.PORT(p)) u_port (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .edge_time  (edge_time),
      .lkp_valid  (lkp_valid[p]),
      .lkp_ready  (lkp_ready[p]),
      .lkp_key    (lkp_key[p]),
      .lkp_tag    (lkp_tag[p]),
      .res_valid  (res_valid[p]),
      .res_tag    (res_tag[p]),
      .res_hit    (res_hit[p]),
      .res_error  (res_error[p]),
      .res_action (res_action[p])
    );
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    keep_going = $test$plusargs("keep_going");
    if (test_name == "ring")
      ring_ns = 5.0;
    void'($value$plusargs("ring_ns=%f", ring_ns));
    seed_random(seed);
  end

  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The design's own assertions hold only once reset has acted: a netlist
  // that starts from all ones is out of reset, with illegal counts, for the
  // first edges. They are switched on 16 edges into the first reset.
  initial begin
    $assertoff;
    wait (rst_n === 1'b0);
    repeat (16) @(posedge clk);
    $asserton;
  end

  // The ring clock starts at an odd offset, because it is asynchronous. In
  // test mode it is held low and gives only the pulses asked for.
  bit          ring_clock_held = 1'b0;
  int unsigned ring_pulses = 0;

  initial begin
    #0.373;
    forever begin
      #(ring_ns / 2.0);
      if (!ring_clock_held)
        ring_clk = ~ring_clk;
      else if (ring_clk)
        ring_clk = 1'b0;
      else if (ring_pulses != 0) begin
        ring_clk = 1'b1;
        ring_pulses--;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    edge_time <= $realtime;
  end

  // Watchdog
  int unsigned watchdog_cycles = 100000;
  always @(negedge clk)
    if (cycle > watchdog_cycles)
      fail("watchdog");

  // -------------------------------------------------------------------------
  // Ring master and monitor
  // -------------------------------------------------------------------------

  typedef struct {
    bit          valid;
    logic [31:0] word;
    bit          forward;
    logic [31:0] expected;
  } ring_word_t;

  typedef struct {
    int unsigned due;
    logic [31:0] word;
  } forward_t;

  typedef enum int {RESPONSE_IDLE, RESPONSE_HEADER, RESPONSE_DATA, RESPONSE_DONE, RESPONSE_LOST} response_state_t;

  ring_word_t      ring_queue [$];
  forward_t        forwards [$];
  int unsigned     ring_cycle = 0;
  bit              ring_judging = 1'b0;
  int unsigned     ring_quiet_until = 0;
  int unsigned     ring_reset_cycles = 0;
  response_state_t response_state = RESPONSE_IDLE;
  logic [31:0]     response_header;
  logic [31:0]     response_data;
  realtime         response_time;
  int unsigned     ring_words_forwarded = 0;

  logic ring_reset_sampled = 1'b0;

  always @(posedge ring_clk)
    ring_reset_sampled <= ring_rst_n;

  always @(negedge ring_clk) begin
    ring_cycle++;
    if ($test$plusargs("trace_ring") && (ring_out_valid || ring_in_valid))
      $display("TRACE ring %0d rst %0d in %0d %08h out %0d %08h state %0d", ring_cycle, ring_reset_sampled,
               ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, response_state);

    // Reset of the ring node: everything on the ring is lost
    if (!ring_reset_sampled) begin
      ring_reset_cycles++;
      forwards.delete();
      if (response_state == RESPONSE_HEADER || response_state == RESPONSE_DATA)
        response_state = RESPONSE_LOST;
      if (ring_reset_cycles == 1)
        ring_quiet_until = ring_cycle + 4;
      if (ring_reset_cycles >= 4)
        ring_judging = 1'b1;
    end else begin
      ring_reset_cycles = 0;
    end

    // Output of the node, as the next node samples it
    if (ring_judging && ring_cycle >= ring_quiet_until && !test_mode) begin
      if (forwards.size() != 0 && forwards[0].due == ring_cycle) begin
        forward_t f;
        f = forwards.pop_front();
        if (!ring_out_valid || ring_out_data != f.word)
          fail($sformatf("ring: forwarded word %08h expected, saw valid %0d data %08h", f.word,
                         ring_out_valid, ring_out_data));
        ring_words_forwarded++;
        if (response_state == RESPONSE_DATA)
          fail("ring: response split by a forwarded word");
      end else if (ring_out_valid) begin
        if (response_state == RESPONSE_HEADER) begin
          response_header = ring_out_data;
          response_state = RESPONSE_DATA;
        end else if (response_state == RESPONSE_DATA) begin
          response_data = ring_out_data;
          response_time = $realtime;
          response_state = RESPONSE_DONE;
        end else begin
          fail($sformatf("ring: unexpected word %08h", ring_out_data));
        end
      end else if (response_state == RESPONSE_DATA) begin
        fail("ring: response header without its data word");
      end
    end else if (forwards.size() != 0 && forwards[0].due <= ring_cycle) begin
      void'(forwards.pop_front());
    end

    // Next input word; idle words carry noise
    if (ring_queue.size() != 0) begin
      ring_word_t w;
      w = ring_queue.pop_front();
      ring_in_valid <= w.valid;
      ring_in_data <= w.valid ? w.word : random32();
      if (w.valid && w.forward && ring_rst_n)
        forwards.push_back('{ring_cycle + 2, w.expected});
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= random32();
    end
  end

  function automatic logic [31:0] ring_header(logic [1:0] kind, logic [5:0] hops, logic [1:0] status,
                                              logic [5:0] reserved, logic [15:0] address);
    return {kind, hops, status, reserved, address};
  endfunction

  function automatic logic [31:0] forwarded_header(logic [31:0] header);
    if (header[31:30] < 2 && header[29:24] != 0)
      return {header[31:30], header[29:24] - 6'd1, header[23:0]};
    return header;
  endfunction

  // A frame that passes the node
  function automatic void queue_forward(logic [31:0] header, logic [31:0] data);
    ring_queue.push_back('{1'b1, header, 1'b1, forwarded_header(header)});
    ring_queue.push_back('{1'b1, data, 1'b1, data});
  endfunction

  // A frame that the node takes
  function automatic void queue_request(bit write, logic [15:0] address, logic [31:0] data);
    ring_queue.push_back('{1'b1, ring_header({1'b0, write}, 6'd0, 2'd0, 6'd0, address), 1'b0, '0});
    ring_queue.push_back('{1'b1, data, 1'b0, '0});
  endfunction

  task automatic ring_idle(int unsigned count);
    repeat (count)
      ring_queue.push_back('{1'b0, '0, 1'b0, '0});
  endtask

  task automatic ring_wait_sent();
    int unsigned guard = 0;
    while (ring_queue.size() != 0 || forwards.size() != 0) begin
      @(negedge ring_clk);
      if (++guard > 1000)
        fail("ring: words not sent");
    end
  endtask

  // Waits for the response to the request in flight and checks its header
  task automatic ring_response(bit write, logic [15:0] address, output logic [1:0] status,
                               output logic [31:0] data, output realtime done);
    int unsigned guard = 0;
    while (response_state != RESPONSE_DONE) begin
      @(negedge ring_clk);
      if (response_state == RESPONSE_LOST) begin
        status = 2'bxx;
        data = 'x;
        done = $realtime;
        return;
      end
      if (++guard > 3000)
        fail($sformatf("ring: no response to %s of %04h", write ? "write" : "read", address));
    end
    response_state = RESPONSE_IDLE;
    status = response_header[23:22];
    data = response_data;
    done = response_time;
    if (response_header[31:30] != 2'd2 || response_header[29:24] != 0 || response_header[21:16] != 0
        || response_header[15:0] != address)
      fail($sformatf("ring: response header %08h to %s of %04h", response_header,
                     write ? "write" : "read", address));
    if ((write || status != 0) && data != 0)
      fail($sformatf("ring: response data %08h with status %0d to %s of %04h", data, status,
                     write ? "write" : "read", address));
  endtask

  realtime last_issue;
  realtime last_done;

  task automatic ring_access(bit write, logic [15:0] address, logic [31:0] wdata,
                             output logic [1:0] status, output logic [31:0] rdata);
    ring_wait_sent();
    last_issue = $realtime;
    response_state = RESPONSE_HEADER;
    queue_request(write, address, wdata);
    ring_idle(2);
    ring_response(write, address, status, rdata, last_done);
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    logic [1:0] status;
    logic [31:0] rdata;
    ring_access(1'b1, address, data, status, rdata);
    if (status !== 2'd0)
      fail($sformatf("ring: write of %04h gave status %0d", address, status));
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] data);
    logic [1:0] status;
    ring_access(1'b0, address, '0, status, data);
    if (status !== 2'd0)
      fail($sformatf("ring: read of %04h gave status %0d", address, status));
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    ring_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: read %08h at %04h, expected %08h under mask %08h", what, data, address,
                     value, mask));
  endtask

  task automatic expect_status(bit write, logic [15:0] address, logic [31:0] wdata, logic [1:0] expected,
                               string what);
    logic [1:0] status;
    logic [31:0] rdata;
    ring_access(write, address, wdata, status, rdata);
    if (status !== expected)
      fail($sformatf("%s: status %0d, expected %0d", what, status, expected));
  endtask

  function automatic logic [15:0] part_address(int part, int offset);
    return 16'h8000 + 16'(part) * 16'h1000 + 16'(offset);
  endfunction

  // -------------------------------------------------------------------------
  // Tables through the ring, mirrored in the model
  // -------------------------------------------------------------------------

  logic [31:0] stage [8][4];
  bit          stage_known [8];
  logic [15:0] injection [8];
  int unsigned next_entry [8];

  function automatic row_t injection_mask(logic [15:0] setting);
    row_t mask = '0;
    if (setting[7])
      mask[setting[6:0]] = !mask[setting[6:0]];
    if (setting[15])
      mask[setting[14:8]] = !mask[setting[14:8]];
    return mask;
  endfunction

  task automatic set_injection(int part, logic [15:0] setting);
    ring_write(part_address(part, ERR_INJECT), {16'd0, setting});
    injection[part] = setting;
  endtask

  // Staging registers are written only where they differ
  task automatic stage_entry(int part, key_t key, action_t action);
    logic [31:0] words [4];
    words[0] = key[31:0];
    words[1] = key[63:32];
    words[2] = key[95:64];
    words[3] = {8'd0, action};
    for (int i = 0; i < 4; i++) begin
      if (!stage_known[part] || stage[part][i] != words[i]) begin
        ring_write(part_address(part, STAGE_KEY0 + i), words[i]);
        stage[part][i] = words[i];
      end
    end
    stage_known[part] = 1'b1;
  endtask

  task automatic write_entry(logic [12:0] ptr, key_t key, action_t action);
    int part = ptr[12:10];
    stage_entry(part, key, action);
    ring_wait_sent();
    tables.write_row(int'(ptr), entry_row(key, action) ^ injection_mask(injection[part]), $realtime);
    ring_write(part_address(part, ENTRY_WRITE), {22'd0, ptr[9:0]});
    tables.row_written(int'(ptr), last_done);
  endtask

  task automatic write_slot(int part, int bucket, int number, logic [31:0] value);
    ring_wait_sent();
    tables.write_slot(part, bucket, number, value, $realtime);
    ring_write(part_address(part, bucket * 8 + number), value);
    tables.slot_written(part, bucket, last_done);
  endtask

  // Entries are handed out across a partition's four SRAMs
  function automatic logic [12:0] new_entry(int part);
    int unsigned n = next_entry[part]++;
    return {3'(part), 2'(n % 4), 8'(n / 4)};
  endfunction

  function automatic int free_slot(int part, int bucket);
    for (int s = 0; s < 8; s++)
      if (!tables.slot(part, bucket, s)[31])
        return s;
    return -1;
  endfunction

  // Key searches take no simulated time, so the watchdog cannot end one that
  // never succeeds. Each gives up after this many draws.
  localparam int unsigned KEY_DRAWS = 100000;

  function automatic key_t key_in_part(int part);
    key_t key;
    int unsigned draws = 0;
    do begin
      key = random_key();
      if (++draws > KEY_DRAWS)
        fail($sformatf("bench: no key with a free slot in partition %0d after %0d draws", part, KEY_DRAWS));
    end while (hash_key(key).part != part || free_slot(part, hash_key(key).bucket) < 0);
    return key;
  endfunction

  function automatic action_t new_action();
    return 24'(random32() | 1);
  endfunction

  // Installs a key in the first free slot of its bucket
  task automatic install(key_t key, int entry_part, output logic [12:0] ptr);
    hash_t h = hash_key(key);
    int s = free_slot(h.part, h.bucket);
    if (s < 0)
      fail("bench: bucket full");
    ptr = new_entry(entry_part);
    write_entry(ptr, key, new_action());
    write_slot(h.part, h.bucket, s, slot_word(1'b1, ptr, h.digest));
  endtask

  // Keys spread evenly over hash partitions and key-store partitions
  task automatic install_spread(int count, output key_t keys[$]);
    logic [12:0] ptr;
    keys.delete();
    for (int i = 0; i < count; i++) begin
      key_t key = key_in_part(i % 8);
      install(key, (i + i / 8) % 8, ptr);
      keys.push_back(key);
    end
  endtask

  // -------------------------------------------------------------------------
  // Traffic control
  // -------------------------------------------------------------------------

  task automatic clk_wait(int unsigned count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic drain();
    int unsigned guard = 0;
    rate[0] = 0;
    rate[1] = 0;
    while (script[0].size() != 0 || script[1].size() != 0 || lkp_valid[0] || lkp_valid[1]
           || outstanding[0] != 0 || outstanding[1] != 0) begin
      @(negedge clk);
      if (++guard > 20000)
        fail($sformatf("lookups not drained: %0d and %0d in flight", outstanding[0], outstanding[1]));
    end
    clk_wait(2);
  endtask

  task automatic traffic(int unsigned per_mille, key_t keys[$]);
    for (int p = 0; p < 2; p++) begin
      pool[p] = keys;
      rate[p] = per_mille;
    end
  endtask

  task automatic wait_ports_open();
    int unsigned guard = 0;
    while (!(lkp_ready[0] && lkp_ready[1])) begin
      @(negedge clk);
      if (++guard > 2000)
        fail("lookup ports did not open");
    end
  endtask

  function automatic int unsigned count_before(realtime times[$], realtime t);
    int unsigned n = 0;
    foreach (times[i])
      if (times[i] < t)
        n++;
    return n;
  endfunction

  function automatic int unsigned count_until(realtime times[$], realtime t);
    int unsigned n = 0;
    foreach (times[i])
      if (times[i] <= t)
        n++;
    return n;
  endfunction

  // Clear or BIST: tables become zero when both ports have closed and one reopens
  int command_phase = 0;
  always @(negedge clk) begin
    if (command_clears) begin
      if (command_phase == 0 && !lkp_ready[0] && !lkp_ready[1])
        command_phase = 1;
      else if (command_phase == 1 && (lkp_ready[0] || lkp_ready[1])) begin
        tables.clear($realtime);
        ports_reopened = $realtime;
        command_clears = 1'b0;
        command_phase = 0;
      end
    end
  end

  // Runs a BIST or clear command and checks that no lookup is accepted while it is busy
  task automatic run_command(logic [31:0] control, int done_bit, output logic [31:0] status);
    realtime written;
    realtime busy_seen = 0;
    int unsigned polls = 0;
    command_clears = 1'b1;
    command_phase = 0;
    ring_write(CONTROL, control);
    written = last_done;
    do begin
      ring_read(STATUS, status);
      if (status[0]) begin
        busy_seen = last_issue;
        if (status[5])
          fail($sformatf("command: ports open while busy, STATUS %08h", status));
        if (status[done_bit])
          fail($sformatf("command: done bit %0d set while busy", done_bit));
      end
      if (++polls > 2000)
        fail("command: no end");
    end while (status[0]);
    if (!status[done_bit])
      fail($sformatf("command: STATUS %08h without done bit %0d", status, done_bit));
    for (int p = 0; p < 2; p++)
      if (busy_seen > written
          && count_before(accept_times[p], busy_seen) != count_before(accept_times[p], written))
        fail($sformatf("command: port %0d accepted a lookup while the command was busy", p));
    wait_ports_open();
    clk_wait(4);
    if (command_clears)
      fail("command: lookup ports never closed");
  endtask

  task automatic table_clear();
    logic [31:0] status;
    run_command(32'h2, 3, status);
  endtask

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  int unsigned reset_cycle = 0;

  task automatic core_reset(int unsigned length);
    @(negedge clk);
    rst_n = 1'b0;
    reset_cycle = cycle;
    clk_wait(length);
    rst_n = 1'b1;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clk_wait(24);
    repeat (8)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ports_open();
    for (int p = 0; p < 8; p++) begin
      stage_known[p] = 1'b0;
      injection[p] = '0;
      next_entry[p] = 0;
    end
    ring_access_after_reset();
    table_clear();
  endtask

  // The node ignores words until its reset release is synchronized, so the
  // first request is repeated until it is answered.
  int unsigned attempts;

  task automatic ring_access_after_reset();
    logic [1:0] status;
    logic [31:0] data;
    attempts = 0;
    while (!ring_reset_sampled)
      @(negedge ring_clk);
    @(negedge ring_clk);
    forever begin
      int unsigned guard = 0;
      attempts++;
      ring_wait_sent();
      last_issue = $realtime;
      response_state = RESPONSE_HEADER;
      queue_request(1'b0, ID, '0);
      ring_idle(2);
      while (response_state == RESPONSE_HEADER && guard < 60) begin
        @(negedge ring_clk);
        guard++;
      end
      if (response_state != RESPONSE_HEADER)
        break;
      if (attempts >= 12)
        fail("ring: node silent after ring reset");
    end
    ring_response(1'b0, ID, status, data, last_done);
    if (status !== 0 || data !== ID_VALUE)
      fail($sformatf("ring: ID read after reset gave status %0d data %08h", status, data));
  endtask

  // -------------------------------------------------------------------------
  // Reference model vectors
  // -------------------------------------------------------------------------

  function automatic int open_case(string name);
    int fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0)
      fail($sformatf("model: cannot read %s/%s", case_dir, name));
    return fd;
  endfunction

  // Next line that is not a comment or blank, split into words
  function automatic bit case_line(int fd, output string words[$]);
    string line;
    words.delete();
    while (!$feof(fd) && words.size() == 0) begin
      string word = "";
      line = "";
      if ($fgets(line, fd) == 0)
        return 1'b0;
      if (line.len() == 0 || line[0] == "#")
        continue;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
          if (word.len() != 0)
            words.push_back(word);
          word = "";
        end else begin
          word = {word, $sformatf("%c", line[i])};
        end
      end
      if (word.len() != 0)
        words.push_back(word);
    end
    return words.size() != 0;
  endfunction

  function automatic logic [255:0] hex(string word);
    logic [255:0] value = '0;
    for (int i = 0; i < word.len(); i++) begin
      byte c = word[i];
      logic [3:0] digit;
      if (c >= "0" && c <= "9")
        digit = 4'(c - "0");
      else if (c >= "a" && c <= "f")
        digit = 4'(c - "a" + 10);
      else if (c >= "A" && c <= "F")
        digit = 4'(c - "A" + 10);
      else
        fail($sformatf("model: '%s' is not a hex number", word));
      value = {value[251:0], digit};
    end
    return value;
  endfunction

  function automatic void expect_words(string words[$], int count, string name);
    if (words.size() != count)
      fail($sformatf("model: line of %0d words in %s, expected %0d", words.size(), name, count));
  endfunction

  task automatic check_model();
    int fd;
    string w[$];
    int total = 0;

    fd = open_case("crc32c.txt");
    while (case_line(fd, w)) begin
      int count = w[0].atoi();
      expect_words(w, 3, "crc32c.txt");
      if (crc32c_bytes(hex(w[1]), count) !== hex(w[2])[31:0])
        fail($sformatf("model: CRC-32C %08h, vector %s", crc32c_bytes(hex(w[1]), count), w[2]));
      total++;
    end
    $fclose(fd);

    fd = open_case("hash_fields.txt");
    while (case_line(fd, w)) begin
      hash_t h;
      expect_words(w, 4, "hash_fields.txt");
      h = hash_fields(hex(w[0])[31:0]);
      if (h.part !== hex(w[1])[2:0] || h.bucket !== hex(w[2])[7:0] || h.digest !== hex(w[3])[17:0])
        fail($sformatf("model: fields of CRC %s", w[0]));
      total++;
    end
    $fclose(fd);

    fd = open_case("secded_encode.txt");
    while (case_line(fd, w)) begin
      logic [119:0] data;
      expect_words(w, 2, "secded_encode.txt");
      data = hex(w[0])[119:0];
      if (secded_check(data) !== hex(w[1])[7:0])
        fail($sformatf("model: check bits %02h of %s, vector %s", secded_check(data), w[0], w[1]));
      total++;
    end
    $fclose(fd);

    fd = open_case("secded_decode.txt");
    while (case_line(fd, w)) begin
      decode_t d;
      expect_words(w, 3, "secded_decode.txt");
      d = secded_decode(hex(w[0])[127:0]);
      if (int'(d.outcome) != w[1].atoi() || (w[1].atoi() != 2 && d.data !== hex(w[2])[119:0]))
        fail($sformatf("model: decode of %s gave outcome %0d", w[0], d.outcome));
      total++;
    end
    $fclose(fd);

    fd = open_case("slot_match.txt");
    while (case_line(fd, w)) begin
      bucket_t b;
      match_t m;
      expect_words(w, 14, "slot_match.txt");
      for (int i = 0; i < 8; i++)
        b[32*i +: 32] = hex(w[i])[31:0];
      m = slot_match(b, hex(w[8])[17:0], hex(w[9])[7:0]);
      if (m.hit != w[10].atoi()
          || (m.hit && (m.slot != w[11].atoi() || m.more != w[12].atoi() || m.ptr !== hex(w[13])[12:0])))
        fail($sformatf("model: slot match of digest %s with mask %s", w[8], w[9]));
      total++;
    end
    $fclose(fd);

    fd = open_case("search.txt");
    while (case_line(fd, w)) begin
      emt_table t = new();
      outcome_t allowed[$];
      outcome_t expected;
      bit branched = 1'b0;
      hash_t h;
      key_t key;
      expect_words(w, 37, "search.txt");
      for (int s = 0; s < 8; s++) begin
        logic [31:0] word = hex(w[2 + 4 * s])[31:0];
        t.write_slot(0, 0, s, word, 0, 0);
        if (word[31])
          t.write_row(int'(word[30:18]), entry_row(hex(w[3 + 4 * s])[95:0], hex(w[4 + 4 * s])[23:0])
                      ^ hex(w[5 + 4 * s])[127:0], 0, 0);
      end
      // The vector names the digest, so the lookup is placed in bucket 0 of partition 0
      h = '{3'd0, 8'd0, hex(w[0])[17:0]};
      key = hex(w[1])[95:0];
      t.explore(key, h, 8'd0, 1'b0, 0, 1.0, 1.0, allowed, branched);
      expected = '{w[34].atoi() != 0, w[35].atoi() != 0, hex(w[36])[23:0]};
      if (allowed.size() != 1 || allowed[0] !== expected)
        fail($sformatf("model: search of key %s gave hit %0d error %0d action %06h", w[1], allowed[0].hit,
                       allowed[0].error, allowed[0].action));
      total++;
    end
    $fclose(fd);

    if (failures == 0)
      $display("CHECK model vectors: %0d cases from %s", total, case_dir);
  endtask

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------

  `include "emt_tb_runs.svh"

  initial begin
    for (int p = 0; p < 2; p++) begin
      rate[p] = 0;
      offer_in_reset[p] = 1'b0;
      accepted[p] = 0;
      presented[p] = 0;
      hits[p] = 0;
      errors[p] = 0;
      dropped[p] = 0;
      outstanding[p] = 0;
      count_lookups[p] = 0;
      count_hits[p] = 0;
    end
    count_errors = 0;
    judging = 1'b0;
    command_clears = 1'b0;
    track_latency = 1'b0;
    reset_statistics();
    #0.01;
    check_model();
    case (test_name)
      "workload":      run_workload();
      "latency":       run_latency();
      "false_hit":     run_false_hit();
      "rewrite":       run_rewrite();
      "hot_partition": run_hot_partition();
      "ecc":           run_ecc();
      "commands":      run_commands();
      "core_reset":    run_core_reset();
      "ring_reset":    run_ring_reset();
      "ring":          run_ring();
      "backpressure":  run_backpressure();
      "shift":         run_shift();
      "shift_power":   run_shift_power();
      "model":         ;
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    $display("CHECK results: port 0 %0d (%0d hits), port 1 %0d (%0d hits), %0d errors, %0d dropped by reset",
             presented[0], hits[0], presented[1], hits[1], errors[0] + errors[1], dropped[0] + dropped[1]);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d failures", failures);
      $fatal(1, "bench failed");
    end
    $finish;
  end

endmodule
