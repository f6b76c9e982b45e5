`timescale 1ns/1ps

module scan_shift_cluster_tb;

    localparam CHAINS = 36;
    localparam MAX_CYCLES = 8192;

    reg               scan_clk = 1'b0;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;
    reg  [CHAINS-1:0] sent [0:MAX_CYCLES-1];
    reg  [8*16:1]     option;

    integer length [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer given;
    integer longest;
    integer cycles;
    integer seed = 1;
    integer c;
    integer n;
    integer failed;

    // test_mode selects scan_clk and holds the internal reset off
    dfc_cluster dut (
        .core_clk         (1'b0),
        .scan_clk         (scan_clk),
        .test_mode        (1'b1),
        .scan_en          (1'b1),
        .rst_n            (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .cluster_id       (6'd0),
        .link_in0_valid   (1'b0),
        .link_in0_data    (48'd0),
        .link_in0_credit  (),
        .link_in1_valid   (1'b0),
        .link_in1_data    (48'd0),
        .link_in1_credit  (),
        .link_out0_valid  (),
        .link_out0_data   (),
        .link_out0_credit (1'b0),
        .link_out1_valid  (),
        .link_out1_data   (),
        .link_out1_credit (1'b0)
    );

    always #5 scan_clk = ~scan_clk;

    initial begin
        longest = 0;
        for (c = 0; c < CHAINS; c = c + 1) begin
            $sformat(option, "length%0d=%%d", c);
            if (!$value$plusargs(option, given) || given < 1) begin
                $display("FAIL scan_shift_cluster: no length given for chain %0d", c);
                $finish;
            end
            length[c] = given;
            mismatches[c] = 0;
            if (given > longest)
                longest = given;
        end

        // Each compared bit has passed every flop of its chain, so 64 of them
        // on the longest chain are enough. The first fill is not compared.
        cycles = longest + 64;
        if (cycles > MAX_CYCLES) begin
            $display("FAIL scan_shift_cluster: chains longer than the bench holds");
            $finish;
        end

        // bit n enters at the edge after it is driven and reaches scan_out
        // after length edges, where it is read before the next bit is driven
        for (n = 0; n < cycles; n = n + 1) begin
            @(negedge scan_clk);
            for (c = 0; c < CHAINS; c = c + 1) begin
                if (n >= length[c] && scan_out[c] !== sent[n - length[c]][c]) begin
                    mismatches[c] = mismatches[c] + 1;
                    if (mismatches[c] <= 3)
                        $display("chain %0d cycle %0d: scan_out %b, shifted in %b", c, n, scan_out[c], sent[n - length[c]][c]);
                end
            end
            scan_in = {$random(seed), $random(seed)};
            sent[n] = scan_in;
        end

        failed = 0;
        for (c = 0; c < CHAINS; c = c + 1) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", c, length[c], cycles - length[c], mismatches[c]);
            if (mismatches[c] != 0)
                failed = failed + 1;
        end
        if (failed == 0)
            $display("PASS scan_shift_cluster: all %0d chains return the shifted pattern", CHAINS);
        else
            $display("FAIL scan_shift_cluster: %0d of %0d chains do not return the shifted pattern", failed, CHAINS);
        $finish;
    end

endmodule
