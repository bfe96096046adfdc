// History copies, read arbiter and bank muxes
//
// Each history copy is four single-port macros, word w in macro w[1:0] at row w[8:2]. In
// every cycle the arbiter gives each macro to one reader, in the order candidate window,
// extension, current-data refill and literal fetch. A load beat writes two macros of each
// copy, and the literal fetch of a draining block goes on through the other two.
// Candidate windows and extension words are registered after the bank mux. Refill and
// literal words go straight into their buffers, since buffer slot w[2:0] is fed by macro
// w[1:0] of either copy.
module cwe_lane_history (
  input  logic              clk,
  input  logic              reset,

  input  logic              load_write,
  input  logic [6:0]        load_row,
  input  logic              load_upper,
  input  logic [127:0]      load_data,

  input  logic [1:0]        window_read,
  input  logic [1:0][8:0]   window_word,
  output logic [1:0][127:0] window_data,

  input  logic [1:0]        extend_read,
  input  logic [1:0][8:0]   extend_word,
  output logic [1:0][63:0]  extend_data,

  input  logic [3:0]        refill_first_valid,
  input  logic [3:0][8:0]   refill_first_word,
  input  logic [3:0]        refill_second_valid,
  input  logic [3:0][8:0]   refill_second_word,
  output logic [3:0]        refill_first_taken,
  output logic [3:0]        refill_second_taken,
  output logic [7:0]        refill_write,
  output logic [7:0][63:0]  refill_data,

  input  logic [3:0]        literal_first_valid,
  input  logic [3:0][8:0]   literal_first_word,
  input  logic [3:0]        literal_second_valid,
  input  logic [3:0][8:0]   literal_second_word,
  output logic [3:0]        literal_first_taken,
  output logic [3:0]        literal_second_taken,
  output logic [7:0]        literal_write,
  output logic [7:0][63:0]  literal_data
);

  logic [3:0]        macro_enable [2];
  logic [3:0]        macro_write [2];
  logic [6:0]        macro_address [2][4];
  logic [63:0]       macro_write_data [2][4];
  logic [63:0]       macro_read_data [2][4];

  logic [8:0]        window_next_word [2];
  logic [3:0]        window_use [2];
  logic [3:0]        extend_use [2];
  logic [3:0]        free [2];
  logic [3:0]        free_after_refill [2];

  logic [3:0]        refill_copy0;
  logic [3:0]        refill_copy1;
  logic [3:0]        literal_copy0;
  logic [3:0]        literal_copy1;

  logic [1:0]        window_macro_q [2];
  logic [1:0]        extend_macro_q [2];
  logic [3:0]        refill_copy0_q;
  logic [3:0]        refill_copy1_q;
  logic [3:0]        refill_upper0_q;
  logic [3:0]        refill_upper1_q;
  logic [3:0]        literal_copy0_q;
  logic [3:0]        literal_copy1_q;
  logic [3:0]        literal_upper0_q;
  logic [3:0]        literal_upper1_q;

  // Refill, then literals, on the macros left free
  for (genvar m = 0; m < 4; m++) begin : g_residue
    logic [8:2] refill_word1;
    logic [8:2] literal_word1;

    assign refill_copy0[m] = refill_first_valid[m] && free[0][m];
    assign refill_copy1[m] = free[1][m] && (refill_copy0[m] ? refill_second_valid[m] : refill_first_valid[m]);
    assign refill_word1 = refill_copy0[m] ? refill_second_word[m][8:2] : refill_first_word[m][8:2];
    assign refill_first_taken[m] = refill_copy0[m] || refill_copy1[m];
    assign refill_second_taken[m] = refill_copy0[m] && refill_copy1[m];
    assign free_after_refill[0][m] = free[0][m] && !refill_copy0[m];
    assign free_after_refill[1][m] = free[1][m] && !refill_copy1[m];

    assign literal_copy0[m] = literal_first_valid[m] && free_after_refill[0][m];
    assign literal_copy1[m] = free_after_refill[1][m] &&
                              (literal_copy0[m] ? literal_second_valid[m] : literal_first_valid[m]);
    assign literal_word1 = literal_copy0[m] ? literal_second_word[m][8:2] : literal_first_word[m][8:2];
    assign literal_first_taken[m] = literal_copy0[m] || literal_copy1[m];
    assign literal_second_taken[m] = literal_copy0[m] && literal_copy1[m];

    // Macro pins, highest priority first
    always_comb begin
      if (macro_write[0][m]) begin
        macro_address[0][m] = load_row;
      end else begin
        if (window_use[0][m]) begin
          macro_address[0][m] = (window_word[0][1:0] == 2'(m)) ? window_word[0][8:2]
                                                                : window_next_word[0][8:2];
        end else if (extend_use[0][m]) begin
          macro_address[0][m] = extend_word[0][8:2];
        end else if (refill_copy0[m]) begin
          macro_address[0][m] = refill_first_word[m][8:2];
        end else begin
          macro_address[0][m] = literal_first_word[m][8:2];
        end
      end
      if (macro_write[1][m]) begin
        macro_address[1][m] = load_row;
      end else begin
        if (window_use[1][m]) begin
          macro_address[1][m] = (window_word[1][1:0] == 2'(m)) ? window_word[1][8:2]
                                                                : window_next_word[1][8:2];
        end else if (extend_use[1][m]) begin
          macro_address[1][m] = extend_word[1][8:2];
        end else if (refill_copy1[m]) begin
          macro_address[1][m] = refill_word1[8:2];
        end else begin
          macro_address[1][m] = literal_word1[8:2];
        end
      end
    end

    assign macro_enable[0][m] = macro_write[0][m] || window_use[0][m] || extend_use[0][m] ||
                                refill_copy0[m] || literal_copy0[m];
    assign macro_enable[1][m] = macro_write[1][m] || window_use[1][m] || extend_use[1][m] ||
                                refill_copy1[m] || literal_copy1[m];

    // Routing of the words in flight
    always_ff @(posedge clk) begin
      refill_upper0_q[m] <= refill_first_word[m][2];
      refill_upper1_q[m] <= refill_word1[2];
      literal_upper0_q[m] <= literal_first_word[m][2];
      literal_upper1_q[m] <= literal_word1[2];
    end
  end

  // Assertions start once the reset register has been high at a clock edge: before that the
  // flops hold whatever they powered up with. The flag feeds nothing but the assertions.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) checks_on <= 1'b1;
  end

  // Candidate windows and extension come first
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    assign window_next_word[copy] = window_word[copy] + 9'd1;

    for (genvar m = 0; m < 4; m++) begin : g_macro
      assign window_use[copy][m] = window_read[copy] &&
                                   (window_word[copy][1:0] == 2'(m) || window_next_word[copy][1:0] == 2'(m));
      assign extend_use[copy][m] = extend_read[copy] && extend_word[copy][1:0] == 2'(m);
      assign free[copy][m] = !window_use[copy][m] && !extend_use[copy][m] && !macro_write[copy][m];
      assign macro_write[copy][m] = load_write && load_upper == m[1];
      assign macro_write_data[copy][m] = m[0] ? load_data[127:64] : load_data[63:0];

      cwe_sram_128x64 u_bank (
        .clk        (clk),
        .enable     (macro_enable[copy][m]),
        .write      (macro_write[copy][m]),
        .address    (macro_address[copy][m]),
        .write_data (macro_write_data[copy][m]),
        .read_data  (macro_read_data[copy][m])
      );
    end

    // Bank mux, registered for S5 and the extension
    always_ff @(posedge clk) begin
      window_macro_q[copy] <= window_word[copy][1:0];
      extend_macro_q[copy] <= extend_word[copy][1:0];
      window_data[copy][63:0] <= macro_read_data[copy][window_macro_q[copy]];
      window_data[copy][127:64] <= macro_read_data[copy][window_macro_q[copy] + 2'd1];
      extend_data[copy] <= macro_read_data[copy][extend_macro_q[copy]];
    end

    // One reader a macro
    always_ff @(posedge clk) begin
      if (checks_on && !reset) begin
        assert (!(window_read[copy] && extend_read[copy] &&
                  (extend_word[copy][1:0] == window_word[copy][1:0] ||
                   extend_word[copy][1:0] == window_next_word[copy][1:0])));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_copy0_q <= '0;
      refill_copy1_q <= '0;
      literal_copy0_q <= '0;
      literal_copy1_q <= '0;
    end else begin
      refill_copy0_q <= refill_copy0;
      refill_copy1_q <= refill_copy1;
      literal_copy0_q <= literal_copy0;
      literal_copy1_q <= literal_copy1;
    end
  end

  // Buffer slot s takes macro s[1:0] of the copy that read it
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic refill_from_copy0;
    logic literal_from_copy0;

    assign refill_from_copy0 = refill_copy0_q[s % 4] && refill_upper0_q[s % 4] == s[2];
    assign refill_write[s] = refill_from_copy0 || (refill_copy1_q[s % 4] && refill_upper1_q[s % 4] == s[2]);
    assign refill_data[s] = refill_from_copy0 ? macro_read_data[0][s % 4] : macro_read_data[1][s % 4];
    assign literal_from_copy0 = literal_copy0_q[s % 4] && literal_upper0_q[s % 4] == s[2];
    assign literal_write[s] = literal_from_copy0 ||
                              (literal_copy1_q[s % 4] && literal_upper1_q[s % 4] == s[2]);
    assign literal_data[s] = literal_from_copy0 ? macro_read_data[0][s % 4] : macro_read_data[1][s % 4];
  end

  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (!(load_write && (|window_read || |extend_read)));
    end
  end

endmodule
