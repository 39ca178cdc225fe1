// Gather lane retirement and accumulation

module lane_accumulator #(
    parameter PARTIAL_DEPTH = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        head_ready,
    input  wire [31:0] head_data,
    input  wire        head_rank,
    input  wire        descriptor_valid,
    input  wire [13:0] descriptor_count,
    input  wire [2:0]  partial_count,
    output wire        retire,
    output wire        descriptor_advance,
    output wire        partial_push,
    output wire [44:0] partial_sum,
    output wire [31:0] partial_old_rank
);

    localparam [3:0] PARTIAL_LIMIT = PARTIAL_DEPTH;

    wire reset_active;
    assign reset_active = ~rst_n;

    // Compare the row's retired entries with its lane count
    reg  [13:0] row_count;
    reg         token_valid;
    reg         token_source;
    reg         token_rank;
    reg         token_push;
    reg  [31:0] token_data;
    wire [13:0] row_count_next;
    wire        count_reached;
    wire        count_last;
    wire        push_room;
    wire        close_only;

    assign row_count_next = row_count + 14'd1;
    assign count_reached = descriptor_valid & (row_count == descriptor_count);
    assign count_last = descriptor_valid & (row_count_next == descriptor_count);

    // Count the push still in the token register, since the FIFO sees it one cycle later
    assign push_room = ({1'b0, partial_count} + {3'd0, token_valid & token_push}) < PARTIAL_LIMIT;

    assign close_only = count_reached & push_room;
    assign retire = head_ready & ~count_reached & (~count_last | push_room);
    assign descriptor_advance = close_only | (retire & count_last);

    // Retire the head into the token register
    wire token_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            row_count <= 14'd0;
            token_valid <= 1'b0;
            token_source <= 1'b0;
            token_rank <= 1'b0;
            token_push <= 1'b0;
        end else begin
            if (descriptor_advance) begin
                row_count <= 14'd0;
            end else if (retire) begin
                row_count <= row_count_next;
            end

            token_valid <= close_only | retire;
            token_source <= retire & ~head_rank;
            token_rank <= retire & head_rank;
            token_push <= descriptor_advance;
        end
    end

    clock_gate u_token_gate (
        .clk         (clk),
        .enable      (retire | reset_active),
        .test_enable (scan_en),
        .gated_clk   (token_clk)
    );

    always @(posedge token_clk) begin
        token_data <= head_data;
    end

    // Accumulate the lane's share of the row exactly, since 8,191 sources stay below 2^45
    reg  [44:0] sum;
    reg  [31:0] old_rank;
    wire [44:0] sum_next;
    wire        sum_clk;
    wire        rank_clk;

    assign sum_next = sum + {13'd0, token_data & {32{token_source}}};

    assign partial_push = token_valid & token_push;
    assign partial_sum = sum_next;
    assign partial_old_rank = token_rank ? token_data : old_rank;

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (token_valid | reset_active),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        if (!rst_n) begin
            sum <= 45'd0;
        end else if (token_push) begin
            sum <= 45'd0;
        end else begin
            sum <= sum_next;
        end
    end

    clock_gate u_rank_gate (
        .clk         (clk),
        .enable      (token_rank | reset_active),
        .test_enable (scan_en),
        .gated_clk   (rank_clk)
    );

    always @(posedge rank_clk) begin
        old_rank <= token_data;
    end

endmodule
