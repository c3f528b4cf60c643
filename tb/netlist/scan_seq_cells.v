// Two-state models of the kit's sequential cells for the Verilator scan
// shift simulation (scripts/scan_sim.py --simulator verilator). Each module
// has the name, pins and function of the kit's model of the same name;
// registers update through nonblocking assignments, so that every register
// on one clock edge takes its input from before the edge, whatever the
// number of buffers and gates on its clock path. Latches are transparent
// while their clock is high (DHL) or low (DLL), and a clock gate passes its
// clock while the enable, or scan enable, latched in the low phase is high.
// DFFASRHQNx1 has no model here: a netlist that uses it fails to build.

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(posedge CLK)
        QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(posedge CLK)
        QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(posedge CLK)
        QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(posedge CLK)
        Q <= D;
endmodule

module DFFLQNx1_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(negedge CLK)
        QN <= ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(negedge CLK)
        QN <= ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(negedge CLK)
        QN <= ~D;
endmodule

module DFFLQx4_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(negedge CLK)
        Q <= D;
endmodule

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

module SDFLx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(negedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

module SDFLx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(negedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

module SDFLx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(negedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

module SDFLx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(negedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

module DHLx1_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(CLK or D)
        if (CLK)
            Q = D;
endmodule

module DHLx2_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(CLK or D)
        if (CLK)
            Q = D;
endmodule

module DHLx3_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(CLK or D)
        if (CLK)
            Q = D;
endmodule

module DLLx1_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(CLK or D)
        if (!CLK)
            Q = D;
endmodule

module DLLx2_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(CLK or D)
        if (!CLK)
            Q = D;
endmodule

module DLLx3_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(CLK or D)
        if (!CLK)
            Q = D;
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule
