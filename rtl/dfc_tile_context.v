module dfc_tile_context #(
    parameter CONTEXTS = 24
) (
    input  wire                  clk,
    input  wire                  scan_en,
    input  wire                  reset,
    input  wire                  cfg_valid,
    input  wire                  cfg_kind,
    input  wire [4:0]            cfg_index,
    input  wire [3:0]            init_pointer,
    input  wire [31:0]           copy_word,
    output reg  [CONTEXTS-1:0]   active,
    output wire [CONTEXTS-1:0]   initialize,
    output wire [CONTEXTS-1:0]   hold,
    output wire [CONTEXTS*4-1:0] pointer,
    output wire [CONTEXTS*2-1:0] source_a,
    output wire [CONTEXTS*2-1:0] source_b,
    output wire [CONTEXTS*4-1:0] need,
    output wire [CONTEXTS*4-1:0] consume,
    output wire [CONTEXTS-1:0]   sends
);

    // template fields for the copy
    wire [1:0] copy_source_a = copy_word[5:4];
    wire       copy_keep_a = copy_word[6];
    wire [1:0] copy_source_b = copy_word[8:7];
    wire       copy_keep_b = copy_word[9];
    wire       copy_local_enable = copy_word[10];
    wire [1:0] copy_local_slot = copy_word[12:11];
    wire       copy_sends = copy_word[13];

    // a source that is also the local destination is always consumed
    wire keep_a_effective = copy_keep_a & ~(copy_local_enable & (copy_local_slot == copy_source_a));
    wire keep_b_effective = copy_keep_b & ~(copy_local_enable & (copy_local_slot == copy_source_b));

    wire [3:0] slot_a = 4'b0001 << copy_source_a;
    wire [3:0] slot_b = 4'b0001 << copy_source_b;
    wire [3:0] copy_need = slot_a | slot_b;
    wire [3:0] copy_consume = (slot_a & {4{~keep_a_effective}}) | (slot_b & {4{~keep_b_effective}});

    // a template write keeps the pointer, since only matching contexts load
    wire [3:0] next_pointer = cfg_kind ? init_pointer : cfg_index[3:0];

    genvar context_index;
    generate
        for (context_index = 0; context_index < CONTEXTS; context_index = context_index + 1) begin : g_context
            localparam [4:0] NUMBER = context_index;

            reg  [3:0] pointer_q;
            reg  [1:0] source_a_q;
            reg  [1:0] source_b_q;
            reg  [3:0] need_q;
            reg  [3:0] consume_q;
            reg        sends_q;
            wire       clk_copy;

            assign initialize[context_index] = cfg_valid & cfg_kind & (cfg_index == NUMBER);

            wire reload = cfg_valid & ~cfg_kind & (pointer_q == cfg_index[3:0]);

            assign hold[context_index] = initialize[context_index] | reload;

            dfc_clock_gate u_gate_copy (
                .clk        (clk),
                .enable     (hold[context_index]),
                .test_enable(scan_en),
                .gated_clk  (clk_copy)
            );

            always @(posedge clk_copy) begin
                pointer_q <= next_pointer;
                source_a_q <= copy_source_a;
                source_b_q <= copy_source_b;
                need_q <= copy_need;
                consume_q <= copy_consume;
                sends_q <= copy_sends;
            end

            assign pointer[context_index*4 +: 4] = pointer_q;
            assign source_a[context_index*2 +: 2] = source_a_q;
            assign source_b[context_index*2 +: 2] = source_b_q;
            assign need[context_index*4 +: 4] = need_q;
            assign consume[context_index*4 +: 4] = consume_q;
            assign sends[context_index] = sends_q;
        end
    endgenerate

    // active bits
    wire clk_active;

    dfc_clock_gate u_gate_active (
        .clk        (clk),
        .enable     (reset | (cfg_valid & cfg_kind)),
        .test_enable(scan_en),
        .gated_clk  (clk_active)
    );

    always @(posedge clk_active) begin
        if (reset) begin
            active <= {CONTEXTS{1'b0}};
        end else begin
            active <= active | initialize;
        end
    end

endmodule
