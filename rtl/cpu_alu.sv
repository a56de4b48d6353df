module cpu_alu (
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [3:0]  operation,
  output logic [31:0] result,
  output logic        equal,
  output logic        less,
  output logic        less_unsigned
);

  logic [32:0] difference;
  logic [31:0] sum;
  logic [4:0]  shift;

  assign sum = operand_a + operand_b;
  assign difference = {1'b0, operand_a} - {1'b0, operand_b};
  assign shift = operand_b[4:0];

  // compare
  assign equal = operand_a == operand_b;
  assign less_unsigned = difference[32];
  assign less = operand_a[31] != operand_b[31] ? operand_a[31] : difference[32];

  always_comb begin
    case (operation)
      4'b0000: result = sum;
      4'b1000: result = difference[31:0];
      4'b0001: result = operand_a << shift;
      4'b0010: result = {31'd0, less};
      4'b0011: result = {31'd0, less_unsigned};
      4'b0100: result = operand_a ^ operand_b;
      4'b0101: result = operand_a >> shift;
      4'b1101: result = $unsigned($signed(operand_a) >>> shift);
      4'b0110: result = operand_a | operand_b;
      4'b0111: result = operand_a & operand_b;
      default: result = sum;
    endcase
  end

endmodule
