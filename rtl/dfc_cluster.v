module dfc_cluster (
    input  wire        core_clk,
    input  wire        scan_clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [35:0] scan_in,
    output wire [35:0] scan_out,
    input  wire [5:0]  cluster_id,
    input  wire        link_in0_valid,
    input  wire [47:0] link_in0_data,
    input  wire        link_in1_valid,
    input  wire [47:0] link_in1_data,
    output wire        link_in0_credit,
    output wire        link_in1_credit,
    output wire        link_out0_valid,
    output wire [47:0] link_out0_data,
    output wire        link_out1_valid,
    output wire [47:0] link_out1_data,
    input  wire        link_out0_credit,
    input  wire        link_out1_credit
);

    wire         clk;
    wire         rst_sync_n;
    wire         reset_n;

    wire [7:0]   tok_out_valid;
    wire [383:0] tok_out_data;
    wire [7:0]   tok_out_credit;
    wire [7:0]   tok_in_valid;
    wire [383:0] tok_in_data;

    wire [7:0]   cfg_valid;
    wire         cfg_kind;
    wire [4:0]   cfg_index;
    wire [31:0]  cfg_data;

    // clock and reset
    dfc_clock_mux u_clock_mux (
        .core_clk  (core_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk       (clk)
    );

    dfc_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (rst_sync_n)
    );

    // reset is held inactive in test mode
    assign reset_n = rst_sync_n | test_mode;

    // chains 32 to 35 are stitched through the cluster registers after synthesis
    assign scan_out[35:32] = 4'd0;

    dfc_xbar u_xbar (
        .clk              (clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .cluster_id       (cluster_id),
        .from_tile_valid  (tok_out_valid),
        .from_tile_data   (tok_out_data),
        .from_tile_credit (tok_out_credit),
        .to_tile_valid    (tok_in_valid),
        .to_tile_data     (tok_in_data),
        .cfg_valid        (cfg_valid),
        .cfg_kind         (cfg_kind),
        .cfg_index        (cfg_index),
        .cfg_data         (cfg_data),
        .link_in0_valid   (link_in0_valid),
        .link_in0_data    (link_in0_data),
        .link_in0_credit  (link_in0_credit),
        .link_in1_valid   (link_in1_valid),
        .link_in1_data    (link_in1_data),
        .link_in1_credit  (link_in1_credit),
        .link_out0_valid  (link_out0_valid),
        .link_out0_data   (link_out0_data),
        .link_out0_credit (link_out0_credit),
        .link_out1_valid  (link_out1_valid),
        .link_out1_data   (link_out1_data),
        .link_out1_credit (link_out1_credit)
    );

    // tiles
    dfc_tile u_tile0 (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0]),
        .cfg_valid      (cfg_valid[0]),
        .cfg_kind       (cfg_kind),
        .cfg_index      (cfg_index),
        .cfg_data       (cfg_data),
        .tok_in_valid   (tok_in_valid[0]),
        .tok_in_data    (tok_in_data[47:0]),
        .tok_out_credit (tok_out_credit[0]),
        .tok_out_valid  (tok_out_valid[0]),
        .tok_out_data   (tok_out_data[47:0])
    );

    dfc_tile u_tile1 (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4]),
        .cfg_valid      (cfg_valid[1]),
        .cfg_kind       (cfg_kind),
        .cfg_index      (cfg_index),
        .cfg_data       (cfg_data),
        .tok_in_valid   (tok_in_valid[1]),
        .tok_in_data    (tok_in_data[95:48]),
        .tok_out_credit (tok_out_credit[1]),
        .tok_out_valid  (tok_out_valid[1]),
        .tok_out_data   (tok_out_data[95:48])
    );

    dfc_tile u_tile2 (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8]),
        .cfg_valid      (cfg_valid[2]),
        .cfg_kind       (cfg_kind),
        .cfg_index      (cfg_index),
        .cfg_data       (cfg_data),
        .tok_in_valid   (tok_in_valid[2]),
        .tok_in_data    (tok_in_data[143:96]),
        .tok_out_credit (tok_out_credit[2]),
        .tok_out_valid  (tok_out_valid[2]),
        .tok_out_data   (tok_out_data[143:96])
    );

    dfc_tile u_tile3 (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12]),
        .cfg_valid      (cfg_valid[3]),
        .cfg_kind       (cfg_kind),
        .cfg_index      (cfg_index),
        .cfg_data       (cfg_data),
        .tok_in_valid   (tok_in_valid[3]),
        .tok_in_data    (tok_in_data[191:144]),
        .tok_out_credit (tok_out_credit[3]),
        .tok_out_valid  (tok_out_valid[3]),
        .tok_out_data   (tok_out_data[191:144])
    );

    dfc_tile u_tile4 (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[19:16]),
        .scan_out       (scan_out[19:16]),
        .cfg_valid      (cfg_valid[4]),
        .cfg_kind       (cfg_kind),
        .cfg_index      (cfg_index),
        .cfg_data       (cfg_data),
        .tok_in_valid   (tok_in_valid[4]),
        .tok_in_data    (tok_in_data[239:192]),
        .tok_out_credit (tok_out_credit[4]),
        .tok_out_valid  (tok_out_valid[4]),
        .tok_out_data   (tok_out_data[239:192])
    );

    dfc_tile u_tile5 (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[23:20]),
        .scan_out       (scan_out[23:20]),
        .cfg_valid      (cfg_valid[5]),
        .cfg_kind       (cfg_kind),
        .cfg_index      (cfg_index),
        .cfg_data       (cfg_data),
        .tok_in_valid   (tok_in_valid[5]),
        .tok_in_data    (tok_in_data[287:240]),
        .tok_out_credit (tok_out_credit[5]),
        .tok_out_valid  (tok_out_valid[5]),
        .tok_out_data   (tok_out_data[287:240])
    );

    dfc_tile u_tile6 (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[27:24]),
        .scan_out       (scan_out[27:24]),
        .cfg_valid      (cfg_valid[6]),
        .cfg_kind       (cfg_kind),
        .cfg_index      (cfg_index),
        .cfg_data       (cfg_data),
        .tok_in_valid   (tok_in_valid[6]),
        .tok_in_data    (tok_in_data[335:288]),
        .tok_out_credit (tok_out_credit[6]),
        .tok_out_valid  (tok_out_valid[6]),
        .tok_out_data   (tok_out_data[335:288])
    );

    dfc_tile u_tile7 (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[31:28]),
        .scan_out       (scan_out[31:28]),
        .cfg_valid      (cfg_valid[7]),
        .cfg_kind       (cfg_kind),
        .cfg_index      (cfg_index),
        .cfg_data       (cfg_data),
        .tok_in_valid   (tok_in_valid[7]),
        .tok_in_data    (tok_in_data[383:336]),
        .tok_out_credit (tok_out_credit[7]),
        .tok_out_valid  (tok_out_valid[7]),
        .tok_out_data   (tok_out_data[383:336])
    );

endmodule
