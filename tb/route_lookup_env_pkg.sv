`timescale 1ns / 1ps

package route_lookup_env_pkg;
  import lookup_model_pkg::*;

  localparam int PATTERN_EVEN = 0;
  localparam int PATTERN_PAIR = 1;
  localparam int PATTERN_BANK = 2;
  localparam int PATTERN_ANY = 3;
  localparam int PATTERN_SEQUENCE = 4;

  // stages that timing closure may add to the pipeline
  localparam int LATENCY_MARGIN = 3;

  typedef struct {
    logic [71:0] data;
    longint t_take;
    longint cycle;
  } pending_t;

  typedef struct {
    int bank;
    int level;
    int index;
    int root;
    logic [23:0] path;
  } place_t;

  typedef struct {
    logic [31:0] word;
    longint t_take;
  } logged_t;

  // one node per level along a single path of nibbles
  typedef struct {
    int bank;
    int range;
    int start;
    int index [LEVELS];
    logic [3:0] nibble [LEVELS];
    logic [56:0] data [LEVELS];
  } chain_t;

  // what one level that a walk reads contributes to its result
  typedef struct {
    bit matched;
    logic [17:0] leaf;
    bit corrected;
    bit uncorrectable;
  } level_view_t;

  localparam int ERROR_NONE = 0;
  localparam int ERROR_SINGLE = 1;
  localparam int ERROR_DOUBLE = 2;

  // AHB-Lite master: the testbench top calls step() on each fabric clock edge and drives the
  // bus from the fields below
  class ahb_engine;
    virtual route_lookup_tb_if vif;
    logic hsel = 1'b0;
    logic [15:0] haddr = '0;
    logic [1:0] htrans = HTRANS_IDLE;
    logic hwrite = 1'b0;
    logic [2:0] hsize = 3'd2;
    logic [2:0] hburst = 3'd0;
    logic [31:0] hwdata = '0;
    logic other_slave = 1'b0;
    bit busy = 1'b0;
    bit start = 1'b0;
    bit finished = 1'b0;
    bit running = 1'b0;
    ahb_op_t work [$];
    int next_address = 0;
    int in_address = -1;
    int in_data = -1;
    int waited = 0;
    bit error_first_cycle = 1'b0;
    int protocol_errors = 0;

    function new(virtual route_lookup_tb_if vif);
      this.vif = vif;
    endfunction

    // Runs the transfers back to back, each address phase in the data phase of the one before.
    // A fabric reset ends the sequence: what had not completed is marked aborted.
    task run(ref ahb_op_t ops[$]);
      while (busy)
        @(posedge vif.clk_fabric);
      busy = 1'b1;
      work = ops;
      foreach (work[i])
        work[i].outcome = AHB_ABORTED;
      finished = 1'b0;
      start = 1'b1;
      while (!finished)
        @(posedge vif.clk_fabric);
      ops = work;
      busy = 1'b0;
    endtask

    function void finish_run();
      running = 1'b0;
      finished = 1'b1;
      in_address = -1;
      in_data = -1;
    endfunction

    function void drive_address(int number);
      hsel = work[number].select;
      haddr = work[number].address;
      htrans = work[number].trans;
      hwrite = work[number].write;
      hsize = work[number].size;
      hburst = work[number].burst;
      work[number].t_start = now_ps();
      in_address = number;
      next_address = number + 1;
    endfunction

    function void drive_idle();
      hsel = 1'b0;
      htrans = HTRANS_IDLE;
      hwrite = 1'b0;
      hburst = 3'd0;
    endfunction

    function void step(logic rst_n, logic hready, logic hresp, logic [31:0] hrdata);
      if (start && !running) begin
        start = 1'b0;
        running = 1'b1;
        in_address = -1;
        in_data = -1;
        waited = 0;
        error_first_cycle = 1'b0;
        other_slave = 1'b0;
        if (!rst_n || work.size() == 0)
          finish_run();
        else
          drive_address(0);
        return;
      end
      if (!running)
        return;
      // AHB-Lite leaves the write data open while the master is in reset, so it changes here
      if (!rst_n) begin
        drive_idle();
        hwdata = ~hwdata;
        other_slave = 1'b0;
        finish_run();
        return;
      end
      waited++;

      // the error response takes two cycles
      if (in_data >= 0 && work[in_data].select) begin
        if (error_first_cycle && !(hready && hresp)) begin
          $display("[%0t] ERROR: ahb error response to %h not held for its second cycle", $realtime, work[in_data].address);
          protocol_errors++;
        end
        if (hready && hresp && !error_first_cycle) begin
          $display("[%0t] ERROR: ahb error response to %h in one cycle", $realtime, work[in_data].address);
          protocol_errors++;
        end
        error_first_cycle = !hready && hresp;
      end

      if (hready) begin
        if (in_data >= 0) begin
          work[in_data].outcome = (work[in_data].select && hresp) ? AHB_ERROR : AHB_OKAY;
          work[in_data].rdata = hrdata;
          work[in_data].t_end = now_ps();
        end
        in_data = in_address;
        error_first_cycle = 1'b0;
        waited = 0;
        if (in_data >= 0) begin
          hwdata = work[in_data].wdata;
          other_slave = !work[in_data].select;
        end else begin
          other_slave = 1'b0;
        end
        if (next_address < work.size()) begin
          drive_address(next_address);
        end else begin
          drive_idle();
          in_address = -1;
        end
        if (in_data < 0)
          finish_run();
      end else if (waited > 4000) begin
        $display("[%0t] ERROR: ahb transfer to %h has waited 4000 fabric cycles", $realtime,
                 work[in_data >= 0 ? in_data : in_address].address);
        protocol_errors++;
        drive_idle();
        other_slave = 1'b0;
        finish_run();
      end
    endfunction
  endclass

  class route_lookup_env;
    virtual route_lookup_tb_if vif;
    ahb_engine ahb;

    string test_name = "";
    int seed = 1;
    real core_period_ns = 1.0;
    real fabric_period_ns = 2.0;
    random_source rng;
    lookup_model model;
    int range_count = rl_pkg::RANGE_COUNT;
    int error_count = 0;
    bit bench_active = 1'b0;
    longint core_cycle = 0;

    // key sources
    int key_interval [2] = '{0, 0};
    int key_percent [2] = '{100, 100};
    int key_pattern [2] = '{PATTERN_EVEN, PATTERN_EVEN};
    int pattern_banks [2][2] = '{'{0, 1}, '{2, 3}};
    int pattern_count [2] = '{0, 0};
    int bank_order [2][4] = '{'{0, 1, 2, 3}, '{0, 1, 2, 3}};
    int bank_sequence [2][16];
    bit key_fickle [2] = '{1'b0, 1'b0};
    bit offered_injected [2] = '{1'b0, 1'b0};
    logic [71:0] injected [2][$];
    int key_script [2][$];
    longint keys_taken [2] = '{0, 0};
    pending_t pending [2][$];

    // what the top drives after this edge
    logic drive_key_valid [2] = '{1'b0, 1'b0};
    logic [71:0] drive_key_data [2] = '{72'h0, 72'h0};
    logic drive_result_ready [2] = '{1'b0, 1'b0};

    // result sinks
    int ready_percent [2] = '{100, 100};
    bit ready_hold [2] = '{1'b0, 1'b0};
    bit previous_valid [2] = '{1'b0, 1'b0};
    bit previous_ready [2] = '{1'b0, 1'b0};
    logic [31:0] previous_data [2] = '{32'h0, 32'h0};
    longint results_checked [2] = '{0, 0};
    longint offered_cycle [2] = '{0, 0};
    int worst_latency = 0;
    bit log_latency = 1'b0;
    int latency_log [2][$];
    bit log_results = 1'b0;
    logged_t result_log [2][$];
    int stall_cycles [2] = '{0, 0};
    int corrected_seen = 0;
    int uncorrectable_seen = 0;
    int hits_seen = 0;
    bit directed_mode = 1'b0;
    logic [31:0] directed_expected [2][$];
    logic [31:0] allowed [$];

    // search coverage, from keys whose boundary set is certain
    bit count_search = 1'b0;
    bit boundary_equal [MAX_RANGES];
    bit boundary_below [MAX_RANGES];
    bit range_reached [MAX_RANGES];

    // reset monitors
    int core_edges_low = 0;
    int core_edges_high = 0;
    int fabric_edges_low = 0;
    int fabric_edges_high = 0;
    longint core_fall_ps = 0;
    longint core_rise_ps = 0;
    int irq_enable_age = 0;
    int irq_enable_changing = 0;

    // register values that the bench can predict
    logic [31:0] irq_enable_value = 32'h0;
    logic [31:0] node_data_lo_value = 32'h0;
    logic [31:0] node_data_hi_value = 32'h0;
    logic [31:0] load_window_value = 32'd1024;
    logic [31:0] threshold_value = 32'd256;
    logic [63:0] shadow_value [MAX_RANGES];

    // trie image
    place_t places [$];
    int places_of_root [BANKS][NODES][$];
    int roots_of_bank [BANKS][$];
    bit index_used [BANKS][LEVELS][NODES];
    int next_free [BANKS][LEVELS];

    // directed case, read by the top
    logic [87:0] node_lines [0:8191];
    logic [43:0] range_lines [0:63];
    logic [79:0] boundary_lines [0:127];
    logic [83:0] key_lines [0:8191];
    logic [43:0] result_lines [0:8191];

    function new(virtual route_lookup_tb_if vif, string test_name, int seed, real core_period_ns,
                 real fabric_period_ns);
      this.vif = vif;
      this.test_name = test_name;
      this.seed = seed;
      this.core_period_ns = core_period_ns;
      this.fabric_period_ns = fabric_period_ns;
      ahb = new(vif);
      rng = new(seed);
      foreach (shadow_value[i])
        shadow_value[i] = '0;
      foreach (node_lines[i])
        node_lines[i] = '0;
      foreach (range_lines[i])
        range_lines[i] = '0;
      foreach (boundary_lines[i])
        boundary_lines[i] = '0;
      foreach (key_lines[i])
        key_lines[i] = '0;
      foreach (result_lines[i])
        result_lines[i] = '0;
    endfunction

    function void fail(string message);
      error_count++;
      $display("[%0t] ERROR: %s", $realtime, message);
      $display("BENCH FAIL");
      $error("%s", message);
    endfunction

    // reset pins

    function void core_reset_fell();
      core_fall_ps = now_ps();
      core_reset_registers();
    endfunction

    function void core_reset_rose();
      core_rise_ps = now_ps();
    endfunction

    function void fabric_reset_fell();
      irq_enable_value = 32'h0;
      irq_enable_age = 0;
    endfunction

    // core clock edge: reset checks, results, keys

    function void core_edge();
      core_cycle++;
      if (!vif.rst_core_n) begin
        core_edges_low++;
        core_edges_high = 0;
      end else begin
        core_edges_low = 0;
        if (core_edges_high < 1000000)
          core_edges_high++;
      end

      // the port flops are cleared within five edges of the reset pin falling
      if (!vif.rst_core_n && core_edges_low >= 6) begin
        for (int s = 0; s < 2; s++) begin
          if (vif.key_ready[s] !== 1'b0)
            fail($sformatf("key%0d_ready is %b during the core reset", s, vif.key_ready[s]));
          if (vif.result_valid[s] !== 1'b0)
            fail($sformatf("result%0d_valid is %b during the core reset", s, vif.result_valid[s]));
        end
        if (core_edges_low == 6) begin
          for (int s = 0; s < 2; s++) begin
            pending[s].delete();
            stall_cycles[s] = 0;
          end
        end
      end
      // key ready can first be high after the seventh edge with the reset pin high
      if (vif.rst_core_n && core_edges_high <= 7) begin
        for (int s = 0; s < 2; s++)
          if (vif.key_ready[s] !== 1'b0)
            fail($sformatf("key%0d_ready is %b on edge %0d after the core reset", s, vif.key_ready[s], core_edges_high));
      end

      if (bench_active) begin
        for (int s = 0; s < 2; s++)
          sink_result(s);
        for (int s = 0; s < 2; s++)
          source_key(s);
      end
    endfunction

    function void sink_result(int s);
      bit in_reset = !vif.rst_core_n;
      bit taken = vif.result_valid[s] === 1'b1 && drive_result_ready[s] === 1'b1;

      if (!in_reset && core_edges_high > 1 && previous_valid[s] && !previous_ready[s] &&
          (vif.result_valid[s] !== 1'b1 || vif.result_data[s] !== previous_data[s]))
        fail($sformatf("result%0d changed from %h while it waited", s, previous_data[s]));
      if (vif.result_valid[s] === 1'b1 && !(previous_valid[s] && !previous_ready[s]))
        offered_cycle[s] = core_cycle;

      if (taken && !(in_reset && core_edges_low >= 6)) begin
        stall_cycles[s] = 0;
        if (pending[s].size() == 0) begin
          fail($sformatf("result%0d %h with no key outstanding", s, vif.result_data[s]));
        end else begin
          pending_t key = pending[s].pop_front();
          int latency = int'(offered_cycle[s] - key.cycle);
          if (latency > worst_latency)
            worst_latency = latency;
          if (log_latency)
            latency_log[s].push_back(latency);
          if (log_results)
            result_log[s].push_back('{vif.result_data[s], key.t_take});
          check_result(s, key, vif.result_data[s]);
        end
      end else if (pending[s].size() != 0 && !ready_hold[s] && vif.rst_core_n) begin
        stall_cycles[s]++;
        if (stall_cycles[s] == 4000)
          fail($sformatf("stream %0d has given no result for 4000 cycles with %0d keys outstanding",
                         s, pending[s].size()));
      end

      previous_valid[s] = vif.result_valid[s] === 1'b1;
      previous_ready[s] = drive_result_ready[s] === 1'b1;
      previous_data[s] = vif.result_data[s];
      if (ready_hold[s])
        drive_result_ready[s] = 1'b0;
      else
        drive_result_ready[s] = rng.chance(ready_percent[s]);
    endfunction

    function void check_result(int s, pending_t key, logic [31:0] observed);
      string choices = "";
      model.allowed_results(key.data, key.t_take, now_ps(), allowed);
      results_checked[s]++;
      if (model.unwritten_reads != 0) begin
        fail($sformatf("key %h walked into a node that the bench never wrote", key.data));
        model.unwritten_reads = 0;
      end
      if (!contains(allowed, observed)) begin
        foreach (allowed[i])
          choices = {choices, $sformatf(" %h", allowed[i])};
        fail($sformatf("stream %0d key %h taken in cycle %0d: result %h, expected one of%s",
                       s, key.data, key.cycle, observed, choices));
      end
      if (directed_mode) begin
        if (directed_expected[s].size() == 0)
          fail($sformatf("stream %0d: more results than the directed case holds", s));
        else begin
          logic [31:0] expected = directed_expected[s].pop_front();
          if (observed !== expected)
            fail($sformatf("stream %0d key %h: result %h, the reference model gives %h", s, key.data, observed, expected));
        end
      end
      corrected_seen += int'(observed[27]);
      uncorrectable_seen += int'(observed[28]);
      hits_seen += int'(observed[26]);
      if (count_search)
        note_search(key);
    endfunction

    function void note_search(pending_t key);
      version sets [$];
      int compared [$];
      logic [63:0] value = key.data[63:0];
      model.active.candidates(key.t_take, now_ps(), sets);
      if (sets.size() != 1)
        return;
      range_reached[model.search_path(value, sets[0].value, compared)] = 1'b1;
      foreach (compared[i]) begin
        if (value == sets[0].value[compared[i]])
          boundary_equal[compared[i]] = 1'b1;
        if (value == sets[0].value[compared[i]] - 64'd1)
          boundary_below[compared[i]] = 1'b1;
      end
    endfunction

    function void source_key(int s);
      bit taken = drive_key_valid[s] === 1'b1 && vif.key_ready[s] === 1'b1;
      bit offer = 1'b0;

      if (taken) begin
        pending[s].push_back('{drive_key_data[s], now_ps(), core_cycle});
        keys_taken[s]++;
        if (offered_injected[s])
          void'(injected[s].pop_front());
      end

      // an offered key may be withdrawn or changed before it is taken
      if (drive_key_valid[s] && !taken) begin
        if (!key_fickle[s] && (offered_injected[s] || key_interval[s] != 0))
          return;
        if (key_fickle[s] && rng.chance(60))
          return;
      end

      // a scripted bank of -1 leaves the port idle for one cycle
      if (injected[s].size() == 0 && key_script[s].size() != 0) begin
        int bank = key_script[s].pop_front();
        if (bank < 0) begin
          drive_key_valid[s] = 1'b0;
          offered_injected[s] = 1'b0;
          return;
        end
        injected[s].push_back({8'(rng.next()), key_for_bank(bank)});
      end
      if (injected[s].size() != 0) begin
        drive_key_valid[s] = 1'b1;
        drive_key_data[s] = injected[s][0];
        offered_injected[s] = 1'b1;
        return;
      end
      offered_injected[s] = 1'b0;
      if (key_interval[s] == 1)
        offer = rng.chance(key_percent[s]);
      else if (key_interval[s] > 1)
        offer = (core_cycle % key_interval[s]) == 0;
      if (offer) begin
        drive_key_valid[s] = 1'b1;
        drive_key_data[s] = make_key(s);
      end else begin
        drive_key_valid[s] = 1'b0;
        drive_key_data[s] = {8'(rng.next()), rng.next()};
      end
    endfunction

    // fabric clock edge: reset and interrupt checks

    function void fabric_edge();
      irq_enable_age++;
      if (!vif.rst_fabric_n) begin
        fabric_edges_low++;
        fabric_edges_high = 0;
      end else begin
        fabric_edges_low = 0;
        if (fabric_edges_high < 1000000)
          fabric_edges_high++;
      end
      if (!vif.rst_fabric_n && fabric_edges_low >= 4) begin
        if (vif.ahb_hreadyout !== 1'b0)
          fail($sformatf("ahb_hreadyout is %b during the fabric reset", vif.ahb_hreadyout));
        if (vif.irq !== 1'b0)
          fail($sformatf("irq is %b during the fabric reset", vif.irq));
      end
      if (vif.rst_fabric_n && fabric_edges_high <= 5 && vif.ahb_hreadyout !== 1'b0)
        fail($sformatf("ahb_hreadyout is %b on edge %0d after the fabric reset", vif.ahb_hreadyout, fabric_edges_high));
      if (bench_active && irq_enable_value[0] == 1'b0 && irq_enable_changing == 0 && irq_enable_age > 3 && vif.irq !== 1'b0)
        fail($sformatf("irq is %b while IRQ_ENABLE is 0", vif.irq));
    endfunction

    // waits

    task core_cycles(int count);
      repeat (count) @(posedge vif.clk_core);
    endtask

    task fabric_cycles(int count);
      repeat (count) @(posedge vif.clk_fabric);
    endtask

    task stop_keys();
      key_interval[0] = 0;
      key_interval[1] = 0;
    endtask

    task drain(int limit = 6000);
      int waited = 0;
      stop_keys();
      while ((pending[0].size() != 0 || pending[1].size() != 0 || injected[0].size() != 0 ||
              injected[1].size() != 0 || key_script[0].size() != 0 || key_script[1].size() != 0 ||
              vif.key_valid[0] || vif.key_valid[1]) && waited < limit) begin
        @(posedge vif.clk_core);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("%0d and %0d keys still outstanding after %0d cycles", pending[0].size(),
                       pending[1].size(), limit));
    endtask

    // registers

    function void core_reset_registers();
      node_data_lo_value = '0;
      node_data_hi_value = '0;
      load_window_value = 32'd1024;
      threshold_value = 32'd256;
      foreach (shadow_value[i])
        shadow_value[i] = '0;
      if (model != null)
        model.core_reset(now_ps());
    endfunction

    function bit valid_access(ahb_op_t op);
      return op.select && op.trans[1] && op.size == 3'd2 && op.address[1:0] == 2'b00;
    endfunction

    function logic [63:0] node_word(logic [31:0] low, logic [31:0] high, bit raw);
      if (raw)
        return {high, low};
      return secded_encode({high[24:0], low});
    endfunction

    function bit predict_read(logic [15:0] address, output logic [31:0] value);
      int boundary_count = range_count - 1;
      value = '0;
      if (address == REG_ID)
        value = {16'h524C, 8'd1, 8'(range_count)};
      else if (address == REG_IRQ_ENABLE)
        value = irq_enable_value;
      else if (address == REG_IRQ_STATUS || address == REG_NODE_COMMAND || address == REG_COMMIT)
        return 1'b0;
      else if (address == REG_NODE_DATA_LO)
        value = node_data_lo_value;
      else if (address == REG_NODE_DATA_HI)
        value = node_data_hi_value;
      else if (address == REG_LOAD_WINDOW)
        value = load_window_value & 32'hFFFF;
      else if (address == REG_IMBALANCE_THRESHOLD)
        value = threshold_value & 32'h3FFFF;
      else if (address >= REG_LOAD && address < REG_LOAD + 16)
        return 1'b0;
      else if (address >= REG_RANGE && address < REG_RANGE + 16'(4 * range_count))
        value = {16'h0, model.current_range((address - REG_RANGE) / 4)};
      else if (address >= REG_SHADOW && address < REG_SHADOW + 16'(8 * boundary_count))
        value = address[2] ? shadow_value[(address - REG_SHADOW) / 8][63:32] : shadow_value[(address - REG_SHADOW) / 8][31:0];
      else if (address >= REG_ACTIVE && address < REG_ACTIVE + 16'(8 * boundary_count))
        value = address[2] ? 32'(model.current_boundary((address - REG_ACTIVE) / 8) >> 32)
                           : 32'(model.current_boundary((address - REG_ACTIVE) / 8));
      return 1'b1;
    endfunction

    // Starts the lookup-visible effect of each write before the transfers run, since keys in flight
    // may see a new value from the first cycle of its transfer on.
    function void begin_effects(ref ahb_op_t ops[$], ref version made[$]);
      logic [31:0] low = node_data_lo_value;
      logic [31:0] high = node_data_hi_value;
      logic [63:0] shadow [MAX_RANGES] = shadow_value;
      made.delete();
      foreach (ops[i]) begin
        ahb_op_t op = ops[i];
        version effect = null;
        if (valid_access(op) && op.write) begin
          if (op.address == REG_IRQ_ENABLE)
            irq_enable_changing++;
          else if (op.address == REG_NODE_DATA_LO)
            low = op.wdata;
          else if (op.address == REG_NODE_DATA_HI)
            high = op.wdata;
          else if (op.address == REG_NODE_COMMAND && op.wdata[10:8] < 3'd6)
            effect = model.begin_node(op.wdata[13:12], op.wdata[10:8], op.wdata[7:0],
                                      node_word(low, high, op.wdata[16]), now_ps());
          else if (op.address == REG_COMMIT)
            effect = model.begin_commit(shadow, now_ps());
          else if (op.address >= REG_RANGE && op.address < REG_RANGE + 16'(4 * range_count))
            effect = model.begin_range((op.address - REG_RANGE) / 4, op.wdata, now_ps());
          else if (op.address >= REG_SHADOW && op.address < REG_SHADOW + 16'(8 * (range_count - 1))) begin
            if (op.address[2])
              shadow[(op.address - REG_SHADOW) / 8][63:32] = op.wdata;
            else
              shadow[(op.address - REG_SHADOW) / 8][31:0] = op.wdata;
          end
        end
        made.push_back(effect);
      end
    endfunction

    // an ERROR leaves no effect; after an abort by the fabric reset the write may or may not land
    function void finish_effect(ahb_op_t op, version effect);
      if (valid_access(op) && op.write && op.address == REG_IRQ_ENABLE) begin
        irq_enable_changing--;
        irq_enable_age = 0;
      end
      if (op.outcome == AHB_OKAY && valid_access(op) && op.write) begin
        if (op.address == REG_IRQ_ENABLE) begin
          irq_enable_value = op.wdata & 32'h1;
          irq_enable_age = 0;
        end else if (op.address == REG_NODE_DATA_LO)
          node_data_lo_value = op.wdata;
        else if (op.address == REG_NODE_DATA_HI)
          node_data_hi_value = op.wdata;
        else if (op.address == REG_LOAD_WINDOW)
          load_window_value = op.wdata & 32'hFFFF;
        else if (op.address == REG_IMBALANCE_THRESHOLD)
          threshold_value = op.wdata & 32'h3FFFF;
        else if (op.address >= REG_SHADOW && op.address < REG_SHADOW + 16'(8 * (range_count - 1))) begin
          if (op.address[2])
            shadow_value[(op.address - REG_SHADOW) / 8][63:32] = op.wdata;
          else
            shadow_value[(op.address - REG_SHADOW) / 8][31:0] = op.wdata;
        end
      end
      if (effect != null) begin
        if (op.outcome == AHB_OKAY)
          effect.settle(op.t_end);
        else if (op.outcome == AHB_ERROR)
          effect.withdraw();
      end
    endfunction

    task ahb_run(ref ahb_op_t ops[$], input bit expect_okay = 1'b1);
      version made [$];
      begin_effects(ops, made);
      ahb.run(ops);
      foreach (ops[i]) begin
        logic [31:0] expected;
        finish_effect(ops[i], made[i]);
        if (expect_okay && valid_access(ops[i]) && ops[i].outcome != AHB_OKAY)
          fail($sformatf("ahb %s of %h ended with %s", ops[i].write ? "write" : "read", ops[i].address,
                         ops[i].outcome == AHB_ERROR ? "ERROR" : "an abort"));
        if (ops[i].outcome == AHB_OKAY && valid_access(ops[i]) && !ops[i].write &&
            predict_read(ops[i].address, expected) && ops[i].rdata !== expected)
          fail($sformatf("read of %h gave %h, expected %h", ops[i].address, ops[i].rdata, expected));
      end
    endtask

    task reg_write(logic [15:0] address, logic [31:0] value);
      ahb_op_t ops [$];
      ops.push_back(ahb_op(1'b1, address, value));
      ahb_run(ops);
    endtask

    task reg_read(logic [15:0] address, output logic [31:0] value);
      ahb_op_t ops [$];
      ops.push_back(ahb_op(1'b0, address));
      ahb_run(ops);
      value = ops[0].rdata;
    endtask

    task reg_check(logic [15:0] address);
      logic [31:0] value;
      reg_read(address, value);
    endtask

    function logic [31:0] node_command(int bank, int level, int index, bit raw);
      return {15'h0, raw, 2'b00, 2'(bank), 1'b0, 3'(level), 8'(index)};
    endfunction

    // data, then command, back to back; with raw set the word goes in as a codeword
    task node_write(int bank, int level, int index, logic [63:0] word, bit raw);
      ahb_op_t ops [$];
      ops.push_back(ahb_op(1'b1, REG_NODE_DATA_LO, word[31:0]));
      ops.push_back(ahb_op(1'b1, REG_NODE_DATA_HI, word[63:32]));
      ops.push_back(ahb_op(1'b1, REG_NODE_COMMAND, node_command(bank, level, index, raw)));
      ahb_run(ops);
    endtask

    // bits [31:25] of NODE_DATA_HI are not part of a node unless the write is raw
    task node_write_data(int bank, int level, int index, logic [56:0] data);
      if (rng.chance(30))
        node_write(bank, level, index, secded_encode(data), 1'b1);
      else
        node_write(bank, level, index, {rng.chance(50) ? 7'(rng.next()) : 7'h0, data}, 1'b0);
    endtask

    // start-up

    task start_up();
      logic [31:0] id;
      ahb_op_t ops [$];
      int tries = 0;

      // The pins start high and fall shortly after, so that the asynchronous clear of each
      // synchronizer sees a falling edge whatever state the simulator starts from.
      #0.2;
      vif.rst_core_n = 1'b0;
      vif.rst_fabric_n = 1'b0;
      fork
        begin
          #(core_period_ns * 16.0 + core_period_ns * rng.below(1000) / 1000.0);
          vif.rst_core_n = 1'b1;
        end
        begin
          #(fabric_period_ns * 8.0 + fabric_period_ns * rng.below(1000) / 1000.0);
          vif.rst_fabric_n = 1'b1;
        end
      join

      // the fabric side answers ERROR until it has seen the end of the core reset
      do begin
        ops.delete();
        ops.push_back(ahb_op(1'b0, REG_ID));
        ahb.run(ops);
        tries++;
      end while (ops[0].outcome != AHB_OKAY && tries < 40);
      if (ops[0].outcome != AHB_OKAY)
        fail("the ID register is not readable after the power-up reset");
      id = ops[0].rdata;
      if (!(range_count inside {8, 16, 32}))
        fail($sformatf("the design package sets %0d ranges", range_count));
      if (id !== {16'h524C, 8'd1, 8'(range_count)})
        fail($sformatf("ID reads %h, expected %h", id, {16'h524C, 8'd1, 8'(range_count)}));
      model = new(range_count);
      model.core_reset(0);
      bench_active = 1'b1;
      for (int s = 0; s < 2; s++) begin
        tries = 0;
        while (vif.key_ready[s] !== 1'b1 && tries < 200) begin
          @(posedge vif.clk_core);
          tries++;
        end
        if (vif.key_ready[s] !== 1'b1)
          fail($sformatf("key%0d_ready has not risen 200 cycles after reset", s));
      end
    endtask

    // trie image

    function int allocate(int bank, int level, int count);
      int base = next_free[bank][level];
      if (count == 0)
        return base;
      for (int i = 0; i < count; i++)
        if (index_used[bank][level][(base + i) % NODES])
          return -1;
      for (int i = 0; i < count; i++)
        index_used[bank][level][(base + i) % NODES] = 1'b1;
      next_free[bank][level] = (base + count) % NODES;
      return base;
    endfunction

    function logic [17:0] random_leaf_base();
      if (rng.chance(10))
        return 18'h3FFFF - 18'(rng.below(6));
      return 18'(rng.next());
    endfunction

    function logic [14:0] random_internal();
      logic [14:0] bits = 15'(rng.next()) & 15'(rng.next());
      if (rng.chance(15))
        return '0;
      return bits;
    endfunction

    function void add_place(int bank, int level, int index, int root, logic [23:0] path);
      places.push_back('{bank, level, index, root, path});
      places_of_root[bank][root].push_back(places.size() - 1);
    endfunction

    // Builds tries breadth first. Child blocks are contiguous and may wrap past index 255.
    function void grow_trie(int bank, int root, ref logic [56:0] data[$]);
      int work [$];
      int low_children [5] = '{2, 0, 0, 0, 0};
      int high_children [5] = '{3, 2, 2, 2, 2};
      add_place(bank, 0, root, root, 24'h0);
      work.push_back(places.size() - 1);
      while (work.size() != 0) begin
        int number = work.pop_front();
        place_t node = places[number];
        logic [15:0] external = '0;
        int children = 0;
        int base = 0;
        logic [7:0] child_base;
        if (node.level < LEVELS - 1) begin
          children = rng.between(low_children[node.level], high_children[node.level]);
          while (children != 0 && external == 16'h0) begin
            for (int c = 0; c < children; c++)
              external[rng.below(16)] = 1'b1;
            base = allocate(bank, node.level + 1, popcount16(external));
            if (base < 0) begin
              external = '0;
              children = 0;
            end
          end
        end
        children = popcount16(external);
        child_base = children != 0 ? 8'(base) : 8'(rng.next());
        if (node.level == LEVELS - 1)
          external = 16'(rng.next());
        data.push_back(node_pack(external, random_internal(), child_base, random_leaf_base()));
        if (node.level < LEVELS - 1) begin
          int rank = 0;
          for (int nibble = 0; nibble < 16; nibble++) begin
            if (external[nibble]) begin
              logic [23:0] path = node.path;
              path[23 - 4 * node.level -: 4] = 4'(nibble);
              add_place(bank, node.level + 1, (base + rank) % NODES, root, path);
              work.push_back(places.size() - 1);
              rank++;
            end
          end
        end
      end
    endfunction

    // Every bank gets one trie per range that maps to it. Bank 0's first root is node 0, which is
    // what a key walks after a core reset clears the range table.
    task build_image(int tries_per_bank);
      logic [56:0] data [$];
      places.delete();
      for (int b = 0; b < BANKS; b++) begin
        roots_of_bank[b].delete();
        for (int n = 0; n < NODES; n++)
          places_of_root[b][n].delete();
        for (int l = 0; l < LEVELS; l++) begin
          next_free[b][l] = (b == 0 && l == 0) ? 0 : rng.below(NODES);
          for (int n = 0; n < NODES; n++)
            index_used[b][l][n] = 1'b0;
        end
      end
      for (int t = 0; t < tries_per_bank; t++) begin
        for (int b = 0; b < BANKS; b++) begin
          int root = allocate(b, 0, 1);
          roots_of_bank[b].push_back(root);
          grow_trie(b, root, data);
        end
      end
      foreach (places[i])
        node_write_data(places[i].bank, places[i].level, places[i].index, data[i]);
      $display("image: %0d nodes written", places.size());
    endtask

    function int random_start();
      int choice = rng.below(10);
      if (choice < 3)
        return rng.below(21);
      if (choice < 5)
        return 41;
      if (choice < 8)
        return rng.between(42, 63);
      return rng.between(21, 40);
    endfunction

    function logic [31:0] range_value(int bank, int root, int start);
      return {16'(rng.next()), 6'(start), 2'(bank), 8'(root)};
    endfunction

    task program_ranges();
      for (int r = 0; r < range_count; r++) begin
        int bank = r % BANKS;
        int root = roots_of_bank[bank][(r / BANKS) % roots_of_bank[bank].size()];
        reg_write(REG_RANGE + 16'(4 * r), range_value(bank, root, random_start()));
      end
    endtask

    task program_boundaries(bit ascending);
      logic [63:0] values [$];
      ahb_op_t ops [$];
      for (int i = 0; i < range_count - 1; i++)
        values.push_back(rng.next());
      if (ascending)
        values.sort();
      foreach (values[i]) begin
        ops.push_back(ahb_op(1'b1, REG_SHADOW + 16'(8 * i), values[i][31:0]));
        ops.push_back(ahb_op(1'b1, REG_SHADOW + 16'(8 * i + 4), values[i][63:32]));
      end
      ahb_run(ops);
      reg_write(REG_COMMIT, 32'(rng.next()));
    endtask

    task configure(int tries_per_bank);
      build_image(tries_per_bank);
      program_ranges();
      program_boundaries(1'b1);
    endtask

    // keys

    function logic [56:0] decoded(logic [63:0] word);
      logic [56:0] data;
      bit single_error;
      bit double_error;
      secded_decode(word, data, single_error, double_error);
      return data;
    endfunction

    // A walk field that follows the trie down to one of its nodes. A given nibble replaces the one
    // chosen for that node, after the same random draws, so callers without one see no change.
    function logic [23:0] craft_field(int bank, int root, int number = -1, int wanted = -1);
      logic [23:0] field = 24'(rng.next());
      place_t node;
      logic [56:0] data;
      logic [3:0] nibble = 4'(rng.next());
      int choice = rng.below(10);
      if (number < 0) begin
        if (places_of_root[bank][root].size() == 0)
          return field;
        number = places_of_root[bank][root][rng.below(places_of_root[bank][root].size())];
      end
      node = places[number];
      for (int l = 0; l < node.level; l++)
        field[23 - 4 * l -: 4] = node.path[23 - 4 * l -: 4];
      data = decoded(model.current_node(node.bank, node.level, node.index));
      if (choice < 5 && data[30:16] != 0) begin
        int position;
        int length;
        do
          position = rng.below(15);
        while (!data[16 + position]);
        length = position >= 7 ? 3 : position >= 3 ? 2 : position >= 1 ? 1 : 0;
        nibble = 4'((position - ((1 << length) - 1)) << (4 - length)) | (nibble & 4'((1 << (4 - length)) - 1));
      end else if (choice < 8 && data[15:0] != 0 && node.level < LEVELS - 1) begin
        do
          nibble = 4'(rng.next());
        while (!data[nibble]);
      end
      if (wanted >= 0)
        nibble = 4'(wanted);
      field[23 - 4 * node.level -: 4] = nibble;
      return field;
    endfunction

    function logic [63:0] random_key_in(logic [64:0] low, logic [64:0] high);
      logic [64:0] span = high - low;
      logic [63:0] value = rng.next();
      if (high <= low || span[64])
        return value;
      return 64'(low + 65'(value % span[63:0]));
    endfunction

    function logic [63:0] key_for_range(int found, int number = -1, int wanted = -1);
      logic [64:0] low = found == 0 ? 65'h0 : {1'b0, model.current_boundary(found - 1)};
      logic [64:0] high = found == range_count - 1 ? 65'h1_0000_0000_0000_0000 : {1'b0, model.current_boundary(found)};
      logic [15:0] entry = model.current_range(found);
      logic [63:0] key = rng.next();
      for (int attempt = 0; attempt < 8; attempt++) begin
        key = random_key_in(low, high);
        key = place_walk_field(key, int'(entry[15:10]), craft_field(entry[9:8], entry[7:0], number, wanted));
        if (model.current_range_of(key) == found)
          return key;
      end
      return random_key_in(low, high);
    endfunction

    function logic [63:0] key_for_bank(int bank);
      int choices [$];
      for (int r = 0; r < range_count; r++) begin
        logic [15:0] entry = model.current_range(r);
        if (entry[9:8] == 2'(bank))
          choices.push_back(r);
      end
      if (choices.size() == 0)
        return rng.next();
      return key_for_range(choices[rng.below(choices.size())]);
    endfunction

    function logic [71:0] make_key(int s);
      int bank;
      logic [63:0] key;
      case (key_pattern[s])
        PATTERN_EVEN: begin
          if (pattern_count[s] % BANKS == 0) begin
            for (int i = BANKS - 1; i > 0; i--) begin
              int j = rng.below(i + 1);
              int swap = bank_order[s][i];
              bank_order[s][i] = bank_order[s][j];
              bank_order[s][j] = swap;
            end
          end
          bank = bank_order[s][pattern_count[s] % BANKS];
        end
        PATTERN_PAIR: bank = pattern_banks[s][pattern_count[s] % 2];
        PATTERN_BANK: bank = pattern_banks[s][0];
        PATTERN_SEQUENCE: bank = bank_sequence[s][pattern_count[s] % 16];
        default: bank = rng.below(BANKS);
      endcase
      pattern_count[s]++;
      if (key_pattern[s] == PATTERN_ANY && rng.chance(8)) begin
        key = model.current_boundary(rng.below(range_count - 1));
        key += 64'(rng.below(3)) - 64'd1;
        if (rng.chance(20))
          key = rng.chance(50) ? 64'h0 : ~64'h0;
      end else begin
        key = key_for_bank(bank);
      end
      return {8'(rng.next()), key};
    endfunction

    // a key through one given node, in a range whose trie holds it
    task inject_through(int number, int s);
      place_t node = places[number];
      int choices [$];
      for (int r = 0; r < range_count; r++) begin
        logic [15:0] entry = model.current_range(r);
        if (entry[9:8] == 2'(node.bank) && entry[7:0] == 8'(node.root))
          choices.push_back(r);
      end
      if (choices.size() == 0)
        return;
      injected[s].push_back({8'(rng.next()), key_for_range(choices[rng.below(choices.size())], number)});
    endtask

    task set_stream(int s, int interval, int pattern, int percent = 100);
      key_interval[s] = interval;
      key_pattern[s] = pattern;
      key_percent[s] = percent;
    endtask

    // keys through every node of the image, spread over both streams
    task sweep_image();
      foreach (places[i])
        inject_through(i, i % 2);
    endtask

    function void finish();
      $display("checked %0d and %0d results (%0d hits, %0d corrected, %0d uncorrectable), %0d cycles",
               results_checked[0], results_checked[1], hits_seen, corrected_seen, uncorrectable_seen, core_cycle);
      $display("FIGURE cycles %0d", core_cycle);
      if (ahb.protocol_errors != 0)
        fail($sformatf("%0d ahb protocol errors", ahb.protocol_errors));
      for (int s = 0; s < 2; s++)
        if (pending[s].size() != 0)
          fail($sformatf("stream %0d ends with %0d keys outstanding", s, pending[s].size()));
      if (results_checked[0] + results_checked[1] == 0)
        fail("no result was checked");
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endfunction

    // runs

    task test_workload();
      longint start_keys;
      longint start_cycle;
      longint window_keys;
      int rate;
      logic [31:0] value;
      configure(range_count / BANKS);

      set_stream(0, 1, PATTERN_EVEN);
      set_stream(1, 1, PATTERN_EVEN);
      core_cycles(600);
      start_keys = keys_taken[0] + keys_taken[1];
      start_cycle = core_cycle;

      // the load counters see 512 keys a bank in each 1024-cycle window
      fork
        core_cycles(4000);
        begin
          core_cycles(2200);
          for (int round = 0; round < 3; round++) begin
            for (int b = 0; b < BANKS; b++) begin
              reg_read(REG_LOAD + 16'(4 * b), value);
              if (value < 32'd504 || value > 32'd520)
                fail($sformatf("LOAD[%0d] reads %0d under even load, expected 512", b, value));
            end
            reg_read(REG_IRQ_STATUS, value);
            if (value !== 32'h0)
              fail($sformatf("IRQ_STATUS reads %h under even load", value));
            core_cycles(400);
          end
        end
      join
      window_keys = keys_taken[0] + keys_taken[1] - start_keys;
      rate = int'(window_keys * 1000 / (core_cycle - start_cycle));
      $display("%0d keys in %0d cycles", window_keys, core_cycle - start_cycle);
      $display("FIGURE keys_per_kcycle %0d", rate);
      if (rate < 2000)
        fail($sformatf("throughput %0d keys per kcycle, below 2000", rate));
      drain();
    endtask

    // Cycles from the west port register to the east one without contention: port register, key
    // bus register, key buffer, search stages 2 to S, dispatch register, bus flop, 14 in the bank,
    // bus flop, landing slot, reorder write, reorder read, output register, bus flop, port register.
    function int pipeline_latency();
      int stages [$] = '{1, 1, 1, model.steps - 1, 1, 1, 14, 1, 1, 1, 1, 1, 1, 1};
      return stages.sum();
    endfunction

    task test_latency();
      int bound = pipeline_latency() + LATENCY_MARGIN;
      int worst = 0;
      configure(range_count / BANKS);
      for (int k = 0; k < 96; k++) begin
        int s = k % 2;
        int number = rng.below(places.size());
        inject_through(number, s);
        if (injected[s].size() == 0)
          injected[s].push_back({8'(rng.next()), key_for_bank(k % BANKS)});
        worst_latency = 0;
        drain();
        if (worst_latency > worst)
          worst = worst_latency;
      end
      $display("FIGURE latency_cycles %0d", worst);
      $display("pipeline %0d cycles, bound %0d", pipeline_latency(), bound);
      if (worst > bound)
        fail($sformatf("latency %0d cycles, above the bound of %0d", worst, bound));
    endtask

    task measure_streams(int cycles, bit use0, bit use1, string label);
      longint start [2];
      int rate [2];
      core_cycles(200);
      start[0] = keys_taken[0];
      start[1] = keys_taken[1];
      core_cycles(cycles);
      for (int s = 0; s < 2; s++) begin
        rate[s] = int'((keys_taken[s] - start[s]) * 1000 / cycles);
        if ((s == 0 && use0) || (s == 1 && use1)) begin
          $display("%s: stream %0d takes %0d keys per kcycle", label, s, rate[s]);
          if (rate[s] < 1000)
            fail($sformatf("%s: stream %0d takes %0d keys per kcycle, not one a cycle", label, s, rate[s]));
        end
      end
    endtask

    task test_backpressure();
      configure(range_count / BANKS);

      // random valid and ready, keys changed or withdrawn while they wait
      for (int s = 0; s < 2; s++) begin
        set_stream(s, 1, PATTERN_ANY, 70);
        key_fickle[s] = 1'b1;
        ready_percent[s] = 45;
      end
      for (int burst = 0; burst < 6; burst++) begin
        core_cycles(rng.between(200, 400));
        ready_hold[burst % 2] = 1'b1;
        core_cycles(rng.between(30, 120));
        ready_hold[burst % 2] = 1'b0;
      end
      drain();
      for (int s = 0; s < 2; s++) begin
        key_fickle[s] = 1'b0;
        ready_percent[s] = 100;
      end

      // one stream alone at one key a cycle
      set_stream(0, 1, PATTERN_EVEN);
      measure_streams(1000, 1'b1, 1'b0, "stream 0 alone");
      drain();
      set_stream(1, 1, PATTERN_EVEN);
      measure_streams(1000, 1'b0, 1'b1, "stream 1 alone");
      drain();

      // each stream alternating over two banks
      pattern_banks = '{'{0, 1}, '{2, 3}};
      set_stream(0, 1, PATTERN_PAIR);
      set_stream(1, 1, PATTERN_PAIR);
      measure_streams(1500, 1'b1, 1'b1, "banks 0-1 and 2-3");
      drain();
      pattern_banks = '{'{3, 1}, '{0, 2}};
      set_stream(0, 1, PATTERN_PAIR);
      set_stream(1, 1, PATTERN_PAIR);
      measure_streams(1500, 1'b1, 1'b1, "banks 3-1 and 0-2");
      drain();

      // both streams into one bank
      for (int b = 0; b < BANKS; b++)
        measure_share(b, 1000);

      // credit-limited buffers filled to their depth
      for (int s = 0; s < 2; s++)
        for (int b = 0; b < BANKS; b++)
          fill_credit_buffers(s, b);
    endtask

    // A bank walks one key a cycle. Both streams stay eligible at half that rate (occupancy 6.5 of
    // 8 over the 13-cycle loop), so the round robin alternates and each stream gets 500 results a
    // kcycle. A stream that always won would take its occupancy limit of 615 and leave 385.
    task measure_share(int bank, int cycles);
      longint start [2];
      int rate [2];
      pattern_banks = '{'{bank, bank}, '{bank, bank}};
      set_stream(0, 1, PATTERN_BANK);
      set_stream(1, 1, PATTERN_BANK);
      core_cycles(200);
      start[0] = results_checked[0];
      start[1] = results_checked[1];
      core_cycles(cycles);
      for (int s = 0; s < 2; s++)
        rate[s] = int'((results_checked[s] - start[s]) * 1000 / cycles);
      $display("both streams in bank %0d: %0d and %0d results per kcycle", bank, rate[0], rate[1]);
      if (rate[0] < 460 || rate[1] < 460 || rate[0] - rate[1] > 40 || rate[1] - rate[0] > 40)
        fail($sformatf("both streams in bank %0d: %0d and %0d results per kcycle, expected 500 each",
                       bank, rate[0], rate[1]));
      drain();
    endtask

    // Stream s sends twelve keys to one bank, leaves the port idle for a cycle, sends one key to
    // each other bank in round-robin order after it and then 24 more keys to the first bank.
    // The first eight keys fill the bank's walk, so keys 9 to 12 wait 5 cycles for room and their
    // results land one a cycle just as the three single keys land in the banks that the arbiter
    // serves first. Key 9 then waits 3 cycles for its grant while keys 10 to 12 land behind it,
    // which fills the four landing slots. The bank sends nothing for the next 5 cycles and admits
    // nothing either, so every queue credit comes home and the queue holds 8 keys, and the stream's
    // next key waits at the head of its dispatch buffer until the keys behind it fill all S
    // entries. With results taken every cycle each delay below, over the unloaded latency, is
    // exact: keys 9 to 12 take 8 cycles more than an unloaded key, 5 for room in the walk and 3
    // for the grant.
    task fill_credit_buffers(int s, int bank);
      int delays [$] = '{0, 0, 0, 0, 2, 2, 2, 2, 8, 8, 8, 8, 7, 7, 7, 7, 7, 7, 7,
                         8, 8, 8, 8, 11, 11, 11, 11, 13, 13, 13, 13, 16, 16, 16, 16, 18, 18, 18, 18};
      int expected [$];
      longint start = results_checked[s];
      foreach (delays[k])
        expected.push_back(pipeline_latency() + delays[k]);
      latency_log[s].delete();
      log_latency = 1'b1;
      repeat (12) key_script[s].push_back(bank);
      key_script[s].push_back(-1);
      for (int other = 1; other < BANKS; other++)
        key_script[s].push_back((bank + other) % BANKS);
      repeat (24) key_script[s].push_back(bank);
      drain();
      log_latency = 1'b0;

      if (results_checked[s] - start != expected.size())
        fail($sformatf("stream %0d bank %0d: %0d results for %0d keys", s, bank, results_checked[s] - start,
                       expected.size()));
      else begin
        string profile = "";
        foreach (latency_log[s][k])
          profile = {profile, $sformatf(" %0d", latency_log[s][k])};
        $display("stream %0d filling bank %0d: latencies%s", s, bank, profile);
        foreach (expected[k])
          if (latency_log[s][k] != expected[k]) begin
            fail($sformatf("stream %0d filling bank %0d: key %0d took %0d cycles, expected %0d", s, bank, k + 1,
                           latency_log[s][k], expected[k]));
            break;
          end
      end
    endtask

    task test_errors();
      int targets [$];
      int roots [$];
      logic [63:0] dense [$];
      logic [63:0] clean [$];
      int touched [$];
      int flagged;
      configure(range_count / BANKS);
      set_stream(0, 1, PATTERN_ANY, 30);
      set_stream(1, 1, PATTERN_ANY, 30);

      // one target in each bank, below the root
      for (int b = 0; b < BANKS; b++)
        targets.push_back(pick_place(b, 1));
      foreach (places[i])
        clean.push_back(model.current_node(places[i].bank, places[i].level, places[i].index));

      // every single-bit error, each followed by keys through the node
      for (int position = 0; position < 64; position++) begin
        int number = targets[position % BANKS];
        place_t node = places[number];
        node_write(node.bank, node.level, node.index, clean[number] ^ (64'h1 << position), 1'b1);
        for (int k = 0; k < 4; k++)
          inject_through(number, k % 2);
      end
      drain();
      if (corrected_seen < 64)
        fail($sformatf("only %0d results report a corrected error", corrected_seen));

      // Every single-bit error in a root of each bank, reached through range b at walk start 32.
      // The root gets every prefix of length 3, so each internal bit moves the leaf of some nibble.
      // Nibbles without a child end the walk at level 0.
      for (int b = 0; b < BANKS; b++) begin
        int number = places_of_root[b][roots_of_bank[b][0]][0];
        logic [56:0] data = decoded(clean[number]);
        data[30:23] = 8'hFF;
        roots.push_back(number);
        dense.push_back(secded_encode(data));
        reg_write(REG_RANGE + 16'(4 * b), range_value(b, places[number].index, 32));
      end
      flagged = corrected_seen;
      for (int position = 0; position < 64; position++) begin
        int b = position % BANKS;
        node_write(b, 0, places[roots[b]].index, dense[b] ^ (64'h1 << position), 1'b1);
        for (int k = 0; k < 4; k++)
          injected[k % 2].push_back({8'(rng.next()), key_for_range(b, roots[b], (4 * (position / BANKS) + k) % 16)});
      end
      drain();
      if (corrected_seen - flagged < 256)
        fail($sformatf("only %0d results report a corrected error in a root", corrected_seen - flagged));
      foreach (roots[b])
        node_write(b, 0, places[roots[b]].index, clean[roots[b]], 1'b1);

      // double errors, with the walk going on as the uncorrected bits direct it
      set_stream(0, 1, PATTERN_ANY, 30);
      set_stream(1, 1, PATTERN_ANY, 30);
      for (int pair = 0; pair < 32; pair++) begin
        int number = targets[pair % BANKS];
        place_t node = places[number];
        int first = pair < 4 ? 0 : rng.below(64);
        int second;
        logic [63:0] word;
        do
          second = rng.below(64);
        while (second == first);
        word = clean[number] ^ (64'h1 << first) ^ (64'h1 << second);
        cover_children(node.bank, node.level, decoded(word));
        node_write(node.bank, node.level, node.index, word, 1'b1);
        for (int k = 0; k < 4; k++)
          inject_through(number, k % 2);
      end
      drain();
      if (uncorrectable_seen < 32)
        fail($sformatf("only %0d results report an uncorrectable error", uncorrectable_seen));
      touched = targets;

      // a corrected error above an uncorrectable one on one path, and errors in level 5
      for (int trial = 0; trial < 4; trial++) begin
        int deep = pick_place(-1, 3 + trial % 3);
        int upper = -1;
        logic [63:0] word;
        foreach (places[i])
          if (places[i].bank == places[deep].bank && places[i].root == places[deep].root && places[i].level == 1 &&
              places[i].path[23:20] == places[deep].path[23:20])
            upper = i;
        if (upper >= 0) begin
          node_write(places[upper].bank, 1, places[upper].index, clean[upper] ^ (64'h1 << rng.below(64)), 1'b1);
          touched.push_back(upper);
        end
        word = clean[deep] ^ (64'h3 << rng.below(63));
        cover_children(places[deep].bank, places[deep].level, decoded(word));
        node_write(places[deep].bank, places[deep].level, places[deep].index, word, 1'b1);
        touched.push_back(deep);
        for (int k = 0; k < 16; k++)
          inject_through(deep, k % 2);
        drain();
      end

      // clean words again: no flags anywhere
      foreach (touched[i])
        node_write(places[touched[i]].bank, places[touched[i]].level, places[touched[i]].index, clean[touched[i]], 1'b1);
      flagged = corrected_seen + uncorrectable_seen;
      sweep_image();
      drain();
      if (corrected_seen + uncorrectable_seen != flagged)
        fail("error flags remain after the nodes were rewritten");
    endtask

    // a node of one bank (any bank for -1) as deep as possible down to the level asked for
    function int pick_place(int bank, int level);
      int choices [$];
      for (int wanted = level; wanted >= 0 && choices.size() == 0; wanted--)
        foreach (places[i])
          if ((bank < 0 || places[i].bank == bank) && places[i].level == wanted)
            choices.push_back(i);
      return choices[rng.below(choices.size())];
    endfunction

    // a double error may point the walk at children that the image never wrote
    task cover_children(int bank, int level, logic [56:0] data);
      if (level >= LEVELS - 1)
        return;
      for (int nibble = 0; nibble < 16; nibble++) begin
        if (data[nibble]) begin
          int index = int'(8'(data[38:31] + 8'(popcount16(data[15:0] & ((16'd1 << nibble) - 16'd1)))));
          if (!model.node_written(bank, level + 1, index))
            node_write_data(bank, level + 1, index, node_pack(16'h0, random_internal(), 8'h0, random_leaf_base()));
        end
      end
    endtask

    // node-error walks

    function int data_bit_at(int position);
      int number = 0;
      if (is_check_position(position))
        return -1;
      for (int p = 3; p < position; p++)
        if (!is_check_position(p))
          number++;
      return number;
    endfunction

    // A double error flips two codeword bits outside the external bitmap and the child base, so
    // that the walk keeps its path whatever the decoder makes of the word.
    function logic [63:0] error_word(logic [56:0] data, int kind);
      logic [63:0] word = secded_encode(data);
      int quiet [$];
      int first;
      int second;
      for (int position = 0; position < 64; position++) begin
        int data_bit = data_bit_at(position);
        if (data_bit < 0 || (data_bit >= 16 && data_bit < 31) || data_bit >= 39)
          quiet.push_back(position);
      end
      first = rng.below(quiet.size());
      second = (first + 1 + rng.below(quiet.size() - 1)) % quiet.size();
      if (kind == ERROR_SINGLE)
        word ^= 64'h1 << rng.below(64);
      else if (kind == ERROR_DOUBLE)
        word ^= (64'h1 << quiet[first]) ^ (64'h1 << quiet[second]);
      return word;
    endfunction

    // Matching levels hold the full-length prefix of the path nibble and the empty prefix, the
    // others only the full-length prefix beside it. Children are written before their parents.
    task build_chain(int bank, bit match [LEVELS], output chain_t chain);
      logic [23:0] path = '0;
      chain.bank = bank;
      chain.range = bank;
      chain.start = rng.between(16, 40);
      for (int l = 0; l < LEVELS; l++) begin
        chain.index[l] = allocate(bank, l, 1);
        chain.nibble[l] = 4'(rng.next());
        if (chain.index[l] < 0)
          fail($sformatf("no free node in bank %0d level %0d for an error chain", bank, l));
      end
      for (int l = LEVELS - 1; l >= 0; l--) begin
        logic [15:0] external = l < LEVELS - 1 ? 16'h1 << chain.nibble[l] : 16'(rng.next());
        logic [7:0] child_base = l < LEVELS - 1 ? 8'(chain.index[l + 1]) : 8'(rng.next());
        logic [14:0] internal = '0;
        if (match[l]) begin
          internal[0] = 1'b1;
          internal[7 + int'(chain.nibble[l] >> 1)] = 1'b1;
        end else begin
          internal[7 + int'((chain.nibble[l] >> 1) ^ 4'h1)] = 1'b1;
        end
        chain.data[l] = node_pack(external, internal, child_base, random_leaf_base());
        node_write_data(bank, l, chain.index[l], chain.data[l]);
      end
      for (int l = 0; l < LEVELS; l++) begin
        add_place(bank, l, chain.index[l], chain.index[0], path);
        path[23 - 4 * l -: 4] = chain.nibble[l];
      end
      reg_write(REG_RANGE + 16'(4 * chain.range), range_value(bank, chain.index[0], chain.start));
    endtask

    // bank 0 matches at every level, bank 1 at none, bank 2 at even levels, bank 3 at random ones
    task build_chains(output chain_t chains [BANKS]);
      configure(1);
      for (int b = 0; b < BANKS; b++) begin
        bit match [LEVELS];
        foreach (match[l])
          match[l] = b == 0 || (b == 2 && l % 2 == 0) || (b == 3 && rng.chance(50));
        build_chain(b, match, chains[b]);
      end
    endtask

    // the chain's path, leaving it at level turn when turn is 0 or more
    function logic [23:0] chain_field(chain_t chain, int turn);
      logic [23:0] field = 24'(rng.next());
      for (int l = 0; l < LEVELS; l++)
        field[23 - 4 * l -: 4] = chain.nibble[l];
      if (turn >= 0)
        field[23 - 4 * turn -: 4] = chain.nibble[turn] ^ 4'(rng.between(1, 15));
      return field;
    endfunction

    function logic [71:0] chain_key(chain_t chain, int turn = -1);
      logic [23:0] field = chain_field(chain, turn);
      logic [63:0] key;
      for (int attempt = 0; attempt < 64; attempt++) begin
        key = place_walk_field(key_for_range(chain.range), chain.start, field);
        if (model.current_range_of(key) == chain.range)
          return {8'(rng.next()), key};
      end
      fail($sformatf("no key in range %0d carries walk field %h", chain.range, field));
      return {8'(rng.next()), key};
    endfunction

    // the levels that a key reads, from the chain as it was built and the errors written into it
    function void chain_views(chain_t chain, logic [63:0] key, int errors [LEVELS], ref level_view_t views[$]);
      logic [23:0] field = walk_field(key, chain.start);
      views.delete();
      for (int l = 0; l < LEVELS; l++) begin
        logic [3:0] nibble = walk_nibble(field, l);
        logic [14:0] internal = chain.data[l][30:16];
        int position = node_match(internal, nibble);
        level_view_t view;
        view.matched = position >= 0;
        view.leaf = '0;
        if (view.matched)
          view.leaf = chain.data[l][56:39] + 18'(popcount16(16'(internal & ((15'd1 << position) - 15'd1))));
        view.corrected = errors[l] == ERROR_SINGLE;
        view.uncorrectable = errors[l] == ERROR_DOUBLE;
        views.push_back(view);
        if (l < LEVELS - 1 && !chain.data[l][nibble])
          break;
      end
    endfunction

    // The base revision's column of the result-word table: an uncorrectable level anywhere turns
    // the result into a miss, and corrected errors count at every level read.
    function logic [31:0] table_word(level_view_t views[$], logic [7:0] key_context);
      bit hit = 1'b0;
      bit corrected = 1'b0;
      bit uncorrectable = 1'b0;
      logic [17:0] leaf = '0;
      foreach (views[l]) begin
        corrected |= views[l].corrected;
        uncorrectable |= views[l].uncorrectable;
        if (views[l].matched) begin
          hit = 1'b1;
          leaf = views[l].leaf;
        end
      end
      if (uncorrectable)
        return result_word(18'h0, key_context, 1'b0, corrected, 1'b1);
      return result_word(leaf, key_context, hit, corrected, 1'b0);
    endfunction

    function logic [31:0] chain_word(chain_t chain, logic [71:0] key_data, int errors [LEVELS]);
      level_view_t views [$];
      chain_views(chain, key_data[63:0], errors, views);
      return table_word(views, key_data[71:64]);
    endfunction

    task write_chain_errors(chain_t chain, int errors [LEVELS]);
      for (int l = 0; l < LEVELS; l++)
        if (errors[l] != ERROR_NONE)
          node_write(chain.bank, l, chain.index[l], error_word(chain.data[l], errors[l]), 1'b1);
    endtask

    task clear_chain_errors(chain_t chain, int errors [LEVELS]);
      for (int l = 0; l < LEVELS; l++)
        if (errors[l] != ERROR_NONE)
          node_write_data(chain.bank, l, chain.index[l], chain.data[l]);
    endtask

    function void no_errors(output int errors [LEVELS]);
      foreach (errors[l])
        errors[l] = ERROR_NONE;
    endfunction

    int case_keys [string];
    int case_misses [string];

    // one key on each stream through the chain, each result against the table
    task walk_case(string kind, chain_t chain, int errors [LEVELS], int turn = -1);
      logic [31:0] expected [2];
      write_chain_errors(chain, errors);
      for (int s = 0; s < 2; s++) begin
        logic [71:0] key = chain_key(chain, turn);
        expected[s] = chain_word(chain, key, errors);
        injected[s].push_back(key);
        result_log[s].delete();
      end
      log_results = 1'b1;
      drain();
      log_results = 1'b0;
      if (!case_keys.exists(kind)) begin
        case_keys[kind] = 0;
        case_misses[kind] = 0;
      end
      for (int s = 0; s < 2; s++) begin
        case_keys[kind]++;
        if (result_log[s].size() != 1) begin
          case_misses[kind]++;
          fail($sformatf("%s, bank %0d, stream %0d: %0d results for one key", kind, chain.bank, s, result_log[s].size()));
        end else if (result_log[s][0].word !== expected[s]) begin
          case_misses[kind]++;
          fail($sformatf("%s, bank %0d, stream %0d: result %h, the table gives %h", kind, chain.bank, s,
                         result_log[s][0].word, expected[s]));
        end
      end
      clear_chain_errors(chain, errors);
    endtask

    // every failing level on every chain, one walk case at a time
    task test_node_errors();
      chain_t chains [BANKS];
      int errors [LEVELS];
      build_chains(chains);

      for (int b = 0; b < BANKS; b++) begin
        no_errors(errors);
        walk_case("no error", chains[b], errors);
        errors[rng.below(LEVELS)] = ERROR_SINGLE;
        walk_case("corrected error alone", chains[b], errors);

        for (int failing = 0; failing < LEVELS; failing++) begin
          no_errors(errors);
          errors[failing] = ERROR_DOUBLE;
          if (failing == 0)
            walk_case("uncorrectable at level 0", chains[b], errors);
          else if (failing == LEVELS - 1)
            walk_case("uncorrectable at level 5", chains[b], errors);
          else
            walk_case("uncorrectable at levels 1 to 4", chains[b], errors);

          if (failing > 0) begin
            int turn = rng.below(failing);
            errors[rng.below(failing)] = ERROR_SINGLE;
            walk_case("corrected above the failing level", chains[b], errors);
            no_errors(errors);
            errors[failing] = ERROR_DOUBLE;
            if (rng.chance(50))
              errors[rng.between(0, turn)] = ERROR_SINGLE;
            walk_case("walk ended above the failing level", chains[b], errors, turn);
          end

          if (failing < LEVELS - 1) begin
            errors[rng.between(failing + 1, LEVELS - 1)] = ERROR_SINGLE;
            walk_case("corrected below the failing level", chains[b], errors);
            no_errors(errors);
            errors[failing] = ERROR_DOUBLE;
            errors[rng.between(failing + 1, LEVELS - 1)] = ERROR_DOUBLE;
            walk_case("two uncorrectable levels", chains[b], errors);
          end
        end
      end

      foreach (case_keys[kind])
        $display("node errors, %s: %0d keys, %0d differ from the table", kind, case_keys[kind], case_misses[kind]);
    endtask

    // Node writes at one level of every chain race chain keys that flow one a cycle on each
    // stream. Every result is that of the old node or the new one, and some key taken before a
    // write ended must see the new node.
    task race_node_writes(chain_t chains [BANKS], int failing, ref int raced);
      logic [71:0] keys [2][$];
      int key_bank [2][$];
      longint ends [BANKS][$];
      bit broken [BANKS][$];
      int errors [LEVELS];
      int clean [LEVELS];
      bit writing = 1'b1;
      no_errors(clean);
      no_errors(errors);
      errors[failing] = ERROR_DOUBLE;
      for (int s = 0; s < 2; s++)
        result_log[s].delete();
      log_results = 1'b1;
      fork
        begin
          for (int round = 0; round < 2; round++) begin
            for (int b = 0; b < BANKS; b++) begin
              ahb_op_t ops [$];
              logic [63:0] word = round == 0 ? error_word(chains[b].data[failing], ERROR_DOUBLE)
                                             : secded_encode(chains[b].data[failing]);
              ops.push_back(ahb_op(1'b1, REG_NODE_DATA_LO, word[31:0]));
              ops.push_back(ahb_op(1'b1, REG_NODE_DATA_HI, word[63:32]));
              ops.push_back(ahb_op(1'b1, REG_NODE_COMMAND, node_command(b, failing, chains[b].index[failing], 1'b1)));
              ahb_run(ops);
              ends[b].push_back(ops[2].t_end);
              broken[b].push_back(round == 0);
              core_cycles(rng.between(0, 20));
            end
          end
          writing = 1'b0;
        end
        while (writing) begin
          for (int s = 0; s < 2; s++) begin
            if (injected[s].size() < 2) begin
              int b = rng.below(BANKS);
              keys[s].push_back(chain_key(chains[b]));
              key_bank[s].push_back(b);
              injected[s].push_back(keys[s][$]);
            end
          end
          @(posedge vif.clk_core);
        end
      join
      drain();
      log_results = 1'b0;

      for (int s = 0; s < 2; s++) begin
        if (result_log[s].size() != keys[s].size()) begin
          fail($sformatf("stream %0d: %0d results for %0d keys", s, result_log[s].size(), keys[s].size()));
          continue;
        end
        foreach (result_log[s][k]) begin
          int b = key_bank[s][k];
          bit settled = 1'b0;
          logic [31:0] words [2];
          words[0] = chain_word(chains[b], keys[s][k], clean);
          words[1] = chain_word(chains[b], keys[s][k], errors);
          foreach (ends[b][w])
            if (ends[b][w] < result_log[s][k].t_take)
              settled = broken[b][w];
          if (result_log[s][k].word !== words[0] && result_log[s][k].word !== words[1])
            fail($sformatf("node write at level %0d, bank %0d, stream %0d: result %h, the table gives %h or %h",
                           failing, b, s, result_log[s][k].word, words[0], words[1]));
          else if (result_log[s][k].word !== words[settled])
            raced++;
        end
      end
    endtask

    // Errors stay at one level of every chain while the results of chain keys and other keys wait
    // in the reorder buffers and the result FIFOs.
    task hold_error_results(chain_t chains [BANKS]);
      int errors [BANKS][LEVELS];
      logic [71:0] keys [2][$];
      int key_bank [2][$];
      int checked [BANKS][2];
      int partial [BANKS][2];
      for (int b = 0; b < BANKS; b++) begin
        no_errors(errors[b]);
        errors[b][rng.below(LEVELS)] = ERROR_DOUBLE;
        write_chain_errors(chains[b], errors[b]);
        for (int s = 0; s < 2; s++) begin
          checked[b][s] = 0;
          partial[b][s] = 0;
        end
      end

      for (int s = 0; s < 2; s++) begin
        result_log[s].delete();
        ready_percent[s] = 40;
        for (int k = 0; k < 240; k++) begin
          int b = rng.below(BANKS);
          if (rng.chance(70)) begin
            keys[s].push_back(chain_key(chains[b]));
            key_bank[s].push_back(b);
          end else begin
            keys[s].push_back({8'(rng.next()), key_for_bank(b)});
            key_bank[s].push_back(-1);
          end
        end
        injected[s] = keys[s];
      end
      log_results = 1'b1;
      for (int burst = 0; burst < 4; burst++) begin
        core_cycles(rng.between(40, 120));
        ready_hold[burst % 2] = 1'b1;
        core_cycles(rng.between(30, 80));
        ready_hold[burst % 2] = 1'b0;
      end
      drain();
      log_results = 1'b0;
      for (int s = 0; s < 2; s++)
        ready_percent[s] = 100;

      for (int s = 0; s < 2; s++) begin
        if (result_log[s].size() != keys[s].size()) begin
          fail($sformatf("stream %0d: %0d results for %0d keys", s, result_log[s].size(), keys[s].size()));
          continue;
        end
        foreach (result_log[s][k]) begin
          int b = key_bank[s][k];
          logic [31:0] expected;
          if (b < 0)
            continue;
          expected = chain_word(chains[b], keys[s][k], errors[b]);
          checked[b][s]++;
          partial[b][s] += int'(result_log[s][k].word[29]);
          if (result_log[s][k].word !== expected)
            fail($sformatf("held results, bank %0d, stream %0d: result %h, the table gives %h", b, s,
                           result_log[s][k].word, expected));
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < 2; s++) begin
          $display("held results, bank %0d, stream %0d: %0d chain keys, %0d with partial set", b, s, checked[b][s],
                   partial[b][s]);
          if (checked[b][s] < 8)
            fail($sformatf("held results, bank %0d, stream %0d: only %0d chain keys", b, s, checked[b][s]));
        end
        clear_chain_errors(chains[b], errors[b]);
      end
    endtask

    task test_node_traffic();
      chain_t chains [BANKS];
      int raced = 0;
      build_chains(chains);
      for (int failing = 0; failing < LEVELS; failing++)
        race_node_writes(chains, failing, raced);
      $display("node writes racing walks: %0d results saw a write that ended after their key was taken", raced);
      if (raced == 0)
        fail("no result saw a node write that ended after its key was taken");
      hold_error_results(chains);
      sweep_image();
      drain();
    endtask

    // A node that keeps its children but changes its prefixes and leaves, or a childless node that
    // gains one child, written before the parent that points at it.
    task change_node(output int number);
      place_t node;
      logic [56:0] data;
      number = rng.below(places.size());
      node = places[number];
      data = decoded(model.current_node(node.bank, node.level, node.index));
      if (node.level < LEVELS - 1 && data[15:0] == 16'h0 && rng.chance(60)) begin
        int index = rng.below(NODES);
        int nibble = rng.below(16);
        logic [23:0] path = node.path;
        while (index_used[node.bank][node.level + 1][index])
          index = (index + 1) % NODES;
        index_used[node.bank][node.level + 1][index] = 1'b1;
        node_write_data(node.bank, node.level + 1, index,
                        node_pack(16'(rng.next()) & {16{node.level == LEVELS - 2}}, random_internal(), 8'(rng.next()), random_leaf_base()));
        path[23 - 4 * node.level -: 4] = 4'(nibble);
        add_place(node.bank, node.level + 1, index, node.root, path);
        data[15:0] = 16'h1 << nibble;
        data[38:31] = 8'(index);
        node_write_data(node.bank, node.level, node.index, data);
        number = places.size() - 1;
      end else begin
        data[30:16] = random_internal();
        data[56:39] = random_leaf_base();
        node_write_data(node.bank, node.level, node.index, data);
      end
    endtask

    task test_commit();
      int low_seen = 0;
      longint other_start;
      configure(range_count / BANKS);

      // stream 0 held by a full queue in bank 2 while stream 1 runs and boundaries are committed
      pattern_banks[0] = '{2, 2};
      set_stream(0, 1, PATTERN_BANK);
      set_stream(1, 1, PATTERN_EVEN);
      ready_hold[0] = 1'b1;
      for (int waited = 0; waited < 400 && low_seen < 20; waited++) begin
        @(posedge vif.clk_core);
        low_seen = vif.key_ready[0] === 1'b0 ? low_seen + 1 : 0;
      end
      if (low_seen < 20)
        fail("stream 0 was not held by its full queue");
      other_start = keys_taken[1];
      for (int commit = 0; commit < 4; commit++) begin
        program_boundaries(commit != 2);
        core_cycles(rng.between(5, 40));
      end
      begin
        int r = rng.below(range_count);
        int bank = rng.below(BANKS);
        reg_write(REG_RANGE + 16'(4 * r), range_value(bank, roots_of_bank[bank][0], random_start()));
      end
      if (vif.key_ready[0] !== 1'b0)
        fail("stream 0 left its hold before the results were taken");
      if (keys_taken[1] - other_start < 100)
        fail($sformatf("stream 1 took only %0d keys while stream 0 was held", keys_taken[1] - other_start));
      ready_hold[0] = 1'b0;
      core_cycles(300);
      drain();
      program_boundaries(1'b1);

      // back-to-back node writes under full load, each followed by keys that need the new node
      set_stream(0, 1, PATTERN_EVEN);
      set_stream(1, 1, PATTERN_EVEN);
      core_cycles(100);
      for (int write = 0; write < 24; write++) begin
        int number;
        change_node(number);
        for (int k = 0; k < 4; k++)
          inject_through(number, k % 2);
      end
      core_cycles(200);

      // range-table writes under full load
      for (int write = 0; write < 2 * range_count; write++) begin
        int r = rng.below(range_count);
        int bank = rng.below(BANKS);
        int root = roots_of_bank[bank][rng.below(roots_of_bank[bank].size())];
        reg_write(REG_RANGE + 16'(4 * r), range_value(bank, root, random_start()));
        for (int k = 0; k < 4; k++)
          injected[k % 2].push_back({8'(rng.next()), key_for_range(r)});
      end

      // commits under full load, each followed by keys at and below every boundary and in every
      // range, then one with a shadow write right behind it
      foreach (range_reached[r]) begin
        range_reached[r] = 1'b0;
        boundary_equal[r] = 1'b0;
        boundary_below[r] = 1'b0;
      end
      count_search = 1'b1;
      for (int commit = 0; commit < 4; commit++) begin
        program_boundaries(1'b1);
        for (int i = 0; i < range_count - 1; i++) begin
          injected[i % 2].push_back({8'(rng.next()), model.current_boundary(i) - 64'd1});
          injected[(i + 1) % 2].push_back({8'(rng.next()), model.current_boundary(i)});
        end
        for (int r = 0; r < range_count; r++)
          injected[r % 2].push_back({8'(rng.next()), key_for_range(r)});
        for (int k = 0; k < 8; k++)
          injected[k % 2].push_back({8'(rng.next()), key_for_bank(rng.below(BANKS))});
      end
      begin
        ahb_op_t ops [$];
        logic [31:0] value;
        ops.push_back(ahb_op(1'b1, REG_COMMIT, 32'h0));
        ops.push_back(ahb_op(1'b1, REG_SHADOW, 32'h1234_5678));
        ahb_run(ops);
        reg_read(REG_ACTIVE, value);
        reg_read(REG_SHADOW, value);
        reg_write(REG_COMMIT, 32'h0);
        reg_read(REG_ACTIVE, value);
      end
      core_cycles(200);
      drain();
      count_search = 1'b0;
      check_search_coverage();
    endtask

    function void check_search_coverage();
      int boundaries = 0;
      int ranges = 0;
      for (int i = 0; i < range_count - 1; i++) begin
        if (boundary_equal[i] && boundary_below[i])
          boundaries++;
        else
          fail($sformatf("boundary %0d was not met by keys equal to it and one below it after a commit", i));
      end
      for (int r = 0; r < range_count; r++) begin
        if (range_reached[r])
          ranges++;
        else
          fail($sformatf("no key reached range %0d after a commit", r));
      end
      $display("commits under load: %0d of %0d boundaries met on both sides, %0d of %0d ranges reached",
               boundaries, range_count - 1, ranges, range_count);
    endfunction

    task expect_load(logic [31:0] expected [BANKS], string label);
      logic [31:0] value;
      for (int b = 0; b < BANKS; b++) begin
        reg_read(REG_LOAD + 16'(4 * b), value);
        if (value !== expected[b])
          fail($sformatf("%s: LOAD[%0d] reads %0d, expected %0d", label, b, value, expected[b]));
      end
    endtask

    task expect_imbalance(bit flag, string label);
      logic [31:0] value;
      reg_read(REG_IRQ_STATUS, value);
      if (value !== {31'h0, flag})
        fail($sformatf("%s: IRQ_STATUS reads %h, expected %0d", label, value, flag));
      fabric_cycles(3);
      if (vif.irq !== (flag & irq_enable_value[0]))
        fail($sformatf("%s: irq is %b with IRQ_ENABLE %0d and the flag %0d", label, vif.irq, irq_enable_value[0], flag));
    endtask

    task test_registers();
      int boundary_count;
      logic [31:0] value;
      logic [15:0] unlisted [$];
      ahb_op_t ops [$];

      // values after reset
      boundary_count = range_count - 1;
      reg_check(REG_ID);
      reg_check(REG_IRQ_ENABLE);
      reg_read(REG_IRQ_STATUS, value);
      if (value !== 32'h0)
        fail($sformatf("IRQ_STATUS reads %h after reset", value));
      reg_check(REG_NODE_DATA_LO);
      reg_check(REG_NODE_DATA_HI);
      reg_check(REG_LOAD_WINDOW);
      reg_check(REG_IMBALANCE_THRESHOLD);
      for (int b = 0; b < BANKS; b++) begin
        reg_read(REG_LOAD + 16'(4 * b), value);
        if (value !== 32'h0)
          fail($sformatf("LOAD[%0d] reads %h after reset", b, value));
      end
      for (int r = 0; r < range_count; r++)
        reg_check(REG_RANGE + 16'(4 * r));
      for (int i = 0; i < boundary_count; i++) begin
        reg_check(REG_SHADOW + 16'(8 * i));
        reg_check(REG_SHADOW + 16'(8 * i + 4));
        reg_check(REG_ACTIVE + 16'(8 * i));
        reg_check(REG_ACTIVE + 16'(8 * i + 4));
      end

      // read and write
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFE);
      reg_check(REG_IRQ_ENABLE);
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      reg_check(REG_IRQ_ENABLE);
      reg_write(REG_IRQ_ENABLE, 32'h0);
      for (int k = 0; k < 4; k++) begin
        reg_write(REG_NODE_DATA_LO, 32'(rng.next()));
        reg_write(REG_NODE_DATA_HI, 32'(rng.next()));
        reg_write(REG_LOAD_WINDOW, 32'(rng.next()));
        reg_write(REG_IMBALANCE_THRESHOLD, 32'(rng.next()));
        reg_check(REG_NODE_DATA_LO);
        reg_check(REG_NODE_DATA_HI);
        reg_check(REG_LOAD_WINDOW);
        reg_check(REG_IMBALANCE_THRESHOLD);
      end
      for (int r = 0; r < range_count; r++)
        reg_write(REG_RANGE + 16'(4 * r), 32'(rng.next()));
      for (int i = 0; i < boundary_count; i++) begin
        reg_write(REG_SHADOW + 16'(8 * i), 32'(rng.next()));
        reg_write(REG_SHADOW + 16'(8 * i + 4), 32'(rng.next()));
      end
      for (int r = 0; r < range_count; r++)
        reg_check(REG_RANGE + 16'(4 * r));
      for (int i = 0; i < boundary_count; i++) begin
        reg_check(REG_SHADOW + 16'(8 * i));
        reg_check(REG_SHADOW + 16'(8 * i + 4));
        reg_check(REG_ACTIVE + 16'(8 * i + 4));
      end

      // read-only and unlisted addresses
      unlisted = '{16'h000C, 16'h001C, 16'h0020, 16'h0FFC, 16'h100C, 16'h1020, 16'h13FC,
                   REG_RANGE + 16'(4 * range_count), 16'h17FC, REG_SHADOW + 16'(8 * boundary_count),
                   REG_SHADOW + 16'(8 * boundary_count + 4), REG_ACTIVE + 16'(8 * boundary_count), 16'h1FFC,
                   16'h2000, 16'h4010, 16'h8000, 16'hFFFC};
      foreach (unlisted[i]) begin
        reg_write(unlisted[i], 32'(rng.next()));
        reg_check(unlisted[i]);
      end
      reg_check(REG_NODE_DATA_LO);
      reg_check(REG_NODE_DATA_HI);
      reg_check(REG_IRQ_ENABLE);
      reg_write(REG_ID, 32'h0);
      reg_check(REG_ID);
      reg_write(REG_ACTIVE, 32'hFFFF_FFFF);
      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      reg_check(REG_ACTIVE);
      for (int r = 0; r < range_count; r++)
        reg_check(REG_RANGE + 16'(4 * r));
      reg_write(REG_COMMIT, 32'h0);
      for (int i = 0; i < boundary_count; i++) begin
        reg_check(REG_ACTIVE + 16'(8 * i));
        reg_check(REG_ACTIVE + 16'(8 * i + 4));
      end

      // sizes other than a word and unaligned addresses: ERROR, and nothing changes
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        ops.delete();
        ops.push_back(ahb_op(1'b1, REG_IRQ_ENABLE, 32'h1, 3'(size)));
        ops.push_back(ahb_op(1'b0, REG_ID, 32'h0, 3'(size)));
        ops.push_back(ahb_op(1'b1, REG_RANGE, 32'hFFFF, 3'(size)));
        ahb_run(ops, 1'b0);
        foreach (ops[i])
          if (ops[i].outcome != AHB_ERROR)
            fail($sformatf("size %0d transfer to %h was not answered with ERROR", size, ops[i].address));
      end
      foreach (ops[i])
        reg_check(ops[i].address);
      for (int offset = 1; offset < 4; offset++) begin
        ops.delete();
        ops.push_back(ahb_op(1'b1, REG_IRQ_ENABLE + 16'(offset), 32'h1));
        ops.push_back(ahb_op(1'b1, REG_LOAD_WINDOW + 16'(offset), 32'h77));
        ops.push_back(ahb_op(1'b0, REG_ID + 16'(offset)));
        ahb_run(ops, 1'b0);
        foreach (ops[i])
          if (ops[i].outcome != AHB_ERROR)
            fail($sformatf("unaligned transfer to %h was not answered with ERROR", ops[i].address));
      end
      reg_check(REG_IRQ_ENABLE);
      reg_check(REG_LOAD_WINDOW);

      // idle, busy and unselected transfers change nothing; a burst is served as single transfers
      ops.delete();
      ops.push_back(ahb_op(1'b1, REG_IRQ_ENABLE, 32'h1, 3'd2, HTRANS_IDLE));
      ops.push_back(ahb_op(1'b1, REG_IRQ_ENABLE, 32'h1, 3'd2, HTRANS_NONSEQ, 1'b0));
      ops.push_back(ahb_op(1'b1, REG_LOAD_WINDOW, 32'h99, 3'd2, HTRANS_NONSEQ, 1'b0));
      ops.push_back(ahb_op(1'b1, REG_SHADOW, 32'hA5A5_0001, 3'd2, HTRANS_NONSEQ, 1'b1, 3'd1));
      ops.push_back(ahb_op(1'b1, REG_SHADOW + 16'd4, 32'hA5A5_0002, 3'd2, HTRANS_SEQ, 1'b1, 3'd1));
      ops.push_back(ahb_op(1'b1, REG_SHADOW + 16'd8, 32'hA5A5_0003, 3'd2, HTRANS_BUSY, 1'b1, 3'd1));
      ops.push_back(ahb_op(1'b1, REG_SHADOW + 16'd8, 32'hA5A5_0004, 3'd2, HTRANS_SEQ, 1'b1, 3'd1));
      ops.push_back(ahb_op(1'b1, REG_SHADOW + 16'd12, 32'hA5A5_0005, 3'd2, HTRANS_SEQ, 1'b1, 3'd1));
      ops.push_back(ahb_op(1'b0, REG_SHADOW, 32'h0, 3'd2, HTRANS_NONSEQ, 1'b1, 3'd1));
      ops.push_back(ahb_op(1'b0, REG_SHADOW + 16'd4, 32'h0, 3'd2, HTRANS_SEQ, 1'b1, 3'd1));
      ops.push_back(ahb_op(1'b0, REG_SHADOW + 16'd8, 32'h0, 3'd2, HTRANS_SEQ, 1'b1, 3'd1));
      ops.push_back(ahb_op(1'b0, REG_SHADOW + 16'd12, 32'h0, 3'd2, HTRANS_SEQ, 1'b1, 3'd1));
      ahb_run(ops);
      foreach (ops[i])
        if (ops[i].outcome != AHB_OKAY)
          fail($sformatf("transfer %0d of the burst was not OKAY", i));
      reg_check(REG_IRQ_ENABLE);
      reg_check(REG_LOAD_WINDOW);

      // A core reset clears every core register and starts the load window afresh, since a window
      // of the random length written above would only end after up to 65535 cycles.
      pulse_core_reset();
      wait_core_side();
      check_registers_after(0);

      // lookups, then node commands to levels 6 and 7, which write nothing
      configure(range_count / BANKS);
      foreach (places[i]) begin
        if (places[i].level == 2 || places[i].level == 3) begin
          ops.delete();
          ops.push_back(ahb_op(1'b1, REG_NODE_DATA_LO, 32'h0));
          ops.push_back(ahb_op(1'b1, REG_NODE_DATA_HI, 32'h0));
          ops.push_back(ahb_op(1'b1, REG_NODE_COMMAND, node_command(places[i].bank, places[i].level + 4, places[i].index, 1'b0)));
          ops.push_back(ahb_op(1'b1, REG_NODE_COMMAND, node_command(places[i].bank, places[i].level + 4, places[i].index, 1'b1)));
          ahb_run(ops);
          if (ops[3].t_end - ops[3].t_start > ops[1].t_end - ops[1].t_start + longint'(fabric_period_ns * 4000.0))
            fail($sformatf("node command to level %0d took %0d ps, a register write %0d ps", places[i].level + 4,
                           ops[3].t_end - ops[3].t_start, ops[1].t_end - ops[1].t_start));
          break;
        end
      end
      sweep_image();
      drain();

      // load counters: one key every four cycles gives exactly a quarter of the window
      reg_write(REG_LOAD_WINDOW, 32'd256);
      reg_write(REG_IMBALANCE_THRESHOLD, 32'd63);
      pattern_banks = '{'{1, 1}, '{3, 3}};
      set_stream(0, 4, PATTERN_BANK);
      core_cycles(1024 + 800);
      expect_load('{0, 64, 0, 0}, "stream 0 to bank 1");
      expect_load('{0, 64, 0, 0}, "stream 0 to bank 1");
      pattern_banks[1] = '{1, 1};
      set_stream(1, 4, PATTERN_BANK);
      core_cycles(800);
      expect_load('{0, 128, 0, 0}, "both streams to bank 1");
      pattern_banks[1] = '{3, 3};
      core_cycles(800);
      expect_load('{0, 64, 0, 64}, "banks 1 and 3");
      reg_write(REG_LOAD_WINDOW, 32'd3);
      reg_check(REG_LOAD_WINDOW);
      set_stream(1, 0, PATTERN_BANK);
      core_cycles(800);
      expect_load('{0, 4, 0, 0}, "a window of 3 acts as 16");
      reg_write(REG_LOAD_WINDOW, 32'd256);
      core_cycles(800);

      // the imbalance flag compares the spread with the threshold; irq needs the enable
      expect_imbalance(1'b1, "spread 64, threshold 63");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      expect_imbalance(1'b1, "spread 64, threshold 63, enabled");
      reg_write(REG_IMBALANCE_THRESHOLD, 32'd64);
      core_cycles(800);
      expect_imbalance(1'b0, "spread 64, threshold 64");
      reg_write(REG_IMBALANCE_THRESHOLD, 32'd63);
      core_cycles(800);
      expect_imbalance(1'b1, "threshold 63 again");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      expect_imbalance(1'b1, "disabled");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      stop_keys();
      core_cycles(800);
      expect_imbalance(1'b0, "no traffic");
      expect_load('{0, 0, 0, 0}, "no traffic");
      drain();

      uneven_loads();
      threshold_at_window_end();
    endtask

    // Spreads each stream's share of 16 keys over its sequence, so that no bank gets a burst, and
    // moves every share on by rotation banks.
    function void set_sequence(int shares [2][BANKS], int rotation);
      for (int s = 0; s < 2; s++) begin
        int used [BANKS];
        foreach (used[share])
          used[share] = 0;
        for (int slot = 0; slot < 16; slot++) begin
          int best = 0;
          for (int share = 1; share < BANKS; share++)
            if (shares[s][share] * (slot + 1) - 16 * used[share] > shares[s][best] * (slot + 1) - 16 * used[best])
              best = share;
          used[best]++;
          bank_sequence[s][slot] = (best + rotation) % BANKS;
        end
      end
    endfunction

    // Both streams offer a key every other cycle and repeat their sequence every 32 cycles, so a
    // 32-cycle window sees 9, 10, 8 and 5 keys. The largest count has bit 3 set, its neighbours
    // lie 1 and 2 below it with bit 1 clear, and each rotation moves every count to another bank.
    task uneven_loads();
      int shares [2][BANKS] = '{'{5, 5, 4, 2}, '{4, 5, 4, 3}};
      logic [31:0] expected [BANKS];
      int spread = 10 - 5;

      reg_write(REG_IMBALANCE_THRESHOLD, 32'h3FFFF);
      reg_write(REG_LOAD_WINDOW, 32'd32);
      for (int rotation = 0; rotation < BANKS; rotation++) begin
        set_sequence(shares, rotation);
        for (int share = 0; share < BANKS; share++)
          expected[(share + rotation) % BANKS] = 32'(shares[0][share] + shares[1][share]);
        set_stream(0, 2, PATTERN_SEQUENCE);
        set_stream(1, 2, PATTERN_SEQUENCE);
        core_cycles(300);
        expect_load(expected, $sformatf("uneven loads, rotation %0d", rotation));
        reg_write(REG_IMBALANCE_THRESHOLD, 32'(spread - 1));
        core_cycles(100);
        expect_imbalance(1'b1, $sformatf("spread %0d, threshold %0d, rotation %0d", spread, spread - 1, rotation));
        reg_write(REG_IMBALANCE_THRESHOLD, 32'(spread));
        core_cycles(100);
        expect_imbalance(1'b0, $sformatf("spread %0d, threshold %0d, rotation %0d", spread, spread, rotation));
        expect_load(expected, $sformatf("uneven loads again, rotation %0d", rotation));
      end
    endtask

    // A threshold written inside a window must leave the flag alone until that window ends. The
    // flag's first rise after a lower threshold marks a window end, and the checks then fall
    // well inside the windows of 2048 cycles that follow it.
    task threshold_at_window_end();
      int shares [2][BANKS] = '{'{5, 5, 4, 2}, '{4, 5, 4, 3}};
      int spread = 64 * (10 - 5);
      logic [31:0] value;
      longint start_cycle;
      longint rise_cycle;

      set_sequence(shares, 0);
      reg_write(REG_IMBALANCE_THRESHOLD, 32'h3FFFF);
      reg_write(REG_LOAD_WINDOW, 32'd2048);
      core_cycles(2 * 2048 + 100);
      expect_imbalance(1'b0, "threshold above every spread");
      expect_load('{576, 640, 512, 320}, "windows of 2048 cycles");

      reg_write(REG_IMBALANCE_THRESHOLD, 32'(spread - 1));
      start_cycle = core_cycle;
      do begin
        reg_read(REG_IRQ_STATUS, value);
      end while (value !== 32'h1 && core_cycle - start_cycle < 2048 + 400);
      rise_cycle = core_cycle;
      if (value !== 32'h1) begin
        fail($sformatf("the flag did not rise within %0d cycles of a lower threshold", rise_cycle - start_cycle));
        return;
      end

      reg_write(REG_IMBALANCE_THRESHOLD, 32'(spread));
      expect_imbalance(1'b1, "threshold raised inside the window");
      if (core_cycle - rise_cycle > 1500)
        fail($sformatf("the check inside the window came %0d cycles after the flag rose", core_cycle - rise_cycle));
      core_cycles(int'(rise_cycle + 2048 + 300 - core_cycle));
      expect_imbalance(1'b0, "raised threshold after the window end");

      reg_write(REG_IMBALANCE_THRESHOLD, 32'(spread - 1));
      expect_imbalance(1'b0, "threshold lowered inside the window");
      if (core_cycle - rise_cycle > 2048 + 1500)
        fail($sformatf("the check inside the window came %0d cycles after the flag rose", core_cycle - rise_cycle));
      core_cycles(int'(rise_cycle + 2 * 2048 + 300 - core_cycle));
      expect_imbalance(1'b1, "lowered threshold after the window end");
      expect_load('{576, 640, 512, 320}, "windows of 2048 cycles");

      stop_keys();
      drain();
    endtask

    // directed case from the reference model

    task test_directed();
      int count;
      int case_ranges = 0;
      int case_boundaries = 0;
      while (case_ranges < $size(range_lines) && range_lines[case_ranges][43:40] == 4'hA)
        case_ranges++;
      foreach (boundary_lines[i])
        if (boundary_lines[i][79:72] == 8'hA0)
          case_boundaries++;
      if (case_ranges != range_count || case_boundaries != range_count - 1) begin
        fail($sformatf("the directed case holds %0d ranges and %0d boundaries, the design has %0d ranges",
                       case_ranges, case_boundaries, range_count));
        return;
      end

      count = 0;
      foreach (node_lines[i]) begin
        if (node_lines[i][87:84] != 4'hA)
          break;
        node_write(node_lines[i][79:76], node_lines[i][75:72], node_lines[i][71:64], node_lines[i][63:0],
                   node_lines[i][83:80] != 0);
        count++;
      end
      if (count == 0)
        fail("the directed case has no nodes");
      foreach (range_lines[i]) begin
        if (range_lines[i][43:40] != 4'hA)
          break;
        reg_write(REG_RANGE + 16'(4 * range_lines[i][39:32]), range_lines[i][31:0]);
      end

      for (int phase = 0; phase < 2; phase++) begin
        int keys = 0;
        ahb_op_t ops [$];
        foreach (boundary_lines[i]) begin
          if (boundary_lines[i][79:76] != 4'hA)
            break;
          if (boundary_lines[i][75:72] == 4'(phase)) begin
            ops.push_back(ahb_op(1'b1, REG_SHADOW + 16'(8 * boundary_lines[i][71:64]), boundary_lines[i][31:0]));
            ops.push_back(ahb_op(1'b1, REG_SHADOW + 16'(8 * boundary_lines[i][71:64] + 4), boundary_lines[i][63:32]));
          end
        end
        ops.push_back(ahb_op(1'b1, REG_COMMIT, 32'h0));
        ahb_run(ops);
        directed_mode = 1'b1;
        foreach (key_lines[i]) begin
          if (key_lines[i][83:80] != 4'hA)
            break;
          if (key_lines[i][79:76] == 4'(phase)) begin
            injected[key_lines[i][72]].push_back(key_lines[i][71:0]);
            keys++;
          end
        end
        foreach (result_lines[i]) begin
          if (result_lines[i][43:40] != 4'hA)
            break;
          if (result_lines[i][39:36] == 4'(phase))
            directed_expected[result_lines[i][32]].push_back(result_lines[i][31:0]);
        end
        if (keys == 0)
          fail($sformatf("the directed case has no keys for phase %0d", phase));
        drain(20000);
        for (int s = 0; s < 2; s++)
          if (directed_expected[s].size() != 0)
            fail($sformatf("stream %0d: %0d expected results never came", s, directed_expected[s].size()));
        directed_mode = 1'b0;
      end
    endtask

    // resets

    task pulse_core_reset();
      #(core_period_ns * rng.below(1000) / 1000.0);
      vif.rst_core_n = 1'b0;
      #(core_period_ns * 16.0);
      vif.rst_core_n = 1'b1;
    endtask

    task pulse_fabric_reset();
      #(fabric_period_ns * rng.below(1000) / 1000.0);
      vif.rst_fabric_n = 1'b0;
      #(fabric_period_ns * 8.0);
      vif.rst_fabric_n = 1'b1;
    endtask

    task pulse_resets(int kind);
      case (kind)
        0: pulse_core_reset();
        1: pulse_fabric_reset();
        default: fork
          pulse_core_reset();
          pulse_fabric_reset();
        join
      endcase
    endtask

    // AHB transfers during a core reset: ERROR once the fabric side has seen it, and no effect
    task poll_during_core_reset(longint until_ps, ref int errors_seen);
      ahb_op_t ops [$];
      while (now_ps() + longint'(fabric_period_ns * 3000.0) < until_ps && vif.rst_fabric_n) begin
        ops.delete();
        if (rng.chance(50))
          ops.push_back(ahb_op(1'b0, REG_ID));
        else
          ops.push_back(ahb_op(1'b1, REG_IRQ_ENABLE, {31'h0, ~irq_enable_value[0]}));
        ahb_run(ops, 1'b0);
        if (ops[0].outcome == AHB_ERROR)
          errors_seen++;
        else if (ops[0].outcome == AHB_OKAY && !vif.rst_core_n &&
                 ops[0].t_start > core_fall_ps + longint'(fabric_period_ns * 6000.0))
          fail($sformatf("ahb transfer started %0d ps into the core reset was answered OKAY",
                         ops[0].t_start - core_fall_ps));
      end
    endtask

    // The first access after the core reset may still meet ERROR until the fabric side sees the
    // end; a write answered ERROR must have had no effect.
    task first_access_after_core_reset();
      ahb_op_t ops [$];
      int r = rng.below(range_count);
      int tries = 0;
      do begin
        ops.delete();
        ops.push_back(ahb_op(1'b1, REG_RANGE + 16'(4 * r), range_value(0, 0, rng.below(64))));
        ahb_run(ops, 1'b0);
        tries++;
      end while (ops[0].outcome != AHB_OKAY && tries < 12);
      if (ops[0].outcome != AHB_OKAY)
        fail($sformatf("no OKAY within %0d transfers after the core reset ended", tries));
      if (now_ps() - core_rise_ps > longint'(fabric_period_ns * 24000.0))
        fail($sformatf("the fabric side saw the end of the core reset only after %0d ps", now_ps() - core_rise_ps));
      reg_check(REG_RANGE + 16'(4 * r));

      // the first window after the reset has not ended yet
      for (int b = 0; b < BANKS; b++) begin
        logic [31:0] value;
        reg_read(REG_LOAD + 16'(4 * b), value);
        if (value !== 32'h0)
          fail($sformatf("LOAD[%0d] reads %0d right after the core reset", b, value));
      end
    endtask

    task wait_core_side();
      ahb_op_t ops [$];
      int tries = 0;
      do begin
        ops.delete();
        ops.push_back(ahb_op(1'b0, REG_ID));
        ahb_run(ops, 1'b0);
        tries++;
      end while (ops[0].outcome != AHB_OKAY && tries < 20);
      if (ops[0].outcome != AHB_OKAY)
        fail("the fabric side has not seen the end of the core reset");
    endtask

    task first_access_after_fabric_reset();
      ahb_op_t ops [$];
      ops.push_back(ahb_op(1'b1, REG_IRQ_ENABLE, 32'h1));
      ops.push_back(ahb_op(1'b0, REG_IRQ_ENABLE));
      ahb_run(ops);
      reg_write(REG_IRQ_ENABLE, 32'h0);
    endtask

    task check_registers_after(int kind);
      int r = rng.below(range_count);
      int i = rng.below(range_count - 1);
      reg_check(REG_IRQ_ENABLE);
      reg_check(REG_NODE_DATA_LO);
      reg_check(REG_NODE_DATA_HI);
      reg_check(REG_LOAD_WINDOW);
      reg_check(REG_IMBALANCE_THRESHOLD);
      reg_check(REG_RANGE + 16'(4 * r));
      reg_check(REG_SHADOW + 16'(8 * i));
      reg_check(REG_ACTIVE + 16'(8 * i + 4));
    endtask

    // registers that a reset must clear hold other values beforehand
    task mark_registers();
      reg_write(REG_IRQ_ENABLE, 32'h1);
      reg_write(REG_LOAD_WINDOW, 32'd2000 + 32'(rng.below(1000)));
      reg_write(REG_IMBALANCE_THRESHOLD, 32'd10000 + 32'(rng.below(1000)));
    endtask

    task restore_after(int kind);
      if (kind != 1) begin
        program_ranges();
        program_boundaries(1'b1);
      end
    endtask

    task reset_in_traffic(int kind);
      int errors_seen = 0;
      longint planned_rise;
      mark_registers();
      set_stream(0, 1, PATTERN_EVEN);
      set_stream(1, 1, PATTERN_EVEN);
      core_cycles(rng.between(50, 300));
      planned_rise = now_ps() + longint'(core_period_ns * 17000.0);
      fork
        pulse_resets(kind);
        if (kind == 0)
          poll_during_core_reset(planned_rise, errors_seen);
      join
      if (kind == 0 && errors_seen == 0)
        fail("no ahb transfer was answered ERROR during the core reset");
      if (kind != 1)
        first_access_after_core_reset();
      else
        first_access_after_fabric_reset();
      check_registers_after(kind);
      restore_after(kind);
      core_cycles(100);
      drain();
      sweep_image();
      drain();
    endtask

    // The reset falls in each fabric cycle of one node-write transfer in turn.
    task reset_in_node_write(int kind, int offset, int handed_after);
      int number = rng.below(places.size());
      place_t node = places[number];
      logic [56:0] data = decoded(model.current_node(node.bank, node.level, node.index));
      logic [63:0] word;
      ahb_op_t ops [$];
      version made [$];
      bit must_land;
      mark_registers();
      set_stream(0, 1, PATTERN_EVEN);
      set_stream(1, 1, PATTERN_EVEN);
      data[30:16] = random_internal();
      data[56:39] = random_leaf_base();
      word = secded_encode(data);
      reg_write(REG_NODE_DATA_LO, word[31:0]);
      reg_write(REG_NODE_DATA_HI, word[63:32]);
      ops.push_back(ahb_op(1'b1, REG_NODE_COMMAND, node_command(node.bank, node.level, node.index, 1'b1)));
      begin_effects(ops, made);

      // start between two fabric edges, so that offset 0 is the address phase
      @(posedge vif.clk_fabric);
      #(fabric_period_ns / 4.0);
      fork
        ahb.run(ops);
        begin
          @(posedge vif.clk_fabric);
          fabric_cycles(offset);
          pulse_resets(kind);
        end
      join
      must_land = ops[0].outcome == AHB_OKAY || (kind == 1 && offset >= handed_after);
      if (must_land)
        made[0].settle(ops[0].outcome == AHB_OKAY ? ops[0].t_end : now_ps());
      if (kind != 1)
        first_access_after_core_reset();
      else
        first_access_after_fabric_reset();
      check_registers_after(kind);
      restore_after(kind);

      // the node is old or new, never a mix, and every other node is as written
      for (int k = 0; k < 6; k++)
        inject_through(number, k % 2);
      drain();
      if (!must_land)
        node_write(node.bank, node.level, node.index, word, 1'b1);
      sweep_image();
      drain();
    endtask

    // A fabric reset in each fabric cycle of a register write whose data phase waits for the
    // crossing to come back to idle after a read: the register keeps its old value or takes the
    // written one, never the write data that the bus carries during the reset.
    task reset_in_register_write(int offset);
      ahb_op_t ops [$];
      logic [31:0] previous = threshold_value;
      logic [31:0] value = 32'd20000 + 32'(rng.below(10000));
      ops.push_back(ahb_op(1'b0, REG_ID));
      ops.push_back(ahb_op(1'b1, REG_IMBALANCE_THRESHOLD, value));
      @(posedge vif.clk_fabric);
      #(fabric_period_ns / 4.0);
      fork
        ahb_run(ops, 1'b0);
        begin
          @(posedge vif.clk_fabric);
          fabric_cycles(offset);
          pulse_fabric_reset();
        end
      join
      ops.delete();
      ops.push_back(ahb_op(1'b0, REG_IMBALANCE_THRESHOLD));
      ahb.run(ops);
      if (ops[0].outcome != AHB_OKAY)
        fail("IMBALANCE_THRESHOLD is not readable after the fabric reset");
      else if (ops[0].rdata !== previous && ops[0].rdata !== (value & 32'h3FFFF))
        fail($sformatf("IMBALANCE_THRESHOLD reads %h after a fabric reset met its write of %h (before %h)",
                       ops[0].rdata, value, previous));
      threshold_value = ops[0].rdata;
    endtask

    task test_resets();
      ahb_op_t ops [$];
      int length;
      configure(2);

      for (int s = 0; s < 2; s++)
        ready_percent[s] = 80;
      for (int round = 0; round < 2; round++)
        for (int kind = 0; kind < 3; kind++)
          reset_in_traffic(kind);

      // length of a node-write transfer in fabric cycles
      ops.push_back(ahb_op(1'b1, REG_NODE_COMMAND, node_command(places[0].bank, places[0].level, places[0].index, 1'b1)));
      reg_write(REG_NODE_DATA_LO, 32'(model.current_node(places[0].bank, places[0].level, places[0].index)));
      reg_write(REG_NODE_DATA_HI, 32'(model.current_node(places[0].bank, places[0].level, places[0].index) >> 32));
      ahb_run(ops);
      length = int'((ops[0].t_end - ops[0].t_start) / longint'(fabric_period_ns * 1000.0)) + 1;
      $display("a node write takes %0d fabric cycles", length);
      if (length > 40)
        fail($sformatf("a node write takes %0d fabric cycles", length));

      for (int kind = 0; kind < 3; kind++)
        for (int offset = 0; offset <= length + 1; offset++)
          reset_in_node_write(kind, offset, 4);
      drain();

      for (int round = 0; round < 3; round++)
        for (int offset = 0; offset < 16; offset++)
          reset_in_register_write(offset);
    endtask

    task main();
      start_up();
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "backpressure": test_backpressure();
        "resets": test_resets();
        "errors": test_errors();
        "commit": test_commit();
        "registers": test_registers();
        "directed": test_directed();
        "node_errors": test_node_errors();
        "node_traffic": test_node_traffic();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish();
    endtask
  endclass

endpackage
