module lro_port #(
    parameter FLOWS = 64
) (
    input          port_a_clk,
    input          port_b_clk,
    input          core_clk,
    input          ring_clk,
    input          scan_clk,
    input          port_rst_n,
    input          core_rst_n,
    input          ring_rst_n,
    input          scan_mode,
    input          scan_en,
    input  [3:0]   scan_in,
    output [3:0]   scan_out,
    output         mac_clk,
    input          mac_tvalid,
    output         mac_tready,
    input  [127:0] mac_tdata,
    input  [15:0]  mac_tkeep,
    input          mac_tlast,
    input  [46:0]  mac_tuser,
    output         up_valid,
    input          up_ready,
    output [1:0]   up_kind,
    output         up_last,
    output [255:0] up_data,
    input          ring_in_valid,
    input  [15:0]  ring_in_data,
    output         ring_out_valid,
    output [15:0]  ring_out_data
);

// clocks
wire clk_port;
wire clk_core;
wire clk_ring;
wire clk_select;
wire enable_a;
wire enable_b;

clk_sel u_clk_sel (
    .port_a_clk(port_a_clk),
    .port_b_clk(port_b_clk),
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .select(clk_select),
    .clk_port(clk_port),
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .mac_clk(mac_clk),
    .enable_a(enable_a),
    .enable_b(enable_b)
);

// reset synchronizers, one per reset pin and domain that it clears
wire port_rst_port_n;
wire port_rst_core_n;
wire port_rst_ring_n;
wire core_rst_core_n;
wire ring_rst_ring_n;

sync_bit u_port_reset_port (
    .clk(clk_port),
    .d(port_rst_n),
    .q(port_rst_port_n)
);

sync_bit u_port_reset_core (
    .clk(clk_core),
    .d(port_rst_n),
    .q(port_rst_core_n)
);

sync_bit u_port_reset_ring (
    .clk(clk_ring),
    .d(port_rst_n),
    .q(port_rst_ring_n)
);

sync_bit u_core_reset_core (
    .clk(clk_core),
    .d(core_rst_n),
    .q(core_rst_core_n)
);

sync_bit u_ring_reset_ring (
    .clk(clk_ring),
    .d(ring_rst_n),
    .q(ring_rst_ring_n)
);

// port logic reset: port reset, or a FIFO reset started from either side
wire logic_reset;

// ingress
wire         beat_valid;
wire         beat_take;
wire [127:0] beat_data;
wire [4:0]   beat_bytes;
wire         beat_first;
wire         beat_last;
wire [2:0]   beat_bad;
wire [46:0]  beat_user;
wire [4:0]   beat_lane;
wire [15:0]  beat_pay_bytes;
wire         beat_pay_complete;
wire         beat_pay_flush;
wire         beat_hdr_word;
wire         beat_hdr_end;
wire         beat_hdr_keep;
wire         beat_odd;
wire [12:0]  beat_offset;

port_ingress u_ingress (
    .clk(clk_port),
    .rst(logic_reset),
    .test_enable(scan_en),
    .mac_tvalid(mac_tvalid),
    .mac_tready(mac_tready),
    .mac_tdata(mac_tdata),
    .mac_tkeep(mac_tkeep),
    .mac_tlast(mac_tlast),
    .mac_tuser(mac_tuser),
    .beat_valid(beat_valid),
    .beat_take(beat_take),
    .beat_data(beat_data),
    .beat_bytes(beat_bytes),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_bad(beat_bad),
    .beat_user(beat_user),
    .beat_lane(beat_lane),
    .beat_pay_bytes(beat_pay_bytes),
    .beat_pay_complete(beat_pay_complete),
    .beat_pay_flush(beat_pay_flush),
    .beat_hdr_word(beat_hdr_word),
    .beat_hdr_end(beat_hdr_end),
    .beat_hdr_keep(beat_hdr_keep),
    .beat_odd(beat_odd),
    .beat_offset(beat_offset)
);

// split
wire [1:0]   word_count;
wire [258:0] word0;
wire [258:0] word1;
wire         word_ends_segment;
wire         words_taken;
wire         ev_valid;
wire [6:0]   ev_flow;
wire [31:0]  ev_seq;
wire [12:0]  ev_pay_len;
wire [7:0]   ev_hdr_len;
wire [3:0]   ev_hdr_words;
wire [7:0]   ev_pay_words;
wire [2:0]   ev_bad;

