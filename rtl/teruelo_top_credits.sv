// L2 fill credits. Credits owed to the L2 are granted one a cycle from
// fill_credit, starting with 64 after reset. A second count follows the
// credits that the L2 holds, so that a fill arriving without one can be
// dropped. That count adds a grant one cycle after the L2 sampled it and is
// read by the fill unit in the cycle after the fill was sampled, so it always
// describes the L2 just before the fill's sampling edge.
module teruelo_top_credits (
  input  logic core_clk,
  input  logic core_rst_n,

  input  logic fill_credit_used,
  input  logic fill_credit_return,
  input  logic staged_credit_return,
  output logic l2_has_credit,

  output logic fill_credit
);

  logic [6:0] owed;
  logic [6:0] held;
  logic       granted;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      owed        <= 7'd64;
      fill_credit <= 1'b0;
      granted     <= 1'b0;
      held        <= '0;
    end else begin
      owed        <= owed + 7'(fill_credit_return) + 7'(staged_credit_return) - 7'(owed != 0);
      fill_credit <= owed != 0;
      granted     <= fill_credit;
      held        <= held + 7'(granted) - 7'(fill_credit_used);
    end
  end

  assign l2_has_credit = held != 0;

endmodule
