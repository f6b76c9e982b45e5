module dfc_xbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [5:0]   cluster_id,
    input  wire [7:0]   from_tile_valid,
    input  wire [383:0] from_tile_data,
    output wire [7:0]   from_tile_credit,
    output wire [7:0]   to_tile_valid,
    output wire [383:0] to_tile_data,
    output wire [7:0]   cfg_valid,
    output wire         cfg_kind,
    output wire [4:0]   cfg_index,
    output wire [31:0]  cfg_data,
    input  wire         link_in0_valid,
    input  wire [47:0]  link_in0_data,
    output wire         link_in0_credit,
    input  wire         link_in1_valid,
    input  wire [47:0]  link_in1_data,
    output wire         link_in1_credit,
    output wire         link_out0_valid,
    output wire [47:0]  link_out0_data,
    input  wire         link_out0_credit,
    output wire         link_out1_valid,
    output wire [47:0]  link_out1_data,
    input  wire         link_out1_credit
);

    reg  [5:0]   cluster_id_q;
    wire         id_clk;

    wire         tile_credit_grant;
    wire         link_credit_grant;

    wire [7:0]   head_valid;
    wire [479:0] head_data;
    wire [7:0]   remote;
    wire [9:0]   pop;

    wire [79:0]  tile_request;
    wire [79:0]  tile_grant;
    wire [7:0]   link_request;
    wire [7:0]   link_grant;
    wire [7:0]   link0_tile_request;
    wire [7:0]   link1_tile_request;
    wire [1:0]   cfg_request;
    wire [1:0]   cfg_take;

    genvar s;
    genvar t;

    // cluster_id is quasi-static and is used only from this register
    dfc_clock_gate u_id_gate (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (id_clk)
    );

    always @(posedge id_clk) begin
        cluster_id_q <= cluster_id;
    end

    dfc_credit_grant u_credit_grant (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .tile_grant (tile_credit_grant),
        .link_grant (link_credit_grant)
    );

    // tile inputs
    dfc_xbar_input u_input0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (from_tile_valid[0]),
        .in_data      (from_tile_data[47:0]),
        .credit_grant (tile_credit_grant),
        .pop          (pop[0]),
        .head_valid   (head_valid[0]),
        .head_data    (head_data[47:0]),
        .credit       (from_tile_credit[0])
    );

    dfc_xbar_input u_input1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (from_tile_valid[1]),
        .in_data      (from_tile_data[95:48]),
        .credit_grant (tile_credit_grant),
        .pop          (pop[1]),
        .head_valid   (head_valid[1]),
        .head_data    (head_data[95:48]),
        .credit       (from_tile_credit[1])
    );

    dfc_xbar_input u_input2 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (from_tile_valid[2]),
        .in_data      (from_tile_data[143:96]),
        .credit_grant (tile_credit_grant),
        .pop          (pop[2]),
        .head_valid   (head_valid[2]),
        .head_data    (head_data[143:96]),
        .credit       (from_tile_credit[2])
    );

    dfc_xbar_input u_input3 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (from_tile_valid[3]),
        .in_data      (from_tile_data[191:144]),
        .credit_grant (tile_credit_grant),
        .pop          (pop[3]),
        .head_valid   (head_valid[3]),
        .head_data    (head_data[191:144]),
        .credit       (from_tile_credit[3])
    );

    dfc_xbar_input u_input4 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (from_tile_valid[4]),
        .in_data      (from_tile_data[239:192]),
        .credit_grant (tile_credit_grant),
        .pop          (pop[4]),
        .head_valid   (head_valid[4]),
        .head_data    (head_data[239:192]),
        .credit       (from_tile_credit[4])
    );

    dfc_xbar_input u_input5 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (from_tile_valid[5]),
        .in_data      (from_tile_data[287:240]),
        .credit_grant (tile_credit_grant),
        .pop          (pop[5]),
        .head_valid   (head_valid[5]),
        .head_data    (head_data[287:240]),
        .credit       (from_tile_credit[5])
    );

    dfc_xbar_input u_input6 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (from_tile_valid[6]),
        .in_data      (from_tile_data[335:288]),
        .credit_grant (tile_credit_grant),
        .pop          (pop[6]),
        .head_valid   (head_valid[6]),
        .head_data    (head_data[335:288]),
        .credit       (from_tile_credit[6])
    );

    dfc_xbar_input u_input7 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (from_tile_valid[7]),
        .in_data      (from_tile_data[383:336]),
        .credit_grant (tile_credit_grant),
        .pop          (pop[7]),
        .head_valid   (head_valid[7]),
        .head_data    (head_data[383:336]),
        .credit       (from_tile_credit[7])
    );

    // link inputs
    dfc_link_in u_link_in0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .link_valid   (link_in0_valid),
        .link_data    (link_in0_data),
        .credit_grant (link_credit_grant),
        .pop          (pop[8]),
        .link_credit  (link_in0_credit),
        .head_data    (head_data[431:384]),
        .tile_request (link0_tile_request),
        .cfg_request  (cfg_request[0])
    );

    dfc_link_in u_link_in1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .link_valid   (link_in1_valid),
        .link_data    (link_in1_data),
        .credit_grant (link_credit_grant),
        .pop          (pop[9]),
        .link_credit  (link_in1_credit),
        .head_data    (head_data[479:432]),
        .tile_request (link1_tile_request),
        .cfg_request  (cfg_request[1])
    );

    // routing of tile heads
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_tile_route
            assign remote[s] = (head_data[s*48+47:s*48+42] != cluster_id_q);
            assign link_request[s] = head_valid[s] & remote[s];
            for (t = 0; t < 8; t = t + 1) begin : g_output
                assign tile_request[t*10+s] = head_valid[s] & ~remote[s] & (head_data[s*48+41:s*48+39] == t);
            end
        end

        for (t = 0; t < 8; t = t + 1) begin : g_link_route
            assign tile_request[t*10+8] = link0_tile_request[t];
            assign tile_request[t*10+9] = link1_tile_request[t];
        end
    endgenerate

    // head removal
    generate
        for (s = 0; s < 10; s = s + 1) begin : g_pop
            if (s < 8) begin : g_tile
                assign pop[s] = tile_grant[s] | tile_grant[10+s] | tile_grant[20+s] | tile_grant[30+s] | tile_grant[40+s] | tile_grant[50+s] | tile_grant[60+s] | tile_grant[70+s] | link_grant[s];
            end else begin : g_link
                assign pop[s] = tile_grant[s] | tile_grant[10+s] | tile_grant[20+s] | tile_grant[30+s] | tile_grant[40+s] | tile_grant[50+s] | tile_grant[60+s] | tile_grant[70+s] | cfg_take[s-8];
            end
        end
    endgenerate

    // tile outputs
    dfc_xbar_output #(
        .WIDTH (10)
    ) u_output0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .request   (tile_request[9:0]),
        .ready     (1'b1),
        .data      (head_data),
        .grant     (tile_grant[9:0]),
        .out_valid (to_tile_valid[0]),
        .out_data  (to_tile_data[47:0])
    );

    dfc_xbar_output #(
        .WIDTH (10)
    ) u_output1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .request   (tile_request[19:10]),
        .ready     (1'b1),
        .data      (head_data),
        .grant     (tile_grant[19:10]),
        .out_valid (to_tile_valid[1]),
        .out_data  (to_tile_data[95:48])
    );

    dfc_xbar_output #(
        .WIDTH (10)
    ) u_output2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .request   (tile_request[29:20]),
        .ready     (1'b1),
        .data      (head_data),
        .grant     (tile_grant[29:20]),
        .out_valid (to_tile_valid[2]),
        .out_data  (to_tile_data[143:96])
    );

    dfc_xbar_output #(
        .WIDTH (10)
    ) u_output3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .request   (tile_request[39:30]),
        .ready     (1'b1),
        .data      (head_data),
        .grant     (tile_grant[39:30]),
        .out_valid (to_tile_valid[3]),
        .out_data  (to_tile_data[191:144])
    );

    dfc_xbar_output #(
        .WIDTH (10)
    ) u_output4 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .request   (tile_request[49:40]),
        .ready     (1'b1),
        .data      (head_data),
        .grant     (tile_grant[49:40]),
        .out_valid (to_tile_valid[4]),
        .out_data  (to_tile_data[239:192])
    );

    dfc_xbar_output #(
        .WIDTH (10)
    ) u_output5 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .request   (tile_request[59:50]),
        .ready     (1'b1),
        .data      (head_data),
        .grant     (tile_grant[59:50]),
        .out_valid (to_tile_valid[5]),
        .out_data  (to_tile_data[287:240])
    );

    dfc_xbar_output #(
        .WIDTH (10)
    ) u_output6 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .request   (tile_request[69:60]),
        .ready     (1'b1),
        .data      (head_data),
        .grant     (tile_grant[69:60]),
        .out_valid (to_tile_valid[6]),
        .out_data  (to_tile_data[335:288])
    );

    dfc_xbar_output #(
        .WIDTH (10)
    ) u_output7 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .request   (tile_request[79:70]),
        .ready     (1'b1),
        .data      (head_data),
        .grant     (tile_grant[79:70]),
        .out_valid (to_tile_valid[7]),
        .out_data  (to_tile_data[383:336])
    );

    // link outputs, tiles 0 to 3 on link 0 and tiles 4 to 7 on link 1
    dfc_link_out u_link_out0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .request     (link_request[3:0]),
        .data        (head_data[191:0]),
        .link_credit (link_out0_credit),
        .grant       (link_grant[3:0]),
        .link_valid  (link_out0_valid),
        .link_data   (link_out0_data)
    );

    dfc_link_out u_link_out1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .request     (link_request[7:4]),
        .data        (head_data[383:192]),
        .link_credit (link_out1_credit),
        .grant       (link_grant[7:4]),
        .link_valid  (link_out1_valid),
        .link_data   (link_out1_data)
    );

    dfc_cfg_decoder u_cfg_decoder (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .request   (cfg_request),
        .packet    ({head_data[473:471], head_data[468:432], head_data[425:423], head_data[420:384]}),
        .take      (cfg_take),
        .cfg_valid (cfg_valid),
        .cfg_kind  (cfg_kind),
        .cfg_index (cfg_index),
        .cfg_data  (cfg_data)
    );

endmodule
