// =============================================================================
// mpc_request_driver.sv: lookup and update port driver and monitor
// =============================================================================

module mpc_request_driver (
  output logic        lookup_valid,
  input  logic        lookup_ready,
  output logic [31:0] lookup_lba,
  output logic [5:0]  lookup_id,
  input  logic        lookup_resp_valid,
  input  logic [5:0]  lookup_resp_id,
  input  logic [63:0] lookup_resp_entry,

  output logic        update_valid,
  input  logic        update_ready,
  output logic [31:0] update_lba,
  output logic [63:0] update_entry,
  output logic [15:0] update_seq
);

  import mpc_model_pkg::*;

  // ===========================================================================
  // Request queues
  // ===========================================================================

  typedef struct {
    logic [31:0] lba;
    int          id;
  } lookup_request_t;

  typedef struct {
    logic [31:0] lba;
    word_t       value;
    logic [15:0] segment;
  } update_request_t;

  lookup_request_t lookup_queue [$];
  update_request_t update_queue [$];

  // presented requests, held until they transfer
  bit              lookup_shown = 1'b0;
  lookup_request_t lookup_now;
  bit              update_shown = 1'b0;
  update_request_t update_now;

  // random idle cycles between requests, in percent
  int              lookup_idle = 0;
  int              update_idle = 0;

  // ===========================================================================
  // Statistics
  // ===========================================================================

  longint lookup_count       = 0;
  longint update_count       = 0;
  int     latency_max        = 0;
  int     latency_last       = 0;
  longint last_accept_edge   = 0;
  longint last_response_edge = 0;
  bit     hold_in_reset      = 1'b1;

  // ===========================================================================
  // Interface for the test program
  // ===========================================================================

  function automatic void lookup(logic [31:0] lba, int id = -1);
    lookup_request_t item;
    item.lba = lba;
    item.id  = id;
    lookup_queue.push_back(item);
  endfunction

  function automatic void update(logic [31:0] lba, logic [15:0] segment);
    update_request_t item;
    item.lba     = lba;
    item.value   = model::fresh_value();
    item.segment = segment;
    update_queue.push_back(item);
  endfunction

  // show the queued requests at the next drive point, reset or not
  function automatic void present_now();
    if (!lookup_shown && lookup_queue.size() > 0) begin
      lookup_now = lookup_queue.pop_front();
      if (lookup_now.id < 0) begin
        lookup_now.id = free_id();
      end
      lookup_shown = 1'b1;
    end
    if (!update_shown && update_queue.size() > 0) begin
      update_now   = update_queue.pop_front();
      update_shown = 1'b1;
    end
  endfunction

  function automatic int waiting();
    return lookup_queue.size() + update_queue.size() + int'(lookup_shown) + int'(update_shown);
  endfunction

  function automatic void drop_all();
    lookup_queue.delete();
    update_queue.delete();
    lookup_shown = 1'b0;
    update_shown = 1'b0;
  endfunction

  function automatic bit id_free(int id);
    return (model::outstanding_of(id) == 0) && !(lookup_shown && lookup_now.id == id);
  endfunction

  function automatic int free_id();
    int start;
    start = int'(model::range(0, 63));
    for (int i = 0; i < 64; i++) begin
      if (id_free((start + i) % 64)) begin
        return (start + i) % 64;
      end
    end
    return -1;
  endfunction

  // ===========================================================================
  // Sample point: transfers at the coming edge
  // ===========================================================================

  function automatic void sample();
    bit          lookup_taken;
    bit          update_taken;
    int          latency;

    lookup_taken = lookup_shown && lookup_valid && lookup_ready;
    update_taken = update_shown && update_valid && update_ready;

    // order at one edge: the lookup reads the entry before the update
    if (lookup_taken) begin
      model::lookup_accepted(lookup_now.id, lookup_now.lba, update_taken, update_now.lba, update_now.value);
      model::note($sformatf("lookup id %0d lba %h accepted", lookup_now.id, lookup_now.lba));
      lookup_count++;
      last_accept_edge = model::edge_now;
      lookup_shown = 1'b0;
    end
    if (update_taken) begin
      model::update_accepted(update_now.lba, update_now.value, update_now.segment);
      model::note($sformatf("update lba %h entry %h segment %0d accepted", update_now.lba, update_now.value, update_now.segment));
      update_count++;
      last_accept_edge = model::edge_now;
      update_shown = 1'b0;
    end

    // responses
    if (lookup_resp_valid) begin
      model::note($sformatf("response id %0d entry %h", lookup_resp_id, lookup_resp_entry));
      latency = model::response(int'(lookup_resp_id), lookup_resp_entry);
      if (latency >= 0) begin
        latency_last = latency;
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end
      last_response_edge = model::edge_now;
    end

    // next presentation
    if (!lookup_shown && lookup_queue.size() > 0 && !hold_in_reset &&
        !model::chance(lookup_idle)) begin
      lookup_request_t item;
      item = lookup_queue[0];
      if (item.id < 0) begin
        item.id = free_id();
      end
      if (item.id >= 0) begin
        void'(lookup_queue.pop_front());
        lookup_now   = item;
        lookup_shown = 1'b1;
      end
    end
    if (!update_shown && update_queue.size() > 0 && !hold_in_reset &&
        !model::chance(update_idle)) begin
      update_now   = update_queue.pop_front();
      update_shown = 1'b1;
    end
  endfunction

  // ===========================================================================
  // Drive point: after the edge
  // ===========================================================================

  function automatic void drive();
    lookup_valid = lookup_shown;
    update_valid = update_shown;
    if (lookup_shown) begin
      lookup_lba = lookup_now.lba;
      lookup_id  = 6'(lookup_now.id);
    end else begin
      lookup_lba = model::random32();
      lookup_id  = 6'(model::random32());
    end
    if (update_shown) begin
      update_lba   = update_now.lba;
      update_entry = update_now.value;
      update_seq   = update_now.segment;
    end else begin
      update_lba   = model::random32();
      update_entry = {model::random32(), model::random32()};
      update_seq   = 16'(model::random32());
    end
  endfunction

  initial begin
    lookup_valid = 1'b0;
    update_valid = 1'b0;
    lookup_lba   = '0;
    lookup_id    = '0;
    update_lba   = '0;
    update_entry = '0;
    update_seq   = '0;
  end

endmodule
