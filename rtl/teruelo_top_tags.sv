// Tag tracker and prefetch request register of the south arm. Candidates from
// the prefetcher enter a one-entry holding register, so that candidate_ready
// comes from a flip-flop and pf_ready only steers the request register. A
// request is given the lowest free tag when it loads the request register, and
// the tag becomes outstanding when the L2 takes it. The tracker entry of the
// tag is written with the request's virtual line one edge after the load.
// An accepted fill frees its tag in the same cycle in which the fill unit
// reads the entry, so the tag can be handed to the next request at once. A
// fill sampled at the edge that took its tag's request is judged as the L2
// stood before that edge, so its tag counts as not outstanding.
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
  logic              taken_last;
  logic [5:0]        taken_tag;
  logic              fill_on_taken;
  logic              fill_outstanding;
  logic [63:0][41:0] tracker_vline;
  logic [63:0]       reserved;
  logic [63:0]       releasing;
  logic [63:0]       free_now;
  logic [63:0]       available;
  logic [63:0]       below;
  logic [63:0]       new_tag_select;
  logic [5:0]        new_tag;
  logic              take;
  logic              held;
  logic [41:0]       held_vline;
  logic [45:0]       held_pline;
  logic [41:0]       next_vline;
  logic [45:0]       next_pline;
  logic              next_ready;
  logic              load;
  logic              loaded;
  logic [41:0]       request_vline;

  // tag state
  assign reserved  = pf_valid ? 64'(1) << pf_tag : '0;
  assign releasing = fill_with_credit && fill_outstanding ? 64'(1) << fill_tag : '0;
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

  assign prefetch_taken = pf_valid && pf_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      outstanding <= '0;
      taken_last  <= 1'b0;
    end else begin
      outstanding <= (outstanding | (prefetch_taken ? 64'(1) << pf_tag : '0)) & ~releasing;
      taken_last  <= prefetch_taken;
    end
  end

  always_ff @(posedge core_clk) begin
    taken_tag <= pf_tag;
  end

  // fill check, without the tag taken at the fill's own edge
  assign fill_on_taken    = taken_last && taken_tag == fill_tag;
  assign fill_outstanding = outstanding[fill_tag] && !fill_on_taken;

  // holding register
  assign candidate_ready = !held;
  assign take            = candidate_valid && !held;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held <= 1'b0;
    end else begin
      held <= (held || take) && !load;
    end
  end

  teruelo_top_gated_register #(.WIDTH(88)) u_held (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (take),
    .d       ({candidate_vline, candidate_pline}),
    .q       ({held_vline, held_pline})
  );

  // The held candidate is older than the one on the port, and the port's
  // candidate is only taken while nothing is held.
  assign next_vline = held ? held_vline : candidate_vline;
  assign next_pline = held ? held_pline : candidate_pline;
  assign next_ready = core_rst_n && (held || candidate_valid) && available != '0;
  assign load       = next_ready && (!pf_valid || pf_ready);

  // request register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pf_valid <= 1'b0;
      loaded   <= 1'b0;
    end else begin
      pf_valid <= load || (pf_valid && !pf_ready);
      loaded   <= load;
    end
  end

  // The request outputs are cleared when the request leaves, so they are 0
  // whenever pf_valid is 0 without a gate after the register.
  teruelo_top_gated_register #(.WIDTH(94)) u_request (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (!core_rst_n || load || prefetch_taken),
    .d       (next_ready ? {next_vline, next_pline, new_tag} : 94'b0),
    .q       ({request_vline, pf_pline, pf_tag})
  );

  // tracker
  // A fill for the tag cannot be read before the edge after the L2 took the
  // request, so the entry is written from the request register.
  for (genvar i = 0; i < 64; i++) begin : g_tracker
    teruelo_top_gated_register #(.WIDTH(42)) u_entry (
      .clk     (core_clk),
      .scan_en (scan_en),
      .enable  (loaded && pf_tag == 6'(i)),
      .d       (request_vline),
      .q       (tracker_vline[i])
    );
  end

  assign fill_tag_outstanding = fill_outstanding;
  assign fill_tag_vline       = tracker_vline[fill_tag];

endmodule
