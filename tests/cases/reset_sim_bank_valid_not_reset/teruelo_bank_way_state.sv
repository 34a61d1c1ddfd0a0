// Valid and tree-PLRU bits of the 256 sets of a bank. Each set keeps four valid bits and
// three PLRU bits in flip-flops behind a clock gate of its own, opened by a lookup touch,
// an insert write or reset. The lookup reads the valid bits of its set, and the insert
// engine reads the valid and PLRU bits of the set it is filling.
module teruelo_bank_way_state (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       scan_en,

  input  logic [7:0] lookup_set,
  output logic [3:0] lookup_set_valid,

  input  logic [7:0] insert_set,
  output logic [3:0] insert_set_valid,
  output logic [2:0] insert_set_plru,

  input  logic       touch_valid,
  input  logic [7:0] touch_set,
  input  logic [1:0] touch_way,

  input  logic       write_valid,
  input  logic [1:0] write_way
);

  logic [255:0][3:0] way_valid;
  logic [255:0][2:0] plru;

  // Read ports

  assign lookup_set_valid = way_valid[lookup_set];
  assign insert_set_valid = way_valid[insert_set];
  assign insert_set_plru = plru[insert_set];

  // Per-set update
  // A lookup touch and an insert write can meet on one set in one cycle. The touch is
  // applied first and the insert's touch on top of it.

  for (genvar s = 0; s < 256; s++) begin : g_set
    logic       touch_here;
    logic       write_here;
    logic       set_clk;
    logic [2:0] plru_touched;
    logic [2:0] plru_next;
    logic [3:0] valid_bits;
    logic [2:0] plru_bits;

    assign way_valid[s] = valid_bits;
    assign plru[s] = plru_bits;

    assign touch_here = touch_valid && (touch_set == 8'(s));
    assign write_here = write_valid && (insert_set == 8'(s));

    teruelo_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (!core_rst_n || touch_here || write_here),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_comb begin
      plru_touched = plru_bits;
      if (touch_here) begin
        plru_touched[0] = !touch_way[1];
        if (touch_way[1]) begin
          plru_touched[2] = !touch_way[0];
        end else begin
          plru_touched[1] = !touch_way[0];
        end
      end

      plru_next = plru_touched;
      if (write_here) begin
        plru_next[0] = !write_way[1];
        if (write_way[1]) begin
          plru_next[2] = !write_way[0];
        end else begin
          plru_next[1] = !write_way[0];
        end
      end
    end

    always_ff @(posedge set_clk) begin
      if (!core_rst_n) begin
        plru_bits <= 3'b0;
      end else begin
        valid_bits <= valid_bits | ({3'b0, write_here} << write_way);
        plru_bits <= plru_next;
      end
    end
  end

endmodule
