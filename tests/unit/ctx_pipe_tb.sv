`timescale 1ns/1ps

module ctx_pipe_tb;

    localparam int FLOWS = 64;
    localparam int LATENCY = 5;
    localparam int PHASES = 8;
    localparam int PHASE_CYCLES = 40000;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         ev_valid = 1'b0;
    logic [6:0]   ev_flow = '0;
    logic [31:0]  ev_seq = '0;
    logic [12:0]  ev_pay_len = '0;
    logic [7:0]   ev_hdr_len = '0;
    logic [3:0]   ev_hdr_words = '0;
    logic [7:0]   ev_pay_words = '0;
    logic [2:0]   ev_bad = '0;
    logic         cmd_valid = 1'b0;
    logic         cmd_ready;
    logic [1:0]   cmd_op = '0;
    logic [6:0]   cmd_flow = '0;
    logic         cmd_half = 1'b0;
    logic [1:0]   cmd_own = '0;
    logic [31:0]  cmd_seq = '0;
    logic         tick = 1'b0;
    logic [7:0]   timeout_us = '0;
    logic         seg_valid;
    logic [255:0] seg_data;
    logic         rel_valid;
    logic [255:0] rel_data;
    logic         st_segment;
    logic         st_drop;
    logic [12:0]  st_bytes;
    logic [12:0]  st_trimmed;
    logic [12:0]  st_duplicate;
    logic         st_late;
    logic         st_release;
    logic         st_timeout;

    always #0.4445 clk = ~clk;

    // Record queue back-pressure: a few percent of cycles at random, or in the credit phases
    // hold as up_pack makes it, from credits that words take down to 0 at most and that a
    // release without its segment takes one below. Credits must never fall under -1, the
    // entry kept for such a release, or the queued record would be overwritten.
    logic hold = 1'b0;
    bit   credit_mode = 1'b0;
    int   credits = 15;
    int   lowest_credits = 15;
    bit   queue_full = 1'b0;
    int   n_low_credit_releases;

    always @(posedge clk) begin
        int taken;
        if (!credit_mode) begin
            hold <= ($urandom_range(0, 99) < 4);
        end else begin
            hold <= credits < 2;
            if ((seg_valid || rel_valid) && queue_full && credits < -1)
                fail($sformatf("record arrives at a full queue with credits %0d: the queued record is overwritten", credits));
            if (seg_valid || rel_valid)
                queue_full = 1'b1;
            else if (credits >= -1)
                queue_full = 1'b0;
            if (rel_valid && !seg_valid) begin
                credits--;
                if (credits < 1)
                    n_low_credit_releases++;
            end
            taken = credits > 4 ? 4 : (credits > 0 ? credits : 0);
            credits -= ($urandom_range(0, 99) < 50) ? taken : 0;
            if ($urandom_range(0, 99) < 30 && credits < 15)
                credits++;
            if (credits < lowest_credits)
                lowest_credits = credits;
            if (credits < -1)
                fail($sformatf("credits %0d, below the -1 that the record queue relies on", credits));
        end
    end

    ctx_pipe #(.FLOWS(FLOWS)) dut (
        .clk(clk), .rst(rst),
        .ev_valid(ev_valid), .ev_flow(ev_flow), .ev_seq(ev_seq), .ev_pay_len(ev_pay_len),
        .ev_hdr_len(ev_hdr_len), .ev_hdr_words(ev_hdr_words), .ev_pay_words(ev_pay_words), .ev_bad(ev_bad),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_op(cmd_op), .cmd_flow(cmd_flow),
        .cmd_half(cmd_half), .cmd_own(cmd_own), .cmd_seq(cmd_seq),
        .tick(tick), .timeout_us(timeout_us), .hold(hold),
        .seg_valid(seg_valid), .seg_data(seg_data), .rel_valid(rel_valid), .rel_data(rel_data),
        .st_segment(st_segment), .st_drop(st_drop), .st_bytes(st_bytes), .st_trimmed(st_trimmed),
        .st_duplicate(st_duplicate), .st_late(st_late), .st_release(st_release), .st_timeout(st_timeout)
    );

    // random numbers
    longint unsigned prng = 64'h9e3779b97f4a7c15;

    function automatic longint unsigned next_random();
        prng ^= prng << 13;
        prng ^= prng >> 7;
        prng ^= prng << 17;
        return prng;
    endfunction

    function automatic int below(int limit);
        return int'(next_random() % longint'(limit));
    endfunction

    function automatic bit chance(int percent);
        return below(100) < percent;
    endfunction

    // model of the flow contexts
    bit          m_open [FLOWS];
    bit          m_owed [FLOWS];
    bit [1:0]    m_own [FLOWS];
    bit [31:0]   m_base [FLOWS];
    int          m_high [FLOWS];
    int          m_hole_start [FLOWS][$];
    int          m_hole_end [FLOWS][$];
    longint      m_opened [FLOWS];

    // what entered E0 in each cycle
    typedef struct {
        int          kind;      // 0 nothing, 1 segment, 2 command
        bit [6:0]    flow;
        bit [31:0]   seq;
        int          len;
        bit [7:0]    hdr_len;
        bit [3:0]    hdr_words;
        bit [7:0]    pay_words;
        bit [2:0]    bad;
        bit [1:0]    op;
        bit          half;
        bit [1:0]    own;
        bit          room;
        longint      ticks;
    } slot_t;

    slot_t       in_flight [$];
    longint      ticks = 0;
    longint      cycle = 0;
    int          errors = 0;
    int          checked = 0;

    // what the test reached
    int          n_segments;
    int          n_kept;
    int          n_drop [8];
    int          n_release [4];
    int          n_five_holes;
    int          n_late;
    int          n_split;
    int          n_bypass [5];
    int          n_commands [4];
    int          n_owed;
    int          n_owed_released;
    int          n_half_end_timeout;
    int          recent_flow [4];
    bit          recent_changed [4];

    task automatic fail(string what);
        errors++;
        if (errors <= 20)
            $display("BENCH FAIL cycle %0d: %s", cycle, what);
    endtask

    function automatic longint max2(longint a, longint b);
        return a > b ? a : b;
    endfunction

    function automatic longint min2(longint a, longint b);
        return a < b ? a : b;
    endfunction

    // remove [lo, hi) from a sorted hole list
    function automatic void cut(ref int hs[$], ref int he[$], input longint lo, input longint hi);
        int ns[$];
        int ne[$];
        for (int k = 0; k < hs.size(); k++) begin
            longint left_end = min2(he[k], lo);
            longint right_start = max2(hs[k], hi);
            if (hs[k] < left_end) begin
                ns.push_back(hs[k]);
                ne.push_back(int'(left_end));
            end
            if (right_start < he[k]) begin
                ns.push_back(int'(right_start));
                ne.push_back(he[k]);
            end
        end
        hs = ns;
        he = ne;
    endfunction

    // expected outputs of one slot
    bit          x_seg;
    bit [255:0]  x_seg_data;
    bit          x_rel;
    bit [255:0]  x_rel_data;
    bit [12:0]   x_bytes;
    bit [12:0]   x_trim;
    bit [12:0]   x_dup;
    bit          x_late;
    bit          x_kept;
    bit          x_changed;

    task automatic expect_release(int f, int reason, bit half_end, bit [31:0] start, int length, int hs[$], int he[$]);
        x_rel = 1'b1;
        x_rel_data = '0;
        x_rel_data[14:8] = f[6:0];
        x_rel_data[17:16] = reason[1:0];
        x_rel_data[18] = half_end;
        x_rel_data[21:19] = hs.size();
        x_rel_data[63:32] = start;
        x_rel_data[79:64] = length[15:0];
        for (int k = 0; k < hs.size(); k++) begin
            x_rel_data[96 + 32*k +: 16] = hs[k][15:0];
            x_rel_data[112 + 32*k +: 16] = 16'(he[k] - hs[k]);
        end
        if (hs.size() > 5)
            fail($sformatf("model release with %0d holes", hs.size()));
        if (hs.size() == 5)
            n_five_holes++;
        n_release[reason]++;
    endtask

    task automatic release_high(int f, int reason);
        int length = m_high[f];
        int room = 32768 - int'(m_base[f][14:0]);
        bit half_end = length == room;
        expect_release(f, reason, half_end, m_base[f], length, m_hole_start[f], m_hole_end[f]);
        if (half_end) begin
            m_own[f][m_base[f][15]] = 1'b0;
            if (reason == 2)
                n_half_end_timeout++;
        end
        m_base[f] = m_base[f] + 32'(length);
        m_high[f] = 0;
        m_hole_start[f].delete();
        m_hole_end[f].delete();
        m_owed[f] = 1'b0;
        x_changed = 1'b1;
    endtask

    task automatic model_segment(slot_t sl);
        int f = sl.flow;
        int reason = 0;
        longint d;
        longint e;
        longint lo;
        longint hi;
        longint room;
        longint dup;
        longint late;
        longint trim;
        longint merge_low;
        longint merge_high;
        longint merged;
        bit h;
        int hs[$];
        int he[$];
        int high;

        n_segments++;
        dup = 0;
        late = 0;
        trim = 0;
        merged = 0;
        if (f >= FLOWS)
            reason = 1;
        else if (sl.bad != 0)
            reason = sl.bad;
        else if (!m_open[f])
            reason = 3;

        if (reason == 0) begin
            h = m_base[f][15];
            d = longint'(int'(sl.seq - m_base[f]));
            e = d + sl.len;
            room = 32768 - longint'(m_base[f][14:0]);
            hi = !m_own[f][h] ? 0 : (!m_own[f][!h] ? room : room + 32768);
            lo = -longint'(m_base[f][14:0]);
            if (!m_own[f][!h]) begin
                lo -= 32768;
                if (!m_own[f][h])
                    lo -= 32768;
            end
            dup = max2(0, min2(e, lo) - d);
            late = max2(0, min2(e, 0) - max2(d, lo));
            merge_low = max2(d, 0);
            merge_high = min2(e, hi);
            merged = max2(0, merge_high - merge_low);
            trim = max2(0, e - max2(d, hi));
            if (dup + late + merged + trim != sl.len)
                fail("model lengths do not add up");

            if (merged > 0 && merge_high <= room) begin
                hs = m_hole_start[f];
                he = m_hole_end[f];
                cut(hs, he, merge_low, merge_high);
                if (hs.size() > m_hole_start[f].size())
                    n_split++;
                if (merge_low > m_high[f]) begin
                    hs.push_back(m_high[f]);
                    he.push_back(int'(merge_low));
                end
                if (hs.size() > 4) begin
                    reason = 4;
                end else begin
                    if (m_high[f] == 0)
                        m_opened[f] = sl.ticks;
                    m_high[f] = int'(max2(m_high[f], merge_high));
                    m_hole_start[f] = hs;
                    m_hole_end[f] = he;
                    x_changed = 1'b1;
                    if (m_high[f] == room && hs.size() == 0) begin
                        expect_release(f, 0, 1'b1, m_base[f], int'(room), hs, he);
                        m_owed[f] = 1'b0;
                        m_own[f][h] = 1'b0;
                        m_base[f] = m_base[f] + 32'(room);
                        m_high[f] = 0;
                    end
                end
            end else if (merged > 0) begin
                hs = m_hole_start[f];
                he = m_hole_end[f];
                high = m_high[f];
                if (merge_low < room) begin
                    cut(hs, he, merge_low, room);
                    if (merge_low > high) begin
                        hs.push_back(high);
                        he.push_back(int'(merge_low));
                    end
                    high = int'(room);
                end
                if (high < room) begin
                    hs.push_back(high);
                    he.push_back(int'(room));
                end
                expect_release(f, 1, 1'b1, m_base[f], int'(room), hs, he);
                m_owed[f] = 1'b0;
                m_own[f][h] = 1'b0;
                m_base[f] = m_base[f] + 32'(room);
                m_high[f] = int'(merge_high - room);
                m_hole_start[f].delete();
                m_hole_end[f].delete();
                if (merge_low > room) begin
                    m_hole_start[f].push_back(0);
                    m_hole_end[f].push_back(int'(merge_low - room));
                end
                m_opened[f] = sl.ticks;
                x_changed = 1'b1;
            end
        end

        x_seg = 1'b1;
        x_kept = reason == 0;
        x_seg_data = '0;
        x_seg_data[6:0] = sl.flow;
        x_seg_data[7] = !x_kept;
        x_seg_data[11:8] = sl.hdr_words;
        x_seg_data[19:12] = sl.pay_words;
        x_seg_data[27:20] = sl.hdr_len;
        x_seg_data[30:28] = reason[2:0];
        x_seg_data[63:32] = sl.seq;
        x_seg_data[79:64] = 16'(sl.len);
        if (x_kept) begin
            x_seg_data[111:80] = sl.seq + 32'(dup);
            x_seg_data[127:112] = 16'(late + merged);
            x_seg_data[143:128] = 16'(late);
            x_seg_data[159:144] = 16'(dup);
            x_seg_data[175:160] = 16'(trim);
            x_bytes = 13'(late + merged);
            x_trim = 13'(trim);
            x_dup = 13'(dup);
            x_late = late > 0;
            n_kept++;
            if (late > 0)
                n_late++;
        end else begin
            n_drop[reason]++;
        end
    endtask

    task automatic model_command(slot_t sl);
        int f = sl.flow;
        n_commands[sl.op]++;
        if (f >= FLOWS)
            return;
        x_changed = 1'b1;
        case (sl.op)
            2'd0: m_own[f][sl.half] = 1'b1;
            2'd1: begin
                m_open[f] = 1'b1;
                m_own[f] = sl.own;
                m_base[f] = sl.seq;
                m_high[f] = 0;
                m_hole_start[f].delete();
                m_hole_end[f].delete();
                m_owed[f] = 1'b0;
            end
            2'd2: m_open[f] = 1'b0;
            // a flush without room is owed by its flow, and released later with reason 3
            2'd3: begin
                if (sl.room && m_high[f] > 0 && (m_open[f] || m_owed[f]))
                    release_high(f, 3);
                else if (!sl.room && m_open[f] && m_high[f] > 0 && !m_owed[f]) begin
                    m_owed[f] = 1'b1;
                    n_owed++;
                end
            end
        endcase
    endtask

    task automatic check_slot(slot_t sl);
        x_seg = 1'b0;
        x_rel = 1'b0;
        x_seg_data = '0;
        x_rel_data = '0;
        x_bytes = '0;
        x_trim = '0;
        x_dup = '0;
        x_late = 1'b0;
        x_kept = 1'b0;
        x_changed = 1'b0;

        if (sl.kind == 1) begin
            model_segment(sl);
        end else if (sl.kind == 2) begin
            model_command(sl);
        end else if (rel_valid) begin
            // a timeout, or the release of a flush owed, is seen only by its release
            int f = rel_data[14:8];
            if (rel_data[17:16] == 2'd3 && f < FLOWS && m_owed[f] && m_high[f] > 0) begin
                n_owed_released++;
                release_high(f, 3);
            end else if (rel_data[17:16] != 2'd2)
                fail($sformatf("release of reason %0d with no event", rel_data[17:16]));
            else if (m_owed[f])
                fail($sformatf("timeout release of flow %0d, which owes a flush", f));
            else if (f >= FLOWS || !m_open[f] || m_high[f] == 0)
                fail($sformatf("timeout release of flow %0d with nothing to release", f));
            else if (timeout_us == 0)
                fail("timeout release while timeouts are off");
            else if (sl.ticks - m_opened[f] < longint'(timeout_us) + 1)
                fail($sformatf("timeout of flow %0d after %0d ticks, TIMEOUT %0d", f, sl.ticks - m_opened[f], timeout_us));
            else
                release_high(f, 2);
        end

        // bypass distances reached by a change of the context
        if (sl.kind != 0) begin
            for (int k = 0; k < 4; k++)
                if (recent_flow[k] == int'(sl.flow) && recent_changed[k] && sl.flow < FLOWS)
                    n_bypass[k + 1]++;
        end
        for (int k = 3; k > 0; k--) begin
            recent_flow[k] = recent_flow[k - 1];
            recent_changed[k] = recent_changed[k - 1];
        end
        recent_flow[0] = sl.kind != 0 ? int'(sl.flow) : (rel_valid ? int'(rel_data[14:8]) : -1);
        recent_changed[0] = x_changed;

        checked++;
        if (seg_valid !== x_seg)
            fail($sformatf("seg_valid %b, expected %b", seg_valid, x_seg));
        else if (x_seg) begin
            bit [255:0] got = seg_data;
            if (got[127:112] == 16'd0)
                got[111:80] = x_seg_data[111:80];
            if (got !== x_seg_data)
                fail($sformatf("SEG flow %0d seq %h len %0d\n  got      %h\n  expected %h", sl.flow, sl.seq, sl.len, seg_data, x_seg_data));
        end
        if (rel_valid !== x_rel)
            fail($sformatf("rel_valid %b, expected %b (slot kind %0d flow %0d)", rel_valid, x_rel, sl.kind, sl.flow));
        else if (x_rel && rel_data !== x_rel_data)
            fail($sformatf("REL flow %0d\n  got      %h\n  expected %h", sl.flow, rel_data, x_rel_data));
        if (st_segment !== (x_seg & x_kept) || st_drop !== (x_seg & !x_kept))
            fail("segment or drop count");
        if (st_bytes !== x_bytes || st_trimmed !== x_trim || st_duplicate !== x_dup || st_late !== x_late)
            fail($sformatf("byte counts %0d %0d %0d %b, expected %0d %0d %0d %b", st_bytes, st_trimmed, st_duplicate, st_late, x_bytes, x_trim, x_dup, x_late));
        if (st_release !== x_rel || st_timeout !== (x_rel && x_rel_data[17:16] == 2'd2))
            fail("release or timeout count");
    endtask

    // stimulus
    int          active [4];
    int          density;
    int          burst_flow;
    int          burst_left;
    int          tick_gap;

    // a timeout raced by a segment that reopens the aggregate just ahead of it
    bit          race_mode;
    int          race_flow;
    longint      race_cross_at = -1;
    longint      race_fill_to = -1;
    longint      race_quiet_to = -1;
    int          n_races;

    task automatic plan_race();
        for (int f = 0; f < FLOWS; f++) begin
            if (m_open[f] && m_high[f] > 0 && ticks - m_opened[f] >= longint'(timeout_us) - 1) begin
                if (ticks - m_opened[f] >= longint'(timeout_us) && m_own[f] == 2'b11) begin
                    race_flow = f;
                    race_cross_at = cycle + 2 + f + below(4);
                    race_fill_to = race_cross_at + below(4);
                    race_quiet_to = race_fill_to + 8;
                    n_races++;
                end
                return;
            end
        end
    endtask

    task automatic drive_crossing(int f);
        int room = 32768 - int'(m_base[f][14:0]);
        int len = 1500 + below(2597);
        ev_valid = 1'b1;
        ev_flow = 7'(f);
        ev_seq = m_base[f] + 32'(room) - 32'(1 + below(len - 1));
        ev_pay_len = 13'(len);
        ev_hdr_len = 8'd40;
        ev_hdr_words = 4'd2;
        ev_pay_words = 8'd64;
        ev_bad = 3'd0;
    endtask

    task automatic drive_filler();
        ev_valid = 1'b1;
        ev_flow = 7'(64 + below(64));
        ev_seq = 32'(next_random());
        ev_pay_len = 13'(below(100));
        ev_hdr_len = 8'd20;
        ev_hdr_words = 4'd1;
        ev_pay_words = 8'd4;
        ev_bad = 3'd0;
    endtask

    function automatic int pick_flow();
        int r = below(100);
        if (r < 85)
            return active[below(4)];
        if (r < 93)
            return below(FLOWS);
        return 64 + below(64);
    endfunction

    function automatic int segment_length();
        int r = below(100);
        if (r < 5)
            return 0;
        if (r < 60)
            return 1 + below(1460);
        if (r < 85)
            return 1 + below(300);
        return 1 + below(4096);
    endfunction

    task automatic drive_segment(int f);
        bit [31:0] b;
        int high;
        int room;
        int len = segment_length();
        int r = below(100);
        bit [31:0] s;
        int k;

        if (f < FLOWS) begin
            b = m_base[f];
            high = m_high[f];
            room = 32768 - int'(b[14:0]);
        end else begin
            b = 32'(next_random());
            high = 0;
            room = 32768;
        end
        if (r < 30)
            s = b + 32'(high);
        else if (r < 45)
            s = b + 32'(high) + 32'(1 + below(3000));
        else if (r < 62 && f < FLOWS && m_hole_start[f].size() > 0) begin
            k = below(m_hole_start[f].size());
            if (chance(50)) begin
                s = b + 32'(m_hole_start[f][k]);
                len = m_hole_end[f][k] - m_hole_start[f][k];
                if (len > 4096)
                    len = 4096;
                if (chance(30))
                    len = len - below(len);
            end else begin
                s = b + 32'(m_hole_start[f][k] - 300 + below(600));
                len = 1 + below(2000);
            end
        end else if (r < 70)
            s = b - 32'(1 + below(70000));
        else if (r < 76)
            s = b - 32'(1 + below(3000));
        else if (r < 86)
            s = b + 32'(room - below(4096));
        else if (r < 92)
            s = b + 32'(room + below(36000));
        else if (r < 96)
            s = b + 32'(below(66000)) - 32'(below(100000));
        else
            s = 32'(next_random());

        ev_valid = 1'b1;
        ev_flow = 7'(f);
        ev_seq = s;
        ev_pay_len = 13'(len);
        ev_hdr_len = 8'(below(256));
        ev_hdr_words = 4'(below(9));
        ev_pay_words = 8'(below(130));
        ev_bad = chance(4) ? (chance(50) ? 3'd2 : 3'd5) : 3'd0;
    endtask

    task automatic new_command();
        int f = pick_flow();
        int r = below(100);
        cmd_valid = 1'b1;
        cmd_flow = 7'(f);
        cmd_half = below(2) == 1;
        cmd_own = chance(75) ? 2'b11 : 2'(below(4));
        cmd_seq = 32'(next_random());
        if (chance(40))
            cmd_seq[14:0] = 15'(32768 - 1 - below(6000));
        if (f < FLOWS && !m_open[f] && chance(80))
            cmd_op = 2'd1;
        else if (f < FLOWS && m_own[f] != 2'b11 && r < 60) begin
            cmd_op = 2'd0;
            cmd_half = m_own[f][0] ? 1'b1 : 1'b0;
        end else if (r < 75)
            cmd_op = 2'd3;
        else if (r < 80)
            cmd_op = 2'd2;
        else if (r < 90)
            cmd_op = 2'd1;
        else
            cmd_op = 2'd0;
    endtask

    task automatic step_inputs(bit quiet);
        slot_t sl;

        if (cmd_valid && cmd_ready)
            cmd_valid = 1'b0;
        ev_valid = 1'b0;
        tick = 1'b0;

        if (cycle <= race_fill_to) begin
            if (cycle == race_cross_at)
                drive_crossing(race_flow);
            else
                drive_filler();
        end else if (!quiet && cycle > race_quiet_to) begin
            if (burst_left > 0) begin
                burst_left--;
                if (chance(85))
                    drive_segment(burst_flow);
            end else if (chance(density)) begin
                drive_segment(pick_flow());
                if (chance(15)) begin
                    burst_flow = ev_flow;
                    burst_left = 1 + below(8);
                end
            end
            if (!cmd_valid && chance(race_mode ? 2 : 6))
                new_command();
        end

        tick_gap--;
        if (tick_gap <= 0) begin
            tick = 1'b1;
            ticks++;
            tick_gap = 150 + below(150);
            if (race_mode && !quiet && cycle > race_quiet_to)
                plan_race();
            for (int f = 0; f < FLOWS; f++)
                if (!credit_mode && timeout_us != 0 && m_open[f] && m_high[f] > 0 && ticks - m_opened[f] >= longint'(timeout_us) + 3)
                    fail($sformatf("flow %0d not released after %0d ticks, TIMEOUT %0d", f, ticks - m_opened[f], timeout_us));
        end

        #0.1;
        if (cmd_ready !== (cmd_valid & !ev_valid))
            fail("cmd_ready");
        if (hold && dut.release_room)
            fail("room for a release while the record queue holds");

        sl.kind = ev_valid ? 1 : (cmd_valid ? 2 : 0);
        sl.room = dut.release_room;
        sl.flow = ev_valid ? ev_flow : cmd_flow;
        sl.seq = ev_valid ? ev_seq : cmd_seq;
        sl.len = ev_pay_len;
        sl.hdr_len = ev_hdr_len;
        sl.hdr_words = ev_hdr_words;
        sl.pay_words = ev_pay_words;
        sl.bad = ev_bad;
        sl.op = cmd_op;
        sl.half = cmd_half;
        sl.own = cmd_own;
        sl.ticks = ticks;
        in_flight.push_back(sl);
    endtask

    task automatic reset_all();
        rst = 1'b1;
        ev_valid = 1'b0;
        cmd_valid = 1'b0;
        tick = 1'b0;
        repeat (10) @(negedge clk);
        in_flight.delete();
        credits = 15;
        queue_full = 1'b0;
        for (int f = 0; f < FLOWS; f++) begin
            m_open[f] = 1'b0;
            m_owed[f] = 1'b0;
            m_high[f] = 0;
            m_hole_start[f].delete();
            m_hole_end[f].delete();
        end
        for (int k = 0; k < 4; k++)
            recent_flow[k] = -1;
        rst = 1'b0;
    endtask

    initial begin
        int seed = 1;
        void'($value$plusargs("seed=%d", seed));
        prng = prng ^ (longint'(seed) * 64'h2545f4914f6cdd1d);
        for (int k = 0; k < 10; k++)
            void'(next_random());

        for (int phase = 0; phase < PHASES; phase++) begin
            reset_all();
            race_mode = phase >= PHASES - 3;
            credit_mode = phase >= 1 && phase <= 3;
            timeout_us = phase == 0 ? 8'd0 : (race_mode ? 8'(2 + below(3)) : 8'(1 + below(4)));
            density = race_mode ? 3 + below(10) : 30 + below(65);
            race_fill_to = -1;
            race_quiet_to = -1;
            race_cross_at = -1;
            tick_gap = 150;
            for (int k = 0; k < 4; k++)
                active[k] = below(FLOWS);
            if (phase % 2 == 1)
                active[1] = active[0];
            for (int c = 0; c < PHASE_CYCLES + LATENCY + 20; c++) begin
                @(negedge clk);
                cycle++;
                if (in_flight.size() >= LATENCY)
                    check_slot(in_flight.pop_front());
                step_inputs(c >= PHASE_CYCLES);
            end
        end

        $display("segments %0d kept %0d drops %0d/%0d/%0d/%0d/%0d releases %0d/%0d/%0d/%0d five-hole %0d late %0d split %0d",
                 n_segments, n_kept, n_drop[1], n_drop[2], n_drop[3], n_drop[4], n_drop[5],
                 n_release[0], n_release[1], n_release[2], n_release[3], n_five_holes, n_late, n_split);
        $display("bypass by distance %0d %0d %0d %0d, commands %0d/%0d/%0d/%0d, half-end timeouts %0d, races %0d",
                 n_bypass[1], n_bypass[2], n_bypass[3], n_bypass[4],
                 n_commands[0], n_commands[1], n_commands[2], n_commands[3], n_half_end_timeout, n_races);
        $display("flushes owed %0d, released later %0d, releases at credits under 1 %0d, lowest credits %0d",
                 n_owed, n_owed_released, n_low_credit_releases, lowest_credits);

        // the run must reach every case it claims to test
        for (int k = 0; k < 4; k++)
            if (n_release[k] == 0)
                fail($sformatf("no release of reason %0d", k));
        for (int k = 1; k <= 5; k++)
            if (n_drop[k] == 0)
                fail($sformatf("no drop of reason %0d", k));
        for (int k = 1; k <= 4; k++)
            if (n_bypass[k] < 100)
                fail($sformatf("bypass distance %0d reached %0d times", k, n_bypass[k]));
        if (n_races < 25)
            fail($sformatf("only %0d timeout races", n_races));
        if (n_five_holes == 0 || n_late == 0 || n_split == 0)
            fail("five-hole release, late fill or split not reached");
        if (n_owed < 20 || n_owed_released < 10)
            fail($sformatf("only %0d flushes owed and %0d released later", n_owed, n_owed_released));
        if (n_low_credit_releases < 20)
            fail($sformatf("only %0d releases at credits under 1", n_low_credit_releases));

        if (errors == 0)
            $display("BENCH PASS (%0d slots checked)", checked);
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #(PHASES * (PHASE_CYCLES + 200) * 1.0);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
