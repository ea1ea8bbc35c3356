// =============================================================================
// mpc_tap_driver.sv: IEEE 1149.1 TAP driver with TDO checks
// =============================================================================

module mpc_tap_driver (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  import mpc_model_pkg::*;

  typedef enum int {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } state_t;

  state_t state;
  bit     check_on    = 1'b0;
  real    update_time = 0.0;
  int     scans       = 0;

  // ===========================================================================
  // Controller state and TDO outside the shift states
  // ===========================================================================

  function automatic state_t next_state(state_t now, logic select);
    case (now)
      RESET:      return select ? RESET      : IDLE;
      IDLE:       return select ? SELECT_DR  : IDLE;
      SELECT_DR:  return select ? SELECT_IR  : CAPTURE_DR;
      CAPTURE_DR: return select ? EXIT1_DR   : SHIFT_DR;
      SHIFT_DR:   return select ? EXIT1_DR   : SHIFT_DR;
      EXIT1_DR:   return select ? UPDATE_DR  : PAUSE_DR;
      PAUSE_DR:   return select ? EXIT2_DR   : PAUSE_DR;
      EXIT2_DR:   return select ? UPDATE_DR  : SHIFT_DR;
      UPDATE_DR:  return select ? SELECT_DR  : IDLE;
      SELECT_IR:  return select ? RESET      : CAPTURE_IR;
      CAPTURE_IR: return select ? EXIT1_IR   : SHIFT_IR;
      SHIFT_IR:   return select ? EXIT1_IR   : SHIFT_IR;
      EXIT1_IR:   return select ? UPDATE_IR  : PAUSE_IR;
      PAUSE_IR:   return select ? EXIT2_IR   : PAUSE_IR;
      EXIT2_IR:   return select ? UPDATE_IR  : SHIFT_IR;
      default:    return select ? SELECT_DR  : IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      if (check_on && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0) begin
        model::fail($sformatf("tdo is %b in TAP state %s, expected 0 outside Shift-IR and Shift-DR", tdo, state.name()));
      end
      state <= next_state(state, tms);
    end
  end

  always @(negedge tck) begin
    if (state == UPDATE_DR) begin
      update_time = $realtime;
    end
  end

  // ===========================================================================
  // Scans
  // ===========================================================================

  task automatic step(input logic select, input logic data, output logic seen);
    @(negedge tck);
    tms = select;
    tdi = data;
    @(posedge tck);
    seen = tdo;
  endtask

  // The release of trst_n passes a two-stage synchronizer on tck, so tms is
  // parked high while trst_n is low and held there for two rising edges.
  always @(negedge trst_n) begin
    tms = 1'b1;
  end

  // called at the release, before the next rising edge
  task automatic leave_reset();
    logic seen;
    tms = 1'b1;
    repeat (2) @(posedge tck);
    step(1'b0, 1'b0, seen);
  endtask

  task automatic reset_by_tms();
    logic seen;
    repeat (5) step(1'b1, 1'b0, seen);
    step(1'b0, 1'b0, seen);
  endtask

  task automatic idle(int cycles);
    logic seen;
    repeat (cycles) step(1'b0, 1'b0, seen);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] code);
    logic       seen;
    logic [3:0] captured;
    step(1'b1, 1'b0, seen);
    step(1'b1, 1'b0, seen);
    step(1'b0, 1'b0, seen);
    step(1'b0, 1'b0, seen);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], seen);
      captured[i] = seen;
    end
    step(1'b1, 1'b0, seen);
    step(1'b0, 1'b0, seen);
    if (captured !== 4'b0001) begin
      model::fail($sformatf("TAP Capture-IR shifted out %b, expected 0001", captured));
    end
    scans++;
  endtask

  task automatic shift_dr(input int length, input logic [127:0] value, output logic [127:0] captured);
    logic seen;
    captured = '0;
    step(1'b1, 1'b0, seen);
    step(1'b0, 1'b0, seen);
    step(1'b0, 1'b0, seen);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, value[i], seen);
      captured[i] = seen;
    end
    step(1'b1, 1'b0, seen);
    step(1'b0, 1'b0, seen);
    scans++;
  endtask

  // Capture, then Exit1 straight to Update
  task automatic capture_update(input bit instruction);
    logic seen;
    step(1'b1, 1'b0, seen);
    if (instruction) begin
      step(1'b1, 1'b0, seen);
    end
    step(1'b0, 1'b0, seen);
    step(1'b1, 1'b0, seen);
    step(1'b1, 1'b0, seen);
    step(1'b0, 1'b0, seen);
    scans++;
  endtask

  // Capture, then Exit1, Pause and Exit2 before the first shift, a pause
  // after bit split - 1, and Exit2 straight to Update at the end
  task automatic shift_paused(input bit instruction, input int length, input int split,
                              input logic [127:0] value, output logic [127:0] captured);
    logic seen;
    captured = '0;
    step(1'b1, 1'b0, seen);
    if (instruction) begin
      step(1'b1, 1'b0, seen);
    end
    step(1'b0, 1'b0, seen);
    step(1'b1, 1'b0, seen);
    step(1'b0, 1'b0, seen);
    step(1'b0, 1'b0, seen);
    step(1'b1, 1'b0, seen);
    step(1'b0, 1'b0, seen);
    for (int i = 0; i < length; i++) begin
      step(i == split - 1 || i == length - 1, value[i], seen);
      captured[i] = seen;
      if (i == split - 1 && i != length - 1) begin
        step(1'b0, 1'b0, seen);
        step(1'b1, 1'b0, seen);
        step(1'b0, 1'b0, seen);
      end
    end
    step(1'b0, 1'b0, seen);
    step(1'b1, 1'b0, seen);
    step(1'b1, 1'b0, seen);
    step(1'b0, 1'b0, seen);
    scans++;
  endtask

  initial begin
    tms   = 1'b1;
    tdi   = 1'b0;
    state = RESET;
  end

endmodule
