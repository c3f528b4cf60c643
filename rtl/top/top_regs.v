module top_regs (
    input          ring_clk,
    input          ring_rst,
    input          core_clk,
    input          core_rst,
    input          test_enable,
    input          ring_in_valid,
    input  [15:0]  ring_in_data,
    output         ring_out_valid,
    output [15:0]  ring_out_data,
    output [383:0] window,
    output [447:0] header_base,
    output [31:0]  header_size,
    output [127:0] header_consumed,
    output [471:0] completion_base,
    output [31:0]  completion_size,
    output [127:0] completion_consumed,
    input  [127:0] header_produced,
    input  [127:0] completion_produced,
    input  [7:0]   error_event
);

localparam [31:0] IDENTITY = 32'h4C52_4F54;

// ring side: the access is held while the core side performs it
wire        access_valid;
wire        access_write;
wire [7:0]  access_address;
wire [31:0] access_data;
wire        acknowledge_seen;
reg         hold_write;
reg  [7:0]  hold_address;
reg  [31:0] hold_data;
reg         pending;
reg         request;
reg         done;

// core side
wire        request_seen;
reg         acknowledge;
reg  [31:0] read_data;
reg         read_error;

ring_stop u_stop (
    .clk       (ring_clk),
    .rst       (ring_rst),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data),
    .acc_valid (access_valid),
    .acc_write (access_write),
    .acc_addr  (access_address),
    .acc_wdata (access_data),
    .acc_done  (done),
    .acc_rdata (read_data),
    .acc_error (read_error)
);

wire hold_clock;

clk_gate u_hold_gate (
    .clk         (ring_clk),
    .enable      (access_valid),
    .test_enable (test_enable),
    .clk_out     (hold_clock)
);

always @(posedge hold_clock) begin
    hold_write <= access_write;
    hold_address <= access_address;
    hold_data <= access_data;
end

// four-phase handshake with the core side
always @(posedge ring_clk) begin
    if (ring_rst) begin
        pending <= 1'b0;
        request <= 1'b0;
        done <= 1'b0;
    end else begin
        done <= request & acknowledge_seen;
        if (access_valid) begin
            pending <= 1'b1;
        end else if (pending & ~acknowledge_seen) begin
            pending <= 1'b0;
        end
        if (pending & ~acknowledge_seen) begin
            request <= 1'b1;
        end else if (acknowledge_seen) begin
            request <= 1'b0;
        end
    end
end

sync_bit u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
);

sync_bit u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
);

wire perform = request_seen & ~acknowledge;

always @(posedge core_clk) begin
    if (core_rst) begin
        acknowledge <= 1'b0;
    end else if (perform) begin
        acknowledge <= 1'b1;
    end else if (~request_seen) begin
        acknowledge <= 1'b0;
    end
end

// decode
wire [3:0] field = hold_address[3:0];
wire [3:0] block = hold_address[7:4];
wire [2:0] port = block[2:0] - 3'd2;
wire in_ports = (block >= 4'd2) & (block <= 4'd9);
wire listed = (hold_address == 8'd0) | (in_ports & (field <= 4'd12));
wire store = perform & hold_write & in_ports;

// registers of each port
wire [47:0] window_q [0:7];
wire [55:0] header_base_q [0:7];
wire [3:0]  header_size_q [0:7];
wire [15:0] header_consumed_q [0:7];
wire [58:0] completion_base_q [0:7];
wire [3:0]  completion_size_q [0:7];
wire [15:0] completion_consumed_q [0:7];
reg         status_q [0:7];
wire [15:0] header_produced_q [0:7];
wire [15:0] completion_produced_q [0:7];

