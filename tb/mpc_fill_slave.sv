// =============================================================================
// mpc_fill_slave.sv: AXI4 read subordinate holding the DRAM map
// =============================================================================

module mpc_fill_slave (
  input  logic        fill_arvalid,
  output logic        fill_arready,
  input  logic [39:0] fill_araddr,
  input  logic [4:0]  fill_arid,
  input  logic [7:0]  fill_arlen,
  input  logic [2:0]  fill_arsize,
  input  logic [1:0]  fill_arburst,
  output logic        fill_rvalid,
  input  logic        fill_rready,
  output logic [63:0] fill_rdata,
  output logic [4:0]  fill_rid,
  output logic [1:0]  fill_rresp,
  output logic        fill_rlast
);

  import mpc_model_pkg::*;

  // ===========================================================================
  // Settings from the test program
  // ===========================================================================

  int ready_percent  = 70;
  int latency_min    = 4;
  int latency_max    = 40;
  int beat_gap       = 20;
  int error_percent  = 0;
  bit hold_all       = 1'b0;
  bit hold_page [page_t];
  bit check_on       = 1'b0;

  // ===========================================================================
  // Reads in flight
  // ===========================================================================

  typedef struct {
    page_t  page;
    int     beat;
    longint start;
    word_t  data [8];
    int     error_beat;
  } read_t;

  read_t  reads [int];
  page_t  fetched [$];
  longint fetched_edge [$];
  longint burst_end [page_t];
  int     errors_sent = 0;

  bit          ar_waiting   = 1'b0;
  logic [39:0] ar_address   = '0;
  logic [4:0]  ar_id        = '0;

  bit          beat_shown   = 1'b0;
  int          beat_id      = 0;
  bit          arready_next = 1'b0;

  function automatic void reset();
    reads.delete();
    beat_shown = 1'b0;
    ar_waiting = 1'b0;
  endfunction

  function automatic void release_page(page_t page);
    hold_page.delete(page);
  endfunction

  function automatic bit in_flight(page_t page);
    foreach (reads[id]) begin
      if (reads[id].page == page) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit fetched_since(page_t page, longint since);
    foreach (fetched[i]) begin
      if (fetched[i] == page && fetched_edge[i] >= since) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ===========================================================================
  // Sample point
  // ===========================================================================

  function automatic void accept_address();
    page_t page;
    read_t item;
    int    id;
    string where;
    id    = int'(fill_arid);
    where = $sformatf("fill AR addr %h id %02h", fill_araddr, fill_arid);
    if (reads.exists(id)) begin
      model::fail($sformatf("%s: id reused while its burst of page %h is outstanding", where, reads[id].page));
      return;
    end
    if (!model::decode_address(fill_araddr, int'(fill_arid[4:3]), page)) begin
      model::fail($sformatf("%s: no requested page of bank %0d at this address (MAP_BASE %h)",
                            where, fill_arid[4:3], model::base_now));
      return;
    end
    if (in_flight(page)) begin
      model::fail($sformatf("%s: second fill of page %h while one is in flight", where, page));
    end
    model::fill_issued(page);
    item.page  = page;
    item.beat  = 0;
    item.start = model::edge_now + longint'(model::range(latency_min, latency_max));
    for (int e = 0; e < 8; e++) begin
      item.data[e] = model::map_value(page, e);
    end
    item.error_beat = model::chance(error_percent) ? int'(model::range(0, 7)) : -1;
    reads[id] = item;
    fetched.push_back(page);
    fetched_edge.push_back(model::edge_now);
    model::note($sformatf("%s: fill of page %h", where, page));
  endfunction

  function automatic void sample();

    // AR channel rules
    if (check_on) begin
      if (ar_waiting && (!fill_arvalid || fill_araddr != ar_address || fill_arid != ar_id)) begin
        model::fail($sformatf("fill AR changed before its transfer: valid %0d addr %h id %02h, was addr %h id %02h",
                              fill_arvalid, fill_araddr, fill_arid, ar_address, ar_id));
      end
      if (fill_arvalid && fill_araddr[5:0] != 6'd0) begin
        model::fail($sformatf("fill AR addr %h is not 64-byte aligned", fill_araddr));
      end
    end
    if (fill_arvalid && fill_arready && check_on) begin
      accept_address();
    end
    ar_waiting = check_on && fill_arvalid && !fill_arready;
    ar_address = fill_araddr;
    ar_id      = fill_arid;

    // R channel
    if (beat_shown && fill_rready) begin
      read_t item;
      item = reads[beat_id];
      model::note($sformatf("fill beat %0d of page %h id %02h", item.beat, item.page, beat_id));
      if (item.error_beat == item.beat) begin
        model::status_event(ST_FILL, 12);
        errors_sent++;
      end
      item.beat++;
      if (item.beat == 8) begin
        burst_end[item.page] = model::edge_now;
        reads.delete(beat_id);
      end else begin
        reads[beat_id] = item;
      end
      beat_shown = 1'b0;
    end

    // next beat, any ready burst
    if (!beat_shown && !hold_all && !model::chance(beat_gap)) begin
      int choices [$];
      foreach (reads[id]) begin
        if (reads[id].start <= model::edge_now && !hold_page.exists(reads[id].page)) begin
          choices.push_back(id);
        end
      end
      if (choices.size() > 0) begin
        beat_id    = choices[model::range(0, choices.size() - 1)];
        beat_shown = 1'b1;
      end
    end
    arready_next = model::chance(ready_percent);
  endfunction

  // ===========================================================================
  // Drive point
  // ===========================================================================

  function automatic void drive();
    fill_arready = arready_next;
    fill_rvalid  = beat_shown;
    if (beat_shown) begin
      fill_rdata = reads[beat_id].data[reads[beat_id].beat];
      fill_rid   = 5'(beat_id);
      fill_rresp = (reads[beat_id].error_beat == reads[beat_id].beat) ? 2'b10 : 2'b00;
      fill_rlast = (reads[beat_id].beat == 7);
    end else begin
      fill_rdata = {model::random32(), model::random32()};
      fill_rid   = 5'(model::random32());
      fill_rresp = 2'(model::random32());
      fill_rlast = 1'(model::random32());
    end
  endfunction

  initial begin
    fill_arready = 1'b0;
    fill_rvalid  = 1'b0;
    fill_rdata   = '0;
    fill_rid     = '0;
    fill_rresp   = '0;
    fill_rlast   = 1'b0;
  end

endmodule
