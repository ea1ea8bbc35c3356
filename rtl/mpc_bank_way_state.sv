// =============================================================================
// mpc_bank_way_state.sv: way state flops of the 32 sets
// =============================================================================

module mpc_bank_way_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  // E2 read of the set in E1
  input  logic [4:0]  read_set,
  output logic [55:0] read_state,

  // write of a set one cycle after its E3
  input  logic        write_enable,
  input  logic [4:0]  write_set,
  input  logic [55:0] write_state,

  // sets holding a dirty way not yet known durable
  output logic [31:0] walk_needed
);

  // One set is {flag, redirty, pin, rrpv[15:0], dirty, valid}, eight bits
  // per field except rrpv, two bits per way.
  logic [55:0] state [32];
  logic [55:0] next_state;
  logic [31:0] set_enable;
  logic [31:0] set_clk;

  assign next_state = clear ? 56'd0 : write_state;

  // one clock gate per set
  for (genvar s = 0; s < 32; s++) begin : g_set
    assign set_enable[s] = clear | (write_enable & (write_set == 5'(s)));

    mpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (set_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (set_clk[s])
    );

    logic [55:0] set_state;

    always_ff @(posedge set_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        set_state <= '0;
      end else begin
        set_state <= next_state;
      end
    end

    assign state[s] = set_state;

    assign walk_needed[s] = ((state[s][7:0] & state[s][15:8] & ~state[s][55:48]) != 8'd0);
  end

  assign read_state = state[read_set];

endmodule
