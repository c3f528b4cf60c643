module lro_top (
    input          port_a_clk,
    input          port_b_clk,
    input          core_clk,
    input          ring_clk,
    input          scan_clk,
    input  [7:0]   port_rst_n,
    input          core_rst_n,
    input          ring_rst_n,
    input          scan_mode,
    input          scan_en,
    input  [35:0]  scan_in,
    output [35:0]  scan_out,
    output         mac0_clk,
    input          mac0_tvalid,
    output         mac0_tready,
    input  [127:0] mac0_tdata,
    input  [15:0]  mac0_tkeep,
    input          mac0_tlast,
    input  [46:0]  mac0_tuser,
    output         mac1_clk,
    input          mac1_tvalid,
    output         mac1_tready,
    input  [127:0] mac1_tdata,
    input  [15:0]  mac1_tkeep,
    input          mac1_tlast,
    input  [46:0]  mac1_tuser,
    output         mac2_clk,
    input          mac2_tvalid,
    output         mac2_tready,
    input  [127:0] mac2_tdata,
    input  [15:0]  mac2_tkeep,
    input          mac2_tlast,
    input  [46:0]  mac2_tuser,
    output         mac3_clk,
    input          mac3_tvalid,
    output         mac3_tready,
    input  [127:0] mac3_tdata,
    input  [15:0]  mac3_tkeep,
    input          mac3_tlast,
    input  [46:0]  mac3_tuser,
    output         mac4_clk,
    input          mac4_tvalid,
    output         mac4_tready,
    input  [127:0] mac4_tdata,
    input  [15:0]  mac4_tkeep,
    input          mac4_tlast,
    input  [46:0]  mac4_tuser,
    output         mac5_clk,
    input          mac5_tvalid,
    output         mac5_tready,
    input  [127:0] mac5_tdata,
    input  [15:0]  mac5_tkeep,
    input          mac5_tlast,
    input  [46:0]  mac5_tuser,
    output         mac6_clk,
    input          mac6_tvalid,
    output         mac6_tready,
    input  [127:0] mac6_tdata,
    input  [15:0]  mac6_tkeep,
    input          mac6_tlast,
    input  [46:0]  mac6_tuser,
    output         mac7_clk,
    input          mac7_tvalid,
    output         mac7_tready,
    input  [127:0] mac7_tdata,
    input  [15:0]  mac7_tkeep,
    input          mac7_tlast,
    input  [46:0]  mac7_tuser,
    output [63:0]  pm0_awaddr,
    output [7:0]   pm0_awlen,
    output [2:0]   pm0_awsize,
    output [1:0]   pm0_awburst,
    output [3:0]   pm0_awid,
    output         pm0_awvalid,
    input          pm0_awready,
    output [511:0] pm0_wdata,
    output [63:0]  pm0_wstrb,
    output         pm0_wlast,
    output         pm0_wvalid,
    input          pm0_wready,
    input  [3:0]   pm0_bid,
    input  [1:0]   pm0_bresp,
    input          pm0_bvalid,
    output         pm0_bready,
    output [63:0]  pm1_awaddr,
    output [7:0]   pm1_awlen,
    output [2:0]   pm1_awsize,
    output [1:0]   pm1_awburst,
    output [3:0]   pm1_awid,
    output         pm1_awvalid,
    input          pm1_awready,
    output [511:0] pm1_wdata,
    output [63:0]  pm1_wstrb,
    output         pm1_wlast,
    output         pm1_wvalid,
    input          pm1_wready,
    input  [3:0]   pm1_bid,
    input  [1:0]   pm1_bresp,
    input          pm1_bvalid,
    output         pm1_bready,
    output [63:0]  hm_awaddr,
    output [7:0]   hm_awlen,
    output [2:0]   hm_awsize,
    output [1:0]   hm_awburst,
    output [3:0]   hm_awid,
    output         hm_awvalid,
    input          hm_awready,
    output [255:0] hm_wdata,
    output [31:0]  hm_wstrb,
    output         hm_wlast,
    output         hm_wvalid,
    input          hm_wready,
    input  [3:0]   hm_bid,
    input  [1:0]   hm_bresp,
    input          hm_bvalid,
    output         hm_bready,
    input          ring_in_valid,
    input  [15:0]  ring_in_data,
    output         ring_out_valid,
    output [15:0]  ring_out_data
);

