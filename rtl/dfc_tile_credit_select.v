(* keep_hierarchy *)
module dfc_tile_credit_select #(
    parameter WIDTH = 12
) (
    input  wire             credit,
    input  wire [WIDTH-1:0] with_credit,
    input  wire [WIDTH-1:0] without_credit,
    output wire [WIDTH-1:0] selected
);

    // kept as its own module so that synthesis leaves the late credit as the last select before the registers
    assign selected = credit ? with_credit : without_credit;

endmodule
