// Four-line input buffer of a bank with its insert credits. Lines are written in arrival
// order into gated slots and read in the same order by the predecode stage. Every slot
// that is read out returns one credit to the top, after the four granted out of reset.
module teruelo_bank_input_buffer (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         insert_valid,
  input  logic [41:0]  insert_vline,
  input  logic [31:0]  insert_bitmap,
  input  logic [511:0] insert_data,
  output logic         insert_credit,

  output logic         line_valid,
  output logic [41:0]  line_vline,
  output logic [31:0]  line_bitmap,
  output logic [511:0] line_data,
  input  logic         line_release
);

  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic [2:0] fill_count;
  logic       line_write;

  logic [3:0][41:0]  slot_vline;
  logic [3:0][31:0]  slot_bitmap;
  logic [3:0][511:0] slot_data;

  assign line_write = insert_valid && core_rst_n;

  // Slots

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic         slot_clk;
    logic [41:0]  vline;
    logic [31:0]  bitmap;
    logic [511:0] data;

    teruelo_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (line_write && (write_slot == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      vline <= insert_vline;
      bitmap <= insert_bitmap;
      data <= insert_data;
    end

    assign slot_vline[k] = vline;
    assign slot_bitmap[k] = bitmap;
    assign slot_data[k] = data;
  end

  // Pointers

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      fill_count <= 3'd0;
    end else begin
      if (line_write) begin
        write_slot <= write_slot + 2'd1;
      end
      if (line_release) begin
        read_slot <= read_slot + 2'd1;
      end
      fill_count <= fill_count + 3'(line_write) - 3'(line_release);
    end
  end

  assign line_valid = (fill_count != 3'd0);
  assign line_vline = slot_vline[read_slot];
  assign line_bitmap = slot_bitmap[read_slot];
  assign line_data = slot_data[read_slot];

  // Credits
  // Reset leaves four credits owed. A freed slot adds one, and one is paid each cycle.

  logic [2:0] credits_owed;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits_owed <= 3'd4;
      insert_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 3'(line_release) - 3'(credits_owed != 3'd0);
      insert_credit <= (credits_owed != 3'd0);
    end
  end

endmodule
