// Partition counters past 32 and 64 events, and hash request queues held full, in all eight partitions
`timescale 1ns/1ps
module emt_regs_tb;
  import emt_model_pkg::*;
  import emt_tb_pkg::tables;
  import emt_tb_pkg::cycle;
  import emt_tb_pkg::fail;
  import emt_tb_pkg::seed_random;
  import emt_tb_pkg::random32;
  import emt_tb_pkg::random_key;

  // Register map
  localparam logic [15:0] ID      = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] STATUS  = 16'h0002;

  localparam int STAGE_KEY0    = 'h800;
  localparam int ENTRY_WRITE   = 'h804;
  localparam int ERR_INJECT    = 'h806;
  localparam int CNT_HASH      = 'h818;
  localparam int CNT_VERIFY    = 'h819;
  localparam int CNT_CORRECTED = 'h81A;
  localparam int CNT_UNCORR    = 'h81B;

  localparam logic [31:0] ID_VALUE = 32'h454D5401;

  // Clocks and resets
  real         period_ns = 0.909;
  real         ring_ns = 5.0;
  int unsigned seed = 1;
  int unsigned burst_length = 50;
  int unsigned hot_length = 200;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  realtime edge_time = 0;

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

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("burst=%d", burst_length));
    void'($value$plusargs("hot=%d", hot_length));
    seed_random(seed);
  end

  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock runs at its rated 5 ns and never faster
  initial begin
    #0.373;
    forever #(ring_ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    edge_time <= $realtime;
  end

  // A start from random flop values breaks the design's assertions until
  // the first reset has acted, so they are switched on 16 edges into it.
  initial begin
    $assertoff;
    wait (rst_n === 1'b0);
    repeat (16) @(posedge clk);
    $asserton;
  end

  // Watchdog
  localparam int unsigned WATCHDOG_CYCLES = 200000;

  always @(negedge clk)
    if (cycle > WATCHDOG_CYCLES)
      fail("watchdog");

  // -------------------------------------------------------------------------
  // Lookup drivers and in-order scoreboards
  // -------------------------------------------------------------------------

  typedef struct {
    key_t       key;
    logic [6:0] tag;
    realtime    accepted;
  } lookup_t;

  lookup_t     in_flight [2][$];
  key_t        script [2][$];
  logic        ready_before [2] = '{1'b0, 1'b0};
  bit          judging = 1'b0;
  int unsigned presented [2] = '{0, 0};
  int unsigned hits [2] = '{0, 0};
  int unsigned errors [2] = '{0, 0};

  function automatic string describe(outcome_t o);
    return $sformatf("hit %0d error %0d action %06h", o.hit, o.error, o.action);
  endfunction

  function automatic void check_result(int port);
    lookup_t  head;
    outcome_t allowed [$];
    outcome_t seen;
    bit       found = 1'b0;
    string    list = "";

    if (in_flight[port].size() == 0) begin
      fail($sformatf("port %0d: result with no lookup in flight", port));
      return;
    end
    head = in_flight[port].pop_front();
    presented[port]++;
    if (res_tag[port] !== head.tag)
      fail($sformatf("port %0d: tag %02h, expected %02h", port, res_tag[port], head.tag));

    seen = '{res_hit[port], res_error[port], res_action[port]};
    tables.expect_lookup(head.key, head.accepted, edge_time, allowed);
    foreach (allowed[i]) begin
      if (allowed[i] === seen)
        found = 1'b1;
      list = {list, " {", describe(allowed[i]), "}"};
    end
    if (!found) begin
      $display("accepted at %0t, presented at %0t, %s", head.accepted, edge_time, tables.history(head.key));
      fail($sformatf("port %0d: key %024h tag %02h gave %s, allowed%s", port, head.key, head.tag,
                     describe(seen), list));
    end
    if (seen.hit)
      hits[port]++;
    if (seen.error)
      errors[port]++;
  endfunction

  // Each port offers its script back to back
  always @(negedge clk) begin
    for (int port = 0; port < 2; port++) begin
      bit accept;
      accept = lkp_valid[port] && ready_before[port];
      if (judging) begin
        if (res_valid[port] !== 1'b0 && res_valid[port] !== 1'b1)
          fail($sformatf("port %0d: resN_valid unknown", port));
        else if (res_valid[port])
          check_result(port);
      end
      if (accept)
        in_flight[port].push_back('{lkp_key[port], lkp_tag[port], edge_time});
      if (!lkp_valid[port] || accept) begin
        lkp_valid[port] = 1'b0;
        if (script[port].size() != 0) begin
          lkp_valid[port] = 1'b1;
          lkp_key[port] = script[port].pop_front();
          lkp_tag[port] = random32()[6:0];
        end
      end
      ready_before[port] = lkp_ready[port];
    end
  end

  task automatic drain();
    int unsigned guard = 0;
    while (script[0].size() != 0 || script[1].size() != 0 || lkp_valid[0] || lkp_valid[1]
           || in_flight[0].size() != 0 || in_flight[1].size() != 0) begin
      @(negedge clk);
      if (++guard > 3000)
        fail($sformatf("lookups not drained: %0d and %0d in flight", in_flight[0].size(),
                       in_flight[1].size()));
    end
  endtask

  // -------------------------------------------------------------------------
  // Ring master
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic [31:0] word;
  } ring_word_t;

  ring_word_t  ring_queue [$];
  bit          ring_watch = 1'b0;
  bit          response_wanted = 1'b0;
  int unsigned response_words = 0;
  logic [31:0] response_header = '0;
  logic [31:0] response_data = '0;
  realtime     response_time = 0;
  logic [31:0] ring_noise = 32'h1;

  always @(negedge ring_clk) begin
    ring_word_t w;
    if (ring_watch) begin
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        fail("ring: ring_out_valid unknown");
      end else if (ring_out_valid) begin
        if (!response_wanted || response_words >= 2)
          fail($sformatf("ring: unexpected word %08h", ring_out_data));
        if (response_words == 0) begin
          response_header = ring_out_data;
        end else begin
          response_data = ring_out_data;
          response_time = $realtime;
        end
        response_words++;
      end else if (response_words == 1) begin
        fail("ring: response header without its data word");
      end
    end

    // Idle words carry noise from a generator of their own
    ring_noise = ring_noise * 32'd1664525 + 32'd1013904223;
    if (ring_queue.size() != 0) begin
      w = ring_queue.pop_front();
      ring_in_valid <= w.valid;
      ring_in_data <= w.valid ? w.word : ring_noise;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= ring_noise;
    end
  end

  // One request to this node, with two idle cycles after the frame
  task automatic ring_try(bit write, logic [15:0] address, logic [31:0] wdata, int unsigned patience,
                          output bit answered, output logic [1:0] status, output logic [31:0] rdata);
    int unsigned guard = 0;
    response_words = 0;
    response_wanted = 1'b1;
    ring_queue.push_back('{1'b1, {1'b0, write, 6'd0, 2'd0, 6'd0, address}});
    ring_queue.push_back('{1'b1, wdata});
    ring_queue.push_back('{1'b0, 32'd0});
    ring_queue.push_back('{1'b0, 32'd0});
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
    if (response_header[31:30] != 2'd2 || response_header[29:24] != 0 || response_header[21:16] != 0
        || response_header[15:0] != address)
      fail($sformatf("ring: response header %08h to %s of %04h", response_header,
                     write ? "write" : "read", address));
    if ((write || status != 0) && rdata != 0)
      fail($sformatf("ring: response data %08h with status %0d to %s of %04h", rdata, status,
                     write ? "write" : "read", address));
  endtask

  task automatic ring_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    bit answered;
    logic [1:0] status;
    ring_try(write, address, wdata, 200, answered, status, rdata);
    if (!answered)
      fail($sformatf("ring: no response to %s of %04h", write ? "write" : "read", address));
    else if (status !== 2'd0)
      fail($sformatf("ring: %s of %04h gave status %0d", write ? "write" : "read", address, status));
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    ring_access(1'b1, address, data, rdata);
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] data);
    ring_access(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== value)
      fail($sformatf("%s: read %08h at %04h, expected %08h", what, data, address, value));
  endtask

  function automatic logic [15:0] part_address(int part, int offset);
    return 16'h8000 + 16'(part) * 16'h1000 + 16'(offset);
  endfunction

  // -------------------------------------------------------------------------
  // Start-up
  // -------------------------------------------------------------------------

  task automatic wait_ports_open();
    int unsigned guard = 0;
    while (lkp_ready[0] !== 1'b1 || lkp_ready[1] !== 1'b1) begin
      @(negedge clk);
      if (++guard > 2000)
        fail("lookup ports did not open");
    end
  endtask

  // The node ignores words until its reset release is synchronized, so the
  // first request is repeated until it is answered.
  task automatic first_access();
    bit answered = 1'b0;
    logic [1:0] status;
    logic [31:0] data;
    for (int attempt = 0; attempt < 12 && !answered; attempt++)
      ring_try(1'b0, ID, 32'd0, 60, answered, status, data);
    if (!answered)
      fail("ring: node silent after ring reset");
    else if (status !== 2'd0 || data !== ID_VALUE)
      fail($sformatf("ring: ID read gave status %0d data %08h", status, data));
  endtask

  task automatic table_clear();
    logic [31:0] data;
    int unsigned polls = 0;
    ring_write(CONTROL, 32'h2);
    do begin
      ring_read(STATUS, data);
      if (++polls > 400)
        fail("clear: STATUS bit 0 did not fall");
    end while (data[0]);
    if (!data[3] || !data[5])
      fail($sformatf("clear: STATUS %08h after the command", data));
    tables.clear($realtime);
    wait_ports_open();
  endtask

  // Results are judged from the eighth edge of the reset, by which the
  // ports must be quiet.
  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    judging = 1'b1;
    repeat (16) @(negedge clk);
    repeat (8) @(negedge ring_clk);
    ring_watch = 1'b1;
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ports_open();
    first_access();
    table_clear();
  endtask

  // -------------------------------------------------------------------------
  // Tables through the ring, mirrored in the model
  // -------------------------------------------------------------------------

  logic [31:0] staged [8][4];
  bit          staged_known [8];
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
    if (injection[part] !== setting)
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
      if (!staged_known[part] || staged[part][i] !== words[i]) begin
        ring_write(part_address(part, STAGE_KEY0 + i), words[i]);
        staged[part][i] = words[i];
      end
    end
    staged_known[part] = 1'b1;
  endtask

  task automatic write_entry(logic [12:0] ptr, key_t key, action_t action);
    int part = ptr[12:10];
    stage_entry(part, key, action);
    tables.write_row(int'(ptr), entry_row(key, action) ^ injection_mask(injection[part]), $realtime);
    ring_write(part_address(part, ENTRY_WRITE), {22'd0, ptr[9:0]});
    tables.row_written(int'(ptr), response_time);
  endtask

  task automatic write_slot(int part, int bucket, int number, logic [31:0] value);
    tables.write_slot(part, bucket, number, value, $realtime);
    ring_write(part_address(part, bucket * 8 + number), value);
    tables.slot_written(part, bucket, response_time);
  endtask

  // Entries are handed out across a partition's four SRAMs
  function automatic logic [12:0] new_entry(int part);
    int unsigned n = next_entry[part]++;
    return {3'(part), 2'(n % 4), 8'(n / 4)};
  endfunction

  // Key searches take no simulated time, so each gives up after a number of draws
  localparam int unsigned KEY_DRAWS = 100000;

  function automatic key_t key_in_empty_bucket(int part);
    key_t key;
    int unsigned draws = 0;
    do begin
      key = random_key();
      if (++draws > KEY_DRAWS) begin
        fail($sformatf("bench: no key with an empty bucket in partition %0d", part));
        break;
      end
    end while (hash_key(key).part != part || tables.bucket(part, hash_key(key).bucket) != 0);
    return key;
  endfunction

  function automatic action_t new_action();
    return 24'(random32() | 1);
  endfunction

  // -------------------------------------------------------------------------
  // Keys of each hash partition
  // -------------------------------------------------------------------------

  // Hash partition P holds four keys. The entry of ERROR_HIT[P] in slot 0
  // is uncorrectable and its clean copy sits in slot 1, so every lookup of
  // it makes two hash trips and two verify trips. CORRECTED[P] has one
  // flipped bit, MISS[P] falls in an empty bucket, and HOT[P] is a clean hit.
  key_t        error_hit [8];
  key_t        corrected [8];
  key_t        miss [8];
  key_t        hot [8];

  // Injected positions cover data, check and overall parity bits
  function automatic logic [15:0] double_flip(int part);
    int first [8] = '{0, 37, 95, 96, 119, 120, 126, 64};
    int second [8] = '{127, 2, 121, 100, 3, 125, 60, 65};
    return {1'b1, 7'(second[part]), 1'b1, 7'(first[part])};
  endfunction

  function automatic logic [15:0] single_flip(int part);
    int position [8] = '{5, 127, 88, 120, 23, 110, 124, 71};
    return {8'd0, 1'b1, 7'(position[part])};
  endfunction

  // Key-store partitions, modulo 8: the uncorrectable entry of hash
  // partition P lies in P+3, its clean copy in P+2 and the corrected entry
  // in P+5. Both hot keys of the pair 2J, 2J+1 lie in 2J+2.
  task automatic install_keys();
    logic [12:0] bad_ptr [8];
    logic [12:0] good_ptr [8];
    logic [12:0] corrected_ptr [8];
    logic [12:0] hot_ptr [8];

    for (int p = 0; p < 8; p++) begin
      error_hit[p] = key_in_empty_bucket(p);
      do
        corrected[p] = key_in_empty_bucket(p);
      while (hash_key(corrected[p]).bucket == hash_key(error_hit[p]).bucket);
      do
        hot[p] = key_in_empty_bucket(p);
      while (hash_key(hot[p]).bucket == hash_key(error_hit[p]).bucket
             || hash_key(hot[p]).bucket == hash_key(corrected[p]).bucket);
    end

    // Entries, grouped by key-store partition to keep ERR_INJECT writes few
    for (int q = 0; q < 8; q++) begin
      int from_bad = (q + 5) % 8;
      int from_good = (q + 6) % 8;
      int from_corrected = (q + 3) % 8;
      set_injection(q, double_flip(q));
      bad_ptr[from_bad] = new_entry(q);
      write_entry(bad_ptr[from_bad], error_hit[from_bad], new_action());
      set_injection(q, single_flip(q));
      corrected_ptr[from_corrected] = new_entry(q);
      write_entry(corrected_ptr[from_corrected], corrected[from_corrected], new_action());
      set_injection(q, 16'd0);
      good_ptr[from_good] = new_entry(q);
      write_entry(good_ptr[from_good], error_hit[from_good], new_action());
    end
    for (int p = 0; p < 8; p++) begin
      hot_ptr[p] = new_entry(((p & 6) + 2) % 8);
      write_entry(hot_ptr[p], hot[p], new_action());
    end

    for (int p = 0; p < 8; p++) begin
      hash_t h = hash_key(error_hit[p]);
      hash_t c = hash_key(corrected[p]);
      hash_t k = hash_key(hot[p]);
      write_slot(p, h.bucket, 0, slot_word(1'b1, bad_ptr[p], h.digest));
      write_slot(p, h.bucket, 1, slot_word(1'b1, good_ptr[p], h.digest));
      write_slot(p, c.bucket, 0, slot_word(1'b1, corrected_ptr[p], c.digest));
      write_slot(p, k.bucket, 0, slot_word(1'b1, hot_ptr[p], k.digest));
    end
    for (int p = 0; p < 8; p++)
      miss[p] = key_in_empty_bucket(p);
  endtask

  // -------------------------------------------------------------------------
  // Full request queues
  // -------------------------------------------------------------------------

  // A port that sends the hot keys of one pair of hash partitions verifies
  // all of them in one key-store bank, whose response credits pass three
  // lookups in eight cycles. Hash responses then wait for room in the verify
  // queue, and the round-robin over the two partitions hands each hash bank
  // its response credits back in bunches. Between bunches the returned
  // request credits refill the pair's hash request queues, which then stay
  // full for a cycle with no request leaving, at each write position in
  // turn. The two ports work on different pairs at a time, because a
  // key-store bank shared by both ports spreads its grants evenly, and the
  // queues then never stay full.
  task automatic run_full_queues();
    for (int round = 0; round < 4; round++) begin
      int unsigned start = cycle;
      for (int port = 0; port < 2; port++) begin
        int pair = (round + port) % 4;
        for (int i = 0; i < hot_length; i++)
          script[port].push_back(hot[2 * pair + i % 2]);
      end
      drain();
      $display("CHECK full queues %0d: port 0 on hash partitions %0d and %0d, port 1 on %0d and %0d, %0d lookups each in %0d cycles",
               round, 2 * round, 2 * round + 1, 2 * ((round + 1) % 4), 2 * ((round + 1) % 4) + 1,
               hot_length, cycle - start);
    end
  endtask

  // -------------------------------------------------------------------------
  // Partition counters
  // -------------------------------------------------------------------------

  task automatic check_counters(string when);
    if (!tables.counts_exact)
      fail("bench: partition counters asked for after lookups that met table writes");
    for (int p = 0; p < 8; p++) begin
      expect_read(part_address(p, CNT_HASH), tables.counts[p].hash, $sformatf("CNT_HASH %0d", p));
      expect_read(part_address(p, CNT_VERIFY), tables.counts[p].verify, $sformatf("CNT_VERIFY %0d", p));
      expect_read(part_address(p, CNT_CORRECTED), tables.counts[p].corrected,
                  $sformatf("CNT_CORRECTED %0d", p));
      expect_read(part_address(p, CNT_UNCORR), tables.counts[p].uncorrectable, $sformatf("CNT_UNCORR %0d", p));
    end
    $display("CHECK counters %s: CNT_* of 8 partitions match the model, partition 0 at %0d, %0d, %0d, %0d",
             when, tables.counts[0].hash, tables.counts[0].verify, tables.counts[0].corrected,
             tables.counts[0].uncorrectable);
  endtask

  // Both ports send a burst to one hash partition, mixing the error, corrected
  // and missing keys.
  task automatic burst(int part);
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < burst_length; i++) begin
        case ((i + port) % 5)
          0, 2:    script[port].push_back(error_hit[part]);
          1, 3:    script[port].push_back(corrected[part]);
          default: script[port].push_back(miss[part]);
        endcase
      end
    end
    drain();
  endtask

  // Each round adds 40 uncorrectable and 40 corrected verify reads in every
  // partition, so the counters are read past 32 and again past 64.
  task automatic run_counters();
    for (int round = 0; round < 2; round++) begin
      int unsigned start = cycle;
      for (int p = 0; p < 8; p++)
        burst(p);
      $display("CHECK bursts %0d: %0d lookups on each port to each hash partition in turn, in %0d cycles",
               round, burst_length, cycle - start);
      check_counters($sformatf("after round %0d", round));
    end
  endtask

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------

  initial begin
    for (int p = 0; p < 8; p++) begin
      staged_known[p] = 1'b0;
      injection[p] = 16'd0;
      next_entry[p] = 0;
    end
    start_up();
    install_keys();
    run_full_queues();
    run_counters();
    drain();
    $display("CHECK results: port 0 %0d (%0d hits, %0d errors), port 1 %0d (%0d hits, %0d errors)",
             presented[0], hits[0], errors[0], presented[1], hits[1], errors[1]);
    if (emt_tb_pkg::failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d failures", emt_tb_pkg::failures);
      $fatal(1, "bench failed");
    end
    $finish;
  end

endmodule
