module dfc_tile_adder (
    input  wire [31:0] operand_a,
    input  wire [31:0] operand_b,
    input  wire        carry_in,
    output wire [31:0] sum,
    output wire        carry_out
);

    // kogge-stone carries, so the add does not depend on how synthesis maps arithmetic
    wire [31:0] propagate_bit = operand_a ^ operand_b;
    wire [31:0] generate_bit = operand_a & operand_b;

    reg [31:0] group_generate;
    reg [31:0] group_propagate;
    integer    step;

    always @* begin
        group_generate = {generate_bit[31:1], generate_bit[0] | (propagate_bit[0] & carry_in)};
        group_propagate = propagate_bit;
        for (step = 0; step < 5; step = step + 1) begin
            group_generate = group_generate | (group_propagate & (group_generate << (1 << step)));
            group_propagate = group_propagate & (group_propagate << (1 << step));
        end
    end

    assign sum = propagate_bit ^ {group_generate[30:0], carry_in};
    assign carry_out = group_generate[31];

endmodule
