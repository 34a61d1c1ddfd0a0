// Prefetch generator. It takes one miss at a time from the miss queue, checks
// its region in the recently prefetched table and, when the region is not
// there, reads the footprint table. The footprint read is registered in the
// pending lines before it enters the recently prefetched table. The lines to
// request are then issued from a candidate register, the missed line first and
// then the other lines in ascending index, and the next miss is taken once the
// last one has left.
module teruelo_prefetch_generator (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  // miss queue
  input  logic        miss_pending,
  input  logic [81:0] miss_head,
  output logic        miss_pop,
  // recently prefetched table
  output logic [36:0] region,
  output logic [4:0]  line_index,
  input  logic        recent_hit,
  input  logic        recent_line_issued,
  output logic        recent_set_line,
  output logic        recent_allocate,
  output logic [31:0] recent_footprint,
  // footprint table
  output logic        footprint_read,
  input  logic [31:0] footprint_stored,
  // candidates
  output logic        candidate_valid,
  output logic [41:0] candidate_vline,
  output logic [45:0] candidate_pline,
  input  logic        candidate_ready
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    READ,
    LOOKUP,
    ALLOCATE,
    ISSUE
  } state_t;

  state_t      state;
  logic        miss_clk;
  logic [41:0] vline;
  logic [39:0] pframe;
  logic [31:0] line_bit;

  logic        footprint_load;
  logic        advance;
  logic        take;
  logic        first;
  logic [4:0]  lowest;
  logic [4:0]  next_index;
  logic        pending_clk;
  logic [31:0] pending;
  logic        candidate_q;
  logic [4:0]  candidate_index;

  // current miss
  assign miss_pop = state == IDLE && miss_pending;

  teruelo_clock_gate u_miss_gate (
    .clk         (core_clk),
    .enable      (miss_pop),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    {vline, pframe} <= miss_head;
  end

  assign region = vline[41:5];
  assign line_index = vline[4:0];
  assign line_bit = 32'(1) << line_index;

  // table accesses
  assign recent_set_line = state == CHECK && recent_hit && !recent_line_issued;
  assign footprint_read = state == READ;
  assign footprint_load = state == LOOKUP;
  assign recent_allocate = state == ALLOCATE;
  assign recent_footprint = pending;

  // sequence
  assign advance = !candidate_q || candidate_ready;
  assign take = state == ISSUE && advance && pending != '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (miss_pending) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (!recent_hit) begin
            state <= READ;
          end else if (recent_line_issued) begin
            state <= IDLE;
          end else begin
            state <= ISSUE;
          end
        end
        READ: begin
          state <= LOOKUP;
        end
        LOOKUP: begin
          state <= ALLOCATE;
        end
        ALLOCATE: begin
          state <= ISSUE;
        end
        default: begin
          if (advance && pending == '0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // lines still to request
  always_comb begin
    lowest = '0;
    for (int i = 31; i >= 0; i--) begin
      if (pending[i]) begin
        lowest = 5'(i);
      end
    end
  end

  assign next_index = first ? line_index : lowest;

  teruelo_clock_gate u_pending_gate (
    .clk         (core_clk),
    .enable      (recent_set_line || footprint_load || take),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (state == CHECK) begin
      pending <= line_bit;
    end else if (footprint_load) begin
      pending <= footprint_stored | line_bit;
    end else begin
      pending <= pending & ~(32'(1) << next_index);
    end
  end

  // candidate register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      candidate_q <= 1'b0;
      first <= 1'b0;
    end else begin
      if (state == ISSUE && advance) begin
        candidate_q <= pending != '0;
      end
      if (recent_set_line || footprint_load) begin
        first <= 1'b1;
      end else if (take) begin
        first <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      candidate_index <= next_index;
    end
  end

  assign candidate_valid = candidate_q;
  assign candidate_vline = candidate_q ? {vline[41:5], candidate_index} : 42'd0;
  assign candidate_pline = candidate_q ? {pframe, vline[5], candidate_index} : 46'd0;

endmodule
