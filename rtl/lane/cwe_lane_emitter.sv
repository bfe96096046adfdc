// Sequence emitter: FIFO, LZ4 bytes, literal fetch and 16-byte packer
//
// Closed sequences wait in a 32-entry FIFO, so that the front can go on while the egress
// holds the lane's beats. A prepare stage works out the token and the
// length extension bytes, and the emitter then writes the token and literal length bytes,
// the literals and the offset and match length bytes as chunks of up to 16 bytes. The
// literals are read back from the history into an 8-word buffer through the macros that
// the arbiter leaves free. The packer joins the chunks into 16-byte beats.
module cwe_lane_emitter (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              block_active,

  input  logic              push,
  input  logic [50:0]       push_data,
  output logic              fifo_room,

  output logic [9:0]        read_mark,

  output logic [3:0]        literal_first_valid,
  output logic [3:0][8:0]   literal_first_word,
  output logic [3:0]        literal_second_valid,
  output logic [3:0][8:0]   literal_second_word,
  input  logic [3:0]        literal_first_taken,
  input  logic [3:0]        literal_second_taken,
  input  logic [7:0]        literal_write,
  input  logic [7:0][63:0]  literal_data,

  input  logic              beat_room,
  output logic              beat_valid,
  output logic [127:0]      beat_data,
  output logic [4:0]        beat_bytes,
  output logic              beat_last,
  output logic [12:0]       beat_length,
  output logic              done
);

  typedef enum logic [2:0] {
    WAIT,
    HEADER,
    LITERALS,
    TRAILER,
    FINISH
  } state_t;

  // FIFO
  logic [31:0][50:0] fifo;
  logic [4:0]        fifo_read;
  logic [4:0]        fifo_write;
  logic [5:0]        fifo_count;
  logic              fifo_pop;
  logic [50:0]       head;

  // Prepared sequence
  logic              head_last;
  logic [12:0]       head_literals;
  logic [11:0]       head_start;
  logic [11:0]       head_offset;
  logic [12:0]       head_match;
  logic [12:0]       head_literal_excess;
  logic [12:0]       head_match_code;
  logic [12:0]       head_match_excess;
  logic [4:0]        head_literal_runs;
  logic [4:0]        head_match_runs;

  logic              ready_valid;
  logic              ready_last;
  logic [11:0]       ready_start;
  logic [12:0]       ready_literals;
  logic [11:0]       ready_offset;
  logic [7:0]        ready_token;
  logic              ready_literal_long;
  logic [4:0]        ready_literal_runs;
  logic [7:0]        ready_literal_excess;
  logic              ready_match_long;
  logic [4:0]        ready_match_runs;
  logic [7:0]        ready_match_excess;
  logic              ready_take;

  // Current sequence
  state_t            state;
  logic              sequence_last;
  logic [11:0]       sequence_offset;
  logic              sequence_match_long;
  logic [4:0]        sequence_match_runs;
  logic [7:0]        sequence_match_rest;

  // Length byte generator
  logic [1:0]        prefix_count;
  logic [15:0]       prefix_bytes;
  logic [4:0]        run_count;
  logic              rest_valid;
  logic [7:0]        rest_byte;
  logic [4:0]        length_total;
  logic              length_done;
  logic              sequence_match_fits;
  logic [127:0]      length_chunk;
  logic [4:0]        length_chunk_count;

  // Literal buffer
  logic [63:0]       literal_buffer [8];
  logic [7:0]        literal_present;
  logic [7:0]        literal_requested;
  logic [12:0]       literal_pointer;
  logic [12:0]       literal_remaining;
  logic              literal_final;
  logic [8:0]        literal_last_word;
  logic [8:0]        literal_base;
  logic [8:0]        literal_ahead [8];
  logic [7:0]        literal_empty;
  logic [1:0]        literal_residue_offset [4];
  logic [2:0]        literal_first_slot [4];
  logic [2:0]        literal_second_slot [4];
  logic [3:0]        literal_low_empty;
  logic [3:0]        literal_high_empty;
  logic [4:0]        literal_take;
  logic [4:0]        literal_last_byte;
  logic              literal_words_ready;
  logic [191:0]      literal_words;
  logic [127:0]      literal_chunk;
  logic [1:0]        literal_consumed;

  // Chunk register
  logic              produce;
  logic              chunk_load;
  logic [127:0]      chunk_next;
  logic [4:0]        chunk_next_count;
  logic              chunk_next_last;
  logic              chunk_valid;
  logic [127:0]      chunk_bytes;
  logic [4:0]        chunk_count;
  logic              chunk_last;

  // Packer
  logic              pack_clock;
  logic              pack_enable;
  logic [127:0]      pending;
  logic [3:0]        fill;
  logic              flush_pending;
  logic [12:0]       total_bytes;
  logic              chunk_take;
  logic [255:0]      shifted;
  logic [255:0]      joined;
  logic [4:0]        joined_count;

  // FIFO
  assign head = fifo[fifo_read];
  // S0 stops at 29 entries, since the positions in flight and an open extension can still
  // close three sequences.
  assign fifo_room = fifo_count <= 6'd28;
  assign fifo_pop = fifo_count != 6'd0 && (!ready_valid || ready_take);

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[fifo_write] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !block_active) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 5'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 5'd1;
      end
      fifo_count <= fifo_count + {5'd0, push} - {5'd0, fifo_pop};
    end
  end

  // Prepare: token and the 255 runs of both lengths
  assign {head_last, head_start, head_literals, head_offset, head_match} = head;
  assign head_literal_excess = head_literals - 13'd15;
  assign head_match_code = head_match - 13'd4;
  assign head_match_excess = head_match - 13'd19;
  assign head_literal_runs = 5'((head_literal_excess + {8'd0, head_literal_excess[12:8]} + 13'd1) >> 8);
  assign head_match_runs = 5'((head_match_excess + {8'd0, head_match_excess[12:8]} + 13'd1) >> 8);

  always_ff @(posedge clk) begin
    if (reset || !block_active) begin
      ready_valid <= 1'b0;
    end else if (fifo_pop) begin
      ready_valid <= 1'b1;
    end else if (ready_take) begin
      ready_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      ready_last <= head_last;
      ready_start <= head_start;
      ready_literals <= head_literals;
      ready_offset <= head_offset;
      ready_literal_long <= head_literals >= 13'd15;
      ready_literal_runs <= head_literal_runs;
      ready_literal_excess <= head_literal_excess[7:0];
      ready_match_long <= !head_last && head_match_code >= 13'd15;
      ready_match_runs <= head_match_runs;
      ready_match_excess <= head_match_excess[7:0];
      ready_token[7:4] <= (head_literals >= 13'd15) ? 4'hF : head_literals[3:0];
      if (head_last) begin
        ready_token[3:0] <= 4'h0;
      end else begin
        ready_token[3:0] <= (head_match_code >= 13'd15) ? 4'hF : head_match_code[3:0];
      end
    end
  end

  // Length byte generator: prefix bytes, runs of 255 and the rest byte, 16 a cycle. At most
  // 18 bytes are written, so a second chunk always finishes them.
  assign length_total = {3'd0, prefix_count} + run_count + {4'd0, rest_valid};
  assign length_chunk_count = length_done ? length_total : 5'd16;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (5'(j) < {3'd0, prefix_count}) begin
        length_chunk[8*j +: 8] = prefix_bytes[8*j +: 8];
      end else if (5'(j) < {3'd0, prefix_count} + run_count) begin
        length_chunk[8*j +: 8] = 8'hFF;
      end else if (5'(j) == {3'd0, prefix_count} + run_count && rest_valid) begin
        length_chunk[8*j +: 8] = rest_byte;
      end else begin
        length_chunk[8*j +: 8] = 8'h00;
      end
    end
  end

  // Literal fetch window: eight words from the pointer, up to the last literal word
  assign literal_base = literal_pointer[11:3];

  // The literal pointer only rises within a block, since sequences and their literals come
  // in address order. No word below its word is read again, so the next block's load may
  // write there (4,096, word 512, once the last literal is out).
  always_ff @(posedge clk) begin
    if (reset || !block_active) begin
      literal_pointer <= '0;
    end else if (ready_take) begin
      literal_pointer <= {1'b0, ready_start};
    end else if (state == LITERALS && chunk_load) begin
      literal_pointer <= literal_pointer + {8'd0, literal_take};
    end
  end

  assign read_mark = literal_pointer[12:3];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      literal_ahead[k] = literal_base + 9'(k);
      literal_empty[k] = literal_remaining != 13'd0 &&
                         {1'b0, literal_base} + 10'(k) <= {1'b0, literal_last_word} &&
                         !literal_present[literal_ahead[k][2:0]] &&
                         !literal_requested[literal_ahead[k][2:0]];
    end
    for (int m = 0; m < 4; m++) begin
      literal_residue_offset[m] = 2'(m) - literal_base[1:0];
      literal_low_empty[m] = literal_empty[{1'b0, literal_residue_offset[m]}];
      literal_high_empty[m] = literal_empty[{1'b1, literal_residue_offset[m]}];
      literal_first_valid[m] = literal_low_empty[m] || literal_high_empty[m];
      literal_first_word[m] = literal_low_empty[m] ? literal_ahead[{1'b0, literal_residue_offset[m]}]
                                                   : literal_ahead[{1'b1, literal_residue_offset[m]}];
      literal_second_valid[m] = literal_low_empty[m] && literal_high_empty[m];
      literal_second_word[m] = literal_ahead[{1'b1, literal_residue_offset[m]}];
      literal_first_slot[m] = literal_ahead[{1'b0, literal_residue_offset[m]}][2:0] ^
                              (literal_low_empty[m] ? 3'd0 : 3'd4);
      literal_second_slot[m] = literal_ahead[{1'b0, literal_residue_offset[m]}][2:0] ^ 3'd4;
    end
  end

  // Literal chunk from the buffer
  assign literal_take = literal_final ? literal_remaining[4:0] : 5'd16;
  assign literal_last_byte = {2'd0, literal_pointer[2:0]} + literal_take - 5'd1;
  assign literal_words_ready = literal_present[literal_ahead[0][2:0]] &&
                               (literal_last_byte < 5'd8 || literal_present[literal_ahead[1][2:0]]) &&
                               (literal_last_byte < 5'd16 || literal_present[literal_ahead[2][2:0]]);
  assign literal_consumed = 2'(({2'd0, literal_pointer[2:0]} + literal_take) >> 3);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      literal_words[64*k +: 64] = literal_buffer[literal_ahead[k][2:0]];
    end
    literal_chunk = 128'(literal_words >> {literal_pointer[2:0], 3'b000});
    for (int j = 0; j < 16; j++) begin
      if (5'(j) >= literal_take) begin
        literal_chunk[8*j +: 8] = 8'h00;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (literal_write[s]) begin
        literal_buffer[s] <= literal_data[s];
      end
    end
  end

  // Chunk selection
  assign produce = !chunk_valid || chunk_take;
  assign ready_take = produce && ready_valid &&
                      (state == WAIT || (state == TRAILER && length_done));

  always_comb begin
    chunk_load = 1'b0;
    chunk_next = length_chunk;
    chunk_next_count = length_chunk_count;
    chunk_next_last = 1'b0;
    case (state)
      HEADER, TRAILER: begin
        chunk_load = produce;
      end
      LITERALS: begin
        chunk_load = produce && literal_words_ready;
        chunk_next = literal_chunk;
        chunk_next_count = literal_take;
        chunk_next_last = sequence_last && literal_final;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset || !block_active) begin
      state <= WAIT;
      chunk_valid <= 1'b0;
      literal_present <= '0;
      literal_requested <= '0;
      literal_remaining <= '0;
      literal_final <= 1'b0;
    end else begin
      if (chunk_load) begin
        chunk_valid <= 1'b1;
      end else if (chunk_take) begin
        chunk_valid <= 1'b0;
      end

      for (int m = 0; m < 4; m++) begin
        if (literal_first_taken[m]) begin
          literal_requested[literal_first_slot[m]] <= 1'b1;
        end
        if (literal_second_taken[m]) begin
          literal_requested[literal_second_slot[m]] <= 1'b1;
        end
      end
      for (int s = 0; s < 8; s++) begin
        if (literal_write[s]) begin
          literal_present[s] <= 1'b1;
          literal_requested[s] <= 1'b0;
        end
      end

      if (ready_take) begin
        state <= HEADER;
        literal_present <= '0;
        literal_requested <= '0;
        literal_remaining <= ready_literals;
        literal_final <= ready_literals <= 13'd16;
      end else begin
        case (state)
          HEADER: begin
            if (produce && length_done) begin
              if (literal_remaining != 13'd0) begin
                state <= LITERALS;
              end else begin
                state <= TRAILER;
              end
            end
          end
          LITERALS: begin
            if (chunk_load) begin
              literal_remaining <= literal_remaining - {8'd0, literal_take};
              literal_final <= literal_remaining <= 13'd32;
              if (literal_consumed != 2'd0) begin
                literal_present[literal_ahead[0][2:0]] <= 1'b0;
              end
              if (literal_consumed == 2'd2) begin
                literal_present[literal_ahead[1][2:0]] <= 1'b0;
              end
              if (literal_final) begin
                if (sequence_last) begin
                  state <= FINISH;
                end else begin
                  state <= TRAILER;
                end
              end
            end
          end
          TRAILER: begin
            if (produce && length_done) begin
              state <= WAIT;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_load) begin
      chunk_bytes <= chunk_next;
      chunk_count <= chunk_next_count;
      chunk_last <= chunk_next_last;
    end
    if (ready_take) begin
      sequence_last <= ready_last;
      sequence_offset <= ready_offset;
      sequence_match_long <= ready_match_long;
      sequence_match_runs <= ready_match_runs;
      sequence_match_rest <= ready_match_excess + {3'd0, ready_match_runs};
      sequence_match_fits <= !ready_match_long || ready_match_runs <= 5'd13;
      literal_last_word <= 9'(({1'b0, ready_start} + ready_literals - 13'd1) >> 3);
      prefix_count <= 2'd1;
      prefix_bytes <= {8'h00, ready_token};
      run_count <= ready_literal_long ? ready_literal_runs : 5'd0;
      rest_valid <= ready_literal_long;
      rest_byte <= ready_literal_excess + {3'd0, ready_literal_runs};
      length_done <= !ready_literal_long || ready_literal_runs <= 5'd14;
    end else if (state == HEADER || state == TRAILER) begin
      if (produce && !length_done) begin
        prefix_count <= 2'd0;
        run_count <= run_count - (5'd16 - {3'd0, prefix_count});
        length_done <= 1'b1;
      end
    end
    // The generator is idle during the literals, so the trailer is set up there
    if ((state == HEADER && produce && length_done && literal_remaining == 13'd0) || state == LITERALS) begin
      prefix_count <= 2'd2;
      prefix_bytes <= {4'h0, sequence_offset};
      run_count <= sequence_match_long ? sequence_match_runs : 5'd0;
      rest_valid <= sequence_match_long;
      rest_byte <= sequence_match_rest;
      length_done <= sequence_match_fits;
    end
  end

  // Packer
  assign chunk_take = chunk_valid && beat_room && !flush_pending;
  assign shifted = {128'd0, chunk_bytes} << {fill, 3'b000};
  assign joined_count = {1'b0, fill} + chunk_count;

  always_comb begin
    joined = shifted;
    for (int j = 0; j < 16; j++) begin
      if (4'(j) < fill) begin
        joined[8*j +: 8] = pending[8*j +: 8];
      end
    end
  end

  always_comb begin
    beat_valid = 1'b0;
    beat_data = joined[127:0];
    beat_bytes = 5'd16;
    beat_last = 1'b0;
    beat_length = total_bytes + {8'd0, chunk_count};
    if (flush_pending) begin
      beat_valid = beat_room;
      beat_data = pending;
      beat_bytes = {1'b0, fill};
      beat_last = 1'b1;
      beat_length = total_bytes;
    end else if (chunk_take) begin
      if (chunk_last && joined_count <= 5'd16) begin
        beat_valid = 1'b1;
        beat_bytes = joined_count;
        beat_last = 1'b1;
      end else if (joined_count >= 5'd16) begin
        beat_valid = 1'b1;
      end
    end
  end

  assign pack_enable = chunk_take;

  cwe_clock_gate u_pack_gate (
    .clk       (clk),
    .enable    (pack_enable),
    .scan_en   (scan_en),
    .gated_clk (pack_clock)
  );

  always_ff @(posedge pack_clock) begin
    pending <= (joined_count >= 5'd16) ? joined[255:128] : joined[127:0];
  end

  always_ff @(posedge clk) begin
    if (reset || !block_active) begin
      fill <= '0;
      flush_pending <= 1'b0;
      total_bytes <= '0;
      done <= 1'b0;
    end else begin
      if (flush_pending) begin
        if (beat_room) begin
          flush_pending <= 1'b0;
          fill <= '0;
          done <= 1'b1;
        end
      end else if (chunk_take) begin
        total_bytes <= total_bytes + {8'd0, chunk_count};
        if (chunk_last && joined_count <= 5'd16) begin
          fill <= '0;
          done <= 1'b1;
        end else if (joined_count >= 5'd16) begin
          fill <= 4'(joined_count - 5'd16);
          flush_pending <= chunk_last;
        end else begin
          fill <= joined_count[3:0];
        end
      end
    end
  end

  // Assertions start once the reset register has been high at a clock edge: before that the
  // flops hold whatever they powered up with. The flag feeds nothing but the assertions.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_on && !reset && block_active) begin
      assert (!(push && fifo_count == 6'd32));
    end
  end

endmodule
