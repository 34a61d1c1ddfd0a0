// Dispatch register and insert credit counter of one bank
module teruelo_top_dispatch (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         bypass,
  input  logic         staged_take,
  input  logic         staged_load,
  input  logic [41:0]  bypass_vline,
  input  logic [31:0]  bypass_bitmap,
  input  logic [511:0] bypass_data,
  input  logic [41:0]  staged_vline,
  input  logic [31:0]  staged_bitmap,
  input  logic [511:0] staged_data,
  output logic [2:0]   free_slots,

  output logic         insert_valid,
  output logic [41:0]  insert_vline,
  output logic [31:0]  insert_bitmap,
  output logic [511:0] insert_data,
  input  logic         insert_credit
);

  // A slot is taken when a line is chosen for this bank. A bypass and a
  // staged line can be chosen in the same cycle, because the staged line
  // reaches the dispatch register one edge later, so the count can drop by two.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      free_slots <= '0;
    end else begin
      free_slots <= free_slots + 3'(insert_credit) - 3'(bypass) - 3'(staged_take);
    end
  end

  // dispatch register
  always_ff @(posedge core_clk) begin
    insert_valid <= core_rst_n & (bypass | staged_load);
  end

  teruelo_top_gated_register #(.WIDTH(586)) u_line (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (bypass | staged_load),
    .d       (staged_load ? {staged_vline, staged_bitmap, staged_data} : {bypass_vline, bypass_bitmap, bypass_data}),
    .q       ({insert_vline, insert_bitmap, insert_data})
  );

endmodule
