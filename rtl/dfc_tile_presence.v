module dfc_tile_presence #(
    parameter CONTEXTS = 24
) (
    input  wire                  clk,
    input  wire                  scan_en,
    input  wire                  reset,
    input  wire [CONTEXTS*4-1:0] set,
    input  wire [CONTEXTS-1:0]   initialize,
    input  wire [CONTEXTS-1:0]   grant,
    input  wire [CONTEXTS*4-1:0] need,
    input  wire [CONTEXTS*4-1:0] consume,
    input  wire [CONTEXTS-1:0]   active,
    input  wire [CONTEXTS-1:0]   sends,
    input  wire [CONTEXTS-1:0]   hold,
    input  wire                  queue_full,
    output wire [CONTEXTS-1:0]   ready
);

    reg  [CONTEXTS*4-1:0] present_q;
    wire [CONTEXTS*4-1:0] present_d;

    genvar context_index;
    generate
        for (context_index = 0; context_index < CONTEXTS; context_index = context_index + 1) begin : g_context
            wire [3:0] present = present_q[context_index*4 +: 4];
            wire [3:0] clear = {4{grant[context_index]}} & consume[context_index*4 +: 4];
            wire       operands = &(present | ~need[context_index*4 +: 4]);
            wire       room = ~sends[context_index] | ~queue_full;

            assign ready[context_index] = active[context_index] & ~hold[context_index] & room & operands;

            // a set at the clearing edge keeps the bit, initialization beats both
            assign present_d[context_index*4 +: 4] = initialize[context_index] ? 4'b0000 : ((present & ~clear) | set[context_index*4 +: 4]);
        end
    endgenerate

    // left ungated because the grant arrives too late for a gate enable
    wire clk_present;

    dfc_clock_gate u_gate_present (
        .clk        (clk),
        .enable     (1'b1),
        .test_enable(scan_en),
        .gated_clk  (clk_present)
    );

    always @(posedge clk_present) begin
        if (reset) begin
            present_q <= {CONTEXTS*4{1'b0}};
        end else begin
            present_q <= present_d;
        end
    end

endmodule
