`timescale 1ns / 1ps

package lookup_model_pkg;

  localparam int BANKS = 4;
  localparam int LEVELS = 6;
  localparam int NODES = 256;
  localparam int MAX_RANGES = 32;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0004;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0008;
  localparam logic [15:0] REG_NODE_DATA_LO = 16'h0010;
  localparam logic [15:0] REG_NODE_DATA_HI = 16'h0014;
  localparam logic [15:0] REG_NODE_COMMAND = 16'h0018;
  localparam logic [15:0] REG_COMMIT = 16'h1000;
  localparam logic [15:0] REG_LOAD_WINDOW = 16'h1004;
  localparam logic [15:0] REG_IMBALANCE_THRESHOLD = 16'h1008;
  localparam logic [15:0] REG_LOAD = 16'h1010;
  localparam logic [15:0] REG_RANGE = 16'h1400;
  localparam logic [15:0] REG_SHADOW = 16'h1800;
  localparam logic [15:0] REG_ACTIVE = 16'h1C00;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  typedef struct {
    bit write;
    logic [15:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    bit select;
    logic [1:0] trans;
    logic [2:0] burst;
    logic [31:0] rdata;
    int outcome;
    longint t_start;
    longint t_end;
  } ahb_op_t;

  function automatic ahb_op_t ahb_op(bit write, logic [15:0] address, logic [31:0] wdata = '0,
                                     logic [2:0] size = 3'd2, logic [1:0] trans = HTRANS_NONSEQ,
                                     bit select = 1'b1, logic [2:0] burst = 3'd0);
    ahb_op_t op;
    op.write = write;
    op.address = address;
    op.size = size;
    op.wdata = wdata;
    op.select = select;
    op.trans = trans;
    op.burst = burst;
    op.rdata = '0;
    op.outcome = AHB_ABORTED;
    op.t_start = 0;
    op.t_end = 0;
    return op;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // sec-ded (64,57)

  function automatic int popcount16(logic [15:0] value);
    int count = 0;
    for (int i = 0; i < 16; i++)
      count += int'(value[i]);
    return count;
  endfunction

  function automatic bit is_check_position(int position);
    return (position & (position - 1)) == 0;
  endfunction

  function automatic logic [63:0] secded_encode(logic [56:0] data);
    logic [63:0] word = '0;
    int bit_number = 0;
    for (int position = 1; position < 64; position++) begin
      if (!is_check_position(position)) begin
        word[position] = data[bit_number];
        bit_number++;
      end
    end
    for (int m = 0; m < 6; m++) begin
      logic parity = 1'b0;
      for (int position = 3; position < 64; position++)
        if (!is_check_position(position) && position[m])
          parity ^= word[position];
      word[1 << m] = parity;
    end
    word[0] = ^word[63:1];
    return word;
  endfunction

  function automatic void secded_decode(input logic [63:0] word, output logic [56:0] data,
                                        output bit corrected, output bit uncorrectable);
    int syndrome = 0;
    int bit_number = 0;
    for (int position = 1; position < 64; position++)
      if (word[position])
        syndrome ^= position;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (^word) begin
      word[syndrome] = ~word[syndrome];
      corrected = 1'b1;
    end else if (syndrome != 0) begin
      uncorrectable = 1'b1;
    end
    data = '0;
    for (int position = 1; position < 64; position++) begin
      if (!is_check_position(position)) begin
        data[bit_number] = word[position];
        bit_number++;
      end
    end
  endfunction

  // node fields

  function automatic logic [56:0] node_pack(logic [15:0] external, logic [14:0] internal,
                                            logic [7:0] child_base, logic [17:0] result_base);
    return {result_base, child_base, internal, external};
  endfunction

  function automatic int node_match(logic [14:0] internal, logic [3:0] nibble);
    for (int length = 3; length >= 0; length--) begin
      int position = (1 << length) - 1 + (int'(nibble) >> (4 - length));
      if (internal[position])
        return position;
    end
    return -1;
  endfunction

  function automatic logic [23:0] walk_field(logic [63:0] key, int start);
    logic [23:0] field = '0;
    for (int j = 0; j < 24; j++)
      if (start + j <= 63)
        field[23 - j] = key[63 - (start + j)];
    return field;
  endfunction

  function automatic logic [63:0] place_walk_field(logic [63:0] key, int start, logic [23:0] field);
    for (int j = 0; j < 24; j++)
      if (start + j <= 63)
        key[63 - (start + j)] = field[23 - j];
    return key;
  endfunction

  function automatic logic [3:0] walk_nibble(logic [23:0] field, int level);
    return field[23 - 4 * level -: 4];
  endfunction

  function automatic logic [31:0] result_word(logic [17:0] leaf, logic [7:0] key_context, bit hit,
                                              bit corrected, bit uncorrectable);
    return {3'b000, uncorrectable, corrected, hit, key_context, leaf};
  endfunction

  // deterministic random numbers, the same in every simulator

  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  function automatic bit contains(ref logic [31:0] words[$], input logic [31:0] word);
    foreach (words[i])
      if (words[i] == word)
        return 1'b1;
    return 1'b0;
  endfunction

  // one value of a node, range entry or boundary set, with the times of the transfer that set it

  typedef class history;

  class version;
    logic [63:0] value[MAX_RANGES];
    longint t_start;
    longint t_end;
    bit ended;
    history owner;

    // the transfer ended: keys taken from now on see this value
    function void settle(longint ended_at);
      t_end = ended_at;
      ended = 1'b1;
    endfunction

    // the transfer had no effect
    function void withdraw();
      owner.forget(this);
    endfunction
  endclass

  class history;
    version versions[$];

    function version add(longint t_start);
      version made = new();
      made.t_start = t_start;
      made.t_end = 0;
      made.ended = 1'b0;
      made.owner = this;
      versions.push_back(made);
      return made;
    endfunction

    function version latest();
      if (versions.size() == 0)
        return null;
      return versions[versions.size() - 1];
    endfunction

    // Values a key may see: the last one settled before it was taken, and every later one whose
    // transfer began before the result left. A version that never ended stays possible until a
    // later one settles.
    function void candidates(longint t_take, longint t_out, ref version found[$]);
      int base = -1;
      found.delete();
      for (int i = versions.size() - 1; i >= 0; i--) begin
        if (versions[i].ended && versions[i].t_end < t_take) begin
          base = i;
          break;
        end
      end
      if (base >= 0)
        found.push_back(versions[base]);
      for (int i = base + 1; i < versions.size(); i++)
        if (versions[i].t_start < t_out)
          found.push_back(versions[i]);
    endfunction

    function void forget(version unwanted);
      foreach (versions[i]) begin
        if (versions[i] == unwanted) begin
          versions.delete(i);
          return;
        end
      end
    endfunction
  endclass

  typedef struct {
    int level;
    int index;
    bit hit;
    logic [17:0] leaf;
    bit corrected;
    bit uncorrectable;
  } walk_state_t;

  // function of the block, with the history of every value that a key can read

  class lookup_model;
    int range_count;
    int steps;
    history nodes[BANKS][LEVELS][NODES];
    history ranges[MAX_RANGES];
    history active;
    int unwritten_reads;

    function new(int range_count);
      this.range_count = range_count;
      steps = $clog2(range_count);
      foreach (ranges[r])
        ranges[r] = new();
      active = new();
      unwritten_reads = 0;
    endfunction

    function bit node_written(int bank, int level, int index);
      return nodes[bank][level][index & 255] != null && nodes[bank][level][index & 255].versions.size() != 0;
    endfunction

    function version begin_node(int bank, int level, int index, logic [63:0] word, longint t_start);
      version made;
      if (nodes[bank][level][index] == null)
        nodes[bank][level][index] = new();
      made = nodes[bank][level][index].add(t_start);
      made.value[0] = word;
      return made;
    endfunction

    function logic [63:0] current_node(int bank, int level, int index);
      if (!node_written(bank, level, index))
        return '0;
      return nodes[bank][level][index & 255].latest().value[0];
    endfunction

    function version begin_range(int entry, logic [31:0] value, longint t_start);
      version made = ranges[entry].add(t_start);
      made.value[0] = {48'b0, value[15:0]};
      return made;
    endfunction

    function logic [15:0] current_range(int entry);
      version found = ranges[entry].latest();
      return found == null ? 16'h0 : found.value[0][15:0];
    endfunction

    function version begin_commit(logic [63:0] shadow[MAX_RANGES], longint t_start);
      version made = active.add(t_start);
      made.value = shadow;
      return made;
    endfunction

    function logic [63:0] current_boundary(int index);
      version found = active.latest();
      return found == null ? 64'h0 : found.value[index];
    endfunction

    // a core reset clears the range table and the boundaries at once
    function void core_reset(longint t);
      version made;
      foreach (ranges[r]) begin
        made = ranges[r].add(t);
        made.value[0] = '0;
        made.t_end = t;
        made.ended = 1'b1;
      end
      made = active.add(t);
      foreach (made.value[i])
        made.value[i] = '0;
      made.t_end = t;
      made.ended = 1'b1;
    endfunction

    function int search(logic [63:0] key, logic [63:0] boundaries[MAX_RANGES]);
      int compared [$];
      return search_path(key, boundaries, compared);
    endfunction

    // the same, listing the boundary compared at each step
    function int search_path(logic [63:0] key, logic [63:0] boundaries[MAX_RANGES], ref int compared[$]);
      int found = 0;
      compared.delete();
      for (int step = 1; step <= steps; step++) begin
        int index = found * (1 << (steps - step + 1)) + (1 << (steps - step)) - 1;
        compared.push_back(index);
        found = found * 2 + int'(key >= boundaries[index]);
      end
      return found;
    endfunction

    function int current_range_of(logic [63:0] key);
      version found = active.latest();
      logic [63:0] zeros[MAX_RANGES];
      foreach (zeros[i])
        zeros[i] = '0;
      return search(key, found == null ? zeros : found.value);
    endfunction

    // every result word that the specification allows for a key
    function void allowed_results(logic [71:0] key_data, longint t_take, longint t_out,
                                  ref logic [31:0] results[$]);
      version sets[$];
      version entries[$];
      version words[$];
      walk_state_t work[$];
      logic [63:0] key = key_data[63:0];
      logic [7:0] key_context = key_data[71:64];
      results.delete();
      active.candidates(t_take, t_out, sets);
      foreach (sets[s]) begin
        int found = search(key, sets[s].value);
        ranges[found].candidates(t_take, t_out, entries);
        foreach (entries[e]) begin
          logic [15:0] entry = entries[e].value[0][15:0];
          int bank = int'(entry[9:8]);
          logic [23:0] field = walk_field(key, int'(entry[15:10]));
          work.delete();
          work.push_back('{0, int'(entry[7:0]), 1'b0, 18'h0, 1'b0, 1'b0});
          while (work.size() != 0) begin
            walk_state_t state = work.pop_front();
            history node = nodes[bank][state.level][state.index];
            if (node == null || node.versions.size() == 0) begin
              unwritten_reads++;
              continue;
            end
            node.candidates(t_take, t_out, words);
            foreach (words[w]) begin
              walk_state_t next = state;
              logic [56:0] data;
              bit single_error;
              bit double_error;
              logic [3:0] nibble = walk_nibble(field, state.level);
              int position;
              secded_decode(words[w].value[0], data, single_error, double_error);
              next.corrected |= single_error;
              next.uncorrectable |= double_error;
              position = node_match(data[30:16], nibble);
              if (position >= 0) begin
                next.hit = 1'b1;
                next.leaf = data[56:39] + 18'(popcount16(16'(data[30:16] & ((15'd1 << position) - 15'd1))));
              end
              if (state.level == LEVELS - 1 || !data[nibble]) begin
                logic [31:0] word;
                if (next.uncorrectable)
                  word = result_word(18'h0, key_context, 1'b0, next.corrected, 1'b1);
                else
                  word = result_word(next.leaf, key_context, next.hit, next.corrected, 1'b0);
                if (!contains(results, word))
                  results.push_back(word);
              end else begin
                next.level = state.level + 1;
                next.index = int'(8'(data[38:31] + 8'(popcount16(data[15:0] & ((16'd1 << nibble) - 16'd1)))));
                work.push_back(next);
              end
            end
          end
        end
      end
    endfunction
  endclass

endpackage
