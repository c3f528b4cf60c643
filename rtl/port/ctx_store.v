module ctx_store #(
    parameter FLOWS = 64
) (
    input          clk,
    input          rst,

    input          rd_en,
    input  [5:0]   rd_flow,
    output [191:0] rd_word,
    output         rd_open,
    output [1:0]   rd_own,
    output [7:0]   rd_age,

    input          wr_en,
    input  [5:0]   wr_flow,
    input  [191:0] wr_word,
    input          wr_open,
    input  [1:0]   wr_own,
    input          wr_pending,
    input          wr_age_clear,

    input          tick,
    input  [5:0]   sweep_flow,
    output         sweep_open,
    output         sweep_pending,
    output         sweep_ticked,
    output [7:0]   sweep_age,
    input  [5:0]   step_flow,
    input          sweep_age_inc,
    input          sweep_taken
);

    // context words: base and high water, holes 0 and 1, holes 2 and 3
    genvar w;
    generate
        for (w = 0; w < 3; w = w + 1) begin : word
            rf_64x64 u_rf (
                .clk     (clk),
                .rd_en   (rd_en),
                .rd_addr (rd_flow),
                .rd_data (rd_word[64*w +: 64]),
                .wr_en   (wr_en),
                .wr_addr (wr_flow),
                .wr_data (wr_word[64*w +: 64])
            );
        end
    endgenerate

    // per-flow flip-flops
    wire [FLOWS-1:0]   open_bits;
    wire [2*FLOWS-1:0] own_bits;
    wire [FLOWS-1:0]   pending_bits;
    wire [FLOWS-1:0]   ticked_bits;
    wire [8*FLOWS-1:0] age_bits;

    genvar f;
    generate
        for (f = 0; f < FLOWS; f = f + 1) begin : flow
            reg       open;
            reg [1:0] own;
            reg       pending;
            reg [7:0] age;
            reg       ticked;
            wire      write = wr_en & (wr_flow == f);
            wire      visited = step_flow == f;
            wire      step = sweep_age_inc & visited & ticked;

            always @(posedge clk) begin
                if (rst)
                    open <= 1'b0;
                else if (write)
                    open <= wr_open;
            end

            always @(posedge clk) begin
                if (write) begin
                    own <= wr_own;
                    pending <= wr_pending;
                end
            end

            // a clear from the pipeline wins over the sweep's step
            always @(posedge clk) begin
                if (write & wr_age_clear)
                    age <= 8'd0;
                else if (step)
                    age <= age + 8'd1;
            end

            // a tick since the aggregate opened and since the sweep last took one
            always @(posedge clk) begin
                if (write & wr_age_clear)
                    ticked <= 1'b0;
                else if (tick)
                    ticked <= 1'b1;
                else if (sweep_taken & visited)
                    ticked <= 1'b0;
            end

            assign open_bits[f] = open;
            assign own_bits[2*f +: 2] = own;
            assign pending_bits[f] = pending;
            assign ticked_bits[f] = ticked;
            assign age_bits[8*f +: 8] = age;
        end
    endgenerate

    assign rd_open = open_bits[rd_flow];
    assign rd_own = own_bits[2*rd_flow +: 2];
    assign rd_age = age_bits[8*rd_flow +: 8];

    assign sweep_open = open_bits[sweep_flow];
    assign sweep_pending = pending_bits[sweep_flow];
    assign sweep_ticked = ticked_bits[sweep_flow];
    assign sweep_age = age_bits[8*sweep_flow +: 8];

endmodule
