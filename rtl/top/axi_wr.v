module axi_wr #(
    parameter MASTER = 0
) (
    input          clk,
    input          rst,
    input          test_enable,
    input  [191:0] window,
    input          near_ready,
    input          near_ready_next,
    input  [32:0]  near_control,
    input  [255:0] near_lower,
    input  [255:0] near_upper,
    output         near_pop,
    input          far_ready,
    input          far_ready_next,
    input  [32:0]  far_control,
    input  [255:0] far_lower,
    input  [255:0] far_upper,
    output         far_pop,
    output [63:0]  awaddr,
    output [7:0]   awlen,
    output [2:0]   awsize,
    output [1:0]   awburst,
    output [3:0]   awid,
    output         awvalid,
    input          awready,
    output [511:0] wdata,
    output [63:0]  wstrb,
    output         wlast,
    output         wvalid,
    input          wready,
    input  [3:0]   bid,
    input  [1:0]   bresp,
    input          bvalid,
    output         bready,
    output         response_valid,
    output [2:0]   response_port,
    output         response_error
);

localparam ADDRESS_DEPTH = 4;

// write data engine
reg          active;
reg          source;
reg          prefer;
wire         data_ready;

// address path: queue, sum stage, output
wire [20*ADDRESS_DEPTH-1:0] queue;
reg  [1:0]   queue_head;
reg  [1:0]   queue_tail;
reg  [2:0]   queue_count;
reg          sum_valid;
wire [3:0]   sum_select;
wire [5:0]   sum_below;
wire [6:0]   sum_low;
wire         sum_carry;
wire [9:0]   sum_block;
wire         sum_length;
wire         address_ready;

// responses
reg          bready_q;
reg          response_valid_q;
reg  [2:0]   response_port_q;
reg          response_error_q;

wire [32:0] head = source ? far_control : near_control;
wire        head_half = head[1];
wire [6:0]  head_flow = head[8:2];
wire [15:0] head_start = head[24:9];
wire [6:0]  head_stop = head[31:25];
wire        head_port = head[32];
wire        head_first = (head_half == head_start[6]);
wire        head_last = (head_half == head_stop[6]);

wire beat = active & data_ready;
wire finish = beat & head_last;
wire address_room = (queue_count < ADDRESS_DEPTH - 1);

// next burst, worked out for a burst finishing in this cycle and for none,
// so that the slice's ready only selects between them
wire near_after = source ? near_ready : near_ready_next;
wire far_after = source ? far_ready_next : far_ready;
wire choose_idle = ~active & address_room & (near_ready | far_ready);
wire choice_idle = far_ready & (prefer | ~near_ready);
wire choose_done = address_room & (near_after | far_after);
wire choice_done = far_after & (prefer | ~near_after);
wire choose = finish ? choose_done : choose_idle;
wire choice = finish ? choice_done : choice_idle;

// byte strobes of the head beat of each buffer, chosen after they are formed
wire [63:0] near_strobe;
wire [63:0] far_strobe;

beat_strobe u_near_strobe (
    .control (near_control),
    .strobe  (near_strobe)
);

beat_strobe u_far_strobe (
    .control (far_control),
    .strobe  (far_strobe)
);

wire [63:0] strobe = source ? far_strobe : near_strobe;

always @(posedge clk) begin
    if (rst) begin
        active <= 1'b0;
    end else if (choose) begin
        active <= 1'b1;
    end else if (finish) begin
        active <= 1'b0;
    end
end

always @(posedge clk) begin
    if (rst) begin
        source <= 1'b0;
        prefer <= 1'b0;
    end else if (choose) begin
        source <= choice;
        prefer <= ~choice;
    end
end

// write data slice: wready meets only the slice's registers
axi_slice #(
    .WIDTH (577)
) u_data_slice (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (active),
    .in_ready    (data_ready),
    .in_data     ({head_last, strobe, source ? {far_upper, far_lower} : {near_upper, near_lower}}),
    .out_valid   (wvalid),
    .out_ready   (wready),
    .out_data    ({wlast, wstrb, wdata})
);

// address queue, written at the first beat so that addresses keep the data order
wire push = beat & head_first;
wire pull;

genvar q;
generate
    for (q = 0; q < ADDRESS_DEPTH; q = q + 1) begin : address_entry
        hold_reg #(
            .WIDTH (20)
        ) u_entry (
            .clk         (clk),
            .test_enable (test_enable),
            .load        (push & (queue_tail == q)),
            .data        ({source, head_port, head_flow, head_start[15:6], head_stop[6] ^ head_start[6]}),
            .value       (queue[20 * q +: 20])
        );
    end
endgenerate

