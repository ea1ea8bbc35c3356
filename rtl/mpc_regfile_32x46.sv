// =============================================================================
// mpc_regfile_32x46.sv: 32x46 two-port register file with its MBIST collar
// =============================================================================

module mpc_regfile_32x46 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // functional read port
  input  logic        read_enable,
  input  logic [4:0]  read_addr,
  output logic [45:0] read_data,

  // functional write port
  input  logic        write_enable,
  input  logic [4:0]  write_addr,
  input  logic [45:0] write_data,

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

  logic        in_range;
  logic        macro_read_enable;
  logic [4:0]  macro_read_addr;
  logic        macro_write_enable;
  logic [4:0]  macro_write_addr;
  logic [45:0] macro_write_data;
  logic        compare_pending;
  logic        compare_value;
  logic        read_clk;
  logic        write_clk;

  // input multiplexer
  // The register file has 32 words, so it takes part only in the first 32
  // addresses of the step that it shares with a 256-word macro.
  assign in_range           = mbist_enable & (mbist_addr[7:5] == 3'd0);
  assign macro_read_enable  = mbist_active ? (in_range & mbist_read) : read_enable;
  assign macro_read_addr    = mbist_active ? mbist_addr[4:0] : read_addr;
  assign macro_write_enable = mbist_active ? (in_range & mbist_write) : write_enable;
  assign macro_write_addr   = mbist_active ? mbist_addr[4:0] : write_addr;
  assign macro_write_data   = mbist_active ? {46{mbist_value}} : write_data;

  // Each port's clock runs only in the cycles that the port is enabled,
  // since the macro draws its clock power on every edge whether enabled
  // or not.
  mpc_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (macro_read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  mpc_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (macro_write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_32x46 u_macro (
    .rclk      (read_clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_addr),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_addr),
    .wdata_in  (macro_write_data),
    .wmask_in  ({46{1'b1}})
  );

  // comparator, one cycle after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      compare_value   <= 1'b0;
    end else begin
      compare_pending <= mbist_active & in_range & mbist_read;
      compare_value   <= mbist_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= 1'b0;
    end else if (mbist_clear) begin
      mbist_fail <= 1'b0;
    end else if (compare_pending && (read_data != {46{compare_value}})) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
