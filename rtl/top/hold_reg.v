module hold_reg #(
    parameter WIDTH = 8
) (
    input              clk,
    input              test_enable,
    input              load,
    input  [WIDTH-1:0] data,
    output [WIDTH-1:0] value
);

wire load_clock;
reg  [WIDTH-1:0] value_q;

clk_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .clk_out     (load_clock)
);

always @(posedge load_clock) begin
    value_q <= data;
end

assign value = value_q;

endmodule
