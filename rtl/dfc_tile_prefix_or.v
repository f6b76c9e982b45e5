module dfc_tile_prefix_or #(
    parameter WIDTH = 24
) (
    input  wire [WIDTH-1:0] in,
    output reg  [WIDTH-1:0] below
);

    // five doubling steps cover any width up to 32
    integer step;

    always @* begin
        below = in << 1;
        for (step = 0; step < 5; step = step + 1) begin
            below = below | (below << (1 << step));
        end
    end

endmodule
