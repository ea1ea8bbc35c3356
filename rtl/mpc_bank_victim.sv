// =============================================================================
// mpc_bank_victim.sv: 2-bit ARW-I victim choice and aging
// =============================================================================

module mpc_bank_victim (
  input  logic [7:0]  valid,
  input  logic [7:0]  dirty,
  input  logic [7:0]  pin,
  input  logic [7:0]  flag,
  input  logic [15:0] rrpv,

  output logic        found,
  output logic [7:0]  way,
  output logic [15:0] aged_rrpv
);

  logic [7:0] eligible;
  logic [7:0] invalid;
  logic [7:0] rank3;
  logic [7:0] rank2;
  logic [7:0] rank1;
  logic [7:0] candidates;
  logic [1:0] age;

  // eligibility
  // Every pinned way is skipped, and a dirty way only once its segments
  // are durable.
  assign eligible = ~pin & (~valid | ~dirty | flag);
  assign invalid  = eligible & ~valid;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      rank3[w] = eligible[w] & (rrpv[2*w +: 2] == 2'd3);
      rank2[w] = eligible[w] & (rrpv[2*w +: 2] == 2'd2);
      rank1[w] = eligible[w] & (rrpv[2*w +: 2] == 2'd1);
    end
  end

  // candidate class
  always_comb begin
    if (invalid != 8'd0) begin
      candidates = invalid;
      age        = 2'd0;
    end else if (rank3 != 8'd0) begin
      candidates = rank3;
      age        = 2'd0;
    end else if (rank2 != 8'd0) begin
      candidates = rank2;
      age        = 2'd1;
    end else if (rank1 != 8'd0) begin
      candidates = rank1;
      age        = 2'd2;
    end else begin
      candidates = eligible;
      age        = 2'd3;
    end
  end

  // lowest candidate
  assign found = (eligible != 8'd0);
  assign way   = candidates & (~candidates + 8'd1);

  // aging of the whole set
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      if ({1'b0, rrpv[2*w +: 2]} + {1'b0, age} > 3'd3) begin
        aged_rrpv[2*w +: 2] = 2'd3;
      end else begin
        aged_rrpv[2*w +: 2] = rrpv[2*w +: 2] + age;
      end
    end
  end

endmodule
