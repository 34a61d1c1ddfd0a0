// Reset synchronizers and distribution. Each asynchronous reset pin is
// synchronized on its own clock and then registered once per destination,
// so the top and the four banks leave reset on the same edge. Every bank
// registers its reset inputs once more, which is why the top's own logic
// takes its reset one stage later than the banks' inputs.
module teruelo_top_reset (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       core_rst_n,
  input  logic       ring_rst_n,
  output logic       top_core_rst_n,
  output logic       top_ring_rst_n,
  output logic [3:0] bank_core_rst_n,
  output logic [3:0] bank_ring_rst_n
);

  logic core_synced;
  logic ring_synced;
  logic core_stage;
  logic ring_stage;

  // synchronizers
  teruelo_sync u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_synced)
  );

  teruelo_sync u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_synced)
  );

  // core distribution
  always_ff @(posedge core_clk) begin
    bank_core_rst_n <= {4{core_synced}};
    core_stage      <= core_synced;
    top_core_rst_n  <= core_stage;
  end

  // ring distribution
  always_ff @(posedge ring_clk) begin
    bank_ring_rst_n <= {4{ring_synced}};
    ring_stage      <= ring_synced;
    top_ring_rst_n  <= ring_stage;
  end

endmodule
