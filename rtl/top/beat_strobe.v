module beat_strobe (
    input  [32:0] control,
    output [63:0] strobe
);

// first and last written byte of the beat, resolved by the lane buffer
wire [5:0] low_byte = control[14:9];
wire [5:0] high_byte = control[30:25];

genvar j;
generate
    for (j = 0; j < 64; j = j + 1) begin : lane
        assign strobe[j] = (j >= low_byte) & (j <= high_byte);
    end
endgenerate

endmodule
