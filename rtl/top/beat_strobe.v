module beat_strobe (
    input  [32:0] control,
    output [63:0] strobe
);

wire       half = control[1];
wire [6:0] start = control[15:9];
wire [6:0] stop = control[31:25];
wire [5:0] low_byte = (start[6] == half) ? start[5:0] : 6'd0;
wire [5:0] high_byte = (stop[6] == half) ? stop[5:0] : 6'd63;

genvar j;
generate
    for (j = 0; j < 64; j = j + 1) begin : lane
        assign strobe[j] = (j >= low_byte) & (j <= high_byte);
    end
endgenerate

endmodule
