// =============================================================================
// mpc_bank_fill_engine.sv: one fill engine with flush and burst buffer
// =============================================================================

module mpc_bank_fill_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  // E3 results for this engine
  input  logic        allocate_offer,
  input  logic [21:0] allocate_tag,
  input  logic [4:0]  allocate_set,
  input  logic        allocate_lookup,
  input  logic        victim_offer,
  input  logic        victim_valid,
  input  logic        victim_found,
  input  logic [7:0]  victim_way,
  input  logic        victim_dirty,
  input  logic [21:0] victim_tag,
  input  logic [7:0]  victim_version,
  input  logic        victim_rearm,
  input  logic        install,
  input  logic        flush_release,
  input  logic        fill_release,
  input  logic        rearm,

  // pipeline operations
  input  logic        op_inject,
  input  logic        op_retire,
  output logic        op_pending,
  output logic [1:0]  op_kind,

  // fill request and beats
  output logic        request_pending,
  input  logic        request_taken,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,

  // data macro access for fill writes and flush reads
  output logic        access_want,
  output logic        access_write,
  output logic [2:0]  access_word,
  output logic [63:0] access_data,
  output logic        starving,
  input  logic        access_grant,

  // flush
  output logic        flush_port_want,
  input  logic        flush_read_enable,
  input  logic        flush_done,
  input  logic        flush_slots,

  // status for the tag stage
  output logic        active,
  output logic        installed,
  output logic        flush_blocking,
  output logic        staged,
  output logic [21:0] page_tag,
  output logic [4:0]  page_set,
  output logic [7:0]  way,
  output logic        insert_lookup,
  output logic [21:0] flush_tag,
  output logic [7:0]  flush_version
);

  // ---------------------------------------------------------------------------
  // States and operation codes
  // ---------------------------------------------------------------------------

  localparam logic [2:0] IDLE        = 3'd0;
  localparam logic [2:0] NEED_VICTIM = 3'd1;
  localparam logic [2:0] FLUSH       = 3'd2;
  localparam logic [2:0] FLUSH_WAIT  = 3'd3;
  localparam logic [2:0] FILL        = 3'd4;
  localparam logic [2:0] INSTALLED   = 3'd5;

  localparam logic [1:0] OP_VICTIM  = 2'd0;
  localparam logic [1:0] OP_INSTALL = 2'd1;
  localparam logic [1:0] OP_RELEASE = 2'd2;

  logic [2:0]  state;
  logic        retry;
  logic        op_in_flight;
  logic        request_sent;
  logic [3:0]  received;
  logic [3:0]  written;
  logic [3:0]  read_count;
  logic        done_seen;
  logic [3:0]  wait_count;
  logic [63:0] buffer [8];
  logic        victim_fill;
  logic        victim_flush;
  logic        victim_miss;
  logic        written_all;

  assign written_all  = written[3];
  assign victim_fill  = victim_valid & victim_found & ~victim_dirty;
  assign victim_flush = victim_valid & victim_found & victim_dirty;
  assign victim_miss  = victim_valid & ~victim_found;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (clear) begin
      state <= IDLE;
    end else if (victim_fill) begin
      state <= FILL;
    end else if (victim_flush) begin
      state <= FLUSH;
    end else if (victim_miss || flush_release) begin
      state <= NEED_VICTIM;
    end else if (install) begin
      state <= INSTALLED;
    end else if (fill_release) begin
      state <= IDLE;
    end else if (state == FLUSH && access_grant && read_count == 4'd7) begin
      state <= FLUSH_WAIT;
    end
  end

  // page and victim
  // The lowest idle engine takes the page of every request in E3, and an
  // engine takes the victim of every choice made for it, so these registers
  // do not wait for the late hit result. Only the state does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_tag      <= '0;
      page_set      <= '0;
      insert_lookup <= 1'b0;
      way           <= '0;
      flush_tag     <= '0;
      flush_version <= '0;
    end else begin
      if (allocate_offer) begin
        page_tag      <= allocate_tag;
        page_set      <= allocate_set;
        insert_lookup <= allocate_lookup;
      end
      if (victim_offer) begin
        way           <= victim_way;
        flush_tag     <= victim_tag;
        flush_version <= victim_version;
      end
    end
  end

  // victim retry
  // A failed choice is retried only after something in the set or the
  // watermark has changed, so the retries cannot take every pipeline slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry <= 1'b0;
    end else if (clear) begin
      retry <= 1'b0;
    end else if (victim_miss) begin
      retry <= victim_rearm | rearm;
    end else if (flush_release) begin
      retry <= 1'b1;
    end else if (state == NEED_VICTIM && rearm) begin
      retry <= 1'b1;
    end else if (op_inject) begin
      retry <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_in_flight <= 1'b0;
    end else if (clear || op_retire) begin
      op_in_flight <= 1'b0;
    end else if (op_inject) begin
      op_in_flight <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill request, beats and writes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_sent <= 1'b0;
    end else if (victim_fill) begin
      request_sent <= 1'b0;
    end else if (request_taken) begin
      request_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
    end else if (victim_fill) begin
      received <= '0;
    end else if (beat_valid && state == FILL && !received[3]) begin
      received <= received + 4'd1;
    end
  end

  // burst buffer, one clock gate per beat
  for (genvar k = 0; k < 8; k++) begin : g_beat
    logic        beat_enable;
    logic        beat_clk;
    logic [63:0] beat_word;

    assign beat_enable = beat_valid & (state == FILL) & (received == 4'(k));

    mpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_enable),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_word <= beat_data;
    end

    assign buffer[k] = beat_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (victim_fill) begin
      written <= '0;
    end else if (state == FILL && access_grant) begin
      written <= written + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Flush reads and completion
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
    end else if (victim_flush) begin
      read_count <= '0;
    end else if (state == FLUSH && access_grant) begin
      read_count <= read_count + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
    end else if (clear || victim_flush) begin
      done_seen <= 1'b0;
    end else if (flush_done) begin
      done_seen <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Data macro access
  // ---------------------------------------------------------------------------

  assign access_write = (state == FILL);
  assign access_word  = (state == FILL) ? written[2:0] : read_count[2:0];
  assign access_want  = ((state == FILL) & (written != received))
                      | ((state == FLUSH) & flush_read_enable);

  assign access_data = buffer[written[2:0]];

  // starvation count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (!access_want || access_grant) begin
      wait_count <= '0;
    end else if (!wait_count[3]) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  assign starving = wait_count[3];

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign active          = (state != IDLE);
  assign installed       = (state == INSTALLED);
  assign flush_blocking  = (state == FLUSH);
  assign staged          = (state == FLUSH_WAIT);
  assign flush_port_want = (state == FLUSH);
  assign request_pending = (state == FILL) & ~request_sent;

  always_comb begin
    op_pending = 1'b0;
    op_kind    = OP_VICTIM;
    if (!op_in_flight) begin
      if (state == NEED_VICTIM && retry) begin
        op_pending = 1'b1;
        op_kind    = OP_VICTIM;
      end else if (state == FILL && written_all) begin
        op_pending = 1'b1;
        op_kind    = OP_INSTALL;
      end else if (state == FLUSH_WAIT && done_seen && !flush_slots) begin
        op_pending = 1'b1;
        op_kind    = OP_RELEASE;
      end
    end
  end

endmodule
