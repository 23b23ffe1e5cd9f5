module djt_track_writer (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         trk_first,
    input  wire [2:0]   trk_bx,
    input  wire [7:0]   trk_valid,
    input  wire [511:0] trk_data,

    output wire         write_enable,
    output wire [6:0]   write_address,
    output wire [423:0] write_track,
    output wire [7:0]   write_valid,

    output reg  [11:0]  table_tag,
    output reg  [27:0]  table_base,
    output reg  [7:0]   table_state,
    output reg  [1:0]   table_newest,
    output reg          crossing_done,
    output reg          crossing_bad,
    output reg  [15:0]  bad_count
);

    localparam EMPTY       = 2'd0;
    localparam IN_PROGRESS = 2'd1;
    localparam COMPLETE    = 2'd2;
    localparam BAD         = 2'd3;

    integer lane;

    // pin registers
    reg         pin_first;
    reg [2:0]   pin_bx;
    reg [7:0]   pin_valid;
    reg [423:0] pin_track;
    reg [7:0]   pin_fake;

    always @(posedge clk) begin
        if (!rst_n) begin
            pin_first <= 1'b0;
        end else begin
            pin_first <= trk_first;
        end
    end

    always @(posedge clk) begin
        pin_bx <= trk_bx;
        pin_valid <= trk_valid;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            pin_track[53*lane +: 53] <= trk_data[64*lane +: 53];
            pin_fake[lane] <= trk_data[64*lane + 53];
        end
    end

    // crossing in progress
    reg       in_crossing;
    reg [4:0] beat;
    reg [6:0] pointer;

    wire write_beat = pin_first | in_crossing;
    wire last_beat = in_crossing & ~pin_first & (beat == 5'd26);
    wire early_first = pin_first & in_crossing;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_crossing <= 1'b0;
            beat <= 5'd0;
            pointer <= 7'd0;
        end else begin
            if (pin_first) begin
                in_crossing <= 1'b1;
                beat <= 5'd0;
            end else if (in_crossing) begin
                in_crossing <= ~last_beat;
                beat <= beat + 5'd1;
            end
            if (write_beat) begin
                pointer <= pointer + 7'd1;
            end
        end
    end

    assign write_enable = write_beat;
    assign write_address = pointer;
    assign write_track = pin_track;
    // A track that the track finder flags as fake (bit 53) is stored as not valid, so that no jet uses it.
    assign write_valid = pin_valid & ~pin_fake;

    // crossing table
    wire [1:0] table_next = table_newest + 2'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            table_newest <= 2'd3;
        end else if (pin_first) begin
            table_newest <= table_next;
        end
    end

    // Each entry is written under its own select, so no entry is addressed by a variable part-select.
    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : slot
            wire opening = pin_first & (table_next == entry);
            wire closing = table_newest == entry;

            always @(posedge clk) begin
                if (opening) begin
                    table_tag[3*entry +: 3] <= pin_bx;
                    table_base[7*entry +: 7] <= pointer;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    table_state[2*entry +: 2] <= EMPTY;
                end else if (opening) begin
                    table_state[2*entry +: 2] <= IN_PROGRESS;
                end else if (closing & early_first) begin
                    table_state[2*entry +: 2] <= BAD;
                end else if (closing & last_beat) begin
                    table_state[2*entry +: 2] <= COMPLETE;
                end
            end
        end
    endgenerate

    // events of the newest crossing and the bad counter
    always @(posedge clk) begin
        if (!rst_n) begin
            crossing_done <= 1'b0;
            crossing_bad <= 1'b0;
            bad_count <= 16'd0;
        end else begin
            crossing_done <= last_beat;
            crossing_bad <= early_first;
            if (early_first && bad_count != 16'hffff) begin
                bad_count <= bad_count + 16'd1;
            end
        end
    end

endmodule
