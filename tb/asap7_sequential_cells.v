// The kit's models build these cells from table primitives, whose outputs change in the active region. Behind a
// zero-delay clock tree a flop can then sample its neighbour's new value, so the gate-level benches use these
// models, which update on nonblocking assignments. Names follow the kit's RVT models and are retargeted per
// threshold voltage by the bench scripts.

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

// SETN wins when both are low, as in the kit's table
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
    output reg QN;
    input D, RESETN, SETN, CLK;

    always @(posedge CLK or negedge RESETN or negedge SETN)
        if (!SETN)
            QN <= 1'b0;
        else if (!RESETN)
            QN <= 1'b1;
        else
            QN <= ~D;
endmodule

module DLLx1_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(CLK or D)
        if (!CLK)
            Q <= D;
endmodule

module DLLx2_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(CLK or D)
        if (!CLK)
            Q <= D;
endmodule

module DLLx3_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(CLK or D)
        if (!CLK)
            Q <= D;
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable <= ENA | SE;

    assign GCLK = CLK & enable;
endmodule
