module dfc_tile_alu (
    input  wire [3:0]  opcode,
    input  wire [31:0] operand_a,
    input  wire [31:0] operand_b,
    output reg  [31:0] result
);

    localparam [3:0] OP_ADD = 4'd0;
    localparam [3:0] OP_SUB = 4'd1;
    localparam [3:0] OP_SLT = 4'd2;
    localparam [3:0] OP_SLTU = 4'd3;
    localparam [3:0] OP_MIN = 4'd4;
    localparam [3:0] OP_MAX = 4'd5;
    localparam [3:0] OP_MINU = 4'd6;
    localparam [3:0] OP_MAXU = 4'd7;
    localparam [3:0] OP_AND = 4'd8;
    localparam [3:0] OP_OR = 4'd9;
    localparam [3:0] OP_XOR = 4'd10;
    localparam [3:0] OP_SLL = 4'd11;
    localparam [3:0] OP_SRL = 4'd12;
    localparam [3:0] OP_SRA = 4'd13;
    localparam [3:0] OP_SEQ = 4'd14;

    // add and subtract
    wire [31:0] sum;
    wire [31:0] difference;
    wire        no_borrow;

    dfc_tile_adder u_add (
        .operand_a(operand_a),
        .operand_b(operand_b),
        .carry_in (1'b0),
        .sum      (sum),
        .carry_out()
    );

    dfc_tile_adder u_subtract (
        .operand_a(operand_a),
        .operand_b(~operand_b),
        .carry_in (1'b1),
        .sum      (difference),
        .carry_out(no_borrow)
    );

    // compares from the subtract
    wire below_unsigned = ~no_borrow;
    wire below_signed = (operand_a[31] ^ operand_b[31]) ? operand_a[31] : difference[31];
    wire equal = (operand_a == operand_b);

    // shifts
    wire [4:0]  amount = operand_b[4:0];
    wire [31:0] shift_left = operand_a << amount;
    wire [31:0] shift_right = operand_a >> amount;
    wire [31:0] sign_fill = {32{operand_a[31]}} & ~(32'hffff_ffff >> amount);

    always @* begin
        case (opcode)
            OP_ADD:  result = sum;
            OP_SUB:  result = difference;
            OP_SLT:  result = {31'd0, below_signed};
            OP_SLTU: result = {31'd0, below_unsigned};
            OP_MIN:  result = below_signed ? operand_a : operand_b;
            OP_MAX:  result = below_signed ? operand_b : operand_a;
            OP_MINU: result = below_unsigned ? operand_a : operand_b;
            OP_MAXU: result = below_unsigned ? operand_b : operand_a;
            OP_AND:  result = operand_a & operand_b;
            OP_OR:   result = operand_a | operand_b;
            OP_XOR:  result = operand_a ^ operand_b;
            OP_SLL:  result = shift_left;
            OP_SRL:  result = shift_right;
            OP_SRA:  result = shift_right | sign_fill;
            OP_SEQ:  result = {31'd0, equal};
            default: result = operand_a;
        endcase
    end

endmodule
