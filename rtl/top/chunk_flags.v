module chunk_flags #(
    parameter WIDTH = 43,
    parameter CHUNKS = (WIDTH + 7) / 8
) (
    input  [WIDTH-1:0]  value,
    output [CHUNKS-1:0] below
);

// each chunk's flag: every bit of the chunks under it is one
wire [8*CHUNKS-1:0] padded = {{(8 * CHUNKS - WIDTH){1'b1}}, value};
wire [CHUNKS-1:0]   ones;
reg  [CHUNKS-1:0]   lower;
integer i;

genvar k;
generate
    for (k = 0; k < CHUNKS; k = k + 1) begin : chunk
        assign ones[k] = &padded[8 * k +: 8];
    end
endgenerate

always @(*) begin
    lower[0] = 1'b1;
    for (i = 1; i < CHUNKS; i = i + 1) begin
        lower[i] = lower[i - 1] & ones[i - 1];
    end
end

assign below = lower;

endmodule
