// Egress: lane output buffers, arbitration, sector format and port
module cwe_egress #(
  parameter int NUM_LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [NUM_LANES-1:0]      lane_out_valid,
  output logic [NUM_LANES-1:0]      lane_out_ready,
  input  logic [128*NUM_LANES-1:0]  lane_out_data,
  input  logic [5*NUM_LANES-1:0]    lane_out_bytes,
  input  logic [NUM_LANES-1:0]      lane_out_last,
  input  logic [13*NUM_LANES-1:0]   lane_out_length,
  input  logic [NUM_LANES-1:0]      lane_out_drain,
  input  logic [NUM_LANES-1:0]      lane_waking,
  input  logic [NUM_LANES-1:0]      lane_loading,

  input  logic [8*NUM_LANES-1:0]    lane_block_tag,
  input  logic [32*NUM_LANES-1:0]   lane_block_ref_tag,
  input  logic [NUM_LANES-1:0]      lane_guard_flags,
  input  logic [NUM_LANES-1:0]      lane_ref_flags,

  output logic                      port_valid,
  input  logic                      egress_ready,
  output logic [127:0]              egress_data,
  output logic [7:0]                egress_tag,
  output logic                      egress_last,
  output logic [15:0]               egress_status,

  output logic                      block_sent,
  output logic [NUM_LANES-1:0]      lane_block_done
);

  logic [NUM_LANES-1:0] request;
  logic [NUM_LANES-1:0] eligible;
  logic [NUM_LANES-1:0] drain;
  logic [NUM_LANES-1:0] grant;
  logic [NUM_LANES-1:0] pi_low;
  logic [NUM_LANES-1:0] pi_high;
  logic [NUM_LANES-1:0] odd;
  logic [NUM_LANES-1:0] final_beat;
  logic [127:0]         beat_data [NUM_LANES];
  logic [63:0]          held [NUM_LANES];
  logic [3:0]           sector [NUM_LANES];
  logic [12:0]          length [NUM_LANES];
  logic                 room;
  logic [2:0]           occupancy;
  logic                 stage1_valid;

  logic [127:0]         select_data;
  logic [63:0]          select_held;
  logic [3:0]           select_sector;
  logic [7:0]           select_tag;
  logic [31:0]          select_ref_tag;
  logic [12:0]          select_length;

  logic                 format_valid;
  logic [127:0]         format_data;
  logic [7:0]           format_tag;
  logic                 format_last;
  logic [15:0]          format_status;

  // Lane state
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    cwe_egress_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .out_valid    (lane_out_valid[lane]),
      .out_ready    (lane_out_ready[lane]),
      .out_data     (lane_out_data[128*lane +: 128]),
      .out_bytes    (lane_out_bytes[5*lane +: 5]),
      .out_last     (lane_out_last[lane]),
      .out_length   (lane_out_length[13*lane +: 13]),
      .out_drain    (lane_out_drain[lane]),
      .waking       (lane_waking[lane]),
      .grant        (grant[lane]),
      .request      (request[lane]),
      .drain        (drain[lane]),
      .beat_data    (beat_data[lane]),
      .held         (held[lane]),
      .beat_pi_low  (pi_low[lane]),
      .beat_pi_high (pi_high[lane]),
      .beat_odd     (odd[lane]),
      .beat_final   (final_beat[lane]),
      .sector       (sector[lane]),
      .length       (length[lane])
    );
  end

  // Arbitration, held back while the queue could overflow
  assign room = ({1'b0, occupancy} + {3'd0, stage1_valid} + {3'd0, format_valid}) <= 4'd4;

  // A lane's descriptor is popped in the cycle after the grant of its block's final beat, so
  // that lane is not granted in that cycle: its next beat would read the old descriptor
  assign eligible = request & ~lane_block_done;

  cwe_egress_arbiter #(.NUM_LANES(NUM_LANES)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .drain   (drain),
    .loading (lane_loading),
    .room    (room),
    .grant   (grant)
  );

  // Selected lane
  always_comb begin
    select_data    = '0;
    select_held    = '0;
    select_sector  = '0;
    select_tag     = '0;
    select_ref_tag = '0;
    select_length  = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      select_data    = select_data    | (beat_data[lane] & {128{grant[lane]}});
      select_held    = select_held    | (held[lane] & {64{grant[lane]}});
      select_sector  = select_sector  | (sector[lane] & {4{grant[lane]}});
      select_tag     = select_tag     | (lane_block_tag[8*lane +: 8] & {8{grant[lane]}});
      select_ref_tag = select_ref_tag | (lane_block_ref_tag[32*lane +: 32] & {32{grant[lane]}});
      select_length  = select_length  | (length[lane] & {13{grant[lane]}});
    end
  end

  cwe_egress_format #(.NUM_LANES(NUM_LANES)) u_format (
    .clk               (clk),
    .rst_n             (rst_n),
    .select_valid      (|grant),
    .select_lane       (grant),
    .select_data       (select_data),
    .select_held       (select_held),
    .select_pi_low     (|(pi_low & grant)),
    .select_pi_high    (|(pi_high & grant)),
    .select_odd        (|(odd & grant)),
    .select_final      (|(final_beat & grant)),
    .select_sector     (select_sector),
    .select_tag        (select_tag),
    .select_ref_tag    (select_ref_tag),
    .select_guard_flag (|(lane_guard_flags & grant)),
    .select_ref_flag   (|(lane_ref_flags & grant)),
    .select_length     (select_length),
    .stage1_valid      (stage1_valid),
    .block_done        (lane_block_done),
    .beat_valid        (format_valid),
    .beat_data         (format_data),
    .beat_tag          (format_tag),
    .beat_last         (format_last),
    .beat_status       (format_status)
  );

  cwe_egress_port u_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_valid   (format_valid),
    .write_data    (format_data),
    .write_tag     (format_tag),
    .write_last    (format_last),
    .write_status  (format_status),
    .occupancy     (occupancy),
    .port_valid    (port_valid),
    .egress_ready  (egress_ready),
    .egress_data   (egress_data),
    .egress_tag    (egress_tag),
    .egress_last   (egress_last),
    .egress_status (egress_status),
    .block_sent    (block_sent)
  );

endmodule
