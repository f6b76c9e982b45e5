module dfc_tile_select #(
    parameter CONTEXTS = 24
) (
    input  wire                clk,
    input  wire                scan_en,
    input  wire                reset,
    input  wire [CONTEXTS-1:0] ready,
    output wire [CONTEXTS-1:0] grant,
    output wire                issue
);

    // contexts above the last grant are searched first
    reg  [CONTEXTS-1:0] after_last_q;
    wire [CONTEXTS-1:0] masked = ready & after_last_q;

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
    wire any_ready = below_ready[CONTEXTS-1] | ready[CONTEXTS-1];

    // lowest set bit of whichever half wins
    wire [CONTEXTS-1:0] grant_masked = masked & ~below_masked;
    wire [CONTEXTS-1:0] grant_wrapped = ready & ~below_ready;

    assign grant = any_masked ? grant_masked : grant_wrapped;
    assign issue = any_ready;

    // the prefix below the winner is exactly the set of contexts after it
    wire [CONTEXTS-1:0] after_grant = any_masked ? below_masked : below_ready;

    wire clk_pointer;

    dfc_clock_gate u_gate_pointer (
        .clk        (clk),
        .enable     (reset | any_ready),
        .test_enable(scan_en),
        .gated_clk  (clk_pointer)
    );

    always @(posedge clk_pointer) begin
        if (reset) begin
            after_last_q <= {CONTEXTS{1'b0}};
        end else begin
            after_last_q <= after_grant;
        end
    end

endmodule
