// =============================================================================
// mpc_bank.sv: one bank partition of the map-page cache
// =============================================================================

module mpc_bank #(
  parameter int FILL_ENGINES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // requests from the distributor, registered at E1
  input  logic        req_valid,
  input  logic        req_update,
  input  logic [5:0]  req_id,
  input  logic [21:0] req_tag,
  input  logic [4:0]  req_set,
  input  logic [2:0]  req_word,
  input  logic [63:0] req_entry,
  input  logic [15:0] req_seq,
  output logic        req_ready,

  // responses to the merge, registered at E5
  output logic        rsp_valid,
  output logic [5:0]  rsp_id,
  output logic [63:0] rsp_entry,
  output logic        rsp_parked,
  output logic        rsp_replay,
  input  logic        rsp_replay_ok,

  // fill requests and beats
  output logic        fill_req_valid,
  input  logic        fill_req_ready,
  output logic [2:0]  fill_req_engine,
  output logic [26:0] fill_req_page,
  input  logic        fill_beat_valid,
  input  logic [2:0]  fill_beat_engine,
  input  logic [63:0] fill_beat_data,

  // flush words and completions
  output logic        flush_word_valid,
  input  logic        flush_word_ready,
  output logic [2:0]  flush_word_engine,
  output logic [2:0]  flush_word_index,
  output logic [63:0] flush_word_data,
  output logic [26:0] flush_page,
  output logic [7:0]  flush_version,
  input  logic        flush_done_valid,
  input  logic [2:0]  flush_done_engine,

  // durable watermark
  input  logic [15:0] wmark_value,

  // MBIST step from the controller
  input  logic        mbist_active,
  input  logic [2:0]  mbist_step,
  input  logic        mbist_write,
  input  logic        mbist_read,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_value,
  input  logic        mbist_clear,
  output logic [15:0] mbist_fail
);

  // ===========================================================================
  // Parameters and operation codes
  // ===========================================================================

  localparam int SLOTS     = 2 * FILL_ENGINES + 4;
  localparam int SLOT_BITS = $clog2(SLOTS);

  localparam logic [2:0] OP_NONE     = 3'd0;
  localparam logic [2:0] OP_REQUEST  = 3'd1;
  localparam logic [2:0] OP_REPLAY   = 3'd2;
  localparam logic [2:0] OP_ALLOCATE = 3'd3;
  localparam logic [2:0] OP_VICTIM   = 3'd4;
  localparam logic [2:0] OP_INSTALL  = 3'd5;
  localparam logic [2:0] OP_RELEASE  = 3'd6;
  localparam logic [2:0] OP_WALK     = 3'd7;

  localparam logic [1:0] KIND_NONE  = 2'd0;
  localparam logic [1:0] KIND_FILL  = 2'd1;
  localparam logic [1:0] KIND_FLUSH = 2'd2;

  // ===========================================================================
  // Input registers
  // ===========================================================================

  logic [15:0] wmark;
  logic        beat_valid;
  logic [2:0]  beat_engine;
  logic [63:0] beat_data;
  logic        done_valid;
  logic [2:0]  done_engine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wmark       <= '0;
      beat_valid  <= 1'b0;
      beat_engine <= '0;
      done_valid  <= 1'b0;
      done_engine <= '0;
    end else begin
      wmark       <= wmark_value;
      beat_valid  <= fill_beat_valid;
      beat_engine <= fill_beat_engine;
      done_valid  <= flush_done_valid;
      done_engine <= flush_done_engine;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= fill_beat_data;
  end

  // MBIST controls
  logic       test_active;
  logic [2:0] test_step;
  logic       test_write;
  logic       test_read;
  logic [7:0] test_addr;
  logic       test_value;
  logic       test_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_active <= 1'b0;
      test_step   <= '0;
      test_write  <= 1'b0;
      test_read   <= 1'b0;
      test_addr   <= '0;
      test_value  <= 1'b0;
      test_clear  <= 1'b0;
    end else begin
      test_active <= mbist_active;
      test_step   <= mbist_step;
      test_write  <= mbist_write;
      test_read   <= mbist_read;
      test_addr   <= mbist_addr;
      test_value  <= mbist_value;
      test_clear  <= mbist_clear;
    end
  end

  // ===========================================================================
  // Declarations
  // ===========================================================================

  // E1: request capture, internal operation and the selected fields
  logic [2:0]           s1_op;
  logic                 r1_update;
  logic [5:0]           r1_id;
  logic [21:0]          r1_tag;
  logic [4:0]           r1_set;
  logic [2:0]           r1_word;
  logic [63:0]          r1_entry;
  logic [15:0]          r1_seq;
  logic                 i1_update;
  logic [5:0]           i1_id;
  logic [21:0]          i1_tag;
  logic [4:0]           i1_set;
  logic [2:0]           i1_word;
  logic [63:0]          i1_entry;
  logic [15:0]          i1_seq;
  logic [SLOT_BITS-1:0] i1_slot;
  logic [2:0]           i1_engine;
  logic [1:0]           i1_kind;
  logic                 i1_cause;
  logic                 s1_request;
  logic [4:0]           s1_set;

  // E2
  logic [2:0]           s2_op;
  logic                 s2_update;
  logic [5:0]           s2_id;
  logic [21:0]          s2_tag;
  logic [4:0]           s2_set;
  logic [2:0]           s2_word;
  logic [63:0]          s2_entry;
  logic [15:0]          s2_seq;
  logic [SLOT_BITS-1:0] s2_slot;
  logic [2:0]           s2_engine;
  logic [1:0]           s2_kind;
  logic                 s2_cause;
  logic [55:0]          s2_state;
  logic                 s2_same_near;
  logic                 s2_same_far;
  logic                 s2_state_far;

  // E3
  logic                 s3_valid;
  logic [55:0]          s3_state;
  logic [4:0]           s3_set;
  logic                 s3_tag_write;
  logic [7:0]           s3_tag_way;
  logic [45:0]          s3_tag_data;
  logic [7:0]           s3_data_enable;
  logic                 s3_data_write;
  logic [2:0]           s3_word;
  logic [63:0]          s3_entry;
  logic                 s3_served;
  logic                 s3_parked;
  logic [5:0]           s3_id;

  // E4
  logic [55:0]          s4_state;
  logic                 s4_tag_write;
  logic [7:0]           s4_tag_way;
  logic [45:0]          s4_tag_data;
  logic [7:0]           s4_data_way;
  logic                 s4_served;
  logic                 s4_parked;
  logic [5:0]           s4_id;

  // macros
  logic [45:0]          tag_read  [8];
  logic [63:0]          data_read [8];
  logic [7:0]           data_enable;
  logic [7:0]           data_write;
  logic [7:0]           data_addr  [8];
  logic [63:0]          data_wdata [8];
  logic [7:0]           tag_write_enable;

  // engines
  logic [FILL_ENGINES-1:0] engine_allocate_offer;
  logic [FILL_ENGINES-1:0] engine_victim_offer;
  logic [FILL_ENGINES-1:0] engine_victim;
  logic [FILL_ENGINES-1:0] engine_install;
  logic [FILL_ENGINES-1:0] engine_flush_release;
  logic [FILL_ENGINES-1:0] engine_fill_release;
  logic [FILL_ENGINES-1:0] engine_rearm;
  logic [FILL_ENGINES-1:0] engine_op_inject;
  logic [FILL_ENGINES-1:0] engine_op_retire;
  logic [7:0]              engine_op_pending;
  logic [1:0]              engine_op_kind [8];
  logic [7:0]              engine_request_pending;
  logic [FILL_ENGINES-1:0] engine_request_taken;
  logic [FILL_ENGINES-1:0] engine_beat;
  logic [7:0]              engine_access_want;
  logic [7:0]              engine_access_write;
  logic [2:0]              engine_access_word [8];
  logic [63:0]             engine_access_data [8];
  logic [7:0]              engine_starving;
  logic [FILL_ENGINES-1:0] engine_access_grant;
  logic [7:0]              engine_flush_want;
  logic [FILL_ENGINES-1:0] engine_flush_read;
  logic [FILL_ENGINES-1:0] engine_flush_done;
  logic [FILL_ENGINES-1:0] engine_flush_slots;
  logic [7:0]              engine_active;
  logic [7:0]              engine_installed;
  logic [7:0]              engine_flush_blocking;
  logic [7:0]              engine_staged;
  logic [21:0]             engine_tag [8];
  logic [4:0]              engine_set [8];
  logic [7:0]              engine_way [8];
  logic [7:0]              engine_insert_lookup;
  logic [21:0]             engine_flush_tag [8];
  logic [7:0]              engine_flush_version [8];

  // miss queue
  logic                 queue_match_any;
  logic [1:0]           queue_match_kind;
  logic [2:0]           queue_match_engine;
  logic                 queue_other_fill;
  logic                 queue_none_any;
  logic [SLOT_BITS:0]   queue_free_count;
  logic                 candidate_valid;
  logic [SLOT_BITS-1:0] candidate_slot;
  logic                 candidate_allocate;
  logic                 candidate_update;
  logic [5:0]           candidate_id;
  logic [21:0]          candidate_tag;
  logic [4:0]           candidate_set;
  logic [2:0]           candidate_word;
  logic [63:0]          candidate_entry;
  logic [15:0]          candidate_seq;
  logic [1:0]           candidate_kind;
  logic [2:0]           candidate_engine;
  logic                 candidate_cause;
  logic                 candidate_other_ready;

  // ===========================================================================
  // E1 slot selection and request acceptance
  // ===========================================================================

  logic                 accept;
  logic                 reserved;
  logic                 bubble_slot;
  logic [2:0]           bubble_hold;
  logic                 bubble_request;
  logic                 allocate_in_flight;
  logic                 allocate_ready;
  logic                 free_engine_any;
  logic [2:0]           free_engine;
  logic                 engine_pick_any;
  logic [2:0]           engine_pick;
  logic                 inject_engine;
  logic                 queue_offer;
  logic                 inject_queue;
  logic                 inject_walk;
  logic [31:0]          walk_needed;
  logic                 walk_here;
  logic                 walk_in_e1;
  logic [4:0]           walk_set;
  logic [15:0]          walk_start;
  logic                 walk_force;
  logic [1:0]           requests_in_flight;
  logic                 credit;
  logic                 engine_after;
  logic                 queue_after;
  logic                 ready_next;

  assign accept   = req_valid & req_ready;
  assign reserved = ~req_ready & ~test_active;

  // lowest idle engine
  always_comb begin
    free_engine_any = 1'b0;
    free_engine     = '0;
    for (int e = FILL_ENGINES - 1; e >= 0; e--) begin
      if (!engine_active[e]) begin
        free_engine_any = 1'b1;
        free_engine     = 3'(e);
      end
    end
  end

  assign allocate_ready = free_engine_any & ~allocate_in_flight;

  // lowest engine with a pipeline operation
  always_comb begin
    engine_pick_any = 1'b0;
    engine_pick     = '0;
    for (int e = 7; e >= 0; e--) begin
      if (engine_op_pending[e]) begin
        engine_pick_any = 1'b1;
        engine_pick     = 3'(e);
      end
    end
  end

  // Engine operations take a reserved slot first. A replay of a lookup also
  // needs a free place in the response queue of the top, and no replay
  // enters a slot kept free for a fill write or flush read.
  assign inject_engine = reserved & engine_pick_any;
  assign queue_offer   = reserved & ~inject_engine & candidate_valid
                       & (candidate_allocate | ~bubble_slot);
  assign inject_queue  = queue_offer & (candidate_allocate | candidate_update | rsp_replay_ok);
  assign inject_walk   = ~test_active & ~accept & ~inject_engine & ~queue_offer & walk_here
                       & ~walk_in_e1;

  always_comb begin
    for (int e = 0; e < FILL_ENGINES; e++) begin
      engine_op_inject[e] = inject_engine & (engine_pick == 3'(e));
    end
  end

  // E1 register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_op      <= OP_NONE;
      s1_request <= 1'b0;
    end else begin
      s1_request <= accept;
      if (accept) begin
        s1_op <= OP_REQUEST;
      end else if (inject_engine) begin
        case (engine_op_kind[engine_pick])
          2'd0:    s1_op <= OP_VICTIM;
          2'd1:    s1_op <= OP_INSTALL;
          default: s1_op <= OP_RELEASE;
        endcase
      end else if (inject_queue) begin
        s1_op <= candidate_allocate ? OP_ALLOCATE : OP_REPLAY;
      end else if (inject_walk) begin
        s1_op <= OP_WALK;
      end else begin
        s1_op <= OP_NONE;
      end
    end
  end

  // The request pins go straight into their own register and the internal
  // operation into a second one, so that req_valid and rsp_replay_ok steer
  // only the operation code and a few flags.
  always_ff @(posedge clk) begin
    r1_update <= req_update;
    r1_id     <= req_id;
    r1_tag    <= req_tag;
    r1_set    <= req_set;
    r1_word   <= req_word;
    r1_entry  <= req_entry;
    r1_seq    <= req_seq;
  end

  always_ff @(posedge clk) begin
    i1_id    <= candidate_id;
    i1_word  <= candidate_word;
    i1_entry <= candidate_entry;
    i1_seq   <= candidate_seq;
    i1_slot  <= candidate_slot;
    if (inject_engine) begin
      i1_update <= 1'b0;
      i1_tag    <= engine_tag[engine_pick];
      i1_set    <= engine_set[engine_pick];
      i1_engine <= engine_pick;
      i1_kind   <= KIND_NONE;
      i1_cause  <= 1'b0;
    end else begin
      i1_update <= candidate_update;
      i1_tag    <= candidate_tag;
      i1_set    <= queue_offer ? candidate_set : walk_set;
      i1_engine <= candidate_engine;
      i1_kind   <= candidate_kind;
      i1_cause  <= candidate_cause;
    end
  end

  assign s1_set = s1_request ? r1_set : i1_set;

  // allocation in flight
  // Only one allocation is in flight, and no new miss takes an engine while
  // a page waits without one, so the engine seen at injection is still idle
  // when the allocation reaches E3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_in_flight <= 1'b0;
    end else if (s2_op == OP_ALLOCATE) begin
      allocate_in_flight <= 1'b0;
    end else if (inject_queue && candidate_allocate) begin
      allocate_in_flight <= 1'b1;
    end
  end

  // durable walk
  // Sets without a dirty way still waiting for its durable flag are passed
  // over at one a cycle, and only the others take a tag read. The pointer
  // moves on when the walk read is in E1, so no request pin reaches it.
  assign walk_here  = walk_needed[walk_set];
  assign walk_in_e1 = (s1_op == OP_WALK);
  assign walk_force = walk_here & (16'(wmark - walk_start) >= 16'd4096);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_set   <= '0;
      walk_start <= '0;
    end else if (walk_in_e1 || !walk_here) begin
      walk_set <= walk_set + 5'd1;
      if (walk_set == 5'd31) begin
        walk_start <= wmark;
      end
    end
  end

  // forced slot for a starving fill write or flush read
  assign bubble_request = (engine_starving != '0) & (bubble_hold == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bubble_hold <= '0;
      bubble_slot <= 1'b0;
    end else begin
      bubble_slot <= bubble_request;
      if (bubble_request) begin
        bubble_hold <= 3'd4;
      end else if (bubble_hold != 3'd0) begin
        bubble_hold <= bubble_hold - 3'd1;
      end
    end
  end

  // credit
  // Every new request in E1 to E3 may still park, so each needs a free slot
  // of its own, plus one for the request accepted next. The request at this
  // edge is counted whether it comes or not, because req_valid arrives late
  // from the top's distributor, which decides it from req_ready.
  assign requests_in_flight = {1'b0, (s1_op == OP_REQUEST)} + {1'b0, (s2_op == OP_REQUEST)};
  assign credit             = (queue_free_count > (SLOT_BITS + 1)'(requests_in_flight) + (SLOT_BITS + 1)'(1));

  assign engine_after = ((engine_op_pending[FILL_ENGINES-1:0] & ~engine_op_inject) != '0);
  assign queue_after  = candidate_other_ready | (candidate_valid & ~inject_queue);
  assign ready_next   = ~test_active & credit & ~engine_after & ~queue_after
                      & ~walk_force & ~bubble_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready  <= 1'b0;
      rsp_replay <= 1'b0;
    end else begin
      req_ready  <= ready_next;
      rsp_replay <= inject_queue & ~candidate_allocate & ~candidate_update;
    end
  end

  // ===========================================================================
  // E2 tag read and way state read
  // ===========================================================================

  logic [55:0] state_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_op        <= OP_NONE;
      s2_same_near <= 1'b0;
      s2_same_far  <= 1'b0;
      s2_state_far <= 1'b0;
    end else begin
      s2_op        <= s1_op;
      s2_same_near <= (s1_set == s2_set) & (s2_op != OP_NONE);
      s2_same_far  <= (s1_set == s3_set);
      s2_state_far <= (s1_set == s3_set) & s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_set   <= s1_set;
    s2_state <= state_read;
    if (s1_request) begin
      s2_update <= r1_update;
      s2_id     <= r1_id;
      s2_tag    <= r1_tag;
      s2_word   <= r1_word;
      s2_entry  <= r1_entry;
      s2_seq    <= r1_seq;
      s2_slot   <= '0;
      s2_engine <= '0;
      s2_kind   <= KIND_NONE;
      s2_cause  <= 1'b0;
    end else begin
      s2_update <= i1_update;
      s2_id     <= i1_id;
      s2_tag    <= i1_tag;
      s2_word   <= i1_word;
      s2_entry  <= i1_entry;
      s2_seq    <= i1_seq;
      s2_slot   <= i1_slot;
      s2_engine <= i1_engine;
      s2_kind   <= i1_kind;
      s2_cause  <= i1_cause;
    end
  end

  // ===========================================================================
  // E3 tag compare, victim choice and way state update
  // ===========================================================================

  logic        is_request;
  logic        is_replay;
  logic        is_allocate;
  logic        is_victim;
  logic        is_install;
  logic        is_release;

  logic [55:0] state_now;
  logic [7:0]  way_valid;
  logic [7:0]  way_dirty;
  logic [15:0] way_rrpv;
  logic [7:0]  way_pin;
  logic [7:0]  way_redirty;
  logic [7:0]  way_flag;

  logic [7:0]  near_select;
  logic [7:0]  far_select;
  logic        near_tag_match;
  logic        far_tag_match;
  logic [15:0] near_distance;
  logic [15:0] far_distance;
  logic [15:0] update_distance;
  logic        update_durable;

  logic [7:0]  hit_way;
  logic [21:0] stored_tag      [8];
  logic [7:0]  stored_version  [8];
  logic [7:0]  newly_durable;
  logic [7:0]  read_flag;
  logic [15:0] stored_segment  [8];
  logic [7:0]  update_replaces;
  logic [15:0] hit_stored;
  logic        hit_replaces;
  logic        hit_read_flag;
  logic        update_flag;

  logic        victim_found;
  logic [7:0]  victim_way;
  logic [15:0] aged_rrpv;
  logic        victim_dirty;
  logic [21:0] victim_tag;
  logic [7:0]  victim_version;
  logic [7:0]  hit_version;
  logic [15:0] hit_segment;

  logic [7:0]  fill_match;
  logic [7:0]  flush_match;
  logic [2:0]  fill_match_engine;
  logic [2:0]  flush_match_engine;
  logic [7:0]  engine_way_selected;
  logic        engine_lookup_selected;

  logic        hit;
  logic        blocked;
  logic        serve;
  logic        can_allocate;
  logic        allocate;
  logic        park;
  logic [1:0]  park_kind;
  logic [2:0]  park_engine;
  logic        park_cause;
  logic        victim_attempt;
  logic [2:0]  victim_engine;
  logic        victim_take;
  logic        fill_release;
  logic        set_changed;
  logic        wmark_rearm;

  logic [7:0]  next_valid;
  logic [7:0]  next_dirty;
  logic [15:0] next_rrpv;
  logic [7:0]  next_pin;
  logic [7:0]  next_redirty;
  logic [7:0]  next_flag;

  assign is_request  = (s2_op == OP_REQUEST);
  assign is_replay   = (s2_op == OP_REPLAY);
  assign is_allocate = (s2_op == OP_ALLOCATE);
  assign is_victim   = (s2_op == OP_VICTIM);
  assign is_install  = (s2_op == OP_INSTALL);
  assign is_release  = (s2_op == OP_RELEASE);

  // way state with bypass of the two E3 updates not yet in the flops
  always_comb begin
    if (s2_same_near) begin
      state_now = s3_state;
    end else if (s2_state_far) begin
      state_now = s4_state;
    end else begin
      state_now = s2_state;
    end
  end

  assign way_valid   = state_now[7:0];
  assign way_dirty   = state_now[15:8];
  assign way_rrpv    = state_now[31:16];
  assign way_pin     = state_now[39:32];
  assign way_redirty = state_now[47:40];
  assign way_flag    = state_now[55:48];

  // forwarding of the two tag writes the read could not see
  assign near_select     = {8{s2_same_near & s3_tag_write}} & s3_tag_way;
  assign far_select      = {8{s2_same_far & s4_tag_write}} & s4_tag_way;
  assign near_tag_match  = (s3_tag_data[45:24] == s2_tag);
  assign far_tag_match   = (s4_tag_data[45:24] == s2_tag);
  assign near_distance   = s3_tag_data[15:0] - wmark;
  assign far_distance    = s4_tag_data[15:0] - wmark;
  assign update_distance = s2_seq - wmark;
  assign update_durable  = (update_distance == 16'd0) | (update_distance[15:14] != 2'b00);

  for (genvar w = 0; w < 8; w++) begin : g_way
    mpc_bank_way_compare u_compare (
      .read_data       (tag_read[w]),
      .near_select     (near_select[w]),
      .near_tag_match  (near_tag_match),
      .near_data       (s3_tag_data),
      .near_distance   (near_distance),
      .far_select      (far_select[w]),
      .far_tag_match   (far_tag_match),
      .far_data        (s4_tag_data),
      .far_distance    (far_distance),
      .request_tag     (s2_tag),
      .wmark           (wmark),
      .update_distance (update_distance[13:0]),
      .valid           (way_valid[w]),
      .flag            (way_flag[w]),
      .hit             (hit_way[w]),
      .stored_tag      (stored_tag[w]),
      .version         (stored_version[w]),
      .segment         (stored_segment[w]),
      .newly_durable   (newly_durable[w]),
      .read_flag       (read_flag[w]),
      .update_replaces (update_replaces[w])
    );
  end

  mpc_bank_victim u_victim (
    .valid     (way_valid),
    .dirty     (way_dirty),
    .pin       (way_pin),
    .flag      (way_flag),
    .rrpv      (way_rrpv),
    .found     (victim_found),
    .way       (victim_way),
    .aged_rrpv (aged_rrpv)
  );

  // selected way data
  always_comb begin
    victim_tag     = '0;
    victim_version = '0;
    hit_version    = '0;
    hit_stored     = '0;
    hit_replaces   = 1'b0;
    hit_read_flag  = 1'b0;
    for (int w = 0; w < 8; w++) begin
      victim_tag     = victim_tag     | ({22{victim_way[w]}} & stored_tag[w]);
      victim_version = victim_version | ({8{victim_way[w]}} & stored_version[w]);
      hit_version    = hit_version    | ({8{hit_way[w]}} & stored_version[w]);
      hit_stored     = hit_stored     | ({16{hit_way[w]}} & stored_segment[w]);
      hit_replaces   = hit_replaces   | (hit_way[w] & update_replaces[w]);
      hit_read_flag  = hit_read_flag  | (hit_way[w] & read_flag[w]);
    end
  end

  // newest segment of an update
  // A durable update leaves the stored segment and its flag.
  always_comb begin
    if (update_durable) begin
      hit_segment = hit_stored;
      update_flag = hit_read_flag;
    end else if (hit_replaces) begin
      hit_segment = s2_seq;
      update_flag = 1'b0;
    end else begin
      hit_segment = hit_stored;
      update_flag = 1'b0;
    end
  end

  assign victim_dirty = ((victim_way & way_valid & way_dirty) != 8'd0);

  // engine page match
  always_comb begin
    fill_match_engine  = '0;
    flush_match_engine = '0;
    for (int e = 0; e < 8; e++) begin
      fill_match[e]  = engine_active[e] & (engine_tag[e] == s2_tag) & (engine_set[e] == s2_set);
      flush_match[e] = engine_flush_blocking[e] & (engine_flush_tag[e] == s2_tag)
                     & (engine_set[e] == s2_set);
      fill_match_engine  = fill_match_engine  | ({3{fill_match[e]}} & 3'(e));
      flush_match_engine = flush_match_engine | ({3{flush_match[e]}} & 3'(e));
    end
  end

  assign engine_way_selected    = engine_way[s2_engine];
  assign engine_lookup_selected = engine_insert_lookup[s2_engine];

  // outcome
  assign hit          = (hit_way != 8'd0);
  assign blocked      = is_request & ((fill_match != '0) | (flush_match != '0) | queue_match_any);
  assign serve        = (is_request & ~blocked & hit) | is_replay;
  assign can_allocate = free_engine_any & ~queue_none_any;
  assign allocate     = (is_request & ~blocked & ~hit & can_allocate) | is_allocate;
  assign park         = is_request & ~serve;

  always_comb begin
    park_cause = 1'b0;
    if (fill_match != '0) begin
      park_kind   = KIND_FILL;
      park_engine = fill_match_engine;
    end else if (flush_match != '0) begin
      park_kind   = KIND_FLUSH;
      park_engine = flush_match_engine;
    end else if (queue_match_any) begin
      park_kind   = queue_match_kind;
      park_engine = queue_match_engine;
    end else if (can_allocate) begin
      park_kind   = KIND_FILL;
      park_engine = free_engine;
      park_cause  = 1'b1;
    end else begin
      park_kind   = KIND_NONE;
      park_engine = '0;
    end
  end

  assign victim_attempt = allocate | is_victim;
  assign victim_engine  = is_victim ? s2_engine : free_engine;
  assign victim_take    = victim_attempt & victim_found;
  assign fill_release   = is_replay & (s2_kind == KIND_FILL) & ~queue_other_fill;

  // A waiting victim choice is retried when a way of its set may have
  // become eligible.
  assign set_changed = fill_release | is_release | ((newly_durable & way_dirty) != 8'd0);

  // next state of the set
  always_comb begin
    next_valid   = way_valid;
    next_dirty   = way_dirty;
    next_rrpv    = way_rrpv;
    next_pin     = way_pin;
    next_redirty = way_redirty;
    next_flag    = read_flag;

    if (victim_take) begin
      next_rrpv = aged_rrpv;
    end

    for (int w = 0; w < 8; w++) begin
      if (serve && hit_way[w]) begin
        if (s2_update) begin
          next_dirty[w]   = 1'b1;
          next_redirty[w] = 1'b1;
          next_flag[w]    = update_flag;
          if (!s2_cause) begin
            next_rrpv[2*w +: 2] = 2'd0;
          end
        end else if (!s2_cause) begin
          next_rrpv[2*w +: 2] = 2'd1;
        end
      end

      if (victim_take && victim_way[w]) begin
        next_pin[w] = 1'b1;
        if (victim_dirty) begin
          next_redirty[w] = 1'b0;
        end else begin
          next_valid[w] = 1'b0;
        end
      end

      if (engine_way_selected[w]) begin
        if (fill_release) begin
          next_pin[w] = 1'b0;
        end
        if (is_install) begin
          next_valid[w]       = 1'b1;
          next_dirty[w]       = 1'b0;
          next_redirty[w]     = 1'b0;
          next_flag[w]        = 1'b1;
          next_rrpv[2*w +: 2] = engine_lookup_selected ? 2'd3 : 2'd2;
        end
        if (is_release) begin
          next_pin[w]     = 1'b0;
          next_dirty[w]   = way_redirty[w];
          next_redirty[w] = 1'b0;
        end
      end
    end
  end

  // E3 register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid       <= 1'b0;
      s3_tag_write   <= 1'b0;
      s3_data_enable <= '0;
      s3_served      <= 1'b0;
      s3_parked      <= 1'b0;
    end else begin
      s3_valid       <= (s2_op != OP_NONE);
      s3_tag_write   <= (serve & s2_update) | is_install;
      s3_data_enable <= serve ? hit_way : 8'd0;
      s3_served      <= serve & ~s2_update;
      s3_parked      <= park & ~s2_update;
    end
  end

  always_ff @(posedge clk) begin
    s3_state      <= {next_flag, next_redirty, next_pin, next_rrpv, next_dirty, next_valid};
    s3_set        <= s2_set;
    s3_data_write <= s2_update;
    s3_word       <= s2_word;
    s3_entry      <= s2_entry;
    s3_id         <= s2_id;
    if (is_install) begin
      s3_tag_way  <= engine_way_selected;
      s3_tag_data <= {s2_tag, 8'd0, wmark};
    end else begin
      s3_tag_way  <= hit_way;
      s3_tag_data <= {s2_tag, hit_version + 8'd1, hit_segment};
    end
  end

  // The flops take the new state of a set one cycle after its E3, which
  // keeps the 32-set fanout out of the compare stage. The two E3 results not
  // yet written are bypassed above.
  mpc_bank_way_state u_way_state (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (test_active),
    .read_set     (s1_set),
    .read_state   (state_read),
    .write_enable (s3_valid),
    .write_set    (s3_set),
    .write_state  (s3_state),
    .walk_needed  (walk_needed)
  );

  // ===========================================================================
  // Engine and queue results of E3
  // ===========================================================================

  // watermark movement, checked every 16 cycles
  logic [3:0]  wmark_timer;
  logic [15:0] wmark_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wmark_timer <= '0;
      wmark_seen  <= '0;
    end else begin
      wmark_timer <= wmark_timer + 4'd1;
      if (wmark_timer == 4'd0) begin
        wmark_seen <= wmark;
      end
    end
  end

  assign wmark_rearm = (wmark_timer == 4'd0) & (wmark != wmark_seen);

  always_comb begin
    for (int e = 0; e < FILL_ENGINES; e++) begin
      engine_allocate_offer[e] = (is_request | is_allocate) & free_engine_any & (free_engine == 3'(e));
      engine_victim_offer[e]  = engine_allocate_offer[e] | (is_victim & (s2_engine == 3'(e)));
      engine_victim[e]        = victim_attempt & (victim_engine == 3'(e));
      engine_install[e]       = is_install & (s2_engine == 3'(e));
      engine_flush_release[e] = is_release & (s2_engine == 3'(e));
      engine_fill_release[e]  = fill_release & (s2_engine == 3'(e));
      engine_op_retire[e]     = (is_victim | is_install | is_release) & (s2_engine == 3'(e));
      engine_rearm[e]         = wmark_rearm
                              | ((s2_op != OP_NONE) & set_changed & (engine_set[e] == s2_set));
    end
  end

  mpc_bank_miss_queue #(
    .SLOTS     (SLOTS),
    .ENGINES   (FILL_ENGINES),
    .SLOT_BITS (SLOT_BITS)
  ) u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .clear              (test_active),
    .match_tag          (s2_tag),
    .match_set          (s2_set),
    .match_any          (queue_match_any),
    .match_kind         (queue_match_kind),
    .match_engine       (queue_match_engine),
    .park_offer         (is_request),
    .park               (park),
    .park_update        (s2_update),
    .park_id            (s2_id),
    .park_word          (s2_word),
    .park_entry         (s2_entry),
    .park_seq           (s2_seq),
    .park_kind          (park_kind),
    .park_engine        (park_engine),
    .park_cause         (park_cause),
    .retire             (is_replay),
    .retire_slot        (s2_slot),
    .attach             (is_allocate),
    .attach_engine      (free_engine),
    .attach_slot        (s2_slot),
    .query_slot         (s2_slot),
    .query_engine       (s2_engine),
    .query_other_fill   (queue_other_fill),
    .engine_installed   (engine_installed),
    .engine_staged      (engine_staged),
    .allocate_ready     (allocate_ready),
    .flush_slots        (engine_flush_slots),
    .none_any           (queue_none_any),
    .free_count         (queue_free_count),
    .candidate_valid    (candidate_valid),
    .candidate_slot     (candidate_slot),
    .candidate_allocate (candidate_allocate),
    .candidate_update   (candidate_update),
    .candidate_id       (candidate_id),
    .candidate_tag      (candidate_tag),
    .candidate_set      (candidate_set),
    .candidate_word     (candidate_word),
    .candidate_entry    (candidate_entry),
    .candidate_seq      (candidate_seq),
    .candidate_kind     (candidate_kind),
    .candidate_engine   (candidate_engine),
    .candidate_cause    (candidate_cause),
    .other_ready        (candidate_other_ready),
    .inject             (inject_queue)
  );

  // ===========================================================================
  // Fill engines
  // ===========================================================================

  for (genvar e = 0; e < FILL_ENGINES; e++) begin : g_engine
    assign engine_beat[e]       = beat_valid & (beat_engine == 3'(e));
    assign engine_flush_done[e] = done_valid & (done_engine == 3'(e));

    mpc_bank_fill_engine u_engine (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .clear           (test_active),
      .allocate_offer  (engine_allocate_offer[e]),
      .allocate_tag    (s2_tag),
      .allocate_set    (s2_set),
      .allocate_lookup (~s2_update),
      .victim_offer    (engine_victim_offer[e]),
      .victim_valid    (engine_victim[e]),
      .victim_found    (victim_found),
      .victim_way      (victim_way),
      .victim_dirty    (victim_dirty),
      .victim_tag      (victim_tag),
      .victim_version  (victim_version),
      .victim_rearm    (set_changed),
      .install         (engine_install[e]),
      .flush_release   (engine_flush_release[e]),
      .fill_release    (engine_fill_release[e]),
      .rearm           (engine_rearm[e]),
      .op_inject       (engine_op_inject[e]),
      .op_retire       (engine_op_retire[e]),
      .op_pending      (engine_op_pending[e]),
      .op_kind         (engine_op_kind[e]),
      .request_pending (engine_request_pending[e]),
      .request_taken   (engine_request_taken[e]),
      .beat_valid      (engine_beat[e]),
      .beat_data       (beat_data),
      .access_want     (engine_access_want[e]),
      .access_write    (engine_access_write[e]),
      .access_word     (engine_access_word[e]),
      .access_data     (engine_access_data[e]),
      .starving        (engine_starving[e]),
      .access_grant    (engine_access_grant[e]),
      .flush_port_want (engine_flush_want[e]),
      .flush_read_enable (engine_flush_read[e]),
      .flush_done      (engine_flush_done[e]),
      .flush_slots     (engine_flush_slots[e]),
      .active          (engine_active[e]),
      .installed       (engine_installed[e]),
      .flush_blocking  (engine_flush_blocking[e]),
      .staged          (engine_staged[e]),
      .page_tag        (engine_tag[e]),
      .page_set        (engine_set[e]),
      .way             (engine_way[e]),
      .insert_lookup   (engine_insert_lookup[e]),
      .flush_tag       (engine_flush_tag[e]),
      .flush_version   (engine_flush_version[e])
    );
  end

  // Engine places beyond FILL_ENGINES are tied idle.
  for (genvar e = FILL_ENGINES; e < 8; e++) begin : g_unused_engine
    assign engine_op_pending[e]      = 1'b0;
    assign engine_op_kind[e]         = '0;
    assign engine_request_pending[e] = 1'b0;
    assign engine_access_want[e]     = 1'b0;
    assign engine_access_write[e]    = 1'b0;
    assign engine_access_word[e]     = '0;
    assign engine_access_data[e]     = '0;
    assign engine_starving[e]        = 1'b0;
    assign engine_flush_want[e]      = 1'b0;
    assign engine_active[e]          = 1'b0;
    assign engine_installed[e]       = 1'b0;
    assign engine_flush_blocking[e]  = 1'b0;
    assign engine_staged[e]          = 1'b0;
    assign engine_tag[e]             = '0;
    assign engine_set[e]             = '0;
    assign engine_way[e]             = '0;
    assign engine_insert_lookup[e]   = 1'b0;
    assign engine_flush_tag[e]       = '0;
    assign engine_flush_version[e]   = '0;
  end

  // ===========================================================================
  // Fill requests
  // ===========================================================================

  logic       request_any;
  logic [2:0] request_engine;

  always_comb begin
    request_any    = 1'b0;
    request_engine = '0;
    for (int e = 7; e >= 0; e--) begin
      if (engine_request_pending[e]) begin
        request_any    = 1'b1;
        request_engine = 3'(e);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < FILL_ENGINES; e++) begin
      engine_request_taken[e] = request_any & (request_engine == 3'(e))
                              & (~fill_req_valid | fill_req_ready);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_req_valid  <= 1'b0;
      fill_req_engine <= '0;
      fill_req_page   <= '0;
    end else if (!fill_req_valid || fill_req_ready) begin
      fill_req_valid  <= request_any;
      fill_req_engine <= request_engine;
      fill_req_page   <= {engine_tag[request_engine], engine_set[request_engine]};
    end
  end

  // ===========================================================================
  // Data macro access for fill writes and flush reads (E4 cycle)
  // ===========================================================================

  logic                    candidate_access_valid;
  logic [2:0]              candidate_access;
  logic                    next_access_valid;
  logic [2:0]              next_access;
  logic                    pipeline_write;
  logic [7:0]              candidate_way;
  logic                    access_valid;
  logic [7:0]              access_way;
  logic                    access_write;
  logic [7:0]              access_addr;
  logic [63:0]             write_data;

  // The engine that may use a free data macro in a cycle is chosen one cycle
  // ahead, so the grant only checks its macro against the E4 stage. A
  // starving engine goes first. Otherwise the engine keeps the turn while
  // its writes go through or its flush has words left to read, and the turn
  // passes in round-robin order.
  always_comb begin
    next_access_valid = 1'b0;
    next_access       = candidate_access;
    if (candidate_access_valid && access_valid && engine_access_want[candidate_access]) begin
      next_access_valid = 1'b1;
    end else if (candidate_access_valid && engine_flush_want[candidate_access]) begin
      next_access_valid = 1'b1;
    end else begin
      for (int k = 8; k >= 1; k--) begin
        if (engine_access_want[3'(candidate_access + 3'(k))]) begin
          next_access_valid = 1'b1;
          next_access       = 3'(candidate_access + 3'(k));
        end
      end
    end
    for (int e = 7; e >= 0; e--) begin
      if (engine_access_want[e] && engine_starving[e]) begin
        next_access_valid = 1'b1;
        next_access       = 3'(e);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_access_valid <= 1'b0;
      candidate_access       <= '0;
    end else begin
      candidate_access_valid <= next_access_valid;
      candidate_access       <= next_access;
    end
  end

  // grant in the E4 cycle
  // Fill writes share the write data bus with the E4 stage, so a fill write
  // waits while an update hit writes any macro.
  assign pipeline_write = (s3_data_enable != 8'd0) & s3_data_write;
  assign candidate_way  = engine_way[candidate_access];
  assign access_write   = engine_access_write[candidate_access];
  assign access_valid   = candidate_access_valid & engine_access_want[candidate_access]
                        & ((candidate_way & ~s3_data_enable) != 8'd0)
                        & ~(access_write & pipeline_write);
  assign access_way     = access_valid ? candidate_way : 8'd0;
  assign access_addr    = {engine_set[candidate_access], engine_access_word[candidate_access]};
  assign write_data     = pipeline_write ? s3_entry : engine_access_data[candidate_access];

  always_comb begin
    for (int e = 0; e < FILL_ENGINES; e++) begin
      engine_access_grant[e] = access_valid & (candidate_access == 3'(e));
    end
  end

  // data macro ports
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      data_enable[w] = s3_data_enable[w] | access_way[w];
      data_wdata[w]  = write_data;
      if (s3_data_enable[w]) begin
        data_write[w] = s3_data_write;
        data_addr[w]  = {s3_set, s3_word};
      end else begin
        data_write[w] = access_write;
        data_addr[w]  = access_addr;
      end
    end
  end

  // tag macro write port
  assign tag_write_enable = {8{s3_tag_write}} & s3_tag_way;

  // ===========================================================================
  // Flush words
  // ===========================================================================

  logic       flush_owner_valid;
  logic [2:0] flush_owner;
  logic       flush_claim_any;
  logic [2:0] flush_claim;
  logic       capture_valid;
  logic [7:0] capture_way;
  logic [2:0] capture_word;
  logic [2:0] capture_engine;
  logic [63:0] capture_data;

  always_comb begin
    flush_claim_any = 1'b0;
    flush_claim     = '0;
    for (int e = 7; e >= 0; e--) begin
      if (engine_flush_want[e]) begin
        flush_claim_any = 1'b1;
        flush_claim     = 3'(e);
      end
    end
  end

  // One flush owns the word port until its eighth word is taken, so the
  // words of two flushes never interleave.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_owner_valid <= 1'b0;
      flush_owner       <= '0;
    end else if (test_active) begin
      flush_owner_valid <= 1'b0;
    end else if (!flush_owner_valid) begin
      flush_owner_valid <= flush_claim_any;
      flush_owner       <= flush_claim;
    end else if (flush_word_valid && flush_word_ready && flush_word_index == 3'd7) begin
      flush_owner_valid <= 1'b0;
    end
  end

  always_comb begin
    for (int e = 0; e < FILL_ENGINES; e++) begin
      engine_flush_read[e] = flush_owner_valid & (flush_owner == 3'(e))
                           & ~flush_word_valid & ~capture_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= access_valid & ~access_write;
    end
  end

  always_ff @(posedge clk) begin
    capture_way    <= access_way;
    capture_word   <= engine_access_word[candidate_access];
    capture_engine <= candidate_access;
  end

  always_comb begin
    capture_data = '0;
    for (int w = 0; w < 8; w++) begin
      capture_data = capture_data | ({64{capture_way[w]}} & data_read[w]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_word_valid <= 1'b0;
    end else if (capture_valid) begin
      flush_word_valid <= 1'b1;
    end else if (flush_word_ready) begin
      flush_word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_word_engine <= '0;
      flush_word_index  <= '0;
      flush_word_data   <= '0;
      flush_page        <= '0;
      flush_version     <= '0;
    end else if (capture_valid) begin
      flush_word_engine <= capture_engine;
      flush_word_index  <= capture_word;
      flush_word_data   <= capture_data;
      flush_page        <= {engine_flush_tag[capture_engine], engine_set[capture_engine]};
      flush_version     <= engine_flush_version[capture_engine];
    end
  end

  // ===========================================================================
  // E4 and E5
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_tag_write <= 1'b0;
      s4_served    <= 1'b0;
      s4_parked    <= 1'b0;
    end else begin
      s4_tag_write <= s3_tag_write;
      s4_served    <= s3_served;
      s4_parked    <= s3_parked;
    end
  end

  always_ff @(posedge clk) begin
    s4_state    <= s3_state;
    s4_tag_way  <= s3_tag_way;
    s4_tag_data <= s3_tag_data;
    s4_data_way <= s3_data_enable;
    s4_id       <= s3_id;
  end

  logic [63:0] response_entry;

  always_comb begin
    response_entry = '0;
    for (int w = 0; w < 8; w++) begin
      response_entry = response_entry | ({64{s4_data_way[w]}} & data_read[w]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid  <= 1'b0;
      rsp_parked <= 1'b0;
      rsp_id     <= '0;
      rsp_entry  <= '0;
    end else begin
      rsp_valid  <= s4_served;
      rsp_parked <= s4_parked;
      if (s4_served) begin
        rsp_id    <= s4_id;
        rsp_entry <= response_entry;
      end
    end
  end

  // ===========================================================================
  // Macros
  // ===========================================================================

  logic       tag_read_enable;
  logic [7:0] test_enable;

  assign tag_read_enable = (s1_op != OP_NONE);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      test_enable[k] = (test_step == 3'(k));
    end
  end

  // way 0
  mpc_regfile_32x46 u_tag0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .read_enable  (tag_read_enable),
    .read_addr    (s1_set),
    .read_data    (tag_read[0]),
    .write_enable (tag_write_enable[0]),
    .write_addr   (s3_set),
    .write_data   (s3_tag_data),
    .mbist_active (test_active),
    .mbist_enable (test_enable[0]),
    .mbist_write  (test_write),
    .mbist_read   (test_read),
    .mbist_addr   (test_addr),
    .mbist_value  (test_value),
    .mbist_clear  (test_clear),
    .mbist_fail   (mbist_fail[8])
  );

  mpc_ram_256x64 u_data0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .enable       (data_enable[0]),
    .write        (data_write[0]),
    .addr         (data_addr[0]),
    .write_data   (data_wdata[0]),
    .read_data    (data_read[0]),
    .mbist_active (test_active),
    .mbist_enable (test_enable[0]),
    .mbist_write  (test_write),
    .mbist_read   (test_read),
    .mbist_addr   (test_addr),
    .mbist_value  (test_value),
    .mbist_clear  (test_clear),
    .mbist_fail   (mbist_fail[0])
  );

  // way 1
  mpc_regfile_32x46 u_tag1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .read_enable  (tag_read_enable),
    .read_addr    (s1_set),
    .read_data    (tag_read[1]),
    .write_enable (tag_write_enable[1]),
    .write_addr   (s3_set),
    .write_data   (s3_tag_data),
    .mbist_active (test_active),
    .mbist_enable (test_enable[1]),
    .mbist_write  (test_write),
    .mbist_read   (test_read),
    .mbist_addr   (test_addr),
    .mbist_value  (test_value),
    .mbist_clear  (test_clear),
    .mbist_fail   (mbist_fail[9])
  );

  mpc_ram_256x64 u_data1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .enable       (data_enable[1]),
    .write        (data_write[1]),
    .addr         (data_addr[1]),
    .write_data   (data_wdata[1]),
    .read_data    (data_read[1]),
    .mbist_active (test_active),
    .mbist_enable (test_enable[1]),
    .mbist_write  (test_write),
    .mbist_read   (test_read),
    .mbist_addr   (test_addr),
    .mbist_value  (test_value),
    .mbist_clear  (test_clear),
    .mbist_fail   (mbist_fail[1])
  );

  // way 2
  mpc_regfile_32x46 u_tag2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .read_enable  (tag_read_enable),
    .read_addr    (s1_set),
    .read_data    (tag_read[2]),
    .write_enable (tag_write_enable[2]),
    .write_addr   (s3_set),
    .write_data   (s3_tag_data),
    .mbist_active (test_active),
    .mbist_enable (test_enable[2]),
    .mbist_write  (test_write),
    .mbist_read   (test_read),
    .mbist_addr   (test_addr),
    .mbist_value  (test_value),
    .mbist_clear  (test_clear),
    .mbist_fail   (mbist_fail[10])
  );

  mpc_ram_256x64 u_data2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .enable       (data_enable[2]),
    .write        (data_write[2]),
    .addr         (data_addr[2]),
    .write_data   (data_wdata[2]),
    .read_data    (data_read[2]),
    .mbist_active (test_active),
    .mbist_enable (test_enable[2]),
    .mbist_write  (test_write),
    .mbist_read   (test_read),
    .mbist_addr   (test_addr),
    .mbist_value  (test_value),
    .mbist_clear  (test_clear),
    .mbist_fail   (mbist_fail[2])
  );

  // way 3
  mpc_regfile_32x46 u_tag3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .read_enable  (tag_read_enable),
    .read_addr    (s1_set),
    .read_data    (tag_read[3]),
    .write_enable (tag_write_enable[3]),
    .write_addr   (s3_set),
    .write_data   (s3_tag_data),
    .mbist_active (test_active),
    .mbist_enable (test_enable[3]),
    .mbist_write  (test_write),
    .mbist_read   (test_read),
    .mbist_addr   (test_addr),
    .mbist_value  (test_value),
    .mbist_clear  (test_clear),
    .mbist_fail   (mbist_fail[11])
  );

  mpc_ram_256x64 u_data3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .enable       (data_enable[3]),
    .write        (data_write[3]),
    .addr         (data_addr[3]),
    .write_data   (data_wdata[3]),
    .read_data    (data_read[3]),
    .mbist_active (test_active),
    .mbist_enable (test_enable[3]),
    .mbist_write  (test_write),
    .mbist_read   (test_read),
    .mbist_addr   (test_addr),
    .mbist_value  (test_value),
    .mbist_clear  (test_clear),
    .mbist_fail   (mbist_fail[3])
  );

  // way 4
  mpc_regfile_32x46 u_tag4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .read_enable  (tag_read_enable),
    .read_addr    (s1_set),
    .read_data    (tag_read[4]),
    .write_enable (tag_write_enable[4]),
    .write_addr   (s3_set),
    .write_data   (s3_tag_data),
    .mbist_active (test_active),
    .mbist_enable (test_enable[4]),
    .mbist_write  (test_write),
    .mbist_read   (test_read),
    .mbist_addr   (test_addr),
    .mbist_value  (test_value),
    .mbist_clear  (test_clear),
    .mbist_fail   (mbist_fail[12])
  );

  mpc_ram_256x64 u_data4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .enable       (data_enable[4]),
    .write        (data_write[4]),
    .addr         (data_addr[4]),
    .write_data   (data_wdata[4]),
    .read_data    (data_read[4]),
    .mbist_active (test_active),
    .mbist_enable (test_enable[4]),
    .mbist_write  (test_write),
    .mbist_read   (test_read),
    .mbist_addr   (test_addr),
    .mbist_value  (test_value),
    .mbist_clear  (test_clear),
    .mbist_fail   (mbist_fail[4])
  );

  // way 5
  mpc_regfile_32x46 u_tag5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .read_enable  (tag_read_enable),
    .read_addr    (s1_set),
    .read_data    (tag_read[5]),
    .write_enable (tag_write_enable[5]),
    .write_addr   (s3_set),
    .write_data   (s3_tag_data),
    .mbist_active (test_active),
    .mbist_enable (test_enable[5]),
    .mbist_write  (test_write),
    .mbist_read   (test_read),
    .mbist_addr   (test_addr),
    .mbist_value  (test_value),
    .mbist_clear  (test_clear),
    .mbist_fail   (mbist_fail[13])
  );

  mpc_ram_256x64 u_data5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .enable       (data_enable[5]),
    .write        (data_write[5]),
    .addr         (data_addr[5]),
    .write_data   (data_wdata[5]),
    .read_data    (data_read[5]),
    .mbist_active (test_active),
    .mbist_enable (test_enable[5]),
    .mbist_write  (test_write),
    .mbist_read   (test_read),
    .mbist_addr   (test_addr),
    .mbist_value  (test_value),
    .mbist_clear  (test_clear),
    .mbist_fail   (mbist_fail[5])
  );

  // way 6
  mpc_regfile_32x46 u_tag6 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .read_enable  (tag_read_enable),
    .read_addr    (s1_set),
    .read_data    (tag_read[6]),
    .write_enable (tag_write_enable[6]),
    .write_addr   (s3_set),
    .write_data   (s3_tag_data),
    .mbist_active (test_active),
    .mbist_enable (test_enable[6]),
    .mbist_write  (test_write),
    .mbist_read   (test_read),
    .mbist_addr   (test_addr),
    .mbist_value  (test_value),
    .mbist_clear  (test_clear),
    .mbist_fail   (mbist_fail[14])
  );

  mpc_ram_256x64 u_data6 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .enable       (data_enable[6]),
    .write        (data_write[6]),
    .addr         (data_addr[6]),
    .write_data   (data_wdata[6]),
    .read_data    (data_read[6]),
    .mbist_active (test_active),
    .mbist_enable (test_enable[6]),
    .mbist_write  (test_write),
    .mbist_read   (test_read),
    .mbist_addr   (test_addr),
    .mbist_value  (test_value),
    .mbist_clear  (test_clear),
    .mbist_fail   (mbist_fail[6])
  );

  // way 7
  mpc_regfile_32x46 u_tag7 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .read_enable  (tag_read_enable),
    .read_addr    (s1_set),
    .read_data    (tag_read[7]),
    .write_enable (tag_write_enable[7]),
    .write_addr   (s3_set),
    .write_data   (s3_tag_data),
    .mbist_active (test_active),
    .mbist_enable (test_enable[7]),
    .mbist_write  (test_write),
    .mbist_read   (test_read),
    .mbist_addr   (test_addr),
    .mbist_value  (test_value),
    .mbist_clear  (test_clear),
    .mbist_fail   (mbist_fail[15])
  );

  mpc_ram_256x64 u_data7 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .enable       (data_enable[7]),
    .write        (data_write[7]),
    .addr         (data_addr[7]),
    .write_data   (data_wdata[7]),
    .read_data    (data_read[7]),
    .mbist_active (test_active),
    .mbist_enable (test_enable[7]),
    .mbist_write  (test_write),
    .mbist_read   (test_read),
    .mbist_addr   (test_addr),
    .mbist_value  (test_value),
    .mbist_clear  (test_clear),
    .mbist_fail   (mbist_fail[7])
  );

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

endmodule
