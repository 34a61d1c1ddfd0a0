// Staging buffer for fills whose bank had no free slot. A line is written
// into the five SRAMs at the lowest free entry and appended to its bank's
// linked list, and each list head carries the stamp of the write that
// staged it. In a cycle without a staging write, the oldest head whose bank
// has a slot left after this cycle's bypass is read, and its read data is
// loaded into that bank's dispatch register at the next edge. Where the
// stamps give no single oldest head, the lowest-numbered eligible bank's
// head is read instead.
module teruelo_top_staging (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,

  input  logic            write_valid,
  input  logic [1:0]      write_bank,
  input  logic [41:0]     write_vline,
  input  logic [31:0]     write_bitmap,
  input  logic [511:0]    write_data,

  input  logic [3:0]      bypass,
  input  logic [3:0][2:0] bank_free_slots,

  output logic [3:0]      read_take,
  output logic [3:0]      staged_load,
  output logic [41:0]     read_vline,
  output logic [31:0]     read_bitmap,
  output logic [511:0]    read_data
);

  logic [63:0]       free_entries;
  logic [5:0]        new_entry;
  logic [6:0]        write_stamp;
  logic [3:0]        listed;
  logic [3:0]        listed_next;
  logic [3:0][5:0]   head;
  logic [3:0][5:0]   tail;
  logic [3:0][6:0]   head_stamp;
  logic [63:0][12:0] link;
  logic              popped;
  logic [1:0]        popped_bank;
  logic [5:0]        popped_entry;
  logic [3:0]        eligible;
  logic [3:0]        oldest;
  logic              single_oldest;
  logic [3:0]        candidates;
  logic [3:0]        chosen;
  logic              read_valid;
  logic [1:0]        read_bank;
  logic [5:0]        read_entry;
  logic              chip_enable;
  logic [5:0]        address;
  logic [83:0]       side_write;
  logic [83:0]       side_read;

  // Stamps are compared modulo 128, which orders heads written within 63
  // writes of each other. Further apart, two heads can each be older than the
  // other (64 apart) or none can be oldest (three in circular order).
  function automatic logic is_older(logic [6:0] stamp, logic [6:0] other);
    logic [6:0] difference;
    difference = stamp - other;
    return difference[6];
  endfunction

  // free list
  always_comb begin
    new_entry = '0;
    for (int i = 63; i >= 0; i--) begin
      if (free_entries[i]) begin
        new_entry = 6'(i);
      end
    end
  end

  // oldest eligible head
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      eligible[b] = listed[b] && !staged_load[b] && bank_free_slots[b] > 3'(bypass[b]);
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      oldest[b] = eligible[b];
      for (int j = 0; j < 4; j++) begin
        if (j != b && eligible[j] && !is_older(head_stamp[b], head_stamp[j])) begin
          oldest[b] = 1'b0;
        end
      end
    end
  end

  // fixed priority where the stamps give no single oldest head
  assign single_oldest = oldest != '0 && (oldest & (oldest - 4'd1)) == '0;
  assign candidates    = single_oldest ? oldest : eligible;
  assign chosen        = candidates & ~(candidates - 4'd1);

  assign read_take  = write_valid ? 4'b0 : chosen;
  assign read_valid = |read_take;

  always_comb begin
    read_bank  = '0;
    read_entry = '0;
    for (int b = 0; b < 4; b++) begin
      if (read_take[b]) begin
        read_bank  = 2'(b);
        read_entry = head[b];
      end
    end
  end

  // SRAM port
  assign chip_enable = write_valid | read_valid;
  assign address     = write_valid ? new_entry : read_entry;
  assign side_write  = {10'b0, write_bitmap, write_vline};

  teruelo_sram_64x256 u_data0 (
    .clk          (core_clk),
    .chip_enable  (chip_enable),
    .write_enable (write_valid),
    .address      (address),
    .write_data   (write_data[255:0]),
    .read_data    (read_data[255:0])
  );

  teruelo_sram_64x256 u_data1 (
    .clk          (core_clk),
    .chip_enable  (chip_enable),
    .write_enable (write_valid),
    .address      (address),
    .write_data   (write_data[511:256]),
    .read_data    (read_data[511:256])
  );

  teruelo_sram_64x28 u_side0 (
    .clk          (core_clk),
    .chip_enable  (chip_enable),
    .write_enable (write_valid),
    .address      (address),
    .write_data   (side_write[27:0]),
    .read_data    (side_read[27:0])
  );

  teruelo_sram_64x28 u_side1 (
    .clk          (core_clk),
    .chip_enable  (chip_enable),
    .write_enable (write_valid),
    .address      (address),
    .write_data   (side_write[55:28]),
    .read_data    (side_read[55:28])
  );

  teruelo_sram_64x28 u_side2 (
    .clk          (core_clk),
    .chip_enable  (chip_enable),
    .write_enable (write_valid),
    .address      (address),
    .write_data   (side_write[83:56]),
    .read_data    (side_read[83:56])
  );

  assign read_vline  = side_read[41:0];
  assign read_bitmap = side_read[73:42];
  assign staged_load = popped ? 4'(1) << popped_bank : 4'b0;

  // list state
  always_comb begin
    listed_next = listed;
    if (write_valid) begin
      listed_next[write_bank] = 1'b1;
    end
    if (read_valid && head[read_bank] == tail[read_bank]) begin
      listed_next[read_bank] = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      free_entries <= '1;
      write_stamp  <= '0;
      listed       <= '0;
      popped       <= 1'b0;
    end else begin
      free_entries <= (free_entries & ~(write_valid ? 64'(1) << new_entry : 64'b0)) | (popped ? 64'(1) << popped_entry : 64'b0);
      write_stamp  <= write_stamp + 7'(write_valid);
      listed       <= listed_next;
      popped       <= read_valid;
    end
  end

  // The head moves to the next entry one cycle after the read, and the bank
  // is not eligible in that cycle, to keep the link lookup off the read
  // decision path. The entry is freed at the same time.
  always_ff @(posedge core_clk) begin
    if (write_valid) begin
      tail[write_bank] <= new_entry;
      if (!listed[write_bank]) begin
        head[write_bank]       <= new_entry;
        head_stamp[write_bank] <= write_stamp;
      end
    end
    if (popped && listed[popped_bank]) begin
      head[popped_bank]       <= link[popped_entry][5:0];
      head_stamp[popped_bank] <= link[popped_entry][12:6];
    end
    if (read_valid) begin
      popped_bank  <= read_bank;
      popped_entry <= read_entry;
    end
  end

  // links
  for (genvar i = 0; i < 64; i++) begin : g_link
    teruelo_top_gated_register #(.WIDTH(13)) u_link (
      .clk     (core_clk),
      .scan_en (scan_en),
      .enable  (write_valid && listed[write_bank] && tail[write_bank] == 6'(i)),
      .d       ({write_stamp, new_entry}),
      .q       (link[i])
    );
  end

endmodule
