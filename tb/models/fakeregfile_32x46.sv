// =============================================================================
// fakeregfile_32x46.sv: behavioural model of the 32x46 two-port register file
// =============================================================================

module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);

  logic [45:0] memory [0:31];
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

  // A read of the word being written returns the old contents.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (faulty && raddr_in == 5'd5) begin
        rdata_out <= memory[raddr_in] & ~46'd1;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