// clocks of the top; the partitions take the clock pins and mux their own roots
wire clk_core;
wire clk_ring;

clk_scan_mux u_core_scan (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core)
);

clk_scan_mux u_ring_scan (
    .clk_func  (ring_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_ring)
);

// resets
wire       core_run;
wire       ring_run;
wire [7:0] port_run;
reg  [7:0] flush;

// The synchronized core reset is registered once more in a reset_copy beside
// each unit below, so that no register drives the whole top. Every unit takes
// exactly one copy, so all of them leave reset in the same cycle.
sync_bit u_core_reset (
    .clk (clk_core),
    .d   (core_rst_n),
    .q   (core_run)
);

sync_bit u_ring_reset (
    .clk (clk_ring),
    .d   (ring_rst_n),
    .q   (ring_run)
);

wire ring_rst = ~ring_run;

genvar p;
generate
    for (p = 0; p < 8; p = p + 1) begin : port_reset
        sync_bit u_port_reset (
            .clk (clk_core),
            .d   (port_rst_n[p]),
            .q   (port_run[p])
        );
    end
endgenerate

// One register after the synchronizers gives staging, lanes and ring_wr the
// port reset in the same cycle, which keeps their pointers in step.
always @(posedge clk_core) begin
    flush <= ~port_run;
end

// partitions and the register ring
wire [7:0]    up_valid;
wire [7:0]    up_ready;
wire [15:0]   up_kind;
wire [2047:0] up_data;
wire [8:0]    ring_valid;
wire [143:0]  ring_data;
wire [383:0]  window;
wire [447:0]  header_base;
wire [31:0]   header_size;
wire [127:0]  header_consumed;
wire [471:0]  completion_base;
wire [31:0]   completion_size;
wire [127:0]  completion_consumed;
wire [127:0]  header_produced;
wire [127:0]  completion_produced;
wire [7:0]    error_event;

wire regs_rst;

reset_copy u_regs_reset (
    .clk (clk_core),
    .run (core_run),
    .rst (regs_rst)
);

top_regs u_regs (
    .ring_clk            (clk_ring),
    .ring_rst            (ring_rst),
    .core_clk            (clk_core),
    .core_rst            (regs_rst),
    .test_enable         (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_valid[0]),
    .ring_out_data       (ring_data[15:0]),
    .window              (window),
    .header_base         (header_base),
    .header_size         (header_size),
    .header_consumed     (header_consumed),
    .completion_base     (completion_base),
    .completion_size     (completion_size),
    .completion_consumed (completion_consumed),
    .header_produced     (header_produced),
    .completion_produced (completion_produced),
    .error_event         (error_event)
);

