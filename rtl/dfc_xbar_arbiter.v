module dfc_xbar_arbiter #(
    parameter WIDTH = 10
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire [WIDTH-1:0] request,
    input  wire             ready,
    output wire [WIDTH-1:0] candidate,
    output wire [WIDTH-1:0] grant
);

    reg  [WIDTH-1:0] mask;

    wire [WIDTH-1:0] masked_request;
    wire [WIDTH-1:0] masked_below;
    wire [WIDTH-1:0] request_below;
    wire [WIDTH-1:0] masked_pick;
    wire [WIDTH-1:0] request_pick;
    wire [WIDTH-1:0] pick;
    wire [WIDTH-1:0] pick_below;
    wire             mask_clk;
    wire             mask_enable;

    genvar i;

    // lowest requester at or above the pointer, else lowest overall
    assign masked_request = request & mask;
    assign masked_below[0] = 1'b0;
    assign request_below[0] = 1'b0;
    assign pick_below[0] = 1'b0;

    generate
        for (i = 1; i < WIDTH; i = i + 1) begin : g_below
            assign masked_below[i] = masked_below[i-1] | masked_request[i-1];
            assign request_below[i] = request_below[i-1] | request[i-1];
            assign pick_below[i] = pick_below[i-1] | pick[i-1];
        end
    endgenerate

    assign masked_pick = masked_request & ~masked_below;
    assign request_pick = request & ~request_below;
    assign pick = (|masked_request) ? masked_pick : request_pick;
    assign candidate = pick;

    // ready is late on link outputs, so it is applied last
    assign grant = pick & {WIDTH{ready}};

    // pointer moves past the granted input
    assign mask_enable = ~rst_n | (ready & (|request));

    dfc_clock_gate u_mask_gate (
        .clk         (clk),
        .enable      (mask_enable),
        .test_enable (scan_en),
        .gated_clk   (mask_clk)
    );

    always @(posedge mask_clk) begin
        if (!rst_n) begin
            mask <= {WIDTH{1'b1}};
        end else begin
            mask <= pick_below;
        end
    end

endmodule
