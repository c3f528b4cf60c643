module config_field #(
    parameter WIDTH = 16,
    parameter [WIDTH-1:0] RESET = {WIDTH{1'b0}}
) (
    input              clk,
    input              rst,
    input              test_enable,
    input              write,
    input  [WIDTH-1:0] data,
    output [WIDTH-1:0] value
);

wire field_clock;
reg  [WIDTH-1:0] value_q;

// the gate opens for the reset too
clk_gate u_gate (
    .clk         (clk),
    .enable      (write | rst),
    .test_enable (test_enable),
    .clk_out     (field_clock)
);

always @(posedge field_clock) begin
    if (rst) begin
        value_q <= RESET;
    end else begin
        value_q <= data;
    end
end

assign value = value_q;

endmodule
