// =============================================================================
// mpc_response_merge.sv: bank response queue and lookup response register
// =============================================================================

module mpc_response_merge (
  input  logic             clk,
  input  logic             rst_n,

  // bank responses
  input  logic [3:0]       rsp_valid,
  input  logic [3:0][5:0]  rsp_id,
  input  logic [3:0][63:0] rsp_entry,
  input  logic [3:0]       rsp_parked,
  input  logic [3:0]       rsp_replay,
  output logic [3:0]       rsp_replay_ok,

  // place reservation
  input  logic             lookup_accept,
  input  logic             hold,
  output logic             lookup_allow,

  // lookup response port
  output logic             lookup_resp_valid,
  output logic [5:0]       lookup_resp_id,
  output logic [63:0]      lookup_resp_entry
);

  // Nine places cover six lookups in flight at full rate, the next lookup,
  // one replay offer and the offer of the cycle before, whose replay is
  // still being counted.
  localparam int PLACES = 9;
  localparam int DEPTH  = 8;

  logic [DEPTH-1:0][69:0] queue;
  logic [2:0]             head;
  logic [3:0]             count;
  logic                   bypass;
  logic [DEPTH-1:0][3:0]  slot_rank;
  logic [DEPTH-1:0][3:0]  slot_rank_next;
  logic [2:0]             head_next;
  logic [3:0]             count_next;
  logic [2:0]             tail_next;
  logic [3:0][2:0]        rank;
  logic [3:0]             write_select [DEPTH];
  logic [69:0]            write_data [DEPTH];
  logic [2:0]             arrivals;
  logic                   out_valid;
  logic [69:0]            out_data;

  logic [3:0]      parked_seen;
  logic [3:0]      replay_seen;
  logic [3:0]      inflight;
  logic [5:0]      settled;
  logic [5:0]      base;
  logic [2:0][5:0] reserved;
  logic [2:0]      offer_check;
  logic [2:0]      allow_check;
  logic [1:0]      change;
  logic [3:0]      inflight_next;
  logic [3:0][5:0] pending;
  logic [3:0][5:0] pending_next;
  logic [3:0]      waiting;
  logic [3:0]      waiting_rotated;
  logic [1:0]      pick_rotated;
  logic [1:0]      pick;
  logic [1:0]      offer_pointer;
  logic            offer_make;

  function automatic logic [5:0] ones(input logic [3:0] bits);
    return 6'(bits[0]) + 6'(bits[1]) + 6'(bits[2]) + 6'(bits[3]);
  endfunction

  // arrivals and their queue positions
  // With the queue empty the lowest-numbered arrival goes straight to the
  // response register and the others are written behind it. Arrival b is the
  // k-th one of its cycle, and entry i takes the arrival whose k equals its
  // distance from the tail (plus one when bypassing). That distance is kept
  // in a register per entry, so only the small rank logic follows the bank
  // outputs.
  assign bypass     = (count == 4'd0);
  assign head_next  = head + {2'd0, ~bypass};
  assign count_next = count + 4'(arrivals) - 4'(out_valid);
  assign tail_next  = head_next + count_next[2:0];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_rank_next[i] = 4'(3'(3'(i) - tail_next)) + 4'(count_next == 4'd0);
    end
  end

  always_comb begin
    arrivals = 3'd0;
    for (int b = 0; b < 4; b++) begin
      rank[b]  = arrivals;
      arrivals = arrivals + 3'(rsp_valid[b]);
    end
  end

  // response select
  always_comb begin
    out_valid = ~bypass | (|rsp_valid);
    out_data  = queue[head];
    if (bypass) begin
      for (int b = 3; b >= 0; b--) begin
        if (rsp_valid[b]) begin
          out_data = {rsp_id[b], rsp_entry[b]};
        end
      end
    end
  end

  // queue
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_data[i] = '0;
      for (int b = 0; b < 4; b++) begin
        write_select[i][b] = rsp_valid[b] & (4'(rank[b]) == slot_rank[i]);
        write_data[i]      = write_data[i] | ({70{write_select[i][b]}} & {rsp_id[b], rsp_entry[b]});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (|write_select[i]) begin
        queue[i] <= write_data[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head      <= '0;
      count     <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        slot_rank[i] <= 4'(i + 1);
      end
    end else begin
      head      <= head_next;
      count     <= count_next;
      slot_rank <= slot_rank_next;
    end
  end

  // response register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_resp_valid <= 1'b0;
      lookup_resp_id    <= '0;
      lookup_resp_entry <= '0;
    end else begin
      lookup_resp_valid <= out_valid;
      if (out_valid) begin
        lookup_resp_id    <= out_data[69:64];
        lookup_resp_entry <= out_data[63:0];
      end
    end
  end

  // place accounting
  // A place is held from acceptance until the response enters the response
  // register, and is given back early when the lookup parks. A replay offer
  // holds a place for the offered cycle and the next one, since the bank's
  // replay pulse is registered here before it is counted. The checks are
  // made for each case of a response leaving and a lookup arriving and
  // selected last, because both of those signals arrive late.
  assign settled       = 6'(inflight) + ones(replay_seen) - ones(parked_seen);
  assign base          = settled + 6'(|rsp_replay_ok);
  assign inflight_next = 4'(settled + 6'(lookup_accept) - 6'(out_valid));

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pending_next[b] = pending[b] + 6'(parked_seen[b]) - 6'(replay_seen[b]);
      waiting[b]      = (pending_next[b] != 6'd0);
    end
  end

  // replay offers
  // Waiting replays get a free place before new lookups do, one bank a cycle
  // in turn, so a stream of hits in other banks cannot hold a replay back.
  assign waiting_rotated = (waiting >> offer_pointer) | (waiting << (3'd4 - 3'(offer_pointer)));

  always_comb begin
    pick_rotated = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (waiting_rotated[b]) begin
        pick_rotated = 2'(b);
      end
    end
  end

  assign pick = pick_rotated + offer_pointer;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      reserved[c]    = base + 6'(c) - 6'd1;
      offer_check[c] = (|waiting) & ~hold & (reserved[c] <= 6'(PLACES - 1));
      allow_check[c] = ~hold & ((reserved[c] + 6'(offer_check[c])) <= 6'(PLACES - 1));
    end
  end

  assign change       = 2'(lookup_accept) + {1'b0, ~out_valid};
  assign offer_make   = offer_check[change];
  assign lookup_allow = allow_check[change];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parked_seen    <= '0;
      replay_seen    <= '0;
      inflight       <= '0;
      pending        <= '0;
      rsp_replay_ok  <= '0;
      offer_pointer  <= '0;
    end else begin
      parked_seen    <= rsp_parked;
      replay_seen    <= rsp_replay;
      inflight       <= inflight_next;
      pending        <= pending_next;
      rsp_replay_ok  <= offer_make ? (4'b0001 << pick) : 4'b0000;
      if (offer_make) begin
        offer_pointer <= pick + 2'd1;
      end
    end
  end

endmodule
