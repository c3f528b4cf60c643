module drain_buf #(
    parameter LOWER_SLOTS = 6,
    parameter UPPER_SLOTS = 6
) (
    input          clk,
    input          rst,
    input          test_enable,
    input          entry_valid,
    input  [1:0]   entry_kind,
    input          entry_port,
    input  [34:0]  entry_control,
    input  [255:0] entry_data,
    output         burst_ready,
    output         burst_ready_next,
    output [32:0]  head_control,
    output [255:0] head_lower,
    output [255:0] head_upper,
    input          pop,
    output         lower_credit,
    output         upper_credit
);

localparam ENTRY_PAY = 2'd1;

// lower entry: port, burst end with the last byte of the beat, burst start
// with its first byte, flow, half, upper present
wire [33*LOWER_SLOTS-1:0]  lower_control;
wire [256*LOWER_SLOTS-1:0] lower_data;
wire [256*UPPER_SLOTS-1:0] upper_data;
reg  [2:0]   lower_tail;
reg  [2:0]   upper_tail;
reg  [3:0]   complete;
reg          lower_credit_q;
reg          upper_credit_q;

wire payload = entry_valid & (entry_kind == ENTRY_PAY);
wire is_upper = entry_control[0];
wire has_upper = entry_control[1];
wire first_word = entry_control[2];
wire final_word = entry_control[3];
wire write_lower = payload & (~is_upper | first_word);
wire write_upper = payload & is_upper;
// The byte range of a beat is resolved as its word is written, so that the
// master only compares lanes against it: the low bytes of start and stop
// are kept as the first and last written byte of the beat.
wire       half = entry_control[4];
wire [6:0] start_low = entry_control[18:12];
wire [6:0] stop_low = entry_control[34:28];
wire [5:0] low_byte = (start_low[6] == half) ? start_low[5:0] : 6'd0;
wire [5:0] high_byte = (stop_low[6] == half) ? stop_low[5:0] : 6'd63;
wire [32:0] control_in = {entry_port, stop_low[6], high_byte, entry_control[27:19], start_low[6], low_byte,
                          entry_control[11:4], is_upper | has_upper};

// head of each bank, as an AND-OR over the slots; each bank's one-hot head
// is kept in one copy for every 64-bit slice of its word, and the lower bank
// in one more for the control word
localparam SLICES = 4;
wire [LOWER_SLOTS-1:0] lower_select [0:SLICES];
wire [UPPER_SLOTS-1:0] upper_select [0:SLICES-1];
reg  [32:0]  head;
reg  [255:0] lower_out;
reg  [255:0] upper_out;
integer n;
integer s;
always @(*) begin
    head = 33'd0;
    lower_out = 256'd0;
    for (n = 0; n < LOWER_SLOTS; n = n + 1) begin
        head = head | (lower_control[33 * n +: 33] & {33{lower_select[SLICES][n]}});
        for (s = 0; s < SLICES; s = s + 1) begin
            lower_out[64 * s +: 64] = lower_out[64 * s +: 64] | (lower_data[256 * n + 64 * s +: 64] & {64{lower_select[s][n]}});
        end
    end
end

always @(*) begin
    upper_out = 256'd0;
    for (n = 0; n < UPPER_SLOTS; n = n + 1) begin
        for (s = 0; s < SLICES; s = s + 1) begin
            upper_out[64 * s +: 64] = upper_out[64 * s +: 64] | (upper_data[256 * n + 64 * s +: 64] & {64{upper_select[s][n]}});
        end
    end
end

wire head_upper_present = head[0];

// lower words, and placeholders for beats that hold only an upper word;
// each slot has its own clock gate
genvar i;
generate
    for (i = 0; i < LOWER_SLOTS; i = i + 1) begin : lower_slot
        wire slot_clock;
        reg  [32:0]  control_q;
        reg  [255:0] data_q;

        clk_gate u_gate (
            .clk         (clk),
            .enable      (write_lower & (lower_tail == i)),
            .test_enable (test_enable),
            .clk_out     (slot_clock)
        );

        always @(posedge slot_clock) begin
            control_q <= control_in;
            data_q <= entry_data;
        end

        assign lower_control[33 * i +: 33] = control_q;
        assign lower_data[256 * i +: 256] = data_q;
    end

    for (i = 0; i < UPPER_SLOTS; i = i + 1) begin : upper_slot
        wire slot_clock;
        reg  [255:0] data_q;

        clk_gate u_gate (
            .clk         (clk),
            .enable      (write_upper & (upper_tail == i)),
            .test_enable (test_enable),
            .clk_out     (slot_clock)
        );

        always @(posedge slot_clock) begin
            data_q <= entry_data;
        end

        assign upper_data[256 * i +: 256] = data_q;
    end
endgenerate

always @(posedge clk) begin
    if (rst) begin
        lower_tail <= 3'd0;
    end else if (write_lower) begin
        lower_tail <= (lower_tail == LOWER_SLOTS - 1) ? 3'd0 : lower_tail + 3'd1;
    end
end

always @(posedge clk) begin
    if (rst) begin
        upper_tail <= 3'd0;
    end else if (write_upper) begin
        upper_tail <= (upper_tail == UPPER_SLOTS - 1) ? 3'd0 : upper_tail + 3'd1;
    end
end

genvar k;
generate
    for (k = 0; k <= SLICES; k = k + 1) begin : lower_head
        head_select #(
            .SLOTS (LOWER_SLOTS)
        ) u_select (
            .clk     (clk),
            .rst     (rst),
            .advance (pop),
            .select  (lower_select[k])
        );
    end

    for (k = 0; k < SLICES; k = k + 1) begin : upper_head
        head_select #(
            .SLOTS (UPPER_SLOTS)
        ) u_select (
            .clk     (clk),
            .rst     (rst),
            .advance (pop & head_upper_present),
            .select  (upper_select[k])
        );
    end
endgenerate

// bursts whose every word is in the buffer
wire [3:0] complete_in = complete + {3'd0, payload & final_word};
wire [3:0] complete_out = complete_in - {3'd0, head[1] == head[31]};

always @(posedge clk) begin
    if (rst) begin
        complete <= 4'd0;
    end else if (pop) begin
        complete <= complete_out;
    end else begin
        complete <= complete_in;
    end
end

// credits back to the lane
always @(posedge clk) begin
    if (rst) begin
        lower_credit_q <= 1'b0;
        upper_credit_q <= 1'b0;
    end else begin
        lower_credit_q <= pop;
        upper_credit_q <= pop & head_upper_present;
    end
end

assign burst_ready = (complete != 4'd0);
assign burst_ready_next = (complete > 4'd1);
assign head_control = head;
assign head_lower = lower_out;
assign head_upper = upper_out;
assign lower_credit = lower_credit_q;
assign upper_credit = upper_credit_q;

endmodule
