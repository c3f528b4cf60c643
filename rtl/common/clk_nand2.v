module clk_nand2 (
    input  a,
    input  b,
    output y
);

NAND2x2_ASAP7_75t_R u_cell (
    .A(a),
    .B(b),
    .Y(y)
);

endmodule
