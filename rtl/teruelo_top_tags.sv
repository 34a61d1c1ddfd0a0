// Tag tracker and prefetch request register of the south arm. A candidate
// from the prefetcher takes the lowest free tag, writes its virtual line into
// that tag's tracker entry and waits in the request register until the L2
// takes it, which makes the tag outstanding. An accepted fill frees its tag
// in the same cycle in which the fill unit reads the entry, so the tag can
// be handed to the next candidate at once.
module teruelo_top_tags (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        candidate_valid,
  input  logic [41:0] candidate_vline,
  input  logic [45:0] candidate_pline,
  output logic        candidate_ready,

  output logic        pf_valid,
  input  logic        pf_ready,
  output logic [45:0] pf_pline,
  output logic [5:0]  pf_tag,

  input  logic [5:0]  fill_tag,
  output logic        fill_tag_outstanding,
  output logic [41:0] fill_tag_vline,
  input  logic        fill_with_credit,

  output logic        prefetch_taken
);

  logic [63:0]       outstanding;
  logic [63:0][41:0] tracker_vline;
  logic [63:0]       reserved;
  logic [63:0]       releasing;
  logic [63:0]       free_now;
  logic [63:0]       available;
  logic [63:0]       below;
  logic [63:0]       new_tag_select;
  logic [5:0]        new_tag;
  logic              take;

  // tag state
  assign reserved  = pf_valid ? 64'(1) << pf_tag : '0;
  assign releasing = fill_with_credit ? (64'(1) << fill_tag) & outstanding : '0;
  assign free_now  = ~outstanding & ~reserved;
  assign available = free_now | releasing;

  // lowest available tag, as a parallel prefix
  always_comb begin
    below = available << 1;
    for (int step = 1; step < 64; step = step * 2) begin
      below = below | (below << step);
    end
    new_tag_select = available & ~below;
  end

  always_comb begin
    new_tag = '0;
    for (int i = 0; i < 64; i++) begin
      new_tag = new_tag | (new_tag_select[i] ? 6'(i) : 6'b0);
    end
  end

  // Ready looks at registered tag state only. A tag freed in this cycle can
  // still be chosen, but does not raise ready, to keep the fill decision off
  // the path into the prefetcher.
  assign candidate_ready = |free_now && (!pf_valid || pf_ready);
  assign take            = candidate_valid && candidate_ready;
  assign prefetch_taken  = pf_valid && pf_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= (outstanding | (prefetch_taken ? 64'(1) << pf_tag : '0)) & ~releasing;
    end
  end

  // tracker
  for (genvar i = 0; i < 64; i++) begin : g_tracker
    teruelo_top_gated_register #(.WIDTH(42)) u_entry (
      .clk     (core_clk),
      .scan_en (scan_en),
      .enable  (take && new_tag_select[i]),
      .d       (candidate_vline),
      .q       (tracker_vline[i])
    );
  end

  assign fill_tag_outstanding = outstanding[fill_tag];
  assign fill_tag_vline       = tracker_vline[fill_tag];

  // request register
  always_ff @(posedge core_clk) begin
    pf_valid <= core_rst_n && (take || (pf_valid && !pf_ready));
  end

  // The request outputs are cleared when the request leaves, so they are 0
  // whenever pf_valid is 0 without a gate after the register.
  teruelo_top_gated_register #(.WIDTH(52)) u_request (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (!core_rst_n || take || prefetch_taken),
    .d       ((core_rst_n && take) ? {candidate_pline, new_tag} : 52'b0),
    .q       ({pf_pline, pf_tag})
  );

endmodule
