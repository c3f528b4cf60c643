module ring_wr (
    input           clk,
    input           rst,
    input           test_enable,
    input  [7:0]    flush,
    input  [3:0]    entry_valid,
    input  [7:0]    entry_kind,
    input  [3:0]    entry_port,
    input  [19:0]   entry_slot,
    input  [1023:0] entry_data,
    input  [3:0]    mark_valid,
    input  [3:0]    mark_port,
    input  [7:0]    mark_kind,
    input  [15:0]   mark_words,
    input  [31:0]   mark_length,
    input  [23:0]   mark_target,
    output [47:0]   slot_read,
    output [31:0]   mark_head,
    output [47:0]   retired,
    output [7:0]    record_request,
    input           payload0_valid,
    input  [2:0]    payload0_port,
    input           payload0_error,
    input           payload1_valid,
    input  [2:0]    payload1_port,
    input           payload1_error,
    input  [447:0]  header_base,
    input  [31:0]   header_size,
    input  [127:0]  header_consumed,
    input  [471:0]  completion_base,
    input  [31:0]   completion_size,
    input  [127:0]  completion_consumed,
    output [127:0]  header_produced,
    output [127:0]  completion_produced,
    output [7:0]    error_event,
    output [63:0]   hm_awaddr,
    output [7:0]    hm_awlen,
    output [2:0]    hm_awsize,
    output [1:0]    hm_awburst,
    output [3:0]    hm_awid,
    output          hm_awvalid,
    input           hm_awready,
    output [255:0]  hm_wdata,
    output [31:0]   hm_wstrb,
    output          hm_wlast,
    output          hm_wvalid,
    input           hm_wready,
    input  [3:0]    hm_bid,
    input  [1:0]    hm_bresp,
    input           hm_bvalid,
    output          hm_bready
);

localparam ENTRY_HDR = 2'd0;
localparam ENTRY_REC = 2'd2;
localparam MARK_SEG = 2'd0;
localparam MARK_DROP = 2'd1;
localparam MARK_REL = 2'd2;
localparam DATA_DEPTH = 3;
localparam ADDRESS_DEPTH = 3;

// marker queues
reg  [3:0]   queue_write [0:7];
reg  [3:0]   queue_header [0:7];
reg  [3:0]   queue_read [0:7];

// per-port producers and scoreboard
reg  [15:0]  header_index [0:7];
reg  [15:0]  completion_index [0:7];
reg  [15:0]  record_index [0:7];
reg          header_room [0:7];
reg          completion_room [0:7];
reg          header_spare [0:7];
reg          completion_spare [0:7];
reg          header_step_q [0:7];
reg          header_moved_q [0:7];
reg          completion_step_q [0:7];
reg          completion_moved_q [0:7];
reg          header_taken [0:7];
reg  [5:0]   slot_pointer [0:7];
reg  [5:0]   payload_answered [0:7];
reg  [5:0]   payload_retired [0:7];
reg  [31:0]  payload_errors [0:7];
reg  [4:0]   master_issued [0:7];
reg  [4:0]   master_answered [0:7];
reg  [4:0]   master_retired [0:7];
reg  [15:0]  master_errors [0:7];
reg  [15:0]  record_open [0:7];
reg          error_pending [0:7];
reg          error_event_q [0:7];
reg          request_ready [0:7];
reg          window_open [0:7];

// record registers, one per lane
reg  [3:0]   record_valid;
reg  [3:0]   record_held;
reg  [3:0]   record_fetch;
reg  [3:0]   record_port;
wire [1023:0] record_data;
reg  [7:0]   request_q;
reg  [3:0]   fetch_turn;

// grant, chosen a cycle ahead and held until the engine takes it
reg          grant_valid;
reg          grant_record;
reg  [7:0]   grant_port;
reg  [3:0]   grant_lane;
reg  [7:0]   taken_last;
reg  [7:0]   header_turn;
reg  [3:0]   record_turn;
reg          last_record;
reg  [1:0]   header_count;

// write engine
reg          engine_reading;
reg          engine_pushing;
reg          engine_last;
wire         engine_record;
wire [2:0]   engine_port;
wire [1:0]   engine_lane;
reg  [3:0]   engine_rows;
reg  [4:0]   engine_slot;
wire [3:0]   engine_words;
wire [4:0]   engine_length;
wire [1:0]   engine_kind;
wire         engine_phase;
wire         engine_error;
wire [15:0]  engine_record_index;
reg          engine_cancel;
reg  [7:0]   header_busy;

// header reads in flight and the write data queue
reg          read_valid;
reg          read_landing;
reg          read_last;
reg  [5:0]   read_bytes;
wire [256*DATA_DEPTH-1:0] data_queue;
wire [7*DATA_DEPTH-1:0]   data_meta;
reg  [1:0]   data_tail;
reg  [1:0]   data_count;

// write addresses
reg  [1:0]   address_count;
reg          address_staged;

