`timescale 1ns / 1ps

// Lane testbench: model bytes, own LZ4 decoder and port rules
module cwe_lane_tb;

  localparam int MAX_BLOCKS = 16;
  localparam int BEATS_PER_BLOCK = 256;
  localparam int EXPECTED_STRIDE = 258;
  localparam int MAX_OUTPUT_BYTES = 4114;
  localparam int BLOCK_BYTES = 4096;
  localparam int SCAN_POSITIONS = 4096;
  localparam int LAST_MATCH_START = 4083;
  localparam int MATCH_END_LIMIT = 4091;
  localparam int CLEAR_CYCLES = 128;
  localparam int READY_LIMIT = 140;
  localparam int BLOCK_CYCLES_LIMIT = 4700;
  localparam int RESET_EDGES = 2;
  localparam int MAX_REPORTS = 20;
  localparam int NEVER = -1000000;

  // Edges from the one that takes in_last to the first with out_drain high: 4,096 positions, 7 cycles of pipeline
  // fill and 4 of port registers and phase changes. The front never stalls while out_ready stays high.
  localparam int SCAN_CYCLES = 4107;

  // A scan starts at the edge after the one that takes in_last, since the beat is written in that cycle. A block
  // that has loaded under a drain starts two edges after the edge that takes the drain's last output beat. Either
  // way its tags show on out_tag from the scan start on.
  localparam int SCAN_START_AFTER_LOAD = 1;
  localparam int SCAN_START_AFTER_DRAIN = 2;

  // Under a drain in_ready is set only if nine more beats (18 words) fit below the emitter's literal read point,
  // after the beats already written. That point is at or above the word of the last literal sent, so in_ready must
  // be high where the load is that far below it. We allow four words more for the read register of in_ready and
  // the halved read point it compares with.
  localparam int LOAD_MARGIN_WORDS = 18;
  localparam int READ_POINT_SLACK = 4;

  // Edges after a drain's last output beat in which out_drain may still be high and in_ready still low. Both are
  // registered and follow the beat one edge later.
  localparam int HANDOVER_EDGES = 1;

  // A further beat of a block is sent at an edge only if in_ready was sampled high this many edges earlier. The
  // lane is sized for up to six, and the top samples three edges ahead.
  localparam int SEND_LATENCY = 4;
  localparam int MAX_SEND_LATENCY = 6;
  localparam int READY_LOG = 16;

  // With +hold, out_ready stays low for the first cycles of every drain, so that the next load can end under it
  localparam int DRAIN_HOLD = 320;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_EVERY_THIRD
  } ready_mode_t;

  // Lane ports
  logic         core_clk;
  logic         core_rst_n;
  logic [1:0]   scan_out;
  logic         in_valid;
  logic         in_ready;
  logic         in_first;
  logic         in_last;
  logic [7:0]   in_tag;
  logic [31:0]  in_ref_tag;
  logic [127:0] in_data;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic [4:0]   out_bytes;
  logic         out_last;
  logic [7:0]   out_tag;
  logic [31:0]  out_ref_tag;
  logic [12:0]  out_length;
  logic         out_drain;

  cwe_lane dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_tag      (in_tag),
    .in_ref_tag  (in_ref_tag),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_bytes   (out_bytes),
    .out_last    (out_last),
    .out_tag     (out_tag),
    .out_ref_tag (out_ref_tag),
    .out_length  (out_length),
    .out_drain   (out_drain)
  );

  // Run settings
  string       test_name;
  int unsigned seed;
  real         period_ns;
  int          send_latency;

  // Case files
  logic [127:0] input_beats [BEATS_PER_BLOCK * MAX_BLOCKS];
  logic [127:0] expected_beats [EXPECTED_STRIDE * MAX_BLOCKS];
  logic [63:0]  block_table [MAX_BLOCKS];
  int           block_count;

  // Run state
  int          cycle;
  int          watchdog_cycles;
  int          block_count_to_check;
  int          blocks_checked;
  ready_mode_t ready_mode;
  bit          input_gaps;
  bit          hold_drains;
  int unsigned random_state;
  int          current_block;
  bit          ready_log [READY_LOG];

  // Reset and wake
  bit          in_reset;
  int          reset_edges;
  bit          waking;
  int          release_cycle;
  bit          wake_late_reported;

  // Blocks in the lane, oldest first: the head is the block whose output comes next
  int          lane_blocks [$];
  int          first_beat_cycle [MAX_BLOCKS];
  int          last_beat_cycle [MAX_BLOCKS];
  int          scan_start_cycle [MAX_BLOCKS];
  int          drain_cycle [MAX_BLOCKS];
  int          reopen_cycle [MAX_BLOCKS];
  int          last_end_cycle;

  // Load
  bit          load_open;
  int          load_block;
  int          load_beats;

  // Head output
  bit          head_draining;
  int          head_out_beats;
  bit          mismatch_reported;
  int          literal_address [MAX_OUTPUT_BYTES];
  int          literal_top;
  logic [7:0]  received [$];
  logic [7:0]  decoded [$];

  // Tags on out_tag
  int          tag_block;
  int          tag_next;

  // Loads under drains
  bit          ready_before;
  int          load_stops;
  int          load_restarts;
  int          beats_after_stop;
  int          most_beats_after_stop;
  int          run_after_stop;
  int          loads_under_drain;
  int          scans_after_drain;

  // Held output beat
  bit           held_valid;
  logic [127:0] held_data;
  logic [4:0]   held_bytes;
  logic         held_last;
  logic [7:0]   held_tag;
  logic [31:0]  held_ref_tag;
  logic [12:0]  held_length;

  // Failures
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic logic [7:0] block_tag(int index);
    return block_table[index][63:56];
  endfunction

  function automatic logic [31:0] block_ref_tag(int index);
    return block_table[index][55:24];
  endfunction

  function automatic int block_length(int index);
    return int'(block_table[index][23:8]);
  endfunction

  function automatic string block_kind(int index);
    case (block_table[index][7:0])
      8'd0: return "random";
      8'd1: return "text";
      8'd2: return "repetitive";
      8'd3: return "zero";
      8'd4: return "dictionary";
      8'd5: return "bucket_chain";
      8'd6: return "older_candidate";
      8'd7: return "end_rule";
      8'd8: return "length_code";
      8'd9: return "long_length";
      8'd10: return "long_match";
      8'd11: return "copy0_busy";
      8'd12: return "copy1_busy";
      8'd13: return "copies_alternate";
      8'd14: return "long_tail";
      default: return "unknown";
    endcase
  endfunction

  function automatic logic [7:0] input_byte(int index, int position);
    logic [127:0] beat;
    beat = input_beats[index * BEATS_PER_BLOCK + position / 16];
    return beat[8 * (position % 16) +: 8];
  endfunction

  function automatic logic [7:0] expected_byte(int index, int position);
    logic [127:0] beat;
    beat = expected_beats[index * EXPECTED_STRIDE + position / 16];
    return beat[8 * (position % 16) +: 8];
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Literal addresses of the model's bytes
  // For each compressed byte of the block, the block address of the literal it carries, or -1.
  function automatic void map_literals(int index);
    int size;
    int position;
    int address;
    int literals;
    int extra;
    logic [7:0] token;

    size = block_length(index);
    for (int i = 0; i < MAX_OUTPUT_BYTES; i++) begin
      literal_address[i] = -1;
    end
    position = 0;
    address = 0;
    while (position < size) begin
      token = expected_byte(index, position);
      position++;
      literals = int'(token[7:4]);
      if (literals == 15) begin
        do begin
          extra = int'(expected_byte(index, position));
          position++;
          literals += extra;
        end while (extra == 255 && position < size);
      end
      for (int i = 0; i < literals && position < size; i++) begin
        literal_address[position] = address;
        position++;
        address++;
      end
      if (position >= size) begin
        break;
      end

      // Offset, then the match length extension
      position += 2;
      extra = int'(token[3:0]);
      address += extra + 4;
      if (extra == 15) begin
        do begin
          extra = int'(expected_byte(index, position));
          position++;
          address += extra;
        end while (extra == 255 && position < size);
      end
    end
  endfunction

  // LZ4 block decoder
  // Decodes `received` into `decoded`, keeping the end rules of the compressed format,
  // and returns an empty string or the first fault found.
  function automatic string decode_received();
    int index;
    int size;
    int literals;
    int length;
    int offset;
    int start;
    int extra;
    logic [7:0] token;

    decoded.delete();
    index = 0;
    size = received.size();
    if (size == 0) begin
      return "empty block";
    end

    forever begin
      token = received[index];
      index++;

      literals = int'(token[7:4]);
      if (literals == 15) begin
        do begin
          if (index >= size) begin
            return $sformatf("stream ends in a literal length at byte %0d", index);
          end
          extra = int'(received[index]);
          index++;
          literals += extra;
        end while (extra == 255);
      end
      if (index + literals > size) begin
        return $sformatf("%0d literals run past the end of the stream", literals);
      end
      if (decoded.size() + literals > BLOCK_BYTES) begin
        return "literals run past 4,096 bytes";
      end
      repeat (literals) begin
        decoded.push_back(received[index]);
        index++;
      end

      if (index == size) begin
        if (token[3:0] != 4'd0) begin
          return "last token has a match length";
        end
        if (literals < 5) begin
          return $sformatf("last sequence has %0d literals, under 5", literals);
        end
        return "";
      end

      if (index + 2 > size) begin
        return "stream ends in an offset";
      end
      offset = int'(received[index]) | (int'(received[index + 1]) << 8);
      index += 2;
      if (offset == 0) begin
        return $sformatf("offset 0 at output byte %0d", decoded.size());
      end
      if (offset > decoded.size()) begin
        return $sformatf("offset %0d reaches before the block at output byte %0d", offset, decoded.size());
      end
      if (decoded.size() > LAST_MATCH_START) begin
        return $sformatf("match starts at %0d, after %0d", decoded.size(), LAST_MATCH_START);
      end

      length = int'(token[3:0]);
      if (length == 15) begin
        do begin
          if (index >= size) begin
            return "stream ends in a match length";
          end
          extra = int'(received[index]);
          index++;
          length += extra;
        end while (extra == 255);
      end
      length += 4;
      if (decoded.size() + length > MATCH_END_LIMIT) begin
        return $sformatf("match at %0d of %0d bytes ends after byte %0d", decoded.size(), length, MATCH_END_LIMIT - 1);
      end
      start = decoded.size() - offset;
      for (int i = 0; i < length; i++) begin
        decoded.push_back(decoded[start + i]);
      end
    end
  endfunction

  // Block end
  function automatic void finish_block(int index);
    string problem;
    int length;

    length = block_length(index);
    if (int'(out_length) != received.size()) begin
      fail($sformatf("block %0d: out_length %0d, but %0d bytes were sent", index, out_length, received.size()));
    end
    if (received.size() != length) begin
      fail($sformatf("block %0d: %0d bytes, the model gives %0d", index, received.size(), length));
    end

    problem = decode_received();
    if (problem != "") begin
      fail($sformatf("block %0d (%s): decoder: %s", index, block_kind(index), problem));
    end else if (decoded.size() != BLOCK_BYTES) begin
      fail($sformatf("block %0d: decodes to %0d bytes", index, decoded.size()));
    end else begin
      for (int i = 0; i < BLOCK_BYTES; i++) begin
        if (decoded[i] != input_byte(index, i)) begin
          fail($sformatf("block %0d: decoded byte %0d is %02x, input has %02x", index, i, decoded[i], input_byte(index, i)));
          break;
        end
      end
    end

    $display("block %0d %s: %0d bytes in %0d beats, out_drain %0d cycles after the last input beat, %0d cycles from first input beat to last output beat",
             index, block_kind(index), received.size(), head_out_beats,
             drain_cycle[index] - last_beat_cycle[index], cycle - first_beat_cycle[index]);
    blocks_checked++;
  endfunction

  // Output beat of the head block
  function automatic void take_output_beat(int index);
    int count;
    int position;

    if (head_out_beats == 0) begin
      map_literals(index);
    end
    head_out_beats++;
    if (out_tag != block_tag(index)) begin
      fail($sformatf("block %0d: out_tag %02x, expected %02x", index, out_tag, block_tag(index)));
    end
    if (out_ref_tag != block_ref_tag(index)) begin
      fail($sformatf("block %0d: out_ref_tag %08x, expected %08x", index, out_ref_tag, block_ref_tag(index)));
    end
    if (out_bytes == 5'd0 || out_bytes > 5'd16) begin
      fail($sformatf("block %0d: out_bytes %0d", index, out_bytes));
    end
    if (!out_last && out_bytes != 5'd16) begin
      fail($sformatf("block %0d: beat %0d carries %0d bytes and is not the last", index, head_out_beats, out_bytes));
    end

    count = (out_bytes > 5'd16) ? 16 : int'(out_bytes);
    for (int i = 0; i < count; i++) begin
      position = received.size();
      received.push_back(out_data[8 * i +: 8]);
      if (position < MAX_OUTPUT_BYTES && literal_address[position] > literal_top) begin
        literal_top = literal_address[position];
      end
      if (mismatch_reported) begin
        continue;
      end
      if (position >= block_length(index)) begin
        fail($sformatf("block %0d: more than the model's %0d bytes", index, block_length(index)));
        mismatch_reported = 1'b1;
      end else if (out_data[8 * i +: 8] != expected_byte(index, position)) begin
        fail($sformatf("block %0d (%s): byte %0d is %02x, the model gives %02x", index, block_kind(index),
                       position, out_data[8 * i +: 8], expected_byte(index, position)));
        mismatch_reported = 1'b1;
      end
    end

    if (out_last) begin
      for (int i = count; i < 16; i++) begin
        if (out_data[8 * i +: 8] != 8'h00) begin
          fail($sformatf("block %0d: last beat has byte %0d = %02x above out_bytes %0d", index, i, out_data[8 * i +: 8], out_bytes));
          break;
        end
      end
      if (!out_drain) begin
        fail($sformatf("block %0d: last beat without out_drain", index));
      end
      finish_block(index);
    end
  endfunction

  // Scan start of a block
  // Known once its last beat has arrived and the block ahead of it has sent its last beat.
  function automatic void plan_scan(int index);
    if (last_beat_cycle[index] == NEVER || scan_start_cycle[index] != NEVER) begin
      return;
    end
    scan_start_cycle[index] = last_beat_cycle[index] + SCAN_START_AFTER_LOAD;
    if (last_end_cycle + SCAN_START_AFTER_DRAIN > scan_start_cycle[index]) begin
      scan_start_cycle[index] = last_end_cycle + SCAN_START_AFTER_DRAIN;
      scans_after_drain++;
    end
    tag_next = index;
  endfunction

  // Block lost or finished
  function automatic void clear_lane();
    lane_blocks.delete();
    load_open = 1'b0;
    head_draining = 1'b0;
    head_out_beats = 0;
    literal_top = -1;
    received.delete();
    mismatch_reported = 1'b0;
    tag_block = -1;
    tag_next = -1;
    last_end_cycle = NEVER;
  endfunction

  // Reset
  function automatic void monitor_reset();
    if (!in_reset) begin
      in_reset = 1'b1;
      reset_edges = 0;
      clear_lane();
    end
    reset_edges++;
    held_valid = 1'b0;
    if (reset_edges > RESET_EDGES && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
      fail($sformatf("in_ready %b, out_valid %b during reset", in_ready, out_valid));
    end
  endfunction

  // Port values
  function automatic void check_values();
    // Icarus 13 flags known nets as unknown in $isunknown of a concatenation, so the
    // reduction XOR, unknown when any bit is, is used instead.
    if ((^{in_ready, out_valid, out_drain}) === 1'bx) begin
      fail($sformatf("unknown in_ready %b, out_valid %b or out_drain %b", in_ready, out_valid, out_drain));
    end
    if (out_valid === 1'b1 && (^{out_data, out_bytes, out_last, out_tag, out_ref_tag}) === 1'bx) begin
      fail("output beat with unknown bits");
    end
    if (out_valid === 1'b1 && out_last === 1'b1 && (^out_length) === 1'bx) begin
      fail("last output beat with unknown out_length");
    end

    // Output held until taken
    if (held_valid) begin
      if (out_valid !== 1'b1) begin
        fail("out_valid fell before the beat was taken");
      end else if (out_data !== held_data || out_bytes !== held_bytes || out_last !== held_last
                   || out_tag !== held_tag || out_ref_tag !== held_ref_tag
                   || (held_last && out_length !== held_length)) begin
        fail("output beat changed while out_ready was low");
      end
    end
    held_valid = out_valid === 1'b1 && out_ready !== 1'b1;
    held_data = out_data;
    held_bytes = out_bytes;
    held_last = out_last;
    held_tag = out_tag;
    held_ref_tag = out_ref_tag;
    held_length = out_length;

    // Tags of the block scanned last
    if (tag_next >= 0 && cycle > scan_start_cycle[tag_next]) begin
      tag_block = tag_next;
      tag_next = -1;
    end
    if (tag_block >= 0 && (out_tag !== block_tag(tag_block) || out_ref_tag !== block_ref_tag(tag_block))) begin
      fail($sformatf("out_tag %02x and out_ref_tag %08x, block %0d has %02x and %08x", out_tag, out_ref_tag,
                     tag_block, block_tag(tag_block), block_ref_tag(tag_block)));
    end
  endfunction

  // A block whose last beat has arrived and whose drain has not started
  function automatic int scanning_block();
    foreach (lane_blocks[i]) begin
      if (last_beat_cycle[lane_blocks[i]] != NEVER && drain_cycle[lane_blocks[i]] == NEVER) begin
        return lane_blocks[i];
      end
    end
    return -1;
  endfunction

  // in_ready
  function automatic void check_ready();
    int busy;
    int next_words;

    if (waking) begin
      if (in_ready === 1'b1 && cycle - release_cycle < CLEAR_CYCLES) begin
        fail($sformatf("in_ready high %0d cycles after reset, before the tables can be clear", cycle - release_cycle));
      end
      if (in_ready !== 1'b1 && cycle - release_cycle >= READY_LIMIT && !wake_late_reported) begin
        fail($sformatf("in_ready still low %0d cycles after reset", READY_LIMIT));
        wake_late_reported = 1'b1;
      end
      if (in_ready === 1'b1) begin
        waking = 1'b0;
      end
      return;
    end

    busy = scanning_block();
    if (busy >= 0) begin
      // Low from the edge that takes the last beat until the block drains
      if (in_ready !== 1'b0) begin
        fail($sformatf("block %0d: in_ready high between its last input beat and its drain", busy));
      end
    end else if (head_draining) begin
      // Under a drain: high at least where the load is far below the literals already sent
      next_words = 2 * (load_open ? load_beats : 0);
      if (in_ready !== 1'b1 && next_words + LOAD_MARGIN_WORDS + READ_POINT_SLACK <= literal_top / 8) begin
        fail($sformatf("block %0d: in_ready low in its drain with the load at word %0d and literals sent up to word %0d",
                       lane_blocks[0], next_words, literal_top / 8));
      end
    end else if (cycle > last_end_cycle + HANDOVER_EDGES && in_ready !== 1'b1) begin
      if (load_open) begin
        fail($sformatf("block %0d: in_ready low while loading after beat %0d", load_block, load_beats));
      end else begin
        fail("in_ready low while idle");
      end
    end

    // Time from a block's first beat until the lane can take the next one
    foreach (lane_blocks[i]) begin
      if (last_beat_cycle[lane_blocks[i]] != NEVER && reopen_cycle[lane_blocks[i]] == NEVER && in_ready === 1'b1) begin
        reopen_cycle[lane_blocks[i]] = cycle;
        if (ready_mode == READY_ALWAYS && !input_gaps && !hold_drains
            && cycle - first_beat_cycle[lane_blocks[i]] > BLOCK_CYCLES_LIMIT) begin
          fail($sformatf("block %0d (%s): %0d cycles from its first beat until the lane takes the next block, over %0d",
                         lane_blocks[i], block_kind(lane_blocks[i]), cycle - first_beat_cycle[lane_blocks[i]],
                         BLOCK_CYCLES_LIMIT));
        end
      end
    end

    // Stops of a load under a drain
    if (head_draining && load_open && lane_blocks[0] != load_block) begin
      if (ready_before && in_ready === 1'b0) begin
        load_stops++;
        run_after_stop = 0;
      end
      if (!ready_before && in_ready === 1'b1) begin
        load_restarts++;
      end
    end
  endfunction

  // out_drain
  function automatic void check_drain();
    int head;
    int expected;

    head = lane_blocks.size() > 0 ? lane_blocks[0] : -1;
    if (out_drain === 1'b1) begin
      if (head >= 0 && head_draining) begin
        return;
      end
      if (cycle <= last_end_cycle + HANDOVER_EDGES) begin
        return;
      end
      if (head < 0 || last_beat_cycle[head] == NEVER) begin
        fail($sformatf("out_drain high while %s", head < 0 ? "idle" : "loading"));
        return;
      end
      if (scan_start_cycle[head] == NEVER || cycle <= scan_start_cycle[head]) begin
        fail($sformatf("block %0d: out_drain high before its scan", head));
        return;
      end

      head_draining = 1'b1;
      drain_cycle[head] = cycle;
      if (cycle - scan_start_cycle[head] < SCAN_POSITIONS) begin
        fail($sformatf("block %0d: out_drain high %0d cycles after the scan start", head, cycle - scan_start_cycle[head]));
      end
      expected = scan_start_cycle[head] + SCAN_CYCLES - SCAN_START_AFTER_LOAD;
      if (ready_mode == READY_ALWAYS && cycle != expected) begin
        fail($sformatf("block %0d (%s): out_drain %0d cycles after its scan start, not %0d (%0d after its last input beat)",
                       head, block_kind(head), cycle - scan_start_cycle[head], expected - scan_start_cycle[head],
                       cycle - last_beat_cycle[head]));
      end
    end else if (head >= 0 && head_draining) begin
      fail($sformatf("block %0d: out_drain fell before the last beat", head));
    end
  endfunction

  // Output beat
  function automatic void check_output();
    int head;

    if (out_valid !== 1'b1 || out_ready !== 1'b1) begin
      return;
    end
    head = lane_blocks.size() > 0 ? lane_blocks[0] : -1;
    if (head < 0 || scan_start_cycle[head] == NEVER || cycle <= scan_start_cycle[head]) begin
      fail("output beat with no block scanned");
      return;
    end
    take_output_beat(head);
    if (out_last === 1'b1) begin
      void'(lane_blocks.pop_front());
      last_end_cycle = cycle;
      head_draining = 1'b0;
      head_out_beats = 0;
      literal_top = -1;
      received.delete();
      mismatch_reported = 1'b0;
      if (lane_blocks.size() > 0) begin
        plan_scan(lane_blocks[0]);
      end
    end
  endfunction

  // Input beat
  // The driver keeps the sending rules, and these checks hold it to them.
  function automatic void check_input();
    int index;

    if (in_valid !== 1'b1) begin
      return;
    end
    if (!load_open) begin
      if (in_first !== 1'b1) begin
        fail("block starts without in_first");
      end
      if (in_ready !== 1'b1) begin
        fail("first beat of a block sent while in_ready is low");
      end
      if (scanning_block() >= 0) begin
        fail("first beat of a block sent before the last block drains");
      end
      index = current_block;
      lane_blocks.push_back(index);
      load_open = 1'b1;
      load_block = index;
      load_beats = 0;
      first_beat_cycle[index] = cycle;
      last_beat_cycle[index] = NEVER;
      scan_start_cycle[index] = NEVER;
      drain_cycle[index] = NEVER;
      reopen_cycle[index] = NEVER;
      if (head_draining) begin
        loads_under_drain++;
      end
      if (lane_blocks.size() > 2) begin
        fail($sformatf("block %0d starts with %0d blocks in the lane", index, lane_blocks.size() - 1));
      end
    end else begin
      if (!ready_log[(cycle - send_latency) % READY_LOG]) begin
        fail($sformatf("beat %0d sent with in_ready low %0d edges earlier", load_beats, send_latency));
      end
      if (in_first !== 1'b0) begin
        fail($sformatf("beat %0d of a block with in_first", load_beats));
      end
    end

    if (in_data !== input_beats[load_block * BEATS_PER_BLOCK + load_beats] || in_last !== (load_beats == BEATS_PER_BLOCK - 1)) begin
      fail($sformatf("block %0d: beat %0d is not the block's", load_block, load_beats));
    end
    if (head_draining && lane_blocks[0] != load_block && in_ready !== 1'b1) begin
      beats_after_stop++;
      run_after_stop++;
      if (run_after_stop > most_beats_after_stop) begin
        most_beats_after_stop = run_after_stop;
      end
    end

    load_beats++;
    if (load_beats == BEATS_PER_BLOCK) begin
      load_open = 1'b0;
      last_beat_cycle[load_block] = cycle;
      if (lane_blocks[0] == load_block) begin
        plan_scan(load_block);
      end
    end
  endfunction

  // Monitor
  always @(posedge core_clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d blocks of %0d finished, %0d in the lane", blocks_checked, block_count, lane_blocks.size()));
      end_run();
    end

    if (!core_rst_n) begin
      monitor_reset();
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        waking = 1'b1;
        release_cycle = cycle;
        wake_late_reported = 1'b0;
      end
      check_values();
      check_output();
      check_drain();
      check_ready();
      check_input();
    end
    ready_log[cycle % READY_LOG] = in_ready === 1'b1 && core_rst_n === 1'b1;
    ready_before = in_ready === 1'b1;
  end

  // Output ready
  always @(negedge core_clk) begin
    case (ready_mode)
      READY_ALWAYS: out_ready = 1'b1;
      READY_EVERY_THIRD: out_ready = cycle % 3 != 0;
      default: begin
        // Phases of 64 cycles: ready, stopped, half and a tenth of the time
        case ((cycle / 64) % 4)
          0: out_ready = 1'b1;
          1: out_ready = 1'b0;
          2: out_ready = next_random() % 2 == 0;
          default: out_ready = next_random() % 10 == 0;
        endcase
      end
    endcase
    if (hold_drains && head_draining && cycle - drain_cycle[lane_blocks[0]] < DRAIN_HOLD) begin
      out_ready = 1'b0;
    end
  end

  // Input driver
  // Sends beats `first` to `stop - 1` of a block, starting at a falling edge. Beat 0 goes while in_ready is high,
  // every other beat only where in_ready was high `send_latency` edges before the edge that takes it. With `gaps`,
  // a beat that may go waits a cycle now and then.
  task automatic send_block(int index, int first, int stop, bit gaps);
    int beat;
    bit allowed;

    current_block = index;
    beat = first;
    while (beat < stop) begin
      if (beat == 0) begin
        allowed = in_ready === 1'b1;
      end else begin
        allowed = ready_log[(cycle + 1 - send_latency) % READY_LOG];
      end
      if (allowed && (!gaps || next_random() % 4 != 0)) begin
        in_valid = 1'b1;
        in_data = input_beats[index * BEATS_PER_BLOCK + beat];
        in_first = beat == 0;
        in_last = beat == BEATS_PER_BLOCK - 1;

        // Tags only with the first beat
        if (beat == 0) begin
          in_tag = block_tag(index);
          in_ref_tag = block_ref_tag(index);
        end else begin
          in_tag = 8'(next_random());
          in_ref_tag = next_random();
        end
        beat++;
      end else begin
        in_valid = 1'b0;
        drive_junk();
      end
      @(negedge core_clk);
    end
    in_valid = 1'b0;
    drive_junk();
  endtask

  // Inputs that the lane must ignore while in_valid is low
  task automatic drive_junk();
    in_data = {next_random(), next_random(), next_random(), next_random()};
    in_first = next_random() % 2 == 0;
    in_last = next_random() % 2 == 0;
    in_tag = 8'(next_random());
    in_ref_tag = next_random();
  endtask

  task automatic send_blocks(int count, bit gaps);
    for (int i = 0; i < count; i++) begin
      send_block(i, 0, BEATS_PER_BLOCK, gaps);
    end
  endtask

  task automatic wait_finished(int count);
    while (blocks_checked < count) begin
      @(negedge core_clk);
    end
  endtask

  task automatic pulse_reset(int cycles);
    core_rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
  endtask

  task automatic end_run();
    if (blocks_checked != block_count_to_check) begin
      fail($sformatf("%0d blocks checked, %0d expected", blocks_checked, block_count_to_check));
    end
    $display("%0d loads under a drain, %0d of them ended before it, stopped %0d times and restarted %0d times, %0d beats after a stop, at most %0d in a row",
             loads_under_drain, scans_after_drain, load_stops, load_restarts, beats_after_stop, most_beats_after_stop);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Runs
  initial begin
    test_name = "workload";
    seed = 1;
    period_ns = 1.176;
    send_latency = SEND_LATENCY;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("latency=%d", send_latency));
    random_state = 32'h9E3779B9 ^ seed;

    for (int i = 0; i < MAX_BLOCKS; i++) begin
      block_table[i] = '0;
    end
    $readmemh($sformatf("tests/cases/lane/%s_input.hex", test_name), input_beats);
    $readmemh($sformatf("tests/cases/lane/%s_expected.hex", test_name), expected_beats);
    $readmemh($sformatf("tests/cases/lane/%s_blocks.hex", test_name), block_table);
    block_count = 0;
    while (block_count < MAX_BLOCKS && block_length(block_count) != 0) begin
      block_count++;
    end
    block_count_to_check = block_count;
    watchdog_cycles = 8000 * block_count + 4000;
    $display("test %s, %0d blocks, period %.3f ns, seed %0d, send latency %0d", test_name, block_count, period_ns,
             seed, send_latency);

    core_clk = 1'b0;
    core_rst_n = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_tag = '0;
    in_ref_tag = '0;
    in_data = '0;
    out_ready = 1'b1;
    ready_mode = READY_ALWAYS;
    input_gaps = 1'b0;
    hold_drains = 1'b0;
    in_reset = 1'b0;
    waking = 1'b0;
    clear_lane();
    errors = 0;
    cycle = 0;
    if (block_count == 0) begin
      fail($sformatf("no blocks for test %s", test_name));
      end_run();
    end
    if (send_latency < SEND_LATENCY || send_latency > MAX_SEND_LATENCY) begin
      fail($sformatf("send latency %0d, the lane takes %0d to %0d", send_latency, SEND_LATENCY, MAX_SEND_LATENCY));
      end_run();
    end

    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = ~core_clk;
      end
    join_none

    repeat (10) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;

    if (test_name == "workload" || test_name == "random" || test_name == "dictionary"
        || test_name == "review" || test_name == "ends" || test_name == "lengths"
        || test_name == "arbiter") begin
      send_blocks(block_count, 1'b0);
      wait_finished(block_count);

      // Blocks 2 to 6, counted from 1, each from the start of its load to the start of the next
      if (test_name == "workload" || test_name == "random" || test_name == "dictionary") begin
        $display("FIGURE cycles_per_block %0d", (first_beat_cycle[5] - first_beat_cycle[1]) / 4);
        if ((first_beat_cycle[5] - first_beat_cycle[1]) / 4 > BLOCK_CYCLES_LIMIT) begin
          fail($sformatf("cycles per block over the bound of %0d", BLOCK_CYCLES_LIMIT));
        end
      end
    end else if (test_name == "overlap") begin
      // Drains under a throttled or held out_ready, so that each load runs up against the literal reads. Held,
      // out_ready is high through every scan, and the scan timing is checked.
      hold_drains = $test$plusargs("hold");
      ready_mode = hold_drains ? READY_ALWAYS : READY_RANDOM;
      send_blocks(block_count, 1'b0);
      wait_finished(block_count);
      if (load_stops == 0) begin
        fail("in_ready never fell during a load under a drain");
      end
    end else if (test_name == "backpressure") begin
      ready_mode = READY_RANDOM;
      input_gaps = 1'b1;
      for (int i = 0; i < block_count - 1; i++) begin
        send_block(i, 0, BEATS_PER_BLOCK, 1'b1);
      end

      // A long pause after the first sector, in a lane that last held zeros
      send_block(block_count - 1, 0, 32, 1'b1);
      repeat (1000) begin
        @(negedge core_clk);
      end
      send_block(block_count - 1, 32, BEATS_PER_BLOCK, 1'b1);
      wait_finished(block_count);
    end else if (test_name == "format") begin
      ready_mode = READY_EVERY_THIRD;
      send_blocks(block_count, 1'b0);
      wait_finished(block_count);
    end else if (test_name == "reset") begin
      // Whole block, then a reset during the load
      send_block(0, 0, BEATS_PER_BLOCK, 1'b0);
      wait_finished(1);
      send_block(1, 0, 100, 1'b0);
      pulse_reset(8);

      // Sent as soon as in_ready rises after the reset, then a reset during the scan
      send_block(2, 0, BEATS_PER_BLOCK, 1'b0);
      wait_finished(2);
      send_block(3, 0, BEATS_PER_BLOCK, 1'b0);
      while (head_out_beats == 0) begin
        @(negedge core_clk);
      end
      pulse_reset(8);

      // Again, then a reset during the drain of an incompressible block, with the next block loading under it
      send_block(4, 0, BEATS_PER_BLOCK, 1'b0);
      wait_finished(3);
      send_block(5, 0, BEATS_PER_BLOCK, 1'b0);
      send_block(6, 0, 64, 1'b0);
      while (!head_draining || head_out_beats < 20) begin
        @(negedge core_clk);
      end
      pulse_reset(8);

      send_block(6, 0, BEATS_PER_BLOCK, 1'b0);
      wait_finished(4);
      block_count_to_check = 4;
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    // Quiet tail
    repeat (50) begin
      @(negedge core_clk);
    end
    end_run();
  end

endmodule
