`timescale 1ns/1ps

module fourstate_reset_tb;

    localparam RESET_CYCLES = 8;
    localparam CLUSTER = 6'h2a;
    localparam REMOTE_CLUSTER = 6'h15;

    reg         core_clk = 1'b0;
    reg         scan_clk = 1'b0;
    reg         rst_n;
    reg         test_mode;
    reg         scan_en;
    reg  [35:0] scan_in;
    reg  [5:0]  cluster_id;
    reg         link_in0_valid;
    reg  [47:0] link_in0_data;
    reg         link_in1_valid;
    reg  [47:0] link_in1_data;
    reg         link_out0_credit;
    reg         link_out1_credit;
    wire [35:0] scan_out;
    wire        link_in0_credit;
    wire        link_in1_credit;
    wire        link_out0_valid;
    wire [47:0] link_out0_data;
    wire        link_out1_valid;
    wire [47:0] link_out1_data;

    dfc_cluster dut (
        .core_clk         (core_clk),
        .scan_clk         (scan_clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .cluster_id       (cluster_id),
        .link_in0_valid   (link_in0_valid),
        .link_in0_data    (link_in0_data),
        .link_in1_valid   (link_in1_valid),
        .link_in1_data    (link_in1_data),
        .link_in0_credit  (link_in0_credit),
        .link_in1_credit  (link_in1_credit),
        .link_out0_valid  (link_out0_valid),
        .link_out0_data   (link_out0_data),
        .link_out1_valid  (link_out1_valid),
        .link_out1_data   (link_out1_data),
        .link_out0_credit (link_out0_credit),
        .link_out1_credit (link_out1_credit)
    );

    always #0.5555 core_clk = ~core_clk;
    always #5.0 scan_clk = ~scan_clk;

    // router model
    // Inputs change on the falling edge only, so nothing races the registers.
    // A credit pulse is used in the cycle it arrives, as the router does.
    integer cycle = 0;
    integer seed = 1;
    integer credits0;
    integer credits1;
    integer config_sent;
    integer released;
    reg     out0_seen;
    reg     out1_seen;
    integer tokens_out0 = 0;
    integer tokens_out1 = 0;
    reg     checking = 1'b0;
    integer unknown = 0;

    function [47:0] config_packet(input [2:0] pe, input [4:0] sub, input [31:0] value);
        config_packet = {6'd0, pe, 2'b11, sub, value};
    endfunction

    // Each tile gets template 0 (PASS of slot 0 to another cluster), then
    // contexts 0 to 3 on it. Tiles 0 to 3 leave on link 0, tiles 4 to 7 on link 1.
    function [47:0] config_step(input integer step);
        reg [2:0] pe;
        reg [4:0] context_index;
        begin
            pe = step / 5;
            context_index = step % 5 - 1;
            if (step % 5 == 0)
                config_step = config_packet(pe, 5'd0, {7'd0, REMOTE_CLUSTER, pe, 2'd0, 1'b1, 9'd0, 4'd15});
            else
                config_step = config_packet(pe, 5'd16, {20'd0, 4'd0, 3'd0, context_index});
        end
    endfunction

    // data tokens for contexts 0 to 7 of any tile, half of them inactive
    function [47:0] data_token(input integer unused);
        reg [31:0] pick;
        reg [31:0] value;
        begin
            pick = $random(seed);
            value = $random(seed);
            data_token = {pick[11:6], pick[2:0], 2'b00, pick[5:3], 2'd0, value};
        end
    endfunction

    always @(negedge core_clk) begin
        cycle <= cycle + 1;
        scan_in <= {$random(seed), $random(seed)};

        if (!rst_n) begin
            credits0 = 0;
            credits1 = 0;
            config_sent = 0;
            link_in0_valid <= $random(seed);
            link_in0_data <= {$random(seed), $random(seed)};
            link_in1_valid <= $random(seed);
            link_in1_data <= {$random(seed), $random(seed)};
            out0_seen <= 1'b0;
            out1_seen <= 1'b0;
            link_out0_credit <= $random(seed);
            link_out1_credit <= $random(seed);
        end else begin
            credits0 = credits0 + link_in0_credit;
            credits1 = credits1 + link_in1_credit;

            link_in0_valid <= 1'b0;
            if (credits0 > 0 && config_sent < 40) begin
                link_in0_valid <= 1'b1;
                link_in0_data <= config_step(config_sent);
                config_sent = config_sent + 1;
                credits0 = credits0 - 1;
            end else if (credits0 > 0 && config_sent == 40 && cycle - released >= 60 && $random(seed) % 4 != 0) begin
                link_in0_valid <= 1'b1;
                link_in0_data <= data_token(0);
                credits0 = credits0 - 1;
            end

            link_in1_valid <= 1'b0;
            if (credits1 > 0 && config_sent == 40 && cycle - released >= 60 && $random(seed) % 4 != 0) begin
                link_in1_valid <= 1'b1;
                link_in1_data <= data_token(0);
                credits1 = credits1 - 1;
            end

            // The model's own reset ends with rst_n, so its three grants at 6 to 8
            // cycles keep 4 cycles clear of the cluster reset. Each token then
            // gets its credit back two edges after it is seen.
            out0_seen <= link_out0_valid;
            out1_seen <= link_out1_valid;
            link_out0_credit <= out0_seen | (cycle - released >= 6 && cycle - released < 9);
            link_out1_credit <= out1_seen | (cycle - released >= 6 && cycle - released < 9);
            tokens_out0 = tokens_out0 + (link_out0_valid === 1'b1);
            tokens_out1 = tokens_out1 + (link_out1_valid === 1'b1);
        end
    end

    // control outputs must be known on every falling edge once checking starts
    always @(negedge core_clk) begin
        if (checking && ^{link_in0_credit, link_in1_credit, link_out0_valid, link_out1_valid} === 1'bx) begin
            unknown = unknown + 1;
            if (unknown <= 10)
                $display("cycle %0d: link_in0_credit %b link_in1_credit %b link_out0_valid %b link_out1_valid %b",
                         cycle, link_in0_credit, link_in1_credit, link_out0_valid, link_out1_valid);
        end
    end

    task reset_cluster;
        begin
            @(negedge core_clk);
            rst_n = 1'b0;
            repeat (RESET_CYCLES) @(posedge core_clk);

            // Every register has taken a reset edge within the minimum length,
            // so outputs are checked from here on, while rst_n is still low.
            checking = 1'b1;
            @(negedge core_clk);
            released = cycle;
            rst_n = 1'b1;
        end
    endtask

    initial begin
        rst_n = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        cluster_id = CLUSTER;

        // from power-up
        reset_cluster;
        repeat (400) @(posedge core_clk);

        // again in mid-traffic, the router model reset with it
        reset_cluster;
        repeat (200) @(posedge core_clk);

        $display("link_out0 tokens %0d, link_out1 tokens %0d", tokens_out0, tokens_out1);
        if (unknown == 0 && tokens_out0 > 0 && tokens_out1 > 0)
            $display("PASS fourstate_reset: no control output unknown after reset");
        else if (unknown == 0)
            $display("FAIL fourstate_reset: no traffic reached the link outputs");
        else
            $display("FAIL fourstate_reset: control outputs unknown in %0d cycles after reset", unknown);
        $finish;
    end

endmodule
