module head_select #(
    parameter SLOTS = 6
) (
    input              clk,
    input              rst,
    input              advance,
    output [SLOTS-1:0] select
);

reg [SLOTS-1:0] select_q;

// One-hot head of a slot ring. A buffer keeps one copy for each slice of its
// output, so that no select register drives the whole word; keep stops
// synthesis from merging the copies back into one.
(* keep *)
always @(posedge clk) begin
    if (rst) begin
        select_q <= {{(SLOTS - 1){1'b0}}, 1'b1};
    end else if (advance) begin
        select_q <= {select_q[SLOTS-2:0], select_q[SLOTS-1]};
    end
end

assign select = select_q;

endmodule
