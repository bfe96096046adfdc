// Egress output queue and port registers.
// A beat moves on every edge at which egress_valid and egress_ready are high, so the pin
// egress_ready must open the port registers in the same cycle. It drives only their clock
// gate enable, the valid flop and the queue read, and a plain flop for the block count.
module cwe_egress_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic [7:0]   write_tag,
  input  logic         write_last,
  input  logic [15:0]  write_status,

  output logic [2:0]   occupancy,

  output logic         port_valid,
  input  logic         egress_ready,
  output logic [127:0] egress_data,
  output logic [7:0]   egress_tag,
  output logic         egress_last,
  output logic [15:0]  egress_status,

  output logic         block_sent
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 128 + 8 + 1 + 16;
  localparam int SLICES = 8;
  localparam int SLICE_WIDTH = (WIDTH + SLICES - 1) / SLICES;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] head;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer [SLICES];
  logic [1:0]       select_pointer [SLICES];
  logic [2:0]       count;
  logic             queue_busy;
  logic             port_load;
  logic             read;
  logic             port_clk;
  logic             ready_seen;
  logic             last_shown;

  // Queue
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    cwe_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && write_pointer == 2'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {write_status, write_last, write_tag, write_data};
    end

    assign entry[index] = value;
  end

  assign queue_busy = count != 3'd0;
  assign port_load  = !port_valid | egress_ready;
  assign read       = port_load & queue_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      count         <= 3'd0;
      port_valid    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, write_valid};
      count         <= count + {2'd0, write_valid} - {2'd0, read};
      port_valid    <= !port_load | queue_busy;
    end
  end

  // Read pointer, one copy for each slice of the port bits
  // A single copy selected all 153 bits along 300 um of the north strip, and its buffer chain
  // was the longest path of the top. Each copy counts on its own, so synthesis keeps them apart.
  // The copies count the read one cycle late, from read_late, and each slice adds read_late to
  // its copy where it selects: the sum equals the pointer counted on the read itself. The pin
  // egress_ready then reaches the one flop read_late beside it, not eight copies along the
  // strip, which missed setup by 108 ps at SS on the routed top.
  logic read_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_late <= 1'b0;
    end else begin
      read_late <= read;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_read_pointer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer[slice] <= 2'd0;
      end else begin
        read_pointer[slice] <= read_pointer[slice] + {1'b0, read_late};
      end
    end

    assign select_pointer[slice] = read_pointer[slice] + {1'b0, read_late};

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (read_pointer[slice] == read_pointer[0]);
      end
    end
  end

  always_comb begin
    for (int position = 0; position < WIDTH; position++) begin
      head[position] = entry[select_pointer[position / SLICE_WIDTH]][position];
    end
  end

  assign occupancy = count + {2'd0, port_valid};

  // Port registers
  cwe_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_load),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  // Sideband is cleared when nothing is shown. In a core reset these registers keep their
  // values up to the second edge after core_rst_n falls, where port_valid is already low, and
  // are zero from the third.
  always_ff @(posedge port_clk) begin
    egress_data <= head[127:0];
    {egress_status, egress_last, egress_tag} <= head[WIDTH-1:128] & {25{queue_busy}};
  end

  // Block count from the registered pin
  always_ff @(posedge clk) begin
    ready_seen <= egress_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_shown <= 1'b0;
    end else begin
      last_shown <= port_valid & egress_last;
    end
  end

  assign block_sent = ready_seen & last_shown;

endmodule
