module up_pack #(
    parameter DEPTH = 16,
    parameter ABITS = 4
) (
    input          clk,
    input          core_clk,
    input          test_enable,
    input          port_reset,
    input          core_reset,
    input          port_reset_core,
    output         logic_reset,
    input  [1:0]   word_count,
    input  [258:0] word0,
    input  [258:0] word1,
    input          word_ends_segment,
    output         words_taken,
    input          seg_valid,
    input  [255:0] seg_data,
    input          rel_valid,
    input  [255:0] rel_data,
    input          record_valid,
    output         record_hold,
    output         tick,
    output         up_valid,
    input          up_ready,
    output [1:0]   up_kind,
    output         up_last,
    output [255:0] up_data
);

localparam PBITS = ABITS + 1;
localparam KIND_SEG = 2'd2;
localparam KIND_REL = 2'd3;

integer i;

function [PBITS-1:0] to_gray;
    input [PBITS-1:0] value;
    begin
        to_gray = value ^ (value >> 1);
    end
endfunction

function [PBITS-1:0] from_gray;
    input [PBITS-1:0] value;
    integer k;
    begin
        from_gray[PBITS-1] = value[PBITS-1];
        for (k = PBITS - 2; k >= 0; k = k - 1) begin
            from_gray[k] = from_gray[k+1] ^ value[k];
        end
    end
endfunction

// reset handshake: the core side stays in reset until the port side has acknowledged
reg  fifo_request;
reg  logic_reset_q;
reg  port_ack;
reg  core_hold;
wire request_seen;
wire ack_seen;

always @(posedge core_clk) begin
    if (core_reset | port_reset_core) begin
        fifo_request <= 1'b1;
    end else if (ack_seen) begin
        fifo_request <= 1'b0;
    end
end

always @(posedge core_clk) begin
    core_hold <= core_reset | port_reset_core | fifo_request | ack_seen;
end

sync_bit u_request_sync (
    .clk(clk),
    .d(fifo_request),
    .q(request_seen)
);

always @(posedge clk) begin
    logic_reset_q <= port_reset | request_seen;
end

always @(posedge clk) begin
    port_ack <= request_seen & logic_reset_q;
end

sync_bit u_ack_sync (
    .clk(core_clk),
    .d(port_ack),
    .q(ack_seen)
);

assign logic_reset = logic_reset_q;

// write side pointers
reg  [PBITS-1:0] write_pointer;
reg  [PBITS-1:0] visible_pointer;
reg  [PBITS-1:0] visible_gray;
reg  [PBITS-1:0] read_pointer_port;
wire [PBITS-1:0] read_gray_port;
reg  [PBITS-1:0] read_gray;

sync_gray #(
    .WIDTH(PBITS)
) u_read_sync (
    .clk(clk),
    .d(read_gray),
    .q(read_gray_port)
);

reg  [PBITS-1:0] read_pointer_seen;
wire [PBITS-1:0] read_advance = read_pointer_seen - read_pointer_port;

always @(posedge clk) begin
    read_pointer_seen <= from_gray(read_gray_port);
    read_pointer_port <= read_pointer_seen;
end

// record queue: one event, a SEG with its REL or a REL alone. The SEG and the REL keep
// their own registers, so the records are stored straight from the context pipeline.
reg          queue_valid0;
reg          queue_valid1;
reg          queue_has_seg;
reg  [255:0] queue_seg;
reg  [255:0] queue_rel;

wire [1:0] queue_count = {1'b0, queue_valid0} + {1'b0, queue_valid1};
wire       arriving = record_valid;
wire       forced = queue_valid0 & arriving;

// credits: entries neither written nor kept for records. Each segment end keeps two
// for its SEG and REL until they arrive, and one more stays kept at reset for a
// release that no segment announced.
reg  signed [6:0] credits;

