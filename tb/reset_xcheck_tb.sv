// Four-state power-up reset test of teruelo_btb
module reset_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CorePeriod = 0.8695;
  localparam real RingPeriod = 10.0;

  // Minimum reset lengths from the Teruelo-BTB interface, section Resets
  localparam real CoreResetLength = 64 * CorePeriod > 6 * RingPeriod ? 64 * CorePeriod : 6 * RingPeriod;
  localparam real RingResetLength = 16 * CorePeriod > 6 * RingPeriod ? 16 * CorePeriod : 6 * RingPeriod;

  localparam int IdleCycles = 400;

  // Clocks

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(CorePeriod / 2.0) core_clk = ~core_clk;

  initial begin
    #(RingPeriod * 0.31);
    forever #(RingPeriod / 2.0) ring_clk = ~ring_clk;
  end

  // Ports

  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         lookup_valid = 1'b0;
  logic [47:0]  lookup_pc = '0;
  wire          lookup_resp_valid;
  wire          lookup_resp_hit;
  wire  [2:0]   lookup_resp_type;
  wire  [4:0]   lookup_resp_offset;
  wire  [47:0]  lookup_resp_target;
  logic         miss_valid = 1'b0;
  logic [41:0]  miss_vline = '0;
  logic [39:0]  miss_pframe = '0;
  wire          pf_valid;
  logic         pf_ready = 1'b1;
  wire  [45:0]  pf_pline;
  wire  [5:0]   pf_tag;
  logic         fill_valid = 1'b0;
  logic [5:0]   fill_tag = '0;
  logic [511:0] fill_data = '0;
  logic [31:0]  fill_bitmap = '0;
  wire          fill_credit;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  wire  [19:0]  scan_out;

  teruelo_btb dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .lookup_valid       (lookup_valid),
    .lookup_pc          (lookup_pc),
    .lookup_resp_valid  (lookup_resp_valid),
    .lookup_resp_hit    (lookup_resp_hit),
    .lookup_resp_type   (lookup_resp_type),
    .lookup_resp_offset (lookup_resp_offset),
    .lookup_resp_target (lookup_resp_target),
    .miss_valid         (miss_valid),
    .miss_vline         (miss_vline),
    .miss_pframe        (miss_pframe),
    .pf_valid           (pf_valid),
    .pf_ready           (pf_ready),
    .pf_pline           (pf_pline),
    .pf_tag             (pf_tag),
    .fill_valid         (fill_valid),
    .fill_tag           (fill_tag),
    .fill_data          (fill_data),
    .fill_bitmap        (fill_bitmap),
    .fill_credit        (fill_credit),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .scan_en            (1'b0),
    .scan_in            (20'd0),
    .scan_out           (scan_out)
  );

  // Edge counts. core_edges and ring_edges count the rising edges seen so
  // far, so the first edge of each reset (F0) is edge 0. They change by
  // nonblocking assignment, so that every block at an edge reads its number.

  int core_edges = 0;
  int ring_edges = 0;
  int first_high_edge = -1;
  int x_errors = 0;
  int checks = 0;

  function automatic void report_x(string name, logic value, int edge_number);
    if ($isunknown(value)) begin
      x_errors++;
      if (x_errors <= 10) $error("reset: %s is %b at core edge %0d", name, value, edge_number);
    end
  endfunction

  // Outputs are judged from F4 on, the ring output on its own clock's F4.
  task automatic check_core_outputs();
    if (core_edges <= 4) return;
    checks++;
    report_x("lookup_resp_valid", lookup_resp_valid, core_edges);
    report_x("lookup_resp_hit", lookup_resp_hit, core_edges);
    report_x("pf_valid", pf_valid, core_edges);
    report_x("fill_credit", fill_credit, core_edges);
  endtask

  always @(posedge core_clk) begin
    check_core_outputs();
    if (first_high_edge < 0 && core_rst_n === 1'b1) first_high_edge <= core_edges;
    core_edges <= core_edges + 1;
  end

  always @(negedge core_clk) check_core_outputs();

  always @(posedge ring_clk or negedge ring_clk) begin
    if (ring_edges > 4) report_x("ring_out_valid", ring_out_valid, core_edges);
    if (ring_clk) ring_edges <= ring_edges + 1;
  end

  // State after reset
  // Every valid bit and control register is read by name. Registers that hold
  // data only are left out: SRAM words, line, PC, tag and address payloads,
  // ring data, table regions and footprints, queue entries and the funnel's
  // rank selects. So are registers that are loaded before every use and read
  // only under a valid bit or state that reset clears: compare results held
  // for a later stage (set_valid_2 and present_3 of a bank lookup, held_* of
  // the insert engine, the footprint table's compare and write registers),
  // the staging list heads, tails, stamps and links, the generator's pending
  // lines and the ring node's frame_write.

  int state_registers = 0;
  int unknown_state[string];

  function automatic void read_state(string path, logic unknown);
    state_registers++;
    if (unknown && !unknown_state.exists(path)) begin
      unknown_state[path] = 1;
      $display("reset: unknown %s", path);
    end
  endfunction

  // One register, each bit of a valid vector, each bit of a table
  `define READ_STATE(path) read_state(`"path`", $isunknown(path))
  `define READ_STATE_BITS(path, width) \
    for (int bit_index = 0; bit_index < (width); bit_index++) \
      read_state($sformatf("%s[%0d]", `"path`", bit_index), $isunknown(path[bit_index]))
  `define READ_STATE_TABLE(path, entries, width) \
    for (int entry = 0; entry < (entries); entry++) \
      for (int bit_index = 0; bit_index < (width); bit_index++) \
        read_state($sformatf("%s[%0d][%0d]", `"path`", entry, bit_index), $isunknown(path[entry][bit_index]))

  `define READ_RING_NODE_STATE(node) \
    `READ_STATE(node.core_alive); \
    `READ_STATE(node.u_sync_core_alive.meta); \
    `READ_STATE(node.u_sync_core_alive.q); \
    `READ_STATE(node.u_sync_request.meta); \
    `READ_STATE(node.u_sync_request.q); \
    `READ_STATE(node.u_sync_ack.meta); \
    `READ_STATE(node.u_sync_ack.q); \
    `READ_STATE(node.byte_count); \
    `READ_STATE(node.state); \
    `READ_STATE(node.request); \
    `READ_STATE(node.ready); \
    `READ_STATE(node.overrun); \
    `READ_STATE(node.frame_return); \
    `READ_STATE(node.ring_out_valid); \
    `READ_STATE(node.ack)

  `define READ_BANK_STATE(bank) \
    `READ_STATE(bank.core_reset_n); \
    `READ_STATE(bank.ring_reset_n); \
    `READ_STATE_TABLE(bank.u_way_state.way_valid, 256, 4); \
    `READ_STATE_TABLE(bank.u_way_state.plru, 256, 3); \
    `READ_STATE(bank.u_lookup.valid_1); \
    `READ_STATE(bank.u_lookup.last_line_valid); \
    `READ_STATE(bank.u_lookup.valid_2); \
    `READ_STATE(bank.u_lookup.read_2); \
    `READ_STATE(bank.u_lookup.use_2); \
    `READ_STATE(bank.u_lookup.valid_3); \
    `READ_STATE(bank.u_lookup.use_3); \
    `READ_STATE(bank.u_lookup.lookup_resp_valid); \
    `READ_STATE(bank.u_lookup.lookup_resp_hit); \
    `READ_STATE(bank.u_input_buffer.write_slot); \
    `READ_STATE(bank.u_input_buffer.read_slot); \
    `READ_STATE(bank.u_input_buffer.fill_count); \
    `READ_STATE(bank.u_input_buffer.credits_owed); \
    `READ_STATE(bank.u_input_buffer.insert_credit); \
    `READ_STATE(bank.u_predecode.pass); \
    `READ_STATE(bank.u_predecode.lanes_valid); \
    `READ_STATE(bank.u_funnel.ranked); \
    `READ_STATE(bank.u_funnel.entry_valid); \
    `READ_STATE(bank.u_insert.phase); \
    `READ_STATE(bank.u_registers.config_bits); \
    `READ_STATE(bank.u_registers.lookups); \
    `READ_STATE(bank.u_registers.hits); \
    `READ_STATE(bank.u_registers.inserts); \
    `READ_STATE(bank.u_registers.branches_dropped); \
    `READ_STATE(bank.u_registers.repeats); \
    `READ_RING_NODE_STATE(bank.u_ring_node)

  task automatic read_reset_state();
    state_registers = 0;

    // reset distribution
    `READ_STATE(dut.u_reset.u_core_sync.meta);
    `READ_STATE(dut.u_reset.u_core_sync.q);
    `READ_STATE(dut.u_reset.u_ring_sync.meta);
    `READ_STATE(dut.u_reset.u_ring_sync.q);
    `READ_STATE(dut.u_reset.core_stage);
    `READ_STATE(dut.u_reset.ring_stage);
    `READ_STATE(dut.u_reset.bank_core_rst_n);
    `READ_STATE(dut.u_reset.bank_ring_rst_n);
    `READ_STATE(dut.u_reset.top_core_rst_n);
    `READ_STATE(dut.u_reset.top_ring_rst_n);

    // lookup and miss streams
    `READ_STATE(dut.u_lookup.request_valid);
    `READ_STATE(dut.u_lookup.return_valid);
    `READ_STATE(dut.u_lookup.lookup_resp_valid);
    `READ_STATE(dut.u_lookup.lookup_resp_hit);
    `READ_STATE(dut.u_stream.miss_port_valid);
    `READ_STATE(dut.u_stream.miss_middle_valid);
    `READ_STATE(dut.u_stream.miss_in_valid);
    `READ_STATE(dut.u_stream.line_middle_valid);
    `READ_STATE(dut.u_stream.lookup_line_valid);

    // prefetcher
    `READ_STATE(dut.u_prefetch.miss_counted);
    `READ_STATE(dut.u_prefetch.miss_dropped);
    `READ_STATE(dut.u_prefetch.training_dropped);
    `READ_STATE_BITS(dut.u_prefetch.u_accumulation.entry_valid, 8);
    `READ_STATE(dut.u_prefetch.u_accumulation.next_entry);
    `READ_STATE_TABLE(dut.u_prefetch.u_footprint_table.valid_q, 256, 4);
    `READ_STATE_TABLE(dut.u_prefetch.u_footprint_table.plru_q, 256, 3);
    `READ_STATE(dut.u_prefetch.u_footprint_table.phase);
    `READ_STATE(dut.u_prefetch.u_footprint_table.u_write_queue.write_pointer);
    `READ_STATE(dut.u_prefetch.u_footprint_table.u_write_queue.read_pointer);
    `READ_STATE(dut.u_prefetch.u_footprint_table.u_write_queue.count);
    `READ_STATE(dut.u_prefetch.u_miss_queue.write_pointer);
    `READ_STATE(dut.u_prefetch.u_miss_queue.read_pointer);
    `READ_STATE(dut.u_prefetch.u_miss_queue.count);
    `READ_STATE_BITS(dut.u_prefetch.u_recent_table.entry_valid, 8);
    `READ_STATE(dut.u_prefetch.u_recent_table.next_entry);
    `READ_STATE(dut.u_prefetch.u_generator.state);
    `READ_STATE(dut.u_prefetch.u_generator.candidate_q);
    `READ_STATE(dut.u_prefetch.u_generator.first);

    // tags, credits and fills
    `READ_STATE_BITS(dut.u_tags.outstanding, 64);
    `READ_STATE(dut.u_tags.held);
    `READ_STATE(dut.u_tags.pf_valid);
    `READ_STATE(dut.u_tags.loaded);
    `READ_STATE(dut.u_credits.owed);
    `READ_STATE(dut.u_credits.held);
    `READ_STATE(dut.u_credits.granted);
    `READ_STATE(dut.u_credits.fill_credit);
    `READ_STATE(dut.u_fill.port_valid);
    `READ_STATE(dut.u_fill.line_valid);
    `READ_STATE(dut.u_fill.dropped);
    `READ_STATE(dut.u_fill.stray);

    // staging and dispatch
    `READ_STATE_BITS(dut.u_staging.free_entries, 64);
    `READ_STATE_BITS(dut.u_staging.listed, 4);
    `READ_STATE(dut.u_staging.write_stamp);
    `READ_STATE(dut.u_staging.popped);
    `READ_STATE(dut.u_dispatch0.free_slots);
    `READ_STATE(dut.u_dispatch0.insert_valid);
    `READ_STATE(dut.u_dispatch1.free_slots);
    `READ_STATE(dut.u_dispatch1.insert_valid);
    `READ_STATE(dut.u_dispatch2.free_slots);
    `READ_STATE(dut.u_dispatch2.insert_valid);
    `READ_STATE(dut.u_dispatch3.free_slots);
    `READ_STATE(dut.u_dispatch3.insert_valid);

    // registers and ring
    `READ_STATE(dut.u_registers.event_pulse);
    for (int i = 0; i < 8; i++)
      read_state($sformatf("dut.u_registers.counter[%0d]", i), $isunknown(dut.u_registers.counter[i]));
    `READ_STATE(dut.u_registers.prefetch_enable);
    `READ_STATE(dut.u_registers.training_enable);
    `READ_RING_NODE_STATE(dut.u_ring_node);
    `READ_STATE(dut.u_ring_output.ring_out_valid);

    // banks
    `READ_BANK_STATE(dut.u_bank0);
    `READ_BANK_STATE(dut.u_bank1);
    `READ_BANK_STATE(dut.u_bank2);
    `READ_BANK_STATE(dut.u_bank3);
  endtask

  // L2 side: credits held and the first request taken

  int credits = 0;
  int requests = 0;
  logic [5:0] request_tag;
  int responses = 0;
  int response_edge = -1;
  logic response_hit;

  always @(posedge core_clk) begin
    if (first_high_edge >= 0) begin
      if (fill_credit === 1'b1) credits++;
      if (fill_valid) credits--;
      if (pf_valid === 1'b1 && pf_ready) begin
        if (requests == 0) request_tag = pf_tag;
        requests++;
      end
      if (lookup_resp_valid === 1'b1) begin
        responses++;
        if (response_edge < 0) begin
          response_edge = core_edges;
          response_hit = lookup_resp_hit;
        end
      end
    end
  end

  // Stimulus

  int lookup_edge;
  int fill_edge = -1;

  initial begin
    fork
      #(CoreResetLength) core_rst_n = 1'b1;
      #(RingResetLength) ring_rst_n = 1'b1;
    join

    // The first lookup and miss are taken at E4, the fill at the first edge
    // after the L2 holds a credit and a request has been taken.
    wait (first_high_edge >= 0);
    lookup_edge = first_high_edge + 4;
    while (core_edges < lookup_edge) @(negedge core_clk);
    read_reset_state();
    lookup_valid = 1'b1;
    lookup_pc = 48'h0000_4a5c_3b40;
    miss_valid = 1'b1;
    miss_vline = 42'h0_0001_2d70;
    miss_pframe = 40'h00_0012_3456;
    @(negedge core_clk);
    lookup_valid = 1'b0;
    lookup_pc = '0;
    miss_valid = 1'b0;
    miss_vline = '0;
    miss_pframe = '0;

    while (!(credits > 0 && requests > 0) && core_edges < lookup_edge + 200) @(negedge core_clk);
    if (credits > 0 && requests > 0) begin
      fill_edge = core_edges;
      fill_valid = 1'b1;
      fill_tag = request_tag;
      fill_bitmap = 32'h0000_0001;
      fill_data = {496'd0, 16'h006f};
      @(negedge core_clk);
      fill_valid = 1'b0;
      fill_tag = '0;
      fill_bitmap = '0;
      fill_data = '0;
    end

    repeat (IdleCycles) @(negedge core_clk);
    read_reset_state();

    // Verdict
    $display("reset: released after %0.3f ns (core) and %0.3f ns (ring), E0 at core edge %0d",
             CoreResetLength, RingResetLength, first_high_edge);
    $display("reset: lookup at edge %0d answered at edge %0d, hit %b; %0d requests, %0d credits held, fill at edge %0d",
             lookup_edge, response_edge, response_hit, requests, credits, fill_edge);
    $display("reset: %0d output checks, %0d unknown", checks, x_errors);
    $display("reset: %0d state registers read, %0d unknown", state_registers, unknown_state.num());
    if (response_edge != lookup_edge + 7) $error("reset: the lookup at edge %0d was answered at edge %0d", lookup_edge, response_edge);
    if (responses != 1) $error("reset: %0d lookup responses, expected 1", responses);
    if (response_hit !== 1'b0) $error("reset: the first lookup after reset gave hit %b", response_hit);
    if (requests == 0) $error("reset: the miss made no prefetch request");
    if (fill_edge < 0) $error("reset: no fill could be sent");
    if (x_errors == 0 && unknown_state.num() == 0 && response_edge == lookup_edge + 7 && responses == 1
        && response_hit === 1'b0 && requests > 0 && fill_edge >= 0)
      $display("RESET XCHECK PASS");
    else
      $fatal(1, "RESET XCHECK FAIL");
    $finish;
  end

endmodule