genvar p;
generate
    for (p = 0; p < 8; p = p + 1) begin : port_registers
        wire mine = store & (port == p);

        config_field #(.WIDTH(16)) u_window_low (
            .clk (core_clk), .rst (core_rst), .test_enable (test_enable),
            .write (mine & (field == 4'd0)), .data (hold_data[31:16]), .value (window_q[p][15:0])
        );

        config_field #(.WIDTH(32)) u_window_high (
            .clk (core_clk), .rst (core_rst), .test_enable (test_enable),
            .write (mine & (field == 4'd1)), .data (hold_data), .value (window_q[p][47:16])
        );

        config_field #(.WIDTH(24)) u_header_low (
            .clk (core_clk), .rst (core_rst), .test_enable (test_enable),
            .write (mine & (field == 4'd2)), .data (hold_data[31:8]), .value (header_base_q[p][23:0])
        );

        config_field #(.WIDTH(32)) u_header_high (
            .clk (core_clk), .rst (core_rst), .test_enable (test_enable),
            .write (mine & (field == 4'd3)), .data (hold_data), .value (header_base_q[p][55:24])
        );

        config_field #(.WIDTH(4), .RESET(4'd8)) u_header_size (
            .clk (core_clk), .rst (core_rst), .test_enable (test_enable),
            .write (mine & (field == 4'd4)), .data (hold_data[3:0]), .value (header_size_q[p])
        );

        config_field #(.WIDTH(16)) u_header_consumed (
            .clk (core_clk), .rst (core_rst), .test_enable (test_enable),
            .write (mine & (field == 4'd5)), .data (hold_data[15:0]), .value (header_consumed_q[p])
        );

        config_field #(.WIDTH(27)) u_completion_low (
            .clk (core_clk), .rst (core_rst), .test_enable (test_enable),
            .write (mine & (field == 4'd6)), .data (hold_data[31:5]), .value (completion_base_q[p][26:0])
        );

        config_field #(.WIDTH(32)) u_completion_high (
            .clk (core_clk), .rst (core_rst), .test_enable (test_enable),
            .write (mine & (field == 4'd7)), .data (hold_data), .value (completion_base_q[p][58:27])
        );

        config_field #(.WIDTH(4), .RESET(4'd8)) u_completion_size (
            .clk (core_clk), .rst (core_rst), .test_enable (test_enable),
            .write (mine & (field == 4'd8)), .data (hold_data[3:0]), .value (completion_size_q[p])
        );

        config_field #(.WIDTH(16)) u_completion_consumed (
            .clk (core_clk), .rst (core_rst), .test_enable (test_enable),
            .write (mine & (field == 4'd9)), .data (hold_data[15:0]), .value (completion_consumed_q[p])
        );

        // error status, set over a clear in the same cycle
        always @(posedge core_clk) begin
            if (core_rst) begin
                status_q[p] <= 1'b0;
            end else if (error_event[p]) begin
                status_q[p] <= 1'b1;
            end else if (mine & (field == 4'd12) & hold_data[0]) begin
                status_q[p] <= 1'b0;
            end
        end

        assign header_produced_q[p] = header_produced[16 * p +: 16];
        assign completion_produced_q[p] = completion_produced[16 * p +: 16];
        assign window[48 * p +: 48] = window_q[p];
        assign header_base[56 * p +: 56] = header_base_q[p];
        assign header_size[4 * p +: 4] = header_size_q[p];
        assign header_consumed[16 * p +: 16] = header_consumed_q[p];
        assign completion_base[59 * p +: 59] = completion_base_q[p];
        assign completion_size[4 * p +: 4] = completion_size_q[p];
        assign completion_consumed[16 * p +: 16] = completion_consumed_q[p];
    end
endgenerate

// read
reg [31:0] value;
always @(*) begin
    value = 32'd0;
    if (hold_address == 8'd0) begin
        value = IDENTITY;
    end else if (in_ports) begin
        case (field)
            4'd0:  value = {window_q[port][15:0], 16'd0};
            4'd1:  value = window_q[port][47:16];
            4'd2:  value = {header_base_q[port][23:0], 8'd0};
            4'd3:  value = header_base_q[port][55:24];
            4'd4:  value = {28'd0, header_size_q[port]};
            4'd5:  value = {16'd0, header_consumed_q[port]};
            4'd6:  value = {completion_base_q[port][26:0], 5'd0};
            4'd7:  value = completion_base_q[port][58:27];
            4'd8:  value = {28'd0, completion_size_q[port]};
            4'd9:  value = {16'd0, completion_consumed_q[port]};
            4'd10: value = {16'd0, header_produced_q[port]};
            4'd11: value = {16'd0, completion_produced_q[port]};
            4'd12: value = {31'd0, status_q[port]};
            default: value = 32'd0;
        endcase
    end
end

wire read_clock;

clk_gate u_read_gate (
    .clk         (core_clk),
    .enable      (perform),
    .test_enable (test_enable),
    .clk_out     (read_clock)
);

always @(posedge read_clock) begin
    read_data <= value;
    read_error <= ~listed;
end

endmodule
