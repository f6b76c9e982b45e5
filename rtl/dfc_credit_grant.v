module dfc_credit_grant (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_en,
    output wire tile_grant,
    output wire link_grant
);

    reg  [2:0] cycle_count;
    wire       count_clk;
    wire       count_enable;

    // the input credit registers are loaded from these, so the pulses reach
    // the tiles in cycles 2 to 4 and the links in cycles 4 to 6 after reset
    assign tile_grant = (cycle_count >= 3'd1) & (cycle_count <= 3'd3);
    assign link_grant = (cycle_count >= 3'd3) & (cycle_count <= 3'd5);

    assign count_enable = ~rst_n | (cycle_count != 3'd7);

    dfc_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_enable),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (!rst_n) begin
            cycle_count <= 3'd0;
        end else begin
            cycle_count <= cycle_count + 3'd1;
        end
    end

endmodule
