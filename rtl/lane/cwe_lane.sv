// Lane partition: one 4 KB block at a time, compressed to an LZ4 block
module cwe_lane (
  input  logic         core_clk,
  input  logic         core_rst_n,
  // The flow stitches the scan chains, so test_mode and scan_in are unused here
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [7:0]   in_tag,
  input  logic [31:0]  in_ref_tag,
  input  logic [127:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [4:0]   out_bytes,
  output logic         out_last,
  output logic [7:0]   out_tag,
  output logic [31:0]  out_ref_tag,
  output logic [12:0]  out_length,
  output logic         out_drain
);

  logic              reset;
  logic              scan_active;
  logic              scan_start;
  logic              block_active;
  logic              clear_write;
  logic [6:0]        clear_row;

  // Load
  logic              last_taken;
  logic              beat;
  logic              beat_first;
  logic              beat_last;
  logic              accepting;
  logic [7:0]        block_tag;
  logic [31:0]       block_ref_tag;
  logic              load_write;
  logic [6:0]        load_row;
  logic              load_upper;
  logic [127:0]      load_data;
  logic [7:0]        beat_count;
  logic [9:0]        read_mark;

  // Front to compare
  logic [2:0]        cycle_count;
  logic              s3_valid;
  logic [11:0]       s3_position;
  logic [2:0]        s3_stamp;
  logic [1:0]        s3_candidate_valid;
  logic [1:0][11:0]  s3_candidate;
  logic [191:0]      s3_bytes;

  // History requests
  logic [1:0]        window_read;
  logic [1:0][8:0]   window_word;
  logic [1:0][127:0] window_data;
  logic [1:0]        extend_read;
  logic [1:0][8:0]   extend_word;
  logic [1:0][63:0]  extend_data;
  logic [3:0]        refill_first_valid;
  logic [3:0][8:0]   refill_first_word;
  logic [3:0]        refill_second_valid;
  logic [3:0][8:0]   refill_second_word;
  logic [3:0]        refill_first_taken;
  logic [3:0]        refill_second_taken;
  logic [7:0]        refill_write;
  logic [7:0][63:0]  refill_data;
  logic [3:0]        literal_first_valid;
  logic [3:0][8:0]   literal_first_word;
  logic [3:0]        literal_second_valid;
  logic [3:0][8:0]   literal_second_word;
  logic [3:0]        literal_first_taken;
  logic [3:0]        literal_second_taken;
  logic [7:0]        literal_write;
  logic [7:0][63:0]  literal_data;

  // Compare to select
  logic              s6_valid;
  logic [11:0]       s6_position;
  logic              s6_skipped;
  logic [1:0]        s6_taken;
  logic [1:0]        s6_full;
  logic [1:0][4:0]   s6_length;
  logic [1:0][11:0]  s6_offset;
  logic [1:0][2:0]   s6_byte_offset;
  logic [1:0][8:0]   s6_word;
  logic [127:0]      s6_bytes;

  // Extension
  logic              extend_open;
  logic [11:0]       extend_position;
  logic [1:0]        extend_run;
  logic [1:0][4:0]   extend_length;
  logic [1:0][2:0]   extend_byte_offset;
  logic [1:0][8:0]   extend_start_word;
  logic [127:0]      extend_bytes;
  logic              extend_active;
  logic              extend_close;
  logic [1:0][12:0]  extend_final;

  // Emitter and output
  logic              push;
  logic [50:0]       push_data;
  logic              fifo_room;
  logic              scan_done;
  logic              beat_room;
  logic              beat_valid;
  logic [127:0]      beat_data;
  logic [4:0]        beat_bytes;
  logic              beat_last_out;
  logic [12:0]       beat_length;
  logic              emit_done;
  logic              output_empty;

  assign scan_out = 2'b00;

  cwe_lane_control u_control (
    .clk          (core_clk),
    .core_rst_n   (core_rst_n),
    .reset        (reset),
    .last_taken   (last_taken),
    .beat         (beat),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_count   (beat_count),
    .accepting    (accepting),
    .scan_done    (scan_done),
    .emit_done    (emit_done),
    .output_empty (output_empty),
    .read_mark    (read_mark),
    .scan_active  (scan_active),
    .scan_start   (scan_start),
    .block_active (block_active),
    .clear_write  (clear_write),
    .clear_row    (clear_row),
    .in_ready     (in_ready),
    .out_drain    (out_drain)
  );

  cwe_lane_load u_load (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .accepting     (accepting),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_tag        (in_tag),
    .in_ref_tag    (in_ref_tag),
    .in_data       (in_data),
    .last_taken    (last_taken),
    .beat          (beat),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .block_tag     (block_tag),
    .block_ref_tag (block_ref_tag),
    .load_write    (load_write),
    .load_row      (load_row),
    .load_upper    (load_upper),
    .load_data     (load_data),
    .beat_count    (beat_count)
  );

  cwe_lane_front u_front (
    .clk                 (core_clk),
    .reset               (reset),
    .scan_active         (scan_active),
    .fifo_room           (fifo_room),
    .clear_write         (clear_write),
    .clear_row           (clear_row),
    .refill_first_valid  (refill_first_valid),
    .refill_first_word   (refill_first_word),
    .refill_second_valid (refill_second_valid),
    .refill_second_word  (refill_second_word),
    .refill_first_taken  (refill_first_taken),
    .refill_second_taken (refill_second_taken),
    .refill_write        (refill_write),
    .refill_data         (refill_data),
    .cycle_count         (cycle_count),
    .s3_valid            (s3_valid),
    .s3_position         (s3_position),
    .s3_stamp            (s3_stamp),
    .s3_candidate_valid  (s3_candidate_valid),
    .s3_candidate        (s3_candidate),
    .s3_bytes            (s3_bytes)
  );

  cwe_lane_history u_history (
    .clk                  (core_clk),
    .reset                (reset),
    .load_write           (load_write),
    .load_row             (load_row),
    .load_upper           (load_upper),
    .load_data            (load_data),
    .window_read          (window_read),
    .window_word          (window_word),
    .window_data          (window_data),
    .extend_read          (extend_read),
    .extend_word          (extend_word),
    .extend_data          (extend_data),
    .refill_first_valid   (refill_first_valid),
    .refill_first_word    (refill_first_word),
    .refill_second_valid  (refill_second_valid),
    .refill_second_word   (refill_second_word),
    .refill_first_taken   (refill_first_taken),
    .refill_second_taken  (refill_second_taken),
    .refill_write         (refill_write),
    .refill_data          (refill_data),
    .literal_first_valid  (literal_first_valid),
    .literal_first_word   (literal_first_word),
    .literal_second_valid (literal_second_valid),
    .literal_second_word  (literal_second_word),
    .literal_first_taken  (literal_first_taken),
    .literal_second_taken (literal_second_taken),
    .literal_write        (literal_write),
    .literal_data         (literal_data)
  );

  cwe_lane_compare u_compare (
    .clk                (core_clk),
    .reset              (reset),
    .cycle_count        (cycle_count),
    .extend_active      (extend_active),
    .s3_valid           (s3_valid),
    .s3_position        (s3_position),
    .s3_stamp           (s3_stamp),
    .s3_candidate_valid (s3_candidate_valid),
    .s3_candidate       (s3_candidate),
    .s3_bytes           (s3_bytes),
    .window_read        (window_read),
    .window_word        (window_word),
    .window_data        (window_data),
    .s6_valid           (s6_valid),
    .s6_position        (s6_position),
    .s6_skipped         (s6_skipped),
    .s6_taken           (s6_taken),
    .s6_full            (s6_full),
    .s6_length          (s6_length),
    .s6_offset          (s6_offset),
    .s6_byte_offset     (s6_byte_offset),
    .s6_word            (s6_word),
    .s6_bytes           (s6_bytes)
  );

  cwe_lane_select u_select (
    .clk                (core_clk),
    .reset              (reset),
    .scan_active        (scan_active),
    .s6_valid           (s6_valid),
    .s6_position        (s6_position),
    .s6_skipped         (s6_skipped),
    .s6_taken           (s6_taken),
    .s6_full            (s6_full),
    .s6_length          (s6_length),
    .s6_offset          (s6_offset),
    .s6_byte_offset     (s6_byte_offset),
    .s6_word            (s6_word),
    .s6_bytes           (s6_bytes),
    .extend_open        (extend_open),
    .extend_position    (extend_position),
    .extend_run         (extend_run),
    .extend_length      (extend_length),
    .extend_byte_offset (extend_byte_offset),
    .extend_word        (extend_start_word),
    .extend_bytes       (extend_bytes),
    .extend_active      (extend_active),
    .extend_close       (extend_close),
    .extend_final       (extend_final),
    .push               (push),
    .push_data          (push_data),
    .scan_done          (scan_done)
  );

  cwe_lane_extend u_extend (
    .clk              (core_clk),
    .reset            (reset),
    .open             (extend_open),
    .open_position    (extend_position),
    .open_run         (extend_run),
    .open_length      (extend_length),
    .open_byte_offset (extend_byte_offset),
    .open_word        (extend_start_word),
    .open_bytes       (extend_bytes),
    .active           (extend_active),
    .close            (extend_close),
    .length           (extend_final),
    .read             (extend_read),
    .read_word        (extend_word),
    .read_data        (extend_data)
  );

  cwe_lane_emitter u_emitter (
    .clk                  (core_clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .block_active         (block_active),
    .push                 (push),
    .push_data            (push_data),
    .fifo_room            (fifo_room),
    .read_mark            (read_mark),
    .literal_first_valid  (literal_first_valid),
    .literal_first_word   (literal_first_word),
    .literal_second_valid (literal_second_valid),
    .literal_second_word  (literal_second_word),
    .literal_first_taken  (literal_first_taken),
    .literal_second_taken (literal_second_taken),
    .literal_write        (literal_write),
    .literal_data         (literal_data),
    .beat_room            (beat_room),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .beat_bytes           (beat_bytes),
    .beat_last            (beat_last_out),
    .beat_length          (beat_length),
    .done                 (emit_done)
  );

  cwe_lane_output u_output (
    .clk           (core_clk),
    .reset         (reset),
    .scan_start    (scan_start),
    .block_tag     (block_tag),
    .block_ref_tag (block_ref_tag),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_bytes    (beat_bytes),
    .beat_last     (beat_last_out),
    .beat_length   (beat_length),
    .beat_room     (beat_room),
    .empty         (output_empty),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_bytes     (out_bytes),
    .out_last      (out_last),
    .out_tag       (out_tag),
    .out_ref_tag   (out_ref_tag),
    .out_length    (out_length)
  );

endmodule
