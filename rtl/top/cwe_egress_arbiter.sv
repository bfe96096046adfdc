// Egress lane arbiter: draining lanes first. While lanes drain, the other lanes with a beat
// get one turn after every eleven beats of draining lanes, so that a lane still scanning
// is not held for a whole drain, while a drain loses at most one beat in twelve. Each class
// takes turns round robin, after the lane it served last.
module cwe_egress_arbiter #(
  parameter int NUM_LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_LANES-1:0] request,
  input  logic [NUM_LANES-1:0] drain,
  input  logic                 room,
  output logic [NUM_LANES-1:0] grant
);

  localparam logic [3:0] DRAIN_RUN = 4'd11;

  logic [NUM_LANES-1:0] after_drain;
  logic [NUM_LANES-1:0] after_other;
  logic [NUM_LANES-1:0] drain_request;
  logic [NUM_LANES-1:0] other_request;
  logic [NUM_LANES-1:0] drain_grant;
  logic [NUM_LANES-1:0] other_grant;
  logic                 drain_first;
  logic [3:0]           drain_run;

  function automatic logic [NUM_LANES-1:0] above(logic [NUM_LANES-1:0] vector);
    logic [NUM_LANES-1:0] result;
    result[0] = 1'b0;
    for (int lane = 1; lane < NUM_LANES; lane++) begin
      result[lane] = result[lane-1] | vector[lane-1];
    end
    return result;
  endfunction

  function automatic logic [NUM_LANES-1:0] next_turn(logic [NUM_LANES-1:0] vector,
                                                     logic [NUM_LANES-1:0] mask);
    logic [NUM_LANES-1:0] masked;
    masked = vector & mask;
    return (|masked) ? (masked & ~above(masked)) : (vector & ~above(vector));
  endfunction

  // Both classes in parallel, then the class select
  assign drain_request = request & drain;
  assign other_request = request & ~drain;
  assign drain_grant   = next_turn(drain_request, after_drain);
  assign other_grant   = next_turn(other_request, after_other);
  assign drain_first   = (|drain_request) && !(drain_run == DRAIN_RUN && (|other_request));
  assign grant         = !room ? '0 : (drain_first ? drain_grant : other_grant);

  // Beats granted to draining lanes since the other class was last served, held at eleven
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_drain <= '1;
      after_other <= '1;
      drain_run   <= 4'd0;
    end else if (|grant) begin
      if (drain_first) begin
        after_drain <= above(grant);
        if (drain_run != DRAIN_RUN) begin
          drain_run <= drain_run + 4'd1;
        end
      end else begin
        after_other <= above(grant);
        drain_run   <= 4'd0;
      end
    end
  end

endmodule
