// Teruelo-BTB, level-two branch target buffer
module teruelo_btb (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         lookup_valid,
  input  logic [47:0]  lookup_pc,
  output logic         lookup_resp_valid,
  output logic         lookup_resp_hit,
  output logic [2:0]   lookup_resp_type,
  output logic [4:0]   lookup_resp_offset,
  output logic [47:0]  lookup_resp_target,

  input  logic         miss_valid,
  input  logic [41:0]  miss_vline,
  input  logic [39:0]  miss_pframe,

  output logic         pf_valid,
  input  logic         pf_ready,
  output logic [45:0]  pf_pline,
  output logic [5:0]   pf_tag,

  input  logic         fill_valid,
  input  logic [5:0]   fill_tag,
  input  logic [511:0] fill_data,
  input  logic [31:0]  fill_bitmap,
  output logic         fill_credit,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // resets
  logic             top_core_rst_n;
  logic             top_ring_rst_n;
  logic [3:0]       bank_core_rst_n;
  logic [3:0]       bank_ring_rst_n;

  // lookup
  logic [3:0]       bank_lookup_valid;
  logic [47:0]      bank_lookup_pc;
  logic [3:0]       bank_resp_valid;
  logic [3:0]       bank_resp_hit;
  logic [3:0][2:0]  bank_resp_type;
  logic [3:0][4:0]  bank_resp_offset;
  logic [3:0][47:0] bank_resp_target;
  logic             request_valid;
  logic [41:0]      request_line;

  // prefetcher
  logic             lookup_line_valid;
  logic [41:0]      lookup_line;
  logic             miss_in_valid;
  logic [41:0]      miss_in_vline;
  logic [39:0]      miss_in_pframe;
  logic             prefetch_enable;
  logic             training_enable;
  logic             candidate_valid;
  logic [41:0]      candidate_vline;
  logic [45:0]      candidate_pline;
  logic             candidate_ready;
  logic             miss_counted;
  logic             miss_dropped;
  logic             training_dropped;
  logic             prefetch_taken;

  // fill
  logic [5:0]       tag;
  logic             tag_outstanding;
  logic [41:0]      tag_vline;
  logic             l2_has_credit;
  logic             credit_used;
  logic             credit_return;
  logic [3:0]       bypass;
  logic             stage_valid;
  logic [1:0]       stage_bank;
  logic [41:0]      line_vline;
  logic [31:0]      line_bitmap;
  logic [511:0]     line_data;
  logic             fill_accepted;
  logic             fill_staged;
  logic             fill_dropped;

  // staging and dispatch
  logic [3:0]       read_take;
  logic [3:0]       staged_load;
  logic [41:0]      staged_vline;
  logic [31:0]      staged_bitmap;
  logic [511:0]     staged_data;
  logic [3:0][2:0]  bank_free_slots;
  logic [3:0]       insert_valid;
  logic [3:0][41:0] insert_vline;
  logic [3:0][31:0] insert_bitmap;
  logic [3:0][511:0] insert_data;
  logic [3:0]       insert_credit;

  // ring
  logic             node_ring_valid;
  logic [7:0]       node_ring_data;
  logic [3:0]       bank_ring_valid;
  logic [3:0][7:0]  bank_ring_data;
  logic             reg_access;
  logic             reg_write;
  logic [7:0]       reg_address;
  logic [31:0]      reg_write_data;
  logic [31:0]      reg_read_data;

  teruelo_top_reset u_reset (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .top_core_rst_n  (top_core_rst_n),
    .top_ring_rst_n  (top_ring_rst_n),
    .bank_core_rst_n (bank_core_rst_n),
    .bank_ring_rst_n (bank_ring_rst_n)
  );

  // west arm and hub
  teruelo_top_lookup u_lookup (
    .core_clk           (core_clk),
    .core_rst_n         (top_core_rst_n),
    .scan_en            (scan_en),
    .lookup_valid       (lookup_valid),
    .lookup_pc          (lookup_pc),
    .lookup_resp_valid  (lookup_resp_valid),
    .lookup_resp_hit    (lookup_resp_hit),
    .lookup_resp_type   (lookup_resp_type),
    .lookup_resp_offset (lookup_resp_offset),
    .lookup_resp_target (lookup_resp_target),
    .bank_lookup_valid  (bank_lookup_valid),
    .bank_lookup_pc     (bank_lookup_pc),
    .bank_resp_valid    (bank_resp_valid),
    .bank_resp_hit      (bank_resp_hit),
    .bank_resp_type     (bank_resp_type),
    .bank_resp_offset   (bank_resp_offset),
    .bank_resp_target   (bank_resp_target),
    .request_valid      (request_valid),
    .request_line       (request_line)
  );

  teruelo_top_stream u_stream (
    .core_clk          (core_clk),
    .core_rst_n        (top_core_rst_n),
    .scan_en           (scan_en),
    .request_valid     (request_valid),
    .request_line      (request_line),
    .miss_valid        (miss_valid),
    .miss_vline        (miss_vline),
    .miss_pframe       (miss_pframe),
    .lookup_line_valid (lookup_line_valid),
    .lookup_line       (lookup_line),
    .miss_in_valid     (miss_in_valid),
    .miss_in_vline     (miss_in_vline),
    .miss_in_pframe    (miss_in_pframe)
  );

  // east region
  teruelo_prefetcher u_prefetch (
    .core_clk          (core_clk),
    .core_rst_n        (top_core_rst_n),
    .scan_en           (scan_en),
    .lookup_line_valid (lookup_line_valid),
    .lookup_line       (lookup_line),
    .miss_in_valid     (miss_in_valid),
    .miss_in_vline     (miss_in_vline),
    .miss_in_pframe    (miss_in_pframe),
    .prefetch_enable   (prefetch_enable),
    .training_enable   (training_enable),
    .candidate_valid   (candidate_valid),
    .candidate_vline   (candidate_vline),
    .candidate_pline   (candidate_pline),
    .candidate_ready   (candidate_ready),
    .miss_counted      (miss_counted),
    .miss_dropped      (miss_dropped),
    .training_dropped  (training_dropped)
  );

  // south arm
  teruelo_top_tags u_tags (
    .core_clk             (core_clk),
    .core_rst_n           (top_core_rst_n),
    .scan_en              (scan_en),
    .candidate_valid      (candidate_valid),
    .candidate_vline      (candidate_vline),
    .candidate_pline      (candidate_pline),
    .candidate_ready      (candidate_ready),
    .pf_valid             (pf_valid),
    .pf_ready             (pf_ready),
    .pf_pline             (pf_pline),
    .pf_tag               (pf_tag),
    .fill_tag             (tag),
    .fill_tag_outstanding (tag_outstanding),
    .fill_tag_vline       (tag_vline),
    .fill_with_credit     (credit_used),
    .prefetch_taken       (prefetch_taken)
  );

  teruelo_top_credits u_credits (
    .core_clk             (core_clk),
    .core_rst_n           (top_core_rst_n),
    .fill_credit_used     (credit_used),
    .fill_credit_return   (credit_return),
    .staged_credit_return (|read_take),
    .l2_has_credit        (l2_has_credit),
    .fill_credit          (fill_credit)
  );

  teruelo_top_fill u_fill (
    .core_clk        (core_clk),
    .core_rst_n      (top_core_rst_n),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_tag        (fill_tag),
    .fill_data       (fill_data),
    .fill_bitmap     (fill_bitmap),
    .tag             (tag),
    .tag_outstanding (tag_outstanding),
    .tag_vline       (tag_vline),
    .l2_has_credit   (l2_has_credit),
    .credit_used     (credit_used),
    .credit_return   (credit_return),
    .bank_free_slots (bank_free_slots),
    .staged_load     (staged_load),
    .bypass          (bypass),
    .stage_valid     (stage_valid),
    .stage_bank      (stage_bank),
    .line_vline      (line_vline),
    .line_bitmap     (line_bitmap),
    .line_data       (line_data),
    .fill_accepted   (fill_accepted),
    .fill_staged     (fill_staged),
    .fill_dropped    (fill_dropped)
  );

  teruelo_top_staging u_staging (
    .core_clk        (core_clk),
    .core_rst_n      (top_core_rst_n),
    .scan_en         (scan_en),
    .write_valid     (stage_valid),
    .write_bank      (stage_bank),
    .write_vline     (line_vline),
    .write_bitmap    (line_bitmap),
    .write_data      (line_data),
    .bypass          (bypass),
    .bank_free_slots (bank_free_slots),
    .read_take       (read_take),
    .staged_load     (staged_load),
    .read_vline      (staged_vline),
    .read_bitmap     (staged_bitmap),
    .read_data       (staged_data)
  );

  // dispatch, one per bank
  teruelo_top_dispatch u_dispatch0 (
    .core_clk      (core_clk),
    .core_rst_n    (top_core_rst_n),
    .scan_en       (scan_en),
    .bypass        (bypass[0]),
    .staged_take   (read_take[0]),
    .staged_load   (staged_load[0]),
    .bypass_vline  (line_vline),
    .bypass_bitmap (line_bitmap),
    .bypass_data   (line_data),
    .staged_vline  (staged_vline),
    .staged_bitmap (staged_bitmap),
    .staged_data   (staged_data),
    .free_slots    (bank_free_slots[0]),
    .insert_valid  (insert_valid[0]),
    .insert_vline  (insert_vline[0]),
    .insert_bitmap (insert_bitmap[0]),
    .insert_data   (insert_data[0]),
    .insert_credit (insert_credit[0])
  );

  teruelo_top_dispatch u_dispatch1 (
    .core_clk      (core_clk),
    .core_rst_n    (top_core_rst_n),
    .scan_en       (scan_en),
    .bypass        (bypass[1]),
    .staged_take   (read_take[1]),
    .staged_load   (staged_load[1]),
    .bypass_vline  (line_vline),
    .bypass_bitmap (line_bitmap),
    .bypass_data   (line_data),
    .staged_vline  (staged_vline),
    .staged_bitmap (staged_bitmap),
    .staged_data   (staged_data),
    .free_slots    (bank_free_slots[1]),
    .insert_valid  (insert_valid[1]),
    .insert_vline  (insert_vline[1]),
    .insert_bitmap (insert_bitmap[1]),
    .insert_data   (insert_data[1]),
    .insert_credit (insert_credit[1])
  );

  teruelo_top_dispatch u_dispatch2 (
    .core_clk      (core_clk),
    .core_rst_n    (top_core_rst_n),
    .scan_en       (scan_en),
    .bypass        (bypass[2]),
    .staged_take   (read_take[2]),
    .staged_load   (staged_load[2]),
    .bypass_vline  (line_vline),
    .bypass_bitmap (line_bitmap),
    .bypass_data   (line_data),
    .staged_vline  (staged_vline),
    .staged_bitmap (staged_bitmap),
    .staged_data   (staged_data),
    .free_slots    (bank_free_slots[2]),
    .insert_valid  (insert_valid[2]),
    .insert_vline  (insert_vline[2]),
    .insert_bitmap (insert_bitmap[2]),
    .insert_data   (insert_data[2]),
    .insert_credit (insert_credit[2])
  );

  teruelo_top_dispatch u_dispatch3 (
    .core_clk      (core_clk),
    .core_rst_n    (top_core_rst_n),
    .scan_en       (scan_en),
    .bypass        (bypass[3]),
    .staged_take   (read_take[3]),
    .staged_load   (staged_load[3]),
    .bypass_vline  (line_vline),
    .bypass_bitmap (line_bitmap),
    .bypass_data   (line_data),
    .staged_vline  (staged_vline),
    .staged_bitmap (staged_bitmap),
    .staged_data   (staged_data),
    .free_slots    (bank_free_slots[3]),
    .insert_valid  (insert_valid[3]),
    .insert_vline  (insert_vline[3]),
    .insert_bitmap (insert_bitmap[3]),
    .insert_data   (insert_data[3]),
    .insert_credit (insert_credit[3])
  );
  // banks
  teruelo_bank u_bank0 (
    .core_clk           (core_clk),
    .core_rst_n         (bank_core_rst_n[0]),
    .ring_clk           (ring_clk),
    .ring_rst_n         (bank_ring_rst_n[0]),
    .lookup_valid       (bank_lookup_valid[0]),
    .lookup_pc          (bank_lookup_pc),
    .lookup_resp_valid  (bank_resp_valid[0]),
    .lookup_resp_hit    (bank_resp_hit[0]),
    .lookup_resp_type   (bank_resp_type[0]),
    .lookup_resp_offset (bank_resp_offset[0]),
    .lookup_resp_target (bank_resp_target[0]),
    .insert_valid       (insert_valid[0]),
    .insert_vline       (insert_vline[0]),
    .insert_bitmap      (insert_bitmap[0]),
    .insert_data        (insert_data[0]),
    .insert_credit      (insert_credit[0]),
    .ring_in_valid      (node_ring_valid),
    .ring_in_data       (node_ring_data),
    .ring_out_valid     (bank_ring_valid[0]),
    .ring_out_data      (bank_ring_data[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  teruelo_bank u_bank1 (
    .core_clk           (core_clk),
    .core_rst_n         (bank_core_rst_n[1]),
    .ring_clk           (ring_clk),
    .ring_rst_n         (bank_ring_rst_n[1]),
    .lookup_valid       (bank_lookup_valid[1]),
    .lookup_pc          (bank_lookup_pc),
    .lookup_resp_valid  (bank_resp_valid[1]),
    .lookup_resp_hit    (bank_resp_hit[1]),
    .lookup_resp_type   (bank_resp_type[1]),
    .lookup_resp_offset (bank_resp_offset[1]),
    .lookup_resp_target (bank_resp_target[1]),
    .insert_valid       (insert_valid[1]),
    .insert_vline       (insert_vline[1]),
    .insert_bitmap      (insert_bitmap[1]),
    .insert_data        (insert_data[1]),
    .insert_credit      (insert_credit[1]),
    .ring_in_valid      (bank_ring_valid[0]),
    .ring_in_data       (bank_ring_data[0]),
    .ring_out_valid     (bank_ring_valid[1]),
    .ring_out_data      (bank_ring_data[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  teruelo_bank u_bank2 (
    .core_clk           (core_clk),
    .core_rst_n         (bank_core_rst_n[2]),
    .ring_clk           (ring_clk),
    .ring_rst_n         (bank_ring_rst_n[2]),
    .lookup_valid       (bank_lookup_valid[2]),
    .lookup_pc          (bank_lookup_pc),
    .lookup_resp_valid  (bank_resp_valid[2]),
    .lookup_resp_hit    (bank_resp_hit[2]),
    .lookup_resp_type   (bank_resp_type[2]),
    .lookup_resp_offset (bank_resp_offset[2]),
    .lookup_resp_target (bank_resp_target[2]),
    .insert_valid       (insert_valid[2]),
    .insert_vline       (insert_vline[2]),
    .insert_bitmap      (insert_bitmap[2]),
    .insert_data        (insert_data[2]),
    .insert_credit      (insert_credit[2]),
    .ring_in_valid      (bank_ring_valid[3]),
    .ring_in_data       (bank_ring_data[3]),
    .ring_out_valid     (bank_ring_valid[2]),
    .ring_out_data      (bank_ring_data[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  teruelo_bank u_bank3 (
    .core_clk           (core_clk),
    .core_rst_n         (bank_core_rst_n[3]),
    .ring_clk           (ring_clk),
    .ring_rst_n         (bank_ring_rst_n[3]),
    .lookup_valid       (bank_lookup_valid[3]),
    .lookup_pc          (bank_lookup_pc),
    .lookup_resp_valid  (bank_resp_valid[3]),
    .lookup_resp_hit    (bank_resp_hit[3]),
    .lookup_resp_type   (bank_resp_type[3]),
    .lookup_resp_offset (bank_resp_offset[3]),
    .lookup_resp_target (bank_resp_target[3]),
    .insert_valid       (insert_valid[3]),
    .insert_vline       (insert_vline[3]),
    .insert_bitmap      (insert_bitmap[3]),
    .insert_data        (insert_data[3]),
    .insert_credit      (insert_credit[3]),
    .ring_in_valid      (bank_ring_valid[1]),
    .ring_in_data       (bank_ring_data[1]),
    .ring_out_valid     (bank_ring_valid[3]),
    .ring_out_data      (bank_ring_data[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16])
  );
  // north arm
  teruelo_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (top_ring_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (top_core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (node_ring_valid),
    .ring_out_data  (node_ring_data),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .scan_en        (scan_en)
  );

  teruelo_top_registers u_registers (
    .core_clk         (core_clk),
    .core_rst_n       (top_core_rst_n),
    .scan_en          (scan_en),
    .reg_access       (reg_access),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_read_data    (reg_read_data),
    .lookup_taken     (request_valid),
    .miss_counted     (miss_counted),
    .miss_dropped     (miss_dropped),
    .prefetch_taken   (prefetch_taken),
    .fill_accepted    (fill_accepted),
    .fill_staged      (fill_staged),
    .fill_dropped     (fill_dropped),
    .training_dropped (training_dropped),
    .prefetch_enable  (prefetch_enable),
    .training_enable  (training_enable)
  );

  // ring output after u_bank2
  teruelo_top_ring_output u_ring_output (
    .ring_clk       (ring_clk),
    .ring_rst_n     (top_ring_rst_n),
    .in_valid       (bank_ring_valid[2]),
    .in_data        (bank_ring_data[2]),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[3:0] = 4'b0;

endmodule
