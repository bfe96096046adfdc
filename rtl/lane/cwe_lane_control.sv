// Lane phases, reset register and bucket table clear
//
// After reset the lane clears both bucket tables and goes idle. A block then loads, scans
// and drains, and the tables are cleared again from the start of the drain. The next block
// may load under the drain, below the emitter's literal read point, since no history word
// below it is read again. Once the last output beat has left, the lane goes idle, or on
// with that load, or to the next scan through one cycle of LOAD, in which the emitter and
// the front return to their reset state. A clear still running goes on under the next load,
// which only writes the history and takes longer than the clear.
module cwe_lane_control (
  input  logic       clk,
  input  logic       core_rst_n,
  output logic       reset,

  input  logic       last_taken,
  input  logic       beat,
  input  logic       beat_first,
  input  logic       beat_last,
  input  logic [7:0] beat_count,
  output logic       accepting,

  input  logic       scan_done,
  input  logic       emit_done,
  input  logic       output_empty,
  input  logic [9:0] read_mark,

  output logic       scan_active,
  output logic       scan_start,
  output logic       block_active,
  output logic       clear_write,
  output logic [6:0] clear_row,
  output logic       in_ready,
  output logic       out_drain
);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    LOAD,
    SCAN,
    DRAIN
  } phase_t;

  // A sender that samples in_ready L edges before a beat arrives (three at the top) lets in
  // beats up to L+2 past the one being written now: the one arriving at this edge and L+1
  // more. Nine beats of margin cover L = 6.
  localparam logic [8:0] LOAD_MARGIN = 9'd9;

  logic   reset_n_q;
  phase_t phase;
  phase_t phase_next;
  logic   clear_done;
  logic   load_open;
  logic   load_open_next;
  logic   load_full;
  logic   load_full_next;
  logic   load_end;
  logic   below_mark;
  logic   block_first;

  // Reset pin register
  always_ff @(posedge clk) begin
    reset_n_q <= core_rst_n;
  end

  assign reset = !reset_n_q;

  // A block can start while the lane is idle, or while it drains with no block loading yet
  assign block_first = beat && beat_first &&
                       (phase == IDLE || (phase == DRAIN && !load_open && !load_full));
  assign accepting = block_first || (load_open && (phase == LOAD || phase == DRAIN));
  assign load_end = beat && beat_last && accepting;
  assign scan_active = phase == SCAN;
  assign scan_start = phase != SCAN && phase_next == SCAN;
  assign block_active = phase == SCAN || phase == DRAIN;
  assign clear_write = phase == CLEAR || (phase != SCAN && !clear_done);

  // Beats still to come, and a block loaded while the previous one drains
  assign load_open_next = (load_open || block_first) && !load_end;
  assign load_full_next = (load_full || (phase == DRAIN && load_end)) && phase != LOAD;

  // The load stays at least LOAD_MARGIN beats below the emitter's read point (two words a beat)
  assign below_mark = {1'b0, beat_count} + LOAD_MARGIN <= read_mark[9:1];

  always_comb begin
    phase_next = phase;
    case (phase)
      CLEAR: begin
        if (clear_row == 7'd127) begin
          phase_next = IDLE;
        end
      end
      IDLE: begin
        if (block_first) begin
          phase_next = LOAD;
        end
      end
      LOAD: begin
        if (load_full || load_end) begin
          phase_next = SCAN;
        end
      end
      SCAN: begin
        if (scan_done) begin
          phase_next = DRAIN;
        end
      end
      DRAIN: begin
        if (emit_done && output_empty && (load_open_next || load_full_next)) begin
          phase_next = LOAD;
        end else if (emit_done && output_empty) begin
          phase_next = IDLE;
        end
      end
      default: begin
        phase_next = CLEAR;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= CLEAR;
      clear_row <= '0;
      clear_done <= 1'b0;
      load_open <= 1'b0;
      load_full <= 1'b0;
      in_ready <= 1'b0;
      out_drain <= 1'b0;
    end else begin
      phase <= phase_next;
      load_open <= load_open_next;
      load_full <= load_full_next;
      if (clear_write) begin
        clear_row <= clear_row + 7'd1;
        if (clear_row == 7'd127) begin
          clear_done <= 1'b1;
        end
      end
      if (phase == SCAN) begin
        clear_done <= 1'b0;
      end
      in_ready <= !last_taken && !load_full_next &&
                  (phase_next == IDLE || phase_next == LOAD || (phase_next == DRAIN && below_mark));
      out_drain <= phase_next == DRAIN;
    end
  end

  // Assertions start once the reset register has been high at a clock edge: before that the
  // flops hold whatever they powered up with. The flag feeds nothing but the assertions.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) checks_on <= 1'b1;
  end

  // The top starts a block only where the lane can take it, and sends the rest of a block
  // only while it loads
  always_ff @(posedge clk) begin
    if (checks_on && !reset && beat) begin
      assert (beat_first ? block_first : accepting);
    end
  end

  // The scan must find both tables empty
  always_ff @(posedge clk) begin
    if (checks_on && !reset && scan_start) begin
      assert (clear_done);
    end
  end

  // A load under a drain writes only words that the emitter has read for the last time:
  // beat j writes words 2j and 2j+1
  always_ff @(posedge clk) begin
    if (checks_on && !reset && phase == DRAIN && beat && accepting) begin
      assert ({1'b0, (beat_first ? 8'd0 : beat_count), 1'b1} < read_mark);
    end
  end

endmodule
