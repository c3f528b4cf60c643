module chunk_increment #(
    parameter WIDTH = 43,
    parameter CHUNKS = (WIDTH + 7) / 8
) (
    input  [WIDTH-1:0]  value,
    input  [CHUNKS-1:0] below,
    input               carry,
    output [WIDTH-1:0]  sum
);

// A carry into a wide value whose chunk flags were registered a stage
// earlier; only an 8-bit increment is left in this stage.
wire [8*CHUNKS-1:0] padded = {{(8 * CHUNKS - WIDTH){1'b0}}, value};
wire [8*CHUNKS-1:0] result;

genvar k;
generate
    for (k = 0; k < CHUNKS; k = k + 1) begin : chunk
        wire [7:0] part = padded[8 * k +: 8];
        wire [7:0] part_next = part + 8'd1;
        assign result[8 * k +: 8] = (carry & below[k]) ? part_next : part;
    end
endgenerate

assign sum = result[WIDTH-1:0];

endmodule
