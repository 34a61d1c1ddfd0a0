// Bank partition of the branch target buffer with its insert path and ring node
module teruelo_bank (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         lookup_valid,
  input  logic [47:0]  lookup_pc,
  output logic         lookup_resp_valid,
  output logic         lookup_resp_hit,
  output logic [2:0]   lookup_resp_type,
  output logic [4:0]   lookup_resp_offset,
  output logic [47:0]  lookup_resp_target,

  input  logic         insert_valid,
  input  logic [41:0]  insert_vline,
  input  logic [31:0]  insert_bitmap,
  input  logic [511:0] insert_data,
  output logic         insert_credit,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int LANES = 32;

  assign scan_out = 4'b0;

  // Reset input registers

  logic core_reset_n;
  logic ring_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  // Configuration and counters

  logic        reg_access;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        lookup_enable;
  logic        insert_enable;
  logic        count_lookup;
  logic        count_hit;
  logic        count_repeat;
  logic        dropped_valid;
  logic [5:0]  dropped_count;

  teruelo_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .scan_en        (scan_en)
  );

  // Way SRAMs and way state

  logic [3:0]        sram_chip_enable;
  logic [3:0]        sram_write_enable;
  logic [7:0]        sram_address;
  logic [127:0]      sram_write_data;
  logic [3:0][127:0] way_data;

  for (genvar w = 0; w < 4; w++) begin : g_way
    teruelo_sram_256x128 u_sram (
      .clk          (core_clk),
      .chip_enable  (sram_chip_enable[w]),
      .write_enable (sram_write_enable[w]),
      .address      (sram_address),
      .write_data   (sram_write_data),
      .read_data    (way_data[w])
    );
  end

  logic       lookup_read;
  logic [7:0] lookup_set;
  logic [3:0] lookup_set_valid;
  logic       touch_valid;
  logic [7:0] touch_set;
  logic [1:0] touch_way;
  logic       write_valid;
  logic [1:0] write_way;
  logic [3:0] insert_set_valid;
  logic [2:0] insert_set_plru;

  logic         entry_valid;
  logic [7:0]   entry_set;
  logic [11:0]  entry_tag;
  logic [115:0] entry_slots;
  logic         entry_taken;

  teruelo_bank_way_state u_way_state (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .lookup_set       (lookup_set),
    .lookup_set_valid (lookup_set_valid),
    .insert_set       (entry_set),
    .insert_set_valid (insert_set_valid),
    .insert_set_plru  (insert_set_plru),
    .touch_valid      (touch_valid),
    .touch_set        (touch_set),
    .touch_way        (touch_way),
    .write_valid      (write_valid),
    .write_way        (write_way)
  );

  // Lookup

  teruelo_bank_lookup u_lookup (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .lookup_valid       (lookup_valid),
    .lookup_pc          (lookup_pc),
    .lookup_enable      (lookup_enable),
    .sram_read          (lookup_read),
    .read_set           (lookup_set),
    .set_valid          (lookup_set_valid),
    .way_data           (way_data),
    .touch_valid        (touch_valid),
    .touch_set          (touch_set),
    .touch_way          (touch_way),
    .insert_write       (write_valid),
    .insert_set         (entry_set),
    .count_lookup       (count_lookup),
    .count_repeat       (count_repeat),
    .count_hit          (count_hit),
    .lookup_resp_valid  (lookup_resp_valid),
    .lookup_resp_hit    (lookup_resp_hit),
    .lookup_resp_type   (lookup_resp_type),
    .lookup_resp_offset (lookup_resp_offset),
    .lookup_resp_target (lookup_resp_target)
  );

  // Insert path

  logic         line_valid;
  logic [41:0]  line_vline;
  logic [31:0]  line_bitmap;
  logic [511:0] line_data;
  logic         line_release;

  teruelo_bank_input_buffer u_input_buffer (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .insert_valid  (insert_valid),
    .insert_vline  (insert_vline),
    .insert_bitmap (insert_bitmap),
    .insert_data   (insert_data),
    .insert_credit (insert_credit),
    .line_valid    (line_valid),
    .line_vline    (line_vline),
    .line_bitmap   (line_bitmap),
    .line_data     (line_data),
    .line_release  (line_release)
  );

  logic              lanes_valid;
  logic [31:0]       lane_branch;
  logic [31:0][2:0]  lane_type;
  logic [31:0][20:0] lane_disp;
  logic [7:0]        lanes_set;
  logic [11:0]       lanes_tag;
  logic              lanes_release;

  teruelo_bank_predecode #(
    .LANES (LANES)
  ) u_predecode (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .insert_enable (insert_enable),
    .line_valid    (line_valid),
    .line_vline    (line_vline),
    .line_bitmap   (line_bitmap),
    .line_data     (line_data),
    .line_release  (line_release),
    .lanes_valid   (lanes_valid),
    .lane_branch   (lane_branch),
    .lane_type     (lane_type),
    .lane_disp     (lane_disp),
    .lanes_set     (lanes_set),
    .lanes_tag     (lanes_tag),
    .lanes_release (lanes_release)
  );

  teruelo_bank_funnel u_funnel (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .lanes_valid   (lanes_valid),
    .lane_branch   (lane_branch),
    .lane_type     (lane_type),
    .lane_disp     (lane_disp),
    .lanes_set     (lanes_set),
    .lanes_tag     (lanes_tag),
    .lanes_release (lanes_release),
    .entry_valid   (entry_valid),
    .entry_set     (entry_set),
    .entry_tag     (entry_tag),
    .entry_slots   (entry_slots),
    .entry_taken   (entry_taken),
    .dropped_valid (dropped_valid),
    .dropped_count (dropped_count)
  );

  teruelo_bank_insert u_insert (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .entry_valid       (entry_valid),
    .entry_set         (entry_set),
    .entry_tag         (entry_tag),
    .entry_slots       (entry_slots),
    .entry_taken       (entry_taken),
    .lookup_read       (lookup_read),
    .lookup_set        (lookup_set),
    .sram_chip_enable  (sram_chip_enable),
    .sram_write_enable (sram_write_enable),
    .sram_address      (sram_address),
    .sram_write_data   (sram_write_data),
    .way_data          (way_data),
    .set_valid         (insert_set_valid),
    .set_plru          (insert_set_plru),
    .touch_valid       (touch_valid),
    .touch_set         (touch_set),
    .touch_way         (touch_way),
    .write_valid       (write_valid),
    .write_way         (write_way)
  );

  teruelo_bank_registers u_registers (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .count_lookup   (count_lookup),
    .count_hit      (count_hit),
    .count_insert   (write_valid),
    .dropped_valid  (dropped_valid),
    .dropped_count  (dropped_count),
    .count_repeat   (count_repeat),
    .lookup_enable  (lookup_enable),
    .insert_enable  (insert_enable)
  );

endmodule