// AXI outputs
wire         address_ready;
wire [58:0]  address_block;
wire [3:0]   address_length;
wire [2:0]   address_port;
wire         data_ready;
reg          bready_q;
reg          answer_valid;
reg  [2:0]   answer_port;
reg          answer_error;
// header words from the lanes, one lane a cycle by the lanes' TDM phases
wire [3:0] header_entry;
genvar k;
generate
    for (k = 0; k < 4; k = k + 1) begin : lane_entry
        assign header_entry[k] = entry_valid[k] & (entry_kind[2 * k +: 2] == ENTRY_HDR);
    end
endgenerate

wire header_arrive = |header_entry;
wire [1:0] header_lane = {header_entry[3] | header_entry[2], header_entry[3] | header_entry[1]};
reg  [5:0]   header_place;
reg  [255:0] header_word;
integer h;
always @(*) begin
    header_place = 6'd0;
    header_word = 256'd0;
    for (h = 0; h < 4; h = h + 1) begin
        header_place = header_place | ({entry_port[h], entry_slot[5 * h +: 5]} & {6{header_entry[h]}});
        header_word = header_word | (entry_data[256 * h +: 256] & {256{header_entry[h]}});
    end
end

// Header words are registered at the arm before the write, so that the read
// decision depends on a local register only. A marker reaches its queue no
// earlier than its last header word, so the write still leads the read.
reg          header_write;
reg  [7:0]   header_row;
reg  [255:0] header_data;

always @(posedge clk) begin
    if (rst) begin
        header_write <= 1'b0;
    end else begin
        header_write <= header_arrive;
    end
end

always @(posedge clk) begin
    header_row <= {header_lane, header_place};
    header_data <= header_word;
end

// header SRAM pair: low and high halves of each header word
// The engine reads a header a row a cycle, or writes a record in one cycle,
// while the write data queue has room.
// The engine's control runs on its own small registers: a copy of the read
// landing flag, the last-row flag and the kind of the job in progress, away
// from the wide loads of the data path.
wire data_room = (data_count == 2'd0) | (data_count == 2'd1) | ((data_count == 2'd2) & ~read_landing);
wire read_issue = engine_reading & ~header_write & data_room;
wire read_final = read_issue & engine_last;
wire record_push = engine_pushing & ~read_landing & data_room;
wire [7:0] read_row = {engine_port, engine_slot};
wire [127:0] low_out;
wire [127:0] high_out;

sram_256x128 u_header_low (
    .clk        (clk),
    .enable     (header_write | read_issue),
    .write      (header_write),
    .address    (header_write ? header_row : read_row),
    .write_data (header_data[127:0]),
    .read_data  (low_out)
);

sram_256x128 u_header_high (
    .clk        (clk),
    .enable     (header_write | read_issue),
    .write      (header_write),
    .address    (header_write ? header_row : read_row),
    .write_data (header_data[255:128]),
    .read_data  (high_out)
);

// The engine takes the held grant as it comes free. Its address goes to the
// address queue, so the engine never waits for the address channel.
wire engine_finish = read_final | record_push;
wire engine_free = (~engine_reading & ~engine_pushing) | engine_finish;
wire address_space = ({1'b0, address_count} + {2'b0, address_staged}) < ADDRESS_DEPTH;
reg  granted_flush;
integer f;
always @(*) begin
    granted_flush = 1'b0;
    for (f = 0; f < 8; f = f + 1) begin
        granted_flush = granted_flush | (flush[f] & grant_port[f]);
    end
end
wire grant_drop = grant_valid & granted_flush;
wire take = grant_valid & ~granted_flush & engine_free & address_space;
wire take_header = take & ~grant_record;
wire take_record = take & grant_record;

// Arbitration by round robin within records and within headers, from
// registered requests. The winner is held until the engine takes it. While
// both kinds wait, jobs follow the kind of the last job taken, so that a
// record does not wait behind the last header row, but a record goes next
// after three headers in a row. The port held and the port taken in the last
// cycle are left out while their state moves.
wire [7:0] header_candidate;
wire [3:0] record_candidate;
wire [7:0] fetch_want;
wire [7:0] blocked = ({8{grant_valid}} & grant_port) | taken_last;
wire [7:0] header_choice;
wire [3:0] lane_choice;
reg  [7:0] header_passed;
reg  [3:0] lane_passed;
reg  [7:0] record_choice;

round_robin #(
    .WIDTH (8)
) u_header_turn (
    .request (header_candidate),
    .prefer  (header_turn),
    .grant   (header_choice)
);

round_robin #(
    .WIDTH (4)
) u_record_turn (
    .request (record_candidate),
    .prefer  (record_turn),
    .grant   (lane_choice)
);

integer c;
always @(*) begin
    for (c = 0; c < 4; c = c + 1) begin
        record_choice[2 * c] = lane_choice[c] & ~record_port[c];
        record_choice[2 * c + 1] = lane_choice[c] & record_port[c];
    end
end

// turns after the held grant: the positions above it
always @(*) begin
    header_passed[0] = 1'b0;
    for (c = 1; c < 8; c = c + 1) begin
        header_passed[c] = header_passed[c - 1] | grant_port[c - 1];
    end
    lane_passed[0] = 1'b0;
    for (c = 1; c < 4; c = c + 1) begin
        lane_passed[c] = lane_passed[c - 1] | grant_lane[c - 1];
    end
