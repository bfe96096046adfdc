// Egress lane arbiter: draining lanes and lanes still scanning take turns. When both classes
// have a beat, the class that was not granted last goes first, so a lane still scanning is
// not held for a whole drain, and a drain takes at most twice its beats. A class with no
// beat leaves every turn to the other. Each class takes turns round robin, after the lane
// it served last.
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

  logic [NUM_LANES-1:0] after_drain;
  logic [NUM_LANES-1:0] after_other;
  logic [NUM_LANES-1:0] drain_request;
  logic [NUM_LANES-1:0] other_request;
  logic [NUM_LANES-1:0] drain_grant;
  logic [NUM_LANES-1:0] other_grant;
  logic                 drain_first;
  logic                 drain_last;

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
  assign drain_first   = (|drain_request) && !(drain_last && (|other_request));
  assign grant         = !room ? '0 : (drain_first ? drain_grant : other_grant);

  // The class granted last, and each class's last lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_drain <= '1;
      after_other <= '1;
      drain_last  <= 1'b0;
    end else if (|grant) begin
      drain_last <= drain_first;
      if (drain_first) begin
        after_drain <= above(grant);
      end else begin
        after_other <= above(grant);
      end
    end
  end

endmodule
