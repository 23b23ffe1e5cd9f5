module djt_output (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         merge_valid,
    input  wire [2:0]   merge_bx,
    input  wire [307:0] merge_data,

    output wire         rjet_valid,
    output wire [2:0]   rjet_bx,
    output wire [307:0] rjet_data
);

    // The core reset comes from the west arm, about 650 um away. A register of its own, placed with the output
    // registers, gives that wire a whole cycle.
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    reg result_valid;

    always @(posedge clk) begin
        if (!reset_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= merge_valid;
        end
    end

    // results only, so the registers change once per crossing
    reg  [2:0]   result_bx;
    reg  [307:0] result_data;

    always @(posedge clk) begin
        if (merge_valid) begin
            result_bx <= merge_bx;
            result_data <= merge_data;
        end
    end

    // the zero forcing sits after the registers to keep the valid
    // fanout off the tile 7 merge path
    assign rjet_valid = result_valid;
    assign rjet_bx = result_valid ? result_bx : 3'd0;
    assign rjet_data = result_valid ? result_data : 308'd0;

endmodule
