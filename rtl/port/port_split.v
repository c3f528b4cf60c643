module port_split (
    input          clk,
    input          rst,
    input          test_enable,
    input          beat_valid,
    output         beat_take,
    input  [127:0] beat_data,
    input  [4:0]   beat_bytes,
    input          beat_first,
    input          beat_last,
    input  [2:0]   beat_bad,
    input  [46:0]  beat_user,
    input  [4:0]   beat_lane,
    input  [15:0]  beat_pay_bytes,
    input          beat_pay_complete,
    input          beat_pay_flush,
    input          beat_hdr_word,
    input          beat_hdr_end,
    input          beat_hdr_keep,
    input          beat_odd,
    input  [12:0]  beat_offset,
    output [1:0]   word_count,
    output [258:0] word0,
    output [258:0] word1,
    output         word_ends_segment,
    input          words_taken,
    output         ev_valid,
    output [6:0]   ev_flow,
    output [31:0]  ev_seq,
    output [12:0]  ev_pay_len,
    output [7:0]   ev_hdr_len,
    output [3:0]   ev_hdr_words,
    output [7:0]   ev_pay_words,
    output [2:0]   ev_bad
);

localparam KIND_HDR = 2'd0;
localparam KIND_PAY = 2'd1;

integer i;

// segment fields, taken from the first beat
reg  [6:0]  head_flow;
reg  [31:0] head_seq;
reg  [7:0]  head_hdr_len;

wire [6:0]  flow = beat_first ? beat_user[6:0] : head_flow;
wire [31:0] seq = beat_first ? beat_user[38:7] : head_seq;
wire [7:0]  hdr_len = beat_first ? beat_user[46:39] : head_hdr_len;

// payload lanes written by the beat; bytes past lane 31 start the next word
reg  [31:0] pay_lanes;
reg  [31:0] below_start;

