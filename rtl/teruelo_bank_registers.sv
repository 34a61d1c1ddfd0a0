// Configuration register and event counters of a bank
module teruelo_bank_registers (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,

  input  logic        count_lookup,
  input  logic        count_hit,
  input  logic        count_insert,
  input  logic        dropped_valid,
  input  logic [5:0]  dropped_count,
  input  logic        count_repeat,

  output logic        lookup_enable,
  output logic        insert_enable
);

  localparam logic [7:0] CONFIG = 8'h00;
  localparam logic [7:0] LOOKUPS = 8'h10;
  localparam logic [7:0] HITS = 8'h11;
  localparam logic [7:0] INSERTS = 8'h12;
  localparam logic [7:0] BRANCHES_DROPPED = 8'h13;
  localparam logic [7:0] REPEATS = 8'h14;

  logic        write_strobe;
  logic [1:0]  config_bits;
  logic [31:0] lookups;
  logic [31:0] hits;
  logic [31:0] inserts;
  logic [31:0] branches_dropped;
  logic [31:0] repeats;

  assign write_strobe = reg_access && reg_write;

  // Configuration

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_bits <= 2'b11;
    end else if (write_strobe && reg_address == CONFIG) begin
      config_bits <= reg_write_data[1:0];
    end
  end

  assign lookup_enable = config_bits[0];
  assign insert_enable = config_bits[1];

  // Counters
  // A ring write in the cycle in which a counter counts sets the written value.

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lookups <= '0;
      hits <= '0;
      inserts <= '0;
      branches_dropped <= '0;
      repeats <= '0;
    end else begin
      if (write_strobe && reg_address == LOOKUPS) begin
        lookups <= reg_write_data;
      end else begin
        lookups <= lookups + 32'(count_lookup);
      end

      if (write_strobe && reg_address == HITS) begin
        hits <= reg_write_data;
      end else begin
        hits <= hits + 32'(count_hit);
      end

      if (write_strobe && reg_address == INSERTS) begin
        inserts <= reg_write_data;
      end else begin
        inserts <= inserts + 32'(count_insert);
      end

      if (write_strobe && reg_address == BRANCHES_DROPPED) begin
        branches_dropped <= reg_write_data;
      end else if (dropped_valid) begin
        branches_dropped <= branches_dropped + 32'(dropped_count);
      end

      if (write_strobe && reg_address == REPEATS) begin
        repeats <= reg_write_data;
      end else begin
        repeats <= repeats + 32'(count_repeat);
      end
    end
  end

  // Read port

  always_comb begin
    case (reg_address)
      CONFIG:           reg_read_data = {30'b0, config_bits};
      LOOKUPS:          reg_read_data = lookups;
      HITS:             reg_read_data = hits;
      INSERTS:          reg_read_data = inserts;
      BRANCHES_DROPPED: reg_read_data = branches_dropped;
      REPEATS:          reg_read_data = repeats;
      default:          reg_read_data = '0;
    endcase
  end

endmodule
