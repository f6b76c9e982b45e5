module dfc_clock_mux (
    input  wire core_clk,
    input  wire scan_clk,
    input  wire test_mode,
    output wire clk
);

    assign clk = test_mode ? scan_clk : core_clk;

endmodule
