`timescale 1ns / 1ps

// Node writes among lookups, judged by their timing at the ports of route_lookup. The test class
// extends the top-level testbench's environment, so keys, results, node writes and the reference
// model are the same; only the two runs below are new.
package node_write_timing_pkg;
  import lookup_model_pkg::*;
  import route_lookup_env_pkg::*;

  // node writes per level and bank
  localparam int WRITES_PER_LEVEL = 4;

  class node_write_timing_env extends route_lookup_env;
    int writes_done = 0;

    function new(virtual route_lookup_tb_if vif, string test_name, int seed, real core_period_ns,
                 real fabric_period_ns);
      super.new(vif, test_name, seed, core_period_ns, fabric_period_ns);
    endfunction

    // Writes one node of the bank's level with the word that it holds, or, where the image has no
    // node at that level, an index that no node points at. Either way no result can change, and
    // only the write's timing can show at the ports.
    task rewrite_node(int bank, int level);
      int choices [$];
      foreach (places[i])
        if (places[i].bank == bank && places[i].level == level)
          choices.push_back(i);
      if (choices.size() != 0) begin
        place_t node = places[choices[rng.below(choices.size())]];
        node_write_data(bank, level, node.index, decoded(model.current_node(bank, level, node.index)));
      end else begin
        int index = rng.below(NODES);
        while (index_used[bank][level][index])
          index = (index + 1) % NODES;
        node_write_data(bank, level, index, 57'(rng.next()));
      end
      writes_done++;
    endtask

    task rewrite_levels(int bank);
      for (int level = 0; level < LEVELS; level++)
        repeat (WRITES_PER_LEVEL)
          rewrite_node(bank, level);
    endtask

    // Stream 0 alternates between the bank and the next one at one key a cycle, so the bank is
    // offered a key every other cycle and stream 1 is idle. Each level's address slot is then free
    // every other cycle, and a node write lands within two cycles of node_valid: it never waits
    // the 16 cycles after which it takes a bubble (specification, Walk and Node writes), and no
    // key is kept from admission by it. Every key therefore keeps the latency that it has with no
    // other traffic (specification, Pipeline and latency), the node writes going on or not.
    task test_gaps();
      int expected;
      int keys = 0;
      int late = 0;
      configure(range_count / BANKS);
      expected = pipeline_latency();
      for (int bank = 0; bank < BANKS; bank++) begin
        pattern_banks[0] = '{bank, (bank + 1) % BANKS};
        set_stream(0, 1, PATTERN_PAIR);
        latency_log[0].delete();
        log_latency = 1'b1;
        core_cycles(64);
        rewrite_levels(bank);
        core_cycles(64);
        drain();
        log_latency = 1'b0;
        for (int k = 0; k < latency_log[0].size(); k++) begin
          keys++;
          if (latency_log[0][k] != expected) begin
            late++;
            if (late <= 5)
              fail($sformatf("bank %0d, node writes in the gaps: stream 0 key %0d took %0d cycles, expected %0d",
                             bank, k + 1, latency_log[0][k], expected));
          end
        end
      end
      $display("node writes in the gaps: %0d writes, %0d keys, %0d of them off the latency of %0d cycles",
               writes_done, keys, late, expected);
      $display("FIGURE gap_keys_off_latency %0d", late);
      if (keys == 0)
        fail("node writes in the gaps: no key latency was logged");
    endtask

    // Results of both streams in the bank over a number of cycles, both streams sending every key
    // to it. The bank walks one key a cycle (specification, Throughput and credit loops).
    task count_results(int cycles, output longint results);
      longint start = results_checked[0] + results_checked[1];
      core_cycles(cycles);
      results = results_checked[0] + results_checked[1] - start;
    endtask

    // Both streams send every key to one bank, which then admits a key in every cycle. A node
    // write to a level that the keys read waits 16 cycles and then takes one bubble, and each
    // write asks for at most one (specification, Node writes), so a run of writes may cost the
    // bank at most one admission each. The results are counted over a span that begins before the
    // first write and ends one pipeline latency and a margin after the last write's transfer, so
    // every admission cycle that a write can take lies inside it, shifted by the latency.
    task test_full_load();
      longint results;
      longint start_cycle;
      longint span;
      int expected = pipeline_latency();
      int total_writes = 0;
      longint total_lost = 0;
      configure(range_count / BANKS);
      for (int bank = 0; bank < BANKS; bank++) begin
        longint lost;
        int writes_before = writes_done;
        pattern_banks = '{'{bank, bank}, '{bank, bank}};
        set_stream(0, 1, PATTERN_BANK);
        set_stream(1, 1, PATTERN_BANK);
        core_cycles(200);
        // with no node write the bank must take a key in every cycle
        count_results(500, results);
        if (results != 500)
          fail($sformatf("bank %0d at full load: %0d results in 500 cycles with no node write", bank, results));
        start_cycle = core_cycle;
        results = results_checked[0] + results_checked[1];
        rewrite_levels(bank);
        core_cycles(expected + 16);
        span = core_cycle - start_cycle;
        results = results_checked[0] + results_checked[1] - results;
        lost = span - results;
        $display("bank %0d at full load: %0d node writes, %0d results in %0d cycles, %0d admissions lost",
                 bank, writes_done - writes_before, results, span, lost);
        total_writes += writes_done - writes_before;
        total_lost += lost;
        if (lost > writes_done - writes_before)
          fail($sformatf("bank %0d at full load: %0d node writes cost %0d admissions, more than one each",
                         bank, writes_done - writes_before, lost));
        drain();
      end
      $display("FIGURE full_load_admissions_lost %0d", total_lost);
      $display("node writes at full load: %0d writes, %0d admissions lost", total_writes, total_lost);
      // a run in which no write waited for its bubble has not reached the case it is for
      if (total_lost == 0)
        fail("node writes at full load: no write took a bubble");
    endtask

    task main();
      start_up();
      case (test_name)
        "gaps": test_gaps();
        "full_load": test_full_load();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish();
    endtask
  endclass

endpackage
