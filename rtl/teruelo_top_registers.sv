// Register file of the top's ring node. CONFIG holds the two prefetcher
// enables, and eight 32-bit counters count events that arrive as one-cycle
// pulses from the rest of the top. Events are registered once here because
// they come from across the block. A ring write to a counter wins over its
// event in the same cycle.
module teruelo_top_registers (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,

  input  logic        lookup_taken,
  input  logic        miss_counted,
  input  logic        miss_dropped,
  input  logic        prefetch_taken,
  input  logic        fill_accepted,
  input  logic        fill_staged,
  input  logic        fill_dropped,
  input  logic        training_dropped,

  output logic        prefetch_enable,
  output logic        training_enable
);

  localparam logic [7:0] ConfigAddress  = 8'h00;
  localparam logic [7:0] CounterAddress = 8'h10;

  logic [7:0]       event_pulse;
  logic [7:0][31:0] counter;

  // events, in address order from LOOKUPS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= {training_dropped, fill_dropped, fill_staged, fill_accepted,
                      prefetch_taken, miss_dropped, miss_counted, lookup_taken};
    end
  end

  // counters
  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic write_hit;

    assign write_hit = reg_access && reg_write && reg_address == CounterAddress + 8'(i);

    teruelo_top_gated_register #(.WIDTH(32)) u_count (
      .clk     (core_clk),
      .scan_en (scan_en),
      .enable  (!core_rst_n || write_hit || event_pulse[i]),
      .d       (!core_rst_n ? 32'b0 : write_hit ? reg_write_data : counter[i] + 32'd1),
      .q       (counter[i])
    );
  end

  // configuration
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      prefetch_enable <= 1'b1;
      training_enable <= 1'b1;
    end else if (reg_access && reg_write && reg_address == ConfigAddress) begin
      prefetch_enable <= reg_write_data[0];
      training_enable <= reg_write_data[1];
    end
  end

  // read data
  always_comb begin
    reg_read_data = '0;
    if (reg_address == ConfigAddress) begin
      reg_read_data = {30'b0, training_enable, prefetch_enable};
    end else if (reg_address[7:3] == CounterAddress[7:3]) begin
      reg_read_data = counter[reg_address[2:0]];
    end
  end

endmodule