wire [1:0] data_ports = forced ? (2'd2 - queue_count) : 2'd2;
wire       credit1 = ~credits[6] & (credits[5:0] != 6'd0);
wire       credit2 = ~credits[6] & (credits[5:1] != 5'd0);
wire       credit3 = ~credits[6] & ((credits[5:2] != 4'd0) | (credits[1:0] == 2'd3));
wire       credit4 = ~credits[6] & (credits[5:2] != 4'd0);
wire       room_words = (word_count == 2'd0) | ((word_count == 2'd1) & credit1) | credit2;
wire       room_end = ((word_count == 2'd0) & credit2) | ((word_count == 2'd1) & credit3) | credit4;
wire       taken = (word_count <= data_ports) & (word_ends_segment ? room_end : room_words);
wire [1:0] data_writes = taken ? word_count : 2'd0;
wire       queue_room = credits >= -7'sd1;
wire       queue_fits = ({1'b0, queue_count} + {1'b0, word_count}) <= 3'd2;
wire       drain = queue_valid0 & queue_room & (forced | (queue_fits & ((word_count == 2'd0) | taken)));

// the words taken are subtracted last, since taken settles late
wire [2:0]        data_need = {1'b0, word_count} + (word_ends_segment ? 3'd2 : 3'd0);
wire signed [6:0] credits_base = credits
                               + ((seg_valid & ~rel_valid) ? 7'sd1 : 7'sd0)
                               - ((rel_valid & ~seg_valid) ? 7'sd1 : 7'sd0)
                               + $signed({{(6-PBITS){1'b0}}, read_advance});
wire signed [6:0] credits_spent = credits_base - $signed({4'd0, data_need});

always @(posedge clk) begin
    if (logic_reset_q) begin
        credits <= DEPTH - 1;
    end else begin
        credits <= taken ? credits_spent : credits_base;
    end
end

wire [258:0] record0 = queue_has_seg ? {KIND_SEG, 1'b1, queue_seg} : {KIND_REL, 1'b1, queue_rel};
wire [258:0] record1 = {KIND_REL, 1'b1, queue_rel};

reg          port0_valid;
reg          port1_valid;

// forced: queued records first; otherwise words first. The buses follow the words
// offered, the entry clocks follow the words taken.
always @(*) begin
    if (forced) begin
        port0_valid = drain;
        port1_valid = drain & ((queue_count == 2'd2) | (data_writes != 2'd0));
    end else begin
        port0_valid = (data_writes != 2'd0) | drain;
        port1_valid = (data_writes == 2'd2) | (drain & ((word_count == 2'd1) | (queue_count == 2'd2)));
    end
end

// both arrangements are built from registers; forced, which follows the context
// pipeline's outputs, selects between them last
wire [258:0] forced_port0 = record0;
wire [258:0] forced_port1 = (queue_count == 2'd2) ? record1 : word0;
wire [258:0] words_port0 = (word_count != 2'd0) ? word0 : record0;
wire [258:0] words_port1 = (word_count == 2'd2) ? word1 : ((word_count == 2'd1) ? record0 : record1);

wire [1:0] writes = {1'b0, port0_valid} + {1'b0, port1_valid};

assign words_taken = taken;

wire queue_clk;

clk_gate u_queue_gate (
    .clk(clk),
    .enable(arriving),
    .test_enable(test_enable),
    .clk_out(queue_clk)
);

always @(posedge queue_clk) begin
    queue_has_seg <= seg_valid;
    queue_seg <= seg_data;
    queue_rel <= rel_data;
end

always @(posedge clk) begin
    if (logic_reset_q) begin
        queue_valid0 <= 1'b0;
        queue_valid1 <= 1'b0;
    end else if (arriving) begin
        queue_valid0 <= 1'b1;
        queue_valid1 <= seg_valid & rel_valid;
    end else if (drain) begin
        queue_valid0 <= 1'b0;
        queue_valid1 <= 1'b0;
    end
end

// memory: even and odd banks, so the two words of a cycle never meet in one entry
wire [ABITS-1:0] slot0 = write_pointer[ABITS-1:0];
wire [ABITS-1:0] slot1 = write_pointer[ABITS-1:0] + 1'b1;
wire [258:0]     forced_bank0 = write_pointer[0] ? forced_port1 : forced_port0;
wire [258:0]     forced_bank1 = write_pointer[0] ? forced_port0 : forced_port1;
wire [258:0]     words_bank0 = write_pointer[0] ? words_port1 : words_port0;
wire [258:0]     words_bank1 = write_pointer[0] ? words_port0 : words_port1;
wire [258:0]     bank0 = forced ? forced_bank0 : words_bank0;
wire [258:0]     bank1 = forced ? forced_bank1 : words_bank1;
wire [259*DEPTH-1:0] memory;

// The words of a cycle are registered and written to their entries one cycle
// later, so the sixteen entries load from flip-flops. The published pointer
// covers an entry no earlier than that write, because it moves one step a
// cycle behind the write pointer.
reg  [258:0]     write_bank0;
reg  [258:0]     write_bank1;
wire             bank_clk;

clk_gate u_bank_gate (
    .clk(clk),
    .enable(port0_valid | port1_valid),
    .test_enable(test_enable),
    .clk_out(bank_clk)
);

always @(posedge bank_clk) begin
    write_bank0 <= bank0;
    write_bank1 <= bank1;
end

genvar entry;

generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : entries
        localparam [ABITS-1:0] INDEX = entry;
        wire        write_here = (port0_valid & (slot0 == INDEX)) | (port1_valid & (slot1 == INDEX));
        reg         write_now;
        wire        entry_clk;
        reg [258:0] value;

        always @(posedge clk) begin
            if (logic_reset_q)
                write_now <= 1'b0;
            else
                write_now <= write_here;
        end

        clk_gate u_gate (
            .clk(clk),
            .enable(write_now),
            .test_enable(test_enable),
            .clk_out(entry_clk)
        );

        always @(posedge entry_clk) begin
            value <= INDEX[0] ? write_bank1 : write_bank0;
        end

        assign memory[259*entry +: 259] = value;
    end
endgenerate

// the published pointer moves one step a cycle, so its Gray code changes one bit at a time
wire [PBITS-1:0] visible_next = visible_pointer + {{(PBITS-1){1'b0}}, visible_pointer != write_pointer};

always @(posedge clk) begin
    if (logic_reset_q) begin
        write_pointer <= {PBITS{1'b0}};
        visible_pointer <= {PBITS{1'b0}};
        visible_gray <= {PBITS{1'b0}};
    end else begin
        write_pointer <= write_pointer + {{(PBITS-2){1'b0}}, writes};
        visible_pointer <= visible_next;
        visible_gray <= to_gray(visible_next);
    end
end

// hold back commands and timeouts while records have little room
reg hold;

always @(posedge clk) begin
    if (logic_reset_q) begin
        hold <= 1'b1;
    end else begin
        hold <= credits < 7'sd2;
    end
end

assign record_hold = hold;

// read side
wire [PBITS-1:0] write_gray_core;
reg  [PBITS-1:0] read_pointer;
reg              out_valid;
reg  [258:0]     out_word;

sync_gray #(
    .WIDTH(PBITS)
) u_write_sync (
    .clk(core_clk),
    .d(visible_gray),
    .q(write_gray_core)
);

wire empty = (from_gray(write_gray_core) == read_pointer);
wire load = ~core_hold & ~empty & (~out_valid | up_ready);
wire [PBITS-1:0] read_plus = read_pointer + {{(PBITS-1){1'b0}}, 1'b1};

// up_ready arrives late, so it only selects between precomputed pointers
always @(posedge core_clk) begin
    if (core_hold) begin
        read_pointer <= {PBITS{1'b0}};
        read_gray <= {PBITS{1'b0}};
    end else if (load) begin
        read_pointer <= read_plus;
        read_gray <= to_gray(read_plus);
    end
end

always @(posedge core_clk) begin
    if (core_hold) begin
        out_valid <= 1'b0;
    end else if (load) begin
        out_valid <= 1'b1;
    end else if (up_ready) begin
        out_valid <= 1'b0;
    end
end

reg  [258:0] read_word;
wire         out_clk;

always @(*) begin
    read_word = 259'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
        read_word = read_word | ({259{{{(32-ABITS){1'b0}}, read_pointer[ABITS-1:0]} == i}} & memory[259*i +: 259]);
    end
end

// kind and last are cleared in reset, so that no control output is unknown
clk_gate u_out_gate (
    .clk(core_clk),
    .enable(load | core_hold),
    .test_enable(test_enable),
    .clk_out(out_clk)
);

always @(posedge out_clk) begin
    out_word[258:256] <= core_hold ? 3'd0 : read_word[258:256];
    out_word[255:0] <= read_word[255:0];
end

assign up_valid = out_valid;
assign up_kind = out_word[258:257];
assign up_last = out_word[256];
assign up_data = out_word[255:0];

// microsecond tick: 1000 core cycles, carried across by a toggle
reg  [9:0] core_count;
reg        core_toggle;
wire       toggle_seen;
reg        toggle_last;

always @(posedge core_clk) begin
    if (core_reset) begin
        core_count <= 10'd0;
        core_toggle <= 1'b0;
    end else if (core_count == 10'd999) begin
        core_count <= 10'd0;
        core_toggle <= ~core_toggle;
    end else begin
        core_count <= core_count + 10'd1;
    end
end

sync_bit u_tick_sync (
    .clk(clk),
    .d(core_toggle),
    .q(toggle_seen)
);

always @(posedge clk) begin
    toggle_last <= toggle_seen;
end

// Ticks go to the timer as they come, also while records are held back. A tick
// delivered late would count for flows opened after it was due.
assign tick = toggle_seen != toggle_last;

endmodule
