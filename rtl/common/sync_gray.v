module sync_gray #(
    parameter WIDTH = 4
) (
    input              clk,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

genvar bit_index;

generate
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : bits
        sync_bit u_sync (
            .clk(clk),
            .d(d[bit_index]),
            .q(q[bit_index])
        );
    end
endgenerate

endmodule
