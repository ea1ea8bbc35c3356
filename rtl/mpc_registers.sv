// =============================================================================
// mpc_registers.sv: AXI4-Lite register block on the configuration clock
// =============================================================================

module mpc_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        timed_rst_n,
  input  logic        joint_rst_n,

  // AXI4-Lite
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

  // core-domain state, read on this clock
  input  logic        watermark_taken,
  input  logic [15:0] watermark,
  input  logic [3:0]  status,
  input  logic [2:0]  mbist_status,
  input  logic [66:0] mbist_fail,

  // writes toward the core
  output logic        watermark_write,
  output logic [15:0] watermark_data,
  output logic [1:0]  watermark_strobe,
  output logic        status_clear,
  output logic [2:0]  status_clear_bits,

  // map base, bits 39:6
  output logic [33:0] map_base
);

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE    = 32'h4D50_4301;

  // byte offsets
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_WATERMARK    = 8'h04;
  localparam logic [7:0] REG_STATUS       = 8'h08;
  localparam logic [7:0] REG_MAP_BASE_LO  = 8'h0C;
  localparam logic [7:0] REG_MAP_BASE_HI  = 8'h10;
  localparam logic [7:0] REG_MBIST_STATUS = 8'h14;
  localparam logic [7:0] REG_MBIST_FAIL0  = 8'h18;
  localparam logic [7:0] REG_MBIST_FAIL1  = 8'h1C;
  localparam logic [7:0] REG_MBIST_FAIL2  = 8'h20;

  logic        address_full;
  logic [7:2]  write_address;
  logic        data_full;
  logic [31:0] data_value;
  logic [3:0]  data_strobe;
  logic        response_pending;
  logic        load_wait;
  logic        load_start;
  logic        execute;
  logic        address_full_next;
  logic        data_full_next;
  logic        response_pending_next;
  logic        load_wait_next;
  logic        bvalid_next;
  logic        write_mapped;
  logic [7:0]  read_address;
  logic        unused_address;
  logic        read_mapped;
  logic [31:0] read_value;
  logic        read_accept;
  logic        rvalid_next;

  // write channel capture
  // Address and data are taken independently and the write executes once
  // both are held and the previous response has been accepted. A WATERMARK
  // load is answered only after the core reports W in place, so a read that
  // follows the B response returns the new W.
  assign execute               = address_full & data_full & ~response_pending;
  assign load_start            = execute & ({write_address, 2'b00} == REG_WATERMARK) & (|data_strobe[1:0]);
  assign address_full_next     = (address_full & ~execute) | (axil_awvalid & axil_awready);
  assign data_full_next        = (data_full & ~execute) | (axil_wvalid & axil_wready);
  assign response_pending_next = execute | (response_pending & ~(axil_bvalid & axil_bready));
  assign load_wait_next        = load_start | (load_wait & ~watermark_taken);
  assign bvalid_next           = (execute & ~load_start) | (load_wait & watermark_taken)
                               | (axil_bvalid & ~axil_bready);

  // handshake outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_awready <= 1'b0;
      axil_wready  <= 1'b0;
      axil_bvalid  <= 1'b0;
    end else begin
      axil_awready <= ~address_full_next;
      axil_wready  <= ~data_full_next;
      axil_bvalid  <= bvalid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_bresp <= RESP_OKAY;
    end else if (execute) begin
      axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // write state seen by the core
  // These flops and everything that decides a write take the configuration
  // reset at a clock edge, so the core never samples them while an
  // asynchronous clear is under way. They clear asynchronously only while
  // the core is in reset as well.
  always_ff @(posedge clk or negedge joint_rst_n) begin
    if (!joint_rst_n) begin
      address_full     <= 1'b0;
      data_full        <= 1'b0;
      response_pending <= 1'b0;
      load_wait        <= 1'b0;
      watermark_write  <= 1'b0;
      status_clear     <= 1'b0;
      map_base         <= '0;
    end else if (!timed_rst_n) begin
      address_full     <= 1'b0;
      data_full        <= 1'b0;
      response_pending <= 1'b0;
      load_wait        <= 1'b0;
      watermark_write  <= 1'b0;
      status_clear     <= 1'b0;
      map_base         <= '0;
    end else begin
      address_full     <= address_full_next;
      data_full        <= data_full_next;
      response_pending <= response_pending_next;
      load_wait        <= load_wait_next;
      watermark_write  <= load_start;
      status_clear     <= execute & ({write_address, 2'b00} == REG_STATUS) & data_strobe[0];
      if (execute && {write_address, 2'b00} == REG_MAP_BASE_LO) begin
        if (data_strobe[0]) begin
          map_base[1:0] <= data_value[7:6];
        end
        if (data_strobe[1]) begin
          map_base[9:2] <= data_value[15:8];
        end
        if (data_strobe[2]) begin
          map_base[17:10] <= data_value[23:16];
        end
        if (data_strobe[3]) begin
          map_base[25:18] <= data_value[31:24];
        end
      end
      if (execute && {write_address, 2'b00} == REG_MAP_BASE_HI && data_strobe[0]) begin
        map_base[33:26] <= data_value[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axil_awvalid && axil_awready) begin
      write_address <= axil_awaddr[7:2];
    end
    if (axil_wvalid && axil_wready) begin
      data_value  <= axil_wdata;
      data_strobe <= axil_wstrb;
    end
  end

  // write decode
  always_comb begin
    case ({write_address, 2'b00})
      REG_ID,
      REG_WATERMARK,
      REG_STATUS,
      REG_MAP_BASE_LO,
      REG_MAP_BASE_HI,
      REG_MBIST_STATUS,
      REG_MBIST_FAIL0,
      REG_MBIST_FAIL1,
      REG_MBIST_FAIL2: write_mapped = 1'b1;
      default:         write_mapped = 1'b0;
    endcase
  end

  // Held until the next write executes, at least two cycles of this clock,
  // which covers the core cycle that takes the strobe.
  always_ff @(posedge clk) begin
    if (load_start) begin
      watermark_data   <= data_value[15:0];
      watermark_strobe <= data_strobe[1:0];
    end
    if (execute && {write_address, 2'b00} == REG_STATUS) begin
      status_clear_bits <= data_value[3:1];
    end
  end

  // read channel
  // byte address bits [1:0] are ignored
  assign read_address   = {axil_araddr[7:2], 2'b00};
  assign unused_address = ^{axil_awaddr[1:0], axil_araddr[1:0]};
  assign read_accept  = axil_arvalid & axil_arready;
  assign rvalid_next  = read_accept | (axil_rvalid & ~axil_rready);

  always_comb begin
    read_mapped = 1'b1;
    case (read_address)
      REG_ID:           read_value = ID_VALUE;
      REG_WATERMARK:    read_value = {16'd0, watermark};
      REG_STATUS:       read_value = {28'd0, status};
      REG_MAP_BASE_LO:  read_value = {map_base[25:0], 6'd0};
      REG_MAP_BASE_HI:  read_value = {24'd0, map_base[33:26]};
      REG_MBIST_STATUS: read_value = {29'd0, mbist_status};
      REG_MBIST_FAIL0:  read_value = mbist_fail[31:0];
      REG_MBIST_FAIL1:  read_value = mbist_fail[63:32];
      REG_MBIST_FAIL2:  read_value = {29'd0, mbist_fail[66:64]};
      default: begin
        read_value  = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_arready <= 1'b0;
      axil_rvalid  <= 1'b0;
      axil_rdata   <= '0;
      axil_rresp   <= RESP_OKAY;
    end else begin
      axil_arready <= ~rvalid_next;
      axil_rvalid  <= rvalid_next;
      if (read_accept) begin
        axil_rdata <= read_value;
        axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

endmodule
