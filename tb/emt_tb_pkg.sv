// State shared by the bench's processes
`timescale 1ns/1ps
package emt_tb_pkg;
  import emt_model_pkg::*;

  // Reset tolerance: edges after the first low sample of rst_n in which
  // results of older lookups may still come out and lkpN_ready may still be 1.
  localparam int RESET_WINDOW = 8;

  // Cycles after rst_n is sampled high in which lkpN_ready must stay low
  localparam int RESET_HOLD = 12;

  emt_table tables = new();

  int unsigned cycle = 0;
  int unsigned failures = 0;
  bit          keep_going = 1'b0;

  function automatic void fail(string message);
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
    failures++;
    if (!keep_going || failures >= 20)
      $fatal(1, "bench failed");
  endfunction

  // Random numbers of our own, so that every simulator draws the same
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ {32'd0, seed} ^ ({32'd0, seed} << 29);
    if (random_state == 0)
      random_state = 64'd1;
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random32() % limit;
  endfunction

  function automatic key_t random_key();
    return {random32(), random32(), random32()};
  endfunction

  // Lookup drivers: a script is sent first, then random keys from the pool
  key_t        script [2][$];
  key_t        pool [2][$];
  int unsigned rate [2] = '{0, 0};          // offers per 1000 cycles from the pool
  bit          offer_in_reset [2] = '{1'b0, 1'b0};

  // Scoreboard state and statistics
  int unsigned accepted [2] = '{0, 0};
  int unsigned presented [2] = '{0, 0};
  int unsigned hits [2] = '{0, 0};
  int unsigned errors [2] = '{0, 0};
  int unsigned dropped [2] = '{0, 0};
  int unsigned outstanding [2] = '{0, 0};
  int unsigned most_outstanding [2] = '{0, 0};
  int unsigned worst_latency [2] = '{0, 0};
  int unsigned ready_low_full [2] = '{0, 0};
  bit          track_latency = 1'b0;
  realtime     accept_times [2][$];
  realtime     result_times [2][$];

  // Counters as the registers should hold them since the last core reset
  int unsigned count_lookups [2] = '{0, 0};
  int unsigned count_hits [2] = '{0, 0};
  int unsigned count_errors = 0;

  // Outputs are judged once the first core reset has acted
  bit          judging = 1'b0;
  
  // Results of one key, and an action that it must never return
  bit          watching = 1'b0;
  key_t        watched_key;
  int unsigned watched_results = 0;
  int unsigned watched_hits = 0;
  bit          action_banned = 1'b0;
  action_t     banned_action;

  function automatic void watch(key_t key);
    watching = 1'b1;
    watched_key = key;
    watched_results = 0;
    watched_hits = 0;
    action_banned = 1'b0;
  endfunction

  // Clear or BIST: the tables become zero when the ports reopen
  bit          command_clears = 1'b0;
  realtime     ports_reopened = 0;

  function automatic void reset_statistics();
    for (int p = 0; p < 2; p++) begin
      worst_latency[p] = 0;
      most_outstanding[p] = 0;
      ready_low_full[p] = 0;
    end
  endfunction

endpackage
