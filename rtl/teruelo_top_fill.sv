// Fill port register and fill decision. In the cycle after a fill is
// sampled, its tag's tracker entry gives the virtual line and bank, and the
// fill is dropped (no L2 credit, or a tag that is not outstanding), sent
// straight to its bank's dispatch register when that bank has a free slot,
// or written into staging. A bank whose dispatch register takes a staged line
// at the next edge counts as full here, because its bus carries one line a
// cycle.
module teruelo_top_fill (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,

  input  logic            fill_valid,
  input  logic [5:0]      fill_tag,
  input  logic [511:0]    fill_data,
  input  logic [31:0]     fill_bitmap,

  output logic [5:0]      tag,
  input  logic            tag_outstanding,
  input  logic [41:0]     tag_vline,

  input  logic            l2_has_credit,
  output logic            credit_used,
  output logic            credit_return,

  input  logic [3:0][2:0] bank_free_slots,
  input  logic [3:0]      staged_load,

  output logic [3:0]      bypass,
  output logic            stage_valid,
  output logic [1:0]      stage_bank,
  output logic [41:0]     line_vline,
  output logic [31:0]     line_bitmap,
  output logic [511:0]    line_data,

  output logic            fill_accepted,
  output logic            fill_staged,
  output logic            fill_dropped
);

  logic       port_valid;
  logic       accept;
  logic [1:0] bank;
  logic [3:0] bank_open;
  logic       open;

  // port register
  always_ff @(posedge core_clk) begin
    port_valid <= core_rst_n & fill_valid;
  end

  teruelo_top_gated_register #(.WIDTH(550)) u_port (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (fill_valid),
    .d       ({fill_tag, fill_bitmap, fill_data}),
    .q       ({tag, line_bitmap, line_data})
  );

  // credit and tag checks
  assign credit_used = port_valid & l2_has_credit;
  assign accept      = credit_used & tag_outstanding;

  // bypass or staging
  assign bank = tag_vline[1:0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = bank_free_slots[b] != 0 && !staged_load[b];
    end
  end

  assign open = bank_open[bank];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bypass[b] = accept & open & (bank == 2'(b));
    end
  end

  assign stage_valid   = accept & ~open;
  assign stage_bank    = bank;
  assign line_vline    = tag_vline;
  assign credit_return = credit_used & ~stage_valid;

  // counter events
  assign fill_accepted = accept;
  assign fill_staged   = stage_valid;
  assign fill_dropped  = port_valid & ~accept;

endmodule
