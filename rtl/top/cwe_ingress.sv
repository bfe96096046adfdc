// Ingress: port, sector check and dispatch to the lanes
module cwe_ingress #(
  parameter int NUM_LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      ingress_valid,
  output logic                      port_ready,
  input  logic                      ingress_first,
  input  logic [7:0]                ingress_tag,
  input  logic [31:0]               ingress_ref_tag,
  input  logic [127:0]              ingress_data,

  input  logic [NUM_LANES-1:0]      lane_in_ready,
  input  logic [NUM_LANES-1:0]      lane_drain,
  input  logic [NUM_LANES-1:0]      lane_queue_full,
  output logic [NUM_LANES-1:0]      lane_in_valid,
  output logic [127:0]              lane_in_data,
  output logic                      lane_in_first,
  output logic                      lane_in_last,
  output logic [7:0]                lane_in_tag,
  output logic [31:0]               lane_in_ref_tag,

  output logic [NUM_LANES-1:0]      lane_waking,
  output logic [NUM_LANES-1:0]      lane_loading,
  output logic [NUM_LANES-1:0]      lane_check,

  output logic                      guard_error,
  output logic                      ref_error
);

  logic                 lane_idle;
  logic [NUM_LANES-1:0] lane_pick;
  logic [NUM_LANES-1:0] lane_ready;
  logic                 head_valid;
  logic [127:0]         head_data;
  logic                 head_take;
  logic [7:0]           block_tag;
  logic [31:0]          block_ref_tag;
  logic                 beat_valid;
  logic [127:0]         beat_data;
  logic                 beat_pi_low;
  logic                 beat_odd;
  logic                 beat_first;
  logic                 beat_last;
  logic [NUM_LANES-1:0] beat_lane;

  cwe_ingress_port u_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ingress_valid   (ingress_valid),
    .ingress_first   (ingress_first),
    .ingress_tag     (ingress_tag),
    .ingress_ref_tag (ingress_ref_tag),
    .ingress_data    (ingress_data),
    .ready           (port_ready),
    .lane_idle       (lane_idle),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_take       (head_take),
    .block_tag       (block_tag),
    .block_ref_tag   (block_ref_tag)
  );

  cwe_ingress_check #(.NUM_LANES(NUM_LANES)) u_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_take     (head_take),
    .block_ref_tag (block_ref_tag),
    .lane_idle     (lane_idle),
    .lane_pick     (lane_pick),
    .lane_ready    (lane_ready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_pi_low   (beat_pi_low),
    .beat_odd      (beat_odd),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_lane     (beat_lane),
    .check_lanes   (lane_check),
    .guard_error   (guard_error),
    .ref_error     (ref_error)
  );

  cwe_ingress_dispatch #(.NUM_LANES(NUM_LANES)) u_dispatch (
    .clk                (clk),
    .rst_n              (rst_n),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_pi_low        (beat_pi_low),
    .beat_odd           (beat_odd),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .beat_lane          (beat_lane),
    .block_tag          (block_tag),
    .block_ref_tag      (block_ref_tag),
    .lane_idle          (lane_idle),
    .lane_pick          (lane_pick),
    .lane_waking        (lane_waking),
    .lane_loading       (lane_loading),
    .lane_ready         (lane_ready),
    .lane_in_ready      (lane_in_ready),
    .lane_drain         (lane_drain),
    .lane_queue_full    (lane_queue_full),
    .lane_in_valid      (lane_in_valid),
    .lane_in_data       (lane_in_data),
    .lane_in_first      (lane_in_first),
    .lane_in_last       (lane_in_last),
    .lane_in_tag        (lane_in_tag),
    .lane_in_ref_tag    (lane_in_ref_tag)
  );

endmodule