lro_port u_port0 (
    .port_a_clk     (port_a_clk),
    .port_b_clk     (port_b_clk),
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .port_rst_n     (port_rst_n[0]),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .mac_clk        (mac0_clk),
    .mac_tvalid     (mac0_tvalid),
    .mac_tready     (mac0_tready),
    .mac_tdata      (mac0_tdata),
    .mac_tkeep      (mac0_tkeep),
    .mac_tlast      (mac0_tlast),
    .mac_tuser      (mac0_tuser),
    .up_valid       (up_valid[0]),
    .up_ready       (up_ready[0]),
    .up_kind        (up_kind[1:0]),
    .up_last        (),
    .up_data        (up_data[255:0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[15:0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[31:16])
);

lro_port u_port1 (
    .port_a_clk     (port_a_clk),
    .port_b_clk     (port_b_clk),
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .port_rst_n     (port_rst_n[1]),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .mac_clk        (mac1_clk),
    .mac_tvalid     (mac1_tvalid),
    .mac_tready     (mac1_tready),
    .mac_tdata      (mac1_tdata),
    .mac_tkeep      (mac1_tkeep),
    .mac_tlast      (mac1_tlast),
    .mac_tuser      (mac1_tuser),
    .up_valid       (up_valid[1]),
    .up_ready       (up_ready[1]),
    .up_kind        (up_kind[3:2]),
    .up_last        (),
    .up_data        (up_data[511:256]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[31:16]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[47:32])
);

lro_port u_port2 (
    .port_a_clk     (port_a_clk),
    .port_b_clk     (port_b_clk),
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .port_rst_n     (port_rst_n[2]),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .mac_clk        (mac2_clk),
    .mac_tvalid     (mac2_tvalid),
    .mac_tready     (mac2_tready),
    .mac_tdata      (mac2_tdata),
    .mac_tkeep      (mac2_tkeep),
    .mac_tlast      (mac2_tlast),
    .mac_tuser      (mac2_tuser),
    .up_valid       (up_valid[2]),
    .up_ready       (up_ready[2]),
    .up_kind        (up_kind[5:4]),
    .up_last        (),
    .up_data        (up_data[767:512]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[47:32]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[63:48])
);

lro_port u_port3 (
    .port_a_clk     (port_a_clk),
    .port_b_clk     (port_b_clk),
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .port_rst_n     (port_rst_n[3]),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .mac_clk        (mac3_clk),
    .mac_tvalid     (mac3_tvalid),
    .mac_tready     (mac3_tready),
    .mac_tdata      (mac3_tdata),
    .mac_tkeep      (mac3_tkeep),
    .mac_tlast      (mac3_tlast),
    .mac_tuser      (mac3_tuser),
    .up_valid       (up_valid[3]),
    .up_ready       (up_ready[3]),
    .up_kind        (up_kind[7:6]),
    .up_last        (),
    .up_data        (up_data[1023:768]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[63:48]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[79:64])
);

lro_port u_port4 (
    .port_a_clk     (port_a_clk),
    .port_b_clk     (port_b_clk),
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .port_rst_n     (port_rst_n[4]),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .mac_clk        (mac4_clk),
    .mac_tvalid     (mac4_tvalid),
    .mac_tready     (mac4_tready),
    .mac_tdata      (mac4_tdata),
    .mac_tkeep      (mac4_tkeep),
    .mac_tlast      (mac4_tlast),
    .mac_tuser      (mac4_tuser),
    .up_valid       (up_valid[4]),
    .up_ready       (up_ready[4]),
    .up_kind        (up_kind[9:8]),
    .up_last        (),
    .up_data        (up_data[1279:1024]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[79:64]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[95:80])
);

lro_port u_port5 (
    .port_a_clk     (port_a_clk),
    .port_b_clk     (port_b_clk),
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .port_rst_n     (port_rst_n[5]),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .mac_clk        (mac5_clk),
    .mac_tvalid     (mac5_tvalid),
    .mac_tready     (mac5_tready),
    .mac_tdata      (mac5_tdata),
    .mac_tkeep      (mac5_tkeep),
    .mac_tlast      (mac5_tlast),
    .mac_tuser      (mac5_tuser),
    .up_valid       (up_valid[5]),
    .up_ready       (up_ready[5]),
    .up_kind        (up_kind[11:10]),
    .up_last        (),
    .up_data        (up_data[1535:1280]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[95:80]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[111:96])
);

lro_port u_port6 (
    .port_a_clk     (port_a_clk),
    .port_b_clk     (port_b_clk),
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .port_rst_n     (port_rst_n[6]),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .mac_clk        (mac6_clk),
    .mac_tvalid     (mac6_tvalid),
    .mac_tready     (mac6_tready),
    .mac_tdata      (mac6_tdata),
    .mac_tkeep      (mac6_tkeep),
    .mac_tlast      (mac6_tlast),
    .mac_tuser      (mac6_tuser),
    .up_valid       (up_valid[6]),
    .up_ready       (up_ready[6]),
    .up_kind        (up_kind[13:12]),
    .up_last        (),
    .up_data        (up_data[1791:1536]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[111:96]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[127:112])
);

lro_port u_port7 (
    .port_a_clk     (port_a_clk),
    .port_b_clk     (port_b_clk),
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .port_rst_n     (port_rst_n[7]),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:32]),
    .scan_out       (scan_out[35:32]),
    .mac_clk        (mac7_clk),
    .mac_tvalid     (mac7_tvalid),
    .mac_tready     (mac7_tready),
    .mac_tdata      (mac7_tdata),
    .mac_tkeep      (mac7_tkeep),
    .mac_tlast      (mac7_tlast),
    .mac_tuser      (mac7_tuser),
    .up_valid       (up_valid[7]),
    .up_ready       (up_ready[7]),
    .up_kind        (up_kind[15:14]),
    .up_last        (),
    .up_data        (up_data[2047:1792]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[127:112]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[143:128])
);

