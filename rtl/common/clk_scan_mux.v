module clk_scan_mux (
    input  clk_func,
    input  clk_scan,
    input  scan_mode,
    output clk_out
);

wire scan_mode_n;
wire func_gated_n;
wire scan_gated_n;

// scan_mode is static, so both gates switch only on their clocks
clk_inv u_mode_inv (
    .a(scan_mode),
    .y(scan_mode_n)
);

clk_nand2 u_func_gate (
    .a(clk_func),
    .b(scan_mode_n),
    .y(func_gated_n)
);

clk_nand2 u_scan_gate (
    .a(clk_scan),
    .b(scan_mode),
    .y(scan_gated_n)
);

clk_nand2 u_out (
    .a(func_gated_n),
    .b(scan_gated_n),
    .y(clk_out)
);

endmodule
