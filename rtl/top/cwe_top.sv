// Cardoon-CWE top: ingress, egress, ring node and NUM_LANES compression lanes.
// Both root clocks pass a clock mux that selects scan_clk in test mode. Each reset is
// released through its own synchroniser, and the three handshake outputs are gated by
// the synchroniser of their domain so that they fall as soon as a reset is asserted.
module cwe_top #(
  parameter int NUM_LANES = 8
) (
  input  logic                   core_clk,
  input  logic                   ring_clk,
  input  logic                   scan_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2*NUM_LANES-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2*NUM_LANES-1:0] scan_out,

  input  logic                   ingress_valid,
  output logic                   ingress_ready,
  input  logic                   ingress_first,
  input  logic [7:0]             ingress_tag,
  input  logic [31:0]            ingress_ref_tag,
  input  logic [127:0]           ingress_data,

  output logic                   egress_valid,
  input  logic                   egress_ready,
  output logic [7:0]             egress_tag,
  output logic                   egress_last,
  output logic [15:0]            egress_status,
  output logic [127:0]           egress_data,

  input  logic                   ring_in_valid,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  output logic [7:0]             ring_out_data
);

  logic                      core_clock;
  logic                      ring_clock;
  logic                      core_reset_n;
  logic                      ring_reset_n;
  logic                      core_running;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*NUM_LANES-1:0]    lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                      ingress_port_ready;
  logic                      egress_port_valid;
  logic                      ring_port_valid;

  logic [NUM_LANES-1:0]      lane_in_ready;
  logic [NUM_LANES-1:0]      lane_in_valid;
  logic [127:0]              lane_in_data;
  logic                      lane_in_first;
  logic                      lane_in_last;
  logic [7:0]                lane_in_tag;
  logic [31:0]               lane_in_ref_tag;
  logic [NUM_LANES-1:0]      lane_out_valid;
  logic [NUM_LANES-1:0]      lane_out_ready;
  logic [128*NUM_LANES-1:0]  lane_out_data;
  logic [5*NUM_LANES-1:0]    lane_out_bytes;
  logic [NUM_LANES-1:0]      lane_out_last;
  logic [8*NUM_LANES-1:0]    lane_out_tag;
  logic [32*NUM_LANES-1:0]   lane_out_ref_tag;
  logic [13*NUM_LANES-1:0]   lane_out_length;
  logic [NUM_LANES-1:0]      lane_out_drain;

  logic [8*NUM_LANES-1:0]    lane_block_tag;
  logic [32*NUM_LANES-1:0]   lane_block_ref_tag;
  logic [NUM_LANES-1:0]      lane_guard_flags;
  logic [NUM_LANES-1:0]      lane_ref_flags;
  logic [NUM_LANES-1:0]      lane_queue_full;
  logic [NUM_LANES-1:0]      lane_block_done;
  logic [NUM_LANES-1:0]      lane_check;
  logic [NUM_LANES-1:0]      lane_waking;
  logic [NUM_LANES-1:0]      lane_loading;

  logic                      guard_error;
  logic                      ref_error;
  logic                      block_sent;
  logic                      count_enable;
  logic [2:0]                counter_address;
  logic [7:0]                counter_data;

  // Root clocks
  cwe_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clock)
  );

  cwe_clock_mux u_ring_clock_mux (
    .functional_clk (ring_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (ring_clock)
  );

  // Resets
  cwe_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  cwe_reset_sync u_ring_reset_sync (
    .clk         (ring_clock),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (ring_reset_n)
  );

  // Seen by the ring node however short the core reset is
  cwe_reset_sync u_core_reset_ring_sync (
    .clk         (ring_clock),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_running)
  );

  // Handshake outputs
  assign ingress_ready  = ingress_port_ready & core_reset_n;
  assign egress_valid   = egress_port_valid & core_reset_n;
  assign ring_out_valid = ring_port_valid & ring_reset_n;

  // Scan chains are stitched in the flow, which also rewires the lane scan pins
  assign scan_out = '0;

  cwe_ingress #(.NUM_LANES(NUM_LANES)) u_ingress (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .ingress_valid      (ingress_valid),
    .port_ready         (ingress_port_ready),
    .ingress_first      (ingress_first),
    .ingress_tag        (ingress_tag),
    .ingress_ref_tag    (ingress_ref_tag),
    .ingress_data       (ingress_data),
    .lane_in_ready      (lane_in_ready),
    .lane_drain         (lane_out_drain),
    .lane_queue_full    (lane_queue_full),
    .lane_in_valid      (lane_in_valid),
    .lane_in_data       (lane_in_data),
    .lane_in_first      (lane_in_first),
    .lane_in_last       (lane_in_last),
    .lane_in_tag        (lane_in_tag),
    .lane_in_ref_tag    (lane_in_ref_tag),
    .lane_waking        (lane_waking),
    .lane_loading       (lane_loading),
    .lane_check         (lane_check),
    .guard_error        (guard_error),
    .ref_error          (ref_error)
  );

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic reset_n;

    // One reset flop for each lane, placed next to it
    always_ff @(posedge core_clock) begin
      reset_n <= core_reset_n;
    end

    cwe_lane u_lane (
      .core_clk    (core_clock),
      .core_rst_n  (reset_n),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .scan_in     (2'b00),
      .scan_out    (lane_scan_out[2*lane +: 2]),
      .in_valid    (lane_in_valid[lane]),
      .in_ready    (lane_in_ready[lane]),
      .in_first    (lane_in_first),
      .in_last     (lane_in_last),
      .in_tag      (lane_in_tag),
      .in_ref_tag  (lane_in_ref_tag),
      .in_data     (lane_in_data),
      .out_valid   (lane_out_valid[lane]),
      .out_ready   (lane_out_ready[lane]),
      .out_data    (lane_out_data[128*lane +: 128]),
      .out_bytes   (lane_out_bytes[5*lane +: 5]),
      .out_last    (lane_out_last[lane]),
      .out_tag     (lane_out_tag[8*lane +: 8]),
      .out_ref_tag (lane_out_ref_tag[32*lane +: 32]),
      .out_length  (lane_out_length[13*lane +: 13]),
      .out_drain   (lane_out_drain[lane])
    );

    // Descriptors, written from the lane's input registers on a block's first beat
    logic [7:0]  tail_tag;
    logic [31:0] tail_ref_tag;

    cwe_block_queue u_queue (
      .clk             (core_clock),
      .rst_n           (core_reset_n),
      .scan_en         (scan_en),
      .push            (lane_in_valid[lane] & lane_in_first),
      .push_tag        (lane_in_tag),
      .push_ref_tag    (lane_in_ref_tag),
      .check           (lane_check[lane]),
      .guard_error     (guard_error),
      .ref_error       (ref_error),
      .pop             (lane_block_done[lane]),
      .full            (lane_queue_full[lane]),
      .head_tag        (lane_block_tag[8*lane +: 8]),
      .head_ref_tag    (lane_block_ref_tag[32*lane +: 32]),
      .head_guard_flag (lane_guard_flags[lane]),
      .head_ref_flag   (lane_ref_flags[lane]),
      .tail_tag        (tail_tag),
      .tail_ref_tag    (tail_ref_tag)
    );

    // The lane returns the tags of the block whose beats it sends: the oldest of the two
    // descriptors while it drains under the next block's load, else the newest
    always_ff @(posedge core_clock) begin
      if (core_reset_n && reset_n && lane_out_valid[lane]) begin
        assert ((lane_out_tag[8*lane +: 8] == tail_tag && lane_out_ref_tag[32*lane +: 32] == tail_ref_tag) ||
                (lane_out_tag[8*lane +: 8] == lane_block_tag[8*lane +: 8] &&
                 lane_out_ref_tag[32*lane +: 32] == lane_block_ref_tag[32*lane +: 32]));
      end
    end
  end

  cwe_egress #(.NUM_LANES(NUM_LANES)) u_egress (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .lane_out_valid     (lane_out_valid),
    .lane_out_ready     (lane_out_ready),
    .lane_out_data      (lane_out_data),
    .lane_out_bytes     (lane_out_bytes),
    .lane_out_last      (lane_out_last),
    .lane_out_length    (lane_out_length),
    .lane_out_drain     (lane_out_drain),
    .lane_waking        (lane_waking),
    .lane_loading       (lane_loading),
    .lane_block_tag     (lane_block_tag),
    .lane_block_ref_tag (lane_block_ref_tag),
    .lane_guard_flags   (lane_guard_flags),
    .lane_ref_flags     (lane_ref_flags),
    .port_valid         (egress_port_valid),
    .egress_ready       (egress_ready),
    .egress_data        (egress_data),
    .egress_tag         (egress_tag),
    .egress_last        (egress_last),
    .egress_status      (egress_status),
    .block_sent         (block_sent),
    .lane_block_done    (lane_block_done)
  );

  cwe_counters u_counters (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .count_enable (count_enable),
    .guard_error  (guard_error),
    .ref_error    (ref_error),
    .block_sent   (block_sent),
    .read_address (counter_address),
    .read_data    (counter_data)
  );

  cwe_ring_node u_ring_node (
    .ring_clk        (ring_clock),
    .ring_rst_n      (ring_reset_n),
    .core_running    (core_running),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .out_valid       (ring_port_valid),
    .ring_out_data   (ring_out_data),
    .core_clk        (core_clock),
    .core_rst_n      (core_reset_n),
    .count_enable    (count_enable),
    .counter_address (counter_address),
    .counter_data    (counter_data)
  );

endmodule
