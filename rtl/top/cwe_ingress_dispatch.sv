// Ingress PI strip, realignment and dispatch.
// Odd sectors start mid-beat, so their beats leave as the low half of the current beat over
// the high half of the one before. A block goes to the lowest-numbered idle lane that is not
// draining, or else to the lowest-numbered idle lane. Blocks start at least 320 cycles apart,
// and a lane takes its next block no sooner than 4,480 cycles after its last one started. The
// lane stays chosen (and loading, for the egress arbiter) until three cycles after its block's
// last beat has left the check stage, when its registered in_ready shows the lane's answer to
// that beat. After a core reset a lane is waking until its in_ready is seen low, because a lane
// whose clock was stopped in reset still shows its old outputs for a few cycles after the top
// has left reset. The registered in_ready also gates the check stage's take within a block
// (lane_ready), so a lane that loads under its drain holds the ingress back.
module cwe_ingress_dispatch #(
  parameter int NUM_LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    beat_valid,
  input  logic [127:0]            beat_data,
  input  logic                    beat_pi_low,
  input  logic                    beat_odd,
  input  logic                    beat_first,
  input  logic                    beat_last,
  input  logic [NUM_LANES-1:0]    beat_lane,
  input  logic [7:0]              block_tag,
  input  logic [31:0]             block_ref_tag,

  output logic                    lane_idle,
  output logic [NUM_LANES-1:0]    lane_pick,
  output logic [NUM_LANES-1:0]    lane_waking,
  output logic [NUM_LANES-1:0]    lane_ready,
  output logic [NUM_LANES-1:0]    lane_loading,

  input  logic [NUM_LANES-1:0]    lane_in_ready,
  input  logic [NUM_LANES-1:0]    lane_drain,
  input  logic [NUM_LANES-1:0]    lane_queue_full,
  output logic [NUM_LANES-1:0]    lane_in_valid,
  output logic [127:0]            lane_in_data,
  output logic                    lane_in_first,
  output logic                    lane_in_last,
  output logic [7:0]              lane_in_tag,
  output logic [31:0]             lane_in_ref_tag
);

  logic [NUM_LANES-1:0] in_ready;
  logic [NUM_LANES-1:0] draining;
  logic [NUM_LANES-1:0] chosen;
  logic [NUM_LANES-1:0] sent_last [3];
  logic [NUM_LANES-1:0] idle;
  logic [NUM_LANES-1:0] idle_free;
  logic [12:0]          period_left [NUM_LANES];
  logic [NUM_LANES-1:0] period_done;
  logic [8:0]           since_start;
  logic                 spaced;
  logic [63:0]          held;
  logic [127:0]         aligned;

  // Lane selection
  always_ff @(posedge clk) begin
    in_ready <= lane_in_ready;
    draining <= lane_drain;
  end

  assign lane_ready = in_ready;
  assign lane_loading = chosen;

  // The lane of a block's last beat, one, two and three cycles after the check stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_last[0] <= '0;
      sent_last[1] <= '0;
      sent_last[2] <= '0;
    end else begin
      sent_last[0] <= beat_lane & {NUM_LANES{beat_valid & beat_last}};
      sent_last[1] <= sent_last[0];
      sent_last[2] <= sent_last[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen      <= '0;
      lane_waking <= '1;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (!in_ready[lane]) begin
          lane_waking[lane] <= 1'b0;
        end
        if (beat_valid && beat_first && beat_lane[lane]) begin
          chosen[lane] <= 1'b1;
        end else if (sent_last[2][lane]) begin
          chosen[lane] <= 1'b0;
        end
      end
    end
  end

  // A lane's period. In sustained operation each lane then starts a block every 4,480 cycles
  // unless its block took longer, so a lane that finishes early keeps its place in time and
  // does not move its next load and drain onto those of the other lanes.
  localparam logic [12:0] PERIOD = 13'd4480;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (!rst_n) begin
        period_left[lane] <= '0;
      end else if (beat_valid && beat_first && beat_lane[lane]) begin
        period_left[lane] <= PERIOD - 13'd2;
      end else if (period_left[lane] != 13'd0) begin
        period_left[lane] <= period_left[lane] - 13'd1;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      period_done[lane] = period_left[lane] == 13'd0;
    end
  end

  // The lane also needs a free descriptor, since the egress may still pad its last block
  assign idle = in_ready & ~chosen & ~lane_waking & ~lane_queue_full & period_done;
  assign idle_free = idle & ~draining;

  function automatic logic [NUM_LANES-1:0] first_one(logic [NUM_LANES-1:0] vector);
    logic [NUM_LANES-1:0] below;
    below[0] = 1'b0;
    for (int lane = 1; lane < NUM_LANES; lane++) begin
      below[lane] = below[lane-1] | vector[lane-1];
    end
    return vector & ~below;
  endfunction

  // An incompressible block leaves the egress in 293 beats but enters in 260. Starting blocks
  // 320 cycles apart ends their scans at least that far apart, so that two such drains meet
  // for a few beats at most while no scanning lane takes its turns, and the round robin
  // between them does not stretch both lanes' drains.
  localparam logic [8:0] SPACING = 9'd320;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_start <= SPACING;
    end else if (beat_valid && beat_first) begin
      since_start <= 9'd1;
    end else if (!spaced) begin
      since_start <= since_start + 9'd1;
    end
  end

  assign spaced = since_start == SPACING;

  assign lane_pick = (|idle_free) ? first_one(idle_free) : first_one(idle);
  assign lane_idle = spaced & (|idle);

  // Realignment
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      held <= beat_data[127:64];
    end
  end

  assign aligned = beat_odd ? {beat_data[63:0], held} : beat_data;

  // Broadcast bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_in_valid <= '0;
    end else begin
      lane_in_valid <= beat_lane & {NUM_LANES{beat_valid & !beat_pi_low}};
    end
  end

  always_ff @(posedge clk) begin
    lane_in_data    <= aligned;
    lane_in_first   <= beat_first;
    lane_in_last    <= beat_last;
    lane_in_tag     <= block_tag;
    lane_in_ref_tag <= block_ref_tag;
  end

endmodule