assign ring_out_valid = ring_valid[8];
assign ring_out_data = ring_data[143:128];
assign scan_out[3:0] = 4'd0;

// staging, one per port
wire [7:0]    read_next;
wire [7:0]    read_enable;
wire [63:0]   read_address;
wire [2047:0] read_data;
wire [39:0]   header_write;
wire [39:0]   header_read;
wire [39:0]   desc_write;
wire [39:0]   desc_free;
wire [7:0]    payload_release;
wire [63:0]   payload_count;
wire [7:0]    stage_ready;

generate
    for (p = 0; p < 8; p = p + 1) begin : port_stage
        wire stage_rst;

        reset_copy u_stage_reset (
            .clk (clk_core),
            .run (core_run),
            .rst (stage_rst)
        );

        stage_wr u_stage (
            .clk             (clk_core),
            .rst             (stage_rst),
            .flush           (flush[p]),
            .up_valid        (up_valid[p]),
            .up_ready        (stage_ready[p]),
            .up_kind         (up_kind[2 * p +: 2]),
            .up_data         (up_data[256 * p +: 256]),
            .read_next       (read_next[p]),
            .read_enable     (read_enable[p]),
            .read_address    (read_address[8 * p +: 8]),
            .read_data       (read_data[256 * p +: 256]),
            .header_write    (header_write[5 * p +: 5]),
            .header_read     (header_read[5 * p +: 5]),
            .desc_write      (desc_write[5 * p +: 5]),
            .desc_free       (desc_free[5 * p +: 5]),
            .payload_release (payload_release[p]),
            .payload_count   (payload_count[8 * p +: 8])
        );

        // no transfer is taken while the logic behind it is in reset
        assign up_ready[p] = stage_ready[p] & core_rst_n & port_rst_n[p];
    end
endgenerate

// lanes, one per SRAM unit; units 2 and 3 cross the inner corner with one stage each way
localparam LOWER_SLOTS = 6;
localparam UPPER_SLOTS = 6;

wire [1267:0] lane_in;
wire [143:0]  lane_back;
wire [143:0]  lane_return;
wire [3:0]    burst_ready;
wire [3:0]    burst_ready_next;
wire [131:0]  head_control;
wire [1023:0] head_lower;
wire [1023:0] head_upper;
wire [3:0]    head_pop;
wire [47:0]   slot_read;
wire [31:0]   mark_head;
wire [47:0]   retired;
wire [7:0]    record_request;
wire [3:0]    entry_valid;
wire [7:0]    entry_kind;
wire [3:0]    entry_port;
wire [19:0]   entry_slot;
wire [1023:0] entry_data;
wire [3:0]    mark_valid;
wire [3:0]    mark_port;
wire [7:0]    mark_kind;
wire [15:0]   mark_words;
wire [31:0]   mark_length;
wire [23:0]   mark_target;

