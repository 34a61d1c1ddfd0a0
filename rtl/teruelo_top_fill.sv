// Fill port register and fill decision, in two stages. In the cycle after a
// fill is sampled, the credit and tag checks drop it or accept it, and its
// tag's tracker entry gives the virtual line. The accepted line is registered
// with that address, and in the next cycle it is sent straight to its bank's
// dispatch register when that bank has a free slot, or written into staging.
// A bank whose dispatch register takes a staged line at the next edge counts
// as full here, because its bus carries one line a cycle.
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

  logic         port_valid;
  logic [31:0]  port_bitmap;
  logic [511:0] port_data;
  logic         accept;
  logic         line_valid;
  logic         dropped;
  logic         stray;
  logic [1:0]   bank;
  logic [3:0]   bank_open;
  logic         open;

  // port register
  always_ff @(posedge core_clk) begin
    port_valid <= core_rst_n & fill_valid;
  end

  teruelo_top_gated_register #(.WIDTH(550)) u_port (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (fill_valid),
    .d       ({fill_tag, fill_bitmap, fill_data}),
    .q       ({tag, port_bitmap, port_data})
  );

  // credit and tag checks
  assign credit_used = port_valid & l2_has_credit;
  assign accept      = credit_used & tag_outstanding;

  // line register
  // A fill dropped for its tag is carried down as a stray bit, so that its
  // credit is returned in a cycle without a bypass. The counter events also
  // leave from this stage, because the register file is across the die.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      line_valid <= 1'b0;
      dropped    <= 1'b0;
      stray      <= 1'b0;
    end else begin
      line_valid <= accept;
      dropped    <= port_valid & ~accept;
      stray      <= credit_used & ~tag_outstanding;
    end
  end

  teruelo_top_gated_register #(.WIDTH(586)) u_line (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (port_valid),
    .d       ({tag_vline, port_bitmap, port_data}),
    .q       ({line_vline, line_bitmap, line_data})
  );

  // bypass or staging
  assign bank = line_vline[1:0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = bank_free_slots[b] != 0 && !staged_load[b];
    end
  end

  assign open = bank_open[bank];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bypass[b] = line_valid & open & (bank == 2'(b));
    end
  end

  assign stage_valid   = line_valid & ~open;
  assign stage_bank    = bank;
  assign credit_return = stray | (line_valid & open);

  // counter events
  assign fill_accepted = line_valid;
  assign fill_staged   = stage_valid;
  assign fill_dropped  = dropped;

endmodule
