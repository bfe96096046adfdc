// Block starts and drains of each lane, bound into cwe_top for the runs of scripts/egress_workloads.sh
module cwe_lane_monitor #(
  parameter int NUM_LANES = 8
) (
  input logic                 core_clk,
  input logic                 core_reset_n,
  input logic                 ingress_valid,
  input logic                 ingress_ready,
  input logic                 egress_valid,
  input logic                 egress_ready,
  input logic [NUM_LANES-1:0] lane_in_valid,
  input logic                 lane_in_first,
  input logic [NUM_LANES-1:0] lane_out_drain
);

  localparam int LANE_TIME_LIMIT = 4700;
  localparam int MIN_SPACING = 320;
  localparam int MAX_STARTS = 1024;

  longint cycle = 0;

  // Blocks since the engine was last empty, numbered in start order as the bench numbers the blocks of a phase
  int     started = 0;
  longint start_cycle [0:MAX_STARTS-1];
  longint last_start = -1;

  // Newest block of each lane, and the blocks that the lane holds until their drains end
  int     lane_block [0:NUM_LANES-1];
  longint lane_start [0:NUM_LANES-1];
  int     lane_held [0:NUM_LANES-1];
  bit     newest_draining [0:NUM_LANES-1];
  logic [NUM_LANES-1:0] drain_seen = '0;

  // A lane time counts only when neither port has waited on the bench since the block started
  longint last_disturbance = -1;

  longint longest = 0;
  int     longest_block = -1;
  int     longest_lane = -1;
  int     over = 0;

  task automatic report(input string message);
    cwe_top_tb.fail($sformatf("lane monitor: %s", message));
  endtask

  task automatic clear_lanes();
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_block[lane] = -1;
      lane_start[lane] = -1;
      lane_held[lane] = 0;
      newest_draining[lane] = 1'b0;
    end
  endtask

  function automatic bit engine_empty();
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane_held[lane] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Rounds and the longest lane time of the blocks since the engine was last empty
  task automatic close_stream();
    for (int round = 0; (round + 1) * NUM_LANES < started; round++) begin
      $display("ROUND %0d cycles %0d", round, start_cycle[(round + 1) * NUM_LANES] - start_cycle[round * NUM_LANES]);
    end
    if (longest_block >= 0) begin
      $display("LONGEST lane time %0d cycles, block %0d in lane %0d, %0d blocks over %0d", longest, longest_block,
               longest_lane, over, LANE_TIME_LIMIT);
    end
    started = 0;
    longest = 0;
    longest_block = -1;
    longest_lane = -1;
    over = 0;
  endtask

  task automatic judge_lane_time(input int lane);
    longint time_in_lane;
    time_in_lane = cycle - lane_start[lane];
    if (lane_start[lane] <= last_disturbance) begin
      return;
    end
    if ($test$plusargs("verbose")) begin
      $display("LANE block %0d lane %0d cycles %0d", lane_block[lane], lane, time_in_lane);
    end
    if (time_in_lane > longest) begin
      longest = time_in_lane;
      longest_block = lane_block[lane];
      longest_lane = lane;
    end
    if (time_in_lane > LANE_TIME_LIMIT) begin
      over++;
      report($sformatf("block %0d took %0d cycles in lane %0d, from its start to that of block %0d, over the bound of %0d",
                       lane_block[lane], time_in_lane, lane, started, LANE_TIME_LIMIT));
    end
  endtask

  task automatic take_start(input int lane);
    if (engine_empty()) begin
      close_stream();
    end
    if (lane_held[lane] >= 2) begin
      report($sformatf("lane %0d got block %0d while it still holds two blocks", lane, started));
    end else if (lane_held[lane] == 1 && !newest_draining[lane]) begin
      report($sformatf("lane %0d got block %0d before block %0d had finished its scan", lane, started, lane_block[lane]));
    end
    if (last_start >= 0 && cycle - last_start < MIN_SPACING) begin
      report($sformatf("block %0d started in lane %0d %0d cycles after the block before, under %0d", started, lane,
                       cycle - last_start, MIN_SPACING));
    end
    if (lane_block[lane] >= 0) begin
      judge_lane_time(lane);
    end
    if (started < MAX_STARTS) begin
      start_cycle[started] = cycle;
    end
    lane_block[lane] = started;
    lane_start[lane] = cycle;
    lane_held[lane]++;
    newest_draining[lane] = 1'b0;
    last_start = cycle;
    started++;
  endtask

  // A lane that holds two blocks drains the older one
  task automatic take_drain(input int lane, input bit rising);
    if (lane_held[lane] == 0) begin
      report($sformatf("out_drain of lane %0d %s with no block in the lane", lane, rising ? "rose" : "fell"));
    end else if (rising) begin
      newest_draining[lane] = lane_held[lane] == 1;
    end else begin
      lane_held[lane]--;
    end
  endtask

  initial begin
    clear_lanes();
`ifdef CWE_BENCH_LANES
    if (NUM_LANES != `CWE_BENCH_LANES) begin
      report($sformatf("the top has %0d lanes, the bench %0d", NUM_LANES, `CWE_BENCH_LANES));
    end
`endif
  end

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      if (started != 0) begin
        close_stream();
      end
      clear_lanes();
      drain_seen = '0;
      last_start = -1;
    end else begin
      if ((ingress_ready && !ingress_valid) || (egress_valid && !egress_ready)) begin
        last_disturbance = cycle;
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lane_out_drain[lane] != drain_seen[lane]) begin
          take_drain(lane, lane_out_drain[lane]);
        end
      end
      drain_seen = lane_out_drain;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lane_in_valid[lane] && lane_in_first) begin
          take_start(lane);
        end
      end
    end
    cycle++;
  end

  final begin
    if (started != 0) begin
      close_stream();
    end
  end

endmodule

bind cwe_top cwe_lane_monitor #(.NUM_LANES(NUM_LANES)) u_lane_monitor (
  .core_clk       (core_clk),
  .core_reset_n   (core_reset_n),
  .ingress_valid  (ingress_valid),
  .ingress_ready  (ingress_ready),
  .egress_valid   (egress_valid),
  .egress_ready   (egress_ready),
  .lane_in_valid  (lane_in_valid),
  .lane_in_first  (lane_in_first),
  .lane_out_drain (lane_out_drain)
);
