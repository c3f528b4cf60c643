`timescale 1ns/1ps

module four_state_tb;

    parameter real RESET_NS = 60.0;
    parameter real CHECK_NS = 200.0;
    parameter real SAMPLE_NS = 0.5;

    reg port_a_clk = 1'b0;
    reg port_b_clk = 1'b0;
    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;
    reg [7:0] port_rst_n = 8'h00;
    reg core_rst_n = 1'b0;
    reg ring_rst_n = 1'b0;
    real released_ns;

    `include "four_state_dut.vh"

    // clocks at their periods, started at unrelated phases
    initial begin
        #0.13;
        forever #0.44445 port_a_clk = ~port_a_clk;
    end

    initial begin
        #0.37;
        forever #0.77575 port_b_clk = ~port_b_clk;
    end

    initial begin
        #0.21;
        forever #0.5 core_clk = ~core_clk;
    end

    initial begin
        #1.7;
        forever #5.0 ring_clk = ~ring_clk;
    end

    // every reset from time zero for its minimum length, released together
    initial begin
        #(RESET_NS);
        port_rst_n = 8'hff;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        released_ns = $realtime;
        $display("R %0.3f", released_ns);
        #(CHECK_NS);
        $display("BENCH DONE");
        $finish;
    end

    initial begin
        forever begin
            #(SAMPLE_NS);
            $display("W %0.3f %b", $realtime, watch);
        end
    end

endmodule
