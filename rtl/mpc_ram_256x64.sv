// =============================================================================
// mpc_ram_256x64.sv: 256x64 SRAM with its MBIST collar
// =============================================================================

module mpc_ram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // functional port
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  // MBIST collar
  input  logic        mbist_active,
  input  logic        mbist_enable,
  input  logic        mbist_write,
  input  logic        mbist_read,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_value,
  input  logic        mbist_clear,
  output logic        mbist_fail
);

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [63:0] macro_write_data;
  logic        test_access;
  logic        compare_pending;
  logic        compare_value;
  logic        macro_clk;

  // input multiplexer
  assign test_access      = mbist_enable & (mbist_write | mbist_read);
  assign macro_enable     = mbist_active ? test_access : enable;
  assign macro_write      = mbist_active ? mbist_write : write;
  assign macro_addr       = mbist_active ? mbist_addr : addr;
  assign macro_write_data = mbist_active ? {64{mbist_value}} : write_data;

  // The macro's clock runs only in the cycles that it is enabled, since the
  // macro draws its clock power on every edge whether enabled or not.
  mpc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_addr),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

  // comparator, one cycle after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      compare_value   <= 1'b0;
    end else begin
      compare_pending <= mbist_active & mbist_enable & mbist_read;
      compare_value   <= mbist_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= 1'b0;
    end else if (mbist_clear) begin
      mbist_fail <= 1'b0;
    end else if (compare_pending && (read_data != {64{compare_value}})) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
