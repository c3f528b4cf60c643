module clk_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output clk_out
);

ICGx1_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(clk_out)
);

endmodule
