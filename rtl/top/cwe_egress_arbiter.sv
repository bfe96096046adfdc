// Egress lane arbiter. A beat goes to the first class that has one:
//   due      a lane that is not loading and holds a credit. Each such lane earns a credit every
//            CREDIT_PERIOD cycles, up to CREDIT_LIMIT, and spends one for each beat it takes as
//            due, so a lane still scanning keeps a steady share through any drain and the tail
//            of a block is never held for long. While the loading drain has a beat, due beats
//            take at most every other cycle.
//   loading  the drain of the lane that the ingress is loading. That load runs behind the
//            drain's literal reads, so this drain sets the pace of the ingress port.
//   scanning lanes outside the drain class
//   waiting  the other drains
// At most one lane loads. The other classes take turns round robin, after the lane served last.
module cwe_egress_arbiter #(
  parameter int NUM_LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_LANES-1:0] request,
  input  logic [NUM_LANES-1:0] drain,
  input  logic [NUM_LANES-1:0] loading,
  input  logic                 room,
  output logic [NUM_LANES-1:0] grant
);

  localparam int CREDIT_PERIOD = 4;
  localparam int CREDIT_LIMIT = 4;

  logic [NUM_LANES-1:0] after_due;
  logic [NUM_LANES-1:0] after_scan;
  logic [NUM_LANES-1:0] after_wait;
  logic [NUM_LANES-1:0] credited;
  logic [NUM_LANES-1:0] due_request;
  logic [NUM_LANES-1:0] load_request;
  logic [NUM_LANES-1:0] scan_request;
  logic [NUM_LANES-1:0] wait_request;
  logic [NUM_LANES-1:0] due_grant;
  logic [NUM_LANES-1:0] load_grant;
  logic [NUM_LANES-1:0] scan_grant;
  logic [NUM_LANES-1:0] wait_grant;
  logic [2:0]           credit [NUM_LANES];
  logic [2:0]           tick_count;
  logic                 tick;
  logic                 due_last;
  logic                 pick_due;
  logic                 pick_load;
  logic                 pick_scan;
  logic                 load_passed;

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

  // The classes in parallel, then the class select
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      credited[lane] = credit[lane] != 3'd0;
    end
  end

  assign due_request  = request & ~loading & credited;
  assign load_request = request & drain & loading;
  assign scan_request = request & ~drain;
  assign wait_request = request & drain & ~loading;
  assign due_grant    = next_turn(due_request, after_due);
  assign load_grant   = load_request & ~above(load_request);
  assign scan_grant   = next_turn(scan_request, after_scan);
  assign wait_grant   = next_turn(wait_request, after_wait);
  assign pick_due     = (|due_request) && !((|load_request) && due_last);
  assign pick_load    = !pick_due && (|load_request);
  assign pick_scan    = !pick_due && !pick_load && (|scan_request);
  assign grant        = !room ? '0 : pick_due ? due_grant : pick_load ? load_grant :
                        pick_scan ? scan_grant : wait_grant;

  // Credits. A loading lane takes no due beats and starts its next block with a full count.
  assign tick = tick_count == 3'(CREDIT_PERIOD - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        credit[lane] <= 3'(CREDIT_LIMIT);
      end
    end else begin
      tick_count <= tick ? 3'd0 : tick_count + 3'd1;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (loading[lane]) begin
          credit[lane] <= 3'(CREDIT_LIMIT);
        end else begin
          credit[lane] <= credit[lane] + 3'(tick && credit[lane] != 3'(CREDIT_LIMIT))
                          - 3'(grant[lane] && pick_due);
        end
      end
    end
  end

  // The class of the last grant, and each class's last lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_due  <= '1;
      after_scan <= '1;
      after_wait <= '1;
      due_last   <= 1'b0;
    end else if (|grant) begin
      due_last <= pick_due;
      if (pick_due) begin
        after_due <= above(grant);
      end else if (pick_scan) begin
        after_scan <= above(grant);
      end else if (!pick_load) begin
        after_wait <= above(grant);
      end
    end
  end

  // The loading drain takes at least every other beat while it has one
  always_ff @(posedge clk) begin
    load_passed <= rst_n && room && (|load_request) && !pick_load;
  end

  always_ff @(posedge clk) begin
    if (rst_n && load_passed && room && (|load_request)) begin
      assert (pick_load);
    end
  end

endmodule
