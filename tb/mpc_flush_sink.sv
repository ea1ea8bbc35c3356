// =============================================================================
// mpc_flush_sink.sv: flush stream sink and completion source
// =============================================================================

module mpc_flush_sink (
  input  logic        flush_valid,
  output logic        flush_ready,
  input  logic [63:0] flush_data,
  input  logic        flush_last,
  output logic        flush_done_valid,
  output logic [4:0]  flush_done_id
);

  import mpc_model_pkg::*;

  // ===========================================================================
  // Settings from the test program
  // ===========================================================================

  int ready_percent = 80;
  int delay_min     = 2;
  int delay_max     = 60;
  bit hold_done     = 1'b0;
  bit check_on      = 1'b0;

  // ===========================================================================
  // Packets and completions
  // ===========================================================================

  typedef struct {
    int     id;
    page_t  page;
    longint due;
    word_t  data [8];
  } completion_t;

  int          beat           = 0;
  page_t       packet_page    = '0;
  int          packet_version = 0;
  int          packet_id      = 0;
  longint      header_edge    = 0;
  word_t       packet_data [8];

  completion_t owed [$];
  bit          id_busy [int];
  page_t       flushed [$];
  longint      flushed_edge [$];

  bit          done_shown  = 1'b0;
  completion_t done_now;
  bit          bogus_shown = 1'b0;
  int          bogus_id    = 0;

  bit          held        = 1'b0;
  logic [63:0] held_data   = '0;
  logic        held_last   = 1'b0;
  bit          ready_next  = 1'b0;

  function automatic void reset();
    beat = 0;
    owed.delete();
    id_busy.delete();
    done_shown  = 1'b0;
    bogus_shown = 1'b0;
    held        = 1'b0;
  endfunction

  // a completion for an ID with no flush outstanding
  function automatic void send_bogus(int id);
    bogus_id    = id;
    bogus_shown = 1'b1;
  endfunction

  function automatic int flushes_of(page_t page, longint since);
    int count;
    count = 0;
    foreach (flushed[i]) begin
      if (flushed[i] == page && flushed_edge[i] >= since) begin
        count++;
      end
    end
    return count;
  endfunction

  // ===========================================================================
  // Sample point
  // ===========================================================================

  function automatic void take_header(logic [63:0] header);
    string where;
    packet_page    = header[28:0];
    packet_version = int'(header[39:32]);
    packet_id      = int'(header[44:40]);
    header_edge    = model::edge_now;
    where = $sformatf("flush header %h (page %h version %0d id %02h)", header, packet_page,
                      packet_version, packet_id);
    if (header[31:29] != 3'd0 || header[63:45] != 19'd0) begin
      model::fail($sformatf("%s: reserved bits set", where));
    end
    if (header[44:43] != header[1:0]) begin
      model::fail($sformatf("%s: flush id bank %0d is not the page's bank %0d", where, header[44:43], header[1:0]));
    end
    if (id_busy.exists(packet_id)) begin
      model::fail($sformatf("%s: id reused before its completion", where));
    end
    if (!model::touched.exists(packet_page)) begin
      model::fail($sformatf("%s: page never requested", where));
    end
    model::flush_header(packet_page);
    model::note($sformatf("%s", where));
  endfunction

  function automatic void sample();

    // completion sent at this edge
    if (done_shown) begin
      model::flush_completed(done_now.page, done_now.data);
      id_busy.delete(done_now.id);
      done_shown = 1'b0;
    end
    if (bogus_shown) begin
      model::status_event(ST_DONE, 12);
      bogus_shown = 1'b0;
    end

    // stream rules
    if (check_on && held && (!flush_valid || flush_data != held_data || flush_last != held_last)) begin
      model::fail($sformatf("flush beat changed before its transfer: valid %0d data %h last %0d, was %h last %0d",
                            flush_valid, flush_data, flush_last, held_data, held_last));
    end
    held      = check_on && flush_valid && !flush_ready;
    held_data = flush_data;
    held_last = flush_last;

    // beats
    if (check_on && flush_valid && flush_ready) begin
      if (flush_last != (beat == 8)) begin
        model::fail($sformatf("flush_last %0d on beat %0d of a packet", flush_last, beat));
      end
      if (beat == 0) begin
        take_header(flush_data);
        beat = 1;
      end else begin
        packet_data[beat - 1] = flush_data;
        if (beat == 8) begin
          completion_t item;
          model::flush_packet(packet_page, packet_version, packet_data, header_edge);
          item.id   = packet_id;
          item.page = packet_page;
          item.due  = model::edge_now + longint'(model::range(delay_min, delay_max));
          item.data = packet_data;
          owed.push_back(item);
          id_busy[packet_id] = 1'b1;
          flushed.push_back(packet_page);
          flushed_edge.push_back(model::edge_now);
          beat = 0;
        end else begin
          beat++;
        end
      end
    end

    // next completion, in any order
    if (!hold_done && !bogus_shown && owed.size() > 0) begin
      int choices [$];
      foreach (owed[i]) begin
        if (owed[i].due <= model::edge_now) begin
          choices.push_back(i);
        end
      end
      if (choices.size() > 0) begin
        int pick;
        pick       = choices[model::range(0, choices.size() - 1)];
        done_now   = owed[pick];
        done_shown = 1'b1;
        owed.delete(pick);
      end
    end
    ready_next = model::chance(ready_percent);
  endfunction

  // ===========================================================================
  // Drive point
  // ===========================================================================

  function automatic void drive();
    flush_ready      = ready_next;
    flush_done_valid = done_shown || bogus_shown;
    if (done_shown) begin
      flush_done_id = 5'(done_now.id);
    end else if (bogus_shown) begin
      flush_done_id = 5'(bogus_id);
    end else begin
      flush_done_id = 5'(model::random32());
    end
  endfunction

  initial begin
    flush_ready      = 1'b0;
    flush_done_valid = 1'b0;
    flush_done_id    = '0;
  end

endmodule
