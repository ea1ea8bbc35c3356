// =============================================================================
// mpc_flush_stream.sv: flush staging control, packet stream and completions
// =============================================================================

module mpc_flush_stream (
  input  logic             clk,
  input  logic             rst_n,

  // words from the banks
  input  logic [3:0]       word_valid,
  output logic [3:0]       word_ready,
  input  logic [3:0][2:0]  word_engine,
  input  logic [3:0][2:0]  word_index,
  input  logic [3:0][63:0] word_data,
  input  logic [3:0][26:0] word_page,
  input  logic [3:0][7:0]  word_version,

  // completions to the banks
  output logic [3:0]       done_valid,
  output logic [2:0]       done_engine,

  // flush stream
  output logic             flush_valid,
  input  logic             flush_ready,
  output logic [63:0]      flush_data,
  output logic             flush_last,
  input  logic             flush_done_valid,
  input  logic [4:0]       flush_done_id,
  output logic             done_error,

  // staging macros
  output logic [1:0]       staging_enable,
  output logic [1:0]       staging_write,
  output logic [1:0][7:0]  staging_addr,
  output logic [1:0][63:0] staging_write_data,
  input  logic [1:0][63:0] staging_read_data
);

  // Staging layout: data word k of flush ID n sits in macro k[0] at address
  // {0, n, k[2:1]}, and the header of flush ID n in macro 1 at {1, n, 00}.
  // A packet then alternates between the macros, and a word written from a
  // bank can usually take the macro that the stream is not reading.

  logic [106:0] captured;

  logic [3:0] taken;
  logic [1:0] taken_bank;
  logic [1:0] word_pointer;
  logic [3:0] word_waiting_rotated;
  logic [1:0] word_pick_rotated;
  logic [1:0] word_pick;

  logic        write_valid;
  logic [4:0]  write_id;
  logic [2:0]  write_index;
  logic [63:0] write_data;
  logic [26:0] write_page;
  logic [7:0]  write_version;
  logic [63:0] header;
  logic [1:0]  write_macro;

  logic [31:0][2:0] staged_count;
  logic [31:0]      send_ready;
  logic [31:0]      outstanding;
  logic             staged_complete;

  logic        sending;
  logic [4:0]  send_id;
  logic [3:0]  beat;
  logic [2:0]  beat_word;
  logic        read_macro;
  logic [7:0]  read_addr;
  logic        read_fire;
  logic        read_pending;
  logic        read_pending_macro;
  logic        read_pending_last;
  logic [4:0]  send_pointer;
  logic [31:0] send_masked;
  logic        pick_valid;
  logic [4:0]  pick_id;

  logic [2:0]       slot_valid;
  logic [2:0][64:0] slot;
  logic [2:0]       slot_valid_next;
  logic [2:0][64:0] slot_next;
  logic [1:0]       slot_count;
  logic [1:0]       slot_fill;
  logic [2:0]       slot_valid_kept;
  logic [2:0][64:0] slot_kept;
  logic [63:0]      read_word;
  logic             pop;

  logic       completion_valid;
  logic [4:0] completion_id;

  // word capture
  // The ready goes to one bank at a time and stays with it while it has words,
  // moving on after the last word of a flush.
  assign taken = word_valid & word_ready;

  always_comb begin
    taken_bank = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (word_ready[b]) begin
        taken_bank = 2'(b);
      end
    end
  end

  assign word_waiting_rotated = (word_valid >> word_pointer)
                              | (word_valid << (3'd4 - 3'(word_pointer)));

  always_comb begin
    word_pick_rotated = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (word_waiting_rotated[b]) begin
        word_pick_rotated = 2'(b);
      end
    end
  end

  assign word_pick = word_pick_rotated + word_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_ready   <= '0;
      word_pointer <= '0;
    end else begin
      word_ready <= (|word_valid) ? (4'b0001 << word_pick) : 4'b0000;
      if (|taken) begin
        word_pointer <= (word_index[taken_bank] == 3'd7) ? taken_bank + 2'd1 : taken_bank;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= |taken;
    end
  end

  always_comb begin
    captured = '0;
    for (int b = 0; b < 4; b++) begin
      captured = captured | ({107{word_ready[b]}}
               & {2'(b), word_engine[b], word_index[b], word_data[b], word_page[b], word_version[b]});
    end
  end

  always_ff @(posedge clk) begin
    if (|taken) begin
      {write_id, write_index, write_data, write_page, write_version} <= captured;
    end
  end

  // staging writes
  // Writes always win the macro, so the capture register drains every cycle.
  assign header = {19'd0, write_id, write_version, 3'd0, write_page, write_id[4:3]};

  assign write_macro[0] = write_valid & ~write_index[0];
  assign write_macro[1] = write_valid & (write_index[0] | (write_index == 3'd0));

  // staged words per flush ID
  assign staged_complete = write_valid & (staged_count[write_id] == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_count <= '0;
    end else begin
      for (int n = 0; n < 32; n++) begin
        if (write_valid && write_id == 5'(n)) begin
          staged_count[n] <= staged_count[n] + 3'd1;
        end
      end
    end
  end

  // packet choice
  assign send_masked = send_ready & ~((32'd1 << send_pointer) - 32'd1);

  always_comb begin
    pick_valid = |send_ready;
    pick_id    = 5'd0;
    for (int n = 31; n >= 0; n--) begin
      if (send_ready[n]) begin
        pick_id = 5'(n);
      end
    end
    if (|send_masked) begin
      for (int n = 31; n >= 0; n--) begin
        if (send_masked[n]) begin
          pick_id = 5'(n);
        end
      end
    end
  end

  // packet reads
  assign beat_word  = 3'(beat - 4'd1);
  assign read_macro = (beat == 4'd0) ? 1'b1 : beat_word[0];
  assign read_addr  = (beat == 4'd0) ? {1'b1, send_id, 2'b00} : {1'b0, send_id, beat_word[2:1]};
  assign read_fire  = sending & ({1'b0, slot_count} + 3'(read_pending) <= 3'd2)
                    & ~write_macro[read_macro];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_ready   <= '0;
      outstanding  <= '0;
      sending      <= 1'b0;
      send_id      <= '0;
      send_pointer <= '0;
      beat         <= '0;
    end else begin
      if (staged_complete) begin
        send_ready[write_id] <= 1'b1;
      end
      if (!sending && pick_valid) begin
        send_ready[pick_id] <= 1'b0;
        sending             <= 1'b1;
        send_id             <= pick_id;
        send_pointer        <= pick_id + 5'd1;
        beat                <= 4'd0;
      end else if (read_fire) begin
        beat <= beat + 4'd1;
        if (beat == 4'd8) begin
          sending <= 1'b0;
        end
      end
      if (completion_valid && outstanding[completion_id]) begin
        outstanding[completion_id] <= 1'b0;
      end
      if (read_fire && beat == 4'd8) begin
        outstanding[send_id] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending       <= 1'b0;
      read_pending_macro <= 1'b0;
      read_pending_last  <= 1'b0;
    end else begin
      read_pending       <= read_fire;
      read_pending_macro <= read_macro;
      read_pending_last  <= (beat == 4'd8);
    end
  end

  // macro ports
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      staging_enable[m]     = write_macro[m] | (read_fire & (read_macro == 1'(m)));
      staging_write[m]      = write_macro[m];
      staging_addr[m]       = read_addr;
      staging_write_data[m] = write_data;
      if (write_macro[m]) begin
        staging_addr[m] = {1'b0, write_id, write_index[2:1]};
      end
    end
    if (write_macro[1] && write_index == 3'd0) begin
      staging_addr[1]       = {1'b1, write_id, 2'b00};
      staging_write_data[1] = header;
    end
  end

  // output slots
  // Slot 0 is the port register. A read is issued only when its beat will
  // find a free slot, counting the read already in flight.
  assign pop        = flush_valid & flush_ready;
  assign read_word  = read_pending_macro ? staging_read_data[1] : staging_read_data[0];
  assign slot_count = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(slot_valid[2]);

  always_comb begin
    slot_valid_kept = pop ? {1'b0, slot_valid[2:1]} : slot_valid;
    slot_kept       = pop ? {slot[2], slot[2:1]} : slot;
    slot_fill       = 2'(slot_valid_kept[0]) + 2'(slot_valid_kept[1]);
    for (int k = 0; k < 3; k++) begin
      if (read_pending && slot_fill == 2'(k)) begin
        slot_valid_next[k] = 1'b1;
        slot_next[k]       = {read_pending_last, read_word};
      end else begin
        slot_valid_next[k] = slot_valid_kept[k];
        slot_next[k]       = slot_kept[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot       <= '0;
    end else begin
      slot_valid <= slot_valid_next;
      slot       <= slot_next;
    end
  end

  assign flush_valid = slot_valid[0];
  assign flush_last  = slot[0][64];
  assign flush_data  = slot[0][63:0];

  // completions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completion_valid <= 1'b0;
      completion_id    <= '0;
      done_valid       <= '0;
      done_engine      <= '0;
      done_error       <= 1'b0;
    end else begin
      completion_valid <= flush_done_valid;
      completion_id    <= flush_done_id;
      done_valid       <= (completion_valid && outstanding[completion_id])
                        ? (4'b0001 << completion_id[4:3]) : 4'b0000;
      done_engine      <= completion_id[2:0];
      done_error       <= completion_valid & ~outstanding[completion_id];
    end
  end

endmodule
