module djt_config_shadow (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,

    input  wire         request,
    input  wire [244:0] holding,
    input  wire         copy_block,
    input  wire [15:0]  drop_count,
    input  wire [15:0]  bad_count,

    output reg          acknowledge,
    output reg  [31:0]  snapshot,
    output reg  [244:0] shadow
);

    wire [244:0] defaults;

    djt_config_defaults u_defaults (
        .settings (defaults)
    );

    wire request_seen;

    djt_sync u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_seen)
    );

    wire copy = rst_n & request_seen & ~acknowledge & ~copy_block;

    // The acknowledge follows the request alone, so that a core reset never cuts it short: it rises with a copy
    // and falls once the core has seen the request low.
    always @(posedge clk) begin
        if (copy) begin
            acknowledge <= 1'b1;
        end else if (!request_seen) begin
            acknowledge <= 1'b0;
        end
    end

    // A copy that is acknowledged while the request is high when the core reset begins is kept through the reset,
    // so that the ring, which completes the handshake on that acknowledge, never loses the update. The ring's own
    // reset clears the mark, so that no value from before the first reset is kept.
    reg keep;

    always @(posedge clk) begin
        keep <= ring_rst_n & ~rst_n & (keep | (acknowledge & request_seen));
    end

    wire kept = keep | (acknowledge & request_seen);

    always @(posedge clk) begin
        if (copy) begin
            shadow <= holding;
        end else if (!rst_n && !kept) begin
            shadow <= defaults;
        end
    end

    // The snapshot changes only with a copy, before the acknowledge rises, and stays until the next copy, which
    // waits until the acknowledge has fallen, so the ring never samples it while it changes.
    always @(posedge clk) begin
        if (copy) begin
            snapshot <= {bad_count, drop_count};
        end
    end

endmodule
