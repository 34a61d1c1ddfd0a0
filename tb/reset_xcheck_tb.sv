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

    // Verdict
    $display("reset: released after %0.3f ns (core) and %0.3f ns (ring), E0 at core edge %0d",
             CoreResetLength, RingResetLength, first_high_edge);
    $display("reset: lookup at edge %0d answered at edge %0d, hit %b; %0d requests, %0d credits held, fill at edge %0d",
             lookup_edge, response_edge, response_hit, requests, credits, fill_edge);
    $display("reset: %0d output checks, %0d unknown", checks, x_errors);
    if (response_edge != lookup_edge + 7) $error("reset: the lookup at edge %0d was answered at edge %0d", lookup_edge, response_edge);
    if (responses != 1) $error("reset: %0d lookup responses, expected 1", responses);
    if (response_hit !== 1'b0) $error("reset: the first lookup after reset gave hit %b", response_hit);
    if (requests == 0) $error("reset: the miss made no prefetch request");
    if (fill_edge < 0) $error("reset: no fill could be sent");
    if (x_errors == 0 && response_edge == lookup_edge + 7 && responses == 1 && response_hit === 1'b0
        && requests > 0 && fill_edge >= 0)
      $display("RESET XCHECK PASS");
    else
      $fatal(1, "RESET XCHECK FAIL");
    $finish;
  end

endmodule
