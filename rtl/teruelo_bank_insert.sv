// Insert engine of a bank and the arbiter of its four way SRAMs. An entry from the funnel
// first reads its set in all four ways, then picks the way that holds its partial tag,
// else the lowest invalid way, else the PLRU victim, and writes it in the next free cycle.
// Lookups always win the SRAMs, and one entry is handled at a time, so that a line is
// never written into two ways of a set.
module teruelo_bank_insert (
  input  logic              core_clk,
  input  logic              core_rst_n,

  input  logic              entry_valid,
  input  logic [7:0]        entry_set,
  input  logic [11:0]       entry_tag,
  input  logic [115:0]      entry_slots,
  output logic              entry_taken,

  input  logic              lookup_read,
  input  logic [7:0]        lookup_set,

  output logic [3:0]        sram_chip_enable,
  output logic [3:0]        sram_write_enable,
  output logic [7:0]        sram_address,
  output logic [127:0]      sram_write_data,
  input  logic [3:0][127:0] way_data,

  input  logic [3:0]        set_valid,
  input  logic [2:0]        set_plru,
  input  logic              touch_valid,
  input  logic [7:0]        touch_set,
  input  logic [1:0]        touch_way,
  output logic              write_valid,
  output logic [1:0]        write_way
);

  typedef enum logic [1:0] {
    TAG_READ,
    WAY_CHOICE,
    WAY_WRITE
  } phase_t;

  phase_t     phase;
  logic       read_grant;
  logic       write_grant;

  assign read_grant = entry_valid && (phase == TAG_READ) && !lookup_read;
  assign write_grant = entry_valid && (phase != TAG_READ) && !lookup_read;

  // Tag compare on the set just read

  logic [3:0] tag_match;
  logic       match_found;
  logic [1:0] match_way;
  logic       set_full;
  logic [1:0] invalid_way;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_match[w] = set_valid[w] && (way_data[w][127:116] == entry_tag);
    end
  end

  assign match_found = |tag_match;
  assign match_way = {tag_match[3] | tag_match[2], tag_match[3] | tag_match[1]};
  assign set_full = &set_valid;

  always_comb begin
    if (!set_valid[0]) begin
      invalid_way = 2'd0;
    end else if (!set_valid[1]) begin
      invalid_way = 2'd1;
    end else if (!set_valid[2]) begin
      invalid_way = 2'd2;
    end else begin
      invalid_way = 2'd3;
    end
  end

  // Phase

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase <= TAG_READ;
    end else begin
      case (phase)
        TAG_READ: begin
          if (read_grant) begin
            phase <= WAY_CHOICE;
          end
        end
        WAY_CHOICE: begin
          if (write_grant) begin
            phase <= TAG_READ;
          end else begin
            phase <= WAY_WRITE;
          end
        end
        default: begin
          if (write_grant) begin
            phase <= TAG_READ;
          end
        end
      endcase
    end
  end

  // Held compare result
  // It is kept while lookups hold off the write. Only this engine changes the SRAMs and
  // the valid bits, so it stays right until the write.

  logic       held_found;
  logic [1:0] held_match_way;
  logic       held_full;
  logic [1:0] held_invalid_way;

  always_ff @(posedge core_clk) begin
    if (phase == WAY_CHOICE) begin
      held_found <= match_found;
      held_match_way <= match_way;
      held_full <= set_full;
      held_invalid_way <= invalid_way;
    end
  end

  // Victim
  // The PLRU bits are taken at the write edge, with a lookup touch on that edge applied
  // first, so that the insert is ordered after every lookup that read the set before it.

  logic [2:0] plru_now;
  logic [1:0] victim_way;

  always_comb begin
    plru_now = set_plru;
    if (touch_valid && touch_set == entry_set) begin
      plru_now[0] = !touch_way[1];
      if (touch_way[1]) begin
        plru_now[2] = !touch_way[0];
      end else begin
        plru_now[1] = !touch_way[0];
      end
    end
  end

  assign victim_way = plru_now[0] ? {1'b1, plru_now[2]} : {1'b0, plru_now[1]};

  // Way to write

  always_comb begin
    if (phase == WAY_CHOICE) begin
      if (match_found) begin
        write_way = match_way;
      end else if (!set_full) begin
        write_way = invalid_way;
      end else begin
        write_way = victim_way;
      end
    end else begin
      if (held_found) begin
        write_way = held_match_way;
      end else if (!held_full) begin
        write_way = held_invalid_way;
      end else begin
        write_way = victim_way;
      end
    end
  end

  assign write_valid = write_grant;
  assign entry_taken = write_grant;

  // SRAM ports

  assign sram_address = lookup_read ? lookup_set : entry_set;
  assign sram_write_data = {entry_tag, entry_slots};

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      sram_write_enable[w] = write_grant && (write_way == 2'(w));
      sram_chip_enable[w] = lookup_read || read_grant || sram_write_enable[w];
    end
  end

endmodule
