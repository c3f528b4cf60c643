module stage_wr (
    input          clk,
    input          rst,
    input          flush,
    input          up_valid,
    output         up_ready,
    input  [1:0]   up_kind,
    input  [255:0] up_data,
    input          read_next,
    input          read_enable,
    input  [7:0]   read_address,
    output [255:0] read_data,
    output [4:0]   header_write,
    input  [4:0]   header_read,
    output [4:0]   desc_write,
    input  [4:0]   desc_free,
    input          payload_release,
    input  [7:0]   payload_count
);

localparam KIND_HDR = 2'd0;
localparam KIND_PAY = 2'd1;
localparam PAYLOAD_ROWS = 8'd224;

reg         ready_q;
reg  [7:0]  payload_write;
reg  [7:0]  payload_used;
reg  [4:0]  header_pointer;
reg  [4:0]  desc_pointer;
reg  [7:0]  write_address;
reg  [255:0] write_data;

wire write = up_valid & ready_q;
wire write_payload = write & (up_kind == KIND_PAY);
wire write_header = write & (up_kind == KIND_HDR);
wire write_desc = write & up_kind[1];
wire [4:0] header_used = header_pointer - header_read;
wire [4:0] desc_used = desc_pointer - desc_free;

// room for one more word whatever this cycle brings
wire room = (payload_used < PAYLOAD_ROWS - 8'd1) & (header_used < 5'd15) & (desc_used < 5'd15);

// ready for the next cycle; the lane's reads go first
always @(posedge clk) begin
    if (rst | flush) begin
        ready_q <= 1'b0;
    end else begin
        ready_q <= room & ~read_next;
    end
end

// payload ring
always @(posedge clk) begin
    if (rst | flush) begin
        payload_write <= 8'd0;
    end else if (write_payload) begin
        if (payload_write == PAYLOAD_ROWS - 8'd1) begin
            payload_write <= 8'd0;
        end else begin
            payload_write <= payload_write + 8'd1;
        end
    end
end

// The sums are formed from registers and the lane's count alone. The late
// release picks one of each pair, and the word's write, which comes from
// the partition's up_valid and up_kind behind the partition's own clock
// tree, picks last, so that it reaches the registers through one mux.
wire [7:0] payload_less = payload_used - payload_count;
(* keep *) wire [7:0] payload_idle = payload_release ? payload_less : payload_used;
(* keep *) wire [7:0] payload_step = payload_release ? payload_less + 8'd1 : payload_used + 8'd1;

always @(posedge clk) begin
    if (rst | flush) begin
        payload_used <= 8'd0;
    end else if (write_payload) begin
        payload_used <= payload_step;
    end else begin
        payload_used <= payload_idle;
    end
end

// header area and descriptor ring
always @(posedge clk) begin
    if (rst | flush) begin
        header_pointer <= 5'd0;
    end else if (write_header) begin
        header_pointer <= header_pointer + 5'd1;
    end
end

always @(posedge clk) begin
    if (rst | flush) begin
        desc_pointer <= 5'd0;
    end else if (write_desc) begin
        desc_pointer <= desc_pointer + 5'd1;
    end
end

// SRAM port
// Bit 31 is unused in SEG and zero in REL, so it keeps the kind of a
// descriptor word for the lane.
always @(*) begin
    case (up_kind)
        KIND_HDR: write_address = {4'b1110, header_pointer[3:0]};
        KIND_PAY: write_address = payload_write;
        default:  write_address = {4'b1111, desc_pointer[3:0]};
    endcase
end

always @(*) begin
    write_data = up_data;
    if (up_kind[1]) begin
        write_data[31] = up_kind[0];
    end
end

sram_256x256 u_sram (
    .clk        (clk),
    .enable     (read_enable | write),
    .write      (write),
    .address    (read_enable ? read_address : write_address),
    .write_data (write_data),
    .read_data  (read_data)
);

assign up_ready = ready_q;
assign header_write = header_pointer;
assign desc_write = desc_pointer;

endmodule
