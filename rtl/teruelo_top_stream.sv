// Miss port register and the register stages toward the prefetcher
module teruelo_top_stream (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic [41:0] request_line,
  input  logic        miss_valid,
  input  logic [41:0] miss_vline,
  input  logic [39:0] miss_pframe,

  output logic        lookup_line_valid,
  output logic [41:0] lookup_line,
  output logic        miss_in_valid,
  output logic [41:0] miss_in_vline,
  output logic [39:0] miss_in_pframe
);

  logic        miss_port_valid;
  logic [81:0] miss_port;
  logic        miss_middle_valid;
  logic [81:0] miss_middle;
  logic        line_middle_valid;
  logic [41:0] line_middle;

  // valid bits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      miss_port_valid   <= 1'b0;
      miss_middle_valid <= 1'b0;
      miss_in_valid     <= 1'b0;
      line_middle_valid <= 1'b0;
      lookup_line_valid <= 1'b0;
    end else begin
      miss_port_valid   <= miss_valid;
      miss_middle_valid <= miss_port_valid;
      miss_in_valid     <= miss_middle_valid;
      line_middle_valid <= request_valid;
      lookup_line_valid <= line_middle_valid;
    end
  end

  // miss stream
  teruelo_top_gated_register #(.WIDTH(82)) u_miss_port (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (miss_valid),
    .d       ({miss_vline, miss_pframe}),
    .q       (miss_port)
  );

  teruelo_top_gated_register #(.WIDTH(82)) u_miss_middle (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (miss_port_valid),
    .d       (miss_port),
    .q       (miss_middle)
  );

  teruelo_top_gated_register #(.WIDTH(82)) u_miss_last (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (miss_middle_valid),
    .d       (miss_middle),
    .q       ({miss_in_vline, miss_in_pframe})
  );

  // lookup line stream
  teruelo_top_gated_register #(.WIDTH(42)) u_line_middle (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (request_valid),
    .d       (request_line),
    .q       (line_middle)
  );

  teruelo_top_gated_register #(.WIDTH(42)) u_line_last (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (line_middle_valid),
    .d       (line_middle),
    .q       (lookup_line)
  );

endmodule