end

wire any_record = |record_candidate;
wire any_header = |header_candidate;

// The next grant follows the kind of the held one, which is taken before it,
// so that only the load depends on the take.
wire follow_record = grant_valid ? grant_record : last_record;
wire header_long = grant_valid ? (~grant_record & header_count[1]) : (header_count == 2'd3);
wire pick_record = any_record & (follow_record | header_long | ~any_header);
wire choose = ~grant_valid | take | granted_flush;

always @(posedge clk) begin
    if (rst) begin
        grant_valid <= 1'b0;
        last_record <= 1'b0;
        header_count <= 2'd0;
        taken_last <= 8'd0;
        header_turn <= 8'd0;
        record_turn <= 4'd0;
    end else begin
        taken_last <= {8{take}} & grant_port;
        if (choose) begin
            grant_valid <= any_record | any_header;
        end
        if (take) begin
            last_record <= grant_record;
            if (grant_record) begin
                header_count <= 2'd0;
            end else if (header_count != 2'd3) begin
                header_count <= header_count + 2'd1;
            end
        end
        if (take_header) begin
            header_turn <= header_passed;
        end
        if (take_record) begin
            record_turn <= lane_passed;
        end
    end
end

always @(posedge clk) begin
    if (choose) begin
        grant_record <= pick_record;
        grant_port <= pick_record ? record_choice : header_choice;
        grant_lane <= lane_choice;
    end
end

// per-port state
wire [65:0] port_job [0:7];
genvar p;
genvar e;
generate
    for (p = 0; p < 8; p = p + 1) begin : port_state
        localparam integer LANE = p / 2;
        localparam integer LANE_BIT = p % 2;
        wire        mark_in = mark_valid[LANE] & (mark_port[LANE] == LANE_BIT[0]) & ~flush[p];
        wire [159:0] marks;
        wire [39:0]  targets;
        wire [19:0]  mark_entry = {mark_kind[2 * LANE +: 2], mark_words[4 * LANE +: 4], mark_length[8 * LANE +: 8], mark_target[6 * LANE +: 6]};
        reg  [24:0]  header_marker;
        reg  [24:0]  head_marker;
        integer      r;
        always @(*) begin
            header_marker = 25'd0;
            head_marker = 25'd0;
            for (r = 0; r < 8; r = r + 1) begin
                header_marker = header_marker | ({marks[20 * r +: 20], targets[5 * r +: 5]} & {25{queue_header[p][2:0] == r[2:0]}});
                head_marker = head_marker | ({marks[20 * r +: 20], targets[5 * r +: 5]} & {25{queue_read[p][2:0] == r[2:0]}});
            end
        end
        wire [1:0]  header_kind = header_marker[24:23];
        wire [3:0]  header_words = header_marker[22:19];
        wire [1:0]  head_kind_here = head_marker[24:23];
        wire [5:0]  head_burst = head_marker[10:5];
        wire [4:0]  head_master = head_marker[4:0];
        wire        header_pending = (queue_header[p] != queue_write[p]) & ~flush[p];
        wire        head_pending = (queue_read[p] != queue_write[p]) & ~flush[p];
        wire        head_done = (queue_read[p] != queue_header[p]) & ~flush[p];
        wire        engine_here = header_busy[p];
        wire [4:0]  master_open = master_issued[p] - master_retired[p];
        wire        header_grant = take_header & grant_port[p];
        wire        record_grant = take_record & grant_port[p];
        wire        header_space = (~header_step_q[p] & ~header_moved_q[p] & header_room[p])
                                   | ((header_step_q[p] ^ header_moved_q[p]) & header_spare[p]);
        wire        completion_space = ~completion_step_q[p] & (completion_moved_q[p] ? completion_spare[p] : completion_room[p]);
        wire        seg_ready = (header_kind == MARK_SEG) & ~header_taken[p] & header_space;
        wire        step_drop = header_pending & (header_kind == MARK_DROP) & ~engine_here;
        wire        step_rel = header_pending & (header_kind == MARK_REL);
        wire        step_empty = header_pending & seg_ready & (header_words == 4'd0);
        wire        header_step = step_drop | step_rel | step_empty | header_taken[p];
        wire        pop_drop = head_done & (head_kind_here == MARK_DROP);
        wire        master_in = answer_valid & (answer_port == p);
        wire        master_bad = master_in & answer_error;
        wire        record_answer = master_in & record_open[p][master_answered[p][3:0]];
        // A record waits for the payload bursts and hm_ writes started before its
        // mark, not for the port's earlier records: responses of one port come in
        // order, so a record's own error is reported in the first record of the
        // port that the engine takes after it.
        wire        head_retired = (payload_retired[p] == head_burst) & (master_retired[p] == head_master);
        wire        lane_busy = record_valid[LANE] | record_held[LANE] | record_fetch[LANE] | request_q[2 * LANE] | request_q[2 * LANE + 1];
        wire        fetch_ready = head_done & (head_kind_here != MARK_DROP) & head_retired & completion_space & ~lane_busy;
        wire        payload_in = (payload0_valid & (payload0_port == p)) | (payload1_valid & (payload1_port == p));
        wire        payload_bad = (payload0_valid & (payload0_port == p) & payload0_error)
                                  | (payload1_valid & (payload1_port == p) & payload1_error);
        wire        step_payload = (payload_retired[p] != payload_answered[p]) & ~(head_pending & (payload_retired[p] == head_burst));
        wire        step_master = (master_retired[p] != master_answered[p]) & ~(head_done & (master_retired[p] == head_master));
        wire        step_error = (step_payload & payload_errors[p][payload_retired[p][4:0]])
                                 | (step_master & master_errors[p][master_retired[p][3:0]]);
        wire [15:0] header_fill = header_index[p] - header_consumed[16 * p +: 16];
        wire [15:0] completion_fill = completion_index[p] - completion_consumed[16 * p +: 16];
        wire [15:0] header_limit = 16'hffff << header_size[4 * p +: 4];
        wire [15:0] completion_limit = 16'hffff << completion_size[4 * p +: 4];
        wire        open = ~master_open[4] & (master_open != 5'd15);

        // requests and the write window are registered for the arbitration
        wire header_want = header_pending & seg_ready & (header_words != 4'd0) & open;

        always @(posedge clk) begin
            if (rst) begin
                request_ready[p] <= 1'b0;
                window_open[p] <= 1'b0;
            end else begin
                request_ready[p] <= header_want;
                window_open[p] <= open;
            end
        end

        assign header_candidate[p] = request_ready[p] & ~blocked[p] & ~flush[p] & ~engine_here;

        // fields of a job of this port
        wire [3:0]  completion_shift = completion_size[4 * p +: 4];
        wire [15:0] header_masked = header_index[p] & ~header_limit;
        wire [15:0] completion_masked = completion_index[p] & ~completion_limit;
        wire        phase = ~completion_index[p][completion_shift];

        assign port_job[p] = {head_kind_here, phase, error_pending[p], record_index[p], header_words, header_marker[15:11],
                              slot_pointer[p][4:0], header_masked, completion_masked};

        // marker queue; the write target is set as the header step passes
        wire [4:0] target_in = master_issued[p] + {4'd0, header_taken[p] | completion_step_q[p]};

        for (e = 0; e < 8; e = e + 1) begin : entry
            hold_reg #(
                .WIDTH (20)
            ) u_mark (
                .clk         (clk),
                .test_enable (test_enable),
                .load        (mark_in & (queue_write[p][2:0] == e)),
                .data        (mark_entry),
                .value       (marks[20 * e +: 20])
            );

            hold_reg #(
                .WIDTH (5)
            ) u_target (
                .clk         (clk),
                .test_enable (test_enable),
                .load        (header_step & (queue_header[p][2:0] == e)),
                .data        (target_in),
                .value       (targets[5 * e +: 5])
            );
        end

        always @(posedge clk) begin
            if (rst | flush[p]) begin
                queue_write[p] <= 4'd0;
                queue_header[p] <= 4'd0;
                queue_read[p] <= 4'd0;
            end else begin
                queue_write[p] <= queue_write[p] + {3'd0, mark_in};
                queue_header[p] <= queue_header[p] + {3'd0, header_step};
                queue_read[p] <= queue_read[p] + {3'd0, pop_drop | completion_step_q[p]};
            end
        end

        // The engine takes a job in one cycle and the port's state moves in the
        // next, from registered steps. A ring room is registered from the
        // producer index, so it misses the steps of the last two cycles: after
        // one such step the port needs a spare entry, after two it waits.
        always @(posedge clk) begin
            if (rst) begin
                header_taken[p] <= 1'b0;
                header_step_q[p] <= 1'b0;
                header_moved_q[p] <= 1'b0;
                completion_step_q[p] <= 1'b0;
                completion_moved_q[p] <= 1'b0;
            end else begin
                header_taken[p] <= header_grant;
                header_step_q[p] <= step_empty | header_grant;
                header_moved_q[p] <= header_step_q[p];
                completion_step_q[p] <= record_grant;
                completion_moved_q[p] <= completion_step_q[p];
            end
        end

        // header ring producer
        always @(posedge clk) begin
            if (rst) begin
                header_index[p] <= 16'd0;
            end else if (header_step_q[p]) begin
                header_index[p] <= header_index[p] + 16'd1;
            end
        end

        always @(posedge clk) begin
            if (rst) begin
                header_room[p] <= 1'b0;
                completion_room[p] <= 1'b0;
                header_spare[p] <= 1'b0;
                completion_spare[p] <= 1'b0;
            end else begin
                header_room[p] <= ((header_fill & header_limit) == 16'd0);
                completion_room[p] <= ((completion_fill & completion_limit) == 16'd0);
                header_spare[p] <= ((header_fill & header_limit) == 16'd0) & ((header_fill | header_limit) != 16'hffff);
                completion_spare[p] <= ((completion_fill & completion_limit) == 16'd0) & ((completion_fill | completion_limit) != 16'hffff);
            end
        end

        // header slots freed by drops and by the engine's last read
        always @(posedge clk) begin
            if (rst | flush[p]) begin
                slot_pointer[p] <= 6'd0;
            end else if (step_drop) begin
                slot_pointer[p] <= slot_pointer[p] + {2'd0, header_words};
            end else if (read_final & (engine_port == p) & ~engine_cancel) begin
                slot_pointer[p] <= slot_pointer[p] + {2'd0, engine_words};
            end
        end

        // completion ring producer
        always @(posedge clk) begin
            if (rst) begin
                completion_index[p] <= 16'd0;
            end else if (completion_step_q[p]) begin
                completion_index[p] <= completion_index[p] + 16'd1;
            end
        end

        // A port reset discards records whose headers were already written, so
        // the record index restarts from the header producer.
        always @(posedge clk) begin
            if (rst) begin
                record_index[p] <= 16'd0;
            end else if (flush[p]) begin
                record_index[p] <= header_index[p];
            end else if (completion_step_q[p] & (head_kind_here == MARK_SEG)) begin
                record_index[p] <= record_index[p] + 16'd1;
            end
        end

        // one fetch a lane, the two ports in turn
        wire fetch_first = ~fetch_want[p ^ 1] | (fetch_turn[LANE] == LANE_BIT[0]);

        always @(posedge clk) begin
            if (rst) begin
                request_q[p] <= 1'b0;
            end else begin
                request_q[p] <= fetch_ready & fetch_first;
            end
        end

        // payload bursts, retired in order
        always @(posedge clk) begin
            if (rst) begin
                payload_answered[p] <= 6'd0;
                payload_retired[p] <= 6'd0;
            end else begin
                payload_answered[p] <= payload_answered[p] + {5'd0, payload_in};
                payload_retired[p] <= payload_retired[p] + {5'd0, step_payload};
            end
        end

        // error flags by position, cleared as the retire pointer passes
        wire [31:0] payload_set = {31'd0, payload_in & payload_bad} << payload_answered[p][4:0];
        wire [31:0] payload_clear = {31'd0, step_payload} << payload_retired[p][4:0];

        always @(posedge clk) begin
            if (rst) begin
                payload_errors[p] <= 32'd0;
            end else begin
                payload_errors[p] <= (payload_errors[p] & ~payload_clear) | payload_set;
            end
        end

        // header and completion writes, retired in order
        always @(posedge clk) begin
            if (rst) begin
                master_issued[p] <= 5'd0;
                master_answered[p] <= 5'd0;
                master_retired[p] <= 5'd0;
            end else begin
                master_issued[p] <= master_issued[p] + {4'd0, header_taken[p] | completion_step_q[p]};
                master_answered[p] <= master_answered[p] + {4'd0, master_in};
                master_retired[p] <= master_retired[p] + {4'd0, step_master};
            end
        end

        wire [15:0] master_set = {15'd0, master_bad & ~record_answer} << master_answered[p][3:0];
        wire [15:0] master_clear = {15'd0, step_master} << master_retired[p][3:0];

        always @(posedge clk) begin
            if (rst) begin
                master_errors[p] <= 16'd0;
            end else begin
                master_errors[p] <= (master_errors[p] & ~master_clear) | master_set;
            end
        end

        // Records open by position among the port's hm_ writes. A record's
        // response clears its bit, and its error goes to error_pending at once,
        // since the retire pointer can stand at an earlier target until then.
        wire [15:0] record_set = {15'd0, completion_step_q[p]} << master_issued[p][3:0];
        wire [15:0] record_clear = {15'd0, record_answer} << master_answered[p][3:0];

        always @(posedge clk) begin
            if (rst) begin
                record_open[p] <= 16'd0;
            end else begin
                record_open[p] <= (record_open[p] & ~record_clear) | record_set;
            end
        end

        always @(posedge clk) begin
            if (rst) begin
                error_pending[p] <= 1'b0;
            end else begin
                error_pending[p] <= (error_pending[p] & ~record_grant) | step_error | (record_answer & answer_error);
            end
        end

        always @(posedge clk) begin
            if (rst) begin
                error_event_q[p] <= 1'b0;
            end else begin
                error_event_q[p] <= payload_bad | master_bad;
            end
        end

        assign slot_read[6 * p +: 6] = slot_pointer[p];
        assign mark_head[4 * p +: 4] = queue_read[p];
        assign retired[6 * p +: 6] = payload_retired[p];
        assign fetch_want[p] = fetch_ready;
        assign record_request[p] = request_q[p];
        assign header_produced[16 * p +: 16] = header_index[p];
        assign completion_produced[16 * p +: 16] = completion_index[p];
        assign error_event[p] = error_event_q[p];
    end
endgenerate

// record registers of the lanes
generate
    for (k = 0; k < 4; k = k + 1) begin : lane_hold
        wire arrive = entry_valid[k] & (entry_kind[2 * k +: 2] == ENTRY_REC);
        wire [2:0] arrive_port = {k[1:0], entry_port[k]};
        wire [2:0] fetch_port = {k[1:0], record_port[k]};
        wire request = request_q[2 * k] | request_q[2 * k + 1];

        always @(posedge clk) begin
            if (rst) begin
                record_fetch[k] <= 1'b0;
            end else if (request) begin
                record_fetch[k] <= 1'b1;
            end else if (arrive | flush[fetch_port]) begin
                record_fetch[k] <= 1'b0;
            end
        end

        always @(posedge clk) begin
            if (rst) begin
                record_valid[k] <= 1'b0;
            end else if (arrive & ~flush[arrive_port]) begin
                record_valid[k] <= 1'b1;
            end else if ((take_record & grant_lane[k]) | flush[fetch_port]) begin
                record_valid[k] <= 1'b0;
            end
        end

        // The record word is built from record_q when the engine pushes it, so the lane
        // fetches no other record until then.
        always @(posedge clk) begin
            if (rst) begin
                record_held[k] <= 1'b0;
            end else if (take_record & grant_lane[k]) begin
                record_held[k] <= 1'b1;
            end else if (record_push) begin
                record_held[k] <= 1'b0;
            end
        end

        always @(posedge clk) begin
            if (request) begin
                record_port[k] <= request_q[2 * k + 1];
            end
        end

        always @(posedge clk) begin
            if (rst) begin
                fetch_turn[k] <= 1'b0;
            end else if (request) begin
                fetch_turn[k] <= request_q[2 * k];
            end
        end

        assign record_candidate[k] = record_valid[k] & window_open[fetch_port] & ~blocked[fetch_port];

        wire record_clock;
        reg  [255:0] record_q;

        clk_gate u_record_gate (
            .clk         (clk),
            .enable      (arrive),
            .test_enable (test_enable),
            .clk_out     (record_clock)
        );

        always @(posedge record_clock) begin
            record_q <= entry_data[256 * k +: 256];
        end

        assign record_data[256 * k +: 256] = record_q;
    end
endgenerate

// fields of the granted job
reg  [65:0] granted;
reg  [2:0]  granted_port;
integer g;
always @(*) begin
    granted = 66'd0;
    granted_port = 3'd0;
    for (g = 0; g < 8; g = g + 1) begin
        granted = granted | (port_job[g] & {66{grant_port[g]}});
        granted_port = granted_port | (g[2:0] & {3{grant_port[g]}});
    end
end

wire [1:0]  granted_lane = {grant_lane[3] | grant_lane[2], grant_lane[3] | grant_lane[1]};
wire [1:0]  granted_kind = granted[65:64];
wire        granted_phase = granted[63];
wire        granted_error = granted[62];
wire [15:0] granted_record_index = granted[61:46];
wire [3:0]  granted_words = granted[45:42];
wire [4:0]  granted_length = granted[41:37];
wire [4:0]  granted_slot = granted[36:32];
wire [15:0] granted_index = grant_record ? granted[15:0] : granted[31:16];

// engine
hold_reg #(
    .WIDTH (35)
) u_engine (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (take),
    .data        ({grant_record, granted_port, granted_lane, granted_kind, granted_phase, granted_error,
                   granted_record_index, granted_words, granted_length}),
    .value       ({engine_record, engine_port, engine_lane, engine_kind, engine_phase, engine_error,
                   engine_record_index, engine_words, engine_length})
);

always @(posedge clk) begin
    if (take_header) begin
        engine_slot <= granted_slot;
    end else if (read_issue) begin
        engine_slot <= engine_slot + 5'd1;
    end
end

always @(posedge clk) begin
    if (rst) begin
        engine_rows <= 4'd0;
    end else if (take_header) begin
        engine_rows <= granted_words;
    end else if (read_issue) begin
        engine_rows <= engine_rows - 4'd1;
    end
end

always @(posedge clk) begin
    if (rst) begin
        engine_reading <= 1'b0;
        engine_pushing <= 1'b0;
    end else begin
        engine_reading <= take_header | (engine_reading & ~read_final);
        engine_pushing <= take_record | (engine_pushing & ~record_push);
    end
end

always @(posedge clk) begin
    if (take_header) begin
        engine_last <= (granted_words == 4'd1);
    end else if (read_issue) begin
        engine_last <= (engine_rows == 4'd2);
    end
end

// registered copy of the engine reading a header of each port
always @(posedge clk) begin
    if (rst) begin
        header_busy <= 8'd0;
    end else if (take_header) begin
        header_busy <= grant_port;
    end else if (take_record | engine_finish) begin
        header_busy <= 8'd0;
    end
end

always @(posedge clk) begin
    if (take_header) begin
        engine_cancel <= 1'b0;
    end else if (flush[engine_port]) begin
        engine_cancel <= 1'b1;
    end
end

// write address queue, shifting toward its head
wire        address_pull;
wire [1:0]  address_fill = address_count - {1'b0, address_pull};
reg  [7:0]  granted_base;
integer b;
always @(*) begin
    granted_base = 8'd0;
    for (b = 0; b < 8; b = b + 1) begin
        granted_base = granted_base | ((grant_record ? completion_base[59 * b +: 8] : header_base[56 * b +: 8]) & {8{grant_port[b]}});
    end
end
wire [36:0] address_new = {grant_record, grant_port, granted_base, granted_index, grant_record ? 4'd0 : granted_words - 4'd1};
wire [36:0] address_held;
reg  [36:0] address_slot [0:ADDRESS_DEPTH-1];

// The address of a job is held for a cycle at the take, so that the take
// reaches no further than a clock gate, and enters the queue in the next.
hold_reg #(
    .WIDTH (37)
) u_address_held (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (take),
    .data        (address_new),
    .value       (address_held)
);

always @(posedge clk) begin
    if (rst) begin
        address_staged <= 1'b0;
    end else begin
        address_staged <= take;
    end
end

generate
    for (k = 0; k < ADDRESS_DEPTH; k = k + 1) begin : address_entry
        wire [36:0] behind;

        if (k < ADDRESS_DEPTH - 1) begin : shift
            assign behind = address_slot[k + 1];
        end else begin : last
            assign behind = address_slot[k];
        end

        always @(posedge clk) begin
            if (address_staged & (address_fill == k)) begin
                address_slot[k] <= address_held;
            end else if (address_pull) begin
                address_slot[k] <= behind;
            end
        end
    end
endgenerate

always @(posedge clk) begin
    if (rst) begin
        address_count <= 2'd0;
    end else begin
        address_count <= address_count + {1'b0, address_staged} - {1'b0, address_pull};
    end
end

wire        next_record = address_slot[0][36];
wire [7:0]  next_select = address_slot[0][35:28];
wire [7:0]  next_base = address_slot[0][27:20];
wire [15:0] next_index = address_slot[0][19:4];
wire [3:0]  next_length = address_slot[0][3:0];

// ring base of the port, selected by its one-hot code
reg  [55:0] base_header;
reg  [58:0] base_completion;
reg  [2:0]  next_port;
always @(*) begin
    base_header = 56'd0;
    base_completion = 59'd0;
    next_port = 3'd0;
    for (h = 0; h < 8; h = h + 1) begin
        base_header = base_header | (header_base[56 * h +: 56] & {56{next_select[h]}});
        base_completion = base_completion | (completion_base[59 * h +: 59] & {59{next_select[h]}});
        next_port = next_port | (h[2:0] & {3{next_select[h]}});
    end
end

// The base plus ring index is added a byte a stage, and the last carry goes
// into the upper bits by chunks whose flags were registered with the second
// byte.
wire [58:0] base = next_record ? base_completion : {3'd0, base_header};
wire [8:0]  first_sum = {1'b0, next_base} + {1'b0, next_index[7:0]};
reg         first_valid;
wire        first_record;
wire [2:0]  first_port;
wire [3:0]  first_length;
wire [50:0] first_base;
wire [7:0]  first_index;
wire [7:0]  first_low;
wire        first_carry;
reg         second_valid;
wire        second_record;
wire [2:0]  second_port;
wire [3:0]  second_length;
wire [42:0] second_high;
wire [15:0] second_low;
wire        second_carry;
wire [5:0]  second_below;

// The queue moves only into a stage that is already empty, so that
// the address slice's ready reaches no further than the two last stages.
wire address_load = second_valid & address_ready;
wire second_load = first_valid & (~second_valid | address_load);
assign address_pull = (address_count != 2'd0) & (~first_valid | ~second_valid);

always @(posedge clk) begin
    if (rst) begin
        first_valid <= 1'b0;
        second_valid <= 1'b0;
    end else begin
        first_valid <= address_pull | (first_valid & ~second_load);
        second_valid <= second_load | (second_valid & ~address_load);
    end
end

hold_reg #(
    .WIDTH (76)
) u_first (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (address_pull),
    .data        ({next_record, next_port, next_length, base[58:8], next_index[15:8], first_sum[7:0], first_sum[8]}),
    .value       ({first_record, first_port, first_length, first_base, first_index, first_low, first_carry})
);

wire [8:0] second_sum = {1'b0, first_base[7:0]} + {1'b0, first_index} + {8'd0, first_carry};
wire [5:0] high_below;

chunk_flags #(
    .WIDTH (43)
) u_high_flags (
    .value (first_base[50:8]),
    .below (high_below)
);

hold_reg #(
    .WIDTH (74)
) u_second (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (second_load),
    .data        ({first_record, first_port, first_length, first_base[50:8], second_sum[7:0], first_low, second_sum[8], high_below}),
    .value       ({second_record, second_port, second_length, second_high, second_low, second_carry, second_below})
);

wire [42:0] high_sum;

chunk_increment #(
    .WIDTH (43)
) u_high (
    .value (second_high),
    .below (second_below),
    .carry (second_carry),
    .sum   (high_sum)
);

wire [58:0] address_sum = {high_sum, second_low};

// address slice: hm_awready meets only the slice's registers
axi_slice #(
    .WIDTH (66)
) u_address_slice (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (second_valid),
    .in_ready    (address_ready),
    .in_data     ({second_record ? address_sum : {address_sum[55:0], 3'd0}, second_length, second_port}),
    .out_valid   (hm_awvalid),
    .out_ready   (hm_awready),
    .out_data    ({address_block, address_length, address_port})
);

// record word
reg  [255:0] raw;
always @(*) begin
    raw = 256'd0;
    for (h = 0; h < 4; h = h + 1) begin
        raw = raw | (record_data[256 * h +: 256] & {256{engine_lane == h[1:0]}});
    end
end
wire [255:0] segment_record = {32'd0, raw[175:80], 24'd0, raw[27:20], engine_record_index, raw[79:32], 17'd0, raw[6:0],
                               1'b0, engine_port, engine_error, engine_phase, 2'b01};
// REL bits 15 and 31:22 are zero, so they are not kept in the record registers
wire [255:0] release_record = {raw[255:32], 4'd0, raw[27:16], 1'b0, raw[14:8], 1'b0, engine_port, engine_error, engine_phase, 2'b10};

// header reads land one cycle after the read
// read_valid selects the data path only and needs no reset; read_landing is
// the control copy
always @(posedge clk) begin
    read_valid <= read_issue;
end

always @(posedge clk) begin
    if (rst) begin
        read_landing <= 1'b0;
    end else begin
        read_landing <= read_issue;
    end
end

always @(posedge clk) begin
    if (read_issue) begin
        read_last <= (engine_rows == 4'd1);
        read_bytes <= ((engine_rows == 4'd1) & (engine_length != 5'd0)) ? {1'b0, engine_length} : 6'd32;
    end
end

// write data queue
wire data_push = read_landing | record_push;
wire data_pull = (data_count != 2'd0) & data_ready;

wire [255:0] data_in = read_valid ? {high_out, low_out} : (engine_kind == MARK_REL ? release_record : segment_record);
wire [6:0] meta_in = read_valid ? {read_last, read_bytes} : {1'b1, 6'd32};

genvar d;
generate
    for (d = 0; d < DATA_DEPTH; d = d + 1) begin : data_entry
        wire entry_clock;
        reg  [255:0] data_q;
        reg  [6:0]   meta_q;

        clk_gate u_gate (
            .clk         (clk),
            .enable      (data_push & (data_tail == d)),
            .test_enable (test_enable),
            .clk_out     (entry_clock)
        );

        always @(posedge entry_clock) begin
            data_q <= data_in;
            meta_q <= meta_in;
        end

        assign data_queue[256 * d +: 256] = data_q;
        assign data_meta[7 * d +: 7] = meta_q;
    end
endgenerate

always @(posedge clk) begin
    if (rst) begin
        data_tail <= 2'd0;
        data_count <= 2'd0;
    end else begin
        data_tail <= (data_push & (data_tail == DATA_DEPTH - 1)) ? 2'd0 : data_tail + {1'b0, data_push};
        data_count <= data_count + {1'b0, data_push} - {1'b0, data_pull};
    end
end

// head of the queue, one-hot, in one copy for each 64-bit slice of the data
// and one for its flags
wire [DATA_DEPTH-1:0] data_select [0:4];
generate
    for (d = 0; d <= 4; d = d + 1) begin : data_head
        head_select #(
            .SLOTS (DATA_DEPTH)
        ) u_select (
            .clk     (clk),
            .rst     (rst),
            .advance (data_pull),
            .select  (data_select[d])
        );
    end
endgenerate

reg  [6:0]   head_meta;
reg  [255:0] head_data;
integer s;
always @(*) begin
    head_meta = 7'd0;
    head_data = 256'd0;
    for (h = 0; h < DATA_DEPTH; h = h + 1) begin
        head_meta = head_meta | (data_meta[7 * h +: 7] & {7{data_select[4][h]}});
        for (s = 0; s < 4; s = s + 1) begin
            head_data[64 * s +: 64] = head_data[64 * s +: 64] | (data_queue[256 * h + 64 * s +: 64] & {64{data_select[s][h]}});
        end
    end
end
wire [31:0] strobe = (head_meta[5:0] == 6'd32) ? 32'hffffffff : ~(32'hffffffff << head_meta[4:0]);

// write data slice: hm_wready meets only the slice's registers
axi_slice #(
    .WIDTH (289)
) u_data_slice (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (data_count != 2'd0),
    .in_ready    (data_ready),
    .in_data     ({head_meta[6], strobe, head_data}),
    .out_valid   (hm_wvalid),
    .out_ready   (hm_wready),
    .out_data    ({hm_wlast, hm_wstrb, hm_wdata})
);

always @(posedge clk) begin
    if (rst) begin
        bready_q <= 1'b0;
    end else begin
        bready_q <= 1'b1;
    end
end

// write responses are registered before they are counted
always @(posedge clk) begin
    if (rst) begin
        answer_valid <= 1'b0;
    end else begin
        answer_valid <= hm_bvalid & bready_q;
    end
end

always @(posedge clk) begin
    answer_port <= hm_bid[2:0];
    answer_error <= (hm_bresp != 2'd0);
end

assign hm_awaddr = {address_block, 5'd0};
assign hm_awlen = {4'd0, address_length};
assign hm_awsize = 3'd5;
assign hm_awburst = 2'd1;
assign hm_awid = {1'b0, address_port};
assign hm_bready = bready_q;

endmodule
