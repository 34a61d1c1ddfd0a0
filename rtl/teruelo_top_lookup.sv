// Lookup path through the west arm and the hub. A lookup taken into the
// request register is steered to bank pc[7:6] in the next cycle, while its
// PC goes to all four banks. Each bank answers four edges later into its own
// return register at the west edge, and the four returns are ORed into the
// output register, so the answer is on the ports seven edges after the
// lookup was sampled.
module teruelo_top_lookup (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             lookup_valid,
  input  logic [47:0]      lookup_pc,
  output logic             lookup_resp_valid,
  output logic             lookup_resp_hit,
  output logic [2:0]       lookup_resp_type,
  output logic [4:0]       lookup_resp_offset,
  output logic [47:0]      lookup_resp_target,

  output logic [3:0]       bank_lookup_valid,
  output logic [47:0]      bank_lookup_pc,
  input  logic [3:0]       bank_resp_valid,
  input  logic [3:0]       bank_resp_hit,
  input  logic [3:0][2:0]  bank_resp_type,
  input  logic [3:0][4:0]  bank_resp_offset,
  input  logic [3:0][47:0] bank_resp_target,

  output logic             request_valid,
  output logic [41:0]      request_line
);

  logic [47:1]      request_pc;
  logic [3:0]       return_valid;
  logic [3:0][56:0] return_data;
  logic [56:0]      merged;

  // request register
  always_ff @(posedge core_clk) begin
    request_valid <= core_rst_n & lookup_valid;
  end

  teruelo_top_gated_register #(.WIDTH(47)) u_request_pc (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (lookup_valid),
    .d       (lookup_pc[47:1]),
    .q       (request_pc)
  );

  assign request_line = request_pc[47:6];

  // bank select and broadcast
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_lookup_valid[b] = request_valid && request_pc[7:6] == 2'(b);
    end
  end

  assign bank_lookup_pc = {request_pc, 1'b0};

  // return registers
  always_ff @(posedge core_clk) begin
    return_valid <= core_rst_n ? bank_resp_valid : 4'b0;
  end

  for (genvar b = 0; b < 4; b++) begin : g_return
    teruelo_top_gated_register #(.WIDTH(57)) u_return (
      .clk     (core_clk),
      .scan_en (scan_en),
      .enable  (bank_resp_valid[b]),
      .d       ({bank_resp_hit[b], bank_resp_type[b], bank_resp_offset[b], bank_resp_target[b]}),
      .q       (return_data[b])
    );
  end

  // merge
  always_comb begin
    merged = '0;
    for (int b = 0; b < 4; b++) begin
      if (return_valid[b]) begin
        merged = merged | return_data[b];
      end
    end
  end

  // output register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lookup_resp_valid  <= 1'b0;
      lookup_resp_hit    <= 1'b0;
      lookup_resp_type   <= '0;
      lookup_resp_offset <= '0;
      lookup_resp_target <= '0;
    end else begin
      lookup_resp_valid  <= |return_valid;
      lookup_resp_hit    <= merged[56];
      lookup_resp_type   <= merged[55:53];
      lookup_resp_offset <= merged[52:48];
      lookup_resp_target <= merged[47:0];
    end
  end

endmodule
