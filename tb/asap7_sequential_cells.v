// The kit's models build these cells from table primitives, whose outputs change in the active region. Behind a
// zero-delay clock tree a flop can then sample its neighbour's new value, so the gate-level benches use these
// models, which update on nonblocking assignments. Names follow the kit's RVT models and are retargeted per
// threshold voltage by the bench scripts.

// one body for each kind of cell, used for every drive strength
`define ASAP7_SCAN_FLOP(cell) \
module cell (QN, D, SE, SI, CLK); \
    output reg QN; \
    input D, SE, SI, CLK; \
\
    always @(posedge CLK) \
        QN <= ~(SE ? SI : D); \
endmodule

`define ASAP7_FLOP(cell) \
module cell (QN, D, CLK); \
    output reg QN; \
    input D, CLK; \
\
    always @(posedge CLK) \
        QN <= ~D; \
endmodule

`define ASAP7_LATCH(cell) \
module cell (Q, D, CLK); \
    output reg Q; \
    input D, CLK; \
\
    always @(CLK or D) \
        if (!CLK) \
            Q <= D; \
endmodule

`ASAP7_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`ASAP7_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`ASAP7_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`ASAP7_SCAN_FLOP(SDFHx4_ASAP7_75t_R)

`ASAP7_FLOP(DFFHQNx1_ASAP7_75t_R)
`ASAP7_FLOP(DFFHQNx2_ASAP7_75t_R)
`ASAP7_FLOP(DFFHQNx3_ASAP7_75t_R)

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

`ASAP7_LATCH(DLLx1_ASAP7_75t_R)
`ASAP7_LATCH(DLLx2_ASAP7_75t_R)
`ASAP7_LATCH(DLLx3_ASAP7_75t_R)

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable <= ENA | SE;

    assign GCLK = CLK & enable;
endmodule

`undef ASAP7_SCAN_FLOP
`undef ASAP7_FLOP
`undef ASAP7_LATCH
