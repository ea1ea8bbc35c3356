// =============================================================================
// mpc_port_register.sv: port register with skid entry and registered ready
// =============================================================================

module mpc_port_register #(
  parameter int WIDTH    = 32,
  parameter int BANK_LSB = 3
) (
  input  logic             clk,
  input  logic             rst_n,

  // port side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             allow,

  // head entry toward the distributor
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_taken,

  // skid entry and entry origins for age tracking
  output logic             second_valid,
  output logic [1:0]       second_bank,
  output logic [1:0]       head_source,
  output logic [1:0]       second_source
);

  localparam logic [1:0] SOURCE_NONE   = 2'd0;
  localparam logic [1:0] SOURCE_HEAD   = 2'd1;
  localparam logic [1:0] SOURCE_SECOND = 2'd2;
  localparam logic [1:0] SOURCE_INPUT  = 2'd3;

  logic [WIDTH-1:0] second_data;
  logic             accept;
  logic             drain;
  logic             head_valid_next;
  logic             second_valid_next;

  assign accept      = in_valid & in_ready;
  assign drain       = ~head_valid | head_taken;
  assign second_bank = second_data[BANK_LSB +: 2];

  // next occupancy
  // The ready register is computed from the skid entry after this edge, so an
  // input can only be accepted while the skid entry is empty.
  always_comb begin
    if (drain) begin
      head_valid_next   = second_valid | accept;
      second_valid_next = 1'b0;
      head_source       = second_valid ? SOURCE_SECOND : (accept ? SOURCE_INPUT : SOURCE_NONE);
      second_source     = SOURCE_NONE;
    end else begin
      head_valid_next   = 1'b1;
      second_valid_next = second_valid | accept;
      head_source       = SOURCE_HEAD;
      second_source     = second_valid ? SOURCE_SECOND : (accept ? SOURCE_INPUT : SOURCE_NONE);
    end
  end

  // occupancy and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
      in_ready     <= 1'b0;
    end else begin
      head_valid   <= head_valid_next;
      second_valid <= second_valid_next;
      in_ready     <= allow & ~second_valid_next;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (drain) begin
      if (second_valid) begin
        head_data <= second_data;
      end else if (accept) begin
        head_data <= in_data;
      end
    end else if (accept) begin
      second_data <= in_data;
    end
  end

endmodule
