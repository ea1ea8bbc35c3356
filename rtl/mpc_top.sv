// =============================================================================
// mpc_top.sv: map-page cache top level with four bank partitions
// =============================================================================

module mpc_top (
  // clock, resets and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out,

  // TAP
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,

  // lookup
  input  logic        lookup_valid,
  output logic        lookup_ready,
  input  logic [31:0] lookup_lba,
  input  logic [5:0]  lookup_id,
  output logic        lookup_resp_valid,
  output logic [5:0]  lookup_resp_id,
  output logic [63:0] lookup_resp_entry,

  // update
  input  logic        update_valid,
  output logic        update_ready,
  input  logic [31:0] update_lba,
  input  logic [63:0] update_entry,
  input  logic [15:0] update_seq,

  // fill, AXI4 read
  output logic        fill_arvalid,
  input  logic        fill_arready,
  output logic [39:0] fill_araddr,
  output logic [4:0]  fill_arid,
  output logic [7:0]  fill_arlen,
  output logic [2:0]  fill_arsize,
  output logic [1:0]  fill_arburst,
  input  logic        fill_rvalid,
  output logic        fill_rready,
  input  logic [63:0] fill_rdata,
  input  logic [4:0]  fill_rid,
  input  logic [1:0]  fill_rresp,
  input  logic        fill_rlast,

  // flush stream and completion
  output logic        flush_valid,
  input  logic        flush_ready,
  output logic [63:0] flush_data,
  output logic        flush_last,
  input  logic        flush_done_valid,
  input  logic [4:0]  flush_done_id,

  // durable notices
  input  logic        durable_valid,
  output logic        durable_ready,
  input  logic [15:0] durable_seq,

  // AXI4-Lite registers on cfg_clk
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [7:0]  axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [7:0]  axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        cfg_phase
);

endmodule
