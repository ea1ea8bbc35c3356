// =============================================================================
// mpc_axil_master.sv: AXI4-Lite register master on the cfg_clk phase
// =============================================================================

module mpc_axil_master (
  input  logic        cfg_phase,

  output logic        axil_awvalid,
  input  logic        axil_awready,
  output logic [7:0]  axil_awaddr,
  output logic        axil_wvalid,
  input  logic        axil_wready,
  output logic [31:0] axil_wdata,
  output logic [3:0]  axil_wstrb,
  input  logic        axil_bvalid,
  output logic        axil_bready,
  input  logic [1:0]  axil_bresp,
  output logic        axil_arvalid,
  input  logic        axil_arready,
  output logic [7:0]  axil_araddr,
  input  logic        axil_rvalid,
  output logic        axil_rready,
  input  logic [31:0] axil_rdata,
  input  logic [1:0]  axil_rresp
);

  import mpc_model_pkg::*;

  // ===========================================================================
  // Settings and state
  // ===========================================================================

  int ready_percent = 60;
  int delay_percent = 30;
  bit check_on      = 1'b0;

  typedef struct {
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } write_t;

  // write in flight
  bit          write_busy     = 1'b0;
  write_t      write_now;
  bit          aw_shown       = 1'b0;
  bit          w_shown        = 1'b0;
  bit          aw_done        = 1'b0;
  bit          w_done         = 1'b0;
  bit          b_ready        = 1'b0;
  int          aw_wait        = 0;
  int          w_wait         = 0;
  bit          b_seen         = 1'b0;
  logic [1:0]  write_resp     = 2'b00;
  int          writes_done    = 0;
  bit          write_dropped  = 1'b0;

  // read in flight
  bit          read_busy      = 1'b0;
  logic [7:0]  read_address   = '0;
  bit          ar_shown       = 1'b0;
  bit          ar_done        = 1'b0;
  bit          r_ready        = 1'b0;
  int          ar_wait        = 0;
  longint      read_issued    = 0;
  logic [31:0] read_data      = '0;
  logic [1:0]  read_resp      = 2'b00;
  int          reads_done     = 0;
  bit          read_dropped   = 1'b0;
  bit          unchecked      = 1'b0;

  // outputs at the last sample, to hold them between cfg_clk edges
  bit          edge_was_cfg   = 1'b0;
  logic [40:0] outputs_seen   = '0;
  bit          checked_before = 1'b0;

  // ===========================================================================
  // Transactions for the test program
  // ===========================================================================

  task automatic write(input logic [7:0] address, input logic [31:0] data,
                       input logic [3:0] strobe = 4'hF, output logic [1:0] resp);
    int done_before;
    wait (!write_busy);
    done_before     = writes_done;
    write_now       = '{address, data, strobe};
    aw_done         = 1'b0;
    w_done          = 1'b0;
    b_seen          = 1'b0;
    aw_wait         = model::chance(delay_percent) ? int'(model::range(1, 3)) : 0;
    w_wait          = model::chance(delay_percent) ? int'(model::range(1, 3)) : 0;
    write_dropped   = 1'b0;
    write_busy      = 1'b1;
    wait (writes_done != done_before || write_dropped);
    resp = write_dropped ? 2'bxx : write_resp;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] resp);
    int done_before;
    wait (!read_busy);
    done_before  = reads_done;
    read_address = address;
    ar_done      = 1'b0;
    ar_wait      = model::chance(delay_percent) ? int'(model::range(1, 3)) : 0;
    read_dropped = 1'b0;
    read_busy    = 1'b1;
    wait (reads_done != done_before || read_dropped);
    data = read_data;
    resp = read_dropped ? 2'bxx : read_resp;
  endtask

  function automatic void reset();
    if (write_busy) begin
      write_dropped = 1'b1;
    end
    if (read_busy) begin
      read_dropped = 1'b1;
    end
    write_busy = 1'b0;
    read_busy  = 1'b0;
    aw_shown   = 1'b0;
    w_shown    = 1'b0;
    ar_shown   = 1'b0;
    b_ready    = 1'b0;
    r_ready    = 1'b0;
  endfunction

  // ===========================================================================
  // Sample point
  // ===========================================================================

  function automatic void sample();
    logic [40:0] outputs;
    outputs = {axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp, axil_rdata};

    // outputs move only right after a cfg_clk edge
    if (check_on && checked_before && !edge_was_cfg && outputs != outputs_seen) begin
      model::fail($sformatf("AXI4-Lite outputs changed after a core edge that was not a cfg_clk edge: %h, were %h",
                            outputs, outputs_seen));
    end
    outputs_seen   = outputs;
    edge_was_cfg   = cfg_phase;
    checked_before = check_on;
    if (!cfg_phase || !check_on) begin
      return;
    end

    // responses first, against what had transferred before this edge
    if (axil_bvalid) begin
      if (!(write_busy && aw_done && w_done)) begin
        model::fail("axil_bvalid without a write whose AW and W have transferred");
      end else if (!b_seen) begin
        // The load has taken effect at the cfg_clk edge that first shows
        // bvalid, so a read accepted there or later sees the new W and
        // wmark_loaded 1. After a first load the readies are sampled high
        // one cfg_clk cycle later, and not before.
        b_seen = 1'b1;
        if ({write_now.address[7:2], 2'b00} == REG_WATERMARK && axil_bresp == 2'b00 &&
            write_now.strobe[1:0] != 2'b00) begin
          if (!model::w_loaded) begin
            model::ready_open_edge = model::edge_now + 1;
          end
          model::load_w(write_now.data[15:0], model::edge_now);
          model::status_settle[ST_LOADED] = model::edge_now - 1;
        end
      end
      if (write_busy && aw_done && w_done && b_ready) begin
        write_resp = axil_bresp;
        if (axil_bresp != model::expected_response(write_now.address)) begin
          model::fail($sformatf("register write of 0x%02h: BRESP %0d, expected %0d", write_now.address,
                                axil_bresp, model::expected_response(write_now.address)));
        end
        model::register_written(write_now.address, write_now.data, write_now.strobe);
        write_busy = 1'b0;
        writes_done++;
      end
    end
    if (axil_rvalid) begin
      if (!(read_busy && ar_done)) begin
        model::fail("axil_rvalid without a read whose AR has transferred");
      end else if (r_ready) begin
        read_data = axil_rdata;
        read_resp = axil_rresp;
        if (!unchecked) begin
          model::check_read(read_address, read_issued, axil_rdata, axil_rresp);
        end
        read_busy = 1'b0;
        reads_done++;
      end
    end

    // requests
    if (aw_shown && axil_awready) begin
      aw_done  = 1'b1;
      aw_shown = 1'b0;
    end
    if (w_shown && axil_wready) begin
      w_done  = 1'b1;
      w_shown = 1'b0;
    end
    if (ar_shown && axil_arready) begin
      ar_done     = 1'b1;
      ar_shown    = 1'b0;
      read_issued = model::edge_now;
    end

    // next values, after this cfg_clk edge
    if (write_busy && !aw_done && !aw_shown) begin
      if (aw_wait == 0) aw_shown = 1'b1;
      else aw_wait--;
    end
    if (write_busy && !w_done && !w_shown) begin
      if (w_wait == 0) w_shown = 1'b1;
      else w_wait--;
    end
    if (read_busy && !ar_done && !ar_shown) begin
      if (ar_wait == 0) ar_shown = 1'b1;
      else ar_wait--;
    end
    b_ready = model::chance(ready_percent);
    r_ready = model::chance(ready_percent);
  endfunction

  // ===========================================================================
  // Drive point: only after cfg_clk edges
  // ===========================================================================

  function automatic void drive();
    if (!edge_was_cfg && check_on) begin
      return;
    end
    axil_awvalid = aw_shown;
    axil_awaddr  = aw_shown ? write_now.address : 8'(model::random32());
    axil_wvalid  = w_shown;
    axil_wdata   = w_shown ? write_now.data : model::random32();
    axil_wstrb   = w_shown ? write_now.strobe : 4'(model::random32());
    axil_bready  = b_ready;
    axil_arvalid = ar_shown;
    axil_araddr  = ar_shown ? read_address : 8'(model::random32());
    axil_rready  = r_ready;
  endfunction

  initial begin
    axil_awvalid      = 1'b0;
    axil_awaddr       = '0;
    axil_wvalid       = 1'b0;
    axil_wdata        = '0;
    axil_wstrb        = '0;
    axil_bready       = 1'b0;
    axil_arvalid      = 1'b0;
    axil_araddr       = '0;
    axil_rready       = 1'b0;
  end

endmodule
