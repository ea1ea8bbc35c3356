// =============================================================================
// mpc_bank_miss_queue.sv: parked requests, page match and replay order
// =============================================================================

module mpc_bank_miss_queue #(
  parameter int SLOTS     = 12,
  parameter int ENGINES   = 4,
  parameter int SLOT_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clear,

  // E3 page match
  input  logic [21:0]          match_tag,
  input  logic [4:0]           match_set,
  output logic                 match_any,
  output logic [1:0]           match_kind,
  output logic [2:0]           match_engine,

  // E3 park
  input  logic                 park_offer,
  input  logic                 park,
  input  logic                 park_update,
  input  logic [5:0]           park_id,
  input  logic [2:0]           park_word,
  input  logic [63:0]          park_entry,
  input  logic [15:0]          park_seq,
  input  logic [1:0]           park_kind,
  input  logic [2:0]           park_engine,
  input  logic                 park_cause,

  // E3 replay served
  input  logic                 retire,
  input  logic [SLOT_BITS-1:0] retire_slot,

  // E3 engine allocated for a page that waited without one
  input  logic                 attach,
  input  logic [2:0]           attach_engine,
  input  logic [SLOT_BITS-1:0] attach_slot,

  // E3 release check
  input  logic [SLOT_BITS-1:0] query_slot,
  input  logic [2:0]           query_engine,
  output logic                 query_other_fill,

  // engine status
  input  logic [7:0]           engine_installed,
  input  logic [7:0]           engine_staged,
  input  logic                 allocate_ready,
  output logic [ENGINES-1:0]   flush_slots,
  output logic                 none_any,
  output logic [SLOT_BITS:0]   free_count,

  // replay candidate for E1
  output logic                 candidate_valid,
  output logic [SLOT_BITS-1:0] candidate_slot,
  output logic                 candidate_allocate,
  output logic                 candidate_update,
  output logic [5:0]           candidate_id,
  output logic [21:0]          candidate_tag,
  output logic [4:0]           candidate_set,
  output logic [2:0]           candidate_word,
  output logic [63:0]          candidate_entry,
  output logic [15:0]          candidate_seq,
  output logic [1:0]           candidate_kind,
  output logic [2:0]           candidate_engine,
  output logic                 candidate_cause,
  output logic                 other_ready,
  input  logic                 inject
);

  localparam logic [1:0] KIND_NONE  = 2'd0;
  localparam logic [1:0] KIND_FILL  = 2'd1;
  localparam logic [1:0] KIND_FLUSH = 2'd2;

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] valid;
  logic [SLOTS-1:0] in_flight;
  logic [SLOTS-1:0] cause;
  logic [1:0]       kind   [SLOTS];
  logic [2:0]       engine [SLOTS];
  logic             update [SLOTS];
  logic [5:0]       id     [SLOTS];
  logic [21:0]      tag    [SLOTS];
  logic [4:0]       set    [SLOTS];
  logic [2:0]       word   [SLOTS];
  logic [63:0]      entry  [SLOTS];
  logic [15:0]      seq    [SLOTS];

  // older[i][j] is set while slot i was parked before slot j
  logic [SLOTS-1:0] older [SLOTS];

  logic [SLOTS-1:0] park_select;
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] candidate;

  // ---------------------------------------------------------------------------
  // Free slot and counts
  // ---------------------------------------------------------------------------

  assign park_select = ~valid & (valid + {{(SLOTS-1){1'b0}}, 1'b1});

  always_comb begin
    free_count = '0;
    none_any   = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      free_count = free_count + {{SLOT_BITS{1'b0}}, ~valid[i]};
      none_any   = none_any | (valid[i] & (kind[i] == KIND_NONE));
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      flush_slots[e] = 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        if (valid[i] && kind[i] == KIND_FLUSH && engine[i] == 3'(e)) begin
          flush_slots[e] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Page match
  // ---------------------------------------------------------------------------

  // Every parked slot of one page carries the same kind and engine, so the
  // matches can be merged by OR.
  always_comb begin
    match_kind   = '0;
    match_engine = '0;
    for (int i = 0; i < SLOTS; i++) begin
      match[i]     = valid[i] & (tag[i] == match_tag) & (set[i] == match_set);
      match_kind   = match_kind   | ({2{match[i]}} & kind[i]);
      match_engine = match_engine | ({3{match[i]}} & engine[i]);
    end
  end

  assign match_any = (match != '0);

  always_comb begin
    query_other_fill = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (valid[i] && kind[i] == KIND_FILL && engine[i] == query_engine
          && SLOT_BITS'(i) != query_slot) begin
        query_other_fill = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot updates
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid     <= '0;
      in_flight <= '0;
      cause     <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        kind[i]   <= KIND_NONE;
        engine[i] <= '0;
        older[i]  <= '0;
      end
    end else if (clear) begin
      valid     <= '0;
      in_flight <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (park && park_select[i]) begin
          valid[i]     <= 1'b1;
          in_flight[i] <= 1'b0;
          cause[i]     <= park_cause;
          kind[i]      <= park_kind;
          engine[i]    <= park_engine;
          older[i]     <= '0;
        end else begin
          if (retire && retire_slot == SLOT_BITS'(i)) begin
            valid[i] <= 1'b0;
          end
          if (attach && match[i]) begin
            kind[i]   <= KIND_FILL;
            engine[i] <= attach_engine;
          end
          if (attach && attach_slot == SLOT_BITS'(i)) begin
            cause[i]     <= 1'b1;
            in_flight[i] <= 1'b0;
          end else if (inject && candidate[i]) begin
            in_flight[i] <= 1'b1;
          end
          if (park) begin
            older[i] <= older[i] | (park_select & {SLOTS{valid[i]}});
          end
        end
      end
    end
  end

  // The request payload goes to the lowest free slot whenever a new request
  // is in E3, and only the valid bit waits for the late park decision.
  for (genvar i = 0; i < SLOTS; i++) begin : g_payload
    logic        payload_clk;
    logic        slot_update;
    logic [5:0]  slot_id;
    logic [21:0] slot_tag;
    logic [4:0]  slot_set;
    logic [2:0]  slot_word;
    logic [63:0] slot_entry;
    logic [15:0] slot_seq;

    mpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (park_offer & park_select[i]),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      slot_update <= park_update;
      slot_id     <= park_id;
      slot_tag    <= match_tag;
      slot_set    <= match_set;
      slot_word   <= park_word;
      slot_entry  <= park_entry;
      slot_seq    <= park_seq;
    end

    assign update[i] = slot_update;
    assign id[i]     = slot_id;
    assign tag[i]    = slot_tag;
    assign set[i]    = slot_set;
    assign word[i]   = slot_word;
    assign entry[i]  = slot_entry;
    assign seq[i]    = slot_seq;
  end

  // ---------------------------------------------------------------------------
  // Replay candidate
  // ---------------------------------------------------------------------------

  // A slot replays once its engine has installed the page or staged the
  // flush. A slot without an engine is offered for allocation.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      ready[i] = valid[i] & ~in_flight[i];
      case (kind[i])
        KIND_FILL:  ready[i] = ready[i] & engine_installed[engine[i]];
        KIND_FLUSH: ready[i] = ready[i] & engine_staged[engine[i]];
        default:    ready[i] = ready[i] & allocate_ready;
      endcase
    end
  end

  // oldest ready slot
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      candidate[i] = ready[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (ready[j] && older[j][i]) begin
          candidate[i] = 1'b0;
        end
      end
    end
  end

  assign candidate_valid = (candidate != '0);
  assign other_ready     = ((ready & ~candidate) != '0);

  always_comb begin
    candidate_slot     = '0;
    candidate_allocate = 1'b0;
    candidate_update   = 1'b0;
    candidate_id       = '0;
    candidate_tag      = '0;
    candidate_set      = '0;
    candidate_word     = '0;
    candidate_entry    = '0;
    candidate_seq      = '0;
    candidate_kind     = '0;
    candidate_engine   = '0;
    candidate_cause    = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      candidate_slot     = candidate_slot     | ({SLOT_BITS{candidate[i]}} & SLOT_BITS'(i));
      candidate_allocate = candidate_allocate | (candidate[i] & (kind[i] == KIND_NONE));
      candidate_update   = candidate_update   | (candidate[i] & update[i]);
      candidate_id       = candidate_id       | ({6{candidate[i]}} & id[i]);
      candidate_tag      = candidate_tag      | ({22{candidate[i]}} & tag[i]);
      candidate_set      = candidate_set      | ({5{candidate[i]}} & set[i]);
      candidate_word     = candidate_word     | ({3{candidate[i]}} & word[i]);
      candidate_entry    = candidate_entry    | ({64{candidate[i]}} & entry[i]);
      candidate_seq      = candidate_seq      | ({16{candidate[i]}} & seq[i]);
      candidate_kind     = candidate_kind     | ({2{candidate[i]}} & kind[i]);
      candidate_engine   = candidate_engine   | ({3{candidate[i]}} & engine[i]);
      candidate_cause    = candidate_cause    | (candidate[i] & cause[i]);
    end
  end

endmodule
