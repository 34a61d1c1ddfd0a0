// Predecode stage of a bank. The oldest buffered line is decoded by LANES lanes, one
// halfword position per lane and cycle, so a line takes 32/LANES passes into the lane
// register. The slot is freed with the last pass. While inserts are disabled a line is
// freed without decoding.
module teruelo_bank_predecode #(
  parameter int LANES = 32
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             insert_enable,

  input  logic             line_valid,
  input  logic [41:0]      line_vline,
  input  logic [31:0]      line_bitmap,
  input  logic [511:0]     line_data,
  output logic             line_release,

  output logic             lanes_valid,
  output logic [31:0]      lane_branch,
  output logic [31:0][2:0] lane_type,
  output logic [31:0][20:0] lane_disp,
  output logic [7:0]       lanes_set,
  output logic [11:0]      lanes_tag,
  input  logic             lanes_release
);

  localparam int PASSES = 32 / LANES;
  localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1;

  logic                 lanes_free;
  logic                 decode_step;
  logic                 discard;
  logic                 last_pass;
  logic [PASS_BITS-1:0] pass;

  assign lanes_free = !lanes_valid || lanes_release;

  // Pass control
  // A line that has started its passes is finished even if inserts are disabled meanwhile.

  if (PASSES > 1) begin : g_passes
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        pass <= '0;
      end else if (decode_step) begin
        pass <= last_pass ? '0 : pass + 1'b1;
      end
    end
  end else begin : g_single_pass
    assign pass = '0;
  end

  assign last_pass = (pass == PASS_BITS'(PASSES - 1));
  assign discard = line_valid && !insert_enable && (pass == '0);
  assign decode_step = line_valid && lanes_free && !discard;
  assign line_release = discard || (decode_step && last_pass);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lanes_valid <= 1'b0;
    end else if (decode_step && last_pass) begin
      lanes_valid <= 1'b1;
    end else if (lanes_release) begin
      lanes_valid <= 1'b0;
    end
  end

  // Line set and partial tag

  logic tag_clk;

  teruelo_clock_gate u_gate_tag (
    .clk         (core_clk),
    .enable      (decode_step && (pass == '0)),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    lanes_set <= line_vline[9:2];
    lanes_tag <= line_vline[21:10] ^ line_vline[33:22] ^ {4'b0, line_vline[41:34]};
  end

  // Lanes

  logic [32:0][15:0]         halfword;
  logic [LANES-1:0]          pass_branch;
  logic [LANES-1:0][2:0]     pass_type;
  logic [LANES-1:0][20:0]    pass_disp;

  assign halfword[31:0] = line_data;
  assign halfword[32] = 16'd0;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [5:0] position;

    assign position = 6'(32'(pass) * LANES + j);

    teruelo_bank_predecode_lane u_lane (
      .marked        (line_bitmap[position[4:0]]),
      .last_position (position == 6'd31),
      .low_half      (halfword[position]),
      .high_half     (halfword[position + 6'd1]),
      .branch        (pass_branch[j]),
      .branch_type   (pass_type[j]),
      .displacement  (pass_disp[j])
    );
  end

  // Lane register, one gated group per pass

  for (genvar g = 0; g < PASSES; g++) begin : g_group
    logic                   group_clk;
    logic [LANES-1:0]       branch;
    logic [LANES-1:0][2:0]  branch_type;
    logic [LANES-1:0][20:0] displacement;

    teruelo_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (decode_step && (pass == PASS_BITS'(g))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      branch <= pass_branch;
      branch_type <= pass_type;
      displacement <= pass_disp;
    end

    assign lane_branch[g*LANES +: LANES] = branch;
    assign lane_type[g*LANES +: LANES] = branch_type;
    assign lane_disp[g*LANES +: LANES] = displacement;
  end

endmodule
