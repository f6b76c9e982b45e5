module dfc_link_in (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        link_valid,
    input  wire [47:0] link_data,
    input  wire        credit_grant,
    input  wire        pop,
    output wire        link_credit,
    output wire [47:0] head_data,
    output wire [7:0]  tile_request,
    output wire        cfg_request
);

    wire head_valid;
    wire head_config;

    genvar t;

    dfc_xbar_input u_input (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (link_valid),
        .in_data      (link_data),
        .credit_grant (credit_grant),
        .pop          (pop),
        .head_valid   (head_valid),
        .head_data    (head_data),
        .credit       (link_credit)
    );

    // tags 24 to 31 go to the decoder, the rest by pe alone
    assign head_config = head_data[38] & head_data[37];
    assign cfg_request = head_valid & head_config;

    generate
        for (t = 0; t < 8; t = t + 1) begin : g_route
            assign tile_request[t] = head_valid & ~head_config & (head_data[41:39] == t);
        end
    endgenerate

endmodule
