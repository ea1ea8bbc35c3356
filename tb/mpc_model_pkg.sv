// =============================================================================
// mpc_model_pkg.sv: transaction-level reference model of the cache
// =============================================================================

package mpc_model_pkg;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int          WINDOW         = 8160;
  localparam int          HIT_LATENCY    = 7;
  localparam int          RESET_RISE     = 4;
  localparam logic [31:0] ID_VALUE       = 32'h4D50_4301;
  localparam logic [31:0] IDCODE_VALUE   = 32'h14D5_0001;
  localparam int          MACROS         = 67;

  localparam logic [7:0]  REG_ID         = 8'h00;
  localparam logic [7:0]  REG_WATERMARK  = 8'h04;
  localparam logic [7:0]  REG_STATUS     = 8'h08;
  localparam logic [7:0]  REG_BASE_LO    = 8'h0C;
  localparam logic [7:0]  REG_BASE_HI    = 8'h10;
  localparam logic [7:0]  REG_MBIST      = 8'h14;
  localparam logic [7:0]  REG_FAIL0      = 8'h18;
  localparam logic [7:0]  REG_FAIL1      = 8'h1C;
  localparam logic [7:0]  REG_FAIL2      = 8'h20;

  localparam int          ST_LOADED      = 0;
  localparam int          ST_NOTICE      = 1;
  localparam int          ST_FILL        = 2;
  localparam int          ST_DONE        = 3;

  // ===========================================================================
  // Transaction records
  // ===========================================================================

  typedef logic [63:0] word_t;
  typedef logic [28:0] page_t;

  typedef struct {
    page_t       page;
    int          entry;
    logic [15:0] segment;
    longint      accepted;
    bit          behind_w;
    longint      behind_edge;
  } update_t;

  typedef struct {
    word_t base [8];
    bit    filled;
    int    version;
    bit    flush_open;
  } page_state_t;

  typedef struct {
    int      id;
    page_t   page;
    int      entry;
    word_t   expect_old;
    word_t   expect_new;
    bit      either;
    longint  accepted;
  } lookup_t;

  typedef struct {
    bit    valid;
    page_t page;
    bit    dirty;
    int    rrpv;
  } way_t;

  typedef struct {
    bit    hit;
    bit    blocked;
    bit    evicts;
    page_t evicted;
    bit    flushes;
  } outcome_t;

  // ===========================================================================
  // Address helpers
  // ===========================================================================

  function automatic page_t page_of(logic [31:0] lba);
    return lba[31:3];
  endfunction

  function automatic int bank_of(page_t page);
    return int'(page[1:0]);
  endfunction

  function automatic int set_of(page_t page);
    return int'(page[6:2]);
  endfunction

  function automatic logic [31:0] lba_of(page_t page, int entry);
    return {page, 3'(entry)};
  endfunction

  function automatic page_t make_page(int bank, int set, int tag);
    return {22'(tag), 5'(set), 2'(bank)};
  endfunction

  function automatic longint key_of(page_t page, int entry);
    return (longint'(page) << 3) | longint'(entry);
  endfunction

  // ===========================================================================
  // Serial segment arithmetic
  // ===========================================================================

  function automatic int distance(logic [15:0] segment, logic [15:0] base);
    logic [15:0] d;
    d = segment - base;
    return int'(d);
  endfunction

  // at or before base, within half the number space
  function automatic bit at_or_before(logic [15:0] segment, logic [15:0] base);
    int d;
    d = distance(segment, base);
    return (d == 0) || (d >= 32768);
  endfunction

  // ===========================================================================
  // Map contents before any flush
  // ===========================================================================

  // Every bit below the marker nibble takes both values across pages, so
  // that each bit of the fill and flush data paths is exercised.
  function automatic word_t map_initial(page_t page, int entry);
    logic [63:0] mix;
    mix = {32'd0, page, 3'(entry)} * 64'h9E37_79B9_7F4A_7C15;
    mix = (mix ^ (mix >> 31)) * 64'hBF58_476D_1CE4_E5B9;
    mix = mix ^ (mix >> 29);
    return {4'hA, mix[59:0]};
  endfunction

  // ===========================================================================
  // Reference model, shared by every partner of the bench
  // ===========================================================================

  // Static methods of a class are compiled once instead of at every call, which
  // keeps the simulator build small.
  class model;

    // =========================================================================
    // Run state and reporting
    // =========================================================================

    static longint          edge_now   = 0;
    static int              failures   = 0;
    static int              fail_limit = 20;
    static bit              trace      = 1'b0;

    static function string stamp();
      return $sformatf("%0.3f ns edge %0d", $realtime, edge_now);
    endfunction

    static function void fail(string message);
      failures++;
      $display("BENCH FAIL %s: %s", stamp(), message);
      if (failures >= fail_limit) begin
        $display("BENCH FAIL %s: stopping after %0d failures", stamp(), failures);
        $finish;
      end
    endfunction

    static function void note(string message);
      if (trace) begin
        $display("note %s: %s", stamp(), message);
      end
    endfunction

    // =========================================================================
    // Random numbers
    // =========================================================================

    // Own generator, so that a seed gives the same run on every simulator.
    static longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

    static function void seed(int value);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(value) * 64'hBF58_476D_1CE4_E5B9);
      if (random_state == 0) begin
        random_state = 1;
      end
    endfunction

    static function logic [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    static function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    static function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    // =========================================================================
    // Map memory behind the fill port
    // =========================================================================

    static word_t map_copy [longint];

    static function word_t map_value(page_t page, int entry);
      longint key;
      key = key_of(page, entry);
      if (map_copy.exists(key)) begin
        return map_copy[key];
      end
      return map_initial(page, entry);
    endfunction

    // =========================================================================
    // Entry contents and update records
    // =========================================================================

    static word_t   entry_value [longint];
    static update_t update_of   [word_t];
    static word_t   waiting_on  [int][$];
    static int      update_serial = 0;

    static function word_t current(page_t page, int entry);
      longint key;
      key = key_of(page, entry);
      if (entry_value.exists(key)) begin
        return entry_value[key];
      end
      return map_value(page, entry);
    endfunction

    // unique update values, never equal to a map value
    static function word_t fresh_value();
      update_serial++;
      return {4'h5, 28'(update_serial), random32()};
    endfunction

    // =========================================================================
    // Page history since the last flushed copy
    // =========================================================================

    static page_state_t page_state [page_t];
    static word_t       page_changes [page_t][$];
    static bit          touched [page_t];

    static function void page_open(page_t page);
      page_state_t state;
      if (page_state.exists(page)) begin
        return;
      end
      for (int e = 0; e < 8; e++) begin
        state.base[e] = current(page, e);
      end
      state.filled     = 1'b0;
      state.version    = 0;
      state.flush_open = 1'b0;
      page_state[page] = state;
    endfunction

    // =========================================================================
    // Durability: what the design may know, and the back end
    // =========================================================================

    static logic [15:0] design_w        = 16'd0;
    static bit          design_bits [int];
    static bit          w_loaded        = 1'b0;
    static bit          w_register_zero = 1'b1;
    static logic [15:0] w_floor         = 16'd0;

    // W before the last load, which a read accepted before the load edge can return
    static bit          w_old_loaded    = 1'b0;
    static bit          w_old_zero      = 1'b1;
    static logic [15:0] w_old_floor     = 16'd0;
    static logic [15:0] w_old_top       = 16'd0;
    static longint      w_load_edge     = 0;

    // update_ready and durable_ready are sampled high from the edge after this one
    static longint      ready_open_edge = -1;

    static function void mark_behind(logic [15:0] segment);
      int s;
      s = int'(segment);
      if (waiting_on.exists(s)) begin
        word_t values [$];
        values = waiting_on[s];
        foreach (values[i]) begin
          if (update_of.exists(values[i])) begin
            update_of[values[i]].behind_w    = 1'b1;
            update_of[values[i]].behind_edge = edge_now;
          end
        end
        waiting_on.delete(s);
      end
    endfunction

    static function void advance_w();
      logic [15:0] next;
      next = design_w + 16'd1;
      while (design_bits.exists(int'(next))) begin
        design_bits.delete(int'(next));
        design_w = next;
        mark_behind(design_w);
        next = design_w + 16'd1;
      end
    endfunction

    // taken: the cfg_clk edge at which the B response of the load is first seen
    static function void load_w(logic [15:0] value, longint taken);
      int ahead [$];
      foreach (waiting_on[s]) begin
        if (at_or_before(16'(s), value)) begin
          ahead.push_back(s);
        end
      end
      foreach (ahead[i]) begin
        mark_behind(16'(ahead[i]));
      end
      w_old_loaded  = w_loaded;
      w_old_zero    = w_register_zero;
      w_old_floor   = w_floor;
      w_old_top     = design_w;
      w_load_edge   = taken;
      design_w = value;
      w_floor  = value;
      w_register_zero = 1'b0;
      design_bits.delete();
      w_loaded = 1'b1;
      note($sformatf("W loaded with %0d", value));
    endfunction

    // returns 1 when the notice must set STATUS.notice_error
    static function bit notice(logic [15:0] segment);
      int d;
      d = distance(segment, design_w);
      if (d < 1 || d > WINDOW) begin
        note($sformatf("notice %0d outside the window after W %0d", segment, design_w));
        return 1'b1;
      end
      design_bits[int'(segment)] = 1'b1;
      advance_w();
      return 1'b0;
    endfunction

    // =========================================================================
    // Lookup scoreboard
    // =========================================================================

    static lookup_t pending [$];
    static int      lookups_accepted = 0;
    static int      updates_accepted = 0;
    static int      responses        = 0;

    static function void lookup_accepted(int id, logic [31:0] lba, bit same_edge_update,
                                            logic [31:0] update_lba, word_t update_value);
      lookup_t item;
      item.id         = id;
      item.page       = page_of(lba);
      item.entry      = int'(lba[2:0]);
      item.expect_old = current(item.page, item.entry);
      item.expect_new = item.expect_old;
      item.either     = 1'b0;
      if (same_edge_update && update_lba == lba) begin
        item.expect_new = update_value;
        item.either     = 1'b1;
      end
      item.accepted   = edge_now;
      touched[item.page] = 1'b1;
      page_open(item.page);
      pending.push_back(item);
      lookups_accepted++;
    endfunction

    static function void update_accepted(logic [31:0] lba, word_t value, logic [15:0] segment);
      update_t record;
      page_t   page;
      page = page_of(lba);
      touched[page] = 1'b1;
      page_open(page);
      record.page     = page;
      record.entry    = int'(lba[2:0]);
      record.segment  = segment;
      record.accepted = edge_now;
      record.behind_w    = at_or_before(segment, design_w);
      record.behind_edge = edge_now;
      if (update_of.exists(value)) begin
        fail($sformatf("bench reused update value %h", value));
      end
      update_of[value] = record;
      if (!record.behind_w) begin
        waiting_on[int'(segment)].push_back(value);
      end
      entry_value[key_of(page, record.entry)] = value;
      page_changes[page].push_back(value);
      updates_accepted++;
    endfunction

    static function string lookup_text(lookup_t item);
      string text;
      text = $sformatf("lookup id %0d lba %h (page %h entry %0d) accepted at edge %0d, expected %h",
                       item.id, lba_of(item.page, item.entry), item.page, item.entry,
                       item.accepted, item.expect_old);
      if (item.either) begin
        text = {text, $sformatf(" or %h", item.expect_new)};
      end
      return text;
    endfunction

    static function bit older_of_page(int index);
      for (int i = 0; i < index; i++) begin
        if (pending[i].page == pending[index].page) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // returns the latency, or -1 after a failure
    static function int response(int id, word_t value);
      int first;
      first = -1;
      for (int i = 0; i < pending.size(); i++) begin
        if (pending[i].id != id) begin
          continue;
        end
        if (first < 0) begin
          first = i;
        end
        if (older_of_page(i)) begin
          continue;
        end
        if (value == pending[i].expect_old || (pending[i].either && value == pending[i].expect_new)) begin
          int latency;
          latency = int'(edge_now - pending[i].accepted);
          if (latency < HIT_LATENCY) begin
            fail($sformatf("response after %0d edges, earlier than %0d: %s",
                           latency, HIT_LATENCY, lookup_text(pending[i])));
          end
          pending.delete(i);
          responses++;
          return latency;
        end
      end
      if (first < 0) begin
        fail($sformatf("response id %0d entry %h without an outstanding lookup of that id", id, value));
      end else begin
        fail($sformatf("response id %0d entry %h matches no lookup that may answer now; oldest of that id: %s",
                       id, value, lookup_text(pending[first])));
      end
      return -1;
    endfunction

    static function int outstanding_of(int id);
      int count;
      count = 0;
      foreach (pending[i]) begin
        if (pending[i].id == id) begin
          count++;
        end
      end
      return count;
    endfunction

    // =========================================================================
    // Fill bookkeeping
    // =========================================================================

    static logic [39:0] base_now = 40'd0;
    static logic [39:0] base_also [$];
    static int          fills    = 0;
    static int          fills_of_page [page_t];

    static function bit decode_address(logic [39:0] address, int bank, output page_t page);
      logic [39:0] offset;
      logic [39:0] bases [$];
      bases = base_also;
      bases.push_front(base_now);
      foreach (bases[i]) begin
        offset = address - bases[i];
        if (offset[5:0] == 6'd0 && offset[39:35] == 5'd0) begin
          page = offset[34:6];
          if (touched.exists(page) && bank_of(page) == bank) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    static function void fill_issued(page_t page);
      page_open(page);
      if (page_state[page].flush_open) begin
        fail($sformatf("fill of page %h while its flush is sent but not completed", page));
      end
      page_state[page].filled = 1'b1;
      fills++;
      if (fills_of_page.exists(page)) begin
        fills_of_page[page]++;
      end else begin
        fills_of_page[page] = 1;
      end
    endfunction

    // =========================================================================
    // Flush checks
    // =========================================================================

    static int flushes = 0;
    static int flushes_of_page [page_t];

    static function void flush_header(page_t page);
      page_open(page);
      if (page_state[page].flush_open) begin
        fail($sformatf("second flush of page %h while one is outstanding", page));
      end
      page_state[page].flush_open = 1'b1;
    endfunction

    // header: edge of the header beat; W must have passed every segment before it
    static function void flush_packet(page_t page, int version, word_t data [8], longint header);
      word_t state [8];
      int    match;
      int    count;
      string text;
      page_open(page);
      flushes++;
      if (flushes_of_page.exists(page)) begin
        flushes_of_page[page]++;
      end else begin
        flushes_of_page[page] = 1;
      end

      // snapshot of the page at one point of its update sequence
      state = page_state[page].base;
      match = -1;
      if (state == data) begin
        match = 0;
      end
      count = page_changes[page].size();
      for (int k = 0; k < count && match < 0; k++) begin
        word_t value;
        value = page_changes[page][k];
        state[update_of[value].entry] = value;
        if (state == data) begin
          match = k + 1;
        end
      end
      if (match < 0) begin
        text = $sformatf("flush of page %h carries a copy that the page never held:", page);
        for (int e = 0; e < 8; e++) begin
          text = {text, $sformatf(" [%0d] %h (now %h)", e, data[e], current(page, e))};
        end
        fail(text);
        return;
      end
      if (match == 0) begin
        fail($sformatf("flush of page %h carries no update since its last flushed copy (clean page flushed)", page));
      end

      // every referenced segment at or before W when the header left
      for (int e = 0; e < 8; e++) begin
        if (update_of.exists(data[e]) &&
            (!update_of[data[e]].behind_w || update_of[data[e]].behind_edge >= header)) begin
          fail($sformatf("flush of page %h (header at edge %0d) entry %0d value %h references segment %0d, not at or before W (%0d after the notices so far)",
                         page, header, e, data[e], update_of[data[e]].segment, design_w));
        end
      end

      // version counts the updates applied since the install
      begin
        int expected;
        expected = (page_state[page].filled ? 0 : page_state[page].version) + match;
        if ((expected % 256) != version) begin
          fail($sformatf("flush of page %h has version %0d, expected %0d", page, version, expected % 256));
        end
        page_state[page].version = expected % 256;
        page_state[page].filled  = 1'b0;
      end

      // later flushes start from this copy
      page_state[page].base = data;
      for (int k = 0; k < match; k++) begin
        void'(page_changes[page].pop_front());
      end
    endfunction

    static function void flush_completed(page_t page, word_t data [8]);
      for (int e = 0; e < 8; e++) begin
        map_copy[key_of(page, e)] = data[e];
      end
      if (page_state.exists(page)) begin
        page_state[page].flush_open = 1'b0;
      end
    endfunction

    // =========================================================================
    // Register model
    // =========================================================================

    static bit          status_set [4]    = '{default: 1'b0};
    static longint      status_settle [4] = '{default: 0};
    static logic [39:0] base_register     = 40'd0;
    static int          mbist_phase       = 0;
    static logic [66:0] mbist_expected    = '0;
    static longint      mbist_settle      = 0;

    static function void status_event(int bit_index, longint settle);
      status_set[bit_index] = 1'b1;
      if (status_settle[bit_index] < edge_now + settle) begin
        status_settle[bit_index] = edge_now + settle;
      end
    endfunction

    static function void status_cleared(logic [3:0] mask);
      for (int b = 1; b < 4; b++) begin
        if (mask[b]) begin
          status_set[b] = 1'b0;
          if (status_settle[b] < edge_now + 8) begin
            status_settle[b] = edge_now + 8;
          end
        end
      end
    endfunction

    static function void register_written(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] old;
      logic [31:0] merged;
      case ({address[7:2], 2'b00})
        REG_BASE_LO: old = {base_register[31:6], 6'd0};
        REG_BASE_HI: old = {24'd0, base_register[39:32]};
        default:     old = 32'd0;
      endcase
      for (int i = 0; i < 4; i++) begin
        merged[i*8 +: 8] = strobe[i] ? data[i*8 +: 8] : old[i*8 +: 8];
      end
      case ({address[7:2], 2'b00})
        REG_BASE_LO: base_register[31:6]  = merged[31:6];
        REG_BASE_HI: base_register[39:32] = merged[7:0];
        REG_STATUS:  status_cleared(merged[3:0]);
        default: ;
      endcase
    endfunction

    static function bit mapped(logic [7:0] address);
      return address[7:2] <= 6'd8;
    endfunction

    static function logic [1:0] expected_response(logic [7:0] address);
      return mapped(address) ? 2'b00 : 2'b10;
    endfunction

    static function bit old_w_read(logic [15:0] value);
      if (!w_old_loaded) begin
        return !w_old_zero || value == 16'd0;
      end
      return distance(value, w_old_floor) <= distance(w_old_top, w_old_floor);
    endfunction

    static function void check_w_read(logic [15:0] value, longint issued);
      // a read accepted before the load edge may still see the old W
      if (w_loaded && issued < w_load_edge && old_w_read(value)) begin
        return;
      end
      if (!w_loaded) begin
        if (w_register_zero && value != 16'd0) begin
          fail($sformatf("WATERMARK reads %0d after a core reset, expected 0", value));
        end
        return;
      end
      if (distance(value, w_floor) > distance(design_w, w_floor)) begin
        fail($sformatf("WATERMARK reads %0d, outside %0d (last seen) to %0d (after every accepted notice)",
                       value, w_floor, design_w));
      end else begin
        w_floor = value;
      end
    endfunction

    // issued: edge of the AR transfer
    static function void check_read(logic [7:0] address, longint issued, logic [31:0] data, logic [1:0] resp);
      string where;
      where = $sformatf("register read of 0x%02h issued at edge %0d", address, issued);
      if (resp != expected_response(address)) begin
        fail($sformatf("%s: RRESP %0d, expected %0d", where, resp, expected_response(address)));
      end
      case ({address[7:2], 2'b00})
        REG_ID: begin
          if (data != ID_VALUE) fail($sformatf("%s: ID %h, expected %h", where, data, ID_VALUE));
        end
        REG_WATERMARK: begin
          if (data[31:16] != 16'd0) fail($sformatf("%s: reserved bits %h", where, data));
          check_w_read(data[15:0], issued);
        end
        REG_STATUS: begin
          if (data[31:4] != 28'd0) fail($sformatf("%s: reserved bits %h", where, data));
          if (data[ST_LOADED] != w_loaded && issued > status_settle[ST_LOADED]) begin
            fail($sformatf("%s: wmark_loaded %0d, expected %0d", where, data[ST_LOADED], w_loaded));
          end
          for (int b = 1; b < 4; b++) begin
            if (issued > status_settle[b] && data[b] != status_set[b]) begin
              fail($sformatf("%s: STATUS bit %0d reads %0d, expected %0d", where, b, data[b], status_set[b]));
            end
          end
        end
        REG_BASE_LO: begin
          if (data != {base_register[31:6], 6'd0}) fail($sformatf("%s: %h, expected %h", where, data, {base_register[31:6], 6'd0}));
        end
        REG_BASE_HI: begin
          if (data != {24'd0, base_register[39:32]}) fail($sformatf("%s: %h, expected %h", where, data, {24'd0, base_register[39:32]}));
        end
        REG_MBIST: begin
          if (data[31:3] != 29'd0) fail($sformatf("%s: reserved bits %h", where, data));
          if (issued > mbist_settle) begin
            logic [2:0] expected;
            case (mbist_phase)
              1:       expected = 3'b010;
              2:       expected = {|mbist_expected, 2'b01};
              default: expected = 3'b000;
            endcase
            if (data[2:0] != expected && !(mbist_phase == 1 && data[2:0] == 3'b110 && |mbist_expected)) begin
              fail($sformatf("%s: MBIST_STATUS %b, expected %b", where, data[2:0], expected));
            end
          end
        end
        REG_FAIL0, REG_FAIL1, REG_FAIL2: begin
          logic [95:0] wide;
          logic [31:0] expected;
          wide     = {29'd0, mbist_expected};
          expected = (mbist_phase == 0) ? 32'd0 : wide[(int'(address[7:2]) - 6) * 32 +: 32];
          if (issued > mbist_settle) begin
            if (mbist_phase == 2 && data != expected) begin
              fail($sformatf("%s: fail bits %h, expected %h", where, data, expected));
            end
            if (mbist_phase != 2 && (data & ~expected) != 32'd0) begin
              fail($sformatf("%s: fail bits %h, only %h may be set", where, data, expected));
            end
          end
        end
        default: begin
          if (data != 32'd0) fail($sformatf("%s: unmapped offset reads %h, expected 0", where, data));
        end
      endcase
    endfunction

    // =========================================================================
    // Replacement model for one request at a time
    // =========================================================================

    static way_t ways [4][32][8];

    static function void replacement_clear();
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < 32; s++) begin
          for (int w = 0; w < 8; w++) begin
            ways[b][s][w] = '{default: '0};
          end
        end
      end
    endfunction

    // dirty pages are eligible once every update they hold is at or before W
    static function bit page_durable(page_t page);
      word_t values [$];
      if (!page_changes.exists(page)) begin
        return 1'b1;
      end
      values = page_changes[page];
      foreach (values[i]) begin
        if (!update_of[values[i]].behind_w) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    static function int choose_victim(int bank, int set);
      int best;
      best = -1;
      for (int w = 0; w < 8; w++) begin
        if (!ways[bank][set][w].valid) begin
          return w;
        end
      end
      for (int w = 0; w < 8; w++) begin
        if (ways[bank][set][w].dirty && !page_durable(ways[bank][set][w].page)) begin
          continue;
        end
        if (best < 0 || ways[bank][set][w].rrpv > ways[bank][set][best].rrpv) begin
          best = w;
        end
      end
      if (best >= 0) begin
        int age;
        age = 3 - ways[bank][set][best].rrpv;
        for (int w = 0; w < 8; w++) begin
          ways[bank][set][w].rrpv = (ways[bank][set][w].rrpv + age > 3) ? 3 : ways[bank][set][w].rrpv + age;
        end
      end
      return best;
    endfunction

    static function outcome_t access(page_t page, bit is_update);
      outcome_t result;
      int       bank;
      int       set;
      int       victim;
      bank   = bank_of(page);
      set    = set_of(page);
      result = '{default: '0};
      for (int w = 0; w < 8; w++) begin
        if (ways[bank][set][w].valid && ways[bank][set][w].page == page) begin
          result.hit = 1'b1;
          ways[bank][set][w].rrpv = is_update ? 0 : 1;
          ways[bank][set][w].dirty |= is_update;
          return result;
        end
      end
      victim = choose_victim(bank, set);
      if (victim < 0) begin
        result.blocked = 1'b1;
        return result;
      end
      if (ways[bank][set][victim].valid) begin
        result.evicts  = 1'b1;
        result.evicted = ways[bank][set][victim].page;
        result.flushes = ways[bank][set][victim].dirty;
      end
      ways[bank][set][victim].valid = 1'b1;
      ways[bank][set][victim].page  = page;
      ways[bank][set][victim].dirty = is_update;
      ways[bank][set][victim].rrpv  = is_update ? 2 : 3;
      return result;
    endfunction

    // =========================================================================
    // Cache emptied by a core reset or MBIST
    // =========================================================================

    static int resend [$];

    // Notices beyond W are forgotten by the design, so the partner sends them again.
    static function void cache_lost(bit core_reset);
      entry_value.delete();
      page_state.delete();
      page_changes.delete();
      pending.delete();
      waiting_on.delete();
      foreach (design_bits[s]) begin
        resend.push_back(s);
      end
      design_bits.delete();
      w_loaded = 1'b0;
      if (core_reset) begin
        w_register_zero = 1'b1;
        for (int b = 0; b < 4; b++) begin
          status_set[b]    = 1'b0;
          status_settle[b] = edge_now;
        end
      end
      replacement_clear();
    endfunction

  endclass

endpackage
