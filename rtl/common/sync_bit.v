module sync_bit (
    input  clk,
    input  d,
    output q
);

reg first;
reg second;

always @(posedge clk) begin
    first <= d;
    second <= first;
end

assign q = second;

endmodule
