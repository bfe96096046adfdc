`timescale 1ns/1ps

// Self-checking testbench of cwe_top, one run for each +test=NAME
module cwe_top_tb;

  // Only the project's lane-count runs define CWE_BENCH_LANES, and they build the top with that count
`ifdef CWE_BENCH_LANES
  localparam int NUM_LANES = `CWE_BENCH_LANES;
`else
  localparam int NUM_LANES = 8;
`endif
  localparam int BLOCK_BYTES = 4096;
  localparam int INGRESS_BEATS = 260;
  localparam int CASE_WORDS = 258;
  localparam int MAX_BLOCKS = 80;
  localparam int MAX_EGRESS_BYTES = 4688;
  localparam logic [5:0] RING_NODE = 6'h2A;
  localparam real RING_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real DRIVE_DELAY = 0.1;

  // After a core reset the first beat waits for the lanes' table clear, which writes 128 rows and takes at most 140
  // cycles, plus the two cycles of the reset release.
  localparam int ACCEPT_EARLIEST = 128;
  localparam int ACCEPT_LIMIT = 150;

  // A lane that is not loading earns a credit every 4 cycles, and a lane with a credit and a beat takes its turn among
  // such lanes, one at least every other cycle. So between two beats of a block whose lane has a beat, at most 4
  // beats pass while its lane earns a credit and two for each other lane while it waits for its turn. That holds for
  // the padding and PI of a block whose compressed bytes have all left, and for a drain without a match, whose lane
  // has a beat in every cycle but the one after its first.
  localparam int CREDIT_PERIOD = 4;
  localparam int TAIL_WAIT_LIMIT = CREDIT_PERIOD + 2 * (NUM_LANES - 1);

  localparam int RING_ANSWER_LIMIT = 40;

  // Blocks start at least 320 cycles apart. While a lane is idle the next block starts 321 cycles after the one
  // before, since the spacing is counted from the cycle after the dispatch decision. The skid buffer can take beats 0
  // and 1 of a block before the block starts, so the port shows a start at beat 2. We judge the spacing only when
  // beat 2 of the earlier block had to wait, since only then was it taken at the earliest cycle after the start.
  localparam int MIN_SPACING = 320;
  localparam int IDLE_LANE_SPACING = 321;
  localparam int START_BEAT = 2;

  // A block without a match leaves only in its drain, and a scan takes the same time for any data, so with
  // egress_ready high its first egress beat comes a fixed time after its last ingress beat, or one cycle later when
  // another lane takes its turn in that cycle. A block that loads under the drain of its lane's previous block starts
  // its scan only after that drain, so its first beat may come later by the cycles from its last ingress beat to the
  // end of that drain, plus one.
  // The port does not show the lane of a block. Any earlier block whose scan can have ended by the block's start, and
  // whose last compressed byte leaves between the block's last ingress beat and its first egress beat, may be that
  // previous block, and the egress beat with its last byte leaves after its lane's drain has ended. The latest such
  // beat therefore stands in for the drain's end, which can only widen the bound. With no such block the fixed time
  // is held.
  // The first egress beat may also wait while beats of other lanes leave in every cycle, since lanes with a credit take
  // turns before a drain: each cycle of delay must carry another block's beat.
  localparam int INCOMPRESSIBLE_LENGTH = 4114;
  localparam int INCOMPRESSIBLE_BEATS = 293;
  localparam int INCOMPRESSIBLE_FIRST_OUT = 4119;
  localparam int DRAIN_END_MARGIN = 1;
  localparam int INCOMPRESSIBLE_IDLE = 1;
  localparam int SCAN_CYCLES = 4107;

  localparam int CYCLES_PER_BLOCK_LIMIT = 4700;

  // A byte driven after ring edge e is taken at e+1. Passed on two cycles later, it is sampled here at e+3.
  localparam int RING_FORWARD_EDGES = 3;

  // The arbiter run, the longest with its five phases, ends after about 190 us
  localparam int BUSY_LIMIT = 12000;
  localparam real RUN_LIMIT_NS = 240000.0;

  localparam int WAITING = 0;
  localparam int LOADING = 1;
  localparam int IN_FLIGHT = 2;
  localparam int DONE = 3;
  localparam int LOST = 4;

  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int STALL_ON_FIRST = 2;
  localparam int CLOSED = 3;
  localparam int SLOW = 4;

  localparam int SLOW_EGRESS_PERIOD = 40;
  localparam int STALL_GAP = 5200;
  localparam int SLOW_JOIN_BEAT = 145;

  // Ports
  logic                   core_clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   scan_clk = 1'b0;
  logic                   core_rst_n = 1'b1;
  logic                   ring_rst_n = 1'b1;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [2*NUM_LANES-1:0] scan_in = '0;
  logic [2*NUM_LANES-1:0] scan_out;
  logic                   ingress_valid = 1'b0;
  logic                   ingress_ready;
  logic                   ingress_first = 1'b0;
  logic [7:0]             ingress_tag = '0;
  logic [31:0]            ingress_ref_tag = '0;
  logic [127:0]           ingress_data = '0;
  logic                   egress_valid;
  logic                   egress_ready = 1'b0;
  logic [127:0]           egress_data;
  logic [7:0]             egress_tag;
  logic                   egress_last;
  logic [15:0]            egress_status;
  logic                   ring_in_valid = 1'b0;
  logic [7:0]             ring_in_data = '0;
  logic                   ring_out_valid;
  logic [7:0]             ring_out_data;

  cwe_top dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ingress_valid   (ingress_valid),
    .ingress_ready   (ingress_ready),
    .ingress_first   (ingress_first),
    .ingress_tag     (ingress_tag),
    .ingress_ref_tag (ingress_ref_tag),
    .ingress_data    (ingress_data),
    .egress_valid    (egress_valid),
    .egress_ready    (egress_ready),
    .egress_data     (egress_data),
    .egress_tag      (egress_tag),
    .egress_last     (egress_last),
    .egress_status   (egress_status),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // Clocks
  real core_period = 1.176;
  logic core_clock_on = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = core_clock_on;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #3.1;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  longint core_cycle = 0;
  int ring_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Verdict
  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    $display("[%0.1f ns] ERROR %s", $realtime, message);
    if (error_count >= 20) begin
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("time-out: the run did not finish within %0.0f ns", RUN_LIMIT_NS));
    $display("BENCH FAIL");
    $finish;
  end

  // Cases written by tests/cases/top/generate.py
  logic [127:0] ingress_case [0:MAX_BLOCKS*INGRESS_BEATS-1];
  logic [127:0] compressed_case [0:MAX_BLOCKS*CASE_WORDS-1];
  logic [63:0]  block_case [0:MAX_BLOCKS-1];

  // Run set-up
  string test_name = "workload";
  string case_set = "workload";
  int block_total = 0;
  int send_limit = 0;
  int ingress_policy = ALWAYS;
  int egress_policy = ALWAYS;
  bit print_figure = 1'b0;
  int stall_length = 0;

  int         block_source [0:MAX_BLOCKS-1];
  logic [7:0] block_tag [0:MAX_BLOCKS-1];
  logic [7:0] guard_fault [0:MAX_BLOCKS-1];
  logic [7:0] reference_fault [0:MAX_BLOCKS-1];
  logic [7:0] application_fault [0:MAX_BLOCKS-1];
  int         pause_beat [0:MAX_BLOCKS-1];
  int         pause_length [0:MAX_BLOCKS-1];
  int         stray_first_beat [0:MAX_BLOCKS-1];
  bit         first_missing [0:MAX_BLOCKS-1];
  int         completes_before [0:MAX_BLOCKS-1];

  // PI errors that the case's own stream holds where the engine's beat count puts the PI
  logic [7:0] stream_guard_errors [0:MAX_BLOCKS-1];
  logic [7:0] stream_reference_errors [0:MAX_BLOCKS-1];

  // Scoreboard
  int         block_state [0:MAX_BLOCKS-1];
  longint     block_start [0:MAX_BLOCKS-1];
  longint     block_finish [0:MAX_BLOCKS-1];
  int         block_beats [0:MAX_BLOCKS-1];
  int         tail_wait [0:MAX_BLOCKS-1];
  longint     block_offered [0:MAX_BLOCKS-1];
  longint     block_loaded [0:MAX_BLOCKS-1];
  longint     block_first_out [0:MAX_BLOCKS-1];
  longint     block_data_out [0:MAX_BLOCKS-1];
  int         other_beats [0:MAX_BLOCKS-1];
  int         drain_gap [0:MAX_BLOCKS-1];
  int         longest_drain_gap [0:MAX_BLOCKS-1];
  int         busy_before_first [0:MAX_BLOCKS-1];
  longint     block_begun [0:MAX_BLOCKS-1];
  bit         start_waited [0:MAX_BLOCKS-1];
  int         tag_block [0:255];
  logic [7:0] egress_bytes [0:MAX_BLOCKS*MAX_EGRESS_BYTES-1];
  int         first_after_reset = 0;
  longint     previous_beat_cycle = -1;
  longint     busy_since = -1;
  int         completed = 0;
  int         lost = 0;
  int         blocks_since_reset = 0;
  longint     last_progress = 0;

  logic [7:0] compressed_bytes [0:4113];
  logic [7:0] decoded_bytes [0:BLOCK_BYTES-1];

  // Case access
  function automatic logic [31:0] case_ref_tag(input int block);
    return block_case[block_source[block]][63:32];
  endfunction

  function automatic int case_length(input int block);
    return int'(block_case[block_source[block]][31:16]);
  endfunction

  function automatic logic [7:0] stream_byte(input int block, input int index);
    logic [127:0] beat;
    beat = ingress_case[block_source[block] * INGRESS_BEATS + index / 16];
    return beat[8 * (index % 16) +: 8];
  endfunction

  function automatic logic [7:0] data_byte(input int block, input int index);
    return stream_byte(block, 520 * (index / 512) + index % 512);
  endfunction

  function automatic logic [7:0] model_byte(input int block, input int index);
    logic [127:0] word;
    word = compressed_case[block_source[block] * CASE_WORDS + index / 16];
    return word[8 * (index % 16) +: 8];
  endfunction

  // Egress beat that carries compressed byte length-1
  function automatic int last_data_beat(input int length);
    return (520 * ((length - 1) / 512) + (length - 1) % 512) / 16;
  endfunction

  function automatic int egress_beat_count(input int length);
    int sectors;
    sectors = (length + 511) / 512;
    return (520 * sectors + 15) / 16;
  endfunction

  // Ingress beat with the run's PI faults applied. Each PI field lies in one 8-byte half.
  function automatic logic [127:0] ingress_beat(input int block, input int beat);
    logic [127:0] word;
    int pi;
    int base;
    word = ingress_case[block_source[block] * INGRESS_BEATS + beat];
    for (int sector = 0; sector < 8; sector++) begin
      pi = 520 * sector + 512;
      if (pi / 16 == beat) begin
        base = 8 * (pi % 16);
        if (guard_fault[block][sector]) begin
          word[base + 8 * (sector % 2) +: 8] ^= 8'(1 << sector);
        end
        if (application_fault[block][sector]) begin
          word[base + 16 +: 16] ^= 16'hA55A;
        end
        if (reference_fault[block][sector]) begin
          word[base + 32 + 8 * (sector % 4) +: 8] ^= 8'(8'h80 >> sector);
        end
      end
    end
    return word;
  endfunction

  // CRC-16/T10-DIF, most significant bit first
  function automatic logic [15:0] crc16_t10(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next;
    next = crc ^ {data, 8'h00};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = next[15] ? ({next[14:0], 1'b0} ^ 16'h8BB7) : {next[14:0], 1'b0};
    end
    return next;
  endfunction

  task automatic check_crc();
    string check = "123456789";
    logic [15:0] crc = '0;
    for (int i = 0; i < check.len(); i++) begin
      crc = crc16_t10(crc, check[i]);
    end
    if (crc !== 16'hD0DB) begin
      fail($sformatf("bench CRC gives %h for the check string, not d0db", crc));
    end
  endtask

  // LZ4 block decoder. It keeps the end rules and rejects offset 0.
  task automatic decode_block(input int block, input int length);
    int in_index;
    int out_index;
    int literals;
    int match_length;
    int offset;
    logic [7:0] token;
    logic [7:0] extension;
    string name;
    name = $sformatf("block %0d (tag %h)", block, block_tag[block]);
    in_index = 0;
    out_index = 0;

    forever begin
      if (in_index >= length) begin
        fail($sformatf("%s: LZ4 data ends without a final literal run", name));
        return;
      end
      token = compressed_bytes[in_index];
      in_index++;

      literals = int'(token[7:4]);
      if (literals == 15) begin
        do begin
          if (in_index >= length) begin
            fail($sformatf("%s: LZ4 literal length runs past the end", name));
            return;
          end
          extension = compressed_bytes[in_index];
          in_index++;
          literals += int'(extension);
        end while (extension == 8'hFF);
      end
      if (in_index + literals > length || out_index + literals > BLOCK_BYTES) begin
        fail($sformatf("%s: LZ4 literal run of %0d overflows at byte %0d", name, literals, in_index));
        return;
      end
      for (int i = 0; i < literals; i++) begin
        decoded_bytes[out_index] = compressed_bytes[in_index];
        out_index++;
        in_index++;
      end
      if (in_index == length) begin
        break;
      end

      if (in_index + 2 > length) begin
        fail($sformatf("%s: LZ4 offset cut off at byte %0d", name, in_index));
        return;
      end
      offset = int'({compressed_bytes[in_index + 1], compressed_bytes[in_index]});
      in_index += 2;
      match_length = int'(token[3:0]);
      if (match_length == 15) begin
        do begin
          if (in_index >= length) begin
            fail($sformatf("%s: LZ4 match length runs past the end", name));
            return;
          end
          extension = compressed_bytes[in_index];
          in_index++;
          match_length += int'(extension);
        end while (extension == 8'hFF);
      end
      match_length += 4;
      if (offset == 0 || offset > out_index) begin
        fail($sformatf("%s: LZ4 offset %0d at output byte %0d", name, offset, out_index));
        return;
      end
      if (out_index > 4083 || out_index + match_length > 4091) begin
        fail($sformatf("%s: LZ4 match of %0d at byte %0d breaks the end rules", name, match_length, out_index));
        return;
      end
      for (int i = 0; i < match_length; i++) begin
        decoded_bytes[out_index] = decoded_bytes[out_index - offset];
        out_index++;
      end
    end

    if (out_index != BLOCK_BYTES) begin
      fail($sformatf("%s: LZ4 data decodes to %0d bytes", name, out_index));
      return;
    end
    for (int i = 0; i < BLOCK_BYTES; i++) begin
      if (decoded_bytes[i] !== data_byte(block, i)) begin
        fail($sformatf("%s: decoded byte %0d is %h, the block has %h", name, i, decoded_bytes[i], data_byte(block, i)));
        return;
      end
    end
  endtask

  // Checks of a whole egress block, on its last beat
  task automatic check_block(input int block, input logic [15:0] status);
    int length;
    int sectors;
    int base;
    int index;
    int bad_data;
    int first_bad;
    int bad_padding;
    logic [15:0] crc;
    logic [15:0] expected_status;
    logic [31:0] reference;
    logic [7:0] value;
    string name;
    name = $sformatf("block %0d (tag %h)", block, block_tag[block]);
    length = case_length(block);
    sectors = (length + 511) / 512;

    expected_status = {(reference_fault[block] | stream_reference_errors[block]) != 0,
                       (guard_fault[block] | stream_guard_errors[block]) != 0, 1'b0, 13'(length)};
    if (status !== expected_status) begin
      fail($sformatf("%s: status %h, expected %h", name, status, expected_status));
    end

    bad_data = 0;
    first_bad = -1;
    for (int sector = 0; sector < sectors; sector++) begin
      base = block * MAX_EGRESS_BYTES + 520 * sector;
      crc = '0;
      bad_padding = 0;
      for (int i = 0; i < 512; i++) begin
        value = egress_bytes[base + i];
        crc = crc16_t10(crc, value);
        index = 512 * sector + i;
        if (index < length) begin
          compressed_bytes[index] = value;
          if (value !== model_byte(block, index)) begin
            bad_data++;
            if (first_bad < 0) begin
              first_bad = index;
            end
          end
        end else if (value !== 8'h00) begin
          bad_padding++;
        end
      end
      if (bad_padding != 0) begin
        fail($sformatf("%s: %0d padding bytes of sector %0d are not zero", name, bad_padding, sector));
      end
      if ({egress_bytes[base + 512], egress_bytes[base + 513]} !== crc) begin
        fail($sformatf("%s: sector %0d guard %h, expected %h", name, sector, {egress_bytes[base + 512], egress_bytes[base + 513]}, crc));
      end
      if ({egress_bytes[base + 514], egress_bytes[base + 515]} !== {8'h00, block_tag[block]}) begin
        fail($sformatf("%s: sector %0d application tag %h", name, sector, {egress_bytes[base + 514], egress_bytes[base + 515]}));
      end
      reference = case_ref_tag(block) + 32'(sector);
      if ({egress_bytes[base + 516], egress_bytes[base + 517], egress_bytes[base + 518], egress_bytes[base + 519]} !== reference) begin
        fail($sformatf("%s: sector %0d reference tag %h, expected %h", name, sector,
                       {egress_bytes[base + 516], egress_bytes[base + 517], egress_bytes[base + 518], egress_bytes[base + 519]}, reference));
      end
    end

    for (int i = 520 * sectors; i < 16 * egress_beat_count(length); i++) begin
      if (egress_bytes[block * MAX_EGRESS_BYTES + i] !== 8'h00) begin
        fail($sformatf("%s: byte %0d after the last sector is %h", name, i, egress_bytes[block * MAX_EGRESS_BYTES + i]));
        break;
      end
    end

    if (bad_data != 0) begin
      fail($sformatf("%s: %0d compressed bytes differ from the model, the first at byte %0d (%h, model %h)",
                     name, bad_data, first_bad, compressed_bytes[first_bad], model_byte(block, first_bad)));
    end
    decode_block(block, length);
  endtask

  // Core side: ingress driver, egress sink and their checks
  bit traffic_on = 1'b0;
  int send_block = 0;
  int send_beat = 0;
  int gap_cycles = 0;
  int stall_cycles = 0;
  bit paused = 1'b0;
  int core_low_edges = 0;
  bit egress_held = 1'b0;
  logic [127:0] held_data;
  logic [7:0] held_tag;
  logic held_last;
  logic [15:0] held_status;

  task automatic offer_beat();
    ingress_valid <= #(DRIVE_DELAY) 1'b1;
    ingress_data <= #(DRIVE_DELAY) ingress_beat(send_block, send_beat);
    if (send_beat == 0) begin
      if (block_offered[send_block] < 0) begin
        block_offered[send_block] = core_cycle;
      end
      ingress_first <= #(DRIVE_DELAY) !first_missing[send_block];
      ingress_tag <= #(DRIVE_DELAY) block_tag[send_block];
      ingress_ref_tag <= #(DRIVE_DELAY) case_ref_tag(send_block);
    end else if (send_beat == stray_first_beat[send_block]) begin
      ingress_first <= #(DRIVE_DELAY) 1'b1;
      ingress_tag <= #(DRIVE_DELAY) ~block_tag[send_block];
      ingress_ref_tag <= #(DRIVE_DELAY) ~case_ref_tag(send_block);
    end else begin
      ingress_first <= #(DRIVE_DELAY) 1'b0;
      ingress_tag <= #(DRIVE_DELAY) 8'($urandom);
      ingress_ref_tag <= #(DRIVE_DELAY) $urandom;
    end
  endtask

  task automatic offer_nothing();
    ingress_valid <= #(DRIVE_DELAY) 1'b0;
    ingress_first <= #(DRIVE_DELAY) 1'($urandom);
    ingress_tag <= #(DRIVE_DELAY) 8'($urandom);
    ingress_ref_tag <= #(DRIVE_DELAY) $urandom;
    ingress_data <= #(DRIVE_DELAY) {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic take_egress_beat();
    int block;
    int index;
    int base;
    block = tag_block[egress_tag];
    if (block < 0) begin
      fail($sformatf("egress beat with tag %h, which no block in flight carries", egress_tag));
      return;
    end
    last_progress = core_cycle;
    index = block_beats[block];
    if (index >= egress_beat_count(case_length(block))) begin
      fail($sformatf("block %0d (tag %h): egress beat %0d is beyond its %0d beats", block, egress_tag, index,
                     egress_beat_count(case_length(block))));
      return;
    end
    base = block * MAX_EGRESS_BYTES + 16 * index;
    for (int i = 0; i < 16; i++) begin
      egress_bytes[base + i] = egress_data[8 * i +: 8];
    end
    block_beats[block] = index + 1;
    tail_wait[block] = 0;
    // busy_since is the first cycle of the unbroken run of egress beats that ends with this one
    if (previous_beat_cycle != core_cycle - 1) begin
      busy_since = core_cycle;
    end
    if (index == 0) begin
      block_first_out[block] = core_cycle;
      busy_before_first[block] = int'(core_cycle - busy_since);
    end
    if (drain_gap[block] > longest_drain_gap[block]) begin
      longest_drain_gap[block] = drain_gap[block];
    end
    drain_gap[block] = 0;
    if (index == last_data_beat(case_length(block))) begin
      block_data_out[block] = core_cycle;
    end
    for (int other = 0; other < block_total; other++) begin
      if (other != block && block_state[other] == IN_FLIGHT && block_beats[other] > 0) begin
        other_beats[other]++;
        drain_gap[other]++;
      end
    end
    previous_beat_cycle = core_cycle;
    if (egress_last && egress_policy == ALWAYS && case_length(block) == INCOMPRESSIBLE_LENGTH) begin
      check_drain(block);
    end
    for (int other = 0; other < block_total; other++) begin
      if (other != block && block_state[other] == IN_FLIGHT && block_beats[other] > last_data_beat(case_length(other))) begin
        tail_wait[other]++;
        if (tail_wait[other] == TAIL_WAIT_LIMIT + 1) begin
          fail($sformatf("block %0d (tag %h) has sent its last compressed byte, yet %0d beats of other blocks passed before its beat %0d",
                         other, block_tag[other], TAIL_WAIT_LIMIT + 1, block_beats[other]));
        end
      end
    end
    if (egress_last !== (index == egress_beat_count(case_length(block)) - 1)) begin
      fail($sformatf("block %0d (tag %h): egress_last is %b on beat %0d of %0d", block, egress_tag, egress_last, index,
                     egress_beat_count(case_length(block))));
    end
    if (!egress_last && egress_status !== 16'h0000) begin
      fail($sformatf("block %0d (tag %h): status %h on beat %0d, which is not the last", block, egress_tag, egress_status, index));
    end
    if (egress_last) begin
      check_block(block, egress_status);
      block_state[block] = DONE;
      block_finish[block] = core_cycle;
      tag_block[block_tag[block]] = -1;
      completed++;
      blocks_since_reset++;
      if (completes_before[block] >= 0 && block_state[completes_before[block]] == DONE) begin
        fail($sformatf("block %0d completed after block %0d, which the run makes finish later", block, completes_before[block]));
      end
    end
  endtask

  // Start of a block against the one before, when both came in one stream. Lanes are idle in the first round after a
  // reset.
  task automatic check_spacing(input int block);
    longint spacing;
    if (block <= first_after_reset || block_state[block - 1] == LOST || !start_waited[block - 1]) begin
      return;
    end
    spacing = block_begun[block] - block_begun[block - 1];
    if (spacing < MIN_SPACING) begin
      fail($sformatf("block %0d started %0d cycles after block %0d", block, spacing, block - 1));
    end else if (block < first_after_reset + NUM_LANES && ingress_policy == ALWAYS && block_offered[block] <= block_loaded[block - 1]
                 && spacing != IDLE_LANE_SPACING) begin
      fail($sformatf("block %0d started %0d cycles after block %0d with idle lanes left, not %0d", block, spacing,
                     block - 1, IDLE_LANE_SPACING));
    end
  endtask

  task automatic check_drain(input int block);
    longint first_out;
    longint late;
    longint idle;
    longint drain_cycles;
    int previous;
    first_out = block_first_out[block] - block_loaded[block];
    previous = -1;
    late = 0;
    for (int earlier = first_after_reset; earlier < block; earlier++) begin
      if (block_data_out[earlier] > block_loaded[block] && block_data_out[earlier] < block_first_out[block]
          && block_loaded[earlier] + SCAN_CYCLES <= block_begun[block] + 1
          && block_data_out[earlier] - block_loaded[block] + DRAIN_END_MARGIN > late) begin
        previous = earlier;
        late = block_data_out[earlier] - block_loaded[block] + DRAIN_END_MARGIN;
      end
    end
    drain_cycles = core_cycle - block_first_out[block] + 1;
    idle = drain_cycles - INCOMPRESSIBLE_BEATS - other_beats[block];
    if ($test$plusargs("verbose")) begin
      $display("DRAIN block %0d first out %0d late %0d (block %0d), %0d cycles, %0d beats of other blocks, at most %0d between two of its beats",
               block, first_out, late, previous, drain_cycles, other_beats[block], longest_drain_gap[block]);
    end
    // Each cycle by which the first beat is later than its time must have carried another block's beat
    if (late == 0 && (first_out < INCOMPRESSIBLE_FIRST_OUT
                      || first_out > INCOMPRESSIBLE_FIRST_OUT + busy_before_first[block])) begin
      fail($sformatf("block %0d (tag %h) without a match sent its first egress beat %0d cycles after its last ingress beat, not %0d to %0d",
                     block, block_tag[block], first_out, INCOMPRESSIBLE_FIRST_OUT,
                     INCOMPRESSIBLE_FIRST_OUT + busy_before_first[block]));
    end
    if (late != 0 && (first_out < INCOMPRESSIBLE_FIRST_OUT
                      || first_out > INCOMPRESSIBLE_FIRST_OUT + late + busy_before_first[block])) begin
      fail($sformatf("block %0d (tag %h) without a match, loaded while block %0d was in flight, sent its first egress beat %0d cycles after its last ingress beat, not %0d to %0d",
                     block, block_tag[block], previous, first_out, INCOMPRESSIBLE_FIRST_OUT,
                     INCOMPRESSIBLE_FIRST_OUT + late + busy_before_first[block]));
    end
    if (longest_drain_gap[block] > TAIL_WAIT_LIMIT) begin
      fail($sformatf("block %0d (tag %h) without a match let %0d beats of other blocks pass between two of its drain beats, over %0d",
                     block, block_tag[block], longest_drain_gap[block], TAIL_WAIT_LIMIT));
    end
    if (idle > INCOMPRESSIBLE_IDLE) begin
      fail($sformatf("block %0d (tag %h) without a match lost %0d egress cycles in its drain to idle cycles",
                     block, block_tag[block], idle));
    end
  endtask

  task automatic take_ingress_beat();
    last_progress = core_cycle;
    if (send_beat == 0) begin
      block_state[send_block] = LOADING;
      block_start[send_block] = core_cycle;
      tag_block[block_tag[send_block]] = send_block;
      paused = 1'b0;
    end
    if (send_beat == START_BEAT) begin
      block_begun[send_block] = core_cycle;
      check_spacing(send_block);
    end
    send_beat++;
    if (send_beat == INGRESS_BEATS) begin
      block_loaded[send_block] = core_cycle;
      block_state[send_block] = IN_FLIGHT;
      send_block++;
      send_beat = 0;
    end
  endtask

  function automatic bit blocks_busy();
    if (send_block < block_total && send_block < send_limit) begin
      return 1'b1;
    end
    for (int block = 0; block < block_total; block++) begin
      if (block_state[block] == LOADING || block_state[block] == IN_FLIGHT) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge core_clk) begin
    if (traffic_on) begin
      // Reset and handshake checks
      if (!core_rst_n || core_low_edges > 0) begin
        if (ingress_ready !== 1'b0 || egress_valid !== 1'b0) begin
          fail($sformatf("ingress_ready %b, egress_valid %b during or just after a core reset", ingress_ready, egress_valid));
        end
        if (core_rst_n) begin
          core_low_edges--;
        end
      end else begin
        if ($isunknown({ingress_ready, egress_valid})) begin
          fail("ingress_ready or egress_valid unknown after reset");
        end
        if (egress_valid && $isunknown({egress_tag, egress_last, egress_status})) begin
          fail("egress_tag, egress_last or egress_status unknown on a valid beat");
        end
      end

      if (egress_held) begin
        if (egress_valid !== 1'b1 || egress_data !== held_data || egress_tag !== held_tag || egress_last !== held_last
            || egress_status !== held_status) begin
          fail("egress beat changed or withdrew before egress_ready took it");
        end
      end
      egress_held = egress_valid && !egress_ready && core_rst_n;
      held_data = egress_data;
      held_tag = egress_tag;
      held_last = egress_last;
      held_status = egress_status;

      // Egress
      if (egress_valid && egress_ready) begin
        take_egress_beat();
      end

      // Ingress
      if (ingress_valid && ingress_ready) begin
        take_ingress_beat();
      end else if (ingress_valid) begin
        // The beat stays offered, unchanged, until it moves.
        if (send_beat == START_BEAT && core_rst_n && core_low_edges == 0) begin
          start_waited[send_block] = 1'b1;
        end
      end else if (gap_cycles > 0) begin
        gap_cycles--;
      end
      if (!ingress_valid || ingress_ready) begin
        if (send_block < block_total && send_block < send_limit) begin
          if (ingress_policy == RANDOM && gap_cycles == 0) begin
            if (!paused && send_beat == pause_beat[send_block]) begin
              gap_cycles = pause_length[send_block];
              paused = 1'b1;
            end else if ($urandom % 100 < 30) begin
              gap_cycles = 1 + $urandom % 4;
            end
          end
          if (gap_cycles == 0) begin
            offer_beat();
          end else begin
            offer_nothing();
          end
        end else begin
          offer_nothing();
        end
      end

      // Egress ready
      if (stall_cycles > 0) begin
        stall_cycles--;
        egress_ready <= #(DRIVE_DELAY) 1'b0;
      end else if (egress_policy == RANDOM) begin
        if ($urandom % 400 == 0) begin
          stall_cycles = 50 + $urandom % 300;
          egress_ready <= #(DRIVE_DELAY) 1'b0;
        end else begin
          egress_ready <= #(DRIVE_DELAY) 1'($urandom % 100 < 45);
        end
      end else if (egress_policy == CLOSED) begin
        egress_ready <= #(DRIVE_DELAY) 1'b0;
      end else if (egress_policy == SLOW) begin
        egress_ready <= #(DRIVE_DELAY) core_cycle % SLOW_EGRESS_PERIOD == 0;
      end else begin
        egress_ready <= #(DRIVE_DELAY) 1'b1;
      end
      if (egress_policy == STALL_ON_FIRST && egress_valid && egress_ready && tag_block[egress_tag] == 0
          && block_beats[0] == 1) begin
        stall_cycles = stall_length;
        egress_ready <= #(DRIVE_DELAY) 1'b0;
      end

      if (blocks_busy() && core_cycle - last_progress > BUSY_LIMIT) begin
        fail($sformatf("watchdog: no beat moved for %0d cycles with blocks to send or in flight", BUSY_LIMIT));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // A core reset loses every block in the engine. The next block's first beat is offered at once and stays offered.
  task automatic abandon_traffic();
    for (int block = 0; block < block_total; block++) begin
      if (block_state[block] == LOADING || block_state[block] == IN_FLIGHT) begin
        block_state[block] = LOST;
        tag_block[block_tag[block]] = -1;
        lost++;
      end
    end
    if (send_beat != 0) begin
      send_block++;
      send_beat = 0;
    end
    first_after_reset = send_block;
    gap_cycles = 0;
    egress_held = 1'b0;
    blocks_since_reset = 0;
    last_progress = core_cycle;
    if (send_block < block_total && send_block < send_limit) begin
      block_offered[send_block] = core_cycle;
      ingress_valid = 1'b1;
      ingress_first = 1'b1;
      ingress_tag = block_tag[send_block];
      ingress_ref_tag = case_ref_tag(send_block);
      ingress_data = ingress_beat(send_block, 0);
    end else begin
      ingress_valid = 1'b0;
    end
  endtask

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    abandon_traffic();
    #0.05;
    if (ingress_ready !== 1'b0 || egress_valid !== 1'b0) begin
      fail($sformatf("ingress_ready %b, egress_valid %b in the cycle in which the core reset was asserted", ingress_ready, egress_valid));
    end
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_low_edges = 2;
  endtask

  // Waits for the first block after a core reset to start and to come out right
  task automatic expect_block_after_reset(input longint release_cycle);
    int block;
    block = first_after_reset;
    if (block >= block_total) begin
      fail("no block left to offer after the core reset");
      return;
    end
    while (block_state[block] == WAITING && core_cycle - release_cycle <= ACCEPT_LIMIT) begin
      @(posedge core_clk);
    end
    if (block_state[block] == WAITING) begin
      fail($sformatf("first beat offered after the core reset not taken within %0d cycles", ACCEPT_LIMIT));
      return;
    end
    if (block_start[block] - release_cycle < ACCEPT_EARLIEST) begin
      fail($sformatf("first beat offered after the core reset taken %0d cycles after the release, before the table clear",
                     block_start[block] - release_cycle));
    end
    $display("[%0.1f ns] first beat after the core reset taken %0d cycles after the release", $realtime, block_start[block] - release_cycle);
  endtask

  task automatic wait_block_done(input int block);
    while (block_state[block] != DONE && block_state[block] != LOST) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_all_blocks();
    while (blocks_busy()) begin
      @(posedge core_clk);
    end
  endtask

  // Core cycle edges at which the engine is busy on both streams
  task automatic wait_for_busy_ports(input bit need_egress, input int limit);
    int waited;
    waited = 0;
    forever begin
      @(posedge core_clk);
      #0.3;
      if (ingress_valid && ingress_ready && (egress_valid || !need_egress)) begin
        return;
      end
      waited++;
      if (waited > limit) begin
        fail($sformatf("found no cycle with ingress_ready%s high within %0d cycles", need_egress ? " and egress_valid" : "", limit));
        return;
      end
    end
  endtask

  // Ring master and monitor. Frames are {command, address, data, status}.
  logic [31:0] ring_frame [0:255];
  int ring_frame_edge [0:255];
  int ring_frames_seen = 0;
  int ring_frames_taken = 0;
  logic [31:0] ring_partial = '0;
  int ring_partial_count = 0;
  int ring_partial_edge = 0;
  int ring_last_sent = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high during a ring reset");
      end
      ring_partial_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      if ($isunknown(ring_out_data)) begin
        fail("ring_out_data unknown with ring_out_valid high");
      end
      if (ring_partial_count == 0) begin
        ring_partial_edge = ring_cycle;
      end
      ring_partial = {ring_partial[23:0], ring_out_data};
      ring_partial_count++;
      if (ring_partial_count == 4) begin
        ring_frame[ring_frames_seen % 256] = ring_partial;
        ring_frame_edge[ring_frames_seen % 256] = ring_partial_edge;
        ring_frames_seen <= ring_frames_seen + 1;
        ring_partial_count = 0;
      end
    end else begin
      if (ring_out_valid !== 1'b0 && traffic_on) begin
        fail("ring_out_valid unknown after reset");
      end
      if (ring_partial_count != 0) begin
        fail($sformatf("ring_out sent a frame of %0d bytes", ring_partial_count));
        ring_partial_count = 0;
      end
    end
  end

  // Drives one frame on four ring cycles, or its first bytes only. With now set, the first byte goes out without
  // waiting for an edge.
  task automatic ring_send(input logic [31:0] frame, output int first_edge, input bit now = 1'b0, input int bytes = 4);
    for (int i = 0; i < bytes; i++) begin
      if (i > 0 || !now) begin
        @(posedge ring_clk);
        #1;
      end
      if (i == 0) begin
        first_edge = ring_cycle - 1;
      end
      ring_in_valid = 1'b1;
      ring_in_data = frame[31 - 8 * i -: 8];
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
    ring_last_sent = ring_cycle;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
    #1;
  endtask

  // Takes the next frame that ring_out sent, waiting up to limit ring cycles
  task automatic ring_take(output logic [31:0] frame, output int edge_number, output bit found, input int limit);
    int waited;
    waited = 0;
    found = 1'b0;
    while (ring_frames_taken == ring_frames_seen && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_frames_taken != ring_frames_seen) begin
      frame = ring_frame[ring_frames_taken % 256];
      edge_number = ring_frame_edge[ring_frames_taken % 256];
      ring_frames_taken++;
      found = 1'b1;
    end
  endtask

  // A frame for this node: the answer, then the idle cycles that the node needs
  task automatic ring_access(input logic [31:0] request, output logic [31:0] answer, output bit found);
    int first_edge;
    int answer_edge;
    ring_send(request, first_edge);
    ring_take(answer, answer_edge, found, RING_ANSWER_LIMIT);
    if (!found) begin
      fail($sformatf("ring frame %h got no answer within %0d ring cycles", request, RING_ANSWER_LIMIT));
    end else if (answer[31:16] !== {request[31], 1'b1, request[29:16]}) begin
      fail($sformatf("ring frame %h answered as %h", request, answer));
    end
    while (ring_cycle < ring_last_sent + 17) begin
      @(posedge ring_clk);
    end
    #1;
  endtask

  task automatic ring_read(input logic [7:0] address, input logic [7:0] data, input logic [7:0] status, input bit check_data = 1'b1);
    logic [31:0] answer;
    bit found;
    ring_access({2'b00, RING_NODE, address, 8'($urandom), 8'($urandom)}, answer, found);
    if (found && (answer[7:0] !== status || (check_data && answer[15:8] !== data))) begin
      fail($sformatf("ring read of %h gave data %h status %h, expected data %h status %h", address, answer[15:8], answer[7:0],
                     data, status));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data, input logic [7:0] status);
    logic [31:0] answer;
    bit found;
    ring_access({2'b10, RING_NODE, address, data, 8'($urandom)}, answer, found);
    if (found && (answer[7:0] !== status || answer[15:8] !== data)) begin
      fail($sformatf("ring write of %h to %h gave data %h status %h, expected status %h", data, address, answer[15:8], answer[7:0],
                     status));
    end
  endtask

  // A frame that is not this node's comes back unchanged two cycles later
  task automatic ring_forward(input logic [31:0] frame);
    logic [31:0] seen;
    int first_edge;
    int seen_edge;
    bit found;
    ring_send(frame, first_edge);
    ring_take(seen, seen_edge, found, 8);
    if (!found) begin
      fail($sformatf("ring frame %h for another node was not passed on", frame));
    end else if (seen !== frame || seen_edge - first_edge != RING_FORWARD_EDGES) begin
      fail($sformatf("ring frame %h passed on as %h, %0d cycles later", frame, seen, seen_edge - first_edge - 1));
    end
    ring_idle(2);
  endtask

  task automatic ring_expect_silence(input int cycles, input string what);
    logic [31:0] seen;
    int seen_edge;
    bit found;
    ring_take(seen, seen_edge, found, cycles);
    if (found) begin
      fail($sformatf("ring sent frame %h after %s", seen, what));
    end
  endtask

  task automatic read_counters(input int guard_errors, input int reference_errors, input int blocks);
    ring_read(8'h10, 8'(guard_errors), 8'h00);
    ring_read(8'h11, 8'(guard_errors >> 8), 8'h00);
    ring_read(8'h12, 8'(reference_errors), 8'h00);
    ring_read(8'h13, 8'(reference_errors >> 8), 8'h00);
    ring_read(8'h14, 8'(blocks), 8'h00);
    ring_read(8'h15, 8'(blocks >> 8), 8'h00);
  endtask

  // Run set-up
  task automatic clear_setup();
    for (int block = 0; block < MAX_BLOCKS; block++) begin
      block_source[block] = block;
      block_tag[block] = 8'(block * 73 + 8'h5C);
      guard_fault[block] = '0;
      reference_fault[block] = '0;
      application_fault[block] = '0;
      pause_beat[block] = -1;
      pause_length[block] = 0;
      stray_first_beat[block] = -1;
      first_missing[block] = 1'b0;
      completes_before[block] = -1;
      stream_guard_errors[block] = '0;
      stream_reference_errors[block] = '0;
      block_state[block] = WAITING;
      block_start[block] = 0;
      block_finish[block] = 0;
      block_beats[block] = 0;
      tail_wait[block] = 0;
      block_offered[block] = -1;
      block_loaded[block] = 0;
      block_first_out[block] = 0;
      block_data_out[block] = -1;
      other_beats[block] = 0;
      drain_gap[block] = 0;
      longest_drain_gap[block] = 0;
      busy_before_first[block] = 0;
      block_begun[block] = 0;
      start_waited[block] = 1'b0;
    end
    for (int tag = 0; tag < 256; tag++) begin
      tag_block[tag] = -1;
    end
  endtask

  task automatic load_cases();
    string folder;
    folder = "tests/cases/top/";
    void'($value$plusargs("cases=%s", folder));
    $readmemh({folder, case_set, "_ingress.hex"}, ingress_case);
    $readmemh({folder, case_set, "_compressed.hex"}, compressed_case);
    $readmemh({folder, case_set, "_blocks.hex"}, block_case);
    for (int block = 0; block < block_total; block++) begin
      if ($isunknown(block_case[block_source[block]]) || case_length(block) < 1 || case_length(block) > 4114) begin
        fail($sformatf("case %s block %0d is missing or malformed", case_set, block_source[block]));
      end
    end
  endtask

  task automatic power_on_reset();
    #0.2;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #2;
    if (ingress_ready !== 1'b0 || egress_valid !== 1'b0 || ring_out_valid !== 1'b0) begin
      fail("a handshake output is not low during the power-on reset");
    end
    repeat (3) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    @(posedge core_clk);
    #0.3;
    core_reset_release();
    last_progress = core_cycle;
    traffic_on = 1'b1;
  endtask

  task automatic print_throughput();
    longint window;
    // Blocks are counted from 1, so the window runs from the start of block NUM_LANES to that of block 3*NUM_LANES.
    if (block_total < 3 * NUM_LANES) begin
      fail("too few blocks for the throughput window");
      return;
    end
    window = block_start[3 * NUM_LANES - 1] - block_start[NUM_LANES - 1];
    $display("FIGURE cycles_per_block %0d", (window * NUM_LANES + NUM_LANES) / (2 * NUM_LANES));
    if ((window * NUM_LANES + NUM_LANES) / (2 * NUM_LANES) > CYCLES_PER_BLOCK_LIMIT) begin
      fail($sformatf("cycles per block over the bound of %0d", CYCLES_PER_BLOCK_LIMIT));
    end
  endtask

  // Runs
  task automatic run_pi_errors();
    int guard_total;
    int reference_total;
    guard_fault[0] = 8'b0000_0001;
    reference_fault[1] = 8'b0000_0010;
    guard_fault[2] = 8'b0000_1100;
    reference_fault[2] = 8'b0000_0100;
    application_fault[3] = 8'b0000_1001;
    guard_fault[4] = 8'b0011_0000;
    reference_fault[4] = 8'b0001_1000;
    reference_fault[5] = 8'b0110_0000;
    guard_fault[6] = 8'b1100_0000;
    reference_fault[6] = 8'b1000_0000;
    guard_fault[7] = 8'b0000_0111;
    reference_fault[7] = 8'b0000_0001;
    guard_total = 0;
    reference_total = 0;
    for (int block = 0; block < block_total; block++) begin
      guard_total += $countones(guard_fault[block]);
      reference_total += $countones(reference_fault[block]);
    end
    send_limit = block_total;
    wait_all_blocks();
    read_counters(guard_total, reference_total, block_total);
  endtask

  task automatic run_core_reset();
    longint release_cycle;
    guard_fault[0] = 8'b0000_1000;
    send_limit = block_total;
    ring_read(8'h01, 8'h01, 8'h00);

    // First reset: asserted inside a cycle while both streams move
    wait_for_busy_ports(1'b1, 4000);
    #0.1;
    $display("[%0.1f ns] core reset asserted, clock running", $realtime);
    core_reset_assert();
    ring_read(8'h10, 8'h00, 8'h01);
    ring_read(8'h14, 8'h00, 8'h01);
    ring_read(8'h00, 8'hC7, 8'h00);
    ring_read(8'h01, 8'h01, 8'h00);
    ring_forward({2'b01, 6'h15, 8'h10, 8'h5A, 8'hC3});
    @(posedge core_clk);
    release_cycle = core_cycle;
    #0.4;
    core_reset_release();
    expect_block_after_reset(release_cycle);
    ring_idle(3);
    read_counters(0, 0, 0);
    wait_block_done(first_after_reset);

    // Second reset: core_clk stopped for the whole reset
    wait_for_busy_ports(1'b0, 2000);
    core_clock_on = 1'b0;
    #2;
    $display("[%0.1f ns] core reset asserted, clock stopped", $realtime);
    core_reset_assert();
    ring_read(8'h12, 8'h00, 8'h01);
    ring_read(8'h00, 8'hC7, 8'h00);
    #3;
    core_reset_release();
    #3;
    release_cycle = core_cycle;
    core_clock_on = 1'b1;
    expect_block_after_reset(release_cycle);
    wait_all_blocks();
    read_counters(0, 0, blocks_since_reset);
  endtask

  task automatic run_ring_reset();
    int first_edge;
    logic [31:0] seen;
    int seen_edge;
    bit found;
    ring_write(8'h01, 8'hA5, 8'h00);
    ring_read(8'h01, 8'hA5, 8'h00);
    send_limit = block_total;
    repeat (1500) @(posedge core_clk);

    // Reset while ring_out_valid is high
    fork
      ring_send({2'b00, 6'h11, 8'h22, 8'h33, 8'h44}, first_edge);
      begin
        seen_edge = 0;
        do begin
          @(posedge ring_clk);
          seen_edge++;
        end while (ring_out_valid !== 1'b1 && seen_edge < 10);
        #4;
        $display("[%0.1f ns] ring reset asserted", $realtime);
        ring_rst_n = 1'b0;
        #0.1;
        if (ring_out_valid !== 1'b0) begin
          fail("ring_out_valid still high after the ring reset was asserted");
        end
      end
    join
    ring_send({2'b00, RING_NODE, 8'h00, 8'h00, 8'h00}, first_edge);
    ring_idle(6);

    // An access in the first cycle after the reset ends. The node drops it or answers it correctly. Its data byte
    // repeats the node number, so a node that misses the first two bytes sees a partial frame of its own.
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    ring_send({2'b00, RING_NODE, 8'h01, 8'h2A, 8'h00}, first_edge, 1'b1);
    ring_take(seen, seen_edge, found, RING_ANSWER_LIMIT);
    if (found && seen !== {2'b01, RING_NODE, 8'h01, 8'h01, 8'h00}) begin
      fail($sformatf("ring access in the first cycle after the ring reset answered as %h", seen));
    end
    $display("[%0.1f ns] ring access in the first cycle after the ring reset %s", $realtime, found ? "answered" : "dropped");
    ring_idle(20);
    ring_read(8'h01, 8'h01, 8'h00);
    wait_all_blocks();
    read_counters(0, 0, block_total);
  endtask

  task automatic find_stream_errors(input int block);
    int base;
    logic [15:0] crc;
    logic [31:0] reference;
    for (int sector = 0; sector < 8; sector++) begin
      base = 520 * sector;
      crc = '0;
      for (int i = 0; i < 512; i++) begin
        crc = crc16_t10(crc, stream_byte(block, base + i));
      end
      reference = {stream_byte(block, base + 516), stream_byte(block, base + 517), stream_byte(block, base + 518),
                   stream_byte(block, base + 519)};
      stream_guard_errors[block][sector] = {stream_byte(block, base + 512), stream_byte(block, base + 513)} !== crc;
      stream_reference_errors[block][sector] = reference !== case_ref_tag(block) + 32'(sector);
    end
  endtask

  task automatic run_framing();
    int guard_total [0:MAX_BLOCKS];
    int reference_total [0:MAX_BLOCKS];
    guard_total[0] = 0;
    reference_total[0] = 0;
    for (int block = 0; block < block_total; block++) begin
      find_stream_errors(block);
      guard_total[block + 1] = guard_total[block] + $countones(stream_guard_errors[block]);
      reference_total[block + 1] = reference_total[block] + $countones(stream_reference_errors[block]);
    end
    if (stream_guard_errors[1] == 0 || stream_reference_errors[1] == 0 || stream_guard_errors[2] == 0
        || stream_reference_errors[2] == 0) begin
      fail("case set framing does not misplace the PI of blocks 1 and 2");
    end

    // Blocks whose beat 0 carries ingress_first
    send_limit = 2;
    wait_block_done(0);
    wait_block_done(1);
    read_counters(guard_total[2], reference_total[2], 2);

    // With +framing_missing the ingress port's assertion fires on purpose at beat 0 of blocks 2 and 3, and ends the
    // run at the first unless the run is also given +verilator+error+limit+3
    if (first_missing[2]) begin
      $display("[%0.1f ns] blocks 2 and 3 go without ingress_first on beat 0", $realtime);
    end
    send_limit = block_total;
    wait_all_blocks();
    read_counters(guard_total[block_total], reference_total[block_total], block_total);
  endtask

  task automatic run_ring();
    logic [31:0] answer;
    bit found;
    real offset;
    int first_edge;
    int seen_edge;

    // Registers, while a block with PI faults goes through
    ring_read(8'h00, 8'hC7, 8'h00);
    ring_read(8'h01, 8'h01, 8'h00);
    read_counters(0, 0, 0);
    ring_write(8'h10, 8'h33, 8'h02);
    ring_write(8'h15, 8'hAA, 8'h02);
    ring_read(8'h10, 8'h00, 8'h00);
    ring_read(8'h15, 8'h00, 8'h00);
    guard_fault[0] = 8'b0111_1111;
    reference_fault[0] = 8'b1101_1010;
    send_limit = 1;
    ring_read(8'h02, 8'h00, 8'h02, 1'b0);
    ring_read(8'h0F, 8'h00, 8'h02, 1'b0);
    ring_read(8'h16, 8'h00, 8'h02, 1'b0);
    ring_read(8'h1C, 8'h00, 8'h02, 1'b0);
    ring_read(8'h30, 8'h00, 8'h02, 1'b0);
    ring_read(8'h81, 8'h00, 8'h02, 1'b0);
    ring_read(8'h90, 8'h00, 8'h02, 1'b0);
    ring_read(8'hFF, 8'h00, 8'h02, 1'b0);
    ring_write(8'h00, 8'h55, 8'h02);
    ring_write(8'h40, 8'h12, 8'h02);
    ring_read(8'h00, 8'hC7, 8'h00);
    ring_write(8'h01, 8'hFF, 8'h00);
    ring_read(8'h01, 8'hFF, 8'h00);
    ring_write(8'h01, 8'h01, 8'h00);
    ring_read(8'h01, 8'h01, 8'h00);

    // Frames of other nodes, one for each bit of the node number, and answered frames of this node
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      ring_forward({1'(bit_index % 2), 1'b0, RING_NODE ^ 6'(1 << bit_index), 8'h01, 8'(bit_index), 8'h00});
    end
    ring_forward({2'b00, 6'h00, 8'h00, 8'h00, 8'h00});
    ring_forward({2'b10, 6'h15, 8'h01, 8'hE7, 8'h00});
    ring_forward({2'b00, 6'h3F, 8'h14, 8'h99, 8'h81});
    ring_forward({2'b01, RING_NODE, 8'h00, 8'h12, 8'h34});
    ring_forward({2'b11, RING_NODE, 8'h01, 8'h00, 8'h02});

    // Partial frames are dropped
    ring_send({2'b10, RING_NODE, 8'h01, 8'h00, 8'h00}, first_edge, 1'b0, 2);
    ring_expect_silence(20, "a partial frame of 2 bytes");
    ring_send({2'b00, RING_NODE, 8'h00, 8'h00, 8'h00}, first_edge, 1'b0, 3);
    ring_expect_silence(20, "a partial frame of 3 bytes");
    ring_read(8'h01, 8'h01, 8'h00);

    // A frame that arrives while the node holds a counter read is dropped
    fork
      ring_access({2'b00, RING_NODE, 8'h14, 8'h00, 8'h00}, answer, found);
      begin
        ring_idle(6);
        ring_send({2'b10, RING_NODE, 8'h01, 8'h5A, 8'h00}, first_edge);
      end
    join
    ring_expect_silence(20, "a frame sent while the node held another");
    ring_read(8'h01, 8'h01, 8'h00);

    wait_block_done(0);
    read_counters(7, 5, 1);

    // Core resets of two cycles at phases before, during and after a counter fetch
    for (int phase = 0; phase < 16; phase++) begin
      offset = -8.0 + 7.3 * phase;
      fork
        ring_send({2'b00, RING_NODE, 8'h10, 8'h00, 8'h00}, first_edge);
        begin
          @(posedge ring_clk);
          #(offset + 9.0);
          @(posedge core_clk);
          #0.3;
          core_reset_assert();
          @(posedge core_clk);
          @(posedge core_clk);
          #0.3;
          core_reset_release();
        end
      join
      ring_take(answer, seen_edge, found, RING_ANSWER_LIMIT);
      if (!found) begin
        fail($sformatf("counter read with a short core reset %0.1f ns into it got no answer", offset));
      end else if (!(answer === {2'b01, RING_NODE, 8'h10, 8'h00, 8'h01} || answer === {2'b01, RING_NODE, 8'h10, 8'h00, 8'h00}
                     || (phase == 0 && answer === {2'b01, RING_NODE, 8'h10, 8'h07, 8'h00}))) begin
        fail($sformatf("counter read with a short core reset %0.1f ns into it answered %h", offset, answer));
      end
      while (ring_cycle < ring_last_sent + 17) begin
        @(posedge ring_clk);
      end
    end
    ring_read(8'h00, 8'hC7, 8'h00);
    ring_read(8'h10, 8'h00, 8'h00);

    // A long core reset: counters are not available, CONTROL keeps its value
    ring_write(8'h01, 8'hFE, 8'h00);
    @(posedge core_clk);
    #0.3;
    core_reset_assert();
    ring_read(8'h10, 8'h00, 8'h01);
    ring_read(8'h15, 8'h00, 8'h01);
    ring_read(8'h00, 8'hC7, 8'h00);
    ring_read(8'h01, 8'hFE, 8'h00);
    @(posedge core_clk);
    #0.3;
    core_reset_release();
    ring_idle(4);
    ring_read(8'h10, 8'h00, 8'h00);

    // With counting off a faulty block leaves the counters alone
    guard_fault[1] = 8'b0001_0000;
    reference_fault[1] = 8'b0100_0000;
    send_limit = 2;
    wait_block_done(1);
    read_counters(0, 0, 0);
    ring_read(8'h01, 8'hFE, 8'h00);
  endtask

  // Phases. A run can load a second case set once the engine is empty.
  task automatic open_phase();
    clear_setup();
    send_block = 0;
    send_beat = 0;
    send_limit = 0;
    gap_cycles = 0;
    stall_cycles = 0;
    paused = 1'b0;
    completed = 0;
    lost = 0;
    first_after_reset = 0;
    blocks_since_reset = 0;
    ingress_policy = ALWAYS;
    egress_policy = ALWAYS;
    print_figure = 1'b0;
    last_progress = core_cycle;
  endtask

  task automatic close_phase();
    repeat (20) @(posedge core_clk);
    for (int block = 0; block < block_total; block++) begin
      if (block_state[block] != DONE && block_state[block] != LOST) begin
        fail($sformatf("block %0d never completed", block));
      end
    end
    ring_expect_silence(30, "the end of the run");
    if (egress_valid !== 1'b0) begin
      fail("egress_valid high with no block left in the engine");
    end
    if ($test$plusargs("verbose")) begin
      for (int block = 0; block < block_total; block++) begin
        $display("block %0d tag %h length %0d: started at cycle %0d, last beat at %0d, %0d cycles", block, block_tag[block],
                 case_length(block), block_start[block], block_finish[block], block_finish[block] - block_start[block]);
        $display("  last ingress beat at %0d, first and last egress beats %0d and %0d cycles later, %0d beats of other blocks between",
                 block_loaded[block], block_first_out[block] - block_loaded[block], block_finish[block] - block_loaded[block],
                 other_beats[block]);
      end
    end
    $display("%0d blocks returned and checked, %0d lost to resets, %0d core cycles, %0d ring frames", completed, lost,
             core_cycle, ring_frames_seen);
    if (print_figure && completed == block_total) begin
      print_throughput();
    end
  endtask

  task automatic wait_block_loaded(input int block);
    while (block_state[block] == WAITING || block_state[block] == LOADING) begin
      @(posedge core_clk);
    end
  endtask

  // Back-to-back blocks start in order, so a round of NUM_LANES starts gives each lane one block. A start here is the
  // cycle in which the port takes the block's beat 0, as for the figure.
  task automatic check_round_times();
    longint window;
    longint longest;
    int longest_block;
    longest = 0;
    longest_block = -1;
    for (int block = NUM_LANES; block + NUM_LANES < block_total; block++) begin
      window = block_start[block + NUM_LANES] - block_start[block];
      if (window > longest) begin
        longest = window;
        longest_block = block;
      end
      if (window > CYCLES_PER_BLOCK_LIMIT) begin
        fail($sformatf("block %0d started %0d cycles after block %0d, over the bound of %0d for one lane's block",
                       block + NUM_LANES, window, block, CYCLES_PER_BLOCK_LIMIT));
      end
    end
    if (longest_block < 0) begin
      fail("too few blocks for a round after the first");
      return;
    end
    $display("longest round at the ingress port %0d cycles, from block %0d to block %0d", longest, longest_block,
             longest_block + NUM_LANES);
  endtask

  // Block A goes to lane 0 with the egress closed, and block B follows it into the same lane, which takes and finishes
  // B while the egress still holds A. Both must come out whole under their own tags and lengths.
  task automatic run_two_block_stall();
    open_phase();
    case_set = "alternating";
    block_total = 2;
    block_source[0] = 8;
    block_source[1] = 9;
    block_tag[0] = 8'hFF;
    block_tag[1] = 8'h5E;
    completes_before[0] = 1;
    egress_policy = CLOSED;
    $display("two-block stall: case blocks 8 and 9 of set %s, egress_ready low", case_set);
    load_cases();

    send_limit = 1;
    wait_block_loaded(0);
    if (block_loaded[0] - block_start[0] != INGRESS_BEATS - 1) begin
      fail($sformatf("block 0 went in over %0d cycles, not %0d", block_loaded[0] - block_start[0] + 1, INGRESS_BEATS));
    end
    while (core_cycle < block_loaded[0] + STALL_GAP) begin
      @(posedge core_clk);
    end
    send_limit = 2;
    wait_block_loaded(1);
    while (core_cycle < block_loaded[1] + STALL_GAP) begin
      @(posedge core_clk);
    end
    $display("[%0.1f ns] egress_ready opens", $realtime);
    egress_policy = ALWAYS;
    wait_all_blocks();
    if (block_state[1] == DONE && block_first_out[1] <= block_finish[0]) begin
      fail($sformatf("block 1 (tag %h) sent its first egress beat before block 0 (tag %h) had completed", block_tag[1], block_tag[0]));
    end
    close_phase();
  endtask

  // Slow egress. Block 0 has no match and drains alone at first. Blocks 1 to 6 are all zero and are offered when it
  // has sent SLOW_JOIN_BEAT beats, so that their drains, about 4,400 cycles later, meet its last sector and its padding
  // and PI share the egress seven ways. Block 7, also all zero, is offered once block 0 has sent its last compressed
  // byte, so it goes to lane 0, which finishes it while block 0 still waits in the egress.
  task automatic run_slow_egress();
    open_phase();
    case_set = "alternating";
    block_total = 8;
    block_source[0] = 1;
    for (int block = 1; block < block_total; block++) begin
      block_source[block] = 9;
    end
    egress_policy = SLOW;
    $display("slow egress: %0d blocks of case set %s, egress_ready high one cycle in %0d", block_total, case_set,
             SLOW_EGRESS_PERIOD);
    load_cases();

    send_limit = 1;
    while (block_beats[0] < SLOW_JOIN_BEAT) begin
      @(posedge core_clk);
    end
    send_limit = 7;
    while (block_state[0] == IN_FLIGHT && block_beats[0] <= last_data_beat(case_length(0))) begin
      @(posedge core_clk);
    end
    send_limit = 8;
    wait_all_blocks();

    // Guards the run itself, not a rule of the engine
    if (block_state[7] == DONE && block_finish[0] <= block_loaded[7] + SCAN_CYCLES) begin
      fail($sformatf("block 0 completed %0d cycles before the end of block 7's scan, so the run no longer covers a lane that finishes a block behind another",
                     block_loaded[7] + SCAN_CYCLES - block_finish[0]));
    end
    close_phase();
  endtask

  // Dense blocks, whose output leaves during their scans, alternate with blocks without a match
  task automatic run_alternating();
    open_phase();
    case_set = "alternating";
    block_total = 40;
    for (int block = 0; block < block_total; block++) begin
      block_source[block] = block % 8;
    end
    print_figure = 1'b1;
    $display("alternating workload: %0d blocks of case set %s", block_total, case_set);
    load_cases();
    send_limit = block_total;
    wait_all_blocks();
    check_round_times();
    close_phase();
  endtask

  // Blocks that close three runs of about 1,000 literals each, between blocks without a match. A run that meets the
  // drains of other lanes stops its front until it has left.
  task automatic run_literal_runs();
    open_phase();
    case_set = "literal_runs";
    block_total = 40;
    print_figure = 1'b1;
    $display("literal runs: %0d blocks of case set %s", block_total, case_set);
    load_cases();
    send_limit = block_total;
    wait_all_blocks();
    check_round_times();
    close_phase();
  endtask

  // Ten rounds of blocks without a match, blocks that close literal runs of 600 to 1,400 bytes between stretches of
  // text, and in stream b ordinary blocks too, with PI errors in some input sectors
  task automatic run_literal_stream(input string name);
    open_phase();
    case_set = name;
    block_total = 80;
    print_figure = 1'b1;
    $display("literal stream: %0d blocks of case set %s", block_total, case_set);
    load_cases();
    for (int block = 0; block < block_total; block++) begin
      find_stream_errors(block);
    end
    send_limit = block_total;
    wait_all_blocks();
    check_round_times();
    close_phase();
  endtask

  // Test selection
  task automatic select_run();
    if (test_name == "workload") begin
      case_set = "workload";
      block_total = 32;
      print_figure = 1'b1;
    end else if (test_name == "random") begin
      case_set = "random";
      block_total = 24;
      print_figure = 1'b1;
    end else if (test_name == "dictionary") begin
      case_set = "dictionary";
      block_total = 24;
      print_figure = 1'b1;
    end else if (test_name == "backpressure") begin
      case_set = "misc";
      block_total = 10;
      egress_policy = RANDOM;
    end else if (test_name == "gaps") begin
      case_set = "misc";
      block_total = 10;
      ingress_policy = RANDOM;
      pause_beat[2] = 100;
      pause_length[2] = 400;
      pause_beat[5] = 201;
      pause_length[5] = 300;
      pause_beat[7] = 0;
      pause_length[7] = 200;
      stray_first_beat[3] = 77;
      stray_first_beat[8] = 259;
    end else if (test_name == "pi_errors") begin
      // Every lane also gets windows that differ from their candidate in one byte
      case_set = "near_miss";
      block_total = 8;
    end else if (test_name == "core_reset") begin
      case_set = "workload";
      block_total = 16;
    end else if (test_name == "ring_reset") begin
      case_set = "misc";
      block_total = 8;
    end else if (test_name == "ring") begin
      case_set = "misc";
      block_total = 2;
      block_source[0] = 2;
      block_source[1] = 4;
    end else if (test_name == "order") begin
      case_set = "misc";
      block_total = 3;
      egress_policy = STALL_ON_FIRST;
      stall_length = 700;
      completes_before[1] = 0;
    end else if (test_name == "framing") begin
      // Blocks as the engine's beat count cuts them. Block 1 is the buffer manager's block cut one beat short, so
      // its beat 259 is the next block's first beat and block 2 runs one beat late.
      case_set = "framing";
      block_total = 5;
      stray_first_beat[0] = 1;
      stray_first_beat[1] = 259;
      stray_first_beat[2] = 259;
      // With +framing_missing, blocks 2 and 3 also lose ingress_first on the count's beat 0, and the
      // ingress port's assertion stops the run there, as intended
      first_missing[2] = $test$plusargs("framing_missing");
      first_missing[3] = $test$plusargs("framing_missing");
    end else if (test_name == "arbiter") begin
      // Blocks without a match finish in dispatch order, so round k gives every lane case block k
      case_set = "arbiter";
      block_total = 3 * NUM_LANES;
      for (int block = 0; block < block_total; block++) begin
        block_source[block] = block / NUM_LANES;
      end
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
  endtask

  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    seed = test_name.len() * 7919 + 13;
    void'($urandom(seed));
    check_crc();
    power_on_reset();
    if (test_name == "order") begin
      run_two_block_stall();
    end

    // The literal-run stream alone, for the project's lane-count runs
    if (test_name == "literal_runs") begin
      run_literal_runs();
    end else if (test_name == "stream_a" || test_name == "stream_b") begin
      run_literal_stream(test_name);
    end else begin
      open_phase();
      select_run();
      $display("test %s: %0d blocks of case set %s, core clock %0.3f ns", test_name, block_total, case_set, core_period);
      load_cases();
      if (test_name == "pi_errors") begin
        run_pi_errors();
      end else if (test_name == "core_reset") begin
        run_core_reset();
      end else if (test_name == "ring_reset") begin
        run_ring_reset();
      end else if (test_name == "ring") begin
        run_ring();
      end else if (test_name == "framing") begin
        run_framing();
      end else begin
        send_limit = block_total;
        wait_all_blocks();
      end
      close_phase();
    end

    if (test_name == "backpressure") begin
      run_slow_egress();
    end else if (test_name == "arbiter") begin
      run_alternating();
      run_literal_runs();
      run_literal_stream("stream_a");
      run_literal_stream("stream_b");
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
