// Input port registers and history load
//
// Every beat that arrives with in_valid is taken: in_ready only lets the top send, and beats
// still arrive for a few edges after it falls. The tags are read with the first beat.
module cwe_lane_load (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         accepting,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [7:0]   in_tag,
  input  logic [31:0]  in_ref_tag,
  input  logic [127:0] in_data,

  output logic         last_taken,
  output logic         beat,
  output logic         beat_first,
  output logic         beat_last,
  output logic [7:0]   block_tag,
  output logic [31:0]  block_ref_tag,

  output logic         load_write,
  output logic [6:0]   load_row,
  output logic         load_upper,
  output logic [127:0] load_data,
  output logic [7:0]   beat_count
);

  logic       data_clock;
  logic       valid_q;
  logic [7:0] beat_index;

  // Data pins, clocked only with a beat
  cwe_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    load_data <= in_data;
    if (in_first) begin
      block_tag <= in_tag;
      block_ref_tag <= in_ref_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
    beat_first <= in_first;
    beat_last <= in_last;
  end

  assign beat = valid_q;

  // The last beat drops in_ready at the edge that takes it
  assign last_taken = in_valid && in_last;

  // Beat j goes to words 2j and 2j+1 of both copies, row j[7:1]
  assign beat_index = beat_first ? 8'd0 : beat_count;
  assign load_write = beat && accepting;
  assign load_row = beat_index[7:1];
  assign load_upper = beat_index[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= '0;
    end else if (load_write) begin
      beat_count <= beat_index + 8'd1;
    end
  end

  // Assertions start once the reset register has been high at a clock edge: before that the
  // flops hold whatever they powered up with. The flag feeds nothing but the assertions.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_on && !reset && load_write) begin
      assert (beat_last == (beat_index == 8'd255));
    end
  end

endmodule
