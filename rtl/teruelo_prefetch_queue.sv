// First-in first-out queue with one clock-gated register group per entry.
module teruelo_prefetch_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             full,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER = $clog2(DEPTH);

  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;
  logic               write;
  logic [WIDTH-1:0]   entry [DEPTH];

  assign full = count == (POINTER+1)'(DEPTH);
  assign not_empty = count != '0;
  assign write = push && !full;

  // pointers and fill level
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER+1)'(write) - (POINTER+1)'(pop);
    end
  end

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    teruelo_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write && write_pointer == POINTER'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[e] = data;
  end

  assign head = entry[read_pointer];

endmodule
