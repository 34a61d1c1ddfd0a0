// Self-checking top-level testbench of teruelo_btb
module teruelo_btb_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import teruelo_model::*;

  // Clocks

  real core_period = 0.8695;
  real ring_period = 10.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(ring_period * 0.31);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // Ports

  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        lookup_valid = 1'b0;
  logic [47:0] lookup_pc = '0;
  wire         lookup_resp_valid;
  wire         lookup_resp_hit;
  wire [2:0]   lookup_resp_type;
  wire [4:0]   lookup_resp_offset;
  wire [47:0]  lookup_resp_target;
  logic        miss_valid = 1'b0;
  logic [41:0] miss_vline = '0;
  logic [39:0] miss_pframe = '0;
  wire         pf_valid;
  logic        pf_ready = 1'b0;
  wire [45:0]  pf_pline;
  wire [5:0]   pf_tag;
  logic        fill_valid = 1'b0;
  logic [5:0]  fill_tag = '0;
  logic [511:0] fill_data = '0;
  logic [31:0] fill_bitmap = '0;
  wire         fill_credit;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0]  scan_out;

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
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Run control

  string test_name = "workload";
  int unsigned seed = 1;
  prng rng;
  int errors = 0;
  bit finished = 0;
  bit trace = 0;
  longint watchdog_edges = 200000;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR core edge %0d ring edge %0d: %s", edge_count, ring_edge, message);
    if (errors == 40)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", edge_count, message);
  endfunction

  // Models

  btb_model btb = new();
  prefetch_model prefetch = new();
  fill_path path = new();

  // Address helpers

  function automatic logic [39:0] frame_of(logic [35:0] page);
    logic [63:0] value;
    value = mix64({28'h51c_e9a1, page});
    return value[39:0];
  endfunction

  logic [35:0] page_of_frame [logic [39:0]];

  function automatic logic [39:0] frame_for_line(logic [41:0] vline);
    logic [39:0] frame;
    frame = frame_of(vline[41:6]);
    page_of_frame[frame] = vline[41:6];
    return frame;
  endfunction

  function automatic logic [41:0] region_line(logic [36:0] region, int index);
    logic [4:0] low;
    low = index[4:0];
    return {region, low};
  endfunction

  function automatic logic [47:0] line_pc(logic [41:0] line, int offset);
    logic [5:0] low;
    low = offset[5:0];
    return {line, low};
  endfunction

  // Regions whose lines fall in distinct bank sets and footprint sets
  function automatic void make_regions(int count, int first_low, ref logic [36:0] regions[$]);
    logic [36:0] region;
    regions.delete();
    for (int i = 0; i < count; i++) begin
      region = {rng.next(), rng.next()};
      region[4:0] = (first_low + i) % 32;
      region[7:5] = ((first_low + i) / 32) % 8;
      region[36] = 1'b0;
      regions.push_back(region);
    end
  endfunction

  // Core-side engine state

  longint edge_count = 0;
  bit core_in_reset = 1;
  bit core_seen_reset = 0;
  longint core_e0 = -1000;
  longint core_fall = -1000;
  real core_fall_times[$];
  real core_rise_times[$];

  typedef struct {
    longint stamp;
    logic [47:0] pc;
  } lookup_record_t;

  lookup_record_t lookups_in_flight[$];

  // Stimulus controls set by the tests

  typedef enum {LOOKUP_OFF, LOOKUP_FETCH, LOOKUP_RANDOM, LOOKUP_BLOCK, LOOKUP_LOOP} lookup_mode_t;
  lookup_mode_t lookup_mode = LOOKUP_OFF;
  logic [47:0] lookup_queue[$];
  logic [41:0] block_lines[$];
  int block_index = 0;
  logic [41:0] loop_line;
  logic [41:0] random_lines[$];
  logic [41:0] random_current = '0;
  int lookup_percent = 100;

  logic [36:0] fetch_regions[$];
  logic [47:0] fetch_pc = '0;
  int fetch_jump_percent = 4;

  typedef struct {
    logic [41:0] vline;
    logic [39:0] pframe;
    bit forced;
  } miss_request_t;

  miss_request_t miss_queue[$];
  bit miss_auto = 0;
  logic [36:0] miss_regions[$];
  int miss_region_next = 0;
  int miss_gap_min = 20;
  int miss_gap_max = 40;
  int miss_occupancy_limit = 2;
  longint next_auto_miss = 0;
  int miss_random_percent = 0;

  typedef enum {READY_ALWAYS, READY_NEVER, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 100;

  // L2

  typedef struct {
    int tag;
    logic [45:0] pline;
    logic [41:0] vline;
    longint ready_edge;
  } l2_entry_t;

  typedef struct {
    int tag;
    logic [45:0] pline;
    bit ignore_credit;
  } l2_inject_t;

  l2_entry_t l2_queue[$];
  l2_inject_t l2_injects[$];
  int script_banks[$];
  int script_starved = 0;
  bit l2_hold = 0;
  int l2_latency_min = 4;
  int l2_latency_max = 40;
  bit l2_random_order = 1;
  logic [3:0] l2_bank_mask = 4'hf;
  int l2_credits = 0;
  longint credits_granted = 0;
  longint credits_owed = 0;

  bit tag_outstanding [TAGS];
  logic [45:0] tag_pline [TAGS];
  logic [41:0] tag_vline [TAGS];
  logic [63:0] free_history [8];
  bit request_waiting = 0;
  logic [45:0] request_pline;
  logic [5:0] request_tag;
  longint request_first_edge = 0;

  // Counters kept by the bench since the last core reset

  longint count_lookups = 0;
  longint count_prefetches = 0;
  longint count_fills = 0;
  longint count_fills_dropped = 0;
  longint count_staged_low = 0;
  longint bank_lookups [BANKS];
  longint lookup_history [4096];
  longint bank_history [BANKS][4096];

  // Fill path model upkeep: the last edge with fill path traffic, the first edge at which
  // the model may come back in step, and how often it did
  longint path_busy_edge = 0;
  longint path_hold_edge = 0;
  int path_resyncs = 0;
  longint path_trace_edge = NEVER;
  int path_probed = 0;

  logic [41:0] inserted_lines[$];
  bit inserted_seen [logic [41:0]];

  // Measurements

  bit measuring = 0;
  longint measure_fills = 0;
  longint measure_cycles = 0;
  longint measure_stalls = 0;
  longint requests_seen = 0;
  longint fills_offered = 0;
  int latency_probe_edge = -1;
  int measured_latency = -1;
  int coverage_wide_tail = 0;
  int coverage_many = 0;
  int coverage_compressed = 0;
  int coverage_marked_plain = 0;

  // Reset tasks

  task automatic wait_edges(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Holds core_rst_n low for the given number of core cycles, switching on falling edges
  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_fall_times.push_back($realtime);
    ring_core_reset_marks($realtime);
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_rise_times.push_back($realtime);
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Minimum lengths: 64 core and 6 ring cycles for the core reset, 6 ring and 16 core cycles for the ring reset
  function automatic int core_reset_cycles();
    int cycles;
    cycles = 64;
    while (cycles * core_period < 6.0 * ring_period)
      cycles++;
    return cycles + 1;
  endfunction

  task automatic wait_core_ready();
    while (!(!core_in_reset && core_seen_reset))
      @(posedge core_clk);
    while (edge_count < core_e0 + 4)
      @(posedge core_clk);
  endtask

  // Core stimulus

  function automatic logic [47:0] fetch_step();
    logic [47:0] pc;
    logic [36:0] region;
    pc = fetch_pc;
    if (fetch_regions.size() == 0)
      return pc;
    if (rng.chance(fetch_jump_percent) || fetch_pc == 0) begin
      region = fetch_regions[rng.below(fetch_regions.size())];
      fetch_pc = line_pc(region_line(region, rng.below(32)), rng.below(64));
    end else begin
      fetch_pc = (fetch_pc & ~48'hf) + 48'h10;
      if (fetch_pc[47:11] != pc[47:11]) begin
        region = fetch_regions[rng.below(fetch_regions.size())];
        fetch_pc = line_pc(region_line(region, rng.below(32)), 0);
      end
    end
    return pc;
  endfunction

  function automatic void next_lookup(output bit valid, output logic [47:0] pc);
    valid = 0;
    pc = {rng.next(), rng.next()};
    if (lookup_queue.size() > 0) begin
      pc = lookup_queue.pop_front();
      valid = pc != '1;
      if (!valid)
        pc = {rng.next(), rng.next()};
      return;
    end
    if (lookup_mode != LOOKUP_OFF && !rng.chance(lookup_percent))
      return;
    case (lookup_mode)
      LOOKUP_FETCH: begin
        valid = 1;
        pc = fetch_step();
      end
      LOOKUP_RANDOM: begin
        if (random_lines.size() > 0) begin
          valid = 1;
          if (rng.chance(15))
            random_current = random_lines[rng.below(random_lines.size())];
          else
            random_current[4:0] = rng.below(32);
          pc = line_pc(random_current, rng.below(64));
        end
      end
      LOOKUP_BLOCK: begin
        valid = 1;
        pc = line_pc(block_lines[block_index % block_lines.size()], rng.below(64));
        block_index++;
      end
      LOOKUP_LOOP: begin
        valid = 1;
        pc = line_pc(loop_line, rng.below(64));
      end
      default: valid = 0;
    endcase
  endfunction

  function automatic void next_miss(output bit valid, output logic [41:0] vline, output logic [39:0] pframe);
    logic [36:0] region;
    valid = 0;
    vline = {rng.next(), rng.next()};
    pframe = {rng.next(), rng.next()};
    if (miss_queue.size() > 0) begin
      if (miss_queue[0].forced || prefetch.occupancy(edge_count + 1) <= miss_occupancy_limit) begin
        vline = miss_queue[0].vline;
        pframe = miss_queue[0].pframe;
        void'(miss_queue.pop_front());
        valid = 1;
      end
      return;
    end
    if (!miss_auto || miss_regions.size() == 0 || edge_count + 1 < next_auto_miss)
      return;
    if (prefetch.occupancy(edge_count + 1) > miss_occupancy_limit && !rng.chance(miss_random_percent))
      return;
    if (rng.chance(miss_random_percent))
      region = miss_regions[rng.below(miss_regions.size())];
    else
      region = miss_regions[miss_region_next++ % miss_regions.size()];
    vline = region_line(region, rng.below(32));
    pframe = frame_for_line(vline);
    valid = 1;
    next_auto_miss = edge_count + 1 + rng.range(miss_gap_min, miss_gap_max);
  endfunction

  function automatic int l2_pick(longint stamp);
    int candidates[$];
    foreach (l2_queue[i]) begin
      if (l2_queue[i].ready_edge > stamp)
        continue;
      if (!l2_bank_mask[l2_queue[i].vline[1:0]])
        continue;
      candidates.push_back(i);
      if (!l2_random_order)
        break;
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[rng.below(candidates.size())];
  endfunction

  // Lines whose content a test has laid out; the L2 returns them instead of the drawn code
  logic [511:0] crafted_data [logic [45:0]];
  logic [31:0] crafted_bitmap [logic [45:0]];

  function automatic void fill_content(logic [45:0] pline, output logic [511:0] data, output logic [31:0] bitmap);
    if (crafted_data.exists(pline)) begin
      data = crafted_data[pline];
      bitmap = crafted_bitmap[pline];
    end else begin
      line_content(pline, data, bitmap);
    end
  endfunction

  function automatic void send_fill(int tag, logic [45:0] pline);
    logic [511:0] data;
    logic [31:0] bitmap;
    fill_content(pline, data, bitmap);
    fill_valid = 1'b1;
    fill_tag = tag;
    fill_data = data;
    fill_bitmap = bitmap;
  endfunction

  // The fill of the request that the L2 holds at index
  function automatic void send_queued(int index);
    send_fill(l2_queue[index].tag, l2_queue[index].pline);
    l2_queue.delete(index);
  endfunction

  // Set by a test: the next request held by pf_ready is taken in the same cycle as a fill
  // that carries its tag and the content of handshake_fill_pline
  bit handshake_fill = 0;
  logic [45:0] handshake_fill_pline;
  longint handshake_fill_edge = -1;

  task automatic drive_core();
    bit valid;
    logic [47:0] pc;
    logic [41:0] vline;
    logic [39:0] pframe;
    int pick;
    longint next_edge;
    next_edge = edge_count + 1;

    next_lookup(valid, pc);
    lookup_valid = valid;
    lookup_pc = pc;

    next_miss(valid, vline, pframe);
    miss_valid = valid;
    miss_vline = vline;
    miss_pframe = pframe;

    case (ready_mode)
      READY_ALWAYS: pf_ready = 1'b1;
      READY_NEVER: pf_ready = 1'b0;
      default: pf_ready = rng.chance(ready_percent);
    endcase

    fill_valid = 1'b0;
    fill_tag = rng.next();
    fill_data = {16{rng.next()}};
    fill_bitmap = rng.next();
    if (handshake_fill && request_waiting && l2_credits > 0 && core_rst_n) begin
      pf_ready = 1'b1;
      send_fill(request_tag, handshake_fill_pline);
      handshake_fill = 0;
      handshake_fill_edge = next_edge;
    end else if (script_banks.size() > 0) begin
      // A scripted cycle: a fill of any line of the bank the L2 holds, or none
      pick = script_banks[0] < 0 || l2_credits == 0 ? -1 : -2;
      if (pick == -2)
        foreach (l2_queue[i])
          if (pick < 0 && l2_queue[i].vline[1:0] == script_banks[0])
            pick = i;
      if (pick == -2)
        script_starved++;
      if (pick >= 0)
        send_queued(pick);
      void'(script_banks.pop_front());
    end else if (l2_injects.size() > 0 && l2_injects[0].tag < 0) begin
      void'(l2_injects.pop_front());
    end else if (l2_injects.size() > 0 && (l2_injects[0].ignore_credit || l2_credits > 0)) begin
      send_fill(l2_injects[0].tag, l2_injects[0].pline);
      void'(l2_injects.pop_front());
    end else if (!l2_hold && l2_credits > 0 && core_rst_n) begin
      pick = l2_pick(next_edge);
      if (pick >= 0) begin
        send_queued(pick);
        fills_offered++;
      end else if (measuring) begin
        measure_stalls++;
      end
    end

    scan_en = 1'b0;
    scan_in = rng.next();
  endtask

  // Core checks, once per edge, just before the edge

  logic [63:0] outstanding_mask = '0;

  function automatic logic [63:0] free_tags();
    return ~outstanding_mask;
  endfunction

  function automatic int lowest_tag(logic [63:0] mask);
    for (int t = 0; t < TAGS; t++)
      if (mask[t])
        return t;
    return -1;
  endfunction

  function automatic void enter_core_reset();
    btb.reset();
    prefetch.reset();
    lookups_in_flight.delete();
    l2_queue.delete();
    l2_injects.delete();
    l2_credits = 0;
    credits_granted = 0;
    credits_owed = 0;
    for (int t = 0; t < TAGS; t++)
      tag_outstanding[t] = 0;
    outstanding_mask = '0;
    request_waiting = 0;
    count_lookups = 0;
    count_prefetches = 0;
    count_fills = 0;
    count_fills_dropped = 0;
    count_staged_low = 0;
    for (int b = 0; b < BANKS; b++)
      bank_lookups[b] = 0;
    inserted_lines.delete();
    inserted_seen.delete();
    registers_reset();
  endfunction

  // The model can no longer tell when the lines in flight are written: lookups may see them
  // from 7 edges after their fill, and must once the block is quiet again.
  function automatic void path_lose(string why);
    path_line_t items[$];
    path.lose(why, edge_count);
    if (edge_count + 160 > path_hold_edge)
      path_hold_edge = edge_count + 160;
    if (core_in_reset)
      return;
    path.pending(items);
    foreach (items[i])
      if (items[i].id >= 0)
        btb.set_window(items[i].line, items[i].id, items[i].fill_edge + INSERT_VISIBLE_EDGES, NEVER);
    note($sformatf("fill path model out of step: %s", why));
  endfunction

  function automatic void check_zero_outputs(string why);
    if (lookup_resp_valid !== 1'b0)
      fail($sformatf("lookup_resp_valid is %b %s", lookup_resp_valid, why));
    if (pf_valid !== 1'b0)
      fail($sformatf("pf_valid is %b %s", pf_valid, why));
    if (fill_credit !== 1'b0)
      fail($sformatf("fill_credit is %b %s", fill_credit, why));
  endfunction

  function automatic void check_core();
    longint stamp;
    bit taken;
    bit expect_response;
    lookup_record_t record;
    answer_t seen;
    logic [63:0] free;
    bit lowest_ok;
    bit handshake;
    int tag;
    int bank;
    logic [41:0] line;
    logic [35:0] page;
    l2_entry_t entry;
    longint id;
    bit maybe;
    bit credit_expected;
    bit path_was_exact;
    bit fill_tag_outstanding;
    int found;
    logic [115:0] slots;
    stamp = edge_count;

    // Reset
    if (!core_rst_n) begin
      if (!core_in_reset || !core_seen_reset) begin
        core_in_reset = 1;
        core_seen_reset = 1;
        core_fall = stamp;
        path.lose("core reset", stamp);
        enter_core_reset();
      end
      // Flip-flops start anywhere at power-on, so the first edges of the first reset are not judged.
      // The reset reaches the logic through the synchronizer and its stages, so outputs sampled at
      // F0 to F4 may still be active.
      if (stamp > 16 && stamp >= core_fall + 5) begin
        check_zero_outputs("while core_rst_n is low");
        if (lookup_resp_hit !== 1'b0 || lookup_resp_type !== 3'd0 || lookup_resp_offset !== 5'd0 || lookup_resp_target !== 48'd0
            || pf_pline !== 46'd0 || pf_tag !== 6'd0)
          fail("a data output is not 0 while core_rst_n is low");
      end
      free_history[stamp % 8] = '1;
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      core_e0 = stamp;
    end
    taken = stamp >= core_e0 + 4;

    if ($isunknown({lookup_resp_valid, pf_valid, fill_credit}))
      fail($sformatf("control output unknown: lookup_resp_valid %b pf_valid %b fill_credit %b", lookup_resp_valid, pf_valid, fill_credit));

    // Fill path: credit of this cycle, and the inserts written in it
    if (stamp == core_e0 + 4)
      path.restart(1, btb.lookup_enable, btb.insert_enable);
    if (taken) begin
      path_was_exact = path.exact;
      credit_expected = path.step(stamp);
      if (stamp >= path_trace_edge && stamp < path_trace_edge + 400)
        $display("[%0d] fill %b %011h credit %b/%b lookup %b %011h exact %0d %s", stamp, fill_valid && taken, tag_vline[fill_tag],
                 fill_credit, credit_expected, lookup_valid && taken, lookup_pc[47:6], path.exact, path.trace_text());
      if (path.exact && fill_credit !== credit_expected) begin
        fail($sformatf("fill_credit %b in cycle %0d, expected %b; %s", fill_credit, stamp, credit_expected, path.view()));
        path_lose($sformatf("fill_credit differed in cycle %0d", stamp));
      end else if (path_was_exact && !path.exact) begin
        path_lose(path.why_inexact);
      end
      foreach (path.written_ids[i]) begin
        if (path.written_ids[i] < 0)
          continue;
        btb.set_window(path.written_lines[i], path.written_ids[i], path.written_cycles[i] - 1, path.written_cycles[i] - 1);
        if (path.written_between[i].size() > 0)
          btb.free_victim(path.written_lines[i], path.written_ids[i], path.written_between[i]);
      end
    end

    // Lookup response
    expect_response = 0;
    while (lookups_in_flight.size() > 0 && lookups_in_flight[0].stamp < stamp - LOOKUP_LATENCY)
      void'(lookups_in_flight.pop_front());
    if (lookups_in_flight.size() > 0 && lookups_in_flight[0].stamp == stamp - LOOKUP_LATENCY) begin
      record = lookups_in_flight.pop_front();
      expect_response = 1;
    end
    if (latency_probe_edge >= 0 && lookup_resp_valid === 1'b1 && measured_latency < 0)
      measured_latency = stamp - latency_probe_edge;
    if (lookup_resp_valid !== expect_response) begin
      fail($sformatf("lookup_resp_valid %b, expected %b", lookup_resp_valid, expect_response));
    end else if (expect_response) begin
      seen.hit = lookup_resp_hit;
      seen.kind = lookup_resp_type;
      seen.offset = lookup_resp_offset;
      seen.target = lookup_resp_target;
      if ($isunknown({lookup_resp_hit, lookup_resp_type, lookup_resp_offset, lookup_resp_target}))
        fail("lookup response has unknown bits");
      else if (!btb.observe_lookup(record.pc, seen, record.stamp))
        fail($sformatf("lookup pc %012h (line %011h bank %0d set %0d) sampled at edge %0d answered %s%s%s",
                       record.pc, record.pc[47:6], record.pc[7:6], record.pc[15:8], record.stamp, answer_text(seen), btb.complaint,
                       btb.set_windows(record.pc[47:6])));
    end
    if (lookup_resp_valid !== 1'b1 && {lookup_resp_hit, lookup_resp_type, lookup_resp_offset, lookup_resp_target} !== '0)
      fail("lookup response data not 0 while lookup_resp_valid is 0");
    if (lookup_resp_valid === 1'b1 && !lookup_resp_hit && {lookup_resp_type, lookup_resp_offset, lookup_resp_target} !== '0)
      fail("lookup response without a hit has nonzero type, offset or target");

    // A request taken at this edge makes its tag outstanding only after the edge, so a fill
    // of that tag sampled at the same edge is stray
    fill_tag_outstanding = tag_outstanding[fill_tag];

    // Prefetch requests
    free = free_tags();
    if (stamp < core_e0 + 5 && pf_valid === 1'b1)
      fail("pf_valid before E5");
    handshake = 0;
    if (pf_valid === 1'b1) begin
      if (free == 0)
        fail("pf_valid with all 64 tags outstanding");
      if (tag_outstanding[pf_tag])
        fail($sformatf("request carries tag %0d, which is outstanding", pf_tag));
      if (request_waiting) begin
        if (pf_pline !== request_pline || pf_tag !== request_tag)
          fail($sformatf("request changed from %012h tag %0d to %012h tag %0d before it was taken",
                         request_pline, request_tag, pf_pline, pf_tag));
      end else begin
        request_first_edge = stamp;
        // The tag may have been chosen a few cycles before the request shows, from the
        // tags free after that cycle's request and before that cycle's fill.
        lowest_ok = lowest_tag(free) == pf_tag;
        for (int k = 1; k < 4; k++)
          if (lowest_tag(free_history[(stamp - k) % 8]) == pf_tag)
            lowest_ok = 1;
        if (!lowest_ok)
          fail($sformatf("request takes tag %0d, the lowest free tag is %0d", pf_tag, lowest_tag(free)));
      end
      handshake = pf_ready;
    end else begin
      if (request_waiting)
        fail($sformatf("request %012h tag %0d withdrawn before it was taken", request_pline, request_tag));
      if (pf_pline !== 46'd0 || pf_tag !== 6'd0)
        fail("pf_pline or pf_tag not 0 while pf_valid is 0");
    end
    if (trace && (pf_valid === 1'b1 || fill_valid))
      $display("[%0d] pf %b ready %b tag %0d pline %012h | fill %b tag %0d | lowest free %0d outstanding %016h credits %0d",
               stamp, pf_valid, pf_ready, pf_tag, pf_pline, fill_valid, fill_tag, lowest_tag(free), outstanding_mask, l2_credits);
    free_history[stamp % 8] = handshake ? free & ~(64'h1 << pf_tag) : free;
    request_waiting = pf_valid === 1'b1 && !pf_ready;
    request_pline = pf_pline;
    request_tag = pf_tag;
    if (handshake) begin
      tag = pf_tag;
      tag_outstanding[tag] = 1;
      outstanding_mask[tag] = 1'b1;
      tag_pline[tag] = pf_pline;
      if (page_of_frame.exists(pf_pline[45:6])) begin
        page = page_of_frame[pf_pline[45:6]];
      end else begin
        fail($sformatf("request %012h names a frame that no miss carried", pf_pline));
        page = '0;
      end
      tag_vline[tag] = {page, pf_pline[5:0]};
      entry.tag = tag;
      entry.pline = pf_pline;
      entry.vline = tag_vline[tag];
      entry.ready_edge = stamp + rng.range(l2_latency_min, l2_latency_max);
      l2_queue.push_back(entry);
      requests_by_bank[entry.vline[1:0]]++;
      count_prefetches++;
      requests_seen++;
      if (!prefetch.take_request(pf_pline, request_first_edge, stamp))
        fail($sformatf("request %012h tag %0d: %s", pf_pline, tag, prefetch.complaint));
    end

    // Fills
    if (fill_valid && taken) begin
      if (l2_credits == 0) begin
        count_fills_dropped++;
      end else begin
        l2_credits--;
        credits_owed++;
        if (fill_tag_outstanding) begin
          tag_outstanding[fill_tag] = 0;
          outstanding_mask[fill_tag] = 1'b0;
          count_fills++;
          if (measuring)
            measure_fills++;
          line = tag_vline[fill_tag];
          bank = line[1:0];
          slots = predecode(fill_data, fill_bitmap, found);
          if (found > 4)
            coverage_many++;
          if (fill_bitmap[31] && fill_data[497:496] == 2'b11)
            coverage_wide_tail++;
          id = btb.add_insert(line, fill_data, fill_bitmap, path.exact ? NEVER : stamp + INSERT_VISIBLE_EDGES);
          if (btb.complaint.len() > 0 && btb.complaint.substr(0, 3) == "more") begin
            fail(btb.complaint);
            btb.complaint = "";
          end
          path.add_fill(stamp, 0, id, line);
          if (!inserted_seen.exists(line)) begin
            inserted_seen[line] = 1;
            inserted_lines.push_back(line);
          end
        end else begin
          count_fills_dropped++;
          path.add_fill(stamp, 1, -1, '0);
        end
      end
      path_busy_edge = stamp;
    end

    // Credits
    if (fill_credit === 1'b1) begin
      if (stamp < core_e0 + 5)
        fail("fill_credit before E5");
      credits_granted++;
      l2_credits++;
      path_busy_edge = stamp;
      if (credits_granted > CREDITS + credits_owed)
        fail($sformatf("%0d credits granted against %0d returns, more than the 64 of the staging buffer",
                       credits_granted, credits_owed));
    end
    if (stamp == core_e0 + 5 && fill_credit !== 1'b1)
      fail("no credit at E5");
    if (stamp == core_e0 + 68 && credits_granted < CREDITS)
      fail($sformatf("only %0d credits granted by E68", credits_granted));

    // New lookup
    if (lookup_valid && taken) begin
      record.stamp = stamp;
      record.pc = lookup_pc;
      lookups_in_flight.push_back(record);
      line = lookup_pc[47:6];
      bank = line[1:0];
      path.add_lookup(stamp, line);
      path_busy_edge = stamp;
      count_lookups++;
      bank_lookups[bank]++;
      prefetch.train(line, stamp);
      if (prefetch.complaint.len() > 0 && prefetch.complaint.substr(0, 3) == "more") begin
        fail(prefetch.complaint);
        prefetch.complaint = "";
      end
    end
    lookup_history[stamp % 4096] = count_lookups;
    for (int b = 0; b < BANKS; b++)
      bank_history[b][stamp % 4096] = bank_lookups[b];

    // New miss
    if (miss_valid && taken) begin
      maybe = prefetch.occupancy(stamp) >= 4;
      void'(frame_for_line(miss_vline));
      if (miss_pframe != frame_of(miss_vline[41:6]))
        fail("bench drove a miss frame outside its map");
      prefetch.add_miss(miss_vline, miss_pframe, stamp, maybe);
    end

    // Model upkeep; at a quiet point every insert is done and the fill path is known again
    if (taken && !path.exact && stamp >= path_hold_edge && stamp - path_busy_edge >= 40 && l2_credits == CREDITS) begin
      btb.settle_all();
      path.restart(0, btb.lookup_enable, btb.insert_enable);
      path_resyncs++;
      note("fill path model back in step at a quiet point");
    end
    btb.settle(stamp - LOOKUP_LATENCY + 1);
    if (!prefetch.tick(stamp, pf_valid === 1'b1, free_tags() != 0))
      fail(prefetch.complaint);
    if (measuring)
      measure_cycles++;
  endfunction

  // Core engine: drive on the falling edge, check shortly before the rising edge
  initial begin
    forever begin
      @(negedge core_clk);
      drive_core();
      #(core_period * 0.3);
      edge_count++;
      check_core();
    end
  end

  // Register model

  localparam int TOP_NODE = 0;
  localparam int NODES = 5;
  localparam int RING_SPACING = 16;

  function automatic int bank_of_node(int node);
    case (node)
      1: return 0;
      2: return 1;
      3: return 3;
      default: return 2;
    endcase
  endfunction

  function automatic int node_of_bank(int bank);
    case (bank)
      0: return 1;
      1: return 2;
      3: return 3;
      default: return 4;
    endcase
  endfunction

  logic [1:0] node_config [NODES];
  logic [1:0] config_before_reset [NODES];
  bit written [NODES][8];
  logic [31:0] written_value [NODES][8];
  longint written_low [NODES][8];
  longint written_high [NODES][8];
  bit alternative [NODES][9];
  logic [31:0] alternative_value [NODES][9];

  function automatic void registers_reset();
    for (int n = 0; n < NODES; n++) begin
      config_before_reset[n] = node_config[n];
      node_config[n] = 2'b11;
      for (int i = 0; i < 9; i++) begin
        if (i < 8)
          written[n][i] = 0;
        alternative[n][i] = 0;
      end
    end
  endfunction

  function automatic int counter_count(int node);
    return node == TOP_NODE ? 8 : 5;
  endfunction

  // Count since reset of one counter, as a range where the model leaves it open
  function automatic void raw_range(int node, int index, output longint low, output longint high);
    int bank;
    low = 0;
    high = 0;
    if (node == TOP_NODE) begin
      case (index)
        0: begin low = count_lookups; high = low; end
        1: begin
          low = prefetch.misses_sure + prefetch.maybe_accepted;
          high = prefetch.misses_taken - prefetch.maybe_dropped;
        end
        2: begin
          low = prefetch.maybe_dropped;
          high = prefetch.misses_taken - prefetch.misses_sure - prefetch.maybe_accepted;
        end
        3: begin low = count_prefetches; high = low; end
        4: begin low = count_fills; high = low; end
        5: begin low = count_staged_low; high = count_fills; end
        6: begin low = count_fills_dropped; high = low; end
        default: begin low = 0; high = prefetch.training_droppable; end
      endcase
    end else begin
      bank = bank_of_node(node);
      case (index)
        0: begin low = bank_lookups[bank]; high = low; end
        1: begin low = btb.hits[bank]; high = low; end
        2: begin low = btb.inserts[bank]; high = low; end
        3: begin low = btb.branches_dropped[bank]; high = low; end
        default: begin low = 0; high = btb.repeat_lookups[bank]; end
      endcase
    end
  endfunction

  function automatic bit register_exists(int node, logic [7:0] address);
    if (address == 8'h00)
      return 1;
    return address >= 8'h10 && address < 8'h10 + counter_count(node);
  endfunction

  // Range that a read done at the time of header_core_edge or later may return
  function automatic void register_range(int node, logic [7:0] address, longint header_core_edge,
                                         output longint low, output longint high);
    int index;
    longint raw_low;
    longint raw_high;
    longint early;
    if (address == 8'h00) begin
      low = node_config[node];
      high = low;
      return;
    end
    if (!register_exists(node, address)) begin
      low = 0;
      high = 0;
      return;
    end
    index = address - 8'h10;
    raw_range(node, index, raw_low, raw_high);
    // Lookup counters move every cycle, so they are judged against the count some
    // cycles before the read frame, which covers the ring-to-core delay.
    if (index == 0) begin
      early = header_core_edge - 40;
      if (early >= core_e0 && edge_count - early < 4000)
        raw_low = node == TOP_NODE ? lookup_history[early % 4096] : bank_history[bank_of_node(node)][early % 4096];
      else if (early < core_e0)
        raw_low = 0;
    end
    if (written[node][index]) begin
      low = written_value[node][index] + raw_low - written_high[node][index];
      high = written_value[node][index] + raw_high - written_low[node][index];
      if (low < longint'(written_value[node][index]))
        low = written_value[node][index];
    end else begin
      low = raw_low;
      high = raw_high;
    end
  endfunction

  function automatic bit value_in_range(logic [31:0] value, longint low, longint high);
    logic [31:0] distance;
    logic [31:0] width;
    distance = value - low[31:0];
    width = high[31:0] - low[31:0];
    return high >= low && distance <= width;
  endfunction

  function automatic void register_write(int node, logic [7:0] address, logic [31:0] data, longint header_core_edge);
    int index;
    int bank;
    if (address == 8'h00) begin
      // The write takes effect at an edge that the ring's clock crossing decides
      if (node != TOP_NODE && data[1:0] != node_config[node])
        path_lose($sformatf("CONFIG write %0d to bank %0d", data[1:0], bank_of_node(node)));
      node_config[node] = data[1:0];
      if (node == TOP_NODE) begin
        prefetch.prefetch_enable = data[0];
        prefetch.training_enable = data[1];
      end else begin
        bank = bank_of_node(node);
        btb.lookup_enable[bank] = data[0];
        btb.insert_enable[bank] = data[1];
      end
      return;
    end
    if (!register_exists(node, address))
      return;
    index = address - 8'h10;
    written[node][index] = 1;
    written_value[node][index] = data;
    raw_range(node, index, written_low[node][index], written_high[node][index]);
    // A lookup counter written under traffic takes the value at an unknown cycle of the
    // transfer; lookups come at most one a cycle, which bounds the count either side.
    if (index == 0 && header_core_edge - 40 >= core_e0 && edge_count - header_core_edge < 4000) begin
      written_low[node][index] = node == TOP_NODE ? lookup_history[(header_core_edge - 40) % 4096]
                                                  : bank_history[bank_of_node(node)][(header_core_edge - 40) % 4096];
      written_high[node][index] = written_high[node][index] + 200;
    end
  endfunction

  function automatic logic [31:0] register_value(int node, logic [7:0] address);
    longint low;
    longint high;
    register_range(node, address, edge_count, low, high);
    return low[31:0];
  endfunction

  // Ring master

  typedef struct {
    int id;
    logic [47:0] bytes;
    int gap;
    longint header_edge;
    real header_time;
    longint header_core_edge;
  } ring_frame_t;

  typedef struct {
    longint stamp;
    int id;
    int index;
  } ring_expect_t;

  typedef struct {
    longint accept_edge;
    real accept_time;
    bit write_open;
    logic [7:0] write_address;
    logic [31:0] write_old;
    bit read_pending;
    logic [7:0] read_address;
    real read_time;
    longint read_core_edge;
    bit read_maybe_abandoned;
    bit read_reset_after;
    logic [31:0] read_config;
    int overrun;
  } node_state_t;

  longint ring_edge = 0;
  bit ring_in_reset = 1;
  bit ring_seen_reset = 0;
  longint ring_e0 = -1000;
  longint ring_fall = -1000;
  ring_frame_t ring_pending[$];
  ring_frame_t ring_sent [int];
  logic [47:0] ring_received [int];
  logic [47:0] ring_result [int];
  bit ring_lost [int];
  bit ring_done [int];
  int ring_next_id = 0;
  bit ring_sending = 0;
  int ring_byte = 0;
  ring_frame_t ring_current;
  int ring_idle = 100;
  ring_expect_t ring_expect[$];
  node_state_t nodes [NODES];
  longint node_last_access [NODES];
  int overruns_seen = 0;
  int core_reset_drops = 0;

  function automatic void nodes_reset();
    for (int n = 0; n < NODES; n++) begin
      nodes[n].accept_edge = -1000;
      nodes[n].write_open = 0;
      nodes[n].read_pending = 0;
      nodes[n].read_maybe_abandoned = 0;
      nodes[n].read_reset_after = 0;
      nodes[n].overrun = 0;
    end
  endfunction

  // Core reset seen from a ring node at time t: 0 out of reset, 1 in reset, 2 either
  function automatic int core_reset_view(real t);
    int view;
    real rise;
    view = 0;
    foreach (core_fall_times[i]) begin
      rise = (i < core_rise_times.size()) ? core_rise_times[i] : 1.0e18;
      if (t >= core_fall_times[i] + 4 * ring_period && t <= rise)
        return 1;
      if (t >= core_fall_times[i] - ring_period && t < core_fall_times[i] + 4 * ring_period)
        view = 2;
      if (t > rise && t <= rise + 8 * ring_period)
        view = 2;
    end
    return view;
  endfunction

  function automatic real core_fall_after(real t);
    foreach (core_fall_times[i])
      if (core_fall_times[i] > t)
        return core_fall_times[i];
    return -1.0;
  endfunction

  // A core reset abandons what the core domain has not finished
  function automatic void ring_core_reset_marks(real t);
    for (int n = 0; n < NODES; n++) begin
      if (nodes[n].read_pending) begin
        nodes[n].read_reset_after = 1;
        if (t < nodes[n].read_time + 16 * ring_period)
          nodes[n].read_maybe_abandoned = 1;
      end
    end
  endfunction

  // Writes that may not have reached the core domain before a ring reset
  function automatic void ring_reset_begin();
    logic [47:0] bytes;
    int node;
    int index;
    for (int n = 0; n < NODES; n++) begin
      if (nodes[n].write_open && ring_edge < nodes[n].accept_edge + RING_SPACING) begin
        index = nodes[n].write_address == 8'h00 ? 8 : nodes[n].write_address - 8'h10;
        alternative[n][index] = 1;
        alternative_value[n][index] = nodes[n].write_old;
      end
    end
    foreach (ring_sent[id]) begin
      bytes = ring_sent[id].bytes;
      node = bytes[7:5];
      if (bytes[4:3] == 2'd1 && node < NODES && register_exists(node, bytes[15:8])) begin
        index = bytes[15:8] == 8'h00 ? 8 : bytes[15:8] - 8'h10;
        alternative[node][index] = 1;
        alternative_value[node][index] = bytes[47:16];
      end
    end
  endfunction

  function automatic void check_overrun(int node, bit overrun, string what);
    if (nodes[node].overrun != 2 && overrun != nodes[node].overrun)
      fail($sformatf("node %0d %s shows overrun %0d, expected %0d", node, what, overrun, nodes[node].overrun));
  endfunction

  function automatic void check_read_value(int node, logic [31:0] value);
    longint low;
    longint high;
    int index;
    logic [7:0] address;
    address = nodes[node].read_address;
    if (nodes[node].read_reset_after) begin
      if (address == 8'h00 && value !== {30'd0, nodes[node].read_config})
        fail($sformatf("node %0d CONFIG read before a core reset returned %h, expected %h", node, value, nodes[node].read_config));
      return;
    end
    register_range(node, address, nodes[node].read_core_edge, low, high);
    index = address == 8'h00 ? 8 : address - 8'h10;
    if (register_exists(node, address) && alternative[node][index]) begin
      if (value == alternative_value[node][index]) begin
        note($sformatf("node %0d register %02h kept the value from before the ring reset", node, address));
        if (address == 8'h00)
          register_write(node, address, value, edge_count);
        else begin
          written[node][index] = 1;
          written_value[node][index] = value;
          raw_range(node, index, written_low[node][index], written_high[node][index]);
        end
        alternative[node][index] = 0;
        return;
      end
      alternative[node][index] = 0;
    end
    if (!value_in_range(value, low, high))
      fail($sformatf("node %0d register %02h read %0d (%h), expected %0d to %0d", node, address, value, value, low, high));
  endfunction

  function automatic void ring_frame_done(ring_frame_t frame, logic [47:0] got);
    logic [7:0] header;
    logic [2:0] hop;
    logic [1:0] operation;
    bit taken;
    int target;
    int remaining;
    int view;
    int busy;
    int ready;
    bit ok;
    bit overrun;
    real t;
    real reset_after;
    int index;
    header = frame.bytes[7:0];
    hop = header[7:5];
    operation = header[4:3];
    taken = header[2];
    target = -1;
    remaining = hop;
    for (int p = 0; p < NODES; p++) begin
      if (remaining == 0 && operation != 0 && !taken) begin
        target = p;
        break;
      end
      if (remaining > 0)
        remaining--;
    end
    if (got[15:8] !== frame.bytes[15:8])
      fail($sformatf("ring frame address changed from %h to %h", frame.bytes[15:8], got[15:8]));
    if (target < 0) begin
      if (got !== {frame.bytes[47:8], remaining[2:0], operation, taken, header[1:0]})
        fail($sformatf("ring frame %012h passed as %012h, expected %012h", frame.bytes, got,
                       {frame.bytes[47:8], remaining[2:0], operation, taken, header[1:0]}));
      return;
    end
    if (got[7:2] !== {3'd0, operation, 1'b1})
      fail($sformatf("ring frame %012h taken by node %0d came back with header %h", frame.bytes, target, got[7:0]));
    ok = got[1];
    overrun = got[0];
    t = frame.header_time + target * ring_period;
    view = core_reset_view(t);
    if (operation == 2'd3) begin
      if (!nodes[target].read_pending)
        ready = 0;
      else if (nodes[target].read_maybe_abandoned)
        ready = 2;
      else
        ready = (t >= nodes[target].read_time + 15.5 * ring_period) ? 1 : 2;
      check_overrun(target, overrun, "collect");
      nodes[target].overrun = 0;
      if (ok) begin
        if (ready == 0)
          fail($sformatf("collect at node %0d returned %h with no value fetched", target, got[47:16]));
        else
          check_read_value(target, got[47:16]);
        nodes[target].read_pending = 0;
      end else begin
        if (ready == 1)
          fail($sformatf("collect at node %0d found no value although its read was done", target));
        if (got[47:16] !== frame.bytes[47:16])
          fail("collect without a value changed the data bytes");
      end
      return;
    end
    if (got[47:16] !== frame.bytes[47:16])
      fail("write or read frame changed its data bytes");
    busy = (frame.header_edge < nodes[target].accept_edge + RING_SPACING) ? 2 : 0;
    reset_after = core_fall_after(t);
    if (ok) begin
      if (view == 1)
        fail($sformatf("node %0d accepted a %s while the core domain was in reset", target, operation == 1 ? "write" : "read"));
      check_overrun(target, overrun, "accepted access");
      nodes[target].overrun = overrun;
      nodes[target].accept_edge = frame.header_edge;
      nodes[target].accept_time = t;
      if (operation == 2'd2) begin
        nodes[target].write_open = 0;
        nodes[target].read_pending = 1;
        nodes[target].read_address = frame.bytes[15:8];
        nodes[target].read_time = t;
        nodes[target].read_core_edge = frame.header_core_edge;
        nodes[target].read_maybe_abandoned = reset_after >= 0 && reset_after < t + 16 * ring_period;
        nodes[target].read_reset_after = reset_after >= 0;
        nodes[target].read_config = reset_after >= 0 ? config_before_reset[target] : node_config[target];
      end else begin
        nodes[target].write_open = register_exists(target, frame.bytes[15:8]);
        nodes[target].write_address = frame.bytes[15:8];
        nodes[target].write_old = register_value(target, frame.bytes[15:8]);
        if (reset_after < 0)
          register_write(target, frame.bytes[15:8], frame.bytes[47:16], frame.header_core_edge);
      end
      return;
    end
    if (view == 0 && busy == 0)
      fail($sformatf("node %0d refused a %s while idle and out of core reset", target, operation == 1 ? "write" : "read"));
    if (view == 1 && busy == 0) begin
      check_overrun(target, overrun, "access dropped in core reset");
      core_reset_drops++;
    end else if (view == 0) begin
      if (nodes[target].overrun == 1 && !overrun)
        fail($sformatf("node %0d lost its overrun flag", target));
      nodes[target].overrun = 1;
      overruns_seen++;
    end else begin
      nodes[target].overrun = overrun ? 1 : (nodes[target].overrun == 1 ? 1 : 2);
    end
  endfunction

  function automatic void drive_ring();
    ring_expect_t expect_entry;
    longint next_edge;
    next_edge = ring_edge + 1;
    ring_in_valid = 1'b0;
    ring_in_data = rng.next();
    if (!ring_sending && ring_rst_n && !ring_in_reset && next_edge >= ring_e0 + 4
        && ring_pending.size() > 0 && ring_idle >= ring_pending[0].gap) begin
      ring_current = ring_pending.pop_front();
      ring_current.header_edge = next_edge;
      ring_current.header_time = $realtime + ring_period / 2.0;
      ring_current.header_core_edge = edge_count;
      ring_sent[ring_current.id] = ring_current;
      if (ring_current.bytes[4:3] == 2'd1 || ring_current.bytes[4:3] == 2'd2)
        node_last_access[ring_current.bytes[7:5]] = next_edge;
      ring_sending = 1;
      ring_byte = 0;
    end
    if (ring_sending) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_current.bytes[8*ring_byte +: 8];
      expect_entry.stamp = next_edge + 6;
      expect_entry.id = ring_current.id;
      expect_entry.index = ring_byte;
      ring_expect.push_back(expect_entry);
      ring_byte++;
      if (ring_byte == 6) begin
        ring_sending = 0;
        ring_idle = 0;
      end
    end else begin
      ring_idle++;
    end
  endfunction

  function automatic void check_ring();
    ring_expect_t expect_entry;
    logic [47:0] received;
    int id;
    if (!ring_rst_n) begin
      if (!ring_in_reset || !ring_seen_reset) begin
        ring_in_reset = 1;
        ring_seen_reset = 1;
        ring_fall = ring_edge;
        path_lose("ring reset");
        ring_reset_begin();
        nodes_reset();
        foreach (ring_sent[id_lost]) begin
          ring_lost[id_lost] = 1;
          ring_result[id_lost] = '0;
          ring_done[id_lost] = 1;
        end
        ring_sent.delete();
        ring_received.delete();
        ring_expect.delete();
        ring_sending = 0;
      end
      if (ring_edge > 8 && ring_edge >= ring_fall + 5 && (ring_out_valid !== 1'b0 || ring_out_data !== 8'd0))
        fail($sformatf("ring output %b %h while ring_rst_n is low", ring_out_valid, ring_out_data));
      return;
    end
    if (ring_in_reset) begin
      ring_in_reset = 0;
      ring_e0 = ring_edge;
    end
    if ($isunknown(ring_out_valid))
      fail("ring_out_valid unknown");
    if (ring_expect.size() > 0 && ring_expect[0].stamp == ring_edge) begin
      expect_entry = ring_expect.pop_front();
      id = expect_entry.id;
      if (ring_out_valid !== 1'b1) begin
        fail($sformatf("ring byte %0d of frame %0d missing six ring edges after it went in", expect_entry.index, id));
      end
      received = ring_received.exists(id) ? ring_received[id] : '0;
      received[8*expect_entry.index +: 8] = ring_out_data;
      ring_received[id] = received;
      if (expect_entry.index == 5 && ring_sent.exists(id)) begin
        ring_frame_done(ring_sent[id], ring_received[id]);
        ring_result[id] = ring_received[id];
        ring_lost[id] = 0;
        ring_done[id] = 1;
        ring_sent.delete(id);
        ring_received.delete(id);
      end
    end else if (ring_out_valid !== 1'b0 || ring_out_data !== 8'd0) begin
      fail($sformatf("ring output %b %h with no byte due", ring_out_valid, ring_out_data));
    end
  endfunction

  initial begin
    nodes_reset();
    for (int n = 0; n < NODES; n++)
      node_last_access[n] = -1000;
    forever begin
      @(negedge ring_clk);
      drive_ring();
      #(ring_period * 0.3);
      ring_edge++;
      check_ring();
    end
  end

  // Ring transactions for the tests

  function automatic logic [7:0] ring_header(int node, int operation);
    logic [2:0] hop;
    logic [1:0] code;
    hop = node[2:0];
    code = operation[1:0];
    return {hop, code, 3'b000};
  endfunction

  task automatic ring_transfer(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data,
                               input int gap, output logic [47:0] result, output bit lost);
    ring_frame_t frame;
    int id;
    id = ring_next_id++;
    frame.id = id;
    frame.bytes = {data, address, header};
    frame.gap = gap;
    ring_pending.push_back(frame);
    while (!(ring_done.exists(id)))
      @(posedge ring_clk);
    result = ring_result[id];
    lost = ring_lost[id];
    ring_done.delete(id);
    ring_result.delete(id);
    ring_lost.delete(id);
  endtask

  // Post a frame without waiting for it
  function automatic int ring_post(logic [7:0] header, logic [7:0] address, logic [31:0] data, int gap);
    ring_frame_t frame;
    frame.id = ring_next_id++;
    frame.bytes = {data, address, header};
    frame.gap = gap;
    ring_pending.push_back(frame);
    return frame.id;
  endfunction

  task automatic ring_collect_result(int id, output logic [47:0] result, output bit lost);
    while (!(ring_done.exists(id)))
      @(posedge ring_clk);
    result = ring_result[id];
    lost = ring_lost[id];
    ring_done.delete(id);
    ring_result.delete(id);
    ring_lost.delete(id);
  endtask

  task automatic ring_space(int node);
    while (ring_edge + 1 < node_last_access[node] + RING_SPACING || ring_in_reset || ring_edge < ring_e0 + 2)
      @(posedge ring_clk);
  endtask

  task automatic ring_write(int node, logic [7:0] address, logic [31:0] data, output bit ok);
    logic [47:0] result;
    bit lost;
    ring_space(node);
    ring_transfer(ring_header(node, 1), address, data, 1, result, lost);
    ok = !lost && result[1];
  endtask

  task automatic ring_read(int node, logic [7:0] address, output logic [31:0] value, output bit ok);
    logic [47:0] result;
    bit lost;
    longint header_edge;
    ring_space(node);
    ring_transfer(ring_header(node, 2), address, rng.next(), 1, result, lost);
    ok = 0;
    value = '0;
    if (lost || !result[1])
      return;
    header_edge = node_last_access[node];
    while (ring_edge + 1 < header_edge + RING_SPACING)
      @(posedge ring_clk);
    ring_transfer(ring_header(node, 3), 8'h00, rng.next(), 1, result, lost);
    ok = !lost && result[1];
    value = result[47:16];
  endtask

  int ring_threads = 0;

  // Registers of every node, one thread per node; values are checked as the collects return.
  // Bit 0 of a mask selects CONFIG and bit i+1 the counter at 0x10+i.
  task automatic ring_check_registers(logic [8:0] top_mask, logic [5:0] bank_mask, bit unlisted);
    ring_threads = NODES;
    for (int n = 0; n < NODES; n++) begin
      automatic int node = n;
      automatic logic [8:0] mask = (n == TOP_NODE) ? top_mask : {3'd0, bank_mask};
      fork
        begin
          logic [31:0] value;
          bit ok;
          for (int i = 0; i <= counter_count(node); i++) begin
            if (!mask[i])
              continue;
            ring_read(node, i == 0 ? 8'h00 : 8'h10 + i - 1, value, ok);
            if (!ok)
              fail($sformatf("node %0d register %02h read not served", node, i == 0 ? 8'h00 : 8'h10 + i - 1));
          end
          if (unlisted) begin
            ring_read(node, node == TOP_NODE ? 8'h18 : 8'h15, value, ok);
            if (!ok || value != 0)
              fail($sformatf("node %0d unlisted register read %0d %h", node, ok, value));
          end
          ring_threads--;
        end
      join_none
    end
    while (ring_threads > 0)
      @(posedge ring_clk);
  endtask

  task automatic ring_set_config(int node, logic [1:0] value);
    bit ok;
    ring_write(node, 8'h00, {30'd0, value}, ok);
    if (!ok)
      fail($sformatf("CONFIG write to node %0d refused", node));
    wait_ring(RING_SPACING);
  endtask

  // Request log for directed checks

  logic [45:0] request_log[$];
  int request_tag_log[$];

  always @(posedge core_clk) begin
    if (core_rst_n && pf_valid === 1'b1 && pf_ready) begin
      request_log.push_back(pf_pline);
      request_tag_log.push_back(pf_tag);
    end
  end

  // Common steps

  task automatic power_on();
    core_fall_times.push_back(0.0);
    wait_edges(core_reset_cycles());
    fork
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_rise_times.push_back($realtime);
      end
    join
    wait_core_ready();
    while (!(!ring_in_reset && ring_edge >= ring_e0 + 4))
      @(posedge ring_clk);
    // Credits come one a cycle from E5, so all 64 are back by E68
    wait_edges(70);
  endtask

  task automatic wait_lookups();
    while (lookup_queue.size() > 0)
      wait_edges(1);
    wait_edges(LOOKUP_LATENCY + 2);
  endtask

  task automatic wait_misses();
    while (miss_queue.size() > 0)
      wait_edges(1);
  endtask

  // A lookup in each line of the footprint, in fetch order
  task automatic train_region(logic [36:0] region, logic [31:0] footprint);
    for (int i = 0; i < 32; i++) begin
      if (!footprint[i])
        continue;
      lookup_queue.push_back(line_pc(region_line(region, i), rng.below(64)));
    end
  endtask

  // Eight regions of twenty lines push every trained region out to the footprint table
  task automatic flush_training(ref logic [36:0] cold[$]);
    for (int r = 0; r < 8; r++)
      train_region(cold[r % cold.size()], 32'h000f_ffff);
  endtask

  function automatic void add_miss(logic [41:0] line, bit forced);
    miss_request_t request;
    request.vline = line;
    request.pframe = frame_for_line(line);
    request.forced = forced;
    miss_queue.push_back(request);
  endfunction

  task automatic traffic_defaults();
    lookup_mode = LOOKUP_FETCH;
    lookup_percent = 100;
    fetch_jump_percent = 4;
    miss_auto = 1;
    miss_gap_min = 20;
    miss_gap_max = 40;
    miss_occupancy_limit = 2;
    miss_random_percent = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    l2_hold = 0;
    l2_latency_min = 4;
    l2_latency_max = 60;
    l2_random_order = 1;
    l2_bank_mask = 4'hf;
  endtask

  // Stop traffic, let the block finish every request and return every credit
  task automatic quiesce();
    longint start;
    longint quiet;
    start = edge_count;
    quiet = 0;
    lookup_mode = LOOKUP_OFF;
    lookup_queue.delete();
    miss_auto = 0;
    miss_queue.delete();
    ready_mode = READY_ALWAYS;
    l2_hold = 0;
    l2_bank_mask = 4'hf;
    l2_latency_min = 1;
    l2_latency_max = 8;
    while (quiet < 150) begin
      wait_edges(1);
      if (l2_queue.size() == 0 && free_tags() == '1 && l2_credits == CREDITS && pf_valid !== 1'b1)
        quiet++;
      else
        quiet = 0;
      if (edge_count - start > 30000) begin
        fail($sformatf("block not idle after 30000 cycles: %0d requests at the L2, %0d tags outstanding, L2 holds %0d credits",
                       l2_queue.size(), TAGS - $countones(free_tags()), l2_credits));
        break;
      end
    end
    // The probe's fills need requests, so it waits for a quiet point with prefetch enabled
    if (path_resyncs > path_probed && prefetch.prefetch_enable)
      capacity_probe();
    if (!prefetch.drain(edge_count))
      fail(prefetch.complaint);
    btb.settle_all();
  endtask

  // Scripted fills and lookups

  logic [36:0] script_region;
  int script_lines = 0;

  // A line of bank in a region of its own, so that its miss requests it alone
  function automatic logic [41:0] fresh_line(int bank);
    logic [41:0] line;
    script_region = {7'h4d, 30'(rng.next())};
    script_lines++;
    line = region_line(script_region, 4 * (script_lines % 8) + bank);
    return line;
  endfunction

  // Requests for the lines, held at the L2 until every one is there
  task automatic stock_lines(ref logic [41:0] lines[$]);
    int target;
    longint start;
    l2_hold = 1;
    miss_occupancy_limit = 2;
    target = l2_queue.size() + lines.size();
    foreach (lines[i])
      add_miss(lines[i], 0);
    start = edge_count;
    while (l2_queue.size() < target && edge_count - start < 4000)
      wait_edges(1);
    if (l2_queue.size() < target)
      fail($sformatf("only %0d of %0d stocked requests reached the L2", l2_queue.size(), target));
  endtask

  task automatic stock_banks(int count, logic [3:0] banks, ref logic [41:0] lines[$]);
    lines.delete();
    for (int b = 0; b < BANKS; b++)
      if (banks[b])
        for (int k = 0; k < count; k++)
          lines.push_back(fresh_line(b));
    stock_lines(lines);
  endtask

  // The fill of a stocked line of bank in the next free cycle of the script
  function automatic void script_fill(int bank);
    foreach (l2_queue[i])
      if (l2_queue[i].vline[1:0] == bank) begin
        l2_injects.push_back('{l2_queue[i].tag, l2_queue[i].pline, 1'b0});
        l2_queue.delete(i);
        return;
      end
    fail($sformatf("script needs a fill for bank %0d and the L2 holds none", bank));
  endfunction

  function automatic void script_idle(int cycles);
    repeat (cycles)
      l2_injects.push_back('{-1, 46'd0, 1'b0});
  endfunction

  task automatic wait_script();
    while (l2_injects.size() > 0 || lookup_queue.size() > 0 || script_banks.size() > 0)
      wait_edges(1);
  endtask

  // After the model comes back in step at a quiet point, every bank takes four fills in four
  // consecutive cycles, all of them bypassing staging with their credits back in cycle N+2
  task automatic capacity_probe();
    logic [41:0] lines[$];
    int first_bypass;
    path_probed = path_resyncs;
    stock_banks(4, 4'hf, lines);
    if (!path.exact)
      fail($sformatf("capacity probe: fill path model not in step (%s)", path.why_inexact));
    first_bypass = path.bypasses;
    for (int b = 0; b < BANKS; b++)
      repeat (4)
        script_fill(b);
    l2_hold = 0;
    wait_script();
    wait_edges(40);
    if (path.bypasses - first_bypass != 4 * BANKS)
      fail($sformatf("capacity probe: %0d of 16 fills bypassed staging in the model", path.bypasses - first_bypass));
  endtask

  // Look up every inserted line once the block is idle
  task automatic sweep_lookups(int limit);
    int count;
    count = 0;
    foreach (inserted_lines[i]) begin
      if (count >= limit)
        break;
      lookup_queue.push_back(line_pc(inserted_lines[i], (i % 3 == 0) ? rng.below(64) : 0));
      count++;
    end
    wait_lookups();
  endtask

  task automatic finish_checks(logic [8:0] top_mask, logic [5:0] bank_mask);
    quiesce();
    sweep_lookups(2000);
    ring_check_registers(top_mask, bank_mask, 0);
  endtask

  task automatic start_measure();
    measure_fills = 0;
    measure_cycles = 0;
    measure_stalls = 0;
    measuring = 1;
  endtask

  // Fills accepted per 1,000 cycles in which the L2 had a fill to offer whenever it held a credit
  function automatic int stop_measure(string what);
    longint usable;
    int rate;
    measuring = 0;
    usable = measure_cycles - measure_stalls;
    rate = usable > 0 ? int'((measure_fills * 1000) / usable) : 0;
    note($sformatf("%s: %0d fills in %0d cycles, %0d cycles without a fill ready at the L2", what, measure_fills,
                   measure_cycles, measure_stalls));
    if (usable < 500)
      fail($sformatf("%s: the L2 had a fill to offer in only %0d cycles, too few to measure the fill path", what, usable));
    return rate;
  endfunction

  // Let requests pile up until every tag is out
  task automatic build_outstanding(int limit);
    longint start;
    start = edge_count;
    l2_hold = 1;
    while (free_tags() != 0 && edge_count - start < limit)
      wait_edges(1);
    l2_hold = 0;
  endtask

  function automatic logic [31:0] random_footprint(int lines);
    logic [31:0] footprint;
    footprint = 0;
    while ($countones(footprint) < lines)
      footprint[rng.below(32)] = 1'b1;
    return footprint;
  endfunction

  // Tests

  task automatic test_workload();
    logic [36:0] regions[$];
    logic [36:0] cold[$];
    int rate;
    make_regions(24, 0, regions);
    make_regions(8, 24, cold);
    foreach (regions[i])
      train_region(regions[i], (i % 4 == 3) ? random_footprint(24) : 32'hffff_ffff);
    flush_training(cold);
    wait_lookups();

    traffic_defaults();
    fetch_regions = regions;
    miss_regions = regions;
    wait_edges(1000);

    lookup_mode = LOOKUP_OFF;
    wait_edges(LOOKUP_LATENCY + 4);
    latency_probe_edge = edge_count + 1;
    measured_latency = -1;
    lookup_queue.push_back(line_pc(region_line(regions[0], 3), 10));
    wait_edges(LOOKUP_LATENCY + 4);
    lookup_mode = LOOKUP_FETCH;

    ready_mode = READY_ALWAYS;
    miss_gap_min = 4;
    miss_gap_max = 12;
    build_outstanding(800);
    miss_occupancy_limit = 3;
    l2_latency_min = 0;
    l2_latency_max = 0;
    l2_random_order = 0;
    start_measure();
    wait_edges(1500);
    rate = stop_measure("workload");
    $display("FIGURE fill_lines_per_kcycle %0d", rate);
    $display("FIGURE lookup_latency_cycles %0d", measured_latency);
    if (rate < 980)
      fail($sformatf("sustained fill rate %0d lines per 1000 cycles, below 980", rate));
    if (measured_latency != LOOKUP_LATENCY)
      fail($sformatf("lookup answered after %0d cycles, expected 7", measured_latency));

    traffic_defaults();
    wait_edges(200);
    finish_checks(9'h1fe, 6'h06);
  endtask

  task automatic test_random();
    logic [36:0] regions[$];
    logic [36:0] cold[$];
    logic [41:0] line;
    int tag;
    logic [63:0] free;
    make_regions(40, rng.below(32), regions);
    foreach (regions[i])
      regions[i][7:0] = rng.below(256);
    make_regions(8, 0, cold);
    foreach (cold[i])
      cold[i][36:30] = 7'h55;
    for (int i = 0; i < 16; i++)
      train_region(regions[i], random_footprint(rng.range(4, 32)));
    flush_training(cold);
    wait_lookups();
    random_lines.delete();
    foreach (regions[i])
      for (int k = 0; k < 32; k++)
        random_lines.push_back(region_line(regions[i], k));
    for (int k = 0; k < 64; k++)
      random_lines.push_back({rng.next(), rng.next()});

    for (int phase = 0; phase < 3; phase++) begin
      traffic_defaults();
      lookup_mode = rng.chance(50) ? LOOKUP_FETCH : LOOKUP_RANDOM;
      lookup_percent = rng.range(50, 100);
      fetch_regions = regions;
      miss_regions = regions;
      miss_gap_min = rng.range(1, 10);
      miss_gap_max = miss_gap_min + rng.range(0, 60);
      miss_occupancy_limit = rng.range(1, 6);
      miss_random_percent = rng.range(0, 60);
      ready_mode = READY_RANDOM;
      ready_percent = rng.range(30, 100);
      l2_latency_min = rng.range(0, 20);
      l2_latency_max = l2_latency_min + rng.range(0, 120);
      note($sformatf("random phase %0d: lookups %s %0d%%, miss gap %0d..%0d, queue limit %0d, ready %0d%%, L2 latency %0d..%0d",
                     phase, lookup_mode.name(), lookup_percent, miss_gap_min, miss_gap_max, miss_occupancy_limit,
                     ready_percent, l2_latency_min, l2_latency_max));
      for (int step = 0; step < 12; step++) begin
        wait_edges(50);
        // Stray fill on the highest free tag, which no request can take next cycle
        free = free_tags();
        if (rng.chance(20) && $countones(free) >= 4 && l2_credits > 0) begin
          tag = 63;
          while (!free[tag])
            tag--;
          line = {rng.next(), rng.next()};
          l2_injects.push_back('{tag, {frame_for_line(line), line[5:0]}, 1'b0});
        end
      end
      quiesce();
      case (phase)
        0: ring_set_config(TOP_NODE, 2'b10);
        1: begin
          ring_set_config(TOP_NODE, 2'b01);
          ring_set_config(node_of_bank(rng.below(4)), 2'b10);
        end
        2: begin
          ring_set_config(TOP_NODE, 2'b11);
          for (int b = 0; b < BANKS; b++)
            ring_set_config(node_of_bank(b), 2'b11);
        end
        default: ;
      endcase
    end
    finish_checks(9'h1fe, 6'h1c);
  endtask

  // Fills from trained regions with the L2 always ready
  task automatic staging_traffic(ref logic [36:0] regions[$], input int gap_min, int gap_max, int latency_min, int latency_max);
    traffic_defaults();
    miss_regions = regions;
    miss_gap_min = gap_min;
    miss_gap_max = gap_max;
    ready_mode = READY_ALWAYS;
    l2_latency_min = latency_min;
    l2_latency_max = latency_max;
  endtask

  task automatic test_staging();
    logic [36:0] regions[$];
    logic [36:0] cold[$];
    logic [36:0] block_region[$];
    longint start;
    longint empty_edges;
    int tag;
    make_regions(12, 0, regions);
    make_regions(8, 12, cold);
    make_regions(1, 20, block_region);
    foreach (regions[i])
      train_region(regions[i], 32'hffff_ffff);
    flush_training(cold);
    wait_lookups();

    // Bank 2 reads its SRAMs every cycle, so its lines can only stage
    block_lines.delete();
    for (int k = 0; k < 8; k++)
      block_lines.push_back(region_line(block_region[0], 4 * k + 2));
    staging_traffic(regions, 8, 16, 2, 12);
    lookup_mode = LOOKUP_BLOCK;
    start = edge_count;
    empty_edges = 0;
    while (empty_edges < 60) begin
      wait_edges(1);
      empty_edges = (l2_credits == 0) ? empty_edges + 1 : 0;
      if (edge_count - start > 12000) begin
        fail("staging never filled while bank 2 was blocked");
        break;
      end
    end
    note($sformatf("staging full after %0d cycles, %0d fills accepted", edge_count - start, count_fills));
    if (count_staged_low < CREDITS)
      count_staged_low = CREDITS;

    // A fill with no credit on an outstanding tag: dropped, counted, no credit back
    tag = -1;
    for (int t = 0; t < TAGS; t++)
      if (tag_outstanding[t] && tag < 0)
        tag = t;
    if (tag >= 0) begin
      foreach (l2_queue[i])
        if (l2_queue[i].tag == tag)
          l2_injects.push_back('{tag, l2_queue[i].pline, 1'b1});
      wait_edges(100);
      if (!tag_outstanding[tag])
        fail("fill without credit freed its tag");
    end
    if (l2_credits != 0)
      fail($sformatf("L2 holds %0d credits while staging is full", l2_credits));

    lookup_mode = LOOKUP_FETCH;
    fetch_regions = regions;
    wait_edges(500);
    window_cases(block_region[0]);
    finish_checks(9'h0e0, 6'h08);
  endtask

  // Scripts of window_script, with the seeds for which the model reaches each case
  localparam int WINDOW_CASES = 4;
  localparam int WINDOW_SEED [WINDOW_CASES] = '{12, 3, 12, 288};
  localparam int WINDOW_BURSTS [WINDOW_CASES] = '{4, 6, 6, 4};
  localparam int WINDOW_HELD [WINDOW_CASES] = '{40, 30, 30, 40};
  localparam int WINDOW_TAIL [WINDOW_CASES] = '{40, 40, 40, 40};
  localparam int POOL_REGIONS = 10;

  // Trained regions that the L2 is stocked from: pool 0 holds the eight lines of bank 0,
  // pool 1 the 24 lines of banks 1 to 3
  logic [36:0] line_pool [2][POOL_REGIONS];
  int pool_next [2];
  int pool_misses [2];
  int requests_by_bank [BANKS];

  function automatic logic [31:0] pool_footprint(int pool);
    return pool == 0 ? 32'h1111_1111 : 32'heeee_eeee;
  endfunction

  task automatic train_line_pools();
    logic [36:0] cold[$];
    make_regions(8, 3, cold);
    foreach (cold[i])
      cold[i][36:30] = 7'h6e;
    for (int pool = 0; pool < 2; pool++) begin
      pool_next[pool] = 0;
      for (int r = 0; r < POOL_REGIONS; r++) begin
        line_pool[pool][r] = {7'h5b, 22'(rng.next()), 3'(pool), 5'(r)};
        train_region(line_pool[pool][r], pool_footprint(pool));
      end
    end
    flush_training(cold);
    wait_lookups();
    wait_edges(40);
  endtask

  // Requests for the fills that the script needs in its next 128 cycles; returns the lines
  // still to come
  function automatic int supply_script(ref int plan[$]);
    int need [BANKS];
    int region;
    int pending;
    int pool;
    pending = 0;
    for (int b = 0; b < BANKS; b++) begin
      need[b] = 8 * pool_misses[b == 0 ? 0 : 1] - requests_by_bank[b];
      pending += need[b];
    end
    foreach (l2_queue[i])
      need[l2_queue[i].vline[1:0]]++;
    for (int k = 0; k < plan.size() && k < 128; k++)
      if (plan[k] >= 0)
        need[plan[k]]--;
    // A miss goes out while at most 24 of its requests are still to come, which keeps the
    // miss queue from filling and the requests flowing one a cycle
    pool = need[0] < 0 ? 0 : need[1] < 0 || need[2] < 0 || need[3] < 0 ? 1 : -1;
    if (pool >= 0 && miss_queue.size() == 0 && pending <= 24) begin
      region = pool_next[pool];
      pool_next[pool] = (pool_next[pool] + 1) % POOL_REGIONS;
      pool_misses[pool]++;
      add_miss(region_line(line_pool[pool][region], 4 * (region % 8) + pool), 1);
    end
    for (int b = 0; b < BANKS; b++)
      if (need[b] < 0)
        pending -= need[b];
    return pending;
  endfunction

  // A script of window_script from a quiet point, with the L2 stocked just ahead of it. With
  // stop_case 0 to 3 the script ends once the model has seen that case of the window.
  task automatic run_script(int seed, int bursts, int held, int tail, logic [36:0] block_region, int stop_case);
    int fills[$];
    int lookups[$];
    window_script(seed, bursts, held, tail, fills, lookups);
    play_script(fills, lookups, block_region, stop_case, $sformatf("script of seed %0d", seed));
  endtask

  task automatic play_script(ref int fills[$], ref int lookups[$], input logic [36:0] block_region, input int stop_case, input string name);
    int seen;
    int turn [BANKS];
    longint start;
    seen = stop_case < 0 ? 0 : window_count(stop_case);
    lookup_mode = LOOKUP_OFF;
    miss_auto = 0;
    miss_occupancy_limit = 2;
    l2_hold = 1;
    pool_misses = '{0, 0};
    for (int b = 0; b < BANKS; b++)
      requests_by_bank[b] = 0;
    start = edge_count;
    while (supply_script(fills) > 0 && free_tags() != 0 && edge_count - start < 3000)
      wait_edges(1);

    // Each lookup of a bank takes a line other than the bank's last, so that it reads the SRAMs
    script_starved = 0;
    for (int b = 0; b < BANKS; b++)
      turn[b] = path.last_line[b] == region_line(block_region, b) ? 1 : 0;
    foreach (fills[c]) begin
      script_banks.push_back(fills[c]);
      if (lookups[c] < 0) begin
        lookup_queue.push_back(NO_LOOKUP);
      end else begin
        lookup_queue.push_back(line_pc(region_line(block_region, 4 * (turn[lookups[c]] % 8) + lookups[c]), 0));
        turn[lookups[c]]++;
      end
    end
    while (script_banks.size() > 60 && (stop_case < 0 || window_count(stop_case) == seen)) begin
      void'(supply_script(script_banks));
      wait_edges(1);
    end
    if (stop_case >= 0) begin
      script_banks.delete();
      lookup_queue.delete();
    end
    if (script_starved > 0)
      fail($sformatf("%s: the L2 had no line for %0d scripted fills", name, script_starved));
  endtask

  // One case from a quiet point; the fill path is then left alone until every credit is back.
  // A bank takes a staged line every second cycle at most, so S staged lines leave within
  // 2S cycles of the last fill once the banks run, which we allow 20 cycles to start and end.
  task automatic window_case(int index, logic [36:0] block_region);
    int outside;
    int seen;
    longint start;
    longint limit;
    string name;
    name = index == 0 ? "heads 63 apart" : index == 1 ? "heads 64 apart" : index == 2 ? "heads 65 apart" : "three cyclic heads";
    outside = path.window_events;
    seen = window_count(index);
    run_script(WINDOW_SEED[index], WINDOW_BURSTS[index], WINDOW_HELD[index], WINDOW_TAIL[index], block_region, index);

    // No traffic from here on
    start = edge_count;
    limit = 2 * (CREDITS - l2_credits) + 20;
    while (l2_credits != CREDITS && edge_count - start <= limit)
      wait_edges(1);
    seen = window_count(index) - seen;
    note($sformatf("window case, %s: reached %0d times, %0d credits out %0d cycles after the last fill (bound %0d)", name,
                   seen, CREDITS - l2_credits, edge_count - start, limit));
    if (seen == 0)
      fail($sformatf("window case, %s: the fill path model never saw it (%0d cases outside the window)", name,
                     path.window_events - outside));
    if (l2_credits != CREDITS)
      fail($sformatf("window case, %s: %0d credits still out %0d cycles after the last fill", name,
                     CREDITS - l2_credits, limit));
  endtask

  function automatic int window_count(int index);
    case (index)
      0: return path.window_63;
      1: return path.window_64;
      2: return path.window_65;
      default: return path.window_cyclic;
    endcase
  endfunction

  // Each case starts from a core reset, so that a slot lost in one case does not carry over
  // to the next; the quiet point after it brings the capacity probe
  task automatic window_cases(logic [36:0] block_region);
    for (int k = 0; k < WINDOW_CASES; k++) begin
      core_reset(core_reset_cycles());
      wait_core_ready();
      wait_edges(70);
      train_line_pools();
      window_case(k, block_region);
      quiesce();
    end
  endtask

  task automatic test_tags();
    logic [36:0] regions[$];
    logic [36:0] cold[$];
    int order[$];
    make_regions(12, 0, regions);
    make_regions(8, 12, cold);
    foreach (regions[i])
      train_region(regions[i], 32'hffff_ffff);
    flush_training(cold);
    wait_lookups();

    traffic_defaults();
    fetch_regions = regions;
    miss_regions = regions;
    ready_mode = READY_ALWAYS;
    build_outstanding(4000);
    l2_hold = 1;
    if (free_tags() != 0)
      fail("not every tag went out");
    wait_edges(300);
    if (!prefetch.busy())
      note("prefetcher had no request waiting while all tags were out");

    // Free single tags and watch them leave again
    order = '{37, 5, 9, 63, 0, 1};
    foreach (order[k]) begin
      request_tag_log.delete();
      release_tag(order[k]);
      wait_edges(20);
      if (request_tag_log.size() == 0 || request_tag_log[0] != order[k])
        fail($sformatf("freed tag %0d not reused by the next request (%0d requests)", order[k], request_tag_log.size()));
    end
    request_tag_log.delete();
    release_tag(9);
    release_tag(5);
    wait_edges(20);
    if (request_tag_log.size() < 2 || request_tag_log[0] != 9 && request_tag_log[0] != 5)
      fail("tags 9 and 5 not reused");

    l2_hold = 0;
    l2_latency_min = 20;
    l2_latency_max = 200;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_edges(800);
    finish_checks(9'h01e, 6'h02);
  endtask

  function automatic void release_tag(int tag);
    foreach (l2_queue[i]) begin
      if (l2_queue[i].tag == tag) begin
        l2_injects.push_back('{tag, l2_queue[i].pline, 1'b0});
        l2_queue.delete(i);
        return;
      end
    end
    fail($sformatf("tag %0d has no request at the L2", tag));
  endfunction

  task automatic test_core_reset();
    logic [36:0] regions[$];
    logic [36:0] cold[$];
    logic [31:0] value;
    bit ok;
    int id;
    logic [47:0] result;
    bit lost;
    make_regions(16, 0, regions);
    make_regions(8, 16, cold);
    foreach (regions[i])
      train_region(regions[i], 32'hffff_ffff);
    flush_training(cold);
    wait_lookups();
    ring_set_config(node_of_bank(1), 2'b01);
    ring_set_config(TOP_NODE, 2'b11);

    traffic_defaults();
    fetch_regions = regions;
    miss_regions = regions;
    wait_edges(800 + rng.below(200));

    // Core reset alone at its minimum length, under traffic
    note($sformatf("core reset for %0d cycles", core_reset_cycles()));
    fork
      core_reset(core_reset_cycles());
      begin
        wait_edges(10);
        for (int k = 0; k < 20; k++)
          l2_injects.push_back('{k, {40'h12345, 6'(k)}, 1'b1});
        wait_ring(3);
        ring_read(TOP_NODE, 8'h00, value, ok);
      end
    join

    // Lookup, miss and fill in the first cycle each may be taken
    l2_injects.delete();
    l2_latency_min = 0;
    l2_latency_max = 0;
    ready_mode = READY_ALWAYS;
    miss_auto = 0;
    while (!(!core_in_reset))
      @(posedge core_clk);
    while (edge_count < core_e0 + 3)
      wait_edges(1);
    add_miss(region_line(regions[2], 7), 1);
    wait_edges(40);
    if (count_fills == 0)
      fail("no fill taken in the first cycles after core reset");
    miss_auto = 1;
    wait_edges(600);
    ring_read(node_of_bank(1), 8'h00, value, ok);
    if (!ok || value != 32'h3)
      fail($sformatf("bank 1 CONFIG after core reset is %h", value));
    traffic_defaults();
    wait_edges(200);
    finish_checks(9'h1ff, 6'h03);
  endtask

  task automatic test_ring_reset();
    logic [36:0] regions[$];
    logic [36:0] cold[$];
    logic [31:0] value;
    bit ok;
    int first;
    int second;
    logic [47:0] result;
    bit lost;
    make_regions(12, 0, regions);
    make_regions(8, 12, cold);
    foreach (regions[i])
      train_region(regions[i], 32'hffff_ffff);
    flush_training(cold);
    wait_lookups();
    traffic_defaults();
    fetch_regions = regions;
    miss_regions = regions;
    wait_edges(800);

    // Values and flags that the ring reset must clear or keep
    ring_write(TOP_NODE, 8'h16, 32'h1234_5678, ok);
    if (!ok)
      fail("FILLS_DROPPED write refused");
    ring_space(node_of_bank(1));
    first = ring_post(ring_header(node_of_bank(1), 1), 8'h00, 32'h3, 1);
    second = ring_post(ring_header(node_of_bank(1), 1), 8'h00, 32'h3, 1);
    ring_collect_result(first, result, lost);
    ring_collect_result(second, result, lost);
    ring_space(node_of_bank(3));
    ring_transfer(ring_header(node_of_bank(3), 2), 8'h10, 32'h0, 1, result, lost);
    ring_space(TOP_NODE);
    first = ring_post(ring_header(TOP_NODE, 1), 8'h16, 32'haaaa_5555, 1);
    while (!(ring_sent.exists(first)))
      @(posedge ring_clk);
    wait_ring(8);

    ring_reset(6);
    second = ring_post(ring_header(TOP_NODE, 2), 8'h16, 32'h0, 1);
    ring_collect_result(first, result, lost);
    ring_collect_result(second, result, lost);
    if (lost || !result[1])
      fail("read in the first ring cycle after ring reset not accepted");
    else if (node_last_access[TOP_NODE] != ring_e0 + 4)
      fail($sformatf("first frame went in at ring edge %0d, E4 is %0d", node_last_access[TOP_NODE], ring_e0 + 4));
    wait_ring(RING_SPACING);
    ring_transfer(ring_header(TOP_NODE, 3), 8'h00, 32'h0, 1, result, lost);
    if (!result[1])
      fail("value read after ring reset not collected");
    ring_transfer(ring_header(node_of_bank(1), 3), 8'h00, 32'h0, 1, result, lost);
    ring_transfer(ring_header(node_of_bank(3), 3), 8'h00, 32'h0, 1, result, lost);
    if (result[1])
      fail("value fetched before ring reset still ready");
    wait_edges(600);
    finish_checks(9'h1fe, 6'h02);
  endtask

  // Both resets at once; the read posted meanwhile waits in the ring master for E4 of ring_clk
  task automatic both_resets_together(output int id);
    int core_cycles;
    core_cycles = core_reset_cycles();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_fall_times.push_back($realtime);
    ring_core_reset_marks($realtime);
    id = ring_post(ring_header(TOP_NODE, 2), 8'h00, 32'h0, 1);
    fork
      begin
        repeat (core_cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
        core_rise_times.push_back($realtime);
      end
      begin
        repeat (6) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic test_both_resets();
    logic [36:0] regions[$];
    logic [36:0] cold[$];
    logic [31:0] value;
    bit ok;
    int id;
    int step;
    real target;
    logic [47:0] result;
    bit lost;
    make_regions(12, 0, regions);
    make_regions(8, 12, cold);
    foreach (regions[i])
      train_region(regions[i], 32'hffff_ffff);
    flush_training(cold);
    wait_lookups();
    traffic_defaults();
    fetch_regions = regions;
    miss_regions = regions;
    wait_edges(600 + rng.below(400));

    both_resets_together(id);
    ring_collect_result(id, result, lost);
    if (lost)
      fail("first frame after both resets lost");
    else if (node_last_access[TOP_NODE] != ring_e0 + 4)
      fail($sformatf("first frame went in at ring edge %0d, E4 is %0d", node_last_access[TOP_NODE], ring_e0 + 4));
    wait_ring(RING_SPACING);
    ring_transfer(ring_header(TOP_NODE, 3), 8'h00, 32'h0, 1, result, lost);
    wait_edges(300);
    quiesce();

    // Core reset in each core cycle of a ring-to-core transfer, then more sparsely up to
    // the end of the node's busy time
    for (int k = -6; k <= 126; k += (k < 30) ? 1 : 24) begin
      automatic bit is_read = (k % 2) != 0;
      automatic logic [31:0] data = 32'(k & 3) ^ 32'h1;
      ring_space(TOP_NODE);
      id = ring_post(ring_header(TOP_NODE, is_read ? 2 : 1), 8'h00, data, 1);
      while (!ring_sent.exists(id))
        @(posedge ring_clk);
      target = ring_sent[id].header_time + 5 * ring_period + k * core_period;
      while ($realtime + core_period < target)
        @(negedge core_clk);
      core_reset(core_reset_cycles());
      ring_collect_result(id, result, lost);
      if (lost || !result[1])
        fail($sformatf("access %0d core cycles before the core reset refused", k));
      wait_core_ready();
      wait_ring(8);
      if (is_read)
        ring_transfer(ring_header(TOP_NODE, 3), 8'h00, 32'h0, 1, result, lost);
    end
    ring_read(TOP_NODE, 8'h00, value, ok);
    if (!ok || value != 32'h3)
      fail($sformatf("CONFIG %h ok %0d after the reset sweep, expected 3", value, ok));
    wait_edges(75);
    finish_checks(9'h033, 6'h01);
  endtask

  task automatic test_ring();
    logic [31:0] value;
    bit ok;
    int first;
    int second;
    int node;
    logic [47:0] result;
    bit lost;
    logic [36:0] regions[$];
    logic [36:0] cold[$];
    logic [7:0] frames[$];
    int gaps[$];
    int ids[$];

    ring_check_registers(9'h1ff, 6'h3f, 1);

    // CONFIG writes and the bits above the two defined ones, one thread per node
    ring_threads = NODES;
    for (int n = 0; n < NODES; n++) begin
      automatic int node_index = n;
      fork
        begin
          logic [31:0] readback;
          bit served;
          ring_write(node_index, 8'h00, 32'h0, served);
          ring_read(node_index, 8'h00, readback, served);
          ring_write(node_index, 8'h00, 32'hffff_fffe, served);
          ring_read(node_index, 8'h00, readback, served);
          if (readback != 32'h2)
            fail($sformatf("node %0d CONFIG reads %h after writing fffffffe", node_index, readback));
          ring_write(node_index, 8'h00, 32'h3, served);
          ring_write(node_index, node_index == TOP_NODE ? 8'h20 : 8'h16, 32'hdead_beef, served);
          ring_read(node_index, node_index == TOP_NODE ? 8'h20 : 8'h16, readback, served);
          ring_threads--;
        end
      join_none
    end
    while (ring_threads > 0)
      @(posedge ring_clk);

    // Frames that no node takes
    frames = '{8'b000_00_000, 8'b101_10_000, 8'b111_01_000, 8'b000_01_100, 8'b010_10_100, 8'b001_11_110, 8'b110_00_011};
    foreach (frames[i])
      ids.push_back(ring_post(frames[i], 8'h00, rng.next(), 1));
    foreach (ids[i])
      ring_collect_result(ids[i], result, lost);

    // Spacing at and below the minimum, header to header
    gaps = '{10, 1, 4, 9, 1};
    foreach (gaps[i]) begin
      node = i % NODES;
      ring_space(node);
      first = ring_post(ring_header(node, 1), 8'h00, 32'h3, 1);
      second = ring_post(ring_header(node, i % 2 ? 2 : 1), 8'h00, 32'h3, gaps[i]);
      ring_collect_result(first, result, lost);
      ring_collect_result(second, result, lost);
      if (gaps[i] == 10 && !result[1])
        fail($sformatf("node %0d refused an access 16 ring cycles after the last", node));
      wait_ring(RING_SPACING);
      ring_transfer(ring_header(node, 3), 8'h00, 32'h0, 1, result, lost);
      ring_transfer(ring_header(node, 3), 8'h00, 32'h0, 1, result, lost);
    end
    note($sformatf("%0d accesses dropped as overruns", overruns_seen));

    // Collect with nothing fetched
    for (int n = 0; n < NODES; n++)
      ring_transfer(ring_header(n, 3), 8'h00, 32'h1357_9bdf, 1, result, lost);

    // Accesses during a core reset
    fork
      core_reset(int'(50.0 * ring_period / core_period));
      begin
        wait_ring(8);
        ring_write(TOP_NODE, 8'h00, 32'h1, ok);
        if (ok)
          fail("write accepted during core reset");
        ring_read(node_of_bank(2), 8'h10, value, ok);
        if (ok)
          fail("read accepted during core reset");
        ring_write(node_of_bank(0), 8'h00, 32'h0, ok);
      end
    join
    wait_core_ready();
    wait_ring(10);
    for (int n = 0; n < NODES; n++)
      ring_transfer(ring_header(n, 3), 8'h00, 32'h0, 1, result, lost);
    note($sformatf("%0d accesses dropped during core reset", core_reset_drops));
    if (core_reset_drops < 3)
      fail("accesses during core reset not all dropped");

    // Counters against the model, under traffic and when quiet
    make_regions(12, 0, regions);
    make_regions(8, 12, cold);
    foreach (regions[i])
      train_region(regions[i], random_footprint(20));
    flush_training(cold);
    wait_lookups();
    traffic_defaults();
    fetch_regions = regions;
    miss_regions = regions;
    wait_edges(500);
    ring_threads = NODES;
    for (int n = 0; n < NODES; n++) begin
      automatic int node_index = n;
      fork
        begin
          logic [31:0] count;
          bit served;
          ring_read(node_index, 8'h10, count, served);
          if (!served)
            fail($sformatf("node %0d LOOKUPS read under traffic not served", node_index));
          ring_threads--;
        end
      join_none
    end
    while (ring_threads > 0)
      @(posedge ring_clk);
    ring_write(TOP_NODE, 8'h10, 32'd100000, ok);
    ring_write(node_of_bank(1), 8'h10, 32'hffff_fff0, ok);
    wait_edges(300);
    quiesce();
    ring_check_registers(9'h1ff, 6'h06, 0);

    // Configuration effects
    ring_set_config(node_of_bank(3), 2'b10);
    ring_set_config(node_of_bank(0), 2'b01);
    traffic_defaults();
    wait_edges(150);
    quiesce();
    ring_set_config(node_of_bank(3), 2'b11);
    ring_set_config(node_of_bank(0), 2'b11);
    ring_set_config(TOP_NODE, 2'b01);
    traffic_defaults();
    wait_edges(120);
    quiesce();
    ring_set_config(TOP_NODE, 2'b10);
    traffic_defaults();
    wait_edges(120);
    quiesce();
    ring_set_config(TOP_NODE, 2'b11);
    finish_checks(9'h001, 6'h01);
  endtask

  // A line of a fresh region whose code has a branch the lookup at offset 0 will find
  function automatic logic [41:0] line_with_branch(logic [36:0] region_seed, int bank);
    logic [41:0] line;
    logic [511:0] data;
    logic [31:0] bitmap;
    logic [115:0] slots;
    int found;
    for (int attempt = 0; attempt < 200; attempt++) begin
      line = {region_seed[36:8] ^ 29'(attempt * 977), region_seed[7:0], 5'(4 * (attempt % 8) + bank)};
      line_content({frame_for_line(line), line[5:0]}, data, bitmap);
      slots = predecode(data, bitmap, found);
      if (found >= 2)
        return line;
    end
    return line;
  endfunction

  function automatic bit requests_match(logic [36:0] region, ref int expected[$]);
    logic [41:0] line;
    if (request_log.size() != expected.size())
      return 0;
    foreach (expected[i]) begin
      line = region_line(region, expected[i]);
      if (request_log[i] != {frame_for_line(line), line[5:0]})
        return 0;
    end
    return 1;
  endfunction

  // Wait for the next accepted fill and return its edge
  task automatic wait_fill(output longint stamp);
    longint previous;
    longint start;
    previous = count_fills;
    start = edge_count;
    while (count_fills == previous && edge_count - start < 400)
      wait_edges(1);
    stamp = edge_count;
    if (count_fills == previous)
      fail("expected fill never came");
  endtask

  // A fill sampled at the edge at which the request with its tag is taken, while the L2
  // holds a credit: dropped and counted, its credit back in cycle N+2, and the tag outstanding
  // until its own fill. The fill carries another line's content, so an insert under the
  // request's line shows as a hit before the real fill.
  task automatic fill_at_handshake(logic [36:0] first_region, logic [36:0] next_region, logic [36:0] other_region);
    logic [41:0] first_line;
    logic [41:0] next_line;
    logic [41:0] other_line;
    int tag;
    int next_tag;
    longint previous_fills;
    longint previous_dropped;
    longint start;
    logic [31:0] value;
    bit ok;

    first_line = line_with_branch(first_region, 1);
    next_line = line_with_branch(next_region, 2);
    other_line = line_with_branch(other_region, 1);
    wait_edges(40);
    if (l2_queue.size() > 0 || free_tags() != '1)
      fail("fill at handshake: requests still outstanding before the case");

    // Request held by pf_ready
    ready_mode = READY_NEVER;
    l2_hold = 1;
    add_miss(first_line, 0);
    start = edge_count;
    while (!request_waiting && edge_count - start < 200)
      wait_edges(1);
    if (!request_waiting) begin
      fail("fill at handshake: no request for the missed line");
      ready_mode = READY_ALWAYS;
      l2_hold = 0;
      return;
    end
    wait_edges(3);
    tag = request_tag;

    // Taken in the cycle of a fill with its tag
    previous_fills = count_fills;
    previous_dropped = count_fills_dropped;
    handshake_fill_pline = {frame_for_line(other_line), other_line[5:0]};
    request_tag_log.delete();
    handshake_fill = 1;
    while (handshake_fill)
      wait_edges(1);
    ready_mode = READY_ALWAYS;
    if (!tag_outstanding[tag] || count_fills_dropped != previous_dropped + 1 || count_fills != previous_fills)
      fail($sformatf("fill at handshake: the fill at edge %0d was not a stray fill of tag %0d while holding a credit",
                     handshake_fill_edge, tag));
    note($sformatf("fill at handshake: tag %0d taken and filled at edge %0d", tag, handshake_fill_edge));

    // The next request takes the lowest free tag, not the stray fill's
    next_tag = lowest_tag(free_tags());
    add_miss(next_line, 0);
    start = edge_count;
    while (request_tag_log.size() < 2 && edge_count - start < 200)
      wait_edges(1);
    if (request_tag_log.size() < 2)
      fail("fill at handshake: no request after the stray fill");
    else if (request_tag_log[1] != next_tag)
      fail($sformatf("fill at handshake: next request took tag %0d, expected %0d with tag %0d outstanding",
                     request_tag_log[1], next_tag, tag));

    // Nothing inserted under the request's line, and the counters over the ring
    while (edge_count < handshake_fill_edge + INSERT_VISIBLE_EDGES)
      wait_edges(1);
    lookup_queue.push_back(line_pc(first_line, 0));
    wait_lookups();
    ring_read(TOP_NODE, 8'h14, value, ok);
    if (!ok)
      fail("fill at handshake: FILLS read not served");
    ring_read(TOP_NODE, 8'h16, value, ok);
    if (!ok)
      fail("fill at handshake: FILLS_DROPPED read not served");

    // The real fills insert both lines under their own addresses
    l2_hold = 0;
    start = edge_count;
    while ((tag_outstanding[tag] || l2_queue.size() > 0) && edge_count - start < 200)
      wait_edges(1);
    if (tag_outstanding[tag])
      fail($sformatf("fill at handshake: tag %0d never filled", tag));
    wait_edges(INSERT_VISIBLE_EDGES + 2);
    lookup_queue.push_back(line_pc(first_line, 0));
    lookup_queue.push_back(line_pc(next_line, 0));
    wait_lookups();
    if (!path.exact)
      fail($sformatf("fill at handshake: fill path model out of step (%s)", path.why_inexact));
  endtask

  task automatic test_directed();
    logic [36:0] regions[$];
    logic [36:0] cold[$];
    logic [36:0] fresh[$];
    logic [36:0] block_region[$];
    logic [41:0] line;
    logic [41:0] alias_line;
    logic [41:0] set_lines[$];
    int expected[$];
    longint fill_edge;
    longint previous;
    int rate;

    // DR-5: fill at E4 after a core reset, with no credit held
    fork
      core_reset(core_reset_cycles());
      begin
        while (!(!core_rst_n))
          @(posedge core_clk);
        while (!(core_rst_n))
          @(posedge core_clk);
        while (!(!core_in_reset))
          @(posedge core_clk);
        while (edge_count < core_e0 + 3)
          wait_edges(1);
        l2_injects.push_back('{3, 46'h1_2345_6789, 1'b1});
      end
    join
    wait_edges(80);
    if (count_fills_dropped != 1)
      fail($sformatf("fill without credit at E4: %0d fills dropped, expected 1", count_fills_dropped));

    make_regions(6, 0, regions);
    make_regions(8, 16, cold);
    make_regions(16, 8, fresh);
    foreach (fresh[i])
      fresh[i][36:30] = 7'h2a;
    ready_mode = READY_ALWAYS;
    l2_latency_min = 2;
    l2_latency_max = 6;

    // DR-1: lines 0 to 7 of a trained region missed one by one give eight requests
    train_region(regions[0], 32'h0000_00ff);
    flush_training(cold);
    wait_lookups();
    wait_edges(40);
    request_log.delete();
    for (int i = 0; i < 8; i++) begin
      add_miss(region_line(regions[0], i), 0);
      wait_edges(30);
    end
    wait_edges(100);
    expected = '{0, 1, 2, 3, 4, 5, 6, 7};
    if (!requests_match(regions[0], expected))
      fail($sformatf("DR-1: %0d requests for misses to lines 0 to 7, expected lines 0 to 7 once", request_log.size()));

    // DR-4: footprints are ORed into the table
    train_region(regions[1], 32'h0000_0fff);
    flush_training(cold);
    wait_lookups();
    lookup_queue.push_back(line_pc(region_line(regions[1], 20), 0));
    flush_training(cold);
    wait_lookups();
    wait_edges(40);
    request_log.delete();
    add_miss(region_line(regions[1], 0), 0);
    wait_edges(100);
    expected = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 20};
    if (!requests_match(regions[1], expected))
      fail($sformatf("DR-4: %0d requests, expected lines 0, 1 to 11 and 20", request_log.size()));

    // DR-5: a fill on a tag that is not outstanding
    previous = count_fills_dropped;
    l2_injects.push_back('{50, 46'h2_4680_1357, 1'b0});
    wait_edges(20);
    if (count_fills_dropped != previous + 1)
      fail("stray-tag fill not dropped");
    fill_at_handshake(fresh[14], fresh[15], fresh[14] ^ 37'h2_0000);

    // Insert seen 24 edges after its fill into an idle bank, with lookups at every offset
    line = line_with_branch(fresh[0], 1);
    wait_edges(40);
    l2_latency_min = 0;
    l2_latency_max = 0;
    add_miss(line, 0);
    wait_fill(fill_edge);
    while (edge_count < fill_edge + INSERT_VISIBLE_EDGES - 1)
      wait_edges(1);
    lookup_queue.push_back(line_pc(line, 0));
    for (int offset = 0; offset < 64; offset++)
      lookup_queue.push_back(line_pc(line, offset));
    alias_line = line ^ ((42'h1 << 10) | (42'h1 << 22));
    lookup_queue.push_back(line_pc(alias_line, 0));
    lookup_queue.push_back(line_pc(alias_line, 17));
    wait_lookups();

    // Same line filled twice
    line = line_with_branch(fresh[1], 2);
    l2_latency_min = 2;
    l2_latency_max = 6;
    l2_hold = 1;
    add_miss(line, 0);
    for (int r = 2; r < 10; r++)
      add_miss(line_with_branch(fresh[r], 3), 0);
    add_miss(line, 0);
    wait_misses();
    wait_edges(60);
    l2_hold = 0;
    wait_edges(60);
    lookup_queue.push_back(line_pc(line, 0));
    wait_lookups();

    // Lookups on a set while its insert is in flight
    line = line_with_branch(fresh[10], 0);
    add_miss(line, 0);
    l2_latency_min = 10;
    l2_latency_max = 10;
    wait_edges(6);
    for (int k = 0; k < 40; k++)
      lookup_queue.push_back(line_pc(line, rng.below(64)));
    wait_lookups();

    // Six lines on one set: the fifth and sixth replace the PLRU way, one from each half
    l2_latency_min = 0;
    l2_latency_max = 0;
    line = line_with_branch(fresh[11], 2);
    set_lines.delete();
    for (int k = 0; k < 6; k++)
      set_lines.push_back({line[41:22], line[21:14] ^ 8'(k + 1), line[13:0]});
    for (int k = 0; k < 6; k++) begin
      add_miss(set_lines[k], 0);
      wait_fill(fill_edge);
      wait_edges(INSERT_VISIBLE_EDGES + 2);
      if (k == 3) begin
        lookup_queue.push_back(line_pc(set_lines[2], 0));
        lookup_queue.push_back(line_pc(set_lines[0], 0));
        wait_lookups();
        wait_edges(INSERT_VISIBLE_EDGES);
      end
      if (k == 4) begin
        for (int j = 0; j < 5; j++)
          lookup_queue.push_back(line_pc(set_lines[j], 0));
        lookup_queue.push_back(line_pc(set_lines[4], 0));
        wait_lookups();
        wait_edges(INSERT_VISIBLE_EDGES);
      end
    end
    for (int k = 0; k < 6; k++)
      lookup_queue.push_back(line_pc(set_lines[k], 0));
    wait_lookups();

    // Bank configuration: lookups disabled, then inserts disabled
    ring_set_config(node_of_bank(2), 2'b10);
    lookup_queue.push_back(line_pc(set_lines[4], 0));
    lookup_queue.push_back(line_pc(set_lines[1], 3));
    wait_lookups();
    ring_set_config(node_of_bank(2), 2'b01);
    line = line_with_branch(fresh[12], 2);
    add_miss(line, 0);
    wait_fill(fill_edge);
    wait_edges(40);
    lookup_queue.push_back(line_pc(line, 0));
    wait_lookups();
    ring_set_config(node_of_bank(2), 2'b11);

    // Prefetch disabled: misses ignored
    ring_set_config(TOP_NODE, 2'b10);
    request_log.delete();
    add_miss(region_line(fresh[13], 4), 0);
    add_miss(region_line(regions[2], 9), 0);
    wait_edges(100);
    if (request_log.size() != 0)
      fail("requests sent with prefetch disabled");

    // Training disabled: lookups leave no footprint
    ring_set_config(TOP_NODE, 2'b01);
    train_region(regions[3], 32'h0000_ffff);
    flush_training(cold);
    wait_lookups();
    ring_set_config(TOP_NODE, 2'b11);
    flush_training(cold);
    wait_lookups();
    wait_edges(40);
    request_log.delete();
    add_miss(region_line(regions[3], 2), 0);
    wait_edges(100);
    expected = '{2};
    if (!requests_match(regions[3], expected))
      fail($sformatf("training disabled: %0d requests, expected the missed line alone", request_log.size()));

    // Miss queue overflow while requests cannot leave
    ready_mode = READY_NEVER;
    previous = prefetch.maybe_dropped;
    for (int r = 0; r < 10; r++)
      add_miss(region_line(fresh[r + 4] ^ 37'h55, 2 * r), 1);
    wait_misses();
    wait_edges(40);
    ready_mode = READY_ALWAYS;
    wait_edges(200);
    if (!prefetch.drain(edge_count))
      fail(prefetch.complaint);
    note($sformatf("miss burst: %0d of 10 misses dropped", prefetch.maybe_dropped - previous));
    if (prefetch.maybe_dropped == previous)
      fail("ten misses held by a four-entry miss queue");

    // Training writes faster than the footprint table takes them
    for (int r = 0; r < 16; r++)
      lookup_queue.push_back(line_pc(region_line(fresh[r] ^ 37'h1_0000, r), 0));
    wait_lookups();
    wait_edges(40);

    // DR-2: staged lines in three banks, then a fill in every cycle
    make_regions(1, 30, block_region);
    make_regions(12, 0, regions);
    foreach (regions[i])
      regions[i][36:30] = 7'h33;
    foreach (regions[i])
      train_region(regions[i], 32'hffff_ffff);
    flush_training(cold);
    wait_lookups();
    traffic_defaults();
    lookup_mode = LOOKUP_OFF;
    miss_regions = regions;
    miss_gap_min = 2;
    miss_gap_max = 6;
    ready_mode = READY_ALWAYS;
    build_outstanding(3000);
    l2_hold = 1;
    for (int b = 0; b < 3; b++) begin
      block_lines.delete();
      for (int k = 0; k < 8; k++)
        block_lines.push_back(region_line(block_region[0], 4 * k + b));
      lookup_mode = LOOKUP_BLOCK;
      wait_edges(2);
      l2_bank_mask = 4'(1 << b);
      l2_latency_min = 0;
      l2_latency_max = 0;
      l2_random_order = 0;
      l2_hold = 0;
      wait_edges(24);
      l2_hold = 1;
    end
    note($sformatf("DR-2: L2 holds %0d credits with lines staged in banks 0 to 2", l2_credits));
    l2_bank_mask = 4'hf;
    fetch_regions = regions;
    lookup_mode = LOOKUP_FETCH;
    miss_occupancy_limit = 3;
    l2_hold = 0;
    start_measure();
    wait_edges(1000);
    rate = stop_measure("DR-2");
    if (rate < 980)
      fail($sformatf("DR-2: %0d lines per 1000 cycles from staged lines in three banks, below 980", rate));
    finish_checks(9'h1fe, 6'h3e);
  endtask

  // Stamp order from the start of a run, where the stamps count from 0: a script of
  // window_script whose seed the model showed to reach every case below, from a quiet point
  localparam int ORDER_SEED = 3920;
  localparam int ORDER_BURSTS = 14;
  localparam int ORDER_HELD = 0;
  localparam int ORDER_TAIL = 120;

  task automatic staging_order(logic [36:0] block_region);
    train_line_pools();
    run_script(ORDER_SEED, ORDER_BURSTS, ORDER_HELD, ORDER_TAIL, block_region, -1);
    wait_script();
    wait_edges(100);
    note(path.coverage_text());
    if (path.stamp_bits != 7'h7f || path.wrapped_orders == 0)
      fail($sformatf("staging order: stamp bits %07b decided an order, %0d orders across the wrap; every bit and the wrap are needed",
                     path.stamp_bits, path.wrapped_orders));
    if (path.reads_beside_busy == 0)
      fail("staging order: no ordered read while a bank was held off its SRAMs");
    if (path.bypass_beside_read == 0 || path.bypass_holds_read == 0)
      fail($sformatf("staging order: %0d bypasses beside a read of their bank, %0d bypasses holding their bank back",
                     path.bypass_beside_read, path.bypass_holds_read));
    quiesce();
  endtask

  // Bank 3 is held off its SRAMs until staging holds all 64 lines, and then let go
  task automatic staging_full(logic [36:0] block_region, ref logic [36:0] regions[$]);
    longint start;
    staging_traffic(regions, 2, 6, 0, 6);
    miss_occupancy_limit = 3;
    block_lines.delete();
    for (int k = 0; k < 8; k++)
      block_lines.push_back(region_line(block_region, 4 * k + 3));
    lookup_mode = LOOKUP_BLOCK;
    start = edge_count;
    while (path.full_cycles == 0 && edge_count - start < 3000)
      wait_edges(1);
    lookup_mode = LOOKUP_OFF;
    miss_auto = 0;
    if (path.full_cycles == 0)
      fail("staging never held 64 lines");
  endtask

  // A burst of 63 lines of bank 0 into an empty staging buffer, then a few lines of another
  // bank that become eligible together with the 63rd line of bank 0 as its bank's head. The
  // run and hold values are those for which the model reached that order from a quiet point.
  localparam int LINK_CASES = 3;
  localparam int LINK_OTHER [LINK_CASES] = '{1, 2, 3};
  localparam int LINK_LEAD [LINK_CASES] = '{0, 0, 0};
  localparam int LINK_RUN [LINK_CASES] = '{16, 16, 16};
  localparam int LINK_HOLD [LINK_CASES] = '{110, 110, 110};

  task automatic staging_link(logic [36:0] block_region);
    int fills[$];
    int lookups[$];
    int seen;
    int base;
    int tries;
    logic [6:0] stamp;
    logic [1:0] tops;
    tops = '0;
    for (int k = 0; k < LINK_CASES; k++) begin
      if (!path.exact || !path.stamps_known) begin
        fail($sformatf("staging link case %0d: fill path model not in step or stamps unknown", k));
        return;
      end

      // The 63rd line takes stamp base + 62, which must have bit 5 clear. Lines staged and
      // drained beforehand move the base on.
      tries = 0;
      while (((path.writes + 62) % 64) >= 32 && tries < 3) begin
        fills.delete();
        lookups.delete();
        for (int c = 0; c < 40; c++) begin
          fills.push_back(c < 14 ? -1 : 0);
          lookups.push_back(0);
        end
        play_script(fills, lookups, block_region, -1, "staging link padding");
        wait_script();
        quiesce();
        tries++;
      end
      base = int'(path.writes % 128);
      stamp = 7'(base + 62);
      seen = path.link_orders;
      link_script(LINK_OTHER[k], LINK_LEAD[k], LINK_RUN[k], LINK_HOLD[k], fills, lookups);
      play_script(fills, lookups, block_region, -1, $sformatf("staging link case %0d", k));
      wait_script();
      quiesce();
      note($sformatf("staging link case %0d: bank 0 and bank %0d from stamp %0d, 63rd line stamp %0d, %0d orders after a 62-line burst",
                     k, LINK_OTHER[k], base, stamp, path.link_orders - seen));
      if (path.link_orders == seen)
        fail($sformatf("staging link case %0d: the model never saw the 63rd line of the burst (stamp %0d) beside a head 1 to 31 writes younger",
                       k, stamp));
      tops[stamp[6]] = 1'b1;
    end
    if (tops != 2'b11)
      fail($sformatf("staging link: the 63rd lines had stamp bit 6 of only one value (%b)", tops));
  endtask

  task automatic test_loop();
    logic [36:0] regions[$];
    logic [36:0] cold[$];
    logic [36:0] loop_region[$];
    int rate;
    make_regions(16, 0, regions);
    make_regions(8, 16, cold);
    make_regions(1, 24, loop_region);
    staging_order(loop_region[0]);
    staging_link(loop_region[0]);
    foreach (regions[i])
      train_region(regions[i], 32'hffff_ffff);
    flush_training(cold);
    wait_lookups();
    traffic_defaults();
    fetch_regions = regions;
    miss_regions = regions;
    wait_edges(1000);

    // DR-3: one line looked up every cycle while fills go on
    loop_line = region_line(loop_region[0], 8);
    lookup_mode = LOOKUP_LOOP;
    ready_mode = READY_ALWAYS;
    miss_gap_min = 4;
    miss_gap_max = 12;
    build_outstanding(800);
    miss_occupancy_limit = 3;
    l2_latency_min = 0;
    l2_latency_max = 0;
    l2_random_order = 0;
    start_measure();
    wait_edges(1000);
    rate = stop_measure("loop");
    $display("FIGURE fill_lines_per_kcycle %0d", rate);
    if (rate < 980)
      fail($sformatf("fill rate %0d lines per 1000 cycles with one line looked up every cycle, below 980", rate));
    traffic_defaults();
    wait_edges(100);
    staging_full(loop_region[0], regions);
    finish_checks(9'h030, 6'h3e);
  endtask

  // Replacement tests

  // A lookup in the stream that only holds the slot
  localparam logic [47:0] NO_LOOKUP = '1;

  // Ways merged after the four fills of a footprint set, one row per set pattern. Every
  // row ends with merges of ways 0 and 1, so the fifth region takes its victim from b2
  // after two writes that leave it alone.
  localparam int FOOTPRINT_MERGES [4][3] = '{'{2, 0, 1}, '{3, 1, 0}, '{2, 1, 0}, '{3, 0, 1}};

  function automatic int footprint_pattern(int set);
    return (set + set / 4 + set / 16) % 4;
  endfunction

  // Region trained at each step of a set: four new ones, three merges, a fifth new one
  function automatic int footprint_step_region(int set, int step);
    if (step < 4)
      return step;
    if (step < 7)
      return FOOTPRINT_MERGES[footprint_pattern(set)][step - 4];
    return 4;
  endfunction

  // Line of a region for its first training, its merge and its miss (purpose 0, 1, 2)
  function automatic logic [41:0] footprint_line(logic [36:0] region, int set, int k, int purpose);
    int first;
    first = (set + 5 * k) % 32;
    return region_line(region, (first + (purpose == 0 ? 0 : purpose == 1 ? 9 : 20)) % 32);
  endfunction

  // Waits until the lookup stream has gone past position, or has ended
  task automatic wait_stream(int total, int position);
    while (lookup_queue.size() > 0 && total - lookup_queue.size() < position)
      wait_edges(1);
  endtask

  // Pushes regions out of the accumulation table with lookups 9 edges apart
  task automatic push_out_training(logic [36:0] base);
    for (int c = 0; c < 8; c++) begin
      lookup_queue.push_back(line_pc(region_line(base + 37'(c), 0), 0));
      repeat (8)
        lookup_queue.push_back(NO_LOOKUP);
    end
  endtask

  task automatic set_bank_configs(logic [1:0] value);
    int ids[$];
    logic [47:0] result;
    bit lost;
    for (int b = 0; b < BANKS; b++) begin
      ring_space(node_of_bank(b));
      ids.push_back(ring_post(ring_header(node_of_bank(b), 1), 8'h00, {30'd0, value}, 1));
    end
    foreach (ids[i]) begin
      ring_collect_result(ids[i], result, lost);
      if (lost || !result[1])
        fail("CONFIG write to a bank refused");
    end
  endtask

  // Five regions of every footprint set, written one at a time through the accumulation
  // table, then a miss on each. Evicting lookups are 8 or 9 edges apart, so no write can
  // find the write queue full, and the writes of a set are done in lookup order. The
  // fifth region takes the first victim of its set after reset; the PLRU bits that reset
  // leaves never choose it, because the four fills write all three before the set is full.
  task automatic footprint_replacement();
    logic [36:0] regions [256][5];
    int group_end [16];
    int total;
    int set;
    int k;
    int gap;
    for (int s = 0; s < 256; s++)
      for (int r = 0; r < 5; r++)
        regions[s][r] = {26'(rng.next()), 3'(r), 8'(s)};

    // The banks discard the lines that the misses bring
    set_bank_configs(2'b01);
    lookup_mode = LOOKUP_OFF;
    miss_auto = 0;
    miss_occupancy_limit = 3;
    ready_mode = READY_ALWAYS;
    l2_latency_min = 1;
    l2_latency_max = 12;

    // Sixteen sets at a time, spread over the table
    gap = 0;
    for (int g = 0; g < 16; g++) begin
      for (int step = 0; step < 8; step++) begin
        for (int i = 0; i < 16; i++) begin
          set = 16 * i + g;
          k = footprint_step_region(set, step);
          lookup_queue.push_back(line_pc(footprint_line(regions[set][k], set, k, (step >= 4 && step < 7) ? 1 : 0), rng.below(64)));
          repeat (7 + gap)
            lookup_queue.push_back(NO_LOOKUP);
          gap = 1 - gap;
        end
      end
      group_end[g] = lookup_queue.size();
    end
    push_out_training({29'h1ead_0000, 8'd0});
    total = lookup_queue.size();

    // Misses of a group once the next group has pushed its regions out and their writes are due
    for (int g = 0; g < 16; g++) begin
      wait_stream(total, group_end[g] + 32 * 17);
      wait_edges(30);
      for (int i = 0; i < 16; i++)
        if (!prefetch.footprint_settled(16 * i + g, edge_count))
          fail($sformatf("footprint set %0d has more than one possible state before its misses", 16 * i + g));
      for (int r = 0; r < 5; r++)
        for (int i = 0; i < 16; i++) begin
          set = 16 * i + g;
          add_miss(footprint_line(regions[set][r], set, r, 2), 0);
        end
    end
    wait_misses();
    quiesce();
  endtask

  // Lines touched before the fifth, sixth and seventh line go in, one row per set pattern.
  // Lines are named by phase (lines 0 to 3 fill ways 0 to 3). In every row, a wrong
  // update of any one PLRU bit, or a touch that is lost or also applied at an insert,
  // makes the set give up another line at one of the three inserts.
  localparam int TOUCH_COUNT [7][3] = '{'{0, 2, 1}, '{1, 1, 0}, '{2, 1, 1}, '{2, 0, 2}, '{1, 2, 0}, '{2, 1, 1}, '{2, 1, 0}};
  localparam int TOUCH_LINES [7][3][2] = '{
    '{'{0, 0}, '{1, 2}, '{1, 0}},
    '{'{2, 0}, '{1, 0}, '{0, 0}},
    '{'{0, 2}, '{4, 0}, '{2, 0}},
    '{'{2, 1}, '{0, 0}, '{1, 2}},
    '{'{2, 0}, '{1, 0}, '{0, 0}},
    '{'{3, 2}, '{1, 0}, '{3, 0}},
    '{'{1, 2}, '{1, 0}, '{0, 0}}
  };

  typedef struct {
    logic [47:0] pc;
    int bank;
    int index;
    int way;
    bit last;
  } touch_t;

  function automatic int touch_pattern(int bank, int set);
    return (set + 3 * bank + set / 16) % 7;
  endfunction

  function automatic bit branches_everywhere(logic [36:0] region);
    logic [41:0] line;
    logic [511:0] data;
    logic [31:0] bitmap;
    int found;
    for (int i = 0; i < 32; i++) begin
      line = region_line(region, i);
      line_content({frame_of(line[41:6]), line[5:0]}, data, bitmap);
      void'(predecode(data, bitmap, found));
      if (found == 0)
        return 0;
    end
    return 1;
  endfunction

  // Halfword offset of one of the line's stored branches, chosen by pick
  function automatic int branch_offset(logic [41:0] line, int pick);
    logic [511:0] data;
    logic [31:0] bitmap;
    logic [115:0] slots;
    int found;
    int used;
    line_content({frame_of(line[41:6]), line[5:0]}, data, bitmap);
    slots = predecode(data, bitmap, found);
    used = found > 4 ? 4 : found;
    if (used == 0)
      return 0;
    return slots[29 * (pick % used) + 24 +: 5];
  endfunction

  // Wait for every request, fill and credit, then take every insert as done
  task automatic settle_inserts();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      wait_edges(1);
      if (miss_queue.size() == 0 && lookup_queue.size() == 0 && l2_queue.size() == 0 && free_tags() == '1
          && l2_credits == CREDITS && pf_valid !== 1'b1)
        quiet++;
      else
        quiet = 0;
    end
    if (!prefetch.drain(edge_count))
      fail(prefetch.complaint);
    btb.settle_all();
  endtask

  task automatic require_settled(string what);
    for (int index = 0; index < BANKS * SETS; index++)
      if (!btb.settled(index))
        fail($sformatf("bank %0d set %0d has more than one possible state %s", index / SETS, index % SETS, what));
  endtask

  // Lookups of every line of a region, one after the other
  task automatic train_whole_region(logic [36:0] region);
    for (int i = 0; i < 32; i++)
      lookup_queue.push_back(line_pc(region_line(region, i), rng.below(64)));
  endtask

  logic [36:0] bank_regions [7][32];
  bit given_up_seen [7][1024];

  // Looks up each line of the first phases that the model holds as given up, once
  task automatic lookup_given_up(int phases);
    logic [11:0] tags[$];
    int bank;
    int set;
    bit held;
    for (int i = 0; i < 32; i++)
      for (int c = 0; c < 32; c++) begin
        bank = i % 4;
        set = 8 * c + i / 4;
        btb.present_tags(bank * SETS + set, tags);
        if (tags.size() != 4)
          fail($sformatf("bank %0d set %0d holds %0d lines, expected 4", bank, set, tags.size()));
        for (int p = 0; p < phases; p++) begin
          held = 0;
          foreach (tags[w])
            if (tags[w] == partial_tag(region_line(bank_regions[p][c], i)))
              held = 1;
          if (!held && !given_up_seen[p][32 * c + i])
            lookup_queue.push_back(line_pc(region_line(bank_regions[p][c], i), 0));
          given_up_seen[p][32 * c + i] = !held;
        end
      end
    wait_lookups();
  endtask

  // One round of touches. In every bank the round ends with a touch of way 2 and then
  // one of way 0 or 1, each the last touch of its own set, so that a set that also took
  // the touches of other sets would give up way 3, which no pattern gives up at all
  // three inserts.
  task automatic touch_round(int round, int phase);
    touch_t touches[$];
    touch_t touch;
    logic [41:0] line;
    int pattern;
    int closing;
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < 32; i++)
        for (int c = 0; c < 32; c++) begin
          pattern = touch_pattern(i % 4, 8 * c + i / 4);
          if (TOUCH_COUNT[pattern][round] > k) begin
            line = region_line(bank_regions[TOUCH_LINES[pattern][round][k]][c], i);
            touch.pc = line_pc(line, 2 * branch_offset(line, c + phase));
            touch.bank = i % 4;
            touch.index = touch.bank * SETS + 8 * c + i / 4;
            touch.way = btb.tag_way(touch.index, partial_tag(line));
            touch.last = TOUCH_COUNT[pattern][round] == k + 1;
            touches.push_back(touch);
          end
        end
    for (int b = 0; b < BANKS; b++)
      for (int want = 0; want < 2; want++) begin
        closing = -1;
        foreach (touches[n])
          if (touches[n].bank == b && touches[n].last && (want == 0 ? touches[n].way == 2 : touches[n].way == 0 || touches[n].way == 1))
            closing = n;
        if (closing < 0) begin
          fail($sformatf("touch round %0d has no touch to close bank %0d with", round, b));
          continue;
        end
        touch = touches[closing];
        touches.delete(closing);
        touches.push_back(touch);
      end
    foreach (touches[n])
      lookup_queue.push_back(touches[n].pc);
    wait_lookups();
  endtask

  // Seven lines in every set of every bank, from seven regions per column of eight sets.
  // A miss on a trained region fills its 32 lines, one in each of eight sets of four
  // banks. Later regions are trained while the lines of the first phases go in; their
  // lines are not in the banks yet, so these lookups touch nothing.
  task automatic bank_replacement();
    logic [11:0] tag;
    bit clash;
    int total;

    for (int p = 0; p < 7; p++) begin
      for (int c = 0; c < 32; c++) begin
        do begin
          bank_regions[p][c] = {29'(rng.next()), 3'(p), 5'(c)};
          tag = partial_tag(region_line(bank_regions[p][c], 0));
          clash = 0;
          for (int q = 0; q < p; q++)
            if (partial_tag(region_line(bank_regions[q][c], 0)) == tag)
              clash = 1;
        end while (clash || !branches_everywhere(bank_regions[p][c]));
      end
    end
    for (int p = 0; p < 7; p++)
      for (int i = 0; i < 1024; i++)
        given_up_seen[p][i] = 0;

    lookup_mode = LOOKUP_OFF;
    miss_auto = 0;
    miss_occupancy_limit = 3;
    ready_mode = READY_ALWAYS;
    l2_latency_min = 1;
    l2_latency_max = 12;

    for (int c = 0; c < 32; c++)
      train_whole_region(bank_regions[0][c]);
    wait_lookups();

    for (int p = 0; p < 7; p++) begin
      // Touches by pattern, at one of the line's branches
      if (p >= 4) begin
        require_settled("before the touches");
        touch_round(p - 4, p);
      end

      // Regions of the later phases; the last ones are pushed out before the touches
      if (p < 4)
        for (int c = 0; c < 32; c++)
          train_whole_region(bank_regions[p + 1][c]);
      if (p == 2 || p == 3)
        for (int c = 0; c < 32; c++)
          train_whole_region(bank_regions[p + 3][c]);
      if (p == 3)
        push_out_training({29'h1ead_1000, 8'd0});
      total = lookup_queue.size();
      for (int c = 0; c < 32; c++) begin
        // The last regions of this phase leave the accumulation table with the next ones
        if (c == 24 && p < 4) begin
          wait_stream(total, 9 * 32);
          wait_edges(30);
        end
        add_miss(region_line(bank_regions[p][c], (c + 7 * p) % 32), 0);
      end
      settle_inserts();

      // The line that each set has given up
      if (p >= 4) begin
        require_settled("after an insert into full sets");
        lookup_given_up(p + 1);
      end
    end
  endtask

  // Lines laid out by the test

  // Three branches across the boundary of an aligned window of size halfwords ending at
  // last (two in the window, one in the window below it), maybe one further down, one
  // right after the window and maybe one more later
  function automatic logic [31:0] straddle_pattern(int size, int last);
    logic [31:0] branches;
    int first;
    int position;
    branches = '0;
    first = last - size + 1;
    branches[rng.range(first, last)] = 1'b1;
    do
      position = rng.range(first, last);
    while (branches[position]);
    branches[position] = 1'b1;
    branches[rng.range(first - size < 0 ? 0 : first - size, first - 1)] = 1'b1;
    if (first - size > 0 && rng.chance(50))
      branches[rng.range(0, first - size - 1)] = 1'b1;
    branches[last + 1] = 1'b1;
    if (last < 30 && rng.chance(50))
      branches[rng.range(last + 2, 31)] = 1'b1;
    return branches;
  endfunction

  // Five to nine branches, often with neighbours at the start of the line
  function automatic logic [31:0] crowded_pattern();
    logic [31:0] branches;
    int count;
    branches = '0;
    count = rng.range(5, 9);
    if (rng.chance(30))
      branches[1:0] = 2'b11;
    else if (rng.chance(40))
      branches[2:1] = 2'b11;
    while ($countones(branches) < count)
      branches[rng.below(32)] = 1'b1;
    return branches;
  endfunction

  // Compressed branches at the chosen halfwords and plain compressed code elsewhere, with
  // some plain halfwords marked as well
  function automatic void craft_line(logic [45:0] pline, logic [31:0] branches);
    logic [63:0] state;
    logic [511:0] data;
    logic [31:0] bitmap;
    state = {rng.next(), rng.next()};
    for (int i = 0; i < 32; i++) begin
      data[16 * i +: 16] = branches[i] ? branch16(state) : plain16(state);
      bitmap[i] = branches[i] || draw(state) % 8 == 0;
    end
    crafted_data[pline] = data;
    crafted_bitmap[pline] = bitmap;
  endfunction

  // Lookups at each stored branch of a line, and past the fourth when there are more
  function automatic void branch_lookups(logic [41:0] line, ref logic [47:0] pcs[$]);
    logic [511:0] data;
    logic [31:0] bitmap;
    logic [115:0] slots;
    logic [4:0] offset;
    int found;
    pcs.delete();
    fill_content({frame_of(line[41:6]), line[5:0]}, data, bitmap);
    slots = predecode(data, bitmap, found);
    if (found == 0)
      pcs.push_back(line_pc(line, rng.below(64)));
    for (int k = 0; k < 4 && k < found; k++) begin
      offset = slots[29 * k + 24 +: 5];
      pcs.push_back(line_pc(line, 2 * offset));
    end
    if (found > 4 && offset < 31)
      pcs.push_back(line_pc(line, 2 * (offset + 1)));
  endfunction

  // Sixteen regions of laid-out lines, filled twice while lookups hold one bank at a time
  // off its SRAMs (in every cycle, or with gaps of one to three cycles) and the L2 sends
  // bursts, often for that bank alone. Every line is then looked up at each stored branch.
  task automatic staged_contents();
    logic [36:0] regions [16];
    logic [36:0] blocker;
    logic [41:0] line;
    logic [47:0] pcs[$];
    int straddles[$];
    int bank;
    int period;
    int length;
    int step;
    int held_until;
    int next_hold;
    int blocker_index;
    longint start;

    foreach (regions[r])
      regions[r] = {29'(rng.next()), 3'd6, 5'(2 * r + 1)};
    blocker = {29'(rng.next()), 3'd7, 5'd30};
    for (int size = 2; size <= 16; size *= 2)
      for (int last = size; last <= 30; last++)
        straddles.push_back(32 * size + last);
    for (int b = 0; b < BANKS; b++)
      for (int n = 0; n < 128; n++) begin
        line = region_line(regions[n / 8], 4 * (n % 8) + b);
        craft_line({frame_for_line(line), line[5:0]},
                   n < straddles.size() ? straddle_pattern(straddles[n] / 32, straddles[n] % 32) : crowded_pattern());
      end

    foreach (regions[r])
      train_whole_region(regions[r]);
    push_out_training({29'h1ead_2000, 8'd0});
    wait_lookups();
    wait_edges(30);

    lookup_mode = LOOKUP_OFF;
    miss_auto = 0;
    miss_occupancy_limit = 3;
    ready_mode = READY_ALWAYS;
    l2_random_order = 1;
    l2_latency_min = 0;
    l2_latency_max = 30;
    for (int round = 0; round < 2; round++)
      foreach (regions[r])
        add_miss(region_line(regions[r], (5 * r + 11 * round) % 32), 0);

    step = 0;
    length = 0;
    held_until = 0;
    next_hold = 150;
    blocker_index = 0;
    start = edge_count;
    while (miss_queue.size() > 0 || prefetch.busy() || l2_queue.size() > 0) begin
      if (step >= length) begin
        bank = rng.below(4);
        period = rng.chance(70) ? 1 : rng.range(2, 4);
        length = rng.range(30, 120);
        l2_bank_mask = rng.chance(30) ? 4'(1 << bank) : 4'hf;
        step = 0;
      end
      if (step % period == 0 || (period == 3 && step % 3 == 1 && length % 2 == 0)) begin
        lookup_queue.push_back(line_pc(region_line(blocker, 4 * (blocker_index % 8) + bank), 0));
        blocker_index++;
      end else begin
        lookup_queue.push_back(NO_LOOKUP);
      end
      step++;
      if (edge_count - start == next_hold) begin
        l2_hold = 1;
        held_until = next_hold + rng.range(40, 80);
        next_hold = held_until + rng.range(200, 400);
      end
      if (edge_count - start == held_until)
        l2_hold = 0;
      wait_edges(1);
      if (edge_count - start > 20000) begin
        fail("fills of the staging test never finished");
        break;
      end
    end
    l2_hold = 0;
    l2_bank_mask = 4'hf;
    wait_lookups();

    // Every staged line must leave staging once its bank is free
    start = edge_count;
    while (!(l2_credits == CREDITS && free_tags() == '1 && pf_valid !== 1'b1)) begin
      wait_edges(1);
      if (edge_count - start > 2000) begin
        fail($sformatf("credits not back 2000 cycles after the last fill: the L2 holds %0d", l2_credits));
        finish_run();
      end
    end
    quiesce();

    for (int k = 0; k < 5; k++)
      foreach (regions[r])
        for (int i = 0; i < 32; i++) begin
          branch_lookups(region_line(regions[r], i), pcs);
          if (pcs.size() > k)
            lookup_queue.push_back(pcs[k]);
        end
    wait_lookups();
  endtask

  task automatic test_replacement();
    footprint_replacement();
    note("footprint replacement done");
    core_reset(core_reset_cycles());
    wait_core_ready();
    wait_edges(70);
    bank_replacement();
    note("bank replacement done");
    staged_contents();
    note("staged contents done");
    ring_check_registers(9'h000, 6'h08, 0);
  endtask

  // Register and collect tests

  // Addresses one bit away from a defined bank register that are themselves unlisted
  function automatic void bank_alias_addresses(ref logic [7:0] aliases[$]);
    logic [7:0] defined[$];
    logic [7:0] address;
    bit seen [256];
    aliases.delete();
    defined.push_back(8'h00);
    for (int i = 0; i < counter_count(1); i++)
      defined.push_back(8'h10 + 8'(i));
    foreach (defined[d])
      for (int b = 0; b < 8; b++) begin
        address = defined[d] ^ (8'd1 << b);
        if (!register_exists(1, address) && !seen[address]) begin
          seen[address] = 1;
          aliases.push_back(address);
        end
      end
  endfunction

  function automatic logic [7:0] bank_register_address(int i);
    return i == 0 ? 8'h00 : 8'h10 + 8'(i - 1);
  endfunction

  // Every register of every bank written with two complementary patterns and read back.
  // Then, at u_bank0's node, every unlisted address one bit away from a defined one is
  // written, the defined registers are read for changes and the unlisted ones for 0. The
  // block is idle, so the counters hold what was written.
  task automatic register_patterns();
    logic [7:0] aliases[$];
    bank_alias_addresses(aliases);
    ring_threads = BANKS;
    for (int n = 1; n < NODES; n++) begin
      automatic int node = n;
      fork
        begin
          logic [31:0] patterns[$];
          logic [7:0] address;
          logic [31:0] value;
          bit ok;
          patterns = '{32'h5555_5555, 32'haaaa_aaaa};
          for (int i = 0; i <= counter_count(node); i++) begin
            address = bank_register_address(i);
            foreach (patterns[p]) begin
              ring_write(node, address, patterns[p] ^ {24'd0, address}, ok);
              if (!ok)
                fail($sformatf("node %0d register %02h write refused", node, address));
              ring_read(node, address, value, ok);
              if (!ok)
                fail($sformatf("node %0d register %02h read not served", node, address));
            end
          end
          ring_write(node, 8'h00, 32'h3, ok);
          if (node == node_of_bank(0)) begin
            foreach (aliases[a]) begin
              ring_write(node, aliases[a], 32'hffff_ffff, ok);
              if (!ok)
                fail($sformatf("node %0d write to unlisted %02h refused", node, aliases[a]));
            end
            for (int i = 0; i <= counter_count(node); i++) begin
              ring_read(node, bank_register_address(i), value, ok);
              if (!ok)
                fail($sformatf("node %0d register %02h read not served", node, bank_register_address(i)));
            end
            foreach (aliases[a]) begin
              ring_read(node, aliases[a], value, ok);
              if (!ok || value != 0)
                fail($sformatf("node %0d unlisted register %02h read %0d %h", node, aliases[a], ok, value));
            end
          end
          ring_threads--;
        end
      join_none
    end
    while (ring_threads > 0)
      @(posedge ring_clk);
  endtask

  // At each bank node, a read followed by collects, the first after one to six idle cycles
  // and the rest back to back, so that one collect meets the node in each cycle in which
  // the access is still finishing. The value is handed out once.
  task automatic collect_sweep();
    int ids[$];
    logic [47:0] result;
    bit lost;
    int served;
    for (int n = 1; n < NODES; n++)
      for (int gap = 1; gap <= 6; gap++) begin
        ring_space(n);
        ids.delete();
        ids.push_back(ring_post(ring_header(n, 2), 8'h00, rng.next(), 1));
        ids.push_back(ring_post(ring_header(n, 3), 8'h00, rng.next(), gap));
        for (int c = 0; c < 2; c++)
          ids.push_back(ring_post(ring_header(n, 3), 8'h00, rng.next(), 1));
        served = 0;
        foreach (ids[i]) begin
          ring_collect_result(ids[i], result, lost);
          if (lost)
            fail($sformatf("node %0d frame lost in the collect sweep", n));
          else if (i == 0 && !result[1])
            fail($sformatf("node %0d refused a read in the collect sweep", n));
          else if (i > 0 && result[1])
            served++;
        end
        if (served != 1)
          fail($sformatf("node %0d handed out a read value %0d times, collect %0d idle cycles after the read",
                         n, served, gap));
      end
  endtask

  task automatic test_registers();
    register_patterns();
    collect_sweep();
  endtask

  // Replacement order test

  // Way that each step writes in every set: four fills, then four inserts into the full
  // set that take the victim from each PLRU bit as left by each kind of write
  localparam int WAY_STEPS = 8;
  localparam int STEP_WAY [WAY_STEPS] = '{0, 1, 2, 3, 0, 2, 1, 3};

  logic [36:0] way_regions [WAY_STEPS][32];
  int way_step [BANKS * SETS][4];

  function automatic int column_index(int c, int i);
    return (i % 4) * SETS + 8 * c + i / 4;
  endfunction

  // Lookups at halfword 0 of the line that each set of the banks in mask holds in way
  task automatic lookup_ways(int way, logic [3:0] mask);
    for (int c = 0; c < 32; c++)
      for (int i = 0; i < 32; i++)
        if (mask[i % 4])
          lookup_queue.push_back(line_pc(region_line(way_regions[way_step[column_index(c, i)][way]][c], i), 0));
  endtask

  // A lookup of every line of the regions of a step, then eight more regions, so that
  // their footprints are all in the footprint table
  task automatic train_step(int step);
    for (int c = 0; c < 32; c++)
      train_whole_region(way_regions[step][c]);
    push_out_training({29'h1ead_3000, 8'hf8});
  endtask

  // Lines of one step filled again while lookups hold two banks off their SRAMs every
  // other cycle, so that each insert reads its set right after a lookup of another set and
  // writes one free cycle later. The lines are present, so no line may be given up. All
  // lines of a region share a partial tag, so the lookups go to the sets of column 31,
  // which for the other columns hold no line with the partial tag being filled. Every line
  // of the two banks is then looked up.
  task automatic refill_under_lookups(int step, int first_bank);
    logic [36:0] blocker;
    int blocker_index;
    longint start;
    blocker = {29'(rng.next()), 8'hff};
    for (int c = 0; c < 32; c++)
      add_miss(region_line(way_regions[step][c], (c + 3 * step) % 32), 0);
    blocker_index = 0;
    start = edge_count;
    while (miss_queue.size() > 0 || prefetch.busy() || l2_queue.size() > 0 || l2_credits != CREDITS) begin
      while (lookup_queue.size() < 4) begin
        lookup_queue.push_back(line_pc(region_line(blocker, 4 * (blocker_index / 2 % 8) + first_bank + blocker_index % 2), 0));
        blocker_index++;
      end
      wait_edges(1);
      if (edge_count - start > 20000) begin
        fail("refill under lookups never finished");
        break;
      end
    end
    wait_lookups();
    settle_inserts();
    for (int w = 0; w < 4; w++)
      lookup_ways(w, 4'b11 << first_bank);
    wait_lookups();
  endtask

  // The regions of a step are trained while the lines of the step before go in; their
  // lines are not in the banks yet, so these lookups touch nothing.
  task automatic test_ways();
    logic [11:0] tag;
    bit clash;
    int index;
    int way;

    for (int c = 0; c < 32; c++)
      for (int s = 0; s < WAY_STEPS; s++)
        do begin
          way_regions[s][c] = {29'(rng.next()), 3'(s), 5'(c)};
          tag = partial_tag(region_line(way_regions[s][c], 0));
          clash = 0;
          for (int q = 0; q < s; q++)
            if (partial_tag(region_line(way_regions[q][c], 0)) == tag)
              clash = 1;
        end while (clash || !branches_everywhere(way_regions[s][c]));

    lookup_mode = LOOKUP_OFF;
    miss_auto = 0;
    miss_occupancy_limit = 3;
    ready_mode = READY_ALWAYS;
    l2_latency_min = 1;
    l2_latency_max = 12;

    train_step(0);
    wait_lookups();
    wait_edges(30);
    for (int s = 0; s < WAY_STEPS; s++) begin
      for (int c = 0; c < 32; c++)
        add_miss(region_line(way_regions[s][c], (c + 5 * s) % 32), 0);
      if (s + 1 < WAY_STEPS)
        train_step(s + 1);
      settle_inserts();
      require_settled($sformatf("after step %0d", s));
      for (int c = 0; c < 32; c++)
        for (int i = 0; i < 32; i++) begin
          index = column_index(c, i);
          way = btb.tag_way(index, partial_tag(region_line(way_regions[s][c], i)));
          if (way != STEP_WAY[s])
            fail($sformatf("bank %0d set %0d took step %0d in way %0d, the test expects way %0d",
                           index / SETS, index % SETS, s, way, STEP_WAY[s]));
          // The line given up is looked up once; it must miss
          if (s >= 4)
            lookup_queue.push_back(line_pc(region_line(way_regions[way_step[index][STEP_WAY[s]]][c], i), 0));
          way_step[index][STEP_WAY[s]] = s;
        end
      wait_lookups();
    end

    refill_under_lookups(6, 0);
    refill_under_lookups(5, 2);
    ring_check_registers(9'h000, 6'h08, 0);
  endtask

  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("path_trace=%d", path_trace_edge));
    rng = new({32'(seed), 32'h7e57_0001});
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    power_on();
    note($sformatf("test %s seed %0d, core period %0.4f ns", test_name, seed, core_period));
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "staging": test_staging();
      "tags": test_tags();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "ring": begin
        test_ring();
        test_registers();
      end
      "directed": test_directed();
      "loop": test_loop();
      "replacement": begin
        test_replacement();
        core_reset(core_reset_cycles());
        wait_core_ready();
        wait_edges(70);
        test_ways();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    finished = 1;
    note($sformatf("%0d lookups, %0d requests, %0d fills, %0d fills dropped, %0d inserts open, largest set ambiguity %0d",
                   count_lookups, requests_seen, count_fills, count_fills_dropped, btb.open_inserts(), btb.max_candidates));
    note($sformatf("line contents seen: %0d with more than four branches, %0d with a wide instruction marked at halfword 31",
                   coverage_many, coverage_wide_tail));
    note($sformatf("%s; %0d times back in step, %0d capacity probes", path.coverage_text(), path_resyncs, path_probed));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    longint limit;
    limit = 400000;
    void'($value$plusargs("watchdog=%d", limit));
    while (edge_count < limit && !finished)
      @(posedge core_clk);
    if (!finished) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, limit));
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  end

endmodule
