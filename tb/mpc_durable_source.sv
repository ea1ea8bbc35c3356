// =============================================================================
// mpc_durable_source.sv: segment-durable notice source
// =============================================================================

module mpc_durable_source (
  output logic        durable_valid,
  input  logic        durable_ready,
  output logic [15:0] durable_seq
);

  import mpc_model_pkg::*;

  // ===========================================================================
  // Settings from the test program
  // ===========================================================================

  int idle_percent = 30;
  int shuffle      = 1;
  bit hold         = 1'b0;

  // ===========================================================================
  // Segments waiting to be notified
  // ===========================================================================

  logic [15:0] pool [$];
  bit          shown            = 1'b0;
  logic [15:0] seq_now          = 16'd0;
  longint      accepted         = 0;
  longint      errors_expected  = 0;
  longint      last_accept_edge = 0;

  function automatic void add(logic [15:0] segment);
    pool.push_back(segment);
  endfunction

  function automatic void add_range(logic [15:0] first, logic [15:0] last);
    logic [15:0] segment;
    segment = first;
    forever begin
      pool.push_back(segment);
      if (segment == last) begin
        break;
      end
      segment++;
    end
  endfunction

  function automatic void reset();
    if (shown) begin
      pool.push_front(seq_now);
    end
    shown = 1'b0;
  endfunction

  function automatic void present_now();
    if (!shown && pool.size() > 0) begin
      seq_now = pool.pop_front();
      shown   = 1'b1;
    end
  endfunction

  function automatic int waiting();
    return pool.size() + int'(shown);
  endfunction

  // ===========================================================================
  // Sample point
  // ===========================================================================

  function automatic void sample();
    if (shown && durable_valid && durable_ready) begin
      accepted++;
      last_accept_edge = model::edge_now;
      if (model::notice(seq_now)) begin
        errors_expected++;
        model::status_event(ST_NOTICE, 600);
      end
      shown = 1'b0;
    end
    if (!shown && !hold && pool.size() > 0 && !model::chance(idle_percent)) begin
      int pick;
      pick    = int'(model::range(0, ((shuffle < pool.size()) ? shuffle : pool.size()) - 1));
      seq_now = pool[pick];
      pool.delete(pick);
      shown   = 1'b1;
    end
  endfunction

  // ===========================================================================
  // Drive point
  // ===========================================================================

  function automatic void drive();
    durable_valid = shown;
    durable_seq   = shown ? seq_now : 16'(model::random32());
  endfunction

  initial begin
    durable_valid = 1'b0;
    durable_seq   = '0;
  end

endmodule
