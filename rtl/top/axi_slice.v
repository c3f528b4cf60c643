module axi_slice #(
    parameter WIDTH = 8
) (
    input              clk,
    input              rst,
    input              test_enable,
    input              in_valid,
    output             in_ready,
    input  [WIDTH-1:0] in_data,
    output             out_valid,
    input              out_ready,
    output [WIDTH-1:0] out_data
);

reg              out_valid_q;
reg              skid_valid;
wire [WIDTH-1:0] skid_data;

wire stall = out_valid_q & ~out_ready;
wire main_load = ~stall & (skid_valid | in_valid);
wire skid_load = stall & ~skid_valid & in_valid;

always @(posedge clk) begin
    if (rst) begin
        out_valid_q <= 1'b0;
        skid_valid <= 1'b0;
    end else begin
        out_valid_q <= stall | skid_valid | in_valid;
        skid_valid <= stall & (skid_valid | in_valid);
    end
end

// output entry, refilled from the skid entry first
hold_reg #(
    .WIDTH (WIDTH)
) u_main (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (main_load),
    .data        (skid_valid ? skid_data : in_data),
    .value       (out_data)
);

// skid entry, taken while the output is stalled
hold_reg #(
    .WIDTH (WIDTH)
) u_skid (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (skid_load),
    .data        (in_data),
    .value       (skid_data)
);

assign in_ready = ~skid_valid;
assign out_valid = out_valid_q;

endmodule
