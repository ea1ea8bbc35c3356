// =============================================================================
// mpc_bank_way_compare.sv: E3 tag compare and durable test of one way
// =============================================================================

module mpc_bank_way_compare (
  // tag macro word and the two pending writes
  input  logic [45:0] read_data,
  input  logic        near_select,
  input  logic        near_tag_match,
  input  logic [45:0] near_data,
  input  logic [15:0] near_distance,
  input  logic        far_select,
  input  logic        far_tag_match,
  input  logic [45:0] far_data,
  input  logic [15:0] far_distance,

  input  logic [21:0] request_tag,
  input  logic [15:0] wmark,
  input  logic [13:0] update_distance,

  // way state
  input  logic        valid,
  input  logic        flag,

  output logic        hit,
  output logic [21:0] stored_tag,
  output logic [7:0]  version,
  output logic [15:0] segment,
  output logic        newly_durable,
  output logic        read_flag,
  output logic        update_replaces
);

  logic [21:0] macro_tag;
  logic [7:0]  macro_version;
  logic [15:0] macro_segment;
  logic [21:0] near_tag;
  logic [7:0]  near_version;
  logic [15:0] near_segment;
  logic [21:0] far_tag;
  logic [7:0]  far_version;
  logic [15:0] far_segment;
  logic        macro_tag_match;
  logic [15:0] macro_distance;
  logic [15:0] full_distance;
  logic [13:0] distance;
  logic        segment_durable;

  // word fields {tag, version, newest segment}
  assign macro_tag     = read_data[45:24];
  assign macro_version = read_data[23:16];
  assign macro_segment = read_data[15:0];
  assign near_tag      = near_data[45:24];
  assign near_version  = near_data[23:16];
  assign near_segment  = near_data[15:0];
  assign far_tag       = far_data[45:24];
  assign far_version   = far_data[23:16];
  assign far_segment   = far_data[15:0];

  // tag compare
  // The macro word is compared before the forwarding select, because the
  // macro output is the late arrival of this stage.
  assign macro_tag_match = (macro_tag == request_tag);
  assign macro_distance  = macro_segment - wmark;

  always_comb begin
    if (near_select) begin
      hit           = valid & near_tag_match;
      stored_tag    = near_tag;
      version       = near_version;
      segment       = near_segment;
      full_distance = near_distance;
    end else if (far_select) begin
      hit           = valid & far_tag_match;
      stored_tag    = far_tag;
      version       = far_version;
      segment       = far_segment;
      full_distance = far_distance;
    end else begin
      hit           = valid & macro_tag_match;
      stored_tag    = macro_tag;
      version       = macro_version;
      segment       = macro_segment;
      full_distance = macro_distance;
    end
  end

  // durable test
  // A segment 1 to 16383 after the watermark is not yet durable.
  assign distance        = full_distance[13:0];
  assign segment_durable = (full_distance == 16'd0) | (full_distance[15:14] != 2'b00);
  assign newly_durable   = valid & ~flag & segment_durable;
  assign read_flag       = flag | (valid & segment_durable);

  // A non-durable update replaces a durable stored segment, and of two
  // segments in the window the one further after the watermark wins. The
  // compare runs beside the tag compare, so only the hit select follows it.
  assign update_replaces = flag | segment_durable | (update_distance > distance);

endmodule
