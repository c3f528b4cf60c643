module port_stats (
    input         clk,
    input         rst,
    input         st_segment,
    input         st_drop,
    input  [12:0] st_bytes,
    input  [12:0] st_trimmed,
    input  [12:0] st_duplicate,
    input         st_late,
    input         st_release,
    input         st_timeout,
    input  [2:0]  select,
    output [31:0] value
);

integer i;

// event register, one 13-bit step for each counter in address order
reg [12:0] step [0:7];

always @(posedge clk) begin
    if (rst) begin
        for (i = 0; i < 8; i = i + 1) begin
            step[i] <= 13'd0;
        end
    end else begin
        step[0] <= {12'd0, st_segment};
        step[1] <= st_bytes;
        step[2] <= {12'd0, st_drop};
        step[3] <= st_trimmed;
        step[4] <= st_duplicate;
        step[5] <= {12'd0, st_late};
        step[6] <= {12'd0, st_release};
        step[7] <= {12'd0, st_timeout};
    end
end

// counters in two halves; the carry into the upper half is registered and
// added back when a counter is read, so a read never sees a half-done step
reg [15:0] low [0:7];
reg [15:0] high [0:7];
reg [7:0]  carry;

genvar counter;

generate
    for (counter = 0; counter < 8; counter = counter + 1) begin : counters
        wire [16:0] sum = {1'b0, low[counter]} + {4'd0, step[counter]};

        always @(posedge clk) begin
            if (rst) begin
                low[counter] <= 16'd0;
                high[counter] <= 16'd0;
                carry[counter] <= 1'b0;
            end else begin
                low[counter] <= sum[15:0];
                high[counter] <= high[counter] + {15'd0, carry[counter]};
                carry[counter] <= sum[16];
            end
        end
    end
endgenerate

// read selection, held by the ring node's request
wire [15:0] selected_low = low[select];
wire [15:0] selected_high = high[select] + {15'd0, carry[select]};

assign value = {selected_high, selected_low};

endmodule
