// =============================================================================
// fakeram7_256x32.sv: behavioural model of the 256x32 SRAM macro
// =============================================================================

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [0:255];
  logic        faulty;
  string       fault_name;
  string       own_name;

  function automatic logic name_ends_with(string name, string suffix);
    if (suffix.len() > name.len()) begin
      return 1'b0;
    end
    return name.substr(name.len() - suffix.len(), name.len() - 1) == suffix;
  endfunction

  // fault injection
  initial begin
    faulty   = 1'b0;
    own_name = $sformatf("%m");
    if ($value$plusargs("mbist_fault=%s", fault_name)) begin
      faulty = name_ends_with(own_name, {fault_name, ".u_macro"});
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else if (faulty && addr_in == 8'd5) begin
        rd_out <= memory[addr_in] & ~32'd1;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
