module drain_lane #(
    parameter UNIT = 0,
    parameter STAGES = 0,
    parameter LOWER_SLOTS = 6,
    parameter UPPER_SLOTS = 6
) (
    input          clk,
    input          rst,
    input          test_enable,
    input  [1:0]   flush,
    output [1:0]   read_next,
    output [1:0]   read_enable,
    output [15:0]  read_address,
    input  [511:0] read_data,
    input  [9:0]   header_write,
    output [9:0]   header_read,
    input  [9:0]   desc_write,
    output [9:0]   desc_free,
    output [1:0]   payload_release,
    output [15:0]  payload_count,
    output         entry_valid,
    output [1:0]   entry_kind,
    output         entry_port,
    output [34:0]  entry_control,
    output [255:0] entry_data,
    output         mark_valid,
    output         mark_port,
    output [1:0]   mark_kind,
    output [3:0]   mark_words,
    output [7:0]   mark_length,
    output [5:0]   mark_target,
    input          lower_credit,
    input          upper_credit,
    input  [11:0]  slot_read,
    input  [7:0]   mark_head,
    input  [11:0]  retired,
    input  [1:0]   record_request
);

localparam ENTRY_HDR = 2'd0;
localparam ENTRY_PAY = 2'd1;
localparam ENTRY_REC = 2'd2;

localparam MARK_SEG = 2'd0;
localparam MARK_DROP = 2'd1;
localparam MARK_REL = 2'd2;

localparam IDLE = 3'd0;
localparam FETCH = 3'd1;
localparam LOAD = 3'd2;
localparam CALC = 3'd3;
localparam READY = 3'd4;
localparam MARK = 3'd5;

localparam [7:0] PAYLOAD_ROWS = 8'd224;
localparam [1:0] HEADER_PHASE = (UNIT - 3 - STAGES) & 3;

// per-port descriptor state
reg  [2:0]  state [0:1];
wire        desc_rel [0:1];
wire        desc_drop [0:1];
wire [6:0]  desc_flow [0:1];
wire [3:0]  desc_header_words [0:1];
wire [7:0]  desc_payload_words [0:1];
wire [7:0]  desc_header_length [0:1];
wire [7:0]  desc_seq [0:1];
wire [15:0] next_byte [0:1];
wire [12:0] count [0:1];
wire [7:0]  next_row [0:1];
reg  [7:0]  payload_base [0:1];

// next burst of each port
wire [6:0]  burst_end [0:1];
wire        burst_ends [0:1];
wire        burst_two_beats [0:1];
wire [1:0]  burst_words [0:1];
wire [1:0]  burst_uppers [0:1];

// per-port pointers and counts
reg  [4:0]  header_pointer [0:1];
reg  [4:0]  desc_pointer [0:1];
reg  [4:0]  record_pointer [0:1];
reg  [5:0]  slot_pointer [0:1];
reg  [7:0]  header_sent [0:1];
reg  [7:0]  header_needed [0:1];
reg  [3:0]  marks_sent [0:1];
reg  [5:0]  bursts_started [0:1];
reg         record_pending [0:1];
reg  [15:0] dropped [0:1];

// lane state
reg  [1:0]  phase;
reg         prefer;
reg         prefer_mark;
reg  [3:0]  lower_credits;
reg  [3:0]  upper_credits;
reg         burst_active;
wire        burst_port;
wire [7:0]  burst_row;
wire [1:0]  burst_position;
wire [1:0]  burst_last;
wire [6:0]  burst_flow;
wire [15:0] burst_start;
wire [6:0]  burst_stop;

// pipeline toward the SRAM and the arm
reg  [1:0]  stage1_read;
reg  [15:0] stage1_address;
reg         stage1_valid;
reg  [1:0]  stage1_kind;
reg         stage1_port;
reg  [34:0] stage1_control;
reg         stage1_desc;
reg         stage1_desc_port;
reg         stage1_mark;
reg         stage1_mark_port;
reg         stage2_valid;
reg  [1:0]  stage2_kind;
reg         stage2_port;
reg  [34:0] stage2_control;
reg         stage2_desc;
reg         stage2_desc_port;
reg         stage2_mark;
reg         stage2_mark_port;
reg         out_valid;
reg  [1:0]  out_kind;
reg         out_port;
reg  [34:0] out_control;
reg  [255:0] out_data;
reg         out_mark;
reg         out_mark_port;
reg  [1:0]  out_mark_kind;
reg  [3:0]  out_mark_words;
reg  [7:0]  out_mark_length;
reg  [5:0]  out_mark_target;

