// one class: the first ready context after the one last granted, wrapping around
module dfc_tile_select_class #(
    parameter CONTEXTS = 24
) (
    input  wire [CONTEXTS-1:0] ready,
    input  wire [CONTEXTS-1:0] after_last,
    output wire [CONTEXTS-1:0] grant,
    output wire [CONTEXTS-1:0] after_grant,
    output wire                any
);

    wire [CONTEXTS-1:0] masked = ready & after_last;

    wire [CONTEXTS-1:0] below_masked;
    wire [CONTEXTS-1:0] below_ready;

    dfc_tile_prefix_or #(
        .WIDTH(CONTEXTS)
    ) u_prefix_masked (
        .in   (masked),
        .below(below_masked)
    );

    dfc_tile_prefix_or #(
        .WIDTH(CONTEXTS)
    ) u_prefix_ready (
        .in   (ready),
        .below(below_ready)
    );

    wire any_masked = below_masked[CONTEXTS-1] | masked[CONTEXTS-1];

    assign any = below_ready[CONTEXTS-1] | ready[CONTEXTS-1];

    // lowest set bit of whichever half wins
    assign grant = any_masked ? (masked & ~below_masked) : (ready & ~below_ready);

    // the prefix below the winner is exactly the set of contexts after it
    assign after_grant = any_masked ? below_masked : below_ready;

endmodule
