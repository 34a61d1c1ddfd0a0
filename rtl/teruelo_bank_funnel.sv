// Funnel from the 32 predecode lanes to the four slots of an entry. In the first cycle a
// parallel prefix count ranks every branch among the branches at lower offsets, and the
// select of each slot is registered. In the second cycle each slot takes the lane that
// ranks at its number, so the slots hold the first four branches in offset order.
module teruelo_bank_funnel (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  input  logic              lanes_valid,
  input  logic [31:0]       lane_branch,
  input  logic [31:0][2:0]  lane_type,
  input  logic [31:0][20:0] lane_disp,
  input  logic [7:0]        lanes_set,
  input  logic [11:0]       lanes_tag,
  output logic              lanes_release,

  output logic              entry_valid,
  output logic [7:0]        entry_set,
  output logic [11:0]       entry_tag,
  output logic [115:0]      entry_slots,
  input  logic              entry_taken,

  output logic              dropped_valid,
  output logic [5:0]        dropped_count
);

  // Saturating sum of two thermometer counts, in which bit k is set when the count exceeds k
  function automatic logic [3:0] saturated_sum(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    return sum;
  endfunction

  // Branches below each lane, saturated at four (Kogge-Stone prefix)
  function automatic logic [31:0][3:0] lane_ranks(input logic [31:0] branch);
    logic [31:0][3:0] prefix;
    logic [31:0][3:0] previous;
    logic [31:0][3:0] ranks;
    for (int i = 0; i < 32; i++) begin
      prefix[i] = {3'b0, branch[i]};
    end
    for (int level = 0; level < 5; level++) begin
      previous = prefix;
      for (int i = (1 << level); i < 32; i++) begin
        prefix[i] = saturated_sum(previous[i], previous[i-(1<<level)]);
      end
    end
    ranks[0] = 4'b0;
    for (int i = 1; i < 32; i++) begin
      ranks[i] = prefix[i-1];
    end
    return ranks;
  endfunction

  logic [31:0][3:0] rank;
  logic [3:0][31:0] select_next;

  assign rank = lane_ranks(lane_branch);

  for (genvar i = 0; i < 32; i++) begin : g_select
    assign select_next[0][i] = lane_branch[i] && !rank[i][0];
    assign select_next[1][i] = lane_branch[i] && rank[i][0] && !rank[i][1];
    assign select_next[2][i] = lane_branch[i] && rank[i][1] && !rank[i][2];
    assign select_next[3][i] = lane_branch[i] && rank[i][2] && !rank[i][3];
  end

  // Branch count of the line, adder tree

  logic [15:0][1:0] count_2;
  logic [7:0][2:0]  count_4;
  logic [3:0][3:0]  count_8;
  logic [1:0][4:0]  count_16;
  logic [5:0]       count_32;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      count_2[i] = 2'(lane_branch[2*i]) + 2'(lane_branch[2*i+1]);
    end
    for (int i = 0; i < 8; i++) begin
      count_4[i] = 3'(count_2[2*i]) + 3'(count_2[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      count_8[i] = 4'(count_4[2*i]) + 4'(count_4[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      count_16[i] = 5'(count_8[2*i]) + 5'(count_8[2*i+1]);
    end
    count_32 = 6'(count_16[0]) + 6'(count_16[1]);
  end

  // Rank register

  logic             ranked;
  logic             rank_load;
  logic             entry_load;
  logic             rank_clk;
  logic [3:0][31:0] slot_select;
  logic [5:0]       branch_count;

  assign rank_load = lanes_valid && !ranked;
  assign entry_load = ranked && (!entry_valid || entry_taken);
  assign lanes_release = entry_load;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ranked <= 1'b0;
    end else if (rank_load) begin
      ranked <= 1'b1;
    end else if (entry_load) begin
      ranked <= 1'b0;
    end
  end

  teruelo_clock_gate u_gate_rank (
    .clk         (core_clk),
    .enable      (rank_load),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    slot_select <= select_next;
    branch_count <= count_32;
  end

  // Slot select

  logic [115:0] slots_next;

  always_comb begin
    slots_next = '0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 32; i++) begin
        if (slot_select[k][i]) begin
          slots_next[29*k +: 29] = slots_next[29*k +: 29] | {5'(i), lane_type[i], lane_disp[i]};
        end
      end
    end
  end

  // Entry register

  logic entry_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_valid <= 1'b0;
    end else if (entry_load) begin
      entry_valid <= 1'b1;
    end else if (entry_taken) begin
      entry_valid <= 1'b0;
    end
  end

  teruelo_clock_gate u_gate_entry (
    .clk         (core_clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_set <= lanes_set;
    entry_tag <= lanes_tag;
    entry_slots <= slots_next;
  end

  // Branches past the fourth

  assign dropped_valid = entry_load && (branch_count > 6'd4);
  assign dropped_count = (branch_count > 6'd4) ? branch_count - 6'd4 : 6'd0;

endmodule
