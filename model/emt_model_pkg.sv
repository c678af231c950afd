// Reference model of the lookup pool, used by the testbench
package emt_model_pkg;

  typedef logic [95:0]  key_t;
  typedef logic [23:0]  action_t;
  typedef logic [127:0] row_t;
  typedef logic [255:0] bucket_t;

  typedef struct packed {
    logic [2:0]  part;
    logic [7:0]  bucket;
    logic [17:0] digest;
  } hash_t;

  typedef struct packed {
    logic       hit;
    logic [2:0] slot;
    logic       more;
    logic [12:0] ptr;
  } match_t;

  typedef enum logic [1:0] {CLEAN = 2'd0, CORRECTED = 2'd1, UNCORRECTABLE = 2'd2} ecc_t;

  typedef struct packed {
    ecc_t         outcome;
    logic [119:0] data;
  } decode_t;

  typedef struct packed {
    logic    hit;
    logic    error;
    action_t action;
  } outcome_t;

  // CRC-32C, reflected
  function automatic logic [31:0] crc32c_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? ((crc >> 1) ^ 32'h82F63B78) : (crc >> 1);
    return crc;
  endfunction

  // Bytes are taken least significant first, as the key is
  function automatic logic [31:0] crc32c_bytes(logic [255:0] data, int count);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++)
      crc = crc32c_byte(crc, data[8*i +: 8]);
    return crc ^ 32'hFFFFFFFF;
  endfunction

  function automatic logic [31:0] crc32c_key(key_t key);
    return crc32c_bytes({160'd0, key}, 12);
  endfunction

  function automatic hash_t hash_fields(logic [31:0] crc);
    hash_t h;
    h.part   = crc[2:0];
    h.bucket = crc[10:3];
    h.digest = crc[28:11];
    return h;
  endfunction

  function automatic hash_t hash_key(key_t key);
    return hash_fields(crc32c_key(key));
  endfunction

  // Slot word
  function automatic logic [31:0] slot_word(logic valid, logic [12:0] ptr, logic [17:0] digest);
    return {valid, ptr, digest};
  endfunction

  function automatic match_t slot_match(bucket_t bucket, logic [17:0] digest, logic [7:0] mask);
    match_t m = '0;
    for (int s = 0; s < 8; s++) begin
      logic [31:0] w = bucket[32*s +: 32];
      if (w[31] && w[17:0] == digest && !mask[s]) begin
        if (!m.hit) begin
          m.hit  = 1'b1;
          m.slot = s[2:0];
          m.ptr  = w[30:18];
        end else begin
          m.more = 1'b1;
        end
      end
    end
    return m;
  endfunction

  // SEC-DED (128,120)
  function automatic logic [7:0] secded_check(logic [119:0] data);
    logic [6:0] parity = '0;
    int index = 0;
    for (int position = 1; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[index])
          parity = parity ^ position[6:0];
        index++;
      end
    end
    return {(^data) ^ (^parity), parity};
  endfunction

  function automatic row_t secded_encode(logic [119:0] data);
    return {secded_check(data), data};
  endfunction

  function automatic row_t entry_row(key_t key, action_t action);
    return secded_encode({action, key});
  endfunction

  // Data index of a codeword position that is not a power of two
  function automatic int data_index(int position);
    int index = 0;
    for (int p = 1; p < position; p++)
      if ((p & (p - 1)) != 0)
        index++;
    return index;
  endfunction

  function automatic decode_t secded_decode(row_t row);
    decode_t result;
    logic [6:0] syndrome = row[126:120] ^ secded_check(row[119:0])[6:0];
    logic total = ^row;
    result.data = row[119:0];
    if (syndrome == 0 && !total) begin
      result.outcome = CLEAN;
    end else if (total) begin
      result.outcome = CORRECTED;
      if ((syndrome & (syndrome - 7'd1)) != 0)
        result.data[data_index(int'(syndrome))] = !row[data_index(int'(syndrome))];
    end else begin
      result.outcome = UNCORRECTABLE;
    end
    return result;
  endfunction

  // One verify trip
  function automatic outcome_t verify_row(row_t row, key_t key);
    decode_t d = secded_decode(row);
    outcome_t o = '0;
    o.error = (d.outcome == UNCORRECTABLE);
    if (!o.error && d.data[95:0] == key) begin
      o.hit    = 1'b1;
      o.action = d.data[119:96];
    end
    return o;
  endfunction

  function automatic void add_outcome(ref outcome_t set[$], input outcome_t o);
    foreach (set[i])
      if (set[i] == o)
        return;
    set.push_back(o);
  endfunction

  // A write seen by the table: issued at t_issue, answered at t_done
  typedef struct {
    realtime t_issue;
    realtime t_done;
    logic [255:0] value;
  } record_t;

  typedef struct {
    int unsigned hash;
    int unsigned verify;
    int unsigned corrected;
    int unsigned uncorrectable;
  } counts_t;

  // Tables as software wrote them, with the time window of every write.
  // A lookup may see any version that was current at some time between its
  // accept and its result, on each trip independently.
  class emt_table;
    bucket_t bucket_now [int];
    row_t    row_now [int];
    record_t bucket_log [int][$];
    record_t row_log [int][$];
    counts_t counts [8];
    bit      counts_exact;

    function new();
      counts_exact = 1'b1;
      foreach (counts[p])
        counts[p] = '{0, 0, 0, 0};
    endfunction

    // Unwritten buckets and rows read as zero. The read stays behind its
    // exists test because Verilator reads both arms of a ?: first, and
    // a read of a missing key adds it with the array's default value, which
    // a random or all-ones start fills.
    function bucket_t bucket(int part, int index);
      int id = part * 256 + index;
      if (!bucket_now.exists(id))
        return '0;
      return bucket_now[id];
    endfunction

    function row_t row(int ptr);
      if (!row_now.exists(ptr))
        return '0;
      return row_now[ptr];
    endfunction

    function logic [31:0] slot(int part, int index, int number);
      bucket_t b = bucket(part, index);
      return b[32*number +: 32];
    endfunction

    // A write is logged when its request is sent, with no end until its
    // response has come back.
    function void write_slot(int part, int index, int number, logic [31:0] value,
                             realtime t_issue, realtime t_done = 1.0e18);
      int id = part * 256 + index;
      bucket_t b = bucket(part, index);
      b[32*number +: 32] = value;
      bucket_now[id] = b;
      bucket_log[id].push_back('{t_issue, t_done, b});
    endfunction

    function void slot_written(int part, int index, realtime t_done);
      int id = part * 256 + index;
      bucket_log[id][bucket_log[id].size() - 1].t_done = t_done;
    endfunction

    function void write_row(int ptr, row_t value, realtime t_issue, realtime t_done = 1.0e18);
      row_now[ptr] = value;
      row_log[ptr].push_back('{t_issue, t_done, {128'd0, value}});
    endfunction

    function void row_written(int ptr, realtime t_done);
      row_log[ptr][row_log[ptr].size() - 1].t_done = t_done;
    endfunction

    // Clear and BIST leave every table at zero
    function void clear(realtime t);
      foreach (bucket_log[id]) begin
        bucket_log[id].push_back('{t, t, '0});
        bucket_now[id] = '0;
      end
      foreach (row_log[id]) begin
        row_log[id].push_back('{t, t, '0});
        row_now[id] = '0;
      end
      bucket_now.delete();
      row_now.delete();
    endfunction

    static function void visible(input record_t log[$], input realtime t_from, input realtime t_to,
                                 ref logic [255:0] values[$]);
      values.delete();
      for (int k = -1; k < log.size(); k++) begin
        realtime start = (k < 0) ? -1.0 : log[k].t_issue;
        realtime stop = (k + 1 < log.size()) ? log[k + 1].t_done : 1.0e18;
        logic [255:0] value = (k < 0) ? '0 : log[k].value;
        bit seen = 1'b0;
        if (start <= t_to && stop >= t_from) begin
          foreach (values[i])
            if (values[i] == value)
              seen = 1'b1;
          if (!seen)
            values.push_back(value);
        end
      end
    endfunction

    function void bucket_versions(int part, int index, realtime t_from, realtime t_to,
                                  ref logic [255:0] values[$]);
      int id = part * 256 + index;
      if (bucket_log.exists(id)) begin
        visible(bucket_log[id], t_from, t_to, values);
      end else begin
        values.delete();
        values.push_back(bucket(part, index));
      end
    endfunction

    function void row_versions(int ptr, realtime t_from, realtime t_to, ref logic [255:0] values[$]);
      if (row_log.exists(ptr)) begin
        visible(row_log[ptr], t_from, t_to, values);
      end else begin
        values.delete();
        values.push_back({128'd0, row(ptr)});
      end
    endfunction

    // Search and verify, over every version a trip may see
    function void explore(key_t key, hash_t h, logic [7:0] mask, logic error, int trips,
                          realtime t_from, realtime t_to, ref outcome_t set[$], ref bit branched);
      logic [255:0] buckets[$];
      bucket_versions(h.part, h.bucket, t_from, t_to, buckets);
      if (buckets.size() > 1)
        branched = 1'b1;
      foreach (buckets[b]) begin
        match_t m = slot_match(buckets[b], h.digest, mask);
        if (!m.hit) begin
          add_outcome(set, '{1'b0, error, 24'd0});
        end else if (trips >= 8) begin
          $display("BENCH FAIL model: more than eight verify trips");
          $finish;
        end else begin
          logic [255:0] rows[$];
          row_versions(m.ptr, t_from, t_to, rows);
          if (rows.size() > 1)
            branched = 1'b1;
          foreach (rows[r]) begin
            outcome_t o = verify_row(rows[r][127:0], key);
            logic e = error | o.error;
            if (o.hit)
              add_outcome(set, '{1'b1, e, o.action});
            else if (!m.more)
              add_outcome(set, '{1'b0, e, 24'd0});
            else
              explore(key, h, mask | (8'd1 << m.slot), e, trips + 1, t_from, t_to, set, branched);
          end
        end
      end
    endfunction

    // Trips of one lookup against the current tables, for the counters
    function void count_trips(key_t key);
      hash_t h = hash_key(key);
      logic [7:0] mask = '0;
      for (int trip = 0; trip < 8; trip++) begin
        match_t m = slot_match(bucket(h.part, h.bucket), h.digest, mask);
        decode_t d;
        counts[h.part].hash++;
        if (!m.hit)
          return;
        d = secded_decode(row(m.ptr));
        counts[m.ptr[12:10]].verify++;
        if (d.outcome == CORRECTED)
          counts[m.ptr[12:10]].corrected++;
        if (d.outcome == UNCORRECTABLE)
          counts[m.ptr[12:10]].uncorrectable++;
        if (d.outcome != UNCORRECTABLE && d.data[95:0] == key)
          return;
        if (!m.more)
          return;
        mask[m.slot] = 1'b1;
      end
    endfunction

    // Allowed results of a lookup accepted at t_from and presented at t_to
    function void expect_lookup(key_t key, realtime t_from, realtime t_to, ref outcome_t set[$]);
      bit branched = 1'b0;
      set.delete();
      explore(key, hash_key(key), 8'd0, 1'b0, 0, t_from, t_to, set, branched);
      if (branched)
        counts_exact = 1'b0;
      else
        count_trips(key);
    endfunction

    // Write history of a key's bucket and of the entries it names, for failure reports
    function string history(key_t key);
      hash_t h = hash_key(key);
      int id = h.part * 256 + h.bucket;
      string text = $sformatf("partition %0d bucket %0d digest %05h", h.part, h.bucket, h.digest);
      if (bucket_log.exists(id))
        foreach (bucket_log[id][k])
          text = {text, $sformatf("\n  bucket write %0t..%0t:", bucket_log[id][k].t_issue, bucket_log[id][k].t_done),
                  slots_text(bucket_log[id][k].value)};
      for (int s = 0; s < 8; s++) begin
        logic [31:0] w = bucket(h.part, h.bucket)[32*s +: 32];
        int ptr = int'(w[30:18]);
        if (w[31] && row_log.exists(ptr))
          foreach (row_log[ptr][k])
            text = {text, $sformatf("\n  entry %04h write %0t..%0t: key %024h action %06h", ptr,
                                    row_log[ptr][k].t_issue, row_log[ptr][k].t_done,
                                    row_log[ptr][k].value[95:0], row_log[ptr][k].value[119:96])};
      end
      return text;
    endfunction

    static function string slots_text(logic [255:0] value);
      string text = "";
      for (int s = 0; s < 8; s++)
        text = {text, $sformatf(" %08h", value[32*s +: 32])};
      return text;
    endfunction

    function void reset_counts();
      foreach (counts[p])
        counts[p] = '{0, 0, 0, 0};
      counts_exact = 1'b1;
    endfunction
  endclass

endpackage
