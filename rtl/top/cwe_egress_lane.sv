// Egress state of one lane.
// The lane's output lands in a capture register and a holding register, with ready from a
// flop. The sector state counts lane beats (32 to a sector) and picks the next output beat:
// data, padding or PI. A block stays in the draining class from the lane's out_drain, or
// from the arrival of its last lane beat, until its last PI beat, because its final beats
// and padding can still be here after the lane has gone idle.
module cwe_egress_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         out_valid,
  output logic         out_ready,
  input  logic [127:0] out_data,
  input  logic [4:0]   out_bytes,
  input  logic         out_last,
  input  logic [12:0]  out_length,
  input  logic         out_drain,

  input  logic         waking,
  input  logic         grant,
  output logic         request,
  output logic         drain,
  output logic [127:0] beat_data,
  output logic [63:0]  held,
  output logic         beat_pi_low,
  output logic         beat_pi_high,
  output logic         beat_odd,
  output logic         beat_final,
  output logic [3:0]   sector,
  output logic [12:0]  length
);

  logic         capture_valid_raw;
  logic         capture_took;
  logic [127:0] capture_data;
  logic [4:0]   capture_bytes;
  logic         capture_last;
  logic [12:0]  capture_length;
  logic         capture_valid;
  logic         capture_load;
  logic         capture_clk;
  logic         hold_valid;
  logic         hold_valid_next;
  logic [127:0] hold_data;
  logic [4:0]   hold_bytes;
  logic         hold_last;
  logic [12:0]  hold_length;
  logic         hold_load;
  logic         hold_clk;
  logic         head_valid;
  logic [127:0] head_data;
  logic [4:0]   head_bytes;
  logic         head_last;
  logic [12:0]  head_length;
  logic         last_here;
  logic         lane_drain;
  logic         finishing;
  logic [127:0] byte_mask;
  logic         held_clk;
  logic [5:0]   count;
  logic         ended;
  logic         at_end;
  logic         consumes;
  logic         pop;

  // Capture register at the lane pins
  assign capture_valid = capture_valid_raw & capture_took;
  assign pop           = grant & consumes;
  assign capture_load  = !(capture_valid && hold_valid && !pop);

  cwe_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_load),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_valid_raw <= out_valid;
    capture_took      <= out_ready & rst_n;
    capture_data      <= out_data;
    capture_bytes     <= out_bytes;
    capture_last      <= out_last;
    capture_length    <= out_length;
  end

  always_ff @(posedge clk) begin
    lane_drain <= out_drain;
  end

  // Holding register behind it
  assign hold_load = capture_valid & (hold_valid == pop);

  cwe_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data   <= capture_data;
    hold_bytes  <= capture_bytes;
    hold_last   <= capture_last;
    hold_length <= capture_length;
  end

  always_comb begin
    if (hold_valid) begin
      hold_valid_next = !pop | capture_valid;
    end else begin
      hold_valid_next = capture_valid & !pop;
    end
  end

  // Ready assumes a beat arrives whenever ready was high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      out_ready  <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      out_ready  <= !waking && !(hold_valid_next && (!capture_load || out_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && out_ready) begin
      assert (capture_load);
    end
  end

  assign head_valid = hold_valid | capture_valid;
  assign head_data  = hold_valid ? hold_data : capture_data;
  assign head_bytes = hold_valid ? hold_bytes : capture_bytes;
  assign head_last  = hold_valid ? hold_last : capture_last;
  assign head_length = hold_valid ? hold_length : capture_length;

  // Bytes past the block's end are sent as zero
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      byte_mask[8*index +: 8] = {8{head_bytes > 5'(index)}};
    end
  end

  // Sector state
  assign at_end       = count[5];
  assign consumes     = !ended && !(at_end && beat_odd);
  assign beat_pi_low  = at_end & !beat_odd;
  assign beat_pi_high = at_end & beat_odd;
  assign beat_final   = at_end & ended;
  assign request      = consumes ? head_valid : 1'b1;
  assign drain        = lane_drain | finishing;
  assign beat_data    = head_data & byte_mask & {128{consumes}};

  // The lane can hand over its next block, up to its last beat, while this block's padding
  // and PI still wait. So the length is taken when the sector state consumes the block's
  // last lane beat, and at the block's final beat the draining class passes to the next
  // block, whose last beat may already be here.
  assign last_here = (capture_valid & capture_last) | (hold_valid & hold_last);

  always_ff @(posedge clk) begin
    if (pop && head_last) begin
      length <= head_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
    end else if (grant && beat_final) begin
      finishing <= last_here;
    end else if (capture_valid && capture_last) begin
      finishing <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= 6'd0;
      beat_odd <= 1'b0;
      sector   <= 4'd0;
      ended    <= 1'b0;
    end else if (grant) begin
      if (beat_final) begin
        count    <= 6'd0;
        beat_odd <= 1'b0;
        sector   <= 4'd0;
        ended    <= 1'b0;
      end else begin
        ended <= ended | (consumes & head_last);
        if (at_end) begin
          sector   <= sector + 4'd1;
          count    <= {5'd0, !beat_odd};
          beat_odd <= !beat_odd;
        end else begin
          count <= count + 6'd1;
        end
      end
    end
  end

  // High half kept for odd sectors
  cwe_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (grant),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= beat_data[127:64];
  end

endmodule
