// Footprint table: 256 sets of four ways, one 256x64 SRAM a way, with the
// valid and tree-PLRU bits of each set in flip-flops. Regions evicted from the
// accumulation table wait in a two-entry queue and are merged one at a time by
// a read, a compare and a write of the set. Miss reads take the SRAM port
// whenever they ask for it and give the stored footprint in the next cycle,
// zero when the region is not stored.
module teruelo_prefetch_footprint_table (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        train_valid,
  input  logic [36:0] train_region,
  input  logic [31:0] train_footprint,
  output logic        train_dropped,
  input  logic        miss_read,
  input  logic [36:0] miss_region,
  output logic [31:0] miss_footprint
);

  localparam int SETS = 256;
  localparam int WAYS = 4;

  typedef enum logic [1:0] {
    PHASE_READ,
    PHASE_COMPARE,
    PHASE_WRITE
  } phase_t;

  logic        queue_full;
  logic        queue_not_empty;
  logic [68:0] queue_head;
  logic [36:0] head_region;
  logic [31:0] head_footprint;
  phase_t      phase;
  logic        read_go;
  logic        write_go;

  logic [7:0]  address;
  logic [63:0] write_word;
  logic [63:0] read_word [WAYS];

  logic [28:0] read_tag;
  logic [3:0]  set_valid;
  logic [2:0]  set_plru;
  logic [3:0]  way_hit;
  logic [31:0] stored_footprint;
  logic [1:0]  victim;
  logic [1:0]  way;
  logic [2:0]  touched_plru;

  logic        write_clk;
  logic [1:0]  write_way;
  logic [31:0] write_footprint;
  logic [3:0]  write_valid;
  logic [2:0]  write_plru;

  logic [3:0]  valid_q [SETS];
  logic [2:0]  plru_q [SETS];

  // write queue
  teruelo_prefetch_queue #(
    .WIDTH (69),
    .DEPTH (2)
  ) u_write_queue (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .push       (train_valid),
    .push_data  ({train_region, train_footprint}),
    .pop        (write_go),
    .full       (queue_full),
    .not_empty  (queue_not_empty),
    .head       (queue_head)
  );

  assign train_dropped = train_valid && queue_full;
  assign head_region = queue_head[68:32];
  assign head_footprint = queue_head[31:0];

  // read-modify-write sequence
  assign read_go = queue_not_empty && phase == PHASE_READ && !miss_read;
  assign write_go = phase == PHASE_WRITE && !miss_read;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase <= PHASE_READ;
    end else begin
      case (phase)
        PHASE_READ: begin
          if (read_go) begin
            phase <= PHASE_COMPARE;
          end
        end
        PHASE_COMPARE: begin
          phase <= PHASE_WRITE;
        end
        default: begin
          if (write_go) begin
            phase <= PHASE_READ;
          end
        end
      endcase
    end
  end

  // SRAM ways
  assign address = miss_read ? miss_region[7:0] : head_region[7:0];
  assign write_word = {3'b000, head_region[36:8], write_footprint};

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    teruelo_sram_256x64 u_sram (
      .clk          (core_clk),
      .chip_enable  (miss_read || read_go || (write_go && write_way == 2'(w))),
      .write_enable (write_go),
      .address      (address),
      .write_data   (write_word),
      .read_data    (read_word[w])
    );
  end

  // tag compare, in the cycle after a read
  // The set's valid and PLRU bits and the tag to compare are registered with
  // the read, so that the compare starts at registers as the SRAM data does.
  // No write to the set can come between the read and the compare.
  always_ff @(posedge core_clk) begin
    set_valid <= valid_q[address];
    set_plru <= plru_q[address];
    read_tag <= miss_read ? miss_region[36:8] : head_region[36:8];
  end

  always_comb begin
    stored_footprint = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = set_valid[w] && read_word[w][60:32] == read_tag;
      stored_footprint = stored_footprint | (way_hit[w] ? read_word[w][31:0] : 32'd0);
    end
  end

  assign miss_footprint = stored_footprint;

  // way to write: hit, else lowest invalid, else PLRU victim
  assign victim = set_plru[0] ? {1'b1, set_plru[2]} : {1'b0, set_plru[1]};

  always_comb begin
    way = victim;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!set_valid[w]) begin
        way = 2'(w);
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      if (way_hit[w]) begin
        way = 2'(w);
      end
    end
  end

  always_comb begin
    touched_plru = set_plru;
    touched_plru[0] = !way[1];
    if (way[1]) begin
      touched_plru[2] = !way[0];
    end else begin
      touched_plru[1] = !way[0];
    end
  end

  // merged entry, held until the write
  // Only this sequence changes a set, so the valid and PLRU bits taken at the
  // compare are still current when a miss read delays the write.
  teruelo_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (phase == PHASE_COMPARE),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_way <= way;
    write_footprint <= stored_footprint | head_footprint;
    write_valid <= set_valid | (4'b0001 << way);
    write_plru <= touched_plru;
  end

  // valid and PLRU bits, one gated group a set
  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic       set_clk;
    logic [3:0] valid;
    logic [2:0] plru;

    teruelo_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (!core_rst_n || (write_go && head_region[7:0] == 8'(s))),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (!core_rst_n) begin
        valid <= valid;
        plru <= '0;
      end else begin
        valid <= write_valid;
        plru <= write_plru;
      end
    end

    assign valid_q[s] = valid;
    assign plru_q[s] = plru;
  end

endmodule
