// Scan shift test of a stitched netlist, bank or top (SCAN_TOP)
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 10ps;

`ifdef SCAN_TOP
  localparam int Width = 20;
`else
  localparam int Width = 4;
`endif
  localparam real Period = 10.0;

  // Tester clocks, both at 100 MHz and in phase

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(Period / 2.0) begin
    core_clk = ~core_clk;
    ring_clk = ~ring_clk;
  end

  logic             scan_en = 1'b1;
  logic [Width-1:0] scan_in = '0;
  wire  [Width-1:0] scan_out;

`ifdef SCAN_TOP
  teruelo_btb dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .lookup_valid  (1'b0),
    .lookup_pc     (48'd0),
    .miss_valid    (1'b0),
    .miss_vline    (42'd0),
    .miss_pframe   (40'd0),
    .pf_ready      (1'b0),
    .fill_valid    (1'b0),
    .fill_tag      (6'd0),
    .fill_data     (512'd0),
    .fill_bitmap   (32'd0),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_data  (8'd0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  teruelo_bank dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .lookup_valid  (1'b0),
    .lookup_pc     (48'd0),
    .insert_valid  (1'b0),
    .insert_vline  (42'd0),
    .insert_bitmap (32'd0),
    .insert_data   (512'd0),
    .ring_in_valid (1'b0),
    .ring_in_data  (8'd0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // Chains, from the plusargs written by the chain trace

  int chains;
  int length [Width];
  bit invert [Width];
  int pattern_length = 96;

  // Pattern of one chain: alternating bits, a walking one, a walking zero,
  // then pseudo-random bits. The walking bits sit at a place of their own in
  // each chain, so that two crossed chains of equal length still fail.
  function automatic bit pattern_bit(int chain, int index);
    logic [31:0] hash;
    if (index < 16) return !index[0];
    if (index < 40) return index == 20 + chain % 16;
    if (index < 64) return index != 44 + chain % 16;
    hash = 32'h9e37_79b9 * (chain + 1) ^ 32'h85eb_ca6b * index;
    hash ^= hash >> 15;
    hash *= 32'h2c1b_3c6d;
    hash ^= hash >> 13;
    return hash[7];
  endfunction

  int errors = 0;
  int chain_errors [Width];
  int cycles = 0;

  initial begin
    void'($value$plusargs("pattern=%d", pattern_length));
    if (!$value$plusargs("chains=%d", chains) || chains != Width)
      $fatal(1, "scan shift: +chains must give %0d chains", Width);
    for (int chain = 0; chain < chains; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan shift: no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value))
        $fatal(1, "scan shift: no polarity for chain %0d", chain);
      invert[chain] = value != 0;
      if (length[chain] + pattern_length > cycles) cycles = length[chain] + pattern_length;
    end
    $display("scan shift: %0d chains, %0d cycles at %0.1f ns", chains, cycles, Period);

    // Each pass starts with the clocks low and edge c ahead. A bit driven
    // before edge c leaves the chain before edge c + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < chains; chain++) begin
        automatic int index = cycle - length[chain];
        if (index >= 0 && index < pattern_length) begin
          automatic logic expected = pattern_bit(chain, index) ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            errors++;
            chain_errors[chain]++;
            if (chain_errors[chain] <= 5)
              $error("scan shift: chain %0d bit %0d left at edge %0d as %b, expected %b",
                     chain, index, cycle, scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      @(posedge core_clk);
      @(negedge core_clk);
    end

    for (int chain = 0; chain < chains; chain++)
      $display("scan shift: chain %0d length %0d inverted %0d errors %0d",
               chain, length[chain], invert[chain], chain_errors[chain]);
    if (errors == 0) $display("SCAN SHIFT PASS");
    else $fatal(1, "SCAN SHIFT FAIL: %0d bits wrong", errors);
    $finish;
  end

endmodule