port_split u_split (
    .clk(clk_port),
    .rst(logic_reset),
    .test_enable(scan_en),
    .beat_valid(beat_valid),
    .beat_take(beat_take),
    .beat_data(beat_data),
    .beat_bytes(beat_bytes),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_bad(beat_bad),
    .beat_user(beat_user),
    .beat_lane(beat_lane),
    .beat_pay_bytes(beat_pay_bytes),
    .beat_pay_complete(beat_pay_complete),
    .beat_pay_flush(beat_pay_flush),
    .beat_hdr_word(beat_hdr_word),
    .beat_hdr_end(beat_hdr_end),
    .beat_hdr_keep(beat_hdr_keep),
    .beat_odd(beat_odd),
    .beat_offset(beat_offset),
    .word_count(word_count),
    .word0(word0),
    .word1(word1),
    .word_ends_segment(word_ends_segment),
    .words_taken(words_taken),
    .ev_valid(ev_valid),
    .ev_flow(ev_flow),
    .ev_seq(ev_seq),
    .ev_pay_len(ev_pay_len),
    .ev_hdr_len(ev_hdr_len),
    .ev_hdr_words(ev_hdr_words),
    .ev_pay_words(ev_pay_words),
    .ev_bad(ev_bad)
);

// context pipeline; a command waits while its release could not be stored,
// and while the pipeline is in reset, where it would be lost
wire         node_cmd_valid;
wire         cmd_ready;
wire [1:0]   cmd_op;
wire [6:0]   cmd_flow;
wire         cmd_half;
wire [1:0]   cmd_own;
wire [31:0]  cmd_seq;
wire         tick;
wire [7:0]   timeout_us;
wire         record_hold;
wire         seg_valid;
wire [255:0] seg_data;
wire         rel_valid;
wire         record_valid;
wire [255:0] rel_data;
wire         st_segment;
wire         st_drop;
wire [12:0]  st_bytes;
wire [12:0]  st_trimmed;
wire [12:0]  st_duplicate;
wire         st_late;
wire         st_release;
wire         st_timeout;

ctx_pipe #(
    .FLOWS(FLOWS)
) u_ctx_pipe (
    .clk(clk_port),
    .rst(logic_reset),
    .ev_valid(ev_valid),
    .ev_flow(ev_flow),
    .ev_seq(ev_seq),
    .ev_pay_len(ev_pay_len),
    .ev_hdr_len(ev_hdr_len),
    .ev_hdr_words(ev_hdr_words),
    .ev_pay_words(ev_pay_words),
    .ev_bad(ev_bad),
    .cmd_valid(node_cmd_valid & ~logic_reset),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_flow(cmd_flow),
    .cmd_half(cmd_half),
    .cmd_own(cmd_own),
    .cmd_seq(cmd_seq),
    .tick(tick),
    .timeout_us(timeout_us),
    .hold(record_hold),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .rel_valid(rel_valid),
    .rel_data(rel_data),
    .record_valid(record_valid),
    .st_segment(st_segment),
    .st_drop(st_drop),
    .st_bytes(st_bytes),
    .st_trimmed(st_trimmed),
    .st_duplicate(st_duplicate),
    .st_late(st_late),
    .st_release(st_release),
    .st_timeout(st_timeout)
);

// FIFO to the core clock
up_pack u_up_pack (
    .clk(clk_port),
    .core_clk(clk_core),
    .test_enable(scan_en),
    .port_reset(~port_rst_port_n),
    .core_reset(~core_rst_core_n),
    .port_reset_core(~port_rst_core_n),
    .logic_reset(logic_reset),
    .word_count(word_count),
    .word0(word0),
    .word1(word1),
    .word_ends_segment(word_ends_segment),
    .words_taken(words_taken),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .rel_valid(rel_valid),
    .rel_data(rel_data),
    .record_valid(record_valid),
    .record_hold(record_hold),
    .tick(tick),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_kind(up_kind),
    .up_last(up_last),
    .up_data(up_data)
);

// counters
wire [2:0]  counter_select;
wire [31:0] counter_value;

port_stats u_stats (
    .clk(clk_port),
    .rst(~port_rst_port_n),
    .st_segment(st_segment),
    .st_drop(st_drop),
    .st_bytes(st_bytes),
    .st_trimmed(st_trimmed),
    .st_duplicate(st_duplicate),
    .st_late(st_late),
    .st_release(st_release),
    .st_timeout(st_timeout),
    .select(counter_select),
    .value(counter_value)
);

// register ring stop
ring_node u_ring_node (
    .clk(clk_ring),
    .ring_reset(~ring_rst_ring_n),
    .config_reset(~port_rst_ring_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk_select(clk_select),
    .enable_a(enable_a),
    .enable_b(enable_b),
    .port_clk(clk_port),
    .port_reset(~port_rst_port_n),
    .timeout_us(timeout_us),
    .cmd_valid(node_cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_flow(cmd_flow),
    .cmd_half(cmd_half),
    .cmd_own(cmd_own),
    .cmd_seq(cmd_seq),
    .counter_select(counter_select),
    .counter_value(counter_value)
);

// chains are stitched in the layout
assign scan_out = 4'd0;

endmodule
