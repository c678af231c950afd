// Lookup driver and in-order scoreboard of one port
`timescale 1ns/1ps
module emt_tb_port #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  var realtime edge_time,
  output logic        lkp_valid,
  input  logic        lkp_ready,
  output logic [95:0] lkp_key,
  output logic [6:0]  lkp_tag,
  input  logic        res_valid,
  input  logic [6:0]  res_tag,
  input  logic        res_hit,
  input  logic        res_error,
  input  logic [23:0] res_action
);
  import emt_model_pkg::*;
  import emt_tb_pkg::*;

  typedef struct {
    key_t        key;
    logic [6:0]  tag;
    int unsigned edge_number;
    realtime     time_accepted;
  } lookup_t;

  lookup_t in_flight [$];
  logic    ready_before;
  logic    reset_sampled;
  bit      reset_seen;
  bit      reset_acted;
  int unsigned reset_low_edge_local;
  int unsigned release_edge_local;

  initial begin
    lkp_valid = 1'b0;
    lkp_key = '0;
    lkp_tag = '0;
    ready_before = 1'b0;
    reset_sampled = 1'b1;
    reset_seen = 1'b0;
    reset_acted = 1'b0;
    reset_low_edge_local = 0;
    release_edge_local = 0;
  end

  function automatic string describe(outcome_t o);
    return $sformatf("hit %0d error %0d action %06h", o.hit, o.error, o.action);
  endfunction

  // Result presented after edge e
  task automatic check_result(int unsigned e);
    lookup_t  head;
    outcome_t allowed[$];
    outcome_t seen;
    bit       found = 1'b0;
    string    list = "";

    if (in_flight.size() == 0)
      fail($sformatf("port %0d: result with no lookup in flight", PORT));
    head = in_flight.pop_front();
    presented[PORT]++;
    result_times[PORT].push_back(edge_time);
    if (res_tag != head.tag)
      fail($sformatf("port %0d: tag %02h, expected %02h", PORT, res_tag, head.tag));

    seen = '{res_hit, res_error, res_action};
    tables.expect_lookup(head.key, head.time_accepted, edge_time, allowed);
    foreach (allowed[i]) begin
      if (allowed[i] == seen)
        found = 1'b1;
      list = {list, " {", describe(allowed[i]), "}"};
    end
    if (!found) begin
      $display("accepted at %0t, presented at %0t, %s", head.time_accepted, edge_time,
               tables.history(head.key));
      fail($sformatf("port %0d: key %024h tag %02h gave %s, allowed%s", PORT, head.key,
                     head.tag, describe(seen), list));
    end

    if (watching && head.key == watched_key) begin
      watched_results++;
      if (res_hit)
        watched_hits++;
      if (action_banned && res_hit && res_action == banned_action)
        fail($sformatf("port %0d: key %024h returned action %06h, written after its delete", PORT,
                       head.key, res_action));
    end

    if (res_hit) begin
      hits[PORT]++;
      count_hits[PORT]++;
    end
    if (res_error) begin
      errors[PORT]++;
      count_errors++;
    end
    if (track_latency && e - head.edge_number > worst_latency[PORT])
      worst_latency[PORT] = e - head.edge_number;
  endtask

  // rst_n as the design sampled it at the last rising edge
  always @(posedge clk)
    reset_sampled <= rst_n;

  always @(negedge clk) begin
    int unsigned e;
    bit accept;
    e = cycle;
    accept = lkp_valid && ready_before;

    // Core reset as seen at the port
    if (!reset_sampled && !(reset_seen && release_edge_local == 0)) begin
      reset_seen = 1'b1;
      reset_acted = 1'b0;
      reset_low_edge_local = e;
      release_edge_local = 0;
    end
    if (reset_sampled && reset_seen && release_edge_local == 0)
      release_edge_local = e;

    // Test mode: the ports carry scan data and have no functional meaning, so
    // nothing is judged, and the blackout starts again when it ends
    if (test_mode) begin
      reset_seen = 1'b1;
      reset_acted = 1'b0;
      reset_low_edge_local = e;
      release_edge_local = 0;
      judging = 1'b0;
    end

    // Results and in-flight count of the cycle before edge e
    if (judging) begin
      if (accept && in_flight.size() >= 64)
        fail($sformatf("port %0d: lookup accepted with 64 in flight", PORT));
      if (ready_before && in_flight.size() >= 64)
        fail($sformatf("port %0d: ready with 64 in flight", PORT));
      if (!ready_before && in_flight.size() >= 64)
        ready_low_full[PORT]++;
      if (!res_hit && res_action != 0)
        fail($sformatf("port %0d: action %06h without a hit", PORT, res_action));
      if (res_valid)
        check_result(e);
    end

    // Reset blackout: ready and results stay low
    if (reset_seen && !reset_acted && e >= reset_low_edge_local + RESET_WINDOW) begin
      reset_acted = 1'b1;
      dropped[PORT] += in_flight.size();
      in_flight.delete();
      count_lookups[PORT] = 0;
      count_hits[PORT] = 0;
      if (PORT == 0) begin
        count_errors = 0;
        tables.reset_counts();
      end
      judging = 1'b1;
    end
    if (reset_acted) begin
      if (res_valid)
        fail($sformatf("port %0d: result during core reset", PORT));
      if (accept || ready_before)
        fail($sformatf("port %0d: ready during core reset", PORT));
      if (release_edge_local != 0 && e >= release_edge_local + RESET_HOLD) begin
        reset_seen = 1'b0;
        reset_acted = 1'b0;
        release_edge_local = 0;
      end
    end

    // Accepted lookup
    if (accept) begin
      in_flight.push_back('{lkp_key, lkp_tag, e, edge_time});
      accepted[PORT]++;
      count_lookups[PORT]++;
      accept_times[PORT].push_back(edge_time);
      if (in_flight.size() > most_outstanding[PORT])
        most_outstanding[PORT] = in_flight.size();
    end
    outstanding[PORT] = in_flight.size();

    // Next offer, held until accepted
    if (!lkp_valid || accept) begin
      lkp_valid = 1'b0;
      if (!rst_n && !offer_in_reset[PORT])
        lkp_valid = 1'b0;
      else if (script[PORT].size() != 0) begin
        lkp_valid = 1'b1;
        lkp_key = script[PORT].pop_front();
        lkp_tag = random32()[6:0];
      end else if (pool[PORT].size() != 0 && random_below(1000) < rate[PORT]) begin
        lkp_valid = 1'b1;
        lkp_key = pool[PORT][random_below(pool[PORT].size())];
        lkp_tag = random32()[6:0];
      end
    end
    ready_before = lkp_ready;
  end

endmodule