genvar k;
generate
    for (k = 0; k < 4; k = k + 1) begin : unit
        localparam STAGES = (k >= 2) ? 1 : 0;
        wire [316:0] forward;
        wire [316:0] arrive = lane_in[317 * k +: 317];
        wire [35:0]  back = lane_back[36 * k +: 36];
        wire [35:0]  returned = lane_return[36 * k +: 36];
        wire         lower_credit;
        wire         upper_credit;
        wire         lane_rst;
        wire         buf_rst;

        reset_copy u_lane_reset (
            .clk (clk_core),
            .run (core_run),
            .rst (lane_rst)
        );

        reset_copy u_buf_reset (
            .clk (clk_core),
            .run (core_run),
            .rst (buf_rst)
        );

        drain_lane #(
            .UNIT        (k),
            .STAGES      (STAGES),
            .LOWER_SLOTS (LOWER_SLOTS),
            .UPPER_SLOTS (UPPER_SLOTS)
        ) u_lane (
            .clk             (clk_core),
            .rst             (lane_rst),
            .test_enable     (scan_en),
            .flush           (flush[2 * k +: 2]),
            .read_next       (read_next[2 * k +: 2]),
            .read_enable     (read_enable[2 * k +: 2]),
            .read_address    (read_address[16 * k +: 16]),
            .read_data       (read_data[512 * k +: 512]),
            .header_write    (header_write[10 * k +: 10]),
            .header_read     (header_read[10 * k +: 10]),
            .desc_write      (desc_write[10 * k +: 10]),
            .desc_free       (desc_free[10 * k +: 10]),
            .payload_release (payload_release[2 * k +: 2]),
            .payload_count   (payload_count[16 * k +: 16]),
            .entry_valid     (forward[0]),
            .mark_valid      (forward[1]),
            .mark_port       (forward[2]),
            .mark_kind       (forward[4:3]),
            .mark_words      (forward[8:5]),
            .mark_length     (forward[16:9]),
            .mark_target     (forward[22:17]),
            .entry_kind      (forward[24:23]),
            .entry_port      (forward[25]),
            .entry_control   (forward[60:26]),
            .entry_data      (forward[316:61]),
            .lower_credit    (returned[0]),
            .upper_credit    (returned[1]),
            .record_request  (returned[3:2]),
            .slot_read       (returned[15:4]),
            .mark_head       (returned[23:16]),
            .retired         (returned[35:24])
        );

        if (STAGES == 0) begin : direct
            assign lane_in[317 * k +: 317] = forward;
            assign lane_return[36 * k +: 36] = back;
        end else begin : staged
            wire corner_rst;

            reset_copy u_corner_reset (
                .clk (clk_core),
                .run (core_run),
                .rst (corner_rst)
            );

            lane_stage #(
                .WIDTH   (317),
                .CONTROL (2)
            ) u_forward (
                .clk (clk_core),
                .rst (corner_rst),
                .d   (forward),
                .q   (lane_in[317 * k +: 317])
            );

            lane_stage #(
                .WIDTH   (36),
                .CONTROL (4)
            ) u_back (
                .clk (clk_core),
                .rst (corner_rst),
                .d   (back),
                .q   (lane_return[36 * k +: 36])
            );
        end

        drain_buf #(
            .LOWER_SLOTS (LOWER_SLOTS),
            .UPPER_SLOTS (UPPER_SLOTS)
        ) u_buf (
            .clk              (clk_core),
            .rst              (buf_rst),
            .test_enable      (scan_en),
            .entry_valid      (arrive[0]),
            .entry_kind       (arrive[24:23]),
            .entry_port       (arrive[25]),
            .entry_control    (arrive[60:26]),
            .entry_data       (arrive[316:61]),
            .burst_ready      (burst_ready[k]),
            .burst_ready_next (burst_ready_next[k]),
            .head_control     (head_control[33 * k +: 33]),
            .head_lower       (head_lower[256 * k +: 256]),
            .head_upper       (head_upper[256 * k +: 256]),
            .pop              (head_pop[k]),
            .lower_credit     (lower_credit),
            .upper_credit     (upper_credit)
        );

        assign lane_back[36 * k +: 36] = {retired[12 * k +: 12], mark_head[8 * k +: 8], slot_read[12 * k +: 12],
                                          record_request[2 * k +: 2], upper_credit, lower_credit};
        assign entry_valid[k] = arrive[0];
        assign mark_valid[k] = arrive[1];
        assign mark_port[k] = arrive[2];
        assign mark_kind[2 * k +: 2] = arrive[4:3];
        assign mark_words[4 * k +: 4] = arrive[8:5];
        assign mark_length[8 * k +: 8] = arrive[16:9];
        assign mark_target[6 * k +: 6] = arrive[22:17];
        assign entry_kind[2 * k +: 2] = arrive[24:23];
        assign entry_port[k] = arrive[25];
        assign entry_slot[5 * k +: 5] = arrive[30:26];
        assign entry_data[256 * k +: 256] = arrive[316:61];
    end
