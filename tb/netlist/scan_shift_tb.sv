`timescale 1ns/1ps

module scan_shift_tb;

    parameter CHAINS = 4;
    parameter DEPTH = 16384;

    reg scan_clk;
    reg scan_mode;
    reg scan_en;
    reg [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    reg [CHAINS-1:0] pattern [0:DEPTH-1];
    reg [1023:0] pattern_file;
    integer cycles;
    integer cycle;

    `include "scan_dut.vh"

    // scan_in changes while scan_clk is low, and scan_out is read just
    // before each rising edge
    initial begin
        if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("BENCH FAIL: +patterns and +cycles are needed");
            $finish;
        end
        if (cycles > DEPTH) begin
            $display("BENCH FAIL: %0d cycles exceed the pattern depth %0d", cycles, DEPTH);
            $finish;
        end
        $readmemb(pattern_file, pattern, 0, cycles - 1);
        scan_clk = 1'b0;
        scan_mode = 1'b1;
        scan_en = 1'b1;
        scan_in = {CHAINS{1'b0}};
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            scan_in = pattern[cycle];
            #4;
            $display("S %0d %b", cycle, scan_out);
            #1 scan_clk = 1'b1;
            #5 scan_clk = 1'b0;
        end
        $display("BENCH DONE");
        $finish;
    end

endmodule
