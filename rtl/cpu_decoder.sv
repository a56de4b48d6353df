module cpu_decoder (
  input  logic [31:0] instruction,
  output logic        illegal,
  output logic [3:0]  rs1,
  output logic [3:0]  rs2,
  output logic [3:0]  rd,
  output logic        uses_rs1,
  output logic        uses_rs2,
  output logic [31:0] immediate,
  output logic [3:0]  alu_op,
  output logic        operand_a_zero,
  output logic [1:0]  operand_b_select,
  output logic        is_load,
  output logic        is_store,
  output logic        is_branch,
  output logic        is_jal,
  output logic        is_jalr,
  output logic        is_fence,
  output logic        is_fence_i,
  output logic [1:0]  csr_select
);

  localparam logic [6:0] OP_LUI = 7'b0110111;
  localparam logic [6:0] OP_AUIPC = 7'b0010111;
  localparam logic [6:0] OP_JAL = 7'b1101111;
  localparam logic [6:0] OP_JALR = 7'b1100111;
  localparam logic [6:0] OP_BRANCH = 7'b1100011;
  localparam logic [6:0] OP_LOAD = 7'b0000011;
  localparam logic [6:0] OP_STORE = 7'b0100011;
  localparam logic [6:0] OP_IMM = 7'b0010011;
  localparam logic [6:0] OP_REG = 7'b0110011;
  localparam logic [6:0] OP_MISC_MEM = 7'b0001111;
  localparam logic [6:0] OP_SYSTEM = 7'b1110011;

  // operand b sources
  localparam logic [1:0] B_REGISTER = 2'd0;
  localparam logic [1:0] B_IMMEDIATE = 2'd1;
  localparam logic [1:0] B_PC_RELATIVE = 2'd2;
  localparam logic [1:0] B_CSR = 2'd3;

  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [11:0] csr_address;
  logic        rd_upper;
  logic        rs1_upper;
  logic        rs2_upper;
  logic        writes_rd;
  logic        valid;

  logic [31:0] immediate_i;
  logic [31:0] immediate_s;
  logic [31:0] immediate_b;
  logic [31:0] immediate_u;
  logic [31:0] immediate_j;

  assign opcode = instruction[6:0];
  assign funct3 = instruction[14:12];
  assign funct7 = instruction[31:25];
  assign csr_address = instruction[31:20];
  assign rd_upper = instruction[11];
  assign rs1_upper = instruction[19];
  assign rs2_upper = instruction[24];

  assign immediate_i = {{20{instruction[31]}}, instruction[31:20]};
  assign immediate_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
  assign immediate_b = {{19{instruction[31]}}, instruction[31], instruction[7], instruction[30:25], instruction[11:8], 1'b0};
  assign immediate_u = {instruction[31:12], 12'd0};
  assign immediate_j = {{11{instruction[31]}}, instruction[31], instruction[19:12], instruction[20], instruction[30:21], 1'b0};

  always_comb begin
    valid = 1'b0;
    writes_rd = 1'b0;
    uses_rs1 = 1'b0;
    uses_rs2 = 1'b0;
    immediate = immediate_i;
    alu_op = 4'd0;
    operand_a_zero = 1'b0;
    operand_b_select = B_REGISTER;
    is_load = 1'b0;
    is_store = 1'b0;
    is_branch = 1'b0;
    is_jal = 1'b0;
    is_jalr = 1'b0;
    is_fence = 1'b0;
    is_fence_i = 1'b0;
    csr_select = 2'd0;

    case (opcode)
      OP_LUI: begin
        valid = !rd_upper;
        writes_rd = 1'b1;
        immediate = immediate_u;
        operand_a_zero = 1'b1;
        operand_b_select = B_IMMEDIATE;
      end

      OP_AUIPC: begin
        valid = !rd_upper;
        writes_rd = 1'b1;
        immediate = immediate_u;
        operand_a_zero = 1'b1;
        operand_b_select = B_PC_RELATIVE;
      end

      OP_JAL: begin
        valid = !rd_upper;
        writes_rd = 1'b1;
        immediate = immediate_j;
        is_jal = 1'b1;
      end

      OP_JALR: begin
        valid = funct3 == 3'b000 && !rd_upper && !rs1_upper;
        writes_rd = 1'b1;
        uses_rs1 = 1'b1;
        operand_b_select = B_IMMEDIATE;
        is_jalr = 1'b1;
      end

      OP_BRANCH: begin
        valid = funct3[2:1] != 2'b01 && !rs1_upper && !rs2_upper;
        uses_rs1 = 1'b1;
        uses_rs2 = 1'b1;
        immediate = immediate_b;
        is_branch = 1'b1;
      end

      OP_LOAD: begin
        valid = funct3 != 3'b011 && funct3[2:1] != 2'b11 && !rd_upper && !rs1_upper;
        writes_rd = 1'b1;
        uses_rs1 = 1'b1;
        is_load = 1'b1;
      end

      OP_STORE: begin
        valid = funct3[2] == 1'b0 && funct3[1:0] != 2'b11 && !rs1_upper && !rs2_upper;
        uses_rs1 = 1'b1;
        uses_rs2 = 1'b1;
        immediate = immediate_s;
        is_store = 1'b1;
      end

      OP_IMM: begin
        if (funct3 == 3'b001) begin
          valid = funct7 == 7'b0000000;
        end else if (funct3 == 3'b101) begin
          valid = funct7 == 7'b0000000 || funct7 == 7'b0100000;
        end else begin
          valid = 1'b1;
        end
        valid = valid && !rd_upper && !rs1_upper;
        writes_rd = 1'b1;
        uses_rs1 = 1'b1;
        operand_b_select = B_IMMEDIATE;
        alu_op = {funct3 == 3'b101 && funct7[5], funct3};
      end

      OP_REG: begin
        valid = (funct7 == 7'b0000000 || (funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101)))
                && !rd_upper && !rs1_upper && !rs2_upper;
        writes_rd = 1'b1;
        uses_rs1 = 1'b1;
        uses_rs2 = 1'b1;
        alu_op = {funct7[5], funct3};
      end

      OP_MISC_MEM: begin
        valid = funct3[2:1] == 2'b00;
        is_fence = funct3 == 3'b000;
        is_fence_i = funct3 == 3'b001;
      end

      // only reads without a write side effect: csrrs, csrrc, csrrsi or csrrci with a zero source field
      OP_SYSTEM: begin
        case (csr_address)
          12'hF14: csr_select = 2'd0;
          12'hC00: csr_select = 2'd1;
          12'hC80: csr_select = 2'd2;
          default: csr_select = 2'd3;
        endcase
        valid = funct3[1] && instruction[19:15] == 5'd0 && csr_select != 2'd3 && !rd_upper;
        writes_rd = 1'b1;
        operand_a_zero = 1'b1;
        operand_b_select = B_CSR;
      end

      default: begin
        valid = 1'b0;
      end
    endcase
  end

  assign illegal = !valid || instruction[1:0] != 2'b11;
  assign rs1 = instruction[18:15];
  assign rs2 = instruction[23:20];
  assign rd = writes_rd ? instruction[10:7] : 4'd0;

endmodule
