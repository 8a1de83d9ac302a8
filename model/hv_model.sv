// Reference model of hv_slicer

package hv_model_pkg;

  localparam int SLOTS = 16;
  localparam int CONTAINERS = 32;
  localparam int BANKS = 16;
  localparam int BANK_DEPTH = 128;
  localparam int PROFILES = 64;
  localparam int AGE_LIMIT = 256;
  localparam int COUNTERS = 6;

  // Counter numbers
  localparam int HEADER_COUNT = 0;
  localparam int DRAIN_COUNT = 1;
  localparam int FULL_DROP_COUNT = 2;
  localparam int AGE_DROP_COUNT = 3;
  localparam int FLUSH_DROP_COUNT = 4;
  localparam int PAIR_DROP_COUNT = 5;

  // Register addresses
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_SWAP = 12'h00C;
  localparam bit [11:0] ADDR_CLEAR = 12'h010;
  localparam bit [11:0] ADDR_COUNTER = 12'h020;
  localparam bit [11:0] ADDR_PROFILE = 12'h800;

  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

  localparam bit [15:0] ID_MAGIC = 16'h4856;
  localparam bit [7:0] ID_VERSION = 8'h01;

  typedef enum int {
    REG_ID, REG_CTRL, REG_STATUS, REG_SWAP, REG_CLEAR, REG_COUNTER, REG_PROFILE, REG_UNMAPPED
  } reg_kind_e;

  // Slot kinds in the slot header
  localparam bit [1:0] KIND_EMPTY = 2'd0;
  localparam bit [1:0] KIND_LIVE = 2'd1;
  localparam bit [1:0] KIND_DRAINED = 2'd2;

  typedef struct packed {
    bit [15:0] seq;
    bit [4:0]  index;
    bit        parity;
    bit [31:0] data;
  } entry_t;

  typedef bit [31:0] profile_t [5];

  // Outcome of a write, decided when both halves are accepted
  typedef struct {
    reg_kind_e kind;
    bit [1:0]  resp;
    int        profile;
    int        word;
    bit [31:0] stored;
    bit        ctrl_write;
    bit        enable;
    bit        swap;
    bit [5:0]  clear;
    bit        status_clear;
  } write_outcome_t;

  // Outcome of a read; a counter read is judged against the counter history
  typedef struct {
    reg_kind_e kind;
    bit [1:0]  resp;
    bit [31:0] data;
    bit [31:0] care;
    int        counter;
    int        profile;
    int        word;
  } read_outcome_t;

  class hv_model;

    int reach = 32;

    // Tables, by physical table number
    bit [31:0] table_word [2][PROFILES][5];
    bit        table_known [2][PROFILES][5];
    bit [31:0] table_other [2][PROFILES][5];
    bit        table_either [2][PROFILES][5];

    // Configuration state
    bit enable;
    bit active;
    bit status_reset_seen;
    bit status_reset_maybe;

    // Side-band banks
    entry_t bank [BANKS][$];

    function new();
      for (int t = 0; t < 2; t++) begin
        for (int p = 0; p < PROFILES; p++) begin
          for (int w = 0; w < 5; w++) begin
            table_word[t][p][w] = '0;
            table_known[t][p][w] = 1'b0;
            table_other[t][p][w] = '0;
            table_either[t][p][w] = 1'b0;
          end
        end
      end
      enable = 1'b0;
      active = 1'b0;
      status_reset_seen = 1'b0;
      status_reset_maybe = 1'b0;
    endfunction

    // Reach of slot s
    function bit in_reach(int slot, int container);
      return ((container - 2 * slot + 64) % 32) < reach;
    endfunction

    // Slot fields of a profile
    function bit slot_live(profile_t words, int slot);
      return words[slot / 4][8 * (slot % 4) + 5];
    endfunction

    function bit [4:0] slot_index(profile_t words, int slot);
      return words[slot / 4][8 * (slot % 4) +: 5];
    endfunction

    // Profile words as stored, with the reserved bits cleared
    function bit [31:0] stored_form(int word, bit [31:0] value);
      if (word < 4) return value & 32'h3F3F3F3F;
      return value;
    endfunction

    // Pair check of a deferral mask
    function bit has_pair(bit [31:0] mask);
      return (mask[15:0] & mask[31:16]) != 16'h0;
    endfunction

    // Register decode
    function reg_kind_e decode(bit [11:0] addr, output int index, output int word);
      bit [11:0] a;
      a = {addr[11:2], 2'b00};
      index = 0;
      word = 0;
      if (a[11]) begin
        index = a[10:5];
        word = a[4:2];
        if (word < 5) return REG_PROFILE;
        return REG_UNMAPPED;
      end
      case (a)
        ADDR_ID: return REG_ID;
        ADDR_CTRL: return REG_CTRL;
        ADDR_STATUS: return REG_STATUS;
        ADDR_SWAP: return REG_SWAP;
        ADDR_CLEAR: return REG_CLEAR;
        default: begin
          if (a >= ADDR_COUNTER && a < ADDR_COUNTER + 4 * COUNTERS) begin
            index = (a - ADDR_COUNTER) / 4;
            return REG_COUNTER;
          end
          return REG_UNMAPPED;
        end
      endcase
    endfunction

    // Byte merge
    function bit [31:0] merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strb);
      bit [31:0] result;
      for (int j = 0; j < 4; j++) begin
        result[8 * j +: 8] = strb[j] ? data[8 * j +: 8] : old_value[8 * j +: 8];
      end
      return result;
    endfunction

    // Outcome of a write at the moment it is performed
    function write_outcome_t write_outcome(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
      write_outcome_t out;
      int index;
      int word;
      out.kind = decode(addr, index, word);
      out.resp = OKAY;
      out.profile = index;
      out.word = word;
      out.stored = '0;
      out.ctrl_write = 1'b0;
      out.enable = enable;
      out.swap = 1'b0;
      out.clear = '0;
      out.status_clear = 1'b0;
      case (out.kind)
        REG_ID, REG_COUNTER, REG_UNMAPPED: out.resp = SLVERR;
        REG_CTRL: begin
          if (strb[0]) begin
            out.ctrl_write = 1'b1;
            out.enable = data[0];
          end
        end
        REG_STATUS: out.status_clear = strb[1] && data[8];
        REG_SWAP: out.swap = strb[0] && data[0];
        REG_CLEAR: out.clear = strb[0] ? data[5:0] : 6'h0;
        REG_PROFILE: begin
          bit shadow;
          bit [31:0] merged;
          shadow = !active;
          merged = merge(table_word[shadow][index][word], data, strb);
          if (word < 4) begin
            for (int j = 0; j < 4; j++) begin
              if (strb[j] && data[8 * j + 5] && !in_reach(4 * word + j, data[8 * j +: 5])) begin
                out.resp = SLVERR;
              end
            end
          end else if (has_pair(merged)) begin
            out.resp = SLVERR;
          end
          out.stored = stored_form(word, merged);
        end
        default: ;
      endcase
      return out;
    endfunction

    // True where a write merges with bytes that were never written
    function bit write_needs_unknown(bit [11:0] addr, bit [3:0] strb);
      int index;
      int word;
      if (decode(addr, index, word) != REG_PROFILE) return 1'b0;
      if (strb == 4'hF || strb == 4'h0) return 1'b0;
      return !table_known[!active][index][word] || table_either[!active][index][word];
    endfunction

    // Store the effect of a profile write
    function void apply_profile(bit shadow, int profile, int word, bit [31:0] value);
      table_word[shadow][profile][word] = value;
      table_known[shadow][profile][word] = 1'b1;
      table_either[shadow][profile][word] = 1'b0;
    endfunction

    // A write cut off by the configuration reset is stored whole or not at all
    function void apply_profile_maybe(bit shadow, int profile, int word, bit [31:0] value);
      if (table_known[shadow][profile][word] && table_word[shadow][profile][word] == value) return;
      table_other[shadow][profile][word] = value;
      table_either[shadow][profile][word] = 1'b1;
    endfunction

    // Outcome of a read at the moment it is performed
    function read_outcome_t read_outcome(bit [11:0] addr);
      read_outcome_t out;
      int index;
      int word;
      out.kind = decode(addr, index, word);
      out.resp = OKAY;
      out.data = '0;
      out.care = 32'hFFFFFFFF;
      out.counter = -1;
      out.profile = index;
      out.word = word;
      case (out.kind)
        REG_ID: out.data = {ID_MAGIC, ID_VERSION, 8'(reach)};
        REG_CTRL: out.data = {31'h0, enable};
        REG_STATUS: begin
          out.data = {23'h0, status_reset_seen, 7'h0, active};
          if (status_reset_maybe) out.care[8] = 1'b0;
        end
        REG_SWAP, REG_CLEAR: out.data = '0;
        REG_COUNTER: out.counter = index;
        REG_PROFILE: begin
          bit shadow;
          shadow = !active;
          out.data = table_word[shadow][index][word];
          if (!table_known[shadow][index][word] || table_either[shadow][index][word]) out.care = '0;
        end
        default: out.resp = SLVERR;
      endcase
      return out;
    endfunction

    // Judge a profile read whose stored value was not known exactly
    function bit learn_profile(int profile, int word, bit [31:0] value, output string why);
      bit shadow;
      shadow = !active;
      why = "";
      if (table_either[shadow][profile][word]) begin
        bit [31:0] expect_old;
        bit [31:0] expect_new;
        expect_old = table_word[shadow][profile][word];
        expect_new = table_other[shadow][profile][word];
        if ((table_known[shadow][profile][word] && value == expect_old) || value == expect_new) begin
          apply_profile(shadow, profile, word, value);
          return 1'b1;
        end
        why = $sformatf("neither the old value %08h nor the written value %08h", expect_old, expect_new);
        return 1'b0;
      end
      if (!table_known[shadow][profile][word]) begin
        if (word < 4 && (value & 32'hC0C0C0C0) != 0) begin
          why = "reserved bits are not zero";
          return 1'b0;
        end
        apply_profile(shadow, profile, word, value);
      end
      return 1'b1;
    endfunction

    // Profile of a table as five words
    function void profile_words(bit table_number, int profile, output profile_t words);
      for (int w = 0; w < 5; w++) words[w] = table_word[table_number][profile][w];
    endfunction

    function bit profile_known(bit table_number, int profile);
      for (int w = 0; w < 5; w++) begin
        if (!table_known[table_number][profile][w] || table_either[table_number][profile][w]) return 1'b0;
      end
      return 1'b1;
    endfunction

    // One accepted header: the flit and the events it causes
    function void process(bit [31:0] meta, bit [1023:0] data, bit table_number, profile_t words,
                          output bit [799:0] flit, output int unsigned events [COUNTERS]);
      bit [15:0] seq;
      bit [31:0] defer;
      seq = meta[31:16];
      defer = words[4];
      flit = '0;
      for (int k = 0; k < COUNTERS; k++) events[k] = 0;
      events[HEADER_COUNT] = 1;

      // Live slots
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_live(words, s)) begin
          bit [4:0] c;
          bit [31:0] value;
          c = slot_index(words, s);
          value = data[32 * c +: 32];
          flit[32 * s +: 32] = value;
          flit[512 + 16 * s +: 16] = {8'h00, ^value, c, KIND_LIVE};
        end
      end

      // Age test, drain and deferral in each bank
      for (int b = 0; b < BANKS; b++) begin
        int held;
        bit defer_low;
        bit defer_high;
        held = bank[b].size();
        if (held > 0) begin
          entry_t head;
          bit [15:0] age;
          head = bank[b][0];
          age = seq - head.seq;
          if (age >= AGE_LIMIT) begin
            void'(bank[b].pop_front());
            events[AGE_DROP_COUNT]++;
          end else if (!slot_live(words, b)) begin
            void'(bank[b].pop_front());
            flit[32 * b +: 32] = head.data;
            flit[512 + 16 * b +: 16] = {age[7:0], head.parity, head.index, KIND_DRAINED};
            events[DRAIN_COUNT]++;
          end
        end

        defer_low = defer[b];
        defer_high = defer[b + 16];
        if (defer_low && defer_high) events[PAIR_DROP_COUNT]++;
        if (defer_low || defer_high) begin
          entry_t entry;
          int c;
          c = defer_low ? b : b + 16;
          entry.seq = seq;
          entry.index = 5'(c);
          entry.data = data[32 * c +: 32];
          entry.parity = ^entry.data;
          if (held < BANK_DEPTH) bank[b].push_back(entry);
          else events[FULL_DROP_COUNT]++;
        end
      end

      // Flit header
      flit[799:768] = {seq, meta[15:7], table_number, meta[5:0]};
    endfunction

    // Flush of every bank; returns the number of entries removed
    function int unsigned flush();
      int unsigned removed;
      removed = 0;
      for (int b = 0; b < BANKS; b++) begin
        removed += bank[b].size();
        bank[b].delete();
      end
      return removed;
    endfunction

    // Core reset: banks emptied without counting
    function void clear_banks();
      for (int b = 0; b < BANKS; b++) bank[b].delete();
    endfunction

  endclass

  // Event history of the six counters, indexed by the edge at which the header was accepted.
  // Each counter has epochs, opened by a reset or a clear: a read captured in an epoch returns
  // the events between a base edge w and the capture edge x, each known to lie in a window.
  class hv_counter_history;

    int unsigned running [COUNTERS];
    int unsigned cumulative [];
    int max_edges;

    // Epochs as parallel lists
    int epoch_counter [$];
    int epoch_x_low [$];
    int epoch_x_high [$];
    int epoch_w_low [$];
    int epoch_w_high [$];
    bit epoch_unknown [$];

    int zero_low [$];
    int zero_high [$];

    // Counters may be updated up to this many edges after the header was accepted
    localparam int LAG = 7;
    localparam int FOREVER = 32'h7FFFFFFF;

    function new(int edges);
      max_edges = edges;
      for (int k = 0; k < COUNTERS; k++) running[k] = 0;
      cumulative = new[COUNTERS * edges];
    endfunction

    // Record the events of one edge
    function void add(int k, int unsigned count);
      running[k] += count;
    endfunction

    function void close_edge(int edge_number);
      for (int k = 0; k < COUNTERS; k++) cumulative[k * max_edges + edge_number] = running[k];
    endfunction

    function int unsigned at(int k, int edge_number);
      if (edge_number < 0) return 0;
      return cumulative[k * max_edges + edge_number];
    endfunction

    function int last_epoch(int k);
      for (int i = epoch_counter.size() - 1; i >= 0; i--) if (epoch_counter[i] == k) return i;
      return -1;
    endfunction

    function void push_epoch(int k, int x_low, int w_low, int w_high, bit unknown);
      epoch_counter.push_back(k);
      epoch_x_low.push_back(x_low);
      epoch_x_high.push_back(FOREVER);
      epoch_w_low.push_back(w_low);
      epoch_w_high.push_back(w_high);
      epoch_unknown.push_back(unknown);
    endfunction

    // Counters start from zero after a core reset at edge r
    function void core_reset(int r, int reset_end);
      for (int k = 0; k < COUNTERS; k++) begin
        int i;
        i = last_epoch(k);
        if (i >= 0) epoch_x_high[i] = r + 2;
        push_epoch(k, r, r, r, 1'b0);
      end
      zero_low.push_back(r);
      zero_high.push_back(reset_end + 2 * LAG);
    endfunction

    // A clear accepted at edge a; its window closes when the response is seen
    function void clear_start(int k, int a);
      int i;
      i = last_epoch(k);
      if (i >= 0) epoch_x_high[i] = FOREVER - 1;
      push_epoch(k, a - LAG, a - LAG, FOREVER, 1'b0);
    endfunction

    function void clear_end(int k, int response_edge);
      int i;
      i = last_epoch(k);
      epoch_w_high[i] = response_edge;
      for (int j = i - 1; j >= 0; j--) begin
        if (epoch_counter[j] == k && epoch_x_high[j] > response_edge) epoch_x_high[j] = response_edge;
      end
    endfunction

    // A clear cut off by the configuration reset may or may not have happened
    function void clear_lost(int k);
      int i;
      i = last_epoch(k);
      epoch_unknown[i] = 1'b1;
    endfunction

    // Check a read captured at one edge in [capture_low, capture_high]
    function bit check(int k, int capture_low, int capture_high, int unsigned value, output string why);
      int x_low;
      int x_high;
      int unsigned nearest;
      bit any;
      x_low = capture_low - LAG;
      if (x_low < 0) x_low = 0;
      x_high = capture_high;
      any = 1'b0;
      nearest = 0;
      why = "";
      foreach (zero_low[i]) begin
        if (capture_high >= zero_low[i] && capture_low <= zero_high[i] && value == 0) return 1'b1;
      end
      for (int i = 0; i < epoch_counter.size(); i++) begin
        int top;
        if (epoch_counter[i] != k) continue;
        if (epoch_unknown[i]) begin
          if (epoch_x_high[i] >= capture_low) return 1'b1;
          continue;
        end
        top = (x_high < epoch_x_high[i]) ? x_high : epoch_x_high[i];
        for (int x = (epoch_x_low[i] > x_low ? epoch_x_low[i] : x_low); x <= top; x++) begin
          int w_top;
          w_top = epoch_w_high[i] < x ? epoch_w_high[i] : x;
          for (int w = epoch_w_low[i]; w <= w_top; w++) begin
            int unsigned candidate;
            candidate = at(k, x) - at(k, w);
            if (candidate == value) return 1'b1;
            if (!any) nearest = candidate;
            any = 1'b1;
          end
        end
      end
      why = any ? $sformatf("expected %0d", nearest) : "no expected value";
      return 1'b0;
    endfunction

  endclass

endpackage
