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
    input        sweep_ticked,
    input  [7:0] sweep_age,
    output [5:0] step_flow,
    output       sweep_age_inc,
    output       sweep_taken,

    output       req_valid,
    output [5:0] req_flow,
    input        req_taken
);

    localparam [5:0] LAST = FLOWS - 1;

    reg       active;
    reg       tick_waiting;
    reg [5:0] index;
    reg       request;

    // flow read in the last cycle
    reg       sample_valid;
    reg [5:0] sample_flow;
    reg       sample_live;
    reg [7:0] sample_age;

    // A flow is read in one cycle and stepped or requested in the next, from
    // the registered age. A flow counts only a tick that came after the merge
    // that opened its aggregate and after its last visit, so a late or a
    // repeated sweep never steps it twice for one tick. A clear by the
    // pipeline between the two cycles also clears the flow's tick, so the step
    // is dropped, and a request on a stale age is undone by the pipeline's own
    // age check at E0.
    wire due = sample_valid & sample_live & (sample_age >= timeout_us);
    wire visit = active & ~request & ~due;
    wire last = index == LAST;
    wire done = visit & last;

    assign sweep_flow = index;
    assign step_flow = sample_flow;
    assign sweep_age_inc = sample_valid & sample_live & ~due;
    assign sweep_taken = sample_valid & sample_live;
    assign req_valid = request;
    assign req_flow = sample_flow;

    always @(posedge clk) begin
        if (rst)
            sample_valid <= 1'b0;
        else
            sample_valid <= visit;
    end

    always @(posedge clk) begin
        if (visit) begin
            sample_flow <= index;
            sample_live <= sweep_open & sweep_pending & sweep_ticked & (timeout_us != 8'd0);
            sample_age <= sweep_age;
        end
    end

    always @(posedge clk) begin
        if (rst)
            request <= 1'b0;
        else if (due)
            request <= 1'b1;
        else if (req_taken)
            request <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst)
            index <= 6'd0;
        else if (done)
            index <= 6'd0;
        else if (visit)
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
