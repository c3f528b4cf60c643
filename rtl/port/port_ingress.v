module port_ingress #(
    parameter BEATS = 4
) (
    input          clk,
    input          rst,
    input          test_enable,
    input          mac_tvalid,
    output         mac_tready,
    input  [127:0] mac_tdata,
    input  [15:0]  mac_tkeep,
    input          mac_tlast,
    input  [46:0]  mac_tuser,
    output         beat_valid,
    input          beat_take,
    output [127:0] beat_data,
    output [4:0]   beat_bytes,
    output         beat_first,
    output         beat_last,
    output [2:0]   beat_bad,
    output [46:0]  beat_user,
    output [4:0]   beat_lane,
    output [15:0]  beat_pay_bytes,
    output         beat_pay_complete,
    output         beat_pay_flush,
    output         beat_hdr_word,
    output         beat_hdr_end,
    output         beat_hdr_keep,
    output         beat_odd,
    output [12:0]  beat_offset
);

localparam ENTRY = 225;

reg          ready;
reg          in_valid;
reg  [127:0] in_data;
reg  [15:0]  in_keep;
reg          in_last;
reg  [46:0]  in_user;
reg          in_segment;
reg          discarding;
reg  [7:0]   beat_index;
reg  [4:0]   rotation;
reg  [12:0]  next_offset;
reg  [8:0]   next_left;
reg  [BEATS-1:0] write_slot;
reg  [BEATS-1:0] read_slot;
wire [ENTRY*BEATS-1:0] entries;
reg  [ENTRY-1:0] head;
reg  [3:0]   count;

reg  [4:0]   bytes;
integer      i;

// input register
always @(posedge clk) begin
    if (rst) begin
        in_valid <= 1'b0;
    end else begin
        in_valid <= mac_tvalid & ready;
    end
end

always @(posedge clk) begin
    in_data <= mac_tdata;
    in_keep <= mac_tkeep;
    in_last <= mac_tlast;
    in_user <= mac_tuser;
end

// byte count of the beat; tkeep is a run of ones from bit 0
always @(*) begin
    bytes[4] = in_keep[15];
    bytes[3] = in_keep[7] & ~in_keep[15];
    bytes[2] = (in_keep[3] & ~in_keep[7]) | (in_keep[11] & ~in_keep[15]);
    bytes[1] = 1'b0;
    bytes[0] = 1'b0;
    for (i = 0; i < 4; i = i + 1) begin
        bytes[1] = bytes[1] | (in_keep[4*i+1] & ~in_keep[4*i+3]);
    end
    for (i = 0; i < 8; i = i + 1) begin
        bytes[0] = bytes[0] | (in_keep[2*i] & ~in_keep[2*i+1]);
    end
end

