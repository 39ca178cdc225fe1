// Core end of the ring crossing

module ring_crossing (
    input  wire clk,
    input  wire rst_n,
    input  wire ring_in_reset,

    input  wire request_toggle,
    input  wire done_ack_toggle,
    output wire command_receive,

    input  wire complete,
    input  wire accept_next,
    output reg  receipt_toggle,
    output reg  completion_toggle,
    output reg  core_ready
);

    // Clear this end of every toggle pair while either domain is in reset
    wire clear = ~rst_n | ring_in_reset;

    wire request_synced;
    wire done_ack_synced;
    reg  request_last;
    reg  done_ack_last;
    reg  receipt_pending;
    reg  outstanding;

    synchronizer #(
        .STAGES (3),
        .WIDTH  (1)
    ) u_request_sync (
        .clk      (clk),
        .clear    (clear),
        .data_in  (request_toggle),
        .data_out (request_synced)
    );

    synchronizer #(
        .STAGES (3),
        .WIDTH  (1)
    ) u_done_ack_sync (
        .clk      (clk),
        .clear    (clear),
        .data_in  (done_ack_toggle),
        .data_out (done_ack_synced)
    );

    assign command_receive = ~clear & (request_synced ^ request_last);

    wire done_ack = ~clear & (done_ack_synced ^ done_ack_last);
    wire outstanding_next = (outstanding | complete) & ~done_ack;

    // Send the receipt one cycle after the ready level drops, so that the ring never sees the receipt with a stale ready
    always @(posedge clk) begin
        if (clear) begin
            request_last <= 1'b0;
            done_ack_last <= 1'b0;
            receipt_pending <= 1'b0;
            receipt_toggle <= 1'b0;
            completion_toggle <= 1'b0;
            outstanding <= 1'b0;
            core_ready <= 1'b0;
        end else begin
            request_last <= request_synced;
            done_ack_last <= done_ack_synced;
            receipt_pending <= command_receive;
            receipt_toggle <= receipt_toggle ^ receipt_pending;
            completion_toggle <= completion_toggle ^ complete;
            outstanding <= outstanding_next;
            core_ready <= accept_next & ~outstanding_next;
        end
    end

endmodule