endgenerate

// payload masters: pm0 drains units 0 and 2, pm1 units 1 and 3
wire [1:0] response_valid;
wire [5:0] response_port;
wire [1:0] response_error;
wire       pm0_awvalid_q;
wire       pm0_wvalid_q;
wire       pm0_bready_q;
wire       pm1_awvalid_q;
wire       pm1_wvalid_q;
wire       pm1_bready_q;
wire       hm_awvalid_q;
wire       hm_wvalid_q;
wire       hm_bready_q;

wire pm0_rst;

reset_copy u_pm0_reset (
    .clk (clk_core),
    .run (core_run),
    .rst (pm0_rst)
);

axi_wr #(
    .MASTER (0)
) u_pm0 (
    .clk             (clk_core),
    .rst             (pm0_rst),
    .test_enable     (scan_en),
    .window          ({window[287:192], window[95:0]}),
    .near_ready      (burst_ready[0]),
    .near_ready_next (burst_ready_next[0]),
    .near_control    (head_control[32:0]),
    .near_lower      (head_lower[255:0]),
    .near_upper      (head_upper[255:0]),
    .near_pop        (head_pop[0]),
    .far_ready       (burst_ready[2]),
    .far_ready_next  (burst_ready_next[2]),
    .far_control     (head_control[98:66]),
    .far_lower       (head_lower[767:512]),
    .far_upper       (head_upper[767:512]),
    .far_pop         (head_pop[2]),
    .awaddr          (pm0_awaddr),
    .awlen           (pm0_awlen),
    .awsize          (pm0_awsize),
    .awburst         (pm0_awburst),
    .awid            (pm0_awid),
    .awvalid         (pm0_awvalid_q),
    .awready         (pm0_awready),
    .wdata           (pm0_wdata),
    .wstrb           (pm0_wstrb),
    .wlast           (pm0_wlast),
    .wvalid          (pm0_wvalid_q),
    .wready          (pm0_wready),
    .bid             (pm0_bid),
    .bresp           (pm0_bresp),
    .bvalid          (pm0_bvalid),
    .bready          (pm0_bready_q),
    .response_valid  (response_valid[0]),
    .response_port   (response_port[2:0]),
    .response_error  (response_error[0])
);

wire pm1_rst;

reset_copy u_pm1_reset (
    .clk (clk_core),
    .run (core_run),
    .rst (pm1_rst)
);