// segment tracking, cut at 4,096 bytes
wire        first = ~in_segment;
wire [7:0]  index = first ? 8'd0 : beat_index;
wire        cut = (index == 8'd255) & ~in_last;
wire        last = in_last | cut;

// header bytes still to come at the start of the beat, negative once passed
wire [8:0]  header_left = first ? {1'b0, in_user[46:39]} : next_left;
wire        header_above = ~header_left[8] & (header_left != 9'd0);
wire        malformed = last & header_above & (header_left > {4'd0, bytes});
wire [2:0]  bad = cut ? 3'd2 : (malformed ? 3'd5 : 3'd0);
wire        push = in_valid & ~discarding;

// header bytes of the beat and the host lane of its byte 0
wire [4:0]  beat_rotation = first ? (in_user[11:7] - in_user[43:39]) : rotation;
wire        has_hdr = header_above & in_keep[0];
wire        header_ends = header_above & (header_left <= 9'd16);
wire        hdr_word = has_hdr & (index[0] | header_ends | last);
wire        hdr_end = has_hdr & (header_ends | last);
wire [4:0]  lane = {beat_rotation[4] ^ index[0], beat_rotation[3:0]};

// payload bytes of the beat; the beat completes a word when its byte for lane 31
// is payload, and the segment ends its last word when that byte is the last one
reg  [15:0] pay_bytes;

always @(*) begin
    for (i = 0; i < 16; i = i + 1) begin
        pay_bytes[i] = in_keep[i] & (~header_above | ({23'd0, header_left} <= i));
    end
end

wire [3:0]  lane31_byte = ~lane[3:0];
wire [16:0] keep_end = {1'b0, in_keep};
wire        pay_here = pay_bytes != 16'd0;
wire        pay_complete = lane[4] & pay_bytes[lane31_byte];
wire        ends_in_lane31 = lane[4] & keep_end[{1'b0, lane31_byte}] & ~keep_end[{1'b0, lane31_byte} + 5'd1];
wire        pay_flush = last & pay_here & ~ends_in_lane31;

// byte offset of the beat less hdr_len, for the payload length
wire [12:0] offset = first ? (13'd0 - {5'd0, in_user[46:39]}) : next_offset;

always @(posedge clk) begin
    if (rst) begin
        in_segment <= 1'b0;
    end else if (push) begin
        in_segment <= ~last;
    end
end

always @(posedge clk) begin
    if (rst) begin
        discarding <= 1'b0;
    end else if (push & cut) begin
        discarding <= 1'b1;
    end else if (in_valid & in_last) begin
        discarding <= 1'b0;
    end
end

always @(posedge clk) begin
    if (push) begin
        beat_index <= index + 8'd1;
        rotation <= beat_rotation;
        next_offset <= offset + 13'd16;
        next_left <= header_left[8] ? header_left : (header_left - 9'd16);
    end
end

// beat queue
wire pop = beat_take & (count != 4'd0);
wire [ENTRY-1:0] new_entry = {pay_flush, pay_complete, offset, index[0], has_hdr & ~index[0], hdr_end, hdr_word, pay_bytes, lane, in_user, bad, last, first, bytes, in_data};

genvar slot;

generate
    for (slot = 0; slot < BEATS; slot = slot + 1) begin : queue
        wire              slot_clk;
        reg  [ENTRY-1:0]  value;

        clk_gate u_gate (
            .clk(clk),
            .enable(push & write_slot[slot]),
            .test_enable(test_enable),
            .clk_out(slot_clk)
        );

        always @(posedge slot_clk) begin
            value <= new_entry;
        end

        assign entries[ENTRY*slot +: ENTRY] = value;
    end
endgenerate

// one-hot slot pointers, so the head is a plain AND-OR of the entries
always @(*) begin
    head = {ENTRY{1'b0}};
    for (i = 0; i < BEATS; i = i + 1) begin
        head = head | ({ENTRY{read_slot[i]}} & entries[ENTRY*i +: ENTRY]);
    end
end

always @(posedge clk) begin
    if (rst) begin
        write_slot <= {{(BEATS-1){1'b0}}, 1'b1};
        read_slot <= {{(BEATS-1){1'b0}}, 1'b1};
    end else begin
        if (push) begin
            write_slot <= {write_slot[BEATS-2:0], write_slot[BEATS-1]};
        end
        if (pop) begin
            read_slot <= {read_slot[BEATS-2:0], read_slot[BEATS-1]};
        end
    end
end

wire [3:0] count_next = count + {3'd0, push} - {3'd0, pop};

always @(posedge clk) begin
    if (rst) begin
        count <= 4'd0;
    end else begin
        count <= count_next;
    end
end

// ready leaves room for the beat in the input register and one more
always @(posedge clk) begin
    if (rst) begin
        ready <= 1'b0;
    end else begin
        ready <= ({28'd0, count_next} + {31'd0, ready}) < BEATS;
    end
end

assign mac_tready = ready;
assign beat_valid = (count != 4'd0);
assign beat_data = head[127:0];
assign beat_bytes = head[132:128];
assign beat_first = head[133];
assign beat_last = head[134];
assign beat_bad = head[137:135];
assign beat_user = head[184:138];
assign beat_lane = head[189:185];
assign beat_pay_bytes = head[205:190];
assign beat_hdr_word = head[206];
assign beat_hdr_end = head[207];
assign beat_hdr_keep = head[208];
assign beat_odd = head[209];
assign beat_offset = head[222:210];
assign beat_pay_complete = head[223];
assign beat_pay_flush = head[224];

endmodule
