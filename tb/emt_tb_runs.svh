// Runs of the testbench, selected by +test=NAME

  function automatic key_t key_in_empty_bucket(int part);
    key_t key;
    int unsigned draws = 0;
    do begin
      key = random_key();
      if (++draws > KEY_DRAWS)
        fail($sformatf("bench: no key with an empty bucket in partition %0d after %0d draws", part, KEY_DRAWS));
    end while (hash_key(key).part != part || tables.bucket(part, hash_key(key).bucket) != 0);
    return key;
  endfunction

  function automatic key_t miss_key(int part);
    key_t key;
    int unsigned draws = 0;
    do begin
      key = random_key();
      if (++draws > KEY_DRAWS)
        fail($sformatf("bench: no key in partition %0d after %0d draws", part, KEY_DRAWS));
    end while (hash_key(key).part != part);
    return key;
  endfunction

  task automatic check_counters(bit partitions);
    expect_read(LKP_COUNT0, '1, count_lookups[0], "LKP_COUNT0");
    expect_read(LKP_COUNT1, '1, count_lookups[1], "LKP_COUNT1");
    expect_read(HIT_COUNT0, '1, count_hits[0], "HIT_COUNT0");
    expect_read(HIT_COUNT1, '1, count_hits[1], "HIT_COUNT1");
    expect_read(ERR_COUNT, '1, count_errors, "ERR_COUNT");
    if (partitions) begin
      if (!tables.counts_exact)
        fail("bench: partition counters asked for after lookups that met table writes");
      for (int p = 0; p < 8; p++) begin
        expect_read(part_address(p, CNT_HASH), '1, tables.counts[p].hash, "CNT_HASH");
        expect_read(part_address(p, CNT_VERIFY), '1, tables.counts[p].verify, "CNT_VERIFY");
        expect_read(part_address(p, CNT_CORRECTED), '1, tables.counts[p].corrected, "CNT_CORRECTED");
        expect_read(part_address(p, CNT_UNCORR), '1, tables.counts[p].uncorrectable, "CNT_UNCORR");
      end
    end
  endtask

  // Entry read-back through the RB_* registers
  task automatic check_entry(logic [12:0] ptr);
    int part = ptr[12:10];
    row_t row = tables.row(int'(ptr));
    decode_t d = secded_decode(row);
    ring_write(part_address(part, ENTRY_READ), {22'd0, ptr[9:0]});
    expect_read(part_address(part, RB_STATUS), 32'h3FF,
                {22'd0, d.outcome == UNCORRECTABLE, d.outcome == CORRECTED, row[127:120]}, "RB_STATUS");
    if (d.outcome != UNCORRECTABLE) begin
      for (int i = 0; i < 3; i++)
        expect_read(part_address(part, RB_KEY0 + i), '1, d.data[32*i +: 32], "RB_KEY");
      expect_read(part_address(part, RB_ACTION), 32'hFFFFFF, {8'd0, d.data[119:96]}, "RB_ACTION");
    end
  endtask

  // Fence: STATUS bit 4 must stay up until every lookup accepted before the
  // fence write has its result, and fall once they all have.
  task automatic fence(output int unsigned pending_polls);
    realtime issued;
    realtime started;
    logic [31:0] status;
    int unsigned polls = 0;
    ring_write(CONTROL, 32'h4);
    issued = last_issue;
    started = last_done;
    pending_polls = 0;
    do begin
      bit all_presented = 1'b1;
      ring_read(STATUS, status);
      for (int p = 0; p < 2; p++) begin
        if (!status[4] && count_until(result_times[p], last_done) < count_before(accept_times[p], issued))
          fail($sformatf("fence: STATUS bit 4 fell with a lookup of port %0d still in flight", p));
        if (count_until(result_times[p], last_issue) < count_before(accept_times[p], started))
          all_presented = 1'b0;
      end
      if (status[4]) begin
        pending_polls++;
        if (all_presented)
          fail("fence: STATUS bit 4 still set after every earlier lookup was presented");
      end
      if (++polls > 2000)
        fail("fence: no end");
    end while (status[4]);
  endtask

  // -------------------------------------------------------------------------

  task automatic run_workload();
    key_t keys[$];
    int unsigned window = 3000;
    int unsigned first_accepted;
    int unsigned first_cycle;
    int unsigned figure;

    start_up();
    install_spread(32, keys);
    traffic(1000, keys);
    clk_wait(200);

    first_accepted = accepted[0] + accepted[1];
    first_cycle = cycle;
    clk_wait(window);
    figure = (accepted[0] + accepted[1] - first_accepted) * 1000 / (cycle - first_cycle);
    drain();

    if (hits[0] != presented[0] || hits[1] != presented[1])
      fail("workload: an installed key missed");
    $display("CHECK workload: %0d lookups in %0d cycles, every one a hit", presented[0] + presented[1],
             cycle - first_cycle);
    $display("FIGURE lookups_per_kcycle %0d", figure);
  endtask

  // -------------------------------------------------------------------------

  task automatic run_latency();
    key_t near[8][$];
    key_t far[8];
    logic [12:0] ptr;
    int unsigned worst;

    start_up();
    for (int p = 0; p < 8; p++) begin
      int count = (p == 0 || p == 5) ? 5 : 1;
      for (int i = 0; i < count; i++) begin
        key_t key = key_in_part(p);
        install(key, p, ptr);
        near[p].push_back(key);
      end
      far[p] = key_in_part(p);
      install(far[p], (p + 2) % 8, ptr);
    end
    reset_statistics();
    track_latency = 1'b1;

    // One lookup per port at a time, on disjoint partitions
    for (int p = 0; p < 8; p++) begin
      int q = (p + 4) % 8;
      script[0].push_back(near[p][0]);
      script[1].push_back(near[q][0]);
      drain();
      script[0].push_back(far[p]);
      script[1].push_back(far[q]);
      drain();
      script[0].push_back(miss_key(p));
      script[1].push_back(miss_key(q));
      drain();
    end
    $display("CHECK latency single: hits and misses on every partition, worst %0d cycles",
             worst_latency[0] > worst_latency[1] ? worst_latency[0] : worst_latency[1]);

    // Five back-to-back lookups of each port to one partition
    for (int round = 0; round < 2; round++) begin
      int a = round == 0 ? 0 : 5;
      int b = round == 0 ? 5 : 0;
      for (int i = 0; i < 5; i++) begin
        script[0].push_back(near[a][i]);
        script[1].push_back(near[b][i]);
      end
      drain();
      for (int i = 0; i < 5; i++) begin
        script[0].push_back(miss_key(b));
        script[1].push_back(miss_key(a));
      end
      drain();
    end
    track_latency = 1'b0;

    worst = worst_latency[0] > worst_latency[1] ? worst_latency[0] : worst_latency[1];
    $display("CHECK latency bursts: five back-to-back lookups per port and partition");
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 24)
      fail($sformatf("latency: %0d cycles without conflicts, more than 24", worst));

    // shared_bank_bursts: both ports send eight lookups at once to one
    // partition, misses for its hash bank and hits for both its banks. The
    // bank alternates between the ports, so their worst latencies stay within
    // two cycles. A bank that always favours one port gives three.
    begin
      int unsigned widest = 0;
      for (int p = 0; p < 8; p++) begin
        for (int phase = 0; phase < 2; phase++) begin
          int unsigned gap;
          reset_statistics();
          track_latency = 1'b1;
          for (int i = 0; i < 8; i++) begin
            key_t key = phase == 0 ? miss_key(p) : near[p][0];
            script[0].push_back(key);
            script[1].push_back(key);
          end
          drain();
          track_latency = 1'b0;
          gap = worst_latency[0] > worst_latency[1] ? worst_latency[0] - worst_latency[1]
                                                    : worst_latency[1] - worst_latency[0];
          if (gap > widest)
            widest = gap;
          if (gap > 2)
            fail($sformatf("shared_bank_bursts: worst latency %0d on port 0 and %0d on port 1 at partition %0d",
                           worst_latency[0], worst_latency[1], p));
        end
      end
      $display("CHECK shared_bank_bursts: both ports bursting to each partition, worst latencies within %0d cycles",
               widest);
    end

    // miss_and_verify_same_cycle: a hit, then after a gap a miss on another
    // partition. Over the gaps, the miss's hash response meets the older
    // lookup's verify response in one cycle.
    begin
      int unsigned pairs = 0;
      int unsigned hits_before = hits[0] + hits[1];
      for (int gap = 0; gap <= 16; gap++) begin
        for (int p = 0; p < 2; p++) begin
          int part = p == 0 ? 1 : 6;
          script[p].push_back(far[part]);
          script[p].push_back(near[(part + 3) % 8][0]);
        end
        clk_wait(gap + 1);
        for (int p = 0; p < 2; p++) begin
          int part = p == 0 ? 1 : 6;
          script[p].push_back(miss_key((part + 1) % 8));
        end
        drain();
        pairs += 2;
      end
      if (hits[0] + hits[1] - hits_before != 2 * pairs)
        fail("miss_and_verify_same_cycle: a hit went missing");
      $display("CHECK miss_and_verify_same_cycle: %0d hit-hit-miss triples with gaps of 0 to 16 cycles, in order",
               pairs);
    end

    // burst_shapes: port 0 alone sends 3, 6 and 12 lookups back to back, all
    // to one partition, then spread over the partitions, from each partition
    // in turn. Hits go round both trips and misses end at the hash bank. A
    // bank spends its three response credits per port around a loop of eight
    // cycles at the key-store bank and seven at the hash bank, so each
    // further group of three lookups to one partition must wait exactly five
    // cycles (hits) or four (misses) more than the spread burst. A change to
    // the credits or to either end of the loop shows here.
    begin
      int unsigned sizes[3] = '{3, 6, 12};
      key_t empty[8];
      foreach (empty[p])
        empty[p] = key_in_empty_bucket(p);
      if (accept_times[0].size() != result_times[0].size())
        fail("burst_shapes: port 0 has lookups without results");
      for (int kind = 0; kind < 2; kind++) begin
        foreach (sizes[s]) begin
          int unsigned worst[2];
          int unsigned total[2];
          int unsigned finish[2];
          int unsigned hits_before = hits[0];
          int unsigned expected;
          string trip = kind == 0 ? "hits" : "misses";

          for (int shape = 0; shape < 2; shape++) begin
            worst[shape] = 0;
            total[shape] = 0;
            finish[shape] = 0;
            for (int p = 0; p < 8; p++) begin
              int unsigned first = accept_times[0].size();
              int unsigned last = first + sizes[s] - 1;
              int unsigned span;
              for (int i = 0; i < sizes[s]; i++) begin
                int part = shape == 0 ? p : (p + i) % 8;
                script[0].push_back(kind == 0 ? near[part][0] : empty[part]);
              end
              drain();
              if (result_times[0].size() != last + 1)
                fail($sformatf("burst_shapes: %0d results for a burst of %0d", result_times[0].size() - first,
                               sizes[s]));
              for (int i = first; i <= last; i++) begin
                int unsigned took = $rtoi((result_times[0][i] - accept_times[0][i]) / period_ns + 0.5);
                total[shape] += took;
                if (took > worst[shape])
                  worst[shape] = took;
              end
              span = $rtoi((result_times[0][last] - accept_times[0][first]) / period_ns + 0.5);
              if (span > finish[shape])
                finish[shape] = span;
            end
          end

          if (hits[0] - hits_before != (kind == 0 ? 16 * sizes[s] : 0))
            fail($sformatf("burst_shapes: %0d hits in bursts of %0d %s", hits[0] - hits_before, sizes[s], trip));
          $display("CHECK burst_shapes %s %0d: one partition worst %0d mean %0.1f cycles, %0d results per 1000 cycles; spread worst %0d mean %0.1f, %0d per 1000",
                   trip, sizes[s],
                   worst[0], real'(total[0]) / (8 * sizes[s]), sizes[s] * 1000 / finish[0],
                   worst[1], real'(total[1]) / (8 * sizes[s]), sizes[s] * 1000 / finish[1]);
          expected = (kind == 0 ? 5 : 4) * ((sizes[s] - 1) / 3);
          if (worst[0] != worst[1] + expected)
            fail($sformatf("burst_shapes: %0d %s to one partition took %0d cycles against %0d spread, expected %0d more",
                           sizes[s], trip, worst[0], worst[1], expected));
        end
      end
    end
  endtask

  // -------------------------------------------------------------------------

  task automatic run_false_hit();
    key_t keys[$];
    key_t spec_key, long_key, absent_key, split_key, moved_key;
    hash_t h;
    logic [12:0] ptr;
    logic [12:0] moved_ptr;
    int unsigned hits_before, presented_before, pending_polls;

    start_up();

    // Slot 1 holds a false hit and slot 5 the key
    spec_key = key_in_empty_bucket(1);
    h = hash_key(spec_key);
    ptr = new_entry(1);
    write_entry(ptr, random_key(), new_action());
    write_slot(1, h.bucket, 1, slot_word(1'b1, ptr, h.digest));
    ptr = new_entry(4);
    write_entry(ptr, spec_key, new_action());
    write_slot(1, h.bucket, 5, slot_word(1'b1, ptr, h.digest));

    // Seven false hits before the key in slot 7: eight trips
    long_key = key_in_empty_bucket(2);
    h = hash_key(long_key);
    for (int s = 0; s < 8; s++) begin
      ptr = new_entry((2 + s) % 8);
      write_entry(ptr, s == 7 ? long_key : random_key(), new_action());
      write_slot(2, h.bucket, s, slot_word(1'b1, ptr, h.digest));
    end

    // Eight false hits and no key
    absent_key = key_in_empty_bucket(3);
    h = hash_key(absent_key);
    for (int s = 0; s < 8; s++) begin
      ptr = new_entry(s);
      write_entry(ptr, random_key(), new_action());
      write_slot(3, h.bucket, s, slot_word(1'b1, ptr, h.digest));
    end

    // A false hit in slot 0, another digest in slot 2, the key in slot 3
    split_key = key_in_empty_bucket(4);
    h = hash_key(split_key);
    ptr = new_entry(6);
    write_entry(ptr, random_key(), new_action());
    write_slot(4, h.bucket, 0, slot_word(1'b1, ptr, h.digest));
    write_slot(4, h.bucket, 2, slot_word(1'b1, ptr, h.digest ^ 18'h1));
    ptr = new_entry(7);
    write_entry(ptr, split_key, new_action());
    write_slot(4, h.bucket, 3, slot_word(1'b1, ptr, h.digest));

    keys = '{spec_key, long_key, absent_key, split_key};
    foreach (keys[i]) begin
      script[0].push_back(keys[i]);
      script[1].push_back(keys[3 - i]);
    end
    drain();
    traffic(600, keys);
    clk_wait(400);
    drain();
    $display("CHECK false hits: retries up to eight trips, %0d hits of %0d", hits[0] + hits[1],
             presented[0] + presented[1]);

    // near_miss_keys: each slot names an entry whose key differs from the
    // looked-up key in one bit, over all 96 bits, so every lookup misses
    begin
      key_t near_keys[$];
      action_t near_action = new_action();
      for (int j = 0; j < 12; j++) begin
        key_t key = key_in_empty_bucket(j % 8);
        h = hash_key(key);
        for (int s = 0; s < 8; s++) begin
          ptr = new_entry((j + 3) % 8);
          write_entry(ptr, key ^ (96'd1 << (8 * j + s)), near_action);
          write_slot(h.part, h.bucket, s, slot_word(1'b1, ptr, h.digest));
        end
        near_keys.push_back(key);
      end
      hits_before = hits[0] + hits[1];
      foreach (near_keys[j]) begin
        script[0].push_back(near_keys[j]);
        script[1].push_back(near_keys[11 - j]);
      end
      drain();
      if (hits[0] + hits[1] != hits_before)
        fail("near_miss_keys: a key one bit away gave a hit");
      $display("CHECK near_miss_keys: 12 keys, each with eight entries one bit away, all missed");
    end

    // Moving a key within its bucket under the fence: slot 2 holds a false hit
    // and slot 5 the key. The key moves to slot 2 while lookups of it verify slot 2.
    moved_key = key_in_empty_bucket(5);
    h = hash_key(moved_key);
    ptr = new_entry(5);
    write_entry(ptr, random_key(), new_action());
    write_slot(5, h.bucket, 2, slot_word(1'b1, ptr, h.digest));
    moved_ptr = new_entry(3);
    write_entry(moved_ptr, moved_key, new_action());
    write_slot(5, h.bucket, 5, slot_word(1'b1, moved_ptr, h.digest));
    traffic(1000, '{moved_key});
    clk_wait(60);
    hits_before = hits[0] + hits[1];
    presented_before = presented[0] + presented[1];

    write_slot(5, h.bucket, 2, slot_word(1'b1, moved_ptr, h.digest));
    script[1].push_back(long_key);
    clk_wait(3);
    fence(pending_polls);
    write_slot(5, h.bucket, 5, 32'd0);
    clk_wait(60);
    drain();
    if (hits[0] + hits[1] - hits_before != presented[0] + presented[1] - presented_before)
      fail("fence: a lookup of the moved key missed");
    if (pending_polls == 0)
      fail("fence: STATUS bit 4 never seen set with a long lookup in flight");
    $display("CHECK fence: %0d lookups of a key moved within its bucket all hit, fence seen pending %0d times",
             presented[0] + presented[1] - presented_before, pending_polls);

    // Fence with no lookup in flight falls at once
    fence(pending_polls);
    $display("CHECK fence idle: pending %0d times", pending_polls);

    // move_to_lower_slot: slot 1 holds a false hit and slot 5 the key. The key
    // moves to slot 0 and slot 5 is cleared with no fence, so a retry that
    // searched only above slot 1 would miss.
    begin
      key_t key = key_in_empty_bucket(6);
      logic [12:0] false_ptr = new_entry(0);
      logic [12:0] key_ptr = new_entry(2);
      h = hash_key(key);
      write_entry(false_ptr, random_key(), new_action());
      write_slot(6, h.bucket, 1, slot_word(1'b1, false_ptr, h.digest));
      write_entry(key_ptr, key, new_action());
      write_slot(6, h.bucket, 5, slot_word(1'b1, key_ptr, h.digest));
      watch(key);
      traffic(1000, '{key});
      clk_wait(100);
      write_slot(6, h.bucket, 0, slot_word(1'b1, key_ptr, h.digest));
      write_slot(6, h.bucket, 5, 32'd0);
      clk_wait(100);
      drain();
      if (watched_hits != watched_results)
        fail("move_to_lower_slot: a lookup of the moved key missed");
      $display("CHECK move_to_lower_slot: %0d lookups of a key moved from slot 5 to slot 0, all hit",
               watched_results);
    end

    // move_into_verified_slot: slot 0 holds a false hit and slot 1 the key.
    // One slot write deletes the false hit and moves the key into slot 0, then
    // slot 1 is cleared. With the fence between, every lookup hits. Without
    // it, a lookup that verified slot 0 false and retries after slot 1 is
    // cleared may miss.
    begin
      key_t key = key_in_empty_bucket(7);
      logic [12:0] false_ptr = new_entry(1);
      logic [12:0] key_ptr = new_entry(4);
      int unsigned fenced_results;
      h = hash_key(key);
      write_entry(false_ptr, random_key(), new_action());
      write_entry(key_ptr, key, new_action());
      for (int fenced = 1; fenced >= 0; fenced--) begin
        write_slot(7, h.bucket, 0, slot_word(1'b1, false_ptr, h.digest));
        write_slot(7, h.bucket, 1, slot_word(1'b1, key_ptr, h.digest));
        watch(key);
        traffic(1000, '{key});
        clk_wait(150);
        write_slot(7, h.bucket, 0, slot_word(1'b1, key_ptr, h.digest));
        if (fenced) begin
          fence(pending_polls);
          if (pending_polls == 0)
            fail("move_into_verified_slot: fence never seen pending");
        end
        write_slot(7, h.bucket, 1, 32'd0);
        clk_wait(100);
        drain();
        if (fenced) begin
          if (watched_hits != watched_results)
            fail("move_into_verified_slot: a lookup missed the key moved under the fence");
          fenced_results = watched_results;
        end
      end
      $display("CHECK move_into_verified_slot: with the fence %0d lookups all hit, without it %0d of %0d missed as allowed",
               fenced_results, watched_results - watched_hits, watched_results);
    end
    watching = 1'b0;
  endtask

  // -------------------------------------------------------------------------

  // Sixteen keys hashed over every partition, with entries in one
  task automatic busy_key_store(int part, ref key_t keys[$]);
    logic [12:0] ptr;
    for (int i = 0; i < 16; i++) begin
      key_t key = key_in_part(i % 8);
      install(key, part, ptr);
      keys.push_back(key);
    end
  endtask

  task automatic run_rewrite();
    int unsigned hits_before, presented_before;
    key_t keys[8];
    key_t offered[$];
    logic [12:0] entries[8];
    int unsigned ops = 48;

    start_up();
    for (int i = 0; i < 8; i++) begin
      keys[i] = key_in_part(i % 4);
      install(keys[i], (i * 3) % 8, entries[i]);
      offered.push_back(keys[i]);
    end
    offered.push_back(miss_key(0));
    offered.push_back(miss_key(1));
    scan_noise = 1'b1;
    traffic(1000, offered);
    clk_wait(50);

    for (int op = 0; op < ops; op++) begin
      int i = random_below(8);
      int j = random_below(8);
      case (random_below(4))
        0: write_entry(entries[i], keys[i], new_action());
        1: write_entry(entries[i], keys[j], new_action());
        2: begin
          hash_t h = hash_key(keys[i]);
          write_slot(h.part, h.bucket, random_below(3), slot_word(random_below(4) != 0, entries[j], h.digest));
        end
        default: begin
          hash_t h = hash_key(keys[i]);
          write_entry(entries[i], keys[i], new_action());
          write_slot(h.part, h.bucket, random_below(3), slot_word(1'b1, entries[i], h.digest));
        end
      endcase
    end
    drain();
    scan_noise = 1'b0;

    // Tables read back as written
    for (int i = 0; i < 8; i++) begin
      hash_t h = hash_key(keys[i]);
      for (int s = 0; s < 8; s++)
        expect_read(part_address(h.part, h.bucket * 8 + s), '1, tables.slot(h.part, h.bucket, s), "SLOT read-back");
      check_entry(entries[i]);
    end
    if (hits[0] + hits[1] == 0 || hits[0] + hits[1] == presented[0] + presented[1])
      fail("rewrite: traffic saw only hits or only misses");
    $display("CHECK rewrite: %0d table writes under traffic and scan noise, %0d results (%0d hits) all allowed",
             ops, presented[0] + presented[1], hits[0] + hits[1]);

    // slot_writes_under_load: two keys in slot 0 of their buckets are looked
    // up at full rate on both ports while other slots of the same rows are
    // written, in every partition. Every lookup must hit, and the rows read
    // back as written.
    hits_before = hits[0] + hits[1];
    presented_before = presented[0] + presented[1];
    for (int p = 0; p < 8; p++) begin
      key_t load[2];
      hash_t h[2];
      logic [12:0] ptr;
      for (int k = 0; k < 2; k++) begin
        load[k] = key_in_empty_bucket(p);
        h[k] = hash_key(load[k]);
        install(load[k], (p + k + 1) % 8, ptr);
      end
      traffic(1000, '{load[0], load[1]});
      clk_wait(30);
      for (int k = 0; k < 2; k++) begin
        write_slot(p, h[k].bucket, 1 + random_below(3), random32() & 32'hFFFC0000);
        write_slot(p, h[k].bucket, 4 + random_below(4), random32() & 32'hFFFC0000);
      end
      drain();
      for (int k = 0; k < 2; k++)
        for (int s = 0; s < 8; s++)
          expect_read(part_address(p, h[k].bucket * 8 + s), '1, tables.slot(p, h[k].bucket, s), "SLOT under load");
    end
    if (hits[0] + hits[1] - hits_before != presented[0] + presented[1] - presented_before)
      fail("slot_writes_under_load: a key missed while another slot of its row was written");
    $display("CHECK slot_writes_under_load: 32 slot writes into rows read at full rate, %0d lookups all hit, rows read back",
             presented[0] + presented[1] - presented_before);

    // delete_then_rewrite_entry: a key's slot is cleared under traffic, and
    // after the fence its entry is written again with the same key and a new
    // action. No lookup may return that action. Other keys keep the entry's
    // key-store bank busy, so verifies wait long with the old pointer, and the
    // new action is staged beforehand, so the rewrite follows the fence at once.
    begin
      key_t key = key_in_empty_bucket(5);
      hash_t h = hash_key(key);
      logic [12:0] ptr = new_entry(6);
      action_t later = new_action();
      key_t offered[$];
      int unsigned pending_polls;
      busy_key_store(6, offered);
      write_entry(ptr, key, new_action());
      write_slot(5, h.bucket, 2, slot_word(1'b1, ptr, h.digest));
      repeat (16)
        offered.push_back(key);
      watch(key);
      traffic(1000, offered);
      stage_entry(6, key, later);
      clk_wait(150);
      write_slot(5, h.bucket, 2, 32'd0);
      banned_action = later;
      action_banned = 1'b1;
      fence(pending_polls);
      if (pending_polls == 0)
        fail("delete_then_rewrite_entry: fence never seen pending");
      write_entry(ptr, key, later);
      clk_wait(150);
      drain();
      $display("CHECK delete_then_rewrite_entry: %0d lookups, %0d hits, none with the action written after the delete",
               watched_results, watched_hits);
    end

    // entry_reuse_under_fence: a key is copied to a new entry and a lower slot,
    // the fence runs, then the old entry is reused for another key and the old
    // slot cleared. Every lookup of the moved key hits with its action.
    begin
      key_t key = key_in_empty_bucket(1);
      key_t other = key_in_empty_bucket(2);
      hash_t h = hash_key(key);
      hash_t other_hash = hash_key(other);
      logic [12:0] old_ptr = new_entry(7);
      logic [12:0] new_ptr = new_entry(0);
      action_t action = new_action();
      action_t other_action = new_action();
      key_t offered[$];
      int unsigned pending_polls;
      busy_key_store(7, offered);
      write_entry(old_ptr, key, action);
      write_slot(1, h.bucket, 4, slot_word(1'b1, old_ptr, h.digest));
      repeat (16)
        offered.push_back(key);
      offered.push_back(other);
      watch(key);
      traffic(1000, offered);
      stage_entry(7, other, other_action);
      clk_wait(150);
      write_entry(new_ptr, key, action);
      write_slot(1, h.bucket, 1, slot_word(1'b1, new_ptr, h.digest));
      fence(pending_polls);
      if (pending_polls == 0)
        fail("entry_reuse_under_fence: fence never seen pending");
      write_entry(old_ptr, other, other_action);
      write_slot(1, h.bucket, 4, 32'd0);
      write_slot(2, other_hash.bucket, 0, slot_word(1'b1, old_ptr, other_hash.digest));
      clk_wait(150);
      drain();
      if (watched_hits != watched_results)
        fail("entry_reuse_under_fence: a lookup of the moved key missed");
      $display("CHECK entry_reuse_under_fence: %0d lookups of the moved key all hit while its old entry was reused",
               watched_results);
    end
    watching = 1'b0;
  endtask

  // -------------------------------------------------------------------------

  task automatic run_hot_partition();
    key_t spread[$];
    key_t hashed[$];
    key_t hot[$];
    key_t cool[$];
    logic [12:0] ptr;
    int unsigned first;

    start_up();

    // Every entry in partition 3: its key-store bank runs out of credits
    for (int i = 0; i < 16; i++) begin
      key_t key = key_in_part(i % 8);
      install(key, 3, ptr);
      spread.push_back(key);
    end
    traffic(1000, spread);
    clk_wait(100);
    first = accepted[0] + accepted[1];
    clk_wait(500);
    $display("CHECK hot key store: %0d lookups per 1000 cycles on one key-store bank",
             (accepted[0] + accepted[1] - first) * 2);
    drain();

    // verify_queue_full: bursts of hits whose hashes come back from every
    // partition while their verifies wait for partition 3's key-store credits,
    // with misses among them that complete behind the queued hits
    begin
      key_t absent[8];
      int unsigned hits_before = hits[0] + hits[1];
      int unsigned presented_before = presented[0] + presented[1];
      int unsigned start = cycle;
      int unsigned expected_hits = 0;
      foreach (absent[p])
        absent[p] = miss_key(p);
      for (int round = 0; round < 2; round++) begin
        for (int p = 0; p < 2; p++) begin
          for (int i = 0; i < 96; i++) begin
            if (i % 8 == 7)
              script[p].push_back(absent[(i + p) % 8]);
            else begin
              script[p].push_back(spread[(i + 5 * p) % spread.size()]);
              expected_hits++;
            end
          end
        end
        drain();
      end
      if (hits[0] + hits[1] - hits_before != expected_hits
          || presented[0] + presented[1] - presented_before != 384)
        fail("verify_queue_full: a lookup was lost");
      $display("CHECK verify_queue_full: 384 lookups in bursts of 96 per port, %0d hits through one key-store bank in %0d cycles",
               expected_hits, cycle - start);
    end

    // Every key hashed to partition 5, one of them behind seven false hits,
    // so that retries with every mask wait in the hash queue
    for (int i = 0; i < 12; i++) begin
      key_t key = key_in_part(5);
      install(key, i % 8, ptr);
      hashed.push_back(key);
    end
    begin
      key_t key = key_in_empty_bucket(5);
      hash_t h = hash_key(key);
      for (int s = 0; s < 8; s++) begin
        ptr = new_entry(s);
        write_entry(ptr, s == 7 ? key : random_key(), new_action());
        write_slot(5, h.bucket, s, slot_word(1'b1, ptr, h.digest));
      end
      hashed.push_back(key);
    end
    traffic(1000, hashed);
    clk_wait(100);
    first = accepted[0] + accepted[1];
    clk_wait(500);
    $display("CHECK hot hash bank: %0d lookups per 1000 cycles on one hash bank",
             (accepted[0] + accepted[1] - first) * 2);
    drain();

    // Port 0 saturates partition 3, port 1 works elsewhere without conflicts
    for (int i = 0; i < 4; i++) begin
      key_t key = key_in_part(3);
      install(key, 3, ptr);
      hot.push_back(key);
    end
    for (int p = 0; p < 8; p++) begin
      if (p != 3) begin
        key_t key = key_in_part(p);
        install(key, p, ptr);
        cool.push_back(key);
      end
    end
    pool[0] = hot;
    pool[1] = cool;
    rate[0] = 1000;
    rate[1] = 500;
    reset_statistics();
    track_latency = 1'b1;
    clk_wait(600);
    drain();
    track_latency = 1'b0;
    if (worst_latency[1] > 24)
      fail($sformatf("hot partition: port 1 took %0d cycles beside a saturated port 0", worst_latency[1]));
    $display("CHECK port independence: port 1 worst %0d cycles while port 0 saturates partition 3 (worst %0d)",
             worst_latency[1], worst_latency[0]);

    // bank_alternation: both ports at full rate on one partition, first with
    // a key whose hash and entry are both there, then with a miss. A bank
    // alternates between the ports, so neither may fall far below half.
    begin
      int unsigned smallest = 100;
      for (int p = 0; p < 8; p++) begin
        key_t resident = p == 3 ? hot[0] : cool[p < 3 ? p : p - 1];
        for (int phase = 0; phase < 2; phase++) begin
          int unsigned start[2];
          int unsigned share[2];
          traffic(1000, '{phase == 0 ? resident : miss_key(p)});
          clk_wait(60);
          for (int q = 0; q < 2; q++)
            start[q] = presented[q];
          clk_wait(240);
          for (int q = 0; q < 2; q++)
            share[q] = presented[q] - start[q];
          drain();
          for (int q = 0; q < 2; q++) begin
            int unsigned percent = share[q] * 100 / (share[0] + share[1] + 1);
            if (percent < smallest)
              smallest = percent;
            if (percent < 40)
              fail($sformatf("bank_alternation: port %0d got %0d of %0d results on partition %0d", q, share[q],
                             share[0] + share[1], p));
          end
        end
      end
      $display("CHECK bank_alternation: both ports on each partition's banks, the smaller share at least %0d%%",
               smallest);
    end

    // one_port_rate: port 0 alone on one partition. Its three response
    // credits per trip go round the key-store bank's loop of eight cycles,
    // so we ask for three results in nine cycles. Two credits give fewer.
    begin
      int unsigned slowest = 1000;
      for (int p = 0; p < 8; p++) begin
        int unsigned start;
        int unsigned rate_seen;
        pool[0] = '{p == 3 ? hot[0] : cool[p < 3 ? p : p - 1]};
        rate[0] = 1000;
        clk_wait(60);
        start = presented[0];
        clk_wait(500);
        rate_seen = (presented[0] - start) * 2;
        drain();
        if (rate_seen < slowest)
          slowest = rate_seen;
        if (rate_seen < 330)
          fail($sformatf("one_port_rate: %0d results per 1000 cycles from partition %0d", rate_seen, p));
      end
      $display("CHECK one_port_rate: one port on one partition, at least %0d results per 1000 cycles", slowest);
    end

    check_counters(1'b1);
    $display("CHECK hot partition counters: top and partition counters match the model");
  endtask

  // -------------------------------------------------------------------------

  task automatic run_ecc();
    int singles[16] = '{0, 1, 31, 63, 64, 95, 96, 100, 119, 120, 121, 122, 123, 125, 126, 127};
    int pairs[8][2] = '{'{0, 1}, '{5, 120}, '{64, 127}, '{120, 126}, '{96, 119}, '{127, 121}, '{2, 3},
                        '{124, 50}};
    key_t keys[$];
    logic [12:0] ptrs[$];
    logic [12:0] ptr;
    key_t key;
    hash_t h;
    key_t error_miss, error_hit, clean;

    start_up();

    // One or two flipped bits, per partition
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 3; k++) begin
        logic [15:0] setting = (k < 2) ? {1'b0, 7'(pairs[p][k]), 1'b1, 7'(singles[2 * p + k])}
                                       : {1'b1, 7'(pairs[p][1]), 1'b1, 7'(pairs[p][0])};
        set_injection(p, setting);
        expect_read(part_address(p, ERR_INJECT), 32'hFFFF, {16'd0, setting}, "ERR_INJECT");
        key = key_in_part((p + k) % 8);
        install(key, p, ptr);
        keys.push_back(key);
        ptrs.push_back(ptr);
      end
      set_injection(p, 16'd0);
    end

    // Uncorrectable entry in slot 0, then a false hit in slot 3: miss with error
    key = key_in_empty_bucket(6);
    error_miss = key;
    h = hash_key(key);
    set_injection(1, {1'b1, 7'd77, 1'b1, 7'd9});
    ptr = new_entry(1);
    write_entry(ptr, key, new_action());
    ptrs.push_back(ptr);
    set_injection(1, 16'd0);
    write_slot(6, h.bucket, 0, slot_word(1'b1, ptr, h.digest));
    ptr = new_entry(2);
    write_entry(ptr, random_key(), new_action());
    write_slot(6, h.bucket, 3, slot_word(1'b1, ptr, h.digest));
    keys.push_back(key);

    // Uncorrectable entry in slot 0, then the key in slot 4: hit with error
    key = key_in_empty_bucket(7);
    error_hit = key;
    h = hash_key(key);
    set_injection(3, {1'b1, 7'd120, 1'b1, 7'd33});
    ptr = new_entry(3);
    write_entry(ptr, key, new_action());
    set_injection(3, 16'd0);
    write_slot(7, h.bucket, 0, slot_word(1'b1, ptr, h.digest));
    ptr = new_entry(4);
    write_entry(ptr, key, new_action());
    write_slot(7, h.bucket, 4, slot_word(1'b1, ptr, h.digest));
    keys.push_back(key);

    // A clean false hit, then the key with one flipped bit
    key = key_in_empty_bucket(0);
    h = hash_key(key);
    ptr = new_entry(5);
    write_entry(ptr, random_key(), new_action());
    write_slot(0, h.bucket, 0, slot_word(1'b1, ptr, h.digest));
    set_injection(5, {8'd0, 1'b1, 7'd70});
    ptr = new_entry(5);
    write_entry(ptr, key, new_action());
    set_injection(5, 16'd0);
    write_slot(0, h.bucket, 1, slot_word(1'b1, ptr, h.digest));
    keys.push_back(key);

    foreach (keys[i]) begin
      script[0].push_back(keys[i]);
      script[1].push_back(keys[keys.size() - 1 - i]);
    end
    drain();
    traffic(600, keys);
    clk_wait(300);
    drain();
    if (errors[0] == 0 || errors[1] == 0)
      fail("ecc: no result with error");
    $display("CHECK ecc lookups: 16 single and 8 double flips, retries after errors, %0d results with error",
             errors[0] + errors[1]);

    // error_then_index_reuse: 64 lookups that read an uncorrectable entry, then
    // 64 clean ones. Indices go round in order, so each clean lookup takes the
    // index of one with an error.
    clean = key_in_part(2);
    install(clean, 6, ptr);
    begin
      int unsigned errors_before[2];
      for (int p = 0; p < 2; p++) begin
        errors_before[p] = errors[p];
        for (int i = 0; i < 64; i++)
          script[p].push_back(i % 2 == p ? error_miss : error_hit);
        for (int i = 0; i < 64; i++)
          script[p].push_back(i % 3 == 0 ? miss_key(4) : clean);
      end
      drain();
      for (int p = 0; p < 2; p++)
        if (errors[p] - errors_before[p] != 64)
          fail($sformatf("error_then_index_reuse: port %0d gave %0d errors for 64 uncorrectable lookups", p,
                         errors[p] - errors_before[p]));
      $display("CHECK error_then_index_reuse: 64 lookups with error then 64 clean ones on each port, no error carried over");
    end

    check_counters(1'b1);
    $display("CHECK ecc counters: top and partition counters match the model");

    // Lookups keep the key-store banks reading while RB_* is read back
    traffic(500, keys);
    foreach (ptrs[i])
      check_entry(ptrs[i]);
    drain();
    $display("CHECK ecc read-back: %0d entries through RB_STATUS and RB_KEY, under lookups", ptrs.size());

    // correction_every_bit: in each partition one entry is written again and
    // again with one flipped bit while its key is looked up. Partition p takes
    // the row positions b with b % 4 == p % 4, so every position is corrected
    // in two partitions. All 128 in every partition would take 50,000 cycles.
    begin
      key_t probe[$];
      logic [12:0] probe_ptr[8];
      action_t probe_action[8];
      int unsigned start = cycle;
      for (int p = 0; p < 8; p++) begin
        probe.push_back(key_in_part((p + 3) % 8));
        h = hash_key(probe[p]);
        probe_ptr[p] = new_entry(p);
        probe_action[p] = new_action();
        write_entry(probe_ptr[p], probe[p], probe_action[p]);
        write_slot(h.part, h.bucket, free_slot(h.part, h.bucket), slot_word(1'b1, probe_ptr[p], h.digest));
      end
      traffic(300, probe);
      for (int b = 0; b < 128; b++) begin
        for (int p = b % 4; p < 8; p += 4) begin
          set_injection(p, {1'b0, 7'(127 - b), 1'b1, 7'(b)});
          write_entry(probe_ptr[p], probe[p], probe_action[p]);
        end
      end
      for (int p = 0; p < 8; p++)
        set_injection(p, 16'd0);
      drain();
      $display("CHECK correction_every_bit: 256 entries with one flipped bit under lookups, in %0d cycles",
               cycle - start);
    end
  endtask

  // -------------------------------------------------------------------------

  task automatic check_partitions(logic [5:0] pattern_even, logic [5:0] pattern_odd, bit bist_done);
    for (int p = 0; p < 8; p++) begin
      logic [5:0] fails = p % 2 ? pattern_odd : pattern_even;
      expect_read(part_address(p, PSTATUS), 32'h3FF, {22'd0, 1'b0, 1'b1, fails, 1'b0, bist_done},
                  "PSTATUS");
    end
  endtask

  task automatic set_bist_injection(logic [5:0] top, logic [5:0] even, logic [5:0] odd);
    ring_write(BIST_INJECT, {26'd0, top});
    expect_read(BIST_INJECT, 32'h3F, {26'd0, top}, "BIST_INJECT");
    for (int p = 0; p < 8; p++) begin
      ring_write(part_address(p, PBIST_INJECT), {26'd0, p % 2 ? odd : even});
      expect_read(part_address(p, PBIST_INJECT), 32'h3F, {26'd0, p % 2 ? odd : even}, "PBIST_INJECT");
    end
  endtask

  task automatic run_commands();
    key_t keys[$];
    key_t offered[$];
    logic [31:0] status;
    int unsigned hits_earlier;

    start_up();
    install_spread(16, keys);
    offered = keys;
    offered.push_back(miss_key(2));

    // Clear in mid-traffic; the installed keys miss afterwards
    traffic(700, offered);
    clk_wait(200);
    run_command(32'h2, 3, status);
    if (status[5:0] != 6'b101000)
      fail($sformatf("clear: STATUS %08h after clear", status));
    hits_earlier = hits[0] + hits[1];
    clk_wait(200);
    drain();
    if (hits[0] + hits[1] != hits_earlier)
      fail("clear: a key hit after the table clear");
    $display("CHECK clear: in mid-traffic, every earlier lookup answered, every later one a miss");

    // BIST in mid-traffic with every memory passing
    install_spread(8, keys);
    traffic(700, keys);
    clk_wait(200);
    run_command(32'h1, 1, status);
    if (status[5:0] != 6'b101010)
      fail($sformatf("BIST: STATUS %08h after a passing BIST", status));
    expect_read(BIST_FAIL, 32'h3F, 32'h0, "BIST_FAIL");
    clk_wait(200);
    drain();
    check_partitions(6'h00, 6'h00, 1'b1);

    // First and last rows of every partition memory read back as zero
    for (int p = 0; p < 8; p++) begin
      for (int row = 0; row < 256; row += 255) begin
        expect_read(part_address(p, row * 8), '1, 32'h0, "SLOT after BIST");
        expect_read(part_address(p, row * 8 + 4), '1, 32'h0, "SLOT after BIST");
        for (int memory = 0; memory < 4; memory++) begin
          ring_write(part_address(p, ENTRY_READ), 256 * memory + row);
          expect_read(part_address(p, RB_STATUS), 32'h3FF, 32'h0, "RB_STATUS after BIST");
          expect_read(part_address(p, RB_KEY0), '1, 32'h0, "RB_KEY0 after BIST");
        end
      end
    end
    $display("CHECK BIST pass: in mid-traffic, 54 memories pass, tables empty afterwards, first and last rows zero");

    // Each memory fails once, in two BISTs with complementary injections.
    // CONTROL 3 must start BIST alone, and partition space answers busy.
    set_bist_injection(6'h15, 6'h15, 6'h2A);
    command_clears = 1'b1;
    command_phase = 0;
    ring_write(CONTROL, 32'h3);
    ring_read(STATUS, status);
    if (!status[0] || status[1] || !status[3])
      fail($sformatf("BIST: STATUS %08h after CONTROL 3", status));
    expect_status(1'b0, part_address(2, PSTATUS), 32'h0, 2'd2, "busy read");
    expect_status(1'b1, part_address(6, PBIST_INJECT), 32'h3F, 2'd2, "busy write");
    expect_status(1'b1, CONTROL, 32'h2, 2'd0, "CONTROL while busy");
    do
      ring_read(STATUS, status);
    while (status[0]);
    if (status[5:0] != 6'b101110)
      fail($sformatf("BIST: STATUS %08h after a failing BIST", status));
    expect_read(BIST_FAIL, 32'h3F, 32'h15, "BIST_FAIL");
    check_partitions(6'h15, 6'h2A, 1'b1);
    expect_read(part_address(6, PBIST_INJECT), 32'h3F, 32'h15, "PBIST_INJECT after busy write");
    clk_wait(100);
    ring_read(STATUS, status);
    if (status[0])
      fail("BIST: CONTROL written while busy started a command");

    set_bist_injection(6'h2A, 6'h2A, 6'h15);
    run_command(32'h1, 1, status);
    if (status[5:0] != 6'b101110)
      fail($sformatf("BIST: STATUS %08h after the second failing BIST", status));
    expect_read(BIST_FAIL, 32'h3F, 32'h2A, "BIST_FAIL");
    check_partitions(6'h2A, 6'h15, 1'b1);
    set_bist_injection(6'h00, 6'h00, 6'h00);
    $display("CHECK BIST fail: each of the 54 memories failed once and passed once");

    // CONTROL 6 starts the clear, not the fence. A lookup of eight trips is
    // in flight, so a fence started by mistake would still be pending.
    begin
      key_t long_key = key_in_empty_bucket(4);
      hash_t h = hash_key(long_key);
      logic [12:0] false_ptr = new_entry(4);
      logic [12:0] key_ptr = new_entry(5);
      write_entry(false_ptr, random_key(), new_action());
      write_entry(key_ptr, long_key, new_action());
      for (int s = 0; s < 8; s++)
        write_slot(4, h.bucket, s, slot_word(1'b1, s == 7 ? key_ptr : false_ptr, h.digest));
      script[0].push_back(long_key);
      script[0].push_back(long_key);
      clk_wait(3);
    end
    command_clears = 1'b1;
    command_phase = 0;
    ring_write(CONTROL, 32'h6);
    ring_read(STATUS, status);
    if (!status[0] || status[3] || status[4])
      fail($sformatf("clear: STATUS %08h after CONTROL 6", status));
    do
      ring_read(STATUS, status);
    while (status[0]);
    if (status[5:0] != 6'b101110)
      fail($sformatf("clear: STATUS %08h after CONTROL 6 finished", status));
    wait_ports_open();

    // PCONTROL is refused
    for (int p = 0; p < 8; p += 7) begin
      expect_status(1'b1, part_address(p, PCONTROL), 32'h1, 2'd3, "PCONTROL write");
      expect_read(part_address(p, PSTATUS), 32'h202, 32'h0, "PSTATUS after refused PCONTROL");
    end
    traffic(700, keys);
    clk_wait(200);
    drain();
    $display("CHECK commands: lowest bit starts, busy and refused status, CONTROL ignored while busy");
  endtask

  // -------------------------------------------------------------------------

  // Ready may still be up from before the reset until the reset window ends
  task automatic first_lookup_after_reset(bit offered);
    int unsigned guard = 0;
    while (cycle < reset_cycle + RESET_WINDOW + 2)
      @(negedge clk);
    while (!(lkp_ready[0] || lkp_ready[1])) begin
      @(negedge clk);
      if (++guard > 2000)
        fail("core reset: lookup ports did not open");
    end
    for (int p = 0; p < 2; p++)
      if (offered && lkp_ready[p] && !lkp_valid[p])
        fail("bench: no lookup offered when ready rose");
  endtask

  task automatic run_core_reset();
    key_t keys[$];
    int lengths[3] = '{1, 2, 60};
    int unsigned dropped_before;

    start_up();
    install_spread(16, keys);
    offer_in_reset[0] = 1'b1;
    offer_in_reset[1] = 1'b1;

    foreach (lengths[i]) begin
      traffic(1000, keys);
      clk_wait(120);
      dropped_before = dropped[0] + dropped[1];
      core_reset(lengths[i]);
      first_lookup_after_reset(1'b1);
      traffic(800, keys);
      clk_wait(150);
      drain();
      check_counters(1'b1);
      $display("CHECK core reset %0d cycles: %0d lookups dropped, first lookup after ready checked, counters restart",
               lengths[i], dropped[0] + dropped[1] - dropped_before);
    end

    // reset_with_full_queues: a core reset while one partition's key-store
    // queues are full, and again while its hash queues are, then lookups there
    for (int p = 0; p < 8; p++) begin
      key_t resident[$];
      key_t absent[$];
      foreach (keys[i])
        if ((i + i / 8) % 8 == p)
          resident.push_back(keys[i]);
      absent = '{miss_key(p), miss_key(p)};
      for (int phase = 0; phase < 2; phase++) begin
        traffic(1000, phase == 0 ? resident : absent);
        clk_wait(60);
        core_reset(2);
        first_lookup_after_reset(1'b1);
        clk_wait(80);
        drain();
      end
    end
    check_counters(1'b1);
    $display("CHECK reset_with_full_queues: 16 core resets with one bank's queues full, lookups right afterwards");

    // Ring accesses while the core is in reset
    ring_write(BIST_INJECT, 32'h0);
    @(negedge clk);
    rst_n = 1'b0;
    reset_cycle = cycle;
    clk_wait(20);
    expect_status(1'b0, STATUS, 32'h0, 2'd1, "read in core reset");
    expect_status(1'b1, BIST_INJECT, 32'h2A, 2'd1, "write in core reset");
    expect_status(1'b0, part_address(4, STAGE_KEY0), 32'h0, 2'd1, "partition read in core reset");
    rst_n = 1'b1;
    first_lookup_after_reset(1'b0);
    expect_read(ID, '1, ID_VALUE, "ID after core reset");
    expect_read(BIST_INJECT, 32'h3F, 32'h0, "BIST_INJECT after a write in core reset");
    traffic(800, keys);
    clk_wait(150);
    drain();
    $display("CHECK core reset ring: status 1 during reset, no register changed, node answers afterwards");

    // A core reset that meets an access on its way: status 1, or 0 with the
    // right data if the access finished first
    begin
      int met = 0;
      int met_after = 0;
      for (int delay = 0; delay < 12; delay++) begin
        logic [1:0] status;
        logic [31:0] data;
        ring_wait_sent();
        last_issue = $realtime;
        response_state = RESPONSE_HEADER;
        queue_request(1'b0, ID, 32'h0);
        ring_idle(2);
        clk_wait(delay);
        rst_n = 1'b0;
        reset_cycle = cycle;
        clk_wait(3);
        rst_n = 1'b1;
        ring_response(1'b0, ID, status, data, last_done);
        if (status == 2'd1)
          met++;
        else if (status != 2'd0 || data != ID_VALUE)
          fail($sformatf("core reset: access met by a reset %0d cycles after its request gave status %0d data %08h",
                         delay, status, data));

        // The next access follows at once, while the core may still be in reset
        ring_access(1'b0, ID, 32'h0, status, data);
        if (status == 2'd1)
          met_after++;
        else if (status != 2'd0 || data != ID_VALUE)
          fail($sformatf("core reset: access right after a reset gave status %0d data %08h", status, data));
        first_lookup_after_reset(1'b0);
      end
      if (met == 0)
        fail("core reset: no access was met by a reset");
      expect_read(ID, '1, ID_VALUE, "ID after resets met accesses");
      $display("CHECK core reset in access: %0d of 12 accesses ended with status 1, the rest completed; %0d of the 12 that followed at once found the core in reset",
               met, met_after);
    end

    // A core reset while the node waits for the previous access's
    // acknowledge to fall. A request sent right after a response reaches the
    // node only once that acknowledge is back low, so the node spends a single
    // ring cycle in the state. The idle ring cycles before the read and the
    // reset's delay after the response are both swept, so that some pair
    // meets that cycle whatever the phase of the two clocks. The access
    // before is a write, so a read answered with its stale data is caught.
    begin
      int met = 0;
      for (int gap = 0; gap < 4; gap++) begin
        for (int delay = 0; delay < 4; delay++) begin
          logic [1:0] status;
          logic [31:0] data;
          ring_write(BIST_INJECT, 32'h0);

          ring_idle(gap);
          last_issue = $realtime;
          response_state = RESPONSE_HEADER;
          queue_request(1'b0, ID, 32'h0);
          ring_idle(2);
          clk_wait(delay);
          rst_n = 1'b0;
          reset_cycle = cycle;
          clk_wait(3);
          rst_n = 1'b1;
          ring_response(1'b0, ID, status, data, last_done);
          if (status == 2'd1)
            met++;
          else if (status != 2'd0 || data != ID_VALUE)
            fail($sformatf("core reset: read %0d ring cycles after a write's response, met by a reset %0d cycles after it, gave status %0d data %08h",
                           gap, delay, status, data));

          first_lookup_after_reset(1'b0);
          expect_read(ID, '1, ID_VALUE, "ID after a reset behind an access");
        end
      end
      if (met == 0)
        fail("core reset: no read behind an access was met by a reset");
      $display("CHECK core reset behind an access: %0d of 16 reads sent 0 to 3 ring cycles after a write's response and met by a reset 0 to 3 cycles after it ended with status 1, the rest with the right data",
               met);
    end
  endtask

  // -------------------------------------------------------------------------

  task automatic run_ring_reset();
    key_t keys[$];
    logic [31:0] data;

    start_up();
    install_spread(8, keys);
    traffic(800, keys);
    ring_write(BIST_INJECT, 32'h0);
    clk_wait(50);

    // A write in flight when the ring reset arrives: it may complete, but
    // its response is not sent.
    ring_wait_sent();
    response_state = RESPONSE_HEADER;
    queue_request(1'b1, BIST_INJECT, 32'h2A);
    ring_idle(2);
    repeat (3)
      @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4)
      @(negedge ring_clk);
    response_state = RESPONSE_IDLE;
    queue_request(1'b0, ID, 32'h0);
    repeat (8)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_access_after_reset();
    ring_read(BIST_INJECT, data);
    if (data[5:0] != 6'h00 && data[5:0] != 6'h2A)
      fail($sformatf("ring reset: BIST_INJECT %08h", data));
    $display("CHECK ring reset: response of the interrupted write dropped, node answers after %0d attempts",
             attempts);

    // The same at every point of the access: each write lands or not, and
    // the node answers afterwards
    begin
      logic [5:0] previous = data[5:0];
      int unsigned landed = 0;
      for (int delay = 0; delay < 14; delay++) begin
        logic [5:0] value = 6'(delay + 1);
        ring_wait_sent();
        response_state = RESPONSE_HEADER;
        queue_request(1'b1, BIST_INJECT, {26'd0, value});
        ring_idle(2);
        repeat (delay)
          @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (1 + delay % 3)
          @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_access_after_reset();
        ring_read(BIST_INJECT, data);
        if (data[5:0] == value)
          landed++;
        else if (data[5:0] != previous)
          fail($sformatf("ring reset: BIST_INJECT %08h after a write of %02h met a ring reset", data, value));
        previous = data[5:0];
      end
      ring_write(BIST_INJECT, 32'h0);
      $display("CHECK ring reset in access: %0d of 14 writes met by a ring reset landed, the rest left no trace",
               landed);
    end

    // A short ring reset with nothing in flight, then forwarding works
    ring_wait_sent();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_access_after_reset();
    queue_forward(ring_header(2'd0, 6'd3, 2'd0, 6'd0, 16'h1234), 32'hCAFE0001);
    ring_idle(2);
    ring_wait_sent();
    clk_wait(100);
    drain();
    if (dropped[0] + dropped[1] != 0)
      fail("ring reset: lookups dropped");
    $display("CHECK ring reset lookups: %0d results during ring resets, none lost", presented[0] + presented[1]);
  endtask

  // -------------------------------------------------------------------------

  task automatic run_ring();
    key_t keys[$];
    logic [31:0] data;
    logic [15:0] unlisted_top[6] = '{16'h0005, 16'h0007, 16'h000D, 16'h0010, 16'h4000, 16'h7FFF};
    int unlisted_part[5] = '{'h807, 'h80D, 'h813, 'h81C, 'hFFF};
    logic [31:0] words[8];
    logic [1:0] status;

    start_up();
    install_spread(8, keys);
    traffic(500, keys);

    // Forwarding, back to back and with every kind
    ring_wait_sent();
    for (int i = 0; i < 4; i++) begin
      queue_forward(ring_header(2'd0, 6'(1 + random_below(63)), 2'(random32()), 6'(random32()),
                                16'(random32())), random32());
      queue_forward(ring_header(2'd1, 6'(1 + random_below(63)), 2'(random32()), 6'(random32()),
                                16'(random32())), random32());
      queue_forward(ring_header(2'd2, 6'(random32()), 2'(random32()), 6'(random32()), 16'(random32())),
                    random32());
      queue_forward(ring_header(2'd3, 6'(random32()), 2'(random32()), 6'(random32()), 16'(random32())),
                    random32());
      ring_idle(random_below(3));
    end
    ring_idle(2);
    ring_wait_sent();

    // A request between two forwarded frames, with no idle word
    response_state = RESPONSE_HEADER;
    queue_forward(ring_header(2'd1, 6'd1, 2'd0, 6'd0, 16'h0002), 32'h12345678);
    queue_request(1'b0, ID, 32'h0);
    queue_forward(ring_header(2'd3, 6'd0, 2'd3, 6'h3F, 16'hFFFF), 32'h9ABCDEF0);
    ring_idle(2);
    ring_response(1'b0, ID, status, data, last_done);
    if (status != 0 || data != ID_VALUE)
      fail($sformatf("ring: ID between frames gave status %0d data %08h", status, data));
    ring_wait_sent();
    // A response waits while forwarded frames keep the ring busy
    response_state = RESPONSE_HEADER;
    queue_request(1'b0, ID, 32'h0);
    for (int i = 0; i < 12; i++)
      queue_forward(ring_header(2'd2, 6'd0, 2'd0, 6'd0, 16'(i)), random32());
    ring_idle(2);
    ring_response(1'b0, ID, status, data, last_done);
    if (status != 0 || data != ID_VALUE)
      fail($sformatf("ring: ID behind forwarded frames gave status %0d data %08h", status, data));
    ring_wait_sent();
    $display("CHECK ring forwarding: %0d words passed, hops reduced on requests only", ring_words_forwarded);

    // Top registers
    expect_read(ID, '1, ID_VALUE, "ID");
    expect_read(STATUS, 32'h3F, 32'h28, "STATUS");
    expect_read(BIST_FAIL, 32'h3F, 32'h0, "BIST_FAIL");
    foreach (unlisted_top[i]) begin
      ring_write(unlisted_top[i], random32());
      expect_read(unlisted_top[i], '1, 32'h0, "unlisted top address");
    end
    foreach (unlisted_part[i]) begin
      int p = random_below(8);
      ring_write(part_address(p, unlisted_part[i]), random32());
      expect_read(part_address(p, unlisted_part[i]), '1, 32'h0, "unlisted partition address");
    end
    for (int i = 0; i < 3; i++) begin
      logic [31:0] value = random32();
      ring_write(BIST_INJECT, value);
      expect_read(BIST_INJECT, 32'h3F, value, "BIST_INJECT");
    end
    ring_write(BIST_INJECT, 32'h0);

    // Partition registers: every partition decodes its own space
    for (int p = 0; p < 8; p++) begin
      words[p] = random32();
      ring_write(part_address(p, STAGE_KEY0), words[p]);
      stage_known[p] = 1'b0;
    end
    for (int p = 0; p < 8; p++)
      expect_read(part_address(p, STAGE_KEY0), '1, words[p], "STAGE_KEY0");
    for (int p = 0; p < 8; p += 3) begin
      logic [31:0] value;
      for (int i = 1; i < 4; i++) begin
        value = random32();
        ring_write(part_address(p, STAGE_KEY0 + i), value);
        expect_read(part_address(p, STAGE_KEY0 + i), i == 3 ? 32'hFFFFFF : '1, value, "STAGE");
      end
      value = random32();
      ring_write(part_address(p, ERR_INJECT), value);
      expect_read(part_address(p, ERR_INJECT), 32'hFFFF, value, "ERR_INJECT");
      ring_write(part_address(p, ERR_INJECT), 32'h0);
      value = random32();
      ring_write(part_address(p, PBIST_INJECT), value);
      expect_read(part_address(p, PBIST_INJECT), 32'h3F, value, "PBIST_INJECT");
      ring_write(part_address(p, PBIST_INJECT), 32'h0);
      expect_read(part_address(p, PSTATUS), 32'h3FF, 32'h100, "PSTATUS");
    end

    // Slot writes keep the other slots of the row
    for (int s = 2; s < 6; s++)
      write_slot(6, 200, s, random32());
    for (int s = 0; s < 8; s++)
      expect_read(part_address(6, 200 * 8 + s), '1, tables.slot(6, 200, s), "SLOT");
    write_slot(1, 255, 7, random32());
    expect_read(part_address(1, 255 * 8 + 7), '1, tables.slot(1, 255, 7), "SLOT");
    expect_read(part_address(1, 255 * 8 + 6), '1, tables.slot(1, 255, 6), "SLOT");
    $display("CHECK ring registers: top registers, unlisted addresses, partition decode, slot read-modify-write");

    drain();
    check_counters(1'b1);
    check_entry(tables.slot(hash_key(keys[0]).part, hash_key(keys[0]).bucket, 0)[30:18]);
    $display("CHECK ring counters: lookup, hit, error and partition counters match");

    // Status codes
    expect_status(1'b1, part_address(0, PCONTROL), 32'h2, 2'd3, "PCONTROL write");
    expect_status(1'b1, part_address(7, PCONTROL), 32'h1, 2'd3, "PCONTROL write");

    // A second request while one is pending is discarded
    ring_wait_sent();
    response_state = RESPONSE_HEADER;
    queue_request(1'b1, BIST_INJECT, 32'h11);
    queue_request(1'b1, BIST_INJECT, 32'h22);
    ring_idle(2);
    ring_response(1'b1, BIST_INJECT, status, data, last_done);
    if (status != 0)
      fail($sformatf("ring: status %0d to the first of two requests", status));
    ring_wait_sent();
    repeat (40)
      @(negedge ring_clk);
    expect_read(BIST_INJECT, 32'h3F, 32'h11, "second request discarded");
    ring_write(BIST_INJECT, 32'h0);

    // Busy while a clear runs
    command_clears = 1'b1;
    command_phase = 0;
    ring_write(CONTROL, 32'h2);
    expect_status(1'b0, part_address(3, STAGE_KEY0), 32'h0, 2'd2, "read while busy");
    expect_status(1'b1, part_address(3, 8), 32'h8000_0001, 2'd2, "slot write while busy");
    do
      ring_read(STATUS, status);
    while (status[0]);
    wait_ports_open();
    expect_read(part_address(3, 8), '1, 32'h0, "slot after a busy write");
    $display("CHECK ring status: refused PCONTROL, busy during clear, second request discarded");

    // The ring while the core is in reset
    @(negedge clk);
    rst_n = 1'b0;
    clk_wait(20);
    expect_status(1'b0, ID, 32'h0, 2'd1, "read in core reset");
    expect_status(1'b1, part_address(5, STAGE_KEY0), 32'h5, 2'd1, "write in core reset");
    rst_n = 1'b1;
    wait_ports_open();
    expect_read(ID, '1, ID_VALUE, "ID after core reset");
    $display("CHECK ring core reset: status 1 while the core is in reset, node answers afterwards");
  endtask

  // -------------------------------------------------------------------------

  task automatic run_backpressure();
    key_t slow[2];
    key_t fast[$];
    logic [12:0] ptr;
    hash_t h;

    start_up();

    // Each port leads with a lookup of eight trips, then quick ones that must wait behind it
    for (int p = 0; p < 2; p++) begin
      int part = p == 0 ? 2 : 6;
      slow[p] = key_in_empty_bucket(part);
      h = hash_key(slow[p]);
      for (int s = 0; s < 8; s++) begin
        ptr = new_entry(part);
        write_entry(ptr, s == 7 ? slow[p] : random_key(), new_action());
        write_slot(part, h.bucket, s, slot_word(1'b1, ptr, h.digest));
      end
    end
    for (int p = 0; p < 8; p++) begin
      if (p != 2 && p != 6) begin
        key_t key = key_in_part(p);
        install(key, p, ptr);
        fast.push_back(key);
      end
    end

    reset_statistics();
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 3; i++)
        script[p].push_back(slow[p]);
      for (int i = 0; i < 90; i++)
        script[p].push_back(fast[random_below(fast.size())]);
    end
    drain();
    for (int p = 0; p < 2; p++) begin
      if (most_outstanding[p] != 64)
        fail($sformatf("backpressure: port %0d reached %0d lookups in flight", p, most_outstanding[p]));
      if (ready_low_full[p] == 0)
        fail($sformatf("backpressure: port %0d never held ready low with 64 in flight", p));
    end
    $display("CHECK backpressure: both ports reached 64 in flight and held ready low for %0d and %0d cycles",
             ready_low_full[0], ready_low_full[1]);
  endtask

  // -------------------------------------------------------------------------

  // One scan load: n rounds with random bits on every scan input, then the
  // capture sequence. scan_en is held for 8n cycles moved by late, which
  // clocking.rst allows from -5 to +2.
  task automatic scan_load(int unsigned rounds, int late);
    scan_en = 1'b1;
    clk_wait(8 * rounds + late);
    scan_en = 1'b0;

    // Capture pulses at S+8n+10 and S+8n+11 (F+4 and F+5). The tester's
    // ring_clk may rise only from F+6 = S+8n+12 on (doc/clocking.rst): the
    // pulses are released at that rising edge.
    clk_wait(12 - late);
    @(posedge clk);
    ring_pulses = 2;
    // Two pulses take two ring periods, plus up to half a period before
    // the first: wait that long in core cycles, and two more.
    clk_wait(2 + int'($ceil(2.5 * ring_ns / period_ns)));
    if (ring_pulses != 0 || ring_clk)
      fail("bench: ring clock pulses not given");
  endtask

  // Power workload of scan shift, for the static IR drop in shift: the pool
  // is in test mode from before the first clock edge, with scan_en high and
  // the ring clock held, so every chain shifts random bits (each scan flop
  // toggles at 50%) and the partitions' clk pins see only their shift
  // clocks. 640 rounds are over twice the longest chain. Nothing is judged
  // here beyond the bench's own checks; make check-scan-shift judges the
  // chains.
  task automatic run_shift_power();
    int unsigned rounds = 640;
    ring_clock_held = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_data = 1'b1;
    clk_wait(8 * rounds);
    $display("CHECK shift_power: %0d shift rounds of random scan data in test mode", rounds);
  endtask

  task automatic run_shift();
    int unsigned rounds[4] = '{40, 33, 47, 40};
    int late[4] = '{0, -5, 2, -1};
    key_t keys[$];
    realtime shift_start;
    realtime shift_end;
    int unsigned first_result [2];

    start_up();
    install_spread(8, keys);
    traffic(800, keys);
    clk_wait(100);
    drain();

    // Enter test mode in reset, with scan_en low and ring_clk stopped
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_clock_held = 1'b1;
    clk_wait(20);
    test_mode = 1'b1;
    scan_data = 1'b1;
    clk_wait(8);
    for (int p = 0; p < 2; p++)
      first_result[p] = presented[p];

    shift_start = $realtime;
    foreach (rounds[i])
      scan_load(rounds[i], late[i]);
    shift_end = $realtime;

    // Back to functional mode. The lookup ports are not judged in test mode,
    // where their flops shift scan data in a netlist with chains.
    scan_data = 1'b0;
    scan_in = '0;
    pscan_in = '0;
    clk_wait(4);
    test_mode = 1'b0;
    clk_wait(4);
    ring_clock_held = 1'b0;
    for (int p = 0; p < 2; p++)
      if (presented[p] != first_result[p])
        fail($sformatf("shift: port %0d judged a result in test mode", p));
    $display("CHECK shift: %0d scan loads of 33 to 47 rounds", $size(rounds));
    $display("FIGURE shift_start_ns %0d", longint'(shift_start));
    $display("FIGURE shift_end_ns %0d", longint'(shift_end));

    // The pool works after a reset
    start_up();
    keys.delete();
    install_spread(16, keys);
    keys.push_back(miss_key(3));
    traffic(1000, keys);
    clk_wait(300);
    drain();
    check_counters(1'b1);
    if (hits[0] + hits[1] == 0)
      fail("shift: no hit after test mode");
    $display("CHECK shift recovery: %0d lookups after test mode and reset, counters match",
             presented[0] + presented[1] - first_result[0] - first_result[1]);
  endtask
