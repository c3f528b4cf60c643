module ctx_timer #(
    parameter FLOWS = 64
) (
    input        clk,
    input        rst,
    input        tick,
    input  [7:0] timeout_us,

    output [5:0] sweep_flow,
    input        sweep_open,
    input        sweep_pending,
    input  [7:0] sweep_age,
    output       sweep_age_inc,

    output       req_valid,
    output [5:0] req_flow,
    input        req_taken
);

    localparam [5:0] LAST = FLOWS - 1;

    reg       active;
    reg       tick_waiting;
    reg [5:0] index;
    reg       request;

    // one flow a cycle; a flow that falls due holds the sweep until its timeout is taken
    wire live = sweep_open & sweep_pending & (timeout_us != 8'd0);
    wire due = live & (sweep_age >= timeout_us);
    wire visit = active & ~request;
    wire advance = (visit & ~due) | (request & req_taken);
    wire last = index == LAST;
    wire done = advance & last;

    assign sweep_flow = index;
    assign sweep_age_inc = visit & live & ~due;
    assign req_valid = request;
    assign req_flow = index;

    always @(posedge clk) begin
        if (rst)
            request <= 1'b0;
        else if (visit & due)
            request <= 1'b1;
        else if (req_taken)
            request <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst)
            index <= 6'd0;
        else if (done)
            index <= 6'd0;
        else if (advance)
            index <= index + 6'd1;
    end

    // a tick during a sweep starts the next sweep when this one ends
    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            tick_waiting <= 1'b0;
        end else if (~active) begin
            active <= tick;
            tick_waiting <= 1'b0;
        end else if (done) begin
            active <= tick_waiting | tick;
            tick_waiting <= tick_waiting & tick;
        end else begin
            tick_waiting <= tick_waiting | tick;
        end
    end

endmodule
