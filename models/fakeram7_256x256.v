module fakeram7_256x256 (
    input          clk,
    input          ce_in,
    input          we_in,
    input  [7:0]   addr_in,
    input  [255:0] wd_in,
    output [255:0] rd_out
);

reg [255:0] memory [0:255];
reg [255:0] read_data;

always @(posedge clk) begin
    if (ce_in & we_in) begin
        memory[addr_in] <= wd_in;
    end
end

always @(posedge clk) begin
    if (ce_in & ~we_in) begin
        read_data <= memory[addr_in];
    end
end

assign rd_out = read_data;

endmodule
