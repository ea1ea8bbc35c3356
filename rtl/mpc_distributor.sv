// =============================================================================
// mpc_distributor.sv: lookup and update port registers, bank arbitration
// =============================================================================

module mpc_distributor (
  input  logic             clk,
  input  logic             rst_n,

  // lookup port
  input  logic             lookup_valid,
  output logic             lookup_ready,
  input  logic [31:0]      lookup_lba,
  input  logic [5:0]       lookup_id,
  input  logic             lookup_allow,
  output logic             lookup_accept,

  // update port
  input  logic             update_valid,
  output logic             update_ready,
  input  logic [31:0]      update_lba,
  input  logic [63:0]      update_entry,
  input  logic [15:0]      update_seq,
  input  logic             update_allow,

  // bank requests
  input  logic             hold,
  input  logic [3:0]       bank_ready,
  output logic [3:0]       bank_valid,
  output logic [3:0]       bank_update,
  output logic [3:0][21:0] bank_tag,
  output logic [3:0][4:0]  bank_set,
  output logic [3:0][2:0]  bank_word,
  output logic [5:0]       bank_id,
  output logic [63:0]      bank_entry,
  output logic [15:0]      bank_seq
);

  localparam logic [1:0] SOURCE_NONE  = 2'd0;
  localparam logic [1:0] SOURCE_INPUT = 2'd3;

  // age of a lookup entry against an update entry
  localparam logic [1:0] AGE_SAME         = 2'b00;
  localparam logic [1:0] AGE_UPDATE_OLDER = 2'b01;
  localparam logic [1:0] AGE_LOOKUP_OLDER = 2'b10;

  logic         lookup_head_valid;
  logic [37:0]  lookup_head;
  logic         lookup_taken;
  logic         lookup_second_valid;
  logic [1:0]   lookup_second_bank;
  logic [1:0]   lookup_head_source;
  logic [1:0]   lookup_second_source;
  logic         update_head_valid;
  logic [111:0] update_head;
  logic         update_taken;
  logic         update_second_valid;
  logic [1:0]   update_second_bank;
  logic [1:0]   update_head_source;
  logic [1:0]   update_second_source;

  logic [31:0] lookup_head_lba;
  logic [31:0] update_head_lba;
  logic [1:0]  lookup_bank;
  logic [1:0]  update_bank;

  // age of lookup entry l (0 head, 1 skid) against update entry u, two bits
  // each at age[2 * (2 * l + u) +: 2]
  logic [7:0] age;
  logic [7:0] age_next;

  logic       lookup_held;
  logic       update_held;
  logic [3:0] lookup_wants;
  logic [3:0] update_wants;
  logic [3:0] lookup_wins;
  logic [3:0] tie;
  logic [3:0] lookup_priority;

  // port registers
  mpc_port_register #(.WIDTH(38)) u_lookup_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (lookup_valid),
    .in_ready      (lookup_ready),
    .in_data       ({lookup_id, lookup_lba}),
    .allow         (lookup_allow),
    .head_valid    (lookup_head_valid),
    .head_data     (lookup_head),
    .head_taken    (lookup_taken),
    .second_valid  (lookup_second_valid),
    .second_bank   (lookup_second_bank),
    .head_source   (lookup_head_source),
    .second_source (lookup_second_source)
  );

  mpc_port_register #(.WIDTH(112)) u_update_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (update_valid),
    .in_ready      (update_ready),
    .in_data       ({update_seq, update_entry, update_lba}),
    .allow         (update_allow),
    .head_valid    (update_head_valid),
    .head_data     (update_head),
    .head_taken    (update_taken),
    .second_valid  (update_second_valid),
    .second_bank   (update_second_bank),
    .head_source   (update_head_source),
    .second_source (update_second_source)
  );

  assign lookup_accept = lookup_valid & lookup_ready;

  assign lookup_head_lba = lookup_head[31:0];
  assign update_head_lba = update_head[31:0];
  assign lookup_bank     = lookup_head_lba[4:3];
  assign update_bank     = update_head_lba[4:3];

  // age tracking
  // Requests are served in the order of their acceptance cycle, so the age of
  // every lookup entry against every update entry follows the entries as they
  // move from the skid entry to the head.
  function automatic logic [1:0] age_of(input logic [1:0] lookup_source,
                                        input logic [1:0] update_source,
                                        input logic [7:0] ages);
    if (lookup_source == SOURCE_NONE || update_source == SOURCE_NONE) begin
      return AGE_SAME;
    end else if (lookup_source == SOURCE_INPUT && update_source == SOURCE_INPUT) begin
      return AGE_SAME;
    end else if (lookup_source == SOURCE_INPUT) begin
      return AGE_UPDATE_OLDER;
    end else if (update_source == SOURCE_INPUT) begin
      return AGE_LOOKUP_OLDER;
    end else begin
      return ages[2 * (2 * 32'(lookup_source[1]) + 32'(update_source[1])) +: 2];
    end
  endfunction

  assign age_next[1:0] = age_of(lookup_head_source, update_head_source, age);
  assign age_next[3:2] = age_of(lookup_head_source, update_second_source, age);
  assign age_next[5:4] = age_of(lookup_second_source, update_head_source, age);
  assign age_next[7:6] = age_of(lookup_second_source, update_second_source, age);

  // A head also waits for an older request of the other port to the same
  // bank that is still in that port's skid entry.
  assign lookup_held = update_second_valid & (update_second_bank == lookup_bank)
                     & (age[3:2] == AGE_UPDATE_OLDER);
  assign update_held = lookup_second_valid & (lookup_second_bank == update_bank)
                     & (age[5:4] == AGE_LOOKUP_OLDER);

  // per-bank arbitration
  // The older request goes first. Requests of one acceptance cycle alternate,
  // update first after reset.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lookup_wants[b] = lookup_head_valid & ~lookup_held & (lookup_bank == 2'(b));
      update_wants[b] = update_head_valid & ~update_held & (update_bank == 2'(b));
      tie[b]          = lookup_wants[b] & update_wants[b] & (age[1:0] == AGE_SAME);
      if (lookup_wants[b] && update_wants[b]) begin
        lookup_wins[b] = (age[1:0] == AGE_LOOKUP_OLDER) | (tie[b] & lookup_priority[b]);
      end else begin
        lookup_wins[b] = lookup_wants[b];
      end
      bank_valid[b]  = (lookup_wants[b] | update_wants[b]) & bank_ready[b] & ~hold;
      bank_update[b] = ~lookup_wins[b];
      bank_tag[b]    = lookup_wins[b] ? lookup_head_lba[31:10] : update_head_lba[31:10];
      bank_set[b]    = lookup_wins[b] ? lookup_head_lba[9:5] : update_head_lba[9:5];
      bank_word[b]   = lookup_wins[b] ? lookup_head_lba[2:0] : update_head_lba[2:0];
    end
  end

  assign lookup_taken = |(bank_valid & lookup_wins);
  assign update_taken = |(bank_valid & ~lookup_wins);

  assign bank_id    = lookup_head[37:32];
  assign bank_entry = update_head[95:32];
  assign bank_seq   = update_head[111:96];

  // age and round-robin state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age             <= '0;
      lookup_priority <= '0;
    end else begin
      age <= age_next;
      for (int b = 0; b < 4; b++) begin
        if (tie[b] && bank_valid[b]) begin
          lookup_priority[b] <= ~lookup_wins[b];
        end
      end
    end
  end

endmodule
