module ring_stop (
    input         clk,
    input         rst,
    input         in_valid,
    input  [15:0] in_data,
    output        out_valid,
    output [15:0] out_data,
    output        acc_valid,
    output        acc_write,
    output [7:0]  acc_addr,
    output [31:0] acc_wdata,
    input         acc_done,
    input  [31:0] acc_rdata,
    input         acc_error
);

reg  [1:0]  flit;
reg         frame_mine;
reg         busy;
reg         access_pulse;
reg         request_write;
reg  [15:0] request_tag_addr;
reg  [15:0] request_data_high;
reg  [15:0] request_data_low;
reg         response_waiting;
reg         response_error;
reg  [31:0] response_data;
reg  [2:0]  emit_count;
reg         pass_valid;
reg  [15:0] pass_data;
reg         out_valid_q;
reg  [15:0] out_data_q;

wire first_flit = in_valid & (flit == 2'd0);
wire is_request = in_data[15];
wire hops_zero = (in_data[13:10] == 4'd0);
wire claim = first_flit & is_request & hops_zero;
wire absorb = claim | (in_valid & (flit != 2'd0) & frame_mine);
wire emitting = (emit_count != 3'd0);
wire emit_start = response_waiting & ~emitting & ~in_valid & ~out_valid_q;
wire request_flit = in_valid & frame_mine & ~busy;

// frame position; it restarts on every idle cycle, so it needs no reset, and a frame
// that starts while the reset synchronizer is still releasing is not lost
always @(posedge clk) begin
    if (in_valid) begin
        flit <= flit + 2'd1;
    end else begin
        flit <= 2'd0;
    end
end

always @(posedge clk) begin
    if (first_flit) begin
        frame_mine <= claim;
    end else if (~in_valid) begin
        frame_mine <= 1'b0;
    end
end

// capture of the addressed request
always @(posedge clk) begin
    if (claim & ~busy) begin
        request_write <= in_data[14];
    end
end

always @(posedge clk) begin
    if (request_flit & (flit == 2'd1)) begin
        request_tag_addr <= in_data;
    end
end

always @(posedge clk) begin
    if (request_flit & (flit == 2'd2)) begin
        request_data_high <= in_data;
    end
end

always @(posedge clk) begin
    if (request_flit & (flit == 2'd3)) begin
        request_data_low <= in_data;
    end
end

// one access at a time; a request that overlaps it, or that ends during the reset, is discarded
always @(posedge clk) begin
    if (rst) begin
        access_pulse <= 1'b0;
    end else begin
        access_pulse <= request_flit & (flit == 2'd3);
    end
end

always @(posedge clk) begin
    if (rst) begin
        busy <= 1'b0;
    end else if (access_pulse) begin
        busy <= 1'b1;
    end else if (emitting & (emit_count == 3'd4)) begin
        busy <= 1'b0;
    end
end

// response
always @(posedge clk) begin
    if (rst) begin
        response_waiting <= 1'b0;
    end else if (acc_done & busy & ~response_waiting & ~emitting) begin
        response_waiting <= 1'b1;
    end else if (emit_start) begin
        response_waiting <= 1'b0;
    end
end

always @(posedge clk) begin
    if (acc_done & busy & ~response_waiting & ~emitting) begin
        response_error <= acc_error;
        response_data <= request_write ? {request_data_high, request_data_low} : acc_rdata;
    end
end

always @(posedge clk) begin
    if (rst) begin
        emit_count <= 3'd0;
    end else if (emit_start) begin
        emit_count <= 3'd1;
    end else if (emit_count == 3'd4) begin
        emit_count <= 3'd0;
    end else if (emitting) begin
        emit_count <= emit_count + 3'd1;
    end
end

// pass-through with the hop count of requests decremented
always @(*) begin
    pass_valid = in_valid & ~absorb;
    pass_data = in_data;
    if (first_flit & is_request) begin
        pass_data[13:10] = in_data[13:10] - 4'd1;
    end
end

// a ring reset empties the ring in its first two cycles, so that no part of a
// lost access leaves it; later in the reset, frames pass again, because the
// host may send in the first cycle after ring_rst_n rises, while the
// synchronized reset is still high
reg [1:0] reset_age;

always @(posedge clk) begin
    if (rst) begin
        reset_age <= {reset_age[0], 1'b1};
    end else begin
        reset_age <= 2'b00;
    end
end

wire flush = rst & ~reset_age[1];

// output register; a response is sent only into an idle ring
always @(posedge clk) begin
    if (flush) begin
        out_valid_q <= 1'b0;
    end else begin
        out_valid_q <= pass_valid | emit_start | (emitting & (emit_count != 3'd4));
    end
end

always @(posedge clk) begin
    if (emit_start) begin
        out_data_q <= {1'b0, request_write, 4'hf, 9'd0, response_error};
    end else if (emit_count == 3'd1) begin
        out_data_q <= request_tag_addr;
    end else if (emit_count == 3'd2) begin
        out_data_q <= response_data[31:16];
    end else if (emit_count == 3'd3) begin
        out_data_q <= response_data[15:0];
    end else begin
        out_data_q <= pass_data;
    end
end

// The output register clears one cycle after the synchronized reset rises;
// gating it with the flush keeps the ring output idle from the second ring
// cycle after the reset input falls (Starfruit-LRO interface, Clocks and
// resets). The flush comes from the synchronizer's second stage, in the
// ring domain, so the gate adds no crossing.
assign out_valid = out_valid_q & ~flush;
assign out_data = out_data_q;
assign acc_valid = access_pulse;
assign acc_write = request_write;
assign acc_addr = request_tag_addr[7:0];
assign acc_wdata = {request_data_high, request_data_low};

endmodule
