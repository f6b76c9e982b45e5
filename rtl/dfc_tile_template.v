module dfc_tile_template (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write,
    input  wire [3:0]  write_index,
    input  wire [31:0] write_word,
    input  wire [3:0]  read_index,
    output wire [31:0] read_word,
    input  wire [3:0]  init_index,
    output wire [31:0] init_word
);

    wire [16*32-1:0] words;

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            localparam [3:0] INDEX = entry;

            reg  [31:0] word_q;
            wire        clk_entry;

            dfc_clock_gate u_gate_entry (
                .clk        (clk),
                .enable     (write & (write_index == INDEX)),
                .test_enable(scan_en),
                .gated_clk  (clk_entry)
            );

            always @(posedge clk_entry) begin
                word_q <= write_word;
            end

            assign words[entry*32 +: 32] = word_q;
        end
    endgenerate

    assign read_word = words[read_index*32 +: 32];
    assign init_word = words[init_index*32 +: 32];

endmodule
