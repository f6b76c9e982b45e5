module dfc_tile_frame #(
    parameter CONTEXTS = 24
) (
    input  wire                  clk,
    input  wire                  scan_en,
    input  wire [CONTEXTS*4-1:0] write_token,
    input  wire [31:0]           token_value,
    input  wire [CONTEXTS*4-1:0] write_local,
    input  wire [31:0]           local_value,
    input  wire [CONTEXTS*2-1:0] source_a,
    input  wire [CONTEXTS*2-1:0] source_b,
    input  wire [CONTEXTS-1:0]   grant,
    output reg  [31:0]           operand_a,
    output reg  [31:0]           operand_b
);

    wire [CONTEXTS*128-1:0] context_words;

    genvar context_index;
    genvar slot;
    generate
        for (context_index = 0; context_index < CONTEXTS; context_index = context_index + 1) begin : g_context
            for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
                localparam WORD = context_index * 4 + slot;

                reg  [31:0] value_q;
                wire        clk_word;

                dfc_clock_gate u_gate_word (
                    .clk        (clk),
                    .enable     (write_token[WORD] | write_local[WORD]),
                    .test_enable(scan_en),
                    .gated_clk  (clk_word)
                );

                // local result wins over a token for the same word
                always @(posedge clk_word) begin
                    value_q <= write_local[WORD] ? local_value : token_value;
                end

                assign context_words[WORD*32 +: 32] = value_q;
            end
        end
    endgenerate

    // context mux on the one-hot grant, shared by both read ports
    reg [127:0] granted_words;
    reg [1:0]   slot_a;
    reg [1:0]   slot_b;
    integer     context_number;

    always @* begin
        granted_words = 128'd0;
        slot_a = 2'd0;
        slot_b = 2'd0;
        for (context_number = 0; context_number < CONTEXTS; context_number = context_number + 1) begin
            granted_words = granted_words | ({128{grant[context_number]}} & context_words[context_number*128 +: 128]);
            slot_a = slot_a | ({2{grant[context_number]}} & source_a[context_number*2 +: 2]);
            slot_b = slot_b | ({2{grant[context_number]}} & source_b[context_number*2 +: 2]);
        end
    end

    // slot select
    always @* begin
        operand_a = granted_words[slot_a*32 +: 32];
        operand_b = granted_words[slot_b*32 +: 32];
    end

endmodule