always @(posedge clk) begin
    if (rst) begin
        queue_head <= 2'd0;
        queue_tail <= 2'd0;
        queue_count <= 3'd0;
    end else begin
        queue_tail <= queue_tail + {1'b0, push};
        queue_head <= queue_head + {1'b0, pull};
        queue_count <= queue_count + {2'd0, push} - {2'd0, pull};
    end
end

// head of the queue, registered with its port as a one-hot code
reg  [19:0] queue_entry;
integer a;
always @(*) begin
    queue_entry = 20'd0;
    for (a = 0; a < ADDRESS_DEPTH; a = a + 1) begin
        queue_entry = queue_entry | (queue[20 * a +: 20] & {20{queue_head == a[1:0]}});
    end
end

reg          next_valid;
wire [3:0]   next_select;
wire [17:0]  next_entry;
wire         address_load = sum_valid & address_ready;
wire         sum_load = next_valid & (~sum_valid | address_load);
assign pull = (queue_count != 3'd0) & (~next_valid | sum_load);

always @(posedge clk) begin
    if (rst) begin
        next_valid <= 1'b0;
        sum_valid <= 1'b0;
    end else begin
        next_valid <= pull | (next_valid & ~sum_load);
        sum_valid <= sum_load | (sum_valid & ~address_load);
    end
end

hold_reg #(
    .WIDTH (22)
) u_next (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (pull),
    .data        ({queue_entry[19:18] == 2'd3, queue_entry[19:18] == 2'd2, queue_entry[19:18] == 2'd1,
                   queue_entry[19:18] == 2'd0, queue_entry[17:0]}),
    .value       ({next_select, next_entry})
);

// Window base of the port. The flags of the upper chunks of each port's
// window are formed from the window registers and only selected here.
wire [23:0] window_below;

genvar c;
generate
    for (c = 0; c < 4; c = c + 1) begin : window_chunks
        chunk_flags #(
            .WIDTH (41)
        ) u_flags (
            .value (window[48 * c + 7 +: 41]),
            .below (window_below[6 * c +: 6])
        );
    end
endgenerate

reg  [47:0] entry_window;
reg  [5:0]  entry_below;
integer w;
always @(*) begin
    entry_window = 48'd0;
    entry_below = 6'd0;
    for (w = 0; w < 4; w = w + 1) begin
        entry_window = entry_window | (window[48 * w +: 48] & {48{next_select[w]}});
        entry_below = entry_below | (window_below[6 * w +: 6] & {6{next_select[w]}});
    end
end
// The flow is added to the window base in two steps: the low seven bits and
// their carry here, and the carry into the upper bits by chunks as the
// address is loaded, where the upper bits are selected again from the
// window registers.
wire [7:0] low_sum = {1'b0, entry_window[6:0]} + {1'b0, next_entry[17:11]};

hold_reg #(
    .WIDTH (29)
) u_sum (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (sum_load),
    .data        ({next_select, entry_below, low_sum[6:0], low_sum[7], next_entry[10:1], next_entry[0]}),
    .value       ({sum_select, sum_below, sum_low, sum_carry, sum_block, sum_length})
);

reg  [40:0] sum_high;
integer u;
always @(*) begin
    sum_high = 41'd0;
    for (u = 0; u < 4; u = u + 1) begin
        sum_high = sum_high | (window[48 * u + 7 +: 41] & {41{sum_select[u]}});
    end
end
wire [1:0] sum_port = {sum_select[3] | sum_select[2], sum_select[3] | sum_select[1]};

wire [40:0] high_sum;

chunk_increment #(
    .WIDTH (41)
) u_high (
    .value (sum_high),
    .below (sum_below),
    .carry (sum_carry),
    .sum   (high_sum)
);

// address slice: awready meets only the slice's registers
wire [57:0] address_block;
wire        address_length;
wire [1:0]  address_port;

axi_slice #(
    .WIDTH (61)
) u_address_slice (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (sum_valid),
    .in_ready    (address_ready),
    .in_data     ({high_sum, sum_low, sum_block, sum_length, sum_port}),
    .out_valid   (awvalid),
    .out_ready   (awready),
    .out_data    ({address_block, address_length, address_port})
);

// write responses
always @(posedge clk) begin
    if (rst) begin
        bready_q <= 1'b0;
        response_valid_q <= 1'b0;
    end else begin
        bready_q <= 1'b1;
        response_valid_q <= bvalid & bready_q;
    end
end

always @(posedge clk) begin
    response_port_q <= bid[2:0];
    response_error_q <= (bresp != 2'd0);
end

assign near_pop = beat & ~source;
assign far_pop = beat & source;
assign awaddr = {address_block, 6'd0};
assign awlen = {7'd0, address_length};
assign awsize = 3'd6;
assign awburst = 2'd1;
assign awid = {1'b0, address_port[1], MASTER[0], address_port[0]};
assign bready = bready_q;
assign response_valid = response_valid_q;
assign response_port = response_port_q;
assign response_error = response_error_q;

endmodule
