`timescale 1ns/1ps

module scan_shift_tb;

    localparam MAX_CYCLES = 8192;

    reg        clk = 1'b0;
    reg  [3:0] scan_in = 4'd0;
    wire [3:0] scan_out;
    reg  [3:0] sent [0:MAX_CYCLES-1];

    integer given0;
    integer given1;
    integer given2;
    integer given3;
    integer length [0:3];
    integer mismatches [0:3];
    integer longest;
    integer cycles;
    integer seed = 1;
    integer c;
    integer n;
    integer failed;

    dfc_tile dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .cfg_valid      (1'b0),
        .cfg_kind       (1'b0),
        .cfg_index      (5'd0),
        .cfg_data       (32'd0),
        .tok_in_valid   (1'b0),
        .tok_in_data    (48'd0),
        .tok_out_credit (1'b0),
        .tok_out_valid  (),
        .tok_out_data   ()
    );

    always #5 clk = ~clk;

    initial begin
        if (!$value$plusargs("length0=%d", given0) || !$value$plusargs("length1=%d", given1) ||
            !$value$plusargs("length2=%d", given2) || !$value$plusargs("length3=%d", given3)) begin
            $display("FAIL scan_shift: chain lengths not given");
            $finish;
        end
        length[0] = given0;
        length[1] = given1;
        length[2] = given2;
        length[3] = given3;

        longest = 0;
        for (c = 0; c < 4; c = c + 1) begin
            mismatches[c] = 0;
            if (length[c] > longest)
                longest = length[c];
        end

        // Each compared bit has passed every flop of its chain, so 64 of them
        // are enough and the first fill is not compared.
        cycles = longest + 64;
        if (cycles > MAX_CYCLES) begin
            $display("FAIL scan_shift: chains longer than the bench holds");
            $finish;
        end

        // bit n enters at the edge after it is driven and reaches scan_out
        // after length edges, where it is read before the next bit is driven
        for (n = 0; n < cycles; n = n + 1) begin
            @(negedge clk);
            for (c = 0; c < 4; c = c + 1) begin
                if (n >= length[c] && scan_out[c] !== sent[n - length[c]][c]) begin
                    mismatches[c] = mismatches[c] + 1;
                    if (mismatches[c] <= 3)
                        $display("chain %0d cycle %0d: scan_out %b, shifted in %b", c, n, scan_out[c], sent[n - length[c]][c]);
                end
            end
            scan_in = $random(seed);
            sent[n] = scan_in;
        end

        failed = 0;
        for (c = 0; c < 4; c = c + 1) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", c, length[c], cycles - length[c], mismatches[c]);
            if (mismatches[c] != 0)
                failed = failed + 1;
        end
        if (failed == 0)
            $display("PASS scan_shift: all 4 chains return the shifted pattern");
        else
            $display("FAIL scan_shift: %0d of 4 chains do not return the shifted pattern", failed);
        $finish;
    end

endmodule
