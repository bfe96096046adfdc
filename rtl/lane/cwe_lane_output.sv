// Output port registers with one skid entry
module cwe_lane_output (
  input  logic         clk,
  input  logic         reset,

  input  logic         scan_start,
  input  logic [7:0]   block_tag,
  input  logic [31:0]  block_ref_tag,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [4:0]   beat_bytes,
  input  logic         beat_last,
  input  logic [12:0]  beat_length,
  output logic         beat_room,
  output logic         empty,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [4:0]   out_bytes,
  output logic         out_last,
  output logic [7:0]   out_tag,
  output logic [31:0]  out_ref_tag,
  output logic [12:0]  out_length
);

  logic         skid_valid;
  logic [127:0] skid_data;
  logic [4:0]   skid_bytes;
  logic         skid_last;
  logic [12:0]  skid_length;
  logic         advance;

  // The packer sees only the registered room flag, so out_ready reaches nothing but the
  // load enables of the port registers and the skid entry.
  assign advance = !out_valid || out_ready;
  assign beat_room = !skid_valid;
  assign empty = !out_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= skid_valid || beat_valid;
      skid_valid <= 1'b0;
    end else if (beat_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= skid_valid ? skid_data : beat_data;
      out_bytes <= skid_valid ? skid_bytes : beat_bytes;
      out_last <= skid_valid ? skid_last : beat_last;
      out_length <= skid_valid ? skid_length : beat_length;
    end
    if (!skid_valid) begin
      skid_data <= beat_data;
      skid_bytes <= beat_bytes;
      skid_last <= beat_last;
      skid_length <= beat_length;
    end
    // A block's tags replace the previous block's when its scan starts, after the last beat
    // of the previous block has left
    if (scan_start) begin
      out_tag <= block_tag;
      out_ref_tag <= block_ref_tag;
    end
  end

  // Assertions start once the reset register has been high at a clock edge: before that the
  // flops hold whatever they powered up with. The flag feeds nothing but the assertions.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (!(beat_valid && skid_valid));
    end
  end

endmodule