always @(*) begin
    pay_lanes = {16'd0, beat_pay_bytes} << beat_lane;
    pay_lanes = pay_lanes | ({16'd0, beat_pay_bytes} >> (6'd32 - {1'b0, beat_lane}));
end

always @(*) begin
    for (i = 0; i < 32; i = i + 1) begin
        below_start[i] = ({27'd0, beat_lane} > i);
    end
end

wire [31:0] pay_current = beat_pay_complete ? (pay_lanes & ~below_start) : pay_lanes;

// words of the beat; a header word with two payload words takes a second cycle
wire        triple = beat_hdr_word & beat_pay_complete & beat_pay_flush;
wire [1:0]  count = triple ? 2'd2 : ({1'b0, beat_hdr_word} + {1'b0, beat_pay_complete} + {1'b0, beat_pay_flush});

// beat rotated to its lanes, the same in both halves of the word
reg  [127:0] rotated;

always @(*) begin
    rotated = beat_data;
    if (beat_lane[0]) begin
        rotated = {rotated[119:0], rotated[127:120]};
    end
    if (beat_lane[1]) begin
        rotated = {rotated[111:0], rotated[127:112]};
    end
    if (beat_lane[2]) begin
        rotated = {rotated[95:0], rotated[127:96]};
    end
    if (beat_lane[3]) begin
        rotated = {rotated[63:0], rotated[127:64]};
    end
end

// stage 1
reg          s1_valid;
reg  [127:0] s1_beat;
reg  [127:0] s1_rotated;
reg  [31:0]  s1_lanes;
reg  [31:0]  s1_current;
reg          s1_hdr;
reg          s1_hdr_last;
reg          s1_hdr_keep;
reg          s1_odd;
reg          s1_pc;
reg          s1_pf;
reg  [1:0]   s1_count;
reg          s1_triple;
reg          s1_first;
reg          s1_last;
reg  [6:0]   s1_flow;
reg  [31:0]  s1_seq;
reg  [7:0]   s1_hdr_len;
reg  [12:0]  s1_offset;
reg  [4:0]   s1_bytes;
reg  [2:0]   s1_bad;

// stage 2
reg          s2_valid;
reg          s2_second;
reg  [127:0] s2_beat;
reg  [127:0] s2_rotated;
reg  [31:0]  s2_lanes;
reg  [31:0]  s2_current;
reg          s2_hdr;
reg          s2_hdr_last;
reg          s2_hdr_keep;
reg          s2_odd;
reg          s2_pc;
reg          s2_pf;
reg          s2_triple;
reg          s2_first;
reg          s2_last;
reg  [6:0]   s2_flow;
reg  [31:0]  s2_seq;
reg  [7:0]   s2_hdr_len;
reg  [12:0]  s2_pay_len;
reg  [2:0]   s2_bad;
reg  [255:0] pay_word;
reg  [127:0] hdr_half;
reg  [3:0]   hdr_words;
reg  [7:0]   pay_words;

wire s2_done = ~s2_valid | (words_taken & (s2_second | ~s2_triple));
wire s1_load = s2_done | ~s1_valid;

assign beat_take = s1_load & beat_valid;

wire take_clk;

clk_gate u_take_gate (
    .clk(clk),
    .enable(beat_take),
    .test_enable(test_enable),
    .clk_out(take_clk)
);

always @(posedge take_clk) begin
    head_flow <= flow;
    head_seq <= seq;
    head_hdr_len <= hdr_len;
end

always @(posedge clk) begin
    if (rst) begin
        s1_valid <= 1'b0;
    end else if (s1_load) begin
        s1_valid <= beat_valid;
    end
end

always @(posedge take_clk) begin
    s1_beat <= beat_data;
    s1_rotated <= rotated;
    s1_lanes <= pay_lanes;
    s1_current <= pay_current;
    s1_hdr <= beat_hdr_word;
    s1_hdr_last <= beat_hdr_end;
    s1_hdr_keep <= beat_hdr_keep;
    s1_odd <= beat_odd;
    s1_pc <= beat_pay_complete;
    s1_pf <= beat_pay_flush;
    s1_count <= count;
    s1_triple <= triple;
    s1_first <= beat_first;
    s1_last <= beat_last;
    s1_flow <= flow;
    s1_seq <= seq;
    s1_hdr_len <= hdr_len;
    s1_offset <= beat_offset;
    s1_bytes <= beat_bytes;
    s1_bad <= beat_bad;
end

always @(posedge clk) begin
    if (rst) begin
        s2_valid <= 1'b0;
    end else if (s2_done) begin
        s2_valid <= s1_valid;
    end
end

always @(posedge clk) begin
    if (rst) begin
        s2_second <= 1'b0;
    end else if (s2_done) begin
        s2_second <= 1'b0;
    end else if (words_taken) begin
        s2_second <= 1'b1;
    end
end

// payload bytes of the segment up to the end of the beat
wire [12:0] s1_pay_len = (s1_bad == 3'd5) ? 13'd0 : (s1_offset + {8'd0, s1_bytes});

wire advance_clk;

clk_gate u_advance_gate (
    .clk(clk),
    .enable(s2_done & s1_valid),
    .test_enable(test_enable),
    .clk_out(advance_clk)
);

always @(posedge advance_clk) begin
    s2_beat <= s1_beat;
    s2_rotated <= s1_rotated;
    s2_lanes <= s1_lanes;
    s2_current <= s1_current;
    s2_hdr <= s1_hdr;
    s2_hdr_last <= s1_hdr_last;
    s2_hdr_keep <= s1_hdr_keep;
    s2_odd <= s1_odd;
    s2_pc <= s1_pc;
    s2_pf <= s1_pf;
    s2_triple <= s1_triple;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_flow <= s1_flow;
    s2_seq <= s1_seq;
    s2_hdr_len <= s1_hdr_len;
    s2_pay_len <= s1_pay_len;
    s2_bad <= s1_bad;
end

// words of the beat: header, completed payload, flushed payload
reg  [255:0] complete_word;
reg  [255:0] flush_word;
wire [255:0] lanes_data = {s2_rotated, s2_rotated};
wire [255:0] header_word = {s2_beat, s2_odd ? hdr_half : s2_beat};

always @(*) begin
    for (i = 0; i < 32; i = i + 1) begin
        complete_word[8*i +: 8] = s2_current[i] ? lanes_data[8*i +: 8] : pay_word[8*i +: 8];
        flush_word[8*i +: 8] = s2_lanes[i] ? lanes_data[8*i +: 8] : pay_word[8*i +: 8];
    end
end

wire [258:0] hdr_entry = {KIND_HDR, s2_hdr_last, header_word};
wire [258:0] complete_entry = {KIND_PAY, s2_last & ~s2_pf, complete_word};
wire [258:0] flush_entry = {KIND_PAY, 1'b1, flush_word};

// The offer to the FIFO is kept in its own registers, set as stage 2 loads or
// moves to its second cycle, so that the wide word selects start at a flip-flop.
reg       offer_header;
reg       offer_complete;
reg       offer_pair;
reg [1:0] offer_count;
reg       offer_ends;

always @(posedge clk) begin
    if (rst) begin
        offer_header <= 1'b0;
        offer_complete <= 1'b0;
        offer_pair <= 1'b0;
        offer_count <= 2'd0;
        offer_ends <= 1'b0;
    end else if (s2_done) begin
        offer_header <= s1_valid & s1_hdr;
        offer_complete <= s1_valid & ~s1_hdr & s1_pc;
        offer_pair <= s1_valid & s1_hdr & s1_pc;
        offer_count <= s1_valid ? s1_count : 2'd0;
        offer_ends <= s1_valid & s1_last & ~s1_triple;
    end else if (words_taken) begin
        offer_header <= 1'b0;
        offer_complete <= 1'b0;
        offer_pair <= 1'b0;
        offer_count <= 2'd1;
        offer_ends <= s2_last;
    end
end

assign word0 = offer_header ? hdr_entry : (offer_complete ? complete_entry : flush_entry);
assign word1 = offer_pair ? complete_entry : flush_entry;
assign word_count = offer_count;
assign word_ends_segment = offer_ends;

// beat retired
wire       retire = s2_valid & s2_done;
wire [3:0] hdr_words_next = (s2_first ? 4'd0 : hdr_words) + {3'd0, s2_hdr};
wire [7:0] pay_words_next = (s2_first ? 8'd0 : pay_words) + {7'd0, s2_pc} + {7'd0, s2_pf};

wire retire_clk;

clk_gate u_retire_gate (
    .clk(clk),
    .enable(retire),
    .test_enable(test_enable),
    .clk_out(retire_clk)
);

always @(posedge retire_clk) begin
    pay_word <= flush_word;
    hdr_words <= hdr_words_next;
    pay_words <= pay_words_next;
end

wire header_clk;

clk_gate u_header_gate (
    .clk(clk),
    .enable(retire & s2_hdr_keep),
    .test_enable(test_enable),
    .clk_out(header_clk)
);

always @(posedge header_clk) begin
    hdr_half <= s2_beat;
end

// segment end event
reg        event_valid;
reg [6:0]  event_flow;
reg [31:0] event_seq;
reg [12:0] event_pay_len;
reg [7:0]  event_hdr_len;
reg [3:0]  event_hdr_words;
reg [7:0]  event_pay_words;
reg [2:0]  event_bad;

always @(posedge clk) begin
    if (rst) begin
        event_valid <= 1'b0;
    end else begin
        event_valid <= retire & s2_last;
    end
end

wire event_clk;

clk_gate u_event_gate (
    .clk(clk),
    .enable(retire & s2_last),
    .test_enable(test_enable),
    .clk_out(event_clk)
);

always @(posedge event_clk) begin
    event_flow <= s2_flow;
    event_seq <= s2_seq;
    event_pay_len <= s2_pay_len;
    event_hdr_len <= s2_hdr_len;
    event_hdr_words <= hdr_words_next;
    event_pay_words <= pay_words_next;
    event_bad <= s2_bad;
end

assign ev_valid = event_valid;
assign ev_flow = event_flow;
assign ev_seq = event_seq;
assign ev_pay_len = event_pay_len;
assign ev_hdr_len = event_hdr_len;
assign ev_hdr_words = event_hdr_words;
assign ev_pay_words = event_pay_words;
assign ev_bad = event_bad;

endmodule
