module ring_node (
    input         clk,
    input         ring_reset,
    input         config_reset,
    input         ring_in_valid,
    input  [15:0] ring_in_data,
    output        ring_out_valid,
    output [15:0] ring_out_data,
    output        clk_select,
    input         enable_a,
    input         enable_b,
    input         port_clk,
    input         port_reset,
    output [7:0]  timeout_us,
    output        cmd_valid,
    input         cmd_ready,
    output [1:0]  cmd_op,
    output [6:0]  cmd_flow,
    output        cmd_half,
    output [1:0]  cmd_own,
    output [31:0] cmd_seq,
    output [2:0]  counter_select,
    input  [31:0] counter_value
);

localparam ADDR_ID      = 8'h00;
localparam ADDR_CTRL    = 8'h01;
localparam ADDR_TIMEOUT = 8'h02;
localparam ADDR_CMD_SEQ = 8'h03;
localparam ADDR_CMD     = 8'h04;
localparam ADDR_STATUS  = 8'h05;

wire        acc_valid;
wire        acc_write;
wire [7:0]  acc_addr;
wire [31:0] acc_wdata;
reg         acc_done;
reg  [31:0] acc_rdata;
reg         acc_error;

ring_stop u_stop (
    .clk(clk),
    .rst(ring_reset),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata),
    .acc_error(acc_error)
);

// address decode
wire is_counter = (acc_addr[7:3] == 5'b00010);
wire is_known = (acc_addr <= ADDR_STATUS) | is_counter;
wire is_command = acc_write & (acc_addr == ADDR_CMD);
wire is_remote = is_command | (~acc_write & is_counter);
wire write_ctrl = acc_valid & acc_write & (acc_addr == ADDR_CTRL);
wire write_timeout = acc_valid & acc_write & (acc_addr == ADDR_TIMEOUT);
wire write_cmd_seq = acc_valid & acc_write & (acc_addr == ADDR_CMD_SEQ);

// configuration registers
reg        select;
reg [7:0]  timeout;
reg        timeout_toggle;
reg [31:0] command_seq;

always @(posedge clk) begin
    if (config_reset) begin
        select <= 1'b0;
    end else if (write_ctrl) begin
        select <= acc_wdata[0];
    end
end

always @(posedge clk) begin
    if (config_reset) begin
        timeout <= 8'd32;
        timeout_toggle <= 1'b0;
    end else if (write_timeout) begin
        timeout <= acc_wdata[7:0];
        timeout_toggle <= ~timeout_toggle;
    end
end

always @(posedge clk) begin
    if (config_reset) begin
        command_seq <= 32'd0;
    end else if (write_cmd_seq) begin
        command_seq <= acc_wdata;
    end
end

// status from the clock mux enables
wire a_seen;
wire b_seen;

sync_bit u_enable_a_sync (
    .clk(clk),
    .d(enable_a),
    .q(a_seen)
);

sync_bit u_enable_b_sync (
    .clk(clk),
    .d(enable_b),
    .q(b_seen)
);

wire on_b = b_seen & ~a_seen;
wire on_a = a_seen & ~b_seen;
wire switching = select ? ~on_b : ~on_a;

// transfer to the port domain: commands and counter reads
reg        remote_pending;
reg        request;
reg        request_command;
reg [2:0]  request_index;
reg [11:0] request_fields;
wire       ack_seen;
reg [31:0] snapshot;

wire launch = remote_pending & ~request & ~ack_seen & ~config_reset;
wire finish = request & (ack_seen | config_reset);

always @(posedge clk) begin
    if (ring_reset) begin
        remote_pending <= 1'b0;
    end else if (acc_valid & is_remote) begin
        remote_pending <= 1'b1;
    end else if (launch) begin
        remote_pending <= 1'b0;
    end
end

always @(posedge clk) begin
    if (acc_valid & is_remote) begin
        request_command <= is_command;
        request_index <= acc_addr[2:0];
        request_fields <= {acc_wdata[14:12], acc_wdata[9:8], acc_wdata[6:0]};
    end
end

// a port reset ends a pending transfer with a response, so the ring never waits on it
always @(posedge clk) begin
    if (ring_reset) begin
        request <= 1'b0;
    end else if (launch) begin
        request <= 1'b1;
    end else if (finish) begin
        request <= 1'b0;
    end
end

// response
always @(posedge clk) begin
    if (ring_reset) begin
        acc_done <= 1'b0;
    end else begin
        acc_done <= (acc_valid & ~is_remote) | finish;
    end
end

always @(posedge clk) begin
    if (finish) begin
        acc_error <= 1'b0;
        acc_rdata <= (request_command | config_reset) ? 32'd0 : snapshot;
    end else if (acc_valid) begin
        acc_error <= ~is_known;
        case (acc_addr)
            ADDR_ID: acc_rdata <= 32'h4c52_4f50;
            ADDR_CTRL: acc_rdata <= {31'd0, select};
            ADDR_TIMEOUT: acc_rdata <= {24'd0, timeout};
            ADDR_CMD_SEQ: acc_rdata <= command_seq;
            ADDR_STATUS: acc_rdata <= {30'd0, switching, on_b};
            default: acc_rdata <= 32'd0;
        endcase
    end
end

// port side of the transfer; the ring side holds its fields until acknowledged
wire request_seen;
reg  ack;
reg  command_offered;

sync_bit u_request_sync (
    .clk(port_clk),
    .d(request),
    .q(request_seen)
);

wire take_read = request_seen & ~ack & ~request_command;
wire take_command = command_offered & cmd_ready;

always @(posedge port_clk) begin
    if (port_reset) begin
        ack <= 1'b0;
    end else if (~request_seen) begin
        ack <= 1'b0;
    end else if (take_read | take_command) begin
        ack <= 1'b1;
    end
end

always @(*) begin
    command_offered = request_seen & ~ack & request_command & ~port_reset;
end

always @(posedge port_clk) begin
    if (take_read) begin
        snapshot <= counter_value;
    end
end

sync_bit u_ack_sync (
    .clk(clk),
    .d(ack),
    .q(ack_seen)
);

// timeout, updated in the port domain on each toggle
wire       toggle_seen;
reg        toggle_last;
reg  [7:0] port_timeout;

sync_bit u_timeout_sync (
    .clk(port_clk),
    .d(timeout_toggle),
    .q(toggle_seen)
);

always @(posedge port_clk) begin
    toggle_last <= toggle_seen;
end

always @(posedge port_clk) begin
    if (port_reset) begin
        port_timeout <= 8'd32;
    end else if (toggle_seen != toggle_last) begin
        port_timeout <= timeout;
    end
end

assign clk_select = select;
assign timeout_us = port_timeout;
// command fields pass only while offered, so nothing of the ring domain reaches the
// context pipeline unqualified
assign cmd_valid = command_offered;
assign cmd_flow = {7{command_offered}} & request_fields[6:0];
assign cmd_op = {2{command_offered}} & request_fields[8:7];
assign cmd_half = command_offered & request_fields[9];
assign cmd_own = {2{command_offered}} & request_fields[11:10];
assign cmd_seq = {32{command_offered}} & command_seq;
assign counter_select = request_index;

endmodule
