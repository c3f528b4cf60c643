module lane_stage #(
    parameter WIDTH = 2,
    parameter CONTROL = 1
) (
    input              clk,
    input              rst,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

reg [CONTROL-1:0]     control_q;
reg [WIDTH-1:CONTROL] data_q;

always @(posedge clk) begin
    if (rst) begin
        control_q <= {CONTROL{1'b0}};
    end else begin
        control_q <= d[CONTROL-1:0];
    end
end

always @(posedge clk) begin
    data_q <= d[WIDTH-1:CONTROL];
end

assign q = {data_q, control_q};

endmodule
