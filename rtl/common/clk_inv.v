module clk_inv (
    input  a,
    output y
);

INVx2_ASAP7_75t_R u_cell (
    .A(a),
    .Y(y)
);

endmodule
