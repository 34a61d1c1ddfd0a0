// Ring output register after the last bank node
module teruelo_top_ring_output (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data
);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_data  <= in_valid ? in_data : 8'b0;
    end
  end

endmodule
