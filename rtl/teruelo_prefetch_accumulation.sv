// Accumulation table of the footprint training. Each lookup line sets its bit
// in the footprint of its 2 KB region, held in one of eight fully associative
// entries, and a region that is not present takes the next entry in
// round-robin order. The valid entry that it replaces leaves on the evict
// outputs in the same cycle, on its way to the footprint table.
module teruelo_prefetch_accumulation (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        training_enable,
  input  logic        lookup_line_valid,
  input  logic [41:0] lookup_line,
  output logic        evict_valid,
  output logic [36:0] evict_region,
  output logic [31:0] evict_footprint
);

  localparam int ENTRIES = 8;

  logic [36:0]        region;
  logic [31:0]        line_bit;
  logic               mark;
  logic [ENTRIES-1:0] entry_valid;
  logic [36:0]        entry_region [ENTRIES];
  logic [31:0]        entry_footprint [ENTRIES];
  logic [ENTRIES-1:0] match;
  logic               allocate;
  logic [2:0]         next_entry;

  assign region = lookup_line[41:5];
  assign line_bit = 32'(1) << lookup_line[4:0];
  assign mark = lookup_line_valid && training_enable;

  // region match
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = entry_valid[e] && entry_region[e] == region;
    end
  end

  assign allocate = mark && match == '0;

  // replaced entry
  assign evict_valid = allocate && entry_valid[next_entry];
  assign evict_region = entry_region[next_entry];
  assign evict_footprint = entry_footprint[next_entry];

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
    logic        load_footprint;
    logic        region_clk;
    logic        footprint_clk;
    logic [36:0] region_q;
    logic [31:0] footprint_q;

    assign load_region = allocate && next_entry == 3'(e);
    assign load_footprint = load_region || (mark && match[e]);

    teruelo_clock_gate u_region_gate (
      .clk         (core_clk),
      .enable      (load_region),
      .test_enable (scan_en),
      .gated_clk   (region_clk)
    );

    teruelo_clock_gate u_footprint_gate (
      .clk         (core_clk),
      .enable      (load_footprint),
      .test_enable (scan_en),
      .gated_clk   (footprint_clk)
    );

    always_ff @(posedge region_clk) begin
      region_q <= region;
    end

    always_ff @(posedge footprint_clk) begin
      footprint_q <= (match[e] ? footprint_q : 32'd0) | line_bit;
    end

    assign entry_region[e] = region_q;
    assign entry_footprint[e] = footprint_q;
  end

endmodule
