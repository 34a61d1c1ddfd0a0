// Branch decoder for the instruction that starts at one halfword of a line
module teruelo_bank_predecode_lane (
  input  logic        marked,
  input  logic        last_position,
  input  logic [15:0] low_half,
  input  logic [15:0] high_half,
  output logic        branch,
  output logic [2:0]  branch_type,
  output logic [20:0] displacement
);

  localparam logic [2:0] CONDITIONAL = 3'd1;
  localparam logic [2:0] JUMP = 3'd2;
  localparam logic [2:0] CALL = 3'd3;
  localparam logic [2:0] RETURN = 3'd4;
  localparam logic [2:0] INDIRECT_JUMP = 3'd5;
  localparam logic [2:0] INDIRECT_CALL = 3'd6;

  logic        wide;
  logic [31:0] inst;
  logic [4:0]  rd;
  logic [4:0]  rs1;
  logic        rd_link;
  logic        rs1_link;
  logic [4:0]  compressed_rs1;
  logic [4:0]  compressed_rs2;
  logic        compressed_rs1_link;
  logic [2:0]  decoded_type;

  assign wide = (low_half[1:0] == 2'b11);
  assign inst = {high_half, low_half};

  // 32-bit fields

  assign rd = inst[11:7];
  assign rs1 = inst[19:15];
  assign rd_link = (rd == 5'd1) || (rd == 5'd5);
  assign rs1_link = (rs1 == 5'd1) || (rs1 == 5'd5);

  // 16-bit fields

  assign compressed_rs1 = low_half[11:7];
  assign compressed_rs2 = low_half[6:2];
  assign compressed_rs1_link = (compressed_rs1 == 5'd1) || (compressed_rs1 == 5'd5);

  always_comb begin
    decoded_type = 3'd0;
    displacement = '0;

    if (wide) begin
      case (inst[6:0])
        7'b1100011: begin
          if (inst[14:13] != 2'b01) begin
            decoded_type = CONDITIONAL;
            displacement = {{9{inst[31]}}, inst[31], inst[7], inst[30:25], inst[11:8]};
          end
        end
        7'b1101111: begin
          decoded_type = rd_link ? CALL : JUMP;
          displacement = {inst[31], inst[31], inst[19:12], inst[20], inst[30:21]};
        end
        7'b1100111: begin
          if (inst[14:12] == 3'b000) begin
            if (rd_link) begin
              decoded_type = INDIRECT_CALL;
            end else if (rs1_link) begin
              decoded_type = RETURN;
            end else begin
              decoded_type = INDIRECT_JUMP;
            end
          end
        end
        default: begin
          decoded_type = 3'd0;
        end
      endcase
    end else begin
      case ({low_half[15:13], low_half[1:0]})
        5'b101_01: begin
          decoded_type = JUMP;
          displacement = {{10{low_half[12]}}, low_half[12], low_half[8], low_half[10:9],
                          low_half[6], low_half[7], low_half[2], low_half[11], low_half[5:3]};
        end
        5'b110_01,
        5'b111_01: begin
          decoded_type = CONDITIONAL;
          displacement = {{13{low_half[12]}}, low_half[12], low_half[6:5], low_half[2],
                          low_half[11:10], low_half[4:3]};
        end
        5'b100_10: begin
          if (compressed_rs1 != 5'd0 && compressed_rs2 == 5'd0) begin
            if (low_half[12]) begin
              decoded_type = INDIRECT_CALL;
            end else if (compressed_rs1_link) begin
              decoded_type = RETURN;
            end else begin
              decoded_type = INDIRECT_JUMP;
            end
          end
        end
        default: begin
          decoded_type = 3'd0;
        end
      endcase
    end
  end

  // A 32-bit instruction in the last halfword crosses into the next line and is skipped.
  assign branch = marked && (decoded_type != 3'd0) && !(wide && last_position);
  assign branch_type = branch ? decoded_type : 3'd0;

endmodule
