module clk_sel (
    input  port_a_clk,
    input  port_b_clk,
    input  core_clk,
    input  ring_clk,
    input  scan_clk,
    input  scan_mode,
    input  select,
    output clk_port,
    output clk_core,
    output clk_ring,
    output mac_clk,
    output enable_a,
    output enable_b
);

wire a_inv;
wire a_buf;
wire b_inv;
wire b_buf;
wire a_gated_n;
wire b_gated_n;
wire port_mux_out;
wire select_a;
wire select_b;
wire b_seen_a;
wire a_seen_b;

reg en_a;
reg en_b;

// pin inverters
clk_inv u_a_inv0 (
    .a(port_a_clk),
    .y(a_inv)
);

clk_inv u_a_inv1 (
    .a(a_inv),
    .y(a_buf)
);

clk_inv u_b_inv0 (
    .a(port_b_clk),
    .y(b_inv)
);

clk_inv u_b_inv1 (
    .a(b_inv),
    .y(b_buf)
);

// select and cross enables, synchronized per clock
sync_bit u_a_select_sync (
    .clk(a_buf),
    .d(select),
    .q(select_a)
);

sync_bit u_a_cross_sync (
    .clk(a_buf),
    .d(en_b),
    .q(b_seen_a)
);

sync_bit u_b_select_sync (
    .clk(b_buf),
    .d(select),
    .q(select_b)
);

sync_bit u_b_cross_sync (
    .clk(b_buf),
    .d(en_a),
    .q(a_seen_b)
);

// enables change on the falling edge, while their gate input is low;
// they start from the select alone, so they need no reset
always @(negedge a_buf) begin
    en_a <= ~select_a & ~b_seen_a;
end

always @(negedge b_buf) begin
    en_b <= select_b & ~a_seen_b;
end

// side gates and output gate
clk_nand2 u_a_gate (
    .a(a_buf),
    .b(en_a),
    .y(a_gated_n)
);

clk_nand2 u_b_gate (
    .a(b_buf),
    .b(en_b),
    .y(b_gated_n)
);

clk_nand2 u_port_mux (
    .a(a_gated_n),
    .b(b_gated_n),
    .y(port_mux_out)
);

// scan muxes at the tree roots
clk_scan_mux u_port_scan (
    .clk_func(port_mux_out),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_port)
);

clk_scan_mux u_core_scan (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_core)
);

clk_scan_mux u_ring_scan (
    .clk_func(ring_clk),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_ring)
);

// forwarded clock to the MAC
clk_inv_pair u_mac_fwd (
    .clk_in(clk_port),
    .clk_out(mac_clk)
);

assign enable_a = en_a;
assign enable_b = en_b;

endmodule
