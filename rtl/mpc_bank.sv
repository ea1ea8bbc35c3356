// =============================================================================
// mpc_bank.sv: one bank partition of the map-page cache
// =============================================================================

module mpc_bank #(
  parameter int FILL_ENGINES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // requests from the distributor, registered at E1
  input  logic        req_valid,
  input  logic        req_update,
  input  logic [5:0]  req_id,
  input  logic [21:0] req_tag,
  input  logic [4:0]  req_set,
  input  logic [2:0]  req_word,
  input  logic [63:0] req_entry,
  input  logic [15:0] req_seq,
  output logic        req_ready,

  // responses to the merge, registered at E5
  output logic        rsp_valid,
  output logic [5:0]  rsp_id,
  output logic [63:0] rsp_entry,
  output logic        rsp_parked,
  output logic        rsp_replay,
  input  logic        rsp_replay_ok,

  // fill requests and beats
  output logic        fill_req_valid,
  input  logic        fill_req_ready,
  output logic [2:0]  fill_req_engine,
  output logic [26:0] fill_req_page,
  input  logic        fill_beat_valid,
  input  logic [2:0]  fill_beat_engine,
  input  logic [63:0] fill_beat_data,

  // flush words and completions
  output logic        flush_word_valid,
  input  logic        flush_word_ready,
  output logic [2:0]  flush_word_engine,
  output logic [2:0]  flush_word_index,
  output logic [63:0] flush_word_data,
  output logic [26:0] flush_page,
  output logic [7:0]  flush_version,
  input  logic        flush_done_valid,
  input  logic [2:0]  flush_done_engine,

  // durable watermark
  input  logic [15:0] wmark_value,

  // MBIST step from the controller
  input  logic        mbist_active,
  input  logic [2:0]  mbist_step,
  input  logic        mbist_write,
  input  logic        mbist_read,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_value,
  input  logic        mbist_clear,
  output logic [15:0] mbist_fail
);

endmodule