// candidates of each port
wire [1:0] can_header;
wire [1:0] can_record;
wire [1:0] can_burst;
wire [1:0] can_desc;
wire [1:0] can_mark;
wire [1:0] desc_take;
wire [1:0] mark_take;

// Candidates are registered a cycle ahead to keep the scheduler shallow, all
// but the credit check and a mark's own burst. Burst candidates come from the
// next state; a record taken in the last cycle is masked, since its state has
// not moved yet. Header words keep four cycles apart through the TDM slot.
// The port reset masks the candidates from its second cycle on; an
// operation issued in its first cycle finds the port's pointers cleared
// behind it and is harmless, like one issued just before.
reg        header_slot;
reg  [1:0] ready_header;
reg  [1:0] ready_record;
reg  [1:0] ready_burst;
reg  [1:0] ready_desc;
reg  [1:0] ready_mark;
reg  [1:0] took_record;
wire [1:0] want_header;
wire [1:0] want_record;
wire [1:0] want_burst;
wire [1:0] want_desc;
wire [1:0] want_mark;
wire [1:0] burst_take;

genvar i;
generate
    for (i = 0; i < 2; i = i + 1) begin : port_check
        wire [5:0] slots_used = slot_pointer[i] - slot_read[6 * i +: 6];
        wire [5:0] bursts_open = bursts_started[i] - retired[6 * i +: 6];
        wire [3:0] marks_open = marks_sent[i] - mark_head[4 * i +: 4];
        wire [7:0] header_lead = header_sent[i] - header_needed[i];
        wire lower_fits = lower_credits >= (burst_two_beats[i] ? 4'd2 : 4'd1);
        wire upper_fits = upper_credits >= {2'd0, burst_uppers[i]};
        wire own_burst = burst_active & (burst_port == i);

        assign want_header[i] = (header_pointer[i] != header_write[5 * i +: 5]) & ~slots_used[5];
        assign want_record[i] = record_pending[i] & ~dropped[i][record_pointer[i][3:0]];
        wire ready_next = (state[i] == CALC) | ((state[i] == READY) & ~burst_take[i]);
        assign want_burst[i] = ready_next & ~bursts_open[5] & (bursts_open != 6'd31);
        assign want_desc[i] = (state[i] == IDLE) & (desc_pointer[i] != desc_write[5 * i +: 5]);
        assign want_mark[i] = (state[i] == MARK) & ~marks_open[3] & ~header_lead[7];

        assign can_header[i] = header_slot & ready_header[i];
        assign can_record[i] = ready_record[i] & ~took_record[i];
        assign can_burst[i] = ready_burst[i] & lower_fits & upper_fits;
        assign can_desc[i] = ready_desc[i];
        assign can_mark[i] = ready_mark[i] & ~own_burst;
    end
endgenerate

always @(posedge clk) begin
    if (rst) begin
        header_slot <= 1'b0;
        ready_header <= 2'b00;
        ready_record <= 2'b00;
        ready_burst <= 2'b00;
        ready_desc <= 2'b00;
        ready_mark <= 2'b00;
    end else begin
        header_slot <= (phase == HEADER_PHASE - 2'd1);
        ready_header <= want_header & ~flush;
        ready_record <= want_record & ~flush;
        ready_burst <= want_burst & ~flush;
        ready_desc <= want_desc & ~desc_take & ~flush;
        ready_mark <= want_mark & ~mark_take & ~flush;
    end
end

// A descriptor fetch goes first on its SRAM. The main operation takes the
// other: a header word in its TDM slot, else a record, a burst in progress or
// a new burst. A header word, a record or a descriptor fetch may come between
// the words of a burst, since the lane buffer waits for a whole burst anyway. Every
// choice is a one-hot select per port, so that no port number is decoded on
// the way to the SRAM.
assign desc_take[0] = can_desc[0] & (prefer | ~can_desc[1]);
assign desc_take[1] = can_desc[1] & (~prefer | ~can_desc[0]);
wire [1:0] free = ~desc_take;

wire [1:0] header_ok = can_header & free;
wire [1:0] header_sel = {header_ok[1] & (prefer | ~header_ok[0]), header_ok[0] & (~prefer | ~header_ok[1])};
wire pick_header = |header_ok;
wire [1:0] record_ok = can_record & free;
wire [1:0] record_sel = {record_ok[1] & (prefer | ~record_ok[0]), record_ok[0] & (~prefer | ~record_ok[1])} & {2{~pick_header}};
wire pick_record = ~pick_header & (|record_ok);
wire burst_free = burst_port ? free[1] : free[0];
wire burst_next = burst_active & burst_free & ~pick_header & ~pick_record;
wire [1:0] next_sel = {burst_next & burst_port, burst_next & ~burst_port};
wire [1:0] burst_ok = can_burst & free;
wire [1:0] burst_sel = {burst_ok[1] & (prefer | ~burst_ok[0]), burst_ok[0] & (~prefer | ~burst_ok[1])}
                       & {2{~burst_active & ~pick_header & ~(|record_ok)}};
wire pick_burst = |burst_sel;
wire [1:0] main_sel = header_sel | next_sel | record_sel | burst_sel;
wire main_read = |main_sel;
wire main_port = main_sel[1];
wire word_issue = burst_next | pick_burst;
assign burst_take = burst_sel;

wire desc_issue = |desc_take;
wire desc_port = desc_take[1];

assign mark_take[0] = can_mark[0] & (~prefer_mark | ~can_mark[1]);
assign mark_take[1] = can_mark[1] & (prefer_mark | ~can_mark[0]);
wire mark_issue = |mark_take;
wire mark_port_pick = mark_take[1];

// words and rows of each choice, formed from registers in parallel
wire        next_final = (burst_position == burst_last);
wire [7:0]  next_row_after = (burst_row == PAYLOAD_ROWS - 8'd1) ? 8'd0 : burst_row + 8'd1;
wire [34:0] next_control = {burst_stop, burst_start, burst_flow, burst_position[1], next_final, 1'b0,
                            ~burst_position[0] & ~next_final, burst_position[0]};
reg  [7:0]  main_row [0:1];
reg  [34:0] main_control;
reg  [7:0]  row_after;
reg  [1:0]  position_after;
reg         word_final;
reg  [34:0] first_control [0:1];
reg  [7:0]  first_row_after [0:1];
reg         first_final [0:1];
integer w;
always @(*) begin
    for (w = 0; w < 2; w = w + 1) begin
        first_final[w] = (next_byte[w][6:5] == burst_end[w][6:5]);
        first_row_after[w] = (next_row[w] == PAYLOAD_ROWS - 8'd1) ? 8'd0 : next_row[w] + 8'd1;
        first_control[w] = {burst_end[w], next_byte[w], desc_flow[w], next_byte[w][6], first_final[w], 1'b1,
                            ~next_byte[w][5] & ~first_final[w], next_byte[w][5]};
        main_row[w] = ({8{header_sel[w]}} & {4'b1110, header_pointer[w][3:0]})
                      | ({8{record_sel[w]}} & {4'b1111, record_pointer[w][3:0]})
                      | ({8{burst_sel[w]}} & next_row[w])
                      | ({8{next_sel[w]}} & burst_row)
                      | ({8{~main_sel[w]}} & {4'b1111, desc_pointer[w][3:0]});
    end
    main_control = ({35{burst_next}} & next_control)
                   | ({35{burst_sel[0]}} & first_control[0])
                   | ({35{burst_sel[1]}} & first_control[1])
                   | ({35{header_sel[0]}} & {30'd0, slot_pointer[0][4:0]})
                   | ({35{header_sel[1]}} & {30'd0, slot_pointer[1][4:0]});
    row_after = ({8{burst_next}} & next_row_after)
                | ({8{burst_sel[0]}} & first_row_after[0])
                | ({8{burst_sel[1]}} & first_row_after[1]);
    position_after = ({2{burst_next}} & (burst_position + 2'd1))
                     | ({2{burst_sel[0]}} & (next_byte[0][6:5] + 2'd1))
                     | ({2{burst_sel[1]}} & (next_byte[1][6:5] + 2'd1));
    word_final = (burst_next & next_final) | (burst_sel[0] & first_final[0]) | (burst_sel[1] & first_final[1]);
end

wire [1:0] main_kind = word_issue ? ENTRY_PAY : (pick_header ? ENTRY_HDR : ENTRY_REC);
wire [1:0] read_request = main_sel | desc_take;

// TDM phase for header words at the header SRAMs
always @(posedge clk) begin
    if (rst) begin
        phase <= 2'd0;
    end else begin
        phase <= phase + 2'd1;
    end
end

always @(posedge clk) begin
    if (rst) begin
        took_record <= 2'b00;
    end else begin
        took_record <= record_sel;
    end
end

// round robin
always @(posedge clk) begin
    if (rst) begin
        prefer <= 1'b0;
    end else if (pick_header | pick_record | pick_burst) begin
        prefer <= header_sel[0] | record_sel[0] | burst_sel[0];
    end
end

always @(posedge clk) begin
    if (rst) begin
        prefer_mark <= 1'b0;
    end else if (mark_issue) begin
        prefer_mark <= ~mark_port_pick;
    end
end

// Lane buffer credits: the count after a take of either port is worked out
// ahead, and the take selects it.
wire [3:0] lower_back = lower_credits + {3'd0, lower_credit};
wire [3:0] upper_back = upper_credits + {3'd0, upper_credit};
reg  [3:0] lower_left [0:1];
reg  [3:0] upper_left [0:1];
integer t;
always @(*) begin
    for (t = 0; t < 2; t = t + 1) begin
        lower_left[t] = lower_back - (burst_two_beats[t] ? 4'd2 : 4'd1);
        upper_left[t] = upper_back - {2'd0, burst_uppers[t]};
    end
end

always @(posedge clk) begin
    if (rst) begin
        lower_credits <= LOWER_SLOTS;
        upper_credits <= UPPER_SLOTS;
    end else if (burst_take[0]) begin
        lower_credits <= lower_left[0];
        upper_credits <= upper_left[0];
    end else if (burst_take[1]) begin
        lower_credits <= lower_left[1];
        upper_credits <= upper_left[1];
    end else begin
        lower_credits <= lower_back;
        upper_credits <= upper_back;
    end
end

// burst in progress: the row and word move every word, the rest is set as
// the burst starts
always @(posedge clk) begin
    if (rst) begin
        burst_active <= 1'b0;
    end else if (word_issue) begin
        burst_active <= ~word_final;
    end
end

hold_reg #(
    .WIDTH (10)
) u_burst_word (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (word_issue),
    .data        ({row_after, position_after}),
    .value       ({burst_row, burst_position})
);

hold_reg #(
    .WIDTH (33)
) u_burst (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (pick_burst),
    .data        (burst_sel[1] ? {1'b1, burst_end[1][6:5], desc_flow[1], next_byte[1], burst_end[1]}
                               : {1'b0, burst_end[0][6:5], desc_flow[0], next_byte[0], burst_end[0]}),
    .value       ({burst_port, burst_last, burst_flow, burst_start, burst_stop})
);

// per-port descriptor processing
generate
    for (i = 0; i < 2; i = i + 1) begin : port_flow
        wire taken_burst = burst_take[i];
        wire taken_header = header_sel[i];
        wire taken_record = record_sel[i];
        wire taken_desc = desc_take[i];
        wire taken_mark = mark_take[i];
        wire captured = stage2_desc & (stage2_desc_port == i);
        wire [255:0] word = read_data[256 * i +: 256];
        wire [12:0] offset = next_byte[i][12:0] - {desc_seq[i], 5'd0};
        wire [8:0] first_row = {1'b0, payload_base[i]} + {1'b0, offset[12:5]};
        wire [7:0] words_freed = desc_rel[i] ? 8'd0 : desc_payload_words[i];
        wire [8:0] base_after = {1'b0, payload_base[i]} + {1'b0, words_freed};
        // From LOAD on, the count holds the bytes left less one, so that the
        // last byte of a burst is a plain sum with the start. A burst that
        // does not end the segment runs to the 128-byte boundary.
        wire [7:0] reach = {1'b0, next_byte[i][6:0]} + {1'b0, count[i][6:0]};
        wire       ends = (count[i][12:7] == 6'd0) & ~reach[7];
        wire [6:0] stop = ends ? reach[6:0] : 7'd127;
        wire [5:0] count_high = reach[7] ? count[i][12:7] : count[i][12:7] - 6'd1;
        wire [1:0] first_word = next_byte[i][6:5];
        wire [1:0] last_word = stop[6:5];
        wire [1:0] words = last_word - first_word;
        wire [8:0] row_sum = {1'b0, next_row[i]} + {6'd0, burst_words[i]} + 9'd1;

        always @(posedge clk) begin
            if (rst | flush[i]) begin
                state[i] <= IDLE;
            end else begin
                case (state[i])
                    IDLE: begin
                        if (taken_desc) begin
                            state[i] <= FETCH;
                        end
                    end
                    FETCH: begin
                        if (captured) begin
                            state[i] <= LOAD;
                        end
                    end
                    LOAD: begin
                        if (desc_rel[i] | desc_drop[i] | (count[i] == 13'd0)) begin
                            state[i] <= MARK;
                        end else begin
                            state[i] <= CALC;
                        end
                    end
                    CALC: begin
                        state[i] <= READY;
                    end
                    READY: begin
                        if (taken_burst) begin
                            state[i] <= burst_ends[i] ? MARK : CALC;
                        end
                    end
                    MARK: begin
                        if (taken_mark) begin
                            state[i] <= IDLE;
                        end
                    end
                    default: begin
                        state[i] <= IDLE;
                    end
                endcase
            end
        end

        // descriptor fields
        hold_reg #(
            .WIDTH (37)
        ) u_fields (
            .clk         (clk),
            .test_enable (test_enable),
            .load        (captured),
            .data        ({word[31], word[7], word[6:0], word[11:8], word[19:12], word[27:20], word[44:37]}),
            .value       ({desc_rel[i], desc_drop[i], desc_flow[i], desc_header_words[i], desc_payload_words[i],
                           desc_header_length[i], desc_seq[i]})
        );

        // position in the written range
        reg  [28:0] position_in;
        always @(*) begin
            if (captured) begin
                position_in = {word[95:80], word[31] ? 13'd0 : word[124:112]};
            end else if (state[i] == LOAD) begin
                position_in = {next_byte[i], count[i] - 13'd1};
            end else begin
                position_in = {next_byte[i][15:7] + 9'd1, 7'd0, count_high, reach[6:0]};
            end
        end
        wire [8:0]  row_in = (state[i] == LOAD) ? first_row : row_sum;

        hold_reg #(
            .WIDTH (29)
        ) u_position (
            .clk         (clk),
            .test_enable (test_enable),
            .load        (captured | (state[i] == LOAD) | taken_burst),
            .data        (position_in),
            .value       ({next_byte[i], count[i]})
        );

        hold_reg #(
            .WIDTH (8)
        ) u_row (
            .clk         (clk),
            .test_enable (test_enable),
            .load        ((state[i] == LOAD) | taken_burst),
            .data        ((row_in >= {1'b0, PAYLOAD_ROWS}) ? row_in[7:0] - PAYLOAD_ROWS : row_in[7:0]),
            .value       (next_row[i])
        );

        // next burst
        hold_reg #(
            .WIDTH (13)
        ) u_next (
            .clk         (clk),
            .test_enable (test_enable),
            .load        (state[i] == CALC),
            .data        ({words, stop, ends, stop[6] ^ next_byte[i][6],
                           {1'b0, (first_word <= 2'd1) & (last_word >= 2'd1)} + {1'b0, last_word == 2'd3}}),
            .value       ({burst_words[i], burst_end[i], burst_ends[i], burst_two_beats[i], burst_uppers[i]})
        );

        // payload ring base
        always @(posedge clk) begin
            if (rst | flush[i]) begin
                payload_base[i] <= 8'd0;
            end else if (taken_mark) begin
                payload_base[i] <= (base_after >= {1'b0, PAYLOAD_ROWS}) ? base_after[7:0] - PAYLOAD_ROWS : base_after[7:0];
            end
        end

        // pointers
        always @(posedge clk) begin
            if (rst | flush[i]) begin
                header_pointer[i] <= 5'd0;
                slot_pointer[i] <= 6'd0;
                header_sent[i] <= 8'd0;
            end else if (taken_header) begin
                header_pointer[i] <= header_pointer[i] + 5'd1;
                slot_pointer[i] <= slot_pointer[i] + 6'd1;
                header_sent[i] <= header_sent[i] + 8'd1;
            end
        end

        always @(posedge clk) begin
            if (rst | flush[i]) begin
                header_needed[i] <= 8'd0;
            end else if ((state[i] == LOAD) & ~desc_rel[i]) begin
                header_needed[i] <= header_needed[i] + {4'd0, desc_header_words[i]};
            end
        end

        always @(posedge clk) begin
            if (rst | flush[i]) begin
                desc_pointer[i] <= 5'd0;
            end else if (taken_mark) begin
                desc_pointer[i] <= desc_pointer[i] + 5'd1;
            end
        end

        // Dropped segments post no record, so the record pointer steps over
        // their descriptor slots on its own.
        wire skip = dropped[i][record_pointer[i][3:0]];

        always @(posedge clk) begin
            if (rst | flush[i]) begin
                record_pointer[i] <= 5'd0;
            end else if (taken_record | skip) begin
                record_pointer[i] <= record_pointer[i] + 5'd1;
            end
        end

        always @(posedge clk) begin
            if (rst | flush[i]) begin
                dropped[i] <= 16'd0;
            end else begin
                if (skip) begin
                    dropped[i][record_pointer[i][3:0]] <= 1'b0;
                end
                if (taken_mark & desc_drop[i] & ~desc_rel[i]) begin
                    dropped[i][desc_pointer[i][3:0]] <= 1'b1;
                end
            end
        end

        always @(posedge clk) begin
            if (rst | flush[i]) begin
                record_pending[i] <= 1'b0;
            end else if (record_request[i]) begin
                record_pending[i] <= 1'b1;
            end else if (taken_record) begin
                record_pending[i] <= 1'b0;
            end
        end

        always @(posedge clk) begin
            if (rst | flush[i]) begin
                marks_sent[i] <= 4'd0;
            end else if (taken_mark) begin
                marks_sent[i] <= marks_sent[i] + 4'd1;
            end
        end

        // bursts in flight count across a port reset, so their responses still retire
        always @(posedge clk) begin
            if (rst) begin
                bursts_started[i] <= 6'd0;
            end else if (taken_burst) begin
                bursts_started[i] <= bursts_started[i] + 6'd1;
            end
        end

        assign header_read[5 * i +: 5] = header_pointer[i];
        assign desc_free[5 * i +: 5] = record_pointer[i];
        assign payload_release[i] = taken_mark;
        assign payload_count[8 * i +: 8] = words_freed;
    end
endgenerate

// mark fields of the chosen port
// The fields of a mark are read from its port as it leaves the lane: the
// port's descriptor and burst count stay put until its next descriptor is
// captured, at least two cycles later.
wire       out_port_pick = stage2_mark_port;
wire [1:0] out_kind_pick = desc_rel[out_port_pick] ? MARK_REL : (desc_drop[out_port_pick] ? MARK_DROP : MARK_SEG);

// stage 1: SRAM request
always @(posedge clk) begin
    if (rst) begin
        stage1_read <= 2'b00;
        stage1_valid <= 1'b0;
        stage1_desc <= 1'b0;
        stage1_mark <= 1'b0;
    end else begin
        stage1_read <= read_request;
        stage1_valid <= main_read;
        stage1_desc <= desc_issue;
        stage1_mark <= mark_issue;
    end
end

always @(posedge clk) begin
    stage1_address[7:0] <= main_row[0];
    stage1_address[15:8] <= main_row[1];
    stage1_kind <= main_kind;
    stage1_port <= main_port;
    stage1_control <= main_control;
    stage1_desc_port <= desc_port;
    stage1_mark_port <= mark_port_pick;
end

// stage 2: SRAM access
always @(posedge clk) begin
    if (rst) begin
        stage2_valid <= 1'b0;
        stage2_desc <= 1'b0;
        stage2_mark <= 1'b0;
    end else begin
        stage2_valid <= stage1_valid;
        stage2_desc <= stage1_desc;
        stage2_mark <= stage1_mark;
    end
end

always @(posedge clk) begin
    stage2_kind <= stage1_kind;
    stage2_port <= stage1_port;
    stage2_control <= stage1_control;
    stage2_desc_port <= stage1_desc_port;
    stage2_mark_port <= stage1_mark_port;
end

// lane output register
always @(posedge clk) begin
    if (rst) begin
        out_valid <= 1'b0;
        out_mark <= 1'b0;
    end else begin
        out_valid <= stage2_valid;
        out_mark <= stage2_mark;
    end
end

always @(posedge clk) begin
    out_kind <= stage2_kind;
    out_port <= stage2_port;
    out_control <= stage2_control;
    out_data <= stage2_port ? read_data[511:256] : read_data[255:0];
    out_mark_port <= stage2_mark_port;
    out_mark_kind <= out_kind_pick;
    out_mark_words <= desc_header_words[out_port_pick];
    out_mark_length <= desc_header_length[out_port_pick];
    out_mark_target <= bursts_started[out_port_pick];
end

assign read_next = read_request;
assign read_enable = stage1_read;
assign read_address = stage1_address;
assign entry_valid = out_valid;
assign entry_kind = out_kind;
assign entry_port = out_port;
assign entry_control = out_control;
assign entry_data = out_data;
assign mark_valid = out_mark;
assign mark_port = out_mark_port;
assign mark_kind = out_mark_kind;
assign mark_words = out_mark_words;
assign mark_length = out_mark_length;
assign mark_target = out_mark_target;

endmodule