axi_wr #(
    .MASTER (1)
) u_pm1 (
    .clk             (clk_core),
    .rst             (pm1_rst),
    .test_enable     (scan_en),
    .window          ({window[383:288], window[191:96]}),
    .near_ready      (burst_ready[1]),
    .near_ready_next (burst_ready_next[1]),
    .near_control    (head_control[65:33]),
    .near_lower      (head_lower[511:256]),
    .near_upper      (head_upper[511:256]),
    .near_pop        (head_pop[1]),
    .far_ready       (burst_ready[3]),
    .far_ready_next  (burst_ready_next[3]),
    .far_control     (head_control[131:99]),
    .far_lower       (head_lower[1023:768]),
    .far_upper       (head_upper[1023:768]),
    .far_pop         (head_pop[3]),
    .awaddr          (pm1_awaddr),
    .awlen           (pm1_awlen),
    .awsize          (pm1_awsize),
    .awburst         (pm1_awburst),
    .awid            (pm1_awid),
    .awvalid         (pm1_awvalid_q),
    .awready         (pm1_awready),
    .wdata           (pm1_wdata),
    .wstrb           (pm1_wstrb),
    .wlast           (pm1_wlast),
    .wvalid          (pm1_wvalid_q),
    .wready          (pm1_wready),
    .bid             (pm1_bid),
    .bresp           (pm1_bresp),
    .bvalid          (pm1_bvalid),
    .bready          (pm1_bready_q),
    .response_valid  (response_valid[1]),
    .response_port   (response_port[5:3]),
    .response_error  (response_error[1])
);

// header and completion master
wire ring_wr_rst;

reset_copy u_ring_wr_reset (
    .clk (clk_core),
    .run (core_run),
    .rst (ring_wr_rst)
);

ring_wr u_ring (
    .clk                 (clk_core),
    .rst                 (ring_wr_rst),
    .test_enable         (scan_en),
    .flush               (flush),
    .entry_valid         (entry_valid),
    .entry_kind          (entry_kind),
    .entry_port          (entry_port),
    .entry_slot          (entry_slot),
    .entry_data          (entry_data),
    .mark_valid          (mark_valid),
    .mark_port           (mark_port),
    .mark_kind           (mark_kind),
    .mark_words          (mark_words),
    .mark_length         (mark_length),
    .mark_target         (mark_target),
    .slot_read           (slot_read),
    .mark_head           (mark_head),
    .retired             (retired),
    .record_request      (record_request),
    .payload0_valid      (response_valid[0]),
    .payload0_port       (response_port[2:0]),
    .payload0_error      (response_error[0]),
    .payload1_valid      (response_valid[1]),
    .payload1_port       (response_port[5:3]),
    .payload1_error      (response_error[1]),
    .header_base         (header_base),
    .header_size         (header_size),
    .header_consumed     (header_consumed),
    .completion_base     (completion_base),
    .completion_size     (completion_size),
    .completion_consumed (completion_consumed),
    .header_produced     (header_produced),
    .completion_produced (completion_produced),
    .error_event         (error_event),
    .hm_awaddr           (hm_awaddr),
    .hm_awlen            (hm_awlen),
    .hm_awsize           (hm_awsize),
    .hm_awburst          (hm_awburst),
    .hm_awid             (hm_awid),
    .hm_awvalid          (hm_awvalid_q),
    .hm_awready          (hm_awready),
    .hm_wdata            (hm_wdata),
    .hm_wstrb            (hm_wstrb),
    .hm_wlast            (hm_wlast),
    .hm_wvalid           (hm_wvalid_q),
    .hm_wready           (hm_wready),
    .hm_bid              (hm_bid),
    .hm_bresp            (hm_bresp),
    .hm_bvalid           (hm_bvalid),
    .hm_bready           (hm_bready_q)
);

// The masters drop their handshakes as soon as the core reset pin falls,
// ahead of its synchronizer.
assign pm0_awvalid = pm0_awvalid_q & core_rst_n;
assign pm0_wvalid = pm0_wvalid_q & core_rst_n;
assign pm0_bready = pm0_bready_q & core_rst_n;
assign pm1_awvalid = pm1_awvalid_q & core_rst_n;
assign pm1_wvalid = pm1_wvalid_q & core_rst_n;
assign pm1_bready = pm1_bready_q & core_rst_n;
assign hm_awvalid = hm_awvalid_q & core_rst_n;
assign hm_wvalid = hm_wvalid_q & core_rst_n;
assign hm_bready = hm_bready_q & core_rst_n;

endmodule
