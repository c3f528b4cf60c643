module round_robin #(
    parameter WIDTH = 8
) (
    input  [WIDTH-1:0] request,
    input  [WIDTH-1:0] prefer,
    output [WIDTH-1:0] grant
);

// first request at or above the turn, else the first from the bottom
wire [WIDTH-1:0] upper = request & prefer;
reg  [WIDTH-1:0] upper_first;
reg  [WIDTH-1:0] lower_first;
reg              upper_seen;
reg              lower_seen;
integer i;

always @(*) begin
    upper_seen = 1'b0;
    lower_seen = 1'b0;
    for (i = 0; i < WIDTH; i = i + 1) begin
        upper_first[i] = upper[i] & ~upper_seen;
        lower_first[i] = request[i] & ~lower_seen;
        upper_seen = upper_seen | upper[i];
        lower_seen = lower_seen | request[i];
    end
end

assign grant = upper_seen ? upper_first : lower_first;

endmodule
