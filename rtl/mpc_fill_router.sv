// =============================================================================
// mpc_fill_router.sv: fill read requests and beat routing by ID
// =============================================================================

module mpc_fill_router (
  input  logic             clk,
  input  logic             rst_n,

  // map base, bits 39:6
  input  logic [33:0]      map_base,

  // bank fill requests
  input  logic [3:0]       req_valid,
  output logic [3:0]       req_ready,
  input  logic [3:0][2:0]  req_engine,
  input  logic [3:0][26:0] req_page,

  // AXI4 read address
  output logic             fill_arvalid,
  input  logic             fill_arready,
  output logic [39:0]      fill_araddr,
  output logic [4:0]       fill_arid,

  // AXI4 read data
  input  logic             fill_rvalid,
  output logic             fill_rready,
  input  logic [63:0]      fill_rdata,
  input  logic [4:0]       fill_rid,
  input  logic [1:0]       fill_rresp,

  // beats to the banks
  output logic [3:0]       beat_valid,
  output logic [2:0]       beat_engine,
  output logic [63:0]      beat_data,
  output logic             fill_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;

  logic [3:0]  taken;
  logic        load;
  logic [1:0]  load_bank;
  logic        forward;
  logic        request_free;
  logic        request_valid;
  logic [28:0] request_page;
  logic [4:0]  request_id;
  logic [3:0]  waiting;
  logic [3:0]  waiting_rotated;
  logic [1:0]  pick_rotated;
  logic [1:0]  pick;
  logic [1:0]  pointer;
  logic        beat_valid_any;
  logic [1:0]  beat_resp;

  // request capture
  // One bank at a time sees a ready, and only while the request register will
  // be empty, so the bank never waits on a path through this arbiter. The
  // address is added in the next stage, away from the bank pins.
  assign taken = req_valid & req_ready;
  assign load  = |taken;

  always_comb begin
    load_bank = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (req_ready[b]) begin
        load_bank = 2'(b);
      end
    end
  end

  assign forward      = request_valid & (~fill_arvalid | fill_arready);
  assign request_free = ~(request_valid & ~forward) & ~load;

  assign waiting         = req_valid;
  assign waiting_rotated = (waiting >> pointer) | (waiting << (3'd4 - 3'(pointer)));

  always_comb begin
    pick_rotated = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (waiting_rotated[b]) begin
        pick_rotated = 2'(b);
      end
    end
  end

  assign pick = pick_rotated + pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready     <= '0;
      pointer       <= '0;
      request_valid <= 1'b0;
    end else begin
      req_ready <= (request_free && (|waiting)) ? (4'b0001 << pick) : 4'b0000;
      if (load) begin
        pointer <= load_bank + 2'd1;
      end
      request_valid <= load | (request_valid & ~forward);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      request_page <= {req_page[load_bank], load_bank};
      request_id   <= {load_bank, req_engine[load_bank]};
    end
  end

  // read address register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_arvalid <= 1'b0;
      fill_araddr  <= '0;
      fill_arid    <= '0;
    end else begin
      if (forward) begin
        fill_arvalid <= 1'b1;
        fill_araddr  <= {map_base + 34'(request_page), 6'd0};
        fill_arid    <= request_id;
      end else if (fill_arready) begin
        fill_arvalid <= 1'b0;
      end
    end
  end

  // read data registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_rready    <= 1'b0;
      beat_valid     <= '0;
      beat_valid_any <= 1'b0;
      beat_resp      <= RESP_OKAY;
    end else begin
      fill_rready    <= 1'b1;
      beat_valid     <= (fill_rvalid & fill_rready) ? (4'b0001 << fill_rid[4:3]) : 4'b0000;
      beat_valid_any <= fill_rvalid & fill_rready;
      beat_resp      <= fill_rresp;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_rvalid) begin
      beat_engine <= fill_rid[2:0];
      beat_data   <= fill_rdata;
    end
  end

  assign fill_error = beat_valid_any & (beat_resp != RESP_OKAY);

endmodule
