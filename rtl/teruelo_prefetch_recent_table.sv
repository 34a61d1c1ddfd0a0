// Recently prefetched table: eight regions with the footprint already
// requested for each, replaced in round-robin order. The current miss is
// compared against every entry, a hit can add the missed line to its entry,
// and a region that missed is allocated with the footprint read for it.
module teruelo_prefetch_recent_table (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [36:0] region,
  input  logic [4:0]  line_index,
  output logic        hit,
  output logic        line_issued,
  input  logic        set_line,
  input  logic        allocate,
  input  logic [31:0] allocate_footprint
);

  localparam int ENTRIES = 8;

  logic [31:0]        line_bit;
  logic [ENTRIES-1:0] entry_valid;
  logic [36:0]        entry_region [ENTRIES];
  logic [31:0]        entry_footprint [ENTRIES];
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] issued;
  logic [2:0]         next_entry;

  assign line_bit = 32'(1) << line_index;

  // region match
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = entry_valid[e] && entry_region[e] == region;
      issued[e] = match[e] && entry_footprint[e][line_index];
    end
  end

  assign hit = match != '0;
  assign line_issued = issued != '0;

  // valid bits and round-robin pointer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_valid <= '0;
      next_entry <= '0;
    end else if (allocate) begin
      entry_valid[next_entry] <= 1'b1;
      next_entry <= next_entry + 3'd1;
    end
  end

  // entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        load_region;
    logic        region_clk;
    logic        footprint_clk;
    logic [36:0] region_q;
    logic [31:0] footprint_q;

    assign load_region = allocate && next_entry == 3'(e);

    teruelo_clock_gate u_region_gate (
      .clk         (core_clk),
      .enable      (load_region),
      .test_enable (scan_en),
      .gated_clk   (region_clk)
    );

    teruelo_clock_gate u_footprint_gate (
      .clk         (core_clk),
      .enable      (load_region || (set_line && match[e])),
      .test_enable (scan_en),
      .gated_clk   (footprint_clk)
    );

    always_ff @(posedge region_clk) begin
      region_q <= region;
    end

    always_ff @(posedge footprint_clk) begin
      footprint_q <= load_region ? allocate_footprint : footprint_q | line_bit;
    end

    assign entry_region[e] = region_q;
    assign entry_footprint[e] = footprint_q;
  end

endmodule
