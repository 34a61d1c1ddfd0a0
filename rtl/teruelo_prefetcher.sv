// Footprint prefetcher of the east region. Lookup lines train the accumulation
// table, whose evicted regions are merged into the footprint table. Misses wait
// in a four-entry queue and are turned one at a time into candidate lines for
// the south arm, using the recently prefetched table and the footprint table.
module teruelo_prefetcher (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        lookup_line_valid,
  input  logic [41:0] lookup_line,
  input  logic        miss_in_valid,
  input  logic [41:0] miss_in_vline,
  input  logic [39:0] miss_in_pframe,
  input  logic        prefetch_enable,
  input  logic        training_enable,
  output logic        candidate_valid,
  output logic [41:0] candidate_vline,
  output logic [45:0] candidate_pline,
  input  logic        candidate_ready,
  output logic        miss_counted,
  output logic        miss_dropped,
  output logic        training_dropped
);

  logic        evict_valid;
  logic [36:0] evict_region;
  logic [31:0] evict_footprint;
  logic        train_dropped;

  logic        miss_push;
  logic        miss_full;
  logic        miss_pending;
  logic [81:0] miss_head;
  logic        miss_pop;

  logic [36:0] region;
  logic [4:0]  line_index;
  logic        recent_hit;
  logic        recent_line_issued;
  logic        recent_set_line;
  logic        recent_allocate;
  logic [31:0] recent_footprint;
  logic        footprint_read;
  logic [31:0] footprint_stored;

  // training
  teruelo_prefetch_accumulation u_accumulation (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .training_enable   (training_enable),
    .lookup_line_valid (lookup_line_valid),
    .lookup_line       (lookup_line),
    .evict_valid       (evict_valid),
    .evict_region      (evict_region),
    .evict_footprint   (evict_footprint)
  );

  teruelo_prefetch_footprint_table u_footprint_table (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .train_valid     (evict_valid),
    .train_region    (evict_region),
    .train_footprint (evict_footprint),
    .train_dropped   (train_dropped),
    .miss_read       (footprint_read),
    .miss_region     (region),
    .miss_footprint  (footprint_stored)
  );

  // miss queue
  assign miss_push = miss_in_valid && prefetch_enable;

  teruelo_prefetch_queue #(
    .WIDTH (82),
    .DEPTH (4)
  ) u_miss_queue (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .push       (miss_push),
    .push_data  ({miss_in_vline, miss_in_pframe}),
    .pop        (miss_pop),
    .full       (miss_full),
    .not_empty  (miss_pending),
    .head       (miss_head)
  );

  // prefetch
  teruelo_prefetch_recent_table u_recent_table (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .region             (region),
    .line_index         (line_index),
    .hit                (recent_hit),
    .line_issued        (recent_line_issued),
    .set_line           (recent_set_line),
    .allocate           (recent_allocate),
    .allocate_footprint (recent_footprint)
  );

  teruelo_prefetch_generator u_generator (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .miss_pending       (miss_pending),
    .miss_head          (miss_head),
    .miss_pop           (miss_pop),
    .region             (region),
    .line_index         (line_index),
    .recent_hit         (recent_hit),
    .recent_line_issued (recent_line_issued),
    .recent_set_line    (recent_set_line),
    .recent_allocate    (recent_allocate),
    .recent_footprint   (recent_footprint),
    .footprint_read     (footprint_read),
    .footprint_stored   (footprint_stored),
    .candidate_valid    (candidate_valid),
    .candidate_vline    (candidate_vline),
    .candidate_pline    (candidate_pline),
    .candidate_ready    (candidate_ready)
  );

  // counter events
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      miss_counted <= 1'b0;
      miss_dropped <= 1'b0;
      training_dropped <= 1'b0;
    end else begin
      miss_counted <= miss_push && !miss_full;
      miss_dropped <= miss_push && miss_full;
      training_dropped <= train_dropped;
    end
  end

endmodule
