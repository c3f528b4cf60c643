module clk_inv_pair (
    input  clk_in,
    output clk_out
);

wire clk_mid;

clk_inv u_inv0 (
    .a(clk_in),
    .y(clk_mid)
);

clk_inv u_inv1 (
    .a(clk_mid),
    .y(clk_out)
);

endmodule
