module ctx_pipe #(
    parameter FLOWS = 64
) (
    input          clk,
    input          rst,

    input          ev_valid,
    input  [6:0]   ev_flow,
    input  [31:0]  ev_seq,
    input  [12:0]  ev_pay_len,
    input  [7:0]   ev_hdr_len,
    input  [3:0]   ev_hdr_words,
    input  [7:0]   ev_pay_words,
    input  [2:0]   ev_bad,

    input          cmd_valid,
    output         cmd_ready,
    input  [1:0]   cmd_op,
    input  [6:0]   cmd_flow,
    input          cmd_half,
    input  [1:0]   cmd_own,
    input  [31:0]  cmd_seq,

    input          tick,
    input  [7:0]   timeout_us,
    input          hold,

    output         seg_valid,
    output [255:0] seg_data,
    output         rel_valid,
    output [255:0] rel_data,
    output         record_valid,

    output         st_segment,
    output         st_drop,
    output [12:0]  st_bytes,
    output [12:0]  st_trimmed,
    output [12:0]  st_duplicate,
    output         st_late,
    output         st_release,
    output         st_timeout
);

    localparam KIND_SEG = 2'd0;
    localparam KIND_CMD = 2'd1;
    localparam KIND_TIMEOUT = 2'd2;
    localparam KIND_OWED = 2'd3;

    localparam OP_RETURN = 2'd0;
    localparam OP_OPEN = 2'd1;
    localparam OP_CLOSE = 2'd2;
    localparam OP_FLUSH = 2'd3;

    // event fields
    localparam EK = 0;
    localparam EF = 2;
    localparam ES = 9;
    localparam EL = 41;
    localparam EHL = 54;
    localparam EHW = 62;
    localparam EPW = 66;
    localparam EB = 74;
    localparam EO = 77;
    localparam EH = 79;
    localparam EC = 80;
    localparam ER = 82;
    localparam EW = 83;

    // context fields; the high water and the holes are positions within the base's 32 KB block
    localparam CB = 0;
    localparam CHW = 32;
    localparam CV = 48;
    localparam CH = 52;
    localparam CO = 180;
    localparam CN = 181;
    localparam CZ = 183;
    localparam CK = 184;
    localparam CF = 185;
    localparam CW = 186;

    // merged part of a segment against one candidate base
    localparam PNE = 0;
    localparam PCR = 1;
    localparam PMR = 2;
    localparam PML = 3;
    localparam PMH = 19;
    localparam PW = 35;

    // hole comparisons against the merged part: start below its start, end at or below its start,
    // end above its end, start at or above its end, then new hole and growth of the high water
    localparam FLT = 0;
    localparam FLE = 4;
    localparam FGT = 8;
    localparam FGE = 12;
    localparam FNH = 16;
    localparam FGR = 17;
    localparam FW = 18;

    // how a segment is cut against one candidate base, for the record lengths
    localparam LDP = 0;
    localparam LDL = 1;
    localparam LLP = 2;
    localparam LLX = 3;
    localparam LSL = 4;
    localparam LWP = 5;
    localparam LWH = 6;
    localparam LTP = 7;
    localparam LSH = 8;
    localparam LHX = 9;
    localparam LW = 10;

    // a block distance as its sign and equality with -2 to 2, and its comparison with a small number
    function dist_below;
        input [5:0]   distance;
        input integer bound;
        begin
            case (bound)
                -2: dist_below = distance[5] & ~distance[0] & ~distance[1];
                -1: dist_below = distance[5] & ~distance[1];
                0: dist_below = distance[5];
                1: dist_below = distance[5] | distance[2];
                2: dist_below = distance[5] | distance[2] | distance[3];
                default: dist_below = distance[5] | distance[2] | distance[3] | distance[4];
            endcase
        end
    endfunction

    function dist_equal;
        input [5:0]   distance;
        input integer bound;
        begin
            case (bound)
                -2: dist_equal = distance[0];
                -1: dist_equal = distance[1];
                0: dist_equal = distance[2];
                1: dist_equal = distance[3];
                default: dist_equal = distance[4];
            endcase
        end
    endfunction

    // block distances are counted from the candidate's block, which is the base's or, with shift, the next one;
    // bounds below the base and above it are whole blocks unless the engine does not own the base's half,
    // when the upper bound is the base itself
    function [LW-1:0] cut;
        input [5:0]    start_dist;
        input [5:0]    end_dist;
        input integer  shift;
        input          end_whole;
        input          start_at_base;
        input          end_under_base;
        input          end_over_base;
        input          base_zero;
        input          own_here;
        input          own_next;
        integer    low;
        integer    high;
        reg        end_over_low;
        reg        start_under_high;
        begin
            low = own_next ? shift : (own_here ? shift - 1 : shift - 2);
            high = own_next ? shift + 2 : shift + 1;
            end_over_low = ~dist_below(end_dist, low) & ~(dist_equal(end_dist, low) & end_whole);
            start_under_high = own_here ? dist_below(start_dist, high) : ~start_at_base;
            cut[LDP] = dist_below(start_dist, low);
            cut[LDL] = dist_below(end_dist, low);
            cut[LLP] = ~start_at_base & end_over_low & (~own_next | ~base_zero);
            cut[LLX] = end_under_base;
            cut[LSL] = ~dist_below(start_dist, low);
            cut[LWP] = start_under_high & end_over_low & (own_here | ~own_next | ~base_zero);
            cut[LWH] = own_here ? dist_below(end_dist, high) : end_under_base;
            cut[LTP] = own_here ? (~dist_below(end_dist, high) & ~(dist_equal(end_dist, high) & end_whole)) : end_over_base;
            cut[LSH] = own_here ? ~dist_below(start_dist, high) : start_at_base;
            cut[LHX] = ~own_here;
        end
    endfunction

    // a block position against a segment bound clamped to the block: below it, or at or below it
    function precedes;
        input [15:0] value;
        input [15:0] bound;
        input        under;
        input        in_block;
        begin
            precedes = ~under & (in_block ? (value < bound) : ~value[15]);
        end
    endfunction

    function reaches;
        input [15:0] value;
        input [15:0] bound;
        input        under;
        input        in_block;
        begin
            reaches = under ? (value == 16'd0) : (~in_block | (value <= bound));
        end
    endfunction

    // E0: event select, context read, flow matches

    wire         timer_req;
    wire [5:0]   timer_flow;
    reg  [FLOWS-1:0] owed;
    reg          owed_any;
    reg  [5:0]   owed_flow;

    // a timeout, a flush or an owed release is taken only with room and while no other one
    // is in E0 to E4 or not yet counted in hold, so its record finds the entry kept for it
    // and credits never fall below -1; a command is taken whatever the room, and a flush
    // that finds none is owed by its flow
    reg  [4:0]   release_age;
    reg          release_busy;
    wire         release_room = ~hold & ~release_busy;
    wire         take_cmd = cmd_valid & ~ev_valid;
    wire         take_timeout = timer_req & ~ev_valid & ~cmd_valid & release_room;
    wire         take_owed = owed_any & ~ev_valid & ~cmd_valid & ~timer_req & release_room;
    wire         take_release = take_timeout | take_owed | (take_cmd & (cmd_op == OP_FLUSH) & release_room);

    assign cmd_ready = take_cmd;

    always @(posedge clk) begin
        if (rst) begin
            release_age <= 5'd0;
            release_busy <= 1'b0;
        end else begin
            release_age <= {release_age[3:0], take_release};
            release_busy <= take_release | (|release_age);
        end
    end

    wire [1:0]   next_kind = ev_valid ? KIND_SEG : (cmd_valid ? KIND_CMD : (timer_req ? KIND_TIMEOUT : KIND_OWED));
    wire [6:0]   next_flow = ev_valid ? ev_flow : (cmd_valid ? cmd_flow : {1'b0, timer_req ? timer_flow : owed_flow});
    wire [31:0]  next_seq = ev_valid ? ev_seq : cmd_seq;

    reg          e0_valid;
    reg [EW-1:0] e0_ev;
    reg [31:0]   e0_end;

    always @(posedge clk) begin
        if (rst)
            e0_valid <= 1'b0;
        else
            e0_valid <= ev_valid | take_cmd | take_timeout | take_owed;
    end

    always @(posedge clk) begin
        e0_ev <= {release_room, cmd_own, cmd_half, cmd_op, ev_bad, ev_pay_words, ev_hdr_words, ev_hdr_len, ev_pay_len, next_seq, next_flow, next_kind};
        e0_end <= ev_seq + {19'd0, ev_pay_len};
    end

    reg          e1_valid;
    reg          e1_live;
    reg [EW-1:0] e1_ev;
    reg          e2_valid;
    reg          e2_live;
    reg [EW-1:0] e2_ev;
    reg          e3_valid;
    reg          e3_live;
    reg [EW-1:0] e3_ev;
    reg          e4_live;
    reg [EW-1:0] e4_ev;

    wire [6:0]   e0_flow = e0_ev[EF +: 7];
    wire         e0_live = e0_valid & (e0_flow < FLOWS);

    wire [191:0] rd_word;
    wire         rd_open;
    wire [1:0]   rd_own;
    wire [7:0]   rd_age;

    // what the event in E3 leaves behind, for the two events behind it
    wire [CW-1:0] post_now;
    wire          moved_next;
    wire          moved_after;
    wire          merged_only;
    wire          crossing;
    wire [23:0]   select_start;
    wire [19:0]   select_end;

    reg [CW-1:0] e3_ctx;
    reg          e3_aged;
    reg [PW-1:0] e3_place;
    reg [FW-1:0] e3_flags;
    reg [LW-1:0] e3_cut;
    reg [12:0]   e3_end_low;
    reg          e3_merge;
    reg [15:0]   e3_up_high;
    reg [15:0]   e3_up_hole;

    // earlier events of the same flow, by distance
    wire [4:1]   e0_match;

    assign e0_match[1] = e0_live & e1_live & (e0_flow == e1_ev[EF +: 7]);
    assign e0_match[2] = e0_live & e2_live & (e0_flow == e2_ev[EF +: 7]);
    assign e0_match[3] = e0_live & e3_live & (e0_flow == e3_ev[EF +: 7]);
    assign e0_match[4] = e0_live & e4_live & (e0_flow == e4_ev[EF +: 7]);

    // E1: register-file read in flight; bypass from distances 2, 3 and 4

    reg [31:0]   e1_end;
    reg [4:1]    e1_match;
    reg          e1_open;
    reg [1:0]    e1_own;
    reg [7:0]    e1_age;
    reg          e1_owed;

    always @(posedge clk) begin
        if (rst) begin
            e1_valid <= 1'b0;
            e1_live <= 1'b0;
        end else begin
            e1_valid <= e0_valid;
            e1_live <= e0_live;
        end
    end

    always @(posedge clk) begin
        e1_ev <= e0_ev;
        e1_end <= e0_end;
        e1_match <= e0_match;
        e1_open <= rd_open;
        e1_own <= rd_own;
        e1_age <= rd_age;
        e1_owed <= owed[e0_flow[5:0]];
    end

    wire [CW-1:0] e4_post;
    reg  [CW-1:0] e5_post;

    wire [2:0]    rf_count = rd_word[50:48];
    wire [CW-1:0] rf_ctx;

    assign rf_ctx[CB +: 32] = rd_word[31:0];
    assign rf_ctx[CHW +: 16] = rd_word[47:32];
    assign rf_ctx[CV +: 4] = {rf_count > 3'd3, rf_count > 3'd2, rf_count > 3'd1, rf_count > 3'd0};
    assign rf_ctx[CH +: 128] = rd_word[191:64];
    assign rf_ctx[CO] = e1_open;
    assign rf_ctx[CN +: 2] = e1_own;
    assign rf_ctx[CZ] = rd_word[51];
    assign rf_ctx[CK] = 1'b0;
    assign rf_ctx[CF] = e1_owed;

    // the event at distance 2 is in E3 now, so its context is taken as it is registered
    wire [CW-1:0] near_ctx = e1_match[2] ? post_now : (e1_match[3] ? e4_post : (e1_match[4] ? e5_post : rf_ctx));
    wire          e1_aged = (timeout_us != 8'd0) & (e1_age >= timeout_us);
    wire          e1_aged_now = e1_aged & ~(e1_match[2] & post_now[CK]) & ~(e1_match[3] & e4_post[CK]) & ~(e1_match[4] & e5_post[CK]);

    // a command one ahead on this flow changes the context for certain; an open one is empty at its base
    wire          ahead_cmd = e1_match[1] & (e2_ev[EK +: 2] == KIND_CMD);
    wire          ahead_open = ahead_cmd & (e2_ev[EO +: 2] == OP_OPEN);
    wire          ahead_return = ahead_cmd & (e2_ev[EO +: 2] == OP_RETURN);
    wire [1:0]    near_own = near_ctx[CN +: 2];
    wire [1:0]    own_returned = near_own | (e2_ev[EH] ? 2'b10 : 2'b01);
    wire [CW-1:0] e1_ctx;

    assign e1_ctx[CB +: 32] = ahead_open ? e2_ev[ES +: 32] : near_ctx[CB +: 32];
    assign e1_ctx[CHW +: 16] = ahead_open ? {1'b0, e2_ev[ES +: 15]} : near_ctx[CHW +: 16];
    assign e1_ctx[CV +: 4] = ahead_open ? 4'd0 : near_ctx[CV +: 4];
    assign e1_ctx[CH +: 129] = near_ctx[CH +: 129];
    assign e1_ctx[CN +: 2] = ahead_open ? e2_ev[EC +: 2] : (ahead_return ? own_returned : near_own);
    assign e1_ctx[CZ] = ~ahead_open & near_ctx[CZ];
    assign e1_ctx[CK] = near_ctx[CK];
    assign e1_ctx[CF] = ~ahead_open & near_ctx[CF];

    // E2: segment against three candidate bases, hole comparisons

    reg [31:0]   e2_end;
    reg          e2_match;
    reg [CW-1:0] e2_ctx;
    reg          e2_aged;
    reg [16:0]   e2_start_prev2;
    reg [16:0]   e2_start_prev;
    reg [16:0]   e2_start_next;
    reg [16:0]   e2_start_next2;
    reg [16:0]   e2_end_prev2;
    reg [16:0]   e2_end_prev;
    reg [16:0]   e2_end_next;
    reg [16:0]   e2_end_next2;

    always @(posedge clk) begin
        if (rst) begin
            e2_valid <= 1'b0;
            e2_live <= 1'b0;
        end else begin
            e2_valid <= e1_valid;
            e2_live <= e1_live;
        end
    end

    always @(posedge clk) begin
        e2_ev <= e1_ev;
        e2_end <= e1_end;
        e2_match <= e1_match[1];
        e2_ctx <= e1_ctx;
        e2_aged <= e1_aged_now;
        e2_start_prev2 <= e1_ev[ES + 15 +: 17] + 17'd2;
        e2_start_prev <= e1_ev[ES + 15 +: 17] + 17'd1;
        e2_start_next <= e1_ev[ES + 15 +: 17] - 17'd1;
        e2_start_next2 <= e1_ev[ES + 15 +: 17] - 17'd2;
        e2_end_prev2 <= e1_end[31:15] + 17'd2;
        e2_end_prev <= e1_end[31:15] + 17'd1;
        e2_end_next <= e1_end[31:15] - 17'd1;
        e2_end_next2 <= e1_end[31:15] - 17'd2;
    end

    wire [31:0]   base = e2_ctx[CB +: 32];
    wire [1:0]    own = e2_ctx[CN +: 2];
    wire [15:0]   high = e2_ctx[CHW +: 16];
    wire          own_here = base[15] ? own[1] : own[0];
    wire          own_next = base[15] ? own[0] : own[1];
    wire [15:0]   offset = {1'b0, base[14:0]};

    wire [31:0]   seg_start = e2_ev[ES +: 32];
    wire [31:0]   seg_end = e2_end;
    wire [15:0]   start_low = {1'b0, seg_start[14:0]};
    wire [15:0]   end_low = {1'b0, seg_end[14:0]};
    wire          has_length = e2_ev[EL +: 13] != 13'd0;
    wire          end_tail = seg_end[14:0] != 15'd0;

    // the merge needs the block of the segment's start and end only near the base's block, found by equality
    wire          start_prev = e2_start_prev == base[31:15];
    wire          start_in = seg_start[31:15] == base[31:15];
    wire          start_next = e2_start_next == base[31:15];
    wire          end_in = seg_end[31:15] == base[31:15];
    wire          end_next = e2_end_next == base[31:15];
    wire          end_next2 = e2_end_next2 == base[31:15];
    wire          start_under = ~start_in & ~start_next;
    wire          end_under = ~end_in & ~end_next & ~end_next2;
    wire          end_past = end_next | end_next2;

    // segment start and end against a position in the base's block
    wire          start_at_base = start_next | (start_in & (start_low >= offset));
    wire          end_over_base = end_past | (end_in & (end_low > offset));
    wire          start_at_high = start_next | (start_in & (start_low >= high));
    wire          end_over_high = end_past | (end_in & (end_low > high));

    // segment start and end clamped to the block, and to the next block
    wire [15:0]   start_pos = start_in ? start_low : (start_next ? 16'h8000 : 16'd0);
    wire [15:0]   end_pos = end_in ? end_low : (end_past ? 16'h8000 : 16'd0);
    wire [15:0]   start_pos_next = start_next ? start_low : 16'd0;
    wire [15:0]   end_pos_next = end_next ? end_low : (end_next2 ? 16'h8000 : 16'd0);

    // merged part against the unchanged base
    wire          start_near = start_prev | start_in;
    wire          start_inside = start_near | (own_next & start_next);
    wire          same_nonempty = has_length & own_here & end_over_base & start_inside;
    wire          crossing_beyond = end_next2 | (end_next & end_tail);
    wire          same_crossing = same_nonempty & own_next & crossing_beyond;
    wire [15:0]   same_low = start_at_base ? start_pos : offset;
    wire [PW-1:0] place_same = {end_pos, same_low, end_past, same_crossing, same_nonempty};

    // against the base moved up to its high water by a timeout or flush one ahead
    wire          after_nonempty = has_length & own_here & end_over_high & start_inside;
    wire          after_crossing = after_nonempty & own_next & crossing_beyond;
    wire [15:0]   after_low = start_at_high ? start_pos : high;
    wire [PW-1:0] place_after = {end_pos, after_low, end_past, after_crossing, after_nonempty};

    // against the end of the block, where a release one ahead moved the base
    wire          next_nonempty = has_length & own_next & crossing_beyond & (start_near | start_next);
    wire [PW-1:0] place_next = {end_pos_next, start_pos_next, end_next2, 1'b0, next_nonempty};

    // the part past the block end, which opens the next aggregate
    wire [15:0]   up_high = end_next2 ? 16'h8000 : end_low;
    wire [15:0]   up_hole = start_next ? start_low : 16'd0;

    // the record lengths also need the sign of the block distance far from the base
    wire [16:0]   start_blocks = seg_start[31:15] - base[31:15];
    wire [16:0]   end_blocks = seg_end[31:15] - base[31:15];
    wire [5:0]    start_dist = {start_blocks[16], e2_start_next2 == base[31:15], start_next, start_in, start_prev, e2_start_prev2 == base[31:15]};
    wire [5:0]    end_dist = {end_blocks[16], end_next2, end_next, end_in, e2_end_prev == base[31:15], e2_end_prev2 == base[31:15]};
    wire          cut_start_past = ~start_blocks[16] & ~start_in;
    wire          cut_end_under = end_blocks[16];
    wire          cut_end_past = ~end_blocks[16] & ~end_in;
    wire          cut_crossing = (cut_end_past & ~end_next) | (end_next & end_tail);
    wire          cut_start_at_base = cut_start_past | (start_in & (start_low >= offset));
    wire          cut_end_over_base = cut_end_past | (end_in & (end_low > offset));
    wire          cut_end_under_base = cut_end_under | (end_in & (end_low < offset));
    wire          cut_start_at_high = cut_start_past | (start_in & (start_low >= high));
    wire          cut_end_over_high = cut_end_past | (end_in & (end_low > high));
    wire          cut_end_under_high = cut_end_under | (end_in & (end_low < high));

    // record lengths by candidate
    wire [LW-1:0] cut_same = cut(start_dist, end_dist, 0, ~end_tail, cut_start_at_base, cut_end_under_base, cut_end_over_base, base[14:0] == 15'd0, own_here, own_next);
    wire [LW-1:0] cut_after = cut(start_dist, end_dist, 0, ~end_tail, cut_start_at_high, cut_end_under_high, cut_end_over_high, 1'b0, own_here, own_next);
    wire [LW-1:0] cut_next = cut(start_dist, end_dist, 1, ~end_tail, cut_start_past, ~cut_end_past, cut_crossing, 1'b1, own_next, 1'b0);

    // hole comparisons against the context as it is now
    wire [FW-1:0] flags_same;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : compare
            wire [15:0] first = e2_ctx[CH + 32*k +: 16];
            wire [15:0] last = e2_ctx[CH + 32*k + 16 +: 16];
            assign flags_same[FLT + k] = precedes(first, start_low, start_under, start_in);
            assign flags_same[FLE + k] = reaches(last, start_low, start_under, start_in);
            assign flags_same[FGT + k] = ~reaches(last, end_low, end_under, end_in);
            assign flags_same[FGE + k] = ~precedes(first, end_low, end_under, end_in);
        end
    endgenerate

    assign flags_same[FNH] = precedes(high, start_low, start_under, start_in);
    assign flags_same[FGR] = precedes(high, end_low, end_under, end_in);

    // the event one ahead merged without release: its holes are picked from its own, its merged part and its high water
    wire [15:0]   ahead_low = e3_place[PML +: 16];
    wire [15:0]   ahead_high = e3_place[PMH +: 16];
    wire          ahead_grows = e3_flags[FGR];
    wire          ahead_high_under = precedes(ahead_high, start_low, start_under, start_in);
    wire          ahead_high_over = ~precedes(ahead_high, end_low, end_under, end_in);
    wire          ahead_low_under = reaches(ahead_low, start_low, start_under, start_in);
    wire          ahead_low_over = ~reaches(ahead_low, end_low, end_under, end_in);
    wire [FW-1:0] flags_ahead;

    generate
        for (k = 0; k < 4; k = k + 1) begin : pick
            wire [5:0] starts = select_start[6*k +: 6];
            wire [4:0] ends = select_end[5*k +: 5];
            assign flags_ahead[FLT + k] = |(starts & {flags_same[FNH], ahead_high_under, flags_same[FLT +: 4]});
            assign flags_ahead[FGE + k] = |(starts & {~flags_same[FGR], ahead_high_over, flags_same[FGE +: 4]});
            assign flags_ahead[FLE + k] = |(ends & {ahead_low_under, flags_same[FLE +: 4]});
            assign flags_ahead[FGT + k] = |(ends & {ahead_low_over, flags_same[FGT +: 4]});
        end
    endgenerate

    assign flags_ahead[FNH] = ahead_grows ? ahead_high_under : flags_same[FNH];
    assign flags_ahead[FGR] = ahead_grows ? ~ahead_high_over : flags_same[FGR];

    // the event one ahead released to the block end: at most one hole, from the next block's start
    wire [15:0]   ahead_up_hole = e3_up_hole;
    wire [15:0]   ahead_up_high = crossing ? e3_up_high : 16'd0;
    wire          next_under = ~start_next;
    wire          next_end_under = ~end_next & ~end_next2;
    wire [FW-1:0] flags_next;

    assign flags_next[FLT +: 4] = {3'd0, precedes(16'd0, start_low, next_under, start_next)};
    assign flags_next[FLE +: 4] = {3'd0, reaches(ahead_up_hole, start_low, next_under, start_next)};
    assign flags_next[FGT +: 4] = {3'd0, ~reaches(ahead_up_hole, end_low, next_end_under, end_next)};
    assign flags_next[FGE +: 4] = {3'd0, ~precedes(16'd0, end_low, next_end_under, end_next)};
    assign flags_next[FNH] = precedes(ahead_up_high, start_low, next_under, start_next);
    assign flags_next[FGR] = precedes(ahead_up_high, end_low, next_end_under, end_next);

    // E3: hole merge, release

    always @(posedge clk) begin
        if (rst) begin
            e3_valid <= 1'b0;
            e3_live <= 1'b0;
        end else begin
            e3_valid <= e2_valid;
            e3_live <= e2_live;
        end
    end

    // the event at distance 1 is in E3 now: its context, and what its merge did, are taken as they are registered
    wire          take_next = e2_match & moved_next;
    wire          take_after = e2_match & moved_after;
    wire          take_merge = e2_match & merged_only;
    wire          seg_ok = e2_live & (e2_ev[EK +: 2] == KIND_SEG) & (e2_ev[EB +: 3] == 3'd0);

    always @(posedge clk) begin
        e3_ev <= e2_ev;
        e3_ctx <= e2_match ? post_now : e2_ctx;
        e3_aged <= e2_aged & ~(e2_match & post_now[CK]);
        e3_place <= take_next ? place_next : (take_after ? place_after : place_same);
        e3_flags <= take_next ? flags_next : (take_merge ? flags_ahead : flags_same);
        e3_cut <= take_next ? cut_next : (take_after ? cut_after : cut_same);
        e3_end_low <= seg_end[12:0];
        e3_merge <= seg_ok & (e2_match ? post_now[CO] : e2_ctx[CO]) & (take_next ? place_next[PNE] : (take_after ? place_after[PNE] : place_same[PNE]));
        e3_up_high <= up_high;
        e3_up_hole <= up_hole;
    end

    wire [15:0]   merge_low = e3_place[PML +: 16];
    wire [15:0]   merge_high = e3_place[PMH +: 16];
    wire [15:0]   high_now = e3_ctx[CHW +: 16];
    wire [3:0]    hole_valid = e3_ctx[CV +: 4];
    wire [31:0]   base_now = e3_ctx[CB +: 32];
    wire [1:0]    own_now = e3_ctx[CN +: 2];
    wire          at_end = high_now[15];

    wire [63:0]   hole_start;
    wire [63:0]   hole_end;

    generate
        for (k = 0; k < 4; k = k + 1) begin : hole
            assign hole_start[16*k +: 16] = e3_ctx[CH + 32*k +: 16];
            assign hole_end[16*k +: 16] = e3_ctx[CH + 32*k + 16 +: 16];
        end
    endgenerate

    // per hole: part kept below the segment, part kept above it
    wire [3:0]    keep_low = hole_valid & e3_flags[FLT +: 4];
    wire [3:0]    keep_high = hole_valid & e3_flags[FGT +: 4];
    wire [3:0]    end_below = e3_flags[FLE +: 4];
    wire [3:0]    start_above = e3_flags[FGE +: 4];
    wire          new_hole = e3_flags[FNH];
    wire          grow = e3_flags[FGR];

    // kept-below holes stay in place; kept-above holes move to follow them
    wire [4:0]    low_count_is = {keep_low[3], keep_low[2] & ~keep_low[3], keep_low[1] & ~keep_low[2], keep_low[0] & ~keep_low[1], ~keep_low[0]};
    wire [3:0]    high_first_is = {keep_high[3] & ~keep_high[2], keep_high[2] & ~keep_high[1], keep_high[1] & ~keep_high[0], keep_high[0]};

    // sources of each output hole: start from a hole, the merged end or the high water; end from a hole or the merged start
    reg [29:0]    from_start;
    reg [24:0]    from_end;
    reg [4:0]     out_valid;
    reg [79:0]    out_start;
    reg [79:0]    out_end;
    reg           take;
    integer       s;
    integer       j;
    integer       n;

    always @* begin
        from_start = 30'd0;
        from_end = 25'd0;
        for (s = 0; s < 5; s = s + 1) begin
            if (s < 4) begin
                from_start[6*s + s] = keep_low[s];
                from_end[5*s + s] = keep_low[s] & end_below[s];
                from_end[5*s + 4] = keep_low[s] & ~end_below[s];
            end
            for (j = 0; j < 4; j = j + 1) begin
                take = 1'b0;
                for (n = 0; n < 5; n = n + 1) begin
                    if (j - s + n >= 0 && j - s + n < 4)
                        take = take | (low_count_is[n] & high_first_is[j - s + n]);
                end
                take = take & keep_high[j];
                from_start[6*s + j] = from_start[6*s + j] | (take & start_above[j]);
                from_start[6*s + 4] = from_start[6*s + 4] | (take & ~start_above[j]);
                from_end[5*s + j] = from_end[5*s + j] | take;
            end
            from_start[6*s + 5] = new_hole & low_count_is[s];
            from_end[5*s + 4] = from_end[5*s + 4] | (new_hole & low_count_is[s]);
        end
    end

    always @* begin
        out_start = 80'd0;
        out_end = 80'd0;
        for (s = 0; s < 5; s = s + 1) begin
            out_valid[s] = |from_start[6*s +: 6];
            for (j = 0; j < 4; j = j + 1) begin
                out_start[16*s +: 16] = out_start[16*s +: 16] | ({16{from_start[6*s + j]}} & hole_start[16*j +: 16]);
                out_end[16*s +: 16] = out_end[16*s +: 16] | ({16{from_end[5*s + j]}} & hole_end[16*j +: 16]);
            end
            out_start[16*s +: 16] = out_start[16*s +: 16] | ({16{from_start[6*s + 4]}} & merge_high) | ({16{from_start[6*s + 5]}} & high_now);
            out_end[16*s +: 16] = out_end[16*s +: 16] | ({16{from_end[5*s + 4]}} & merge_low);
        end
    end

    // outcome
    wire [1:0]    kind3 = e3_ev[EK +: 2];
    wire [1:0]    op3 = e3_ev[EO +: 2];
    wire [2:0]    bad3 = e3_ev[EB +: 3];
    wire [31:0]   seq3 = e3_ev[ES +: 32];
    wire          seg3 = e3_valid & (kind3 == KIND_SEG);
    wire          cmd3 = e3_live & (kind3 == KIND_CMD);
    wire          timeout3 = e3_live & (kind3 == KIND_TIMEOUT);
    wire          owed3 = e3_live & (kind3 == KIND_OWED);
    wire          ctx_open = e3_ctx[CO];
    wire          ctx_busy = e3_ctx[CZ];
    wire          ctx_owed = e3_ctx[CF];

    wire          seg_in = seg3 & e3_live & (bad3 == 3'd0) & ctx_open;
    wire          merge = e3_merge;
    wire          split = |(keep_low & keep_high);
    wire          overflow = merge & ~e3_place[PCR] & hole_valid[3] & (split | new_hole);
    wire          do_merge = merge & ~overflow;
    wire          empty_after = ~keep_low[0] & ~(|keep_high) & ~new_hole;
    wire          complete = do_merge & ~e3_place[PCR] & (e3_place[PMR] | at_end) & empty_after;
    wire          rel_seg = do_merge & (e3_place[PCR] | complete);
    wire          kept = seg_in & ~overflow;

    assign crossing = merge & e3_place[PCR];

    wire          do_open = cmd3 & (op3 == OP_OPEN);
    wire          do_close = cmd3 & (op3 == OP_CLOSE);
    wire          do_return = cmd3 & (op3 == OP_RETURN);
    wire          do_flush = cmd3 & (op3 == OP_FLUSH);
    wire          flush_room = do_flush & e3_ev[ER];

    // an owed flush is released by the first event with room, also after CLOSE
    wire          rel_owed = ctx_owed & (timeout3 | owed3 | flush_room);
    wire          rel_high = ctx_busy & ((ctx_open & ((timeout3 & e3_aged) | flush_room)) | rel_owed);
    wire          rel = rel_seg | rel_high;
    wire          half_end = rel_seg | (rel_high & at_end);

    wire [2:0]    reason = ~e3_live ? 3'd1 : ((bad3 != 3'd0) ? bad3 : (~ctx_open ? 3'd3 : (overflow ? 3'd4 : 3'd0)));
    wire [1:0]    rel_reason = rel_seg ? {1'b0, ~complete} : ((timeout3 & ~ctx_owed) ? 2'd2 : 2'd3);

    // context after the event
    wire [15:0]   high_new = grow ? merge_high : high_now;
    wire [16:0]   block_up = base_now[31:15] + 17'd1;
    wire          emptied = rel | do_open;
    wire [1:0]    own_bit = base_now[15] ? 2'b10 : 2'b01;
    wire [1:0]    half_bit = e3_ev[EH] ? 2'b10 : 2'b01;

    reg  [31:0]   base_early;
    reg  [15:0]   high_early;
    reg  [1:0]    own_post;

    // a release by the segment is decided last, so it selects last
    always @* begin
        if (do_open)
            base_early = seq3;
        else if (rel_high & at_end)
            base_early = {block_up, 15'd0};
        else if (rel_high)
            base_early = {base_now[31:15], high_now[14:0]};
        else
            base_early = base_now;
    end

    always @* begin
        if (do_open)
            high_early = {1'b0, seq3[14:0]};
        else if (rel_high & at_end)
            high_early = 16'd0;
        else
            high_early = high_now;
    end

    always @* begin
        if (do_open)
            own_post = e3_ev[EC +: 2];
        else if (do_return)
            own_post = own_now | half_bit;
        else if (half_end)
            own_post = own_now & ~own_bit;
        else
            own_post = own_now;
    end

    wire [31:0]   base_post = rel_seg ? {block_up, 15'd0} : base_early;
    wire [15:0]   high_post = crossing ? e3_up_high : (complete ? 16'd0 : (do_merge ? high_new : high_early));
    wire [3:0]    valid_post = crossing ? {3'd0, e3_up_hole != 16'd0} : (emptied ? 4'd0 : (do_merge ? out_valid[3:0] : hole_valid));
    wire          busy_post = crossing | (~emptied & (do_merge | ctx_busy));
    wire          open_post = do_open | (ctx_open & ~do_close);
    wire          kill = (do_merge & ~ctx_busy) | crossing | do_open;
    wire          owed_post = ~emptied & (ctx_owed | (do_flush & ~e3_ev[ER] & ctx_open & ctx_busy));

    wire [79:0]   list_start = do_merge ? out_start : {16'd0, hole_start};
    wire [79:0]   list_end = do_merge ? out_end : {16'd0, hole_end};
    wire [4:0]    list_valid = do_merge ? out_valid : {1'b0, hole_valid};

    // segment record; lengths are differences of low bits, exact because none exceeds the payload length
    wire [12:0]   offset_now = base_now[12:0];
    wire [12:0]   start_low13 = seq3[12:0];
    wire [12:0]   high_low13 = e3_cut[LHX] ? offset_now : 13'd0;
    wire [12:0]   from_low = e3_cut[LSL] ? start_low13 : 13'd0;
    wire [12:0]   dup_span = (e3_cut[LDL] ? e3_end_low : 13'd0) - start_low13;
    wire [12:0]   late_span = (e3_cut[LLX] ? e3_end_low : offset_now) - from_low;
    wire [12:0]   written_span = (e3_cut[LWH] ? e3_end_low : high_low13) - from_low;
    wire [12:0]   trim_span = e3_end_low - (e3_cut[LSH] ? start_low13 : high_low13);
    wire [12:0]   dup = {13{e3_cut[LDP]}} & dup_span;
    wire [12:0]   late = {13{e3_cut[LLP]}} & late_span;
    wire [12:0]   wr_len = {13{e3_cut[LWP]}} & written_span;
    wire [12:0]   trim = {13{e3_cut[LTP]}} & trim_span;
    // a written range that follows duplicates starts at the late-fill bound, a whole block
    wire          own_here_now = base_now[15] ? own_now[1] : own_now[0];
    wire          own_next_now = base_now[15] ? own_now[0] : own_now[1];
    wire [16:0]   llo_block = base_now[31:15] - (own_next_now ? 17'd0 : (own_here_now ? 17'd1 : 17'd2));
    wire [31:0]   wr_start = e3_cut[LDP] ? {llo_block, 15'd0} : seq3;

    // context after the event, for the bypass to the two events behind it
    assign moved_next = rel & half_end;
    assign moved_after = rel_high & ~at_end;
    assign merged_only = do_merge & ~rel_seg;
    assign select_start = from_start[23:0];
    assign select_end = from_end[19:0];

    assign post_now[CB +: 32] = base_post;
    assign post_now[CHW +: 16] = high_post;
    assign post_now[CV +: 4] = valid_post;
    assign post_now[CH +: 32] = crossing ? {e3_up_hole, 16'd0} : {list_end[15:0], list_start[15:0]};
    assign post_now[CH + 32 +: 32] = {list_end[31:16], list_start[31:16]};
    assign post_now[CH + 64 +: 32] = {list_end[47:32], list_start[47:32]};
    assign post_now[CH + 96 +: 32] = {list_end[63:48], list_start[63:48]};
    assign post_now[CO] = open_post;
    assign post_now[CN +: 2] = own_post;
    assign post_now[CZ] = busy_post;
    assign post_now[CK] = kill;
    assign post_now[CF] = owed_post;

    // E4: records, write-back

    reg          e4_seg;
    reg          e4_record;
    reg          e4_drop;
    reg [2:0]    e4_reason;
    reg [31:0]   e4_wr_start;
    reg [12:0]   e4_wr_len;
    reg [12:0]   e4_late;
    reg [12:0]   e4_dup;
    reg [12:0]   e4_trim;
    reg          e4_rel;
    reg [1:0]    e4_rel_reason;
    reg          e4_half_end;
    reg [31:0]   e4_rel_start;
    reg [15:0]   e4_rel_end;
    reg [79:0]   e4_list_start;
    reg [79:0]   e4_list_end;
    reg [4:0]    e4_list_valid;
    reg [31:0]   e4_base;
    reg [15:0]   e4_high;
    reg [3:0]    e4_valid_post;
    reg          e4_from_up;
    reg [15:0]   e4_up_hole;
    reg [1:0]    e4_own;
    reg          e4_open;
    reg          e4_busy;
    reg          e4_kill;
    reg          e4_owed;

    always @(posedge clk) begin
        if (rst) begin
            e4_live <= 1'b0;
            e4_seg <= 1'b0;
            e4_record <= 1'b0;
            e4_rel <= 1'b0;
        end else begin
            e4_live <= e3_live;
            e4_seg <= seg3;
            e4_record <= seg3 | rel_high;
            e4_rel <= rel;
        end
    end

    always @(posedge clk) begin
        e4_ev <= e3_ev;
        e4_drop <= ~kept;
        e4_reason <= reason;
        e4_wr_start <= wr_start;
        e4_wr_len <= wr_len;
        e4_late <= late;
        e4_dup <= dup;
        e4_trim <= trim;
        e4_rel_reason <= rel_reason;
        e4_half_end <= half_end;
        e4_rel_start <= base_now;
        e4_rel_end <= rel_seg ? 16'h8000 : high_now;
        e4_list_start <= list_start;
        e4_list_end <= list_end;
        e4_list_valid <= list_valid;
        e4_base <= base_post;
        e4_high <= high_post;
        e4_valid_post <= valid_post;
        e4_from_up <= crossing;
        e4_up_hole <= e3_up_hole;
        e4_own <= own_post;
        e4_open <= open_post;
        e4_busy <= busy_post;
        e4_kill <= kill;
        e4_owed <= owed_post;
    end

    // context after the event, as written back and as seen by later events
    assign e4_post[CB +: 32] = e4_base;
    assign e4_post[CHW +: 16] = e4_high;
    assign e4_post[CV +: 4] = e4_valid_post;
    assign e4_post[CH +: 32] = e4_from_up ? {e4_up_hole, 16'd0} : {e4_list_end[15:0], e4_list_start[15:0]};
    assign e4_post[CH + 32 +: 32] = {e4_list_end[31:16], e4_list_start[31:16]};
    assign e4_post[CH + 64 +: 32] = {e4_list_end[47:32], e4_list_start[47:32]};
    assign e4_post[CH + 96 +: 32] = {e4_list_end[63:48], e4_list_start[63:48]};
    assign e4_post[CO] = e4_open;
    assign e4_post[CN +: 2] = e4_own;
    assign e4_post[CZ] = e4_busy;
    assign e4_post[CK] = e4_kill;
    assign e4_post[CF] = e4_owed;

    wire [2:0]   post_count = {e4_valid_post[3], e4_valid_post[1] & ~e4_valid_post[3], (e4_valid_post[0] & ~e4_valid_post[1]) | (e4_valid_post[2] & ~e4_valid_post[3])};
    wire [191:0] wr_word = {e4_post[CH +: 128], 12'd0, e4_busy, post_count, e4_high, e4_base};

    always @(posedge clk) begin
        e5_post <= e4_post;
    end

    // records; positions in the block become offsets from the released base
    wire [6:0]   flow4 = e4_ev[EF +: 7];
    wire         kept4 = e4_seg & ~e4_drop;

    // the lengths of a dropped segment are zero
    wire [12:0]  out_wr_len = {13{~e4_drop}} & e4_wr_len;
    wire [12:0]  out_late = {13{~e4_drop}} & e4_late;
    wire [12:0]  out_dup = {13{~e4_drop}} & e4_dup;
    wire [12:0]  out_trim = {13{~e4_drop}} & e4_trim;
    wire [15:0]  rel_offset = {1'b0, e4_rel_start[14:0]};
    wire [15:0]  rel_length = e4_rel_end - rel_offset;

    assign seg_valid = e4_seg;
    assign seg_data = {80'd0, 3'd0, out_trim, 3'd0, out_dup, 3'd0, out_late, 3'd0, out_wr_len, e4_wr_start, 3'd0, e4_ev[EL +: 13], e4_ev[ES +: 32], 1'b0, e4_reason, e4_ev[EHL +: 8], e4_ev[EPW +: 8], e4_ev[EHW +: 4], e4_drop, flow4};

    wire [159:0] rel_holes;
    genvar h;
    generate
        for (h = 0; h < 5; h = h + 1) begin : listed
            wire [15:0] hole_offset = e4_list_start[16*h +: 16] - rel_offset;
            wire [15:0] hole_length = e4_list_end[16*h +: 16] - e4_list_start[16*h +: 16];
            assign rel_holes[32*h +: 32] = {32{e4_list_valid[h]}} & {hole_length, hole_offset};
        end
    endgenerate

    wire [2:0]   rel_count = {2'd0, e4_list_valid[0]} + {2'd0, e4_list_valid[1]} + {2'd0, e4_list_valid[2]} + {2'd0, e4_list_valid[3]} + {2'd0, e4_list_valid[4]};

    assign rel_valid = e4_rel;
    assign rel_data = {rel_holes, 16'd0, rel_length, e4_rel_start, 10'd0, rel_count, e4_half_end, e4_rel_reason, 1'b0, flow4, 8'd0};

    // either record, from a flip-flop of its own for the FIFO's write select;
    // a release by a segment always comes with that segment's SEG
    assign record_valid = e4_record;

    assign st_segment = kept4;
    assign st_drop = e4_seg & e4_drop;
    assign st_bytes = {13{kept4}} & e4_wr_len;
    assign st_trimmed = {13{kept4}} & e4_trim;
    assign st_duplicate = {13{kept4}} & e4_dup;
    assign st_late = kept4 & (e4_late != 13'd0);
    assign st_release = e4_rel;
    assign st_timeout = e4_rel & (e4_rel_reason == 2'd2);

    // flushes owed, one bit a flow beside the context store, and the lowest one to release
    reg  [5:0]       owed_lowest;
    integer          o;

    always @(posedge clk) begin
        if (rst)
            owed <= {FLOWS{1'b0}};
        else if (e4_live)
            owed[flow4[5:0]] <= e4_owed;
    end

    always @* begin
        owed_lowest = 6'd0;
        for (o = FLOWS - 1; o >= 0; o = o - 1)
            if (owed[o])
                owed_lowest = o[5:0];
    end

    always @(posedge clk) begin
        if (rst)
            owed_any <= 1'b0;
        else
            owed_any <= |owed;
    end

    always @(posedge clk) begin
        owed_flow <= owed_lowest;
    end

    // context store and timer

    wire [5:0]   sweep_flow;
    wire         sweep_open;
    wire         sweep_pending;
    wire         sweep_ticked;
    wire [7:0]   sweep_age;
    wire [5:0]   step_flow;
    wire         sweep_age_inc;
    wire         sweep_taken;

    ctx_store #(
        .FLOWS (FLOWS)
    ) u_store (
        .clk           (clk),
        .rst           (rst),
        .rd_en         (e0_live),
        .rd_flow       (e0_flow[5:0]),
        .rd_word       (rd_word),
        .rd_open       (rd_open),
        .rd_own        (rd_own),
        .rd_age        (rd_age),
        .wr_en         (e4_live),
        .wr_flow       (flow4[5:0]),
        .wr_word       (wr_word),
        .wr_open       (e4_open),
        .wr_own        (e4_own),
        .wr_pending    (e4_busy),
        .wr_age_clear  (e4_kill),
        .tick          (tick),
        .sweep_flow    (sweep_flow),
        .sweep_open    (sweep_open),
        .sweep_pending (sweep_pending),
        .sweep_ticked  (sweep_ticked),
        .sweep_age     (sweep_age),
        .step_flow     (step_flow),
        .sweep_age_inc (sweep_age_inc),
        .sweep_taken   (sweep_taken)
    );

    ctx_timer #(
        .FLOWS (FLOWS)
    ) u_timer (
        .clk           (clk),
        .rst           (rst),
        .tick          (tick),
        .timeout_us    (timeout_us),
        .sweep_flow    (sweep_flow),
        .sweep_open    (sweep_open),
        .sweep_pending (sweep_pending),
        .sweep_ticked  (sweep_ticked),
        .sweep_age     (sweep_age),
        .step_flow     (step_flow),
        .sweep_age_inc (sweep_age_inc),
        .sweep_taken   (sweep_taken),
        .req_valid     (timer_req),
        .req_flow      (timer_flow),
        .req_taken     (take_timeout)
    );

endmodule
