// Lookup pipeline of a bank. A lookup is sampled into the input stage, reads all four
// ways in the next cycle, compares the partial tags in the cycle after, and then picks
// the next branch and adds its target into the output register. The entry register
// behind the tag compare loads only on an SRAM read and also serves as the last-line
// register, from which a repeated lookup of that line is answered without an SRAM read.
module teruelo_bank_lookup (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  input  logic              lookup_valid,
  input  logic [47:0]       lookup_pc,
  input  logic              lookup_enable,

  output logic              sram_read,
  output logic [7:0]        read_set,
  input  logic [3:0]        set_valid,
  input  logic [3:0][127:0] way_data,

  output logic              touch_valid,
  output logic [7:0]        touch_set,
  output logic [1:0]        touch_way,

  input  logic              insert_write,
  input  logic [7:0]        insert_set,

  output logic              count_lookup,
  output logic              count_repeat,
  output logic              count_hit,

  output logic              lookup_resp_valid,
  output logic              lookup_resp_hit,
  output logic [2:0]        lookup_resp_type,
  output logic [4:0]        lookup_resp_offset,
  output logic [47:0]       lookup_resp_target
);

  // Input stage

  logic        valid_1;
  logic [47:1] pc_1;
  logic        pc_1_clk;

  teruelo_clock_gate u_gate_pc_1 (
    .clk         (core_clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (pc_1_clk)
  );

  always_ff @(posedge pc_1_clk) begin
    pc_1 <= lookup_pc[47:1];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= lookup_valid;
    end
  end

  // Repeat detection and SRAM request

  logic        last_line_valid;
  logic [47:8] last_line;
  logic        last_line_clk;
  logic        repeat_1;
  logic        read_1;
  logic [11:0] tag_1;

  assign repeat_1 = valid_1 && lookup_enable && last_line_valid && (pc_1[47:8] == last_line);
  assign read_1 = valid_1 && lookup_enable && !repeat_1;
  assign tag_1 = pc_1[27:16] ^ pc_1[39:28] ^ {4'b0, pc_1[47:40]};

  assign sram_read = read_1;
  assign read_set = pc_1[15:8];

  // An insert into the set of the last line drops the register, so that the next lookup
  // of that line reads the SRAMs again. A read and an insert write never share an edge.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_line_valid <= 1'b0;
    end else if (read_1) begin
      last_line_valid <= 1'b1;
    end else if (insert_write && insert_set == last_line[15:8]) begin
      last_line_valid <= 1'b0;
    end
  end

  teruelo_clock_gate u_gate_last_line (
    .clk         (core_clk),
    .enable      (read_1),
    .test_enable (scan_en),
    .gated_clk   (last_line_clk)
  );

  always_ff @(posedge last_line_clk) begin
    last_line <= pc_1[47:8];
  end

  // Read stage

  logic        valid_2;
  logic        read_2;
  logic        use_2;
  logic [47:1] pc_2;
  logic [11:0] tag_2;
  logic [3:0]  set_valid_2;
  logic        pc_2_clk;
  logic        tag_2_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_2 <= 1'b0;
      read_2 <= 1'b0;
      use_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      read_2 <= read_1;
      use_2 <= valid_1 && lookup_enable;
    end
  end

  teruelo_clock_gate u_gate_pc_2 (
    .clk         (core_clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (pc_2_clk)
  );

  always_ff @(posedge pc_2_clk) begin
    pc_2 <= pc_1;
  end

  teruelo_clock_gate u_gate_tag_2 (
    .clk         (core_clk),
    .enable      (read_1),
    .test_enable (scan_en),
    .gated_clk   (tag_2_clk)
  );

  always_ff @(posedge tag_2_clk) begin
    tag_2 <= tag_1;
    set_valid_2 <= set_valid;
  end

  // Tag compare and way select

  logic [3:0]   way_match;
  logic         present;
  logic [115:0] way_entry;

  always_comb begin
    way_entry = '0;
    for (int w = 0; w < 4; w++) begin
      way_match[w] = set_valid_2[w] && (way_data[w][127:116] == tag_2);
      if (way_match[w]) begin
        way_entry = way_entry | way_data[w][115:0];
      end
    end
  end

  assign present = |way_match;

  assign touch_valid = read_2 && present;
  assign touch_set = pc_2[15:8];
  assign touch_way = {way_match[3] | way_match[2], way_match[3] | way_match[1]};

  // Entry stage, doubling as the last-line register

  logic         valid_3;
  logic         use_3;
  logic [47:1]  pc_3;
  logic         present_3;
  logic [115:0] entry_3;
  logic         pc_3_clk;
  logic         entry_3_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_3 <= 1'b0;
      use_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      use_3 <= use_2;
    end
  end

  teruelo_clock_gate u_gate_pc_3 (
    .clk         (core_clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (pc_3_clk)
  );

  always_ff @(posedge pc_3_clk) begin
    pc_3 <= pc_2;
  end

  teruelo_clock_gate u_gate_entry_3 (
    .clk         (core_clk),
    .enable      (read_2),
    .test_enable (scan_en),
    .gated_clk   (entry_3_clk)
  );

  always_ff @(posedge entry_3_clk) begin
    present_3 <= present;
    entry_3 <= way_entry;
  end

  // Next-branch select

  logic [3:0]       eligible;
  logic [3:0]       pick;
  logic [3:0][4:0]  slot_offset;
  logic [3:0][2:0]  slot_type;
  logic [3:0][20:0] slot_disp;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_offset[k] = entry_3[29*k+24 +: 5];
      slot_type[k] = entry_3[29*k+21 +: 3];
      slot_disp[k] = entry_3[29*k +: 21];
      eligible[k] = (slot_type[k] != 3'd0) && (slot_offset[k] >= pc_3[5:1]);
    end
  end

  assign pick[0] = eligible[0];
  assign pick[1] = eligible[1] && !eligible[0];
  assign pick[2] = eligible[2] && !(|eligible[1:0]);
  assign pick[3] = eligible[3] && !(|eligible[2:0]);

  // Target add per slot
  // The low 22 bits are added per slot, and the carry or borrow into the upper 26 bits
  // selects among three shared copies of the upper line bits.

  logic [47:22]     upper_plus;
  logic [47:22]     upper_minus;
  logic [3:0][47:0] slot_target;

  assign upper_plus = pc_3[47:22] + 26'd1;
  assign upper_minus = pc_3[47:22] - 26'd1;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [22:0] low_sum;
      logic [47:22] upper;

      low_sum = {1'b0, pc_3[21:6], slot_offset[k], 1'b0} + {1'b0, slot_disp[k], 1'b0};
      if (low_sum[22] == slot_disp[k][20]) begin
        upper = pc_3[47:22];
      end else if (low_sum[22]) begin
        upper = upper_plus;
      end else begin
        upper = upper_minus;
      end

      if (slot_type[k] >= 3'd1 && slot_type[k] <= 3'd3) begin
        slot_target[k] = {upper, low_sum[21:0]};
      end else begin
        slot_target[k] = '0;
      end
    end
  end

  logic        hit_4;
  logic [2:0]  type_4;
  logic [4:0]  offset_4;
  logic [47:0] target_4;

  always_comb begin
    type_4 = '0;
    offset_4 = '0;
    target_4 = '0;
    for (int k = 0; k < 4; k++) begin
      if (pick[k]) begin
        type_4 = type_4 | slot_type[k];
        offset_4 = offset_4 | slot_offset[k];
        target_4 = target_4 | slot_target[k];
      end
    end
  end

  assign hit_4 = core_rst_n && valid_3 && use_3 && present_3 && (|eligible);

  // Output register
  // It loads every cycle so that the response ports read 0 between answers.

  logic [47:1] target_out;

  always_ff @(posedge core_clk) begin
    lookup_resp_valid <= core_rst_n && valid_3;
    lookup_resp_hit <= hit_4;
    lookup_resp_type <= hit_4 ? type_4 : 3'd0;
    lookup_resp_offset <= hit_4 ? offset_4 : 5'd0;
    target_out <= hit_4 ? target_4[47:1] : 47'd0;
  end

  assign lookup_resp_target = {target_out, 1'b0};

  // Counter events

  assign count_lookup = valid_1;
  assign count_repeat = repeat_1;
  assign count_hit = lookup_resp_hit;

endmodule
