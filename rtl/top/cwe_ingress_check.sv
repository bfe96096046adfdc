// Ingress sector tracker and PI check.
// A block is 260 beats in four groups of 65, and in each group the halves of beat 32 and
// beat 64 hold the PI of the even and the odd sector. The first stage folds each 8-byte
// half into its own CRC, and the second combines them into the running sector CRC and
// compares guard and reference tag at each PI half, flagging the lane whose block the
// sector belongs to.
module cwe_ingress_check #(
  parameter int NUM_LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 head_valid,
  input  logic [127:0]         head_data,
  output logic                 head_take,
  input  logic [31:0]          block_ref_tag,

  input  logic                 lane_idle,
  input  logic [NUM_LANES-1:0] lane_pick,
  input  logic [NUM_LANES-1:0] lane_ready,

  output logic                 beat_valid,
  output logic [127:0]         beat_data,
  output logic                 beat_pi_low,
  output logic                 beat_odd,
  output logic                 beat_first,
  output logic                 beat_last,
  output logic [NUM_LANES-1:0] beat_lane,

  output logic [NUM_LANES-1:0] check_lanes,
  output logic                 guard_error,
  output logic                 ref_error
);

  logic [6:0]           group_beat;
  logic [1:0]           group;
  logic                 block_start;
  logic [NUM_LANES-1:0] block_lane;
  logic                 beat_pi_high;
  logic [15:0]          half_crc_low;
  logic [15:0]          half_crc_high;
  logic [15:0]          beat_crc_low;
  logic [15:0]          beat_crc_high;
  logic [15:0]          sector_crc;
  logic [15:0]          sector_crc_128;
  logic [15:0]          sector_crc_64;
  logic [15:0]          low_crc_64;
  logic [15:0]          final_crc;
  logic [15:0]          guard;
  logic [31:0]          reference;
  logic [31:0]          expected_ref;
  logic                 check_valid;
  logic                 guard_mismatch;
  logic                 ref_mismatch;
  logic [NUM_LANES-1:0] check_lane;

  // Beat position and dispatch gate
  assign block_start = (group_beat == 7'd0) && (group == 2'd0);
  // A block's first beat needs an idle lane, and each further beat its lane's registered
  // in_ready, sampled three edges before the beat reaches the lane
  assign head_take   = head_valid & (block_start ? lane_idle : (|(lane_ready & block_lane)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_beat <= 7'd0;
      group      <= 2'd0;
    end else if (head_take) begin
      if (group_beat == 7'd64) begin
        group_beat <= 7'd0;
        group      <= group + 2'd1;
      end else begin
        group_beat <= group_beat + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_take && block_start) begin
      block_lane <= lane_pick;
    end
  end

  // Stage one
  cwe_crc16_fold #(.BITS(64)) u_fold_low (
    .data (head_data[63:0]),
    .crc  (half_crc_low)
  );

  cwe_crc16_fold #(.BITS(64)) u_fold_high (
    .data (head_data[127:64]),
    .crc  (half_crc_high)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= head_take;
    end
  end

  always_ff @(posedge clk) begin
    beat_data     <= head_data;
    beat_crc_low  <= half_crc_low;
    beat_crc_high <= half_crc_high;
    beat_pi_low   <= group_beat == 7'd32;
    beat_pi_high  <= group_beat == 7'd64;
    beat_odd      <= group_beat > 7'd32;
    beat_first    <= block_start;
    beat_last     <= (group_beat == 7'd64) && (group == 2'd3);
    beat_lane     <= block_start ? lane_pick : block_lane;
  end

  // Stage two
  cwe_crc16_shift #(.BITS(128)) u_shift_sector_128 (
    .state  (sector_crc),
    .result (sector_crc_128)
  );

  cwe_crc16_shift #(.BITS(64)) u_shift_sector_64 (
    .state  (sector_crc),
    .result (sector_crc_64)
  );

  cwe_crc16_shift #(.BITS(64)) u_shift_low_64 (
    .state  (beat_crc_low),
    .result (low_crc_64)
  );

  assign final_crc = beat_pi_high ? (sector_crc_64 ^ beat_crc_low) : sector_crc;

  // PI fields are big-endian on the stream
  always_comb begin
    if (beat_pi_high) begin
      guard     = {beat_data[71:64], beat_data[79:72]};
      reference = {beat_data[103:96], beat_data[111:104], beat_data[119:112], beat_data[127:120]};
    end else begin
      guard     = {beat_data[7:0], beat_data[15:8]};
      reference = {beat_data[39:32], beat_data[47:40], beat_data[55:48], beat_data[63:56]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_crc   <= 16'h0000;
      expected_ref <= 32'h0;
      check_valid  <= 1'b0;
    end else begin
      check_valid <= beat_valid & (beat_pi_low | beat_pi_high);
      if (beat_valid) begin
        if (beat_pi_high) begin
          sector_crc <= 16'h0000;
        end else if (beat_pi_low) begin
          sector_crc <= beat_crc_high;
        end else begin
          sector_crc <= sector_crc_128 ^ low_crc_64 ^ beat_crc_high;
        end
        if (beat_first) begin
          expected_ref <= block_ref_tag;
        end else if (beat_pi_low || beat_pi_high) begin
          expected_ref <= expected_ref + 32'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    guard_mismatch <= final_crc != guard;
    ref_mismatch   <= reference != expected_ref;
    check_lane     <= beat_lane;
  end

  assign guard_error = check_valid & guard_mismatch;
  assign ref_error   = check_valid & ref_mismatch;
  assign check_lanes = check_lane & {NUM_LANES{check_valid}};

endmodule
