// Row sum of the two lanes' partials

module segmented_adder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        lane0_valid,
    input  wire [76:0] lane0_partial,
    input  wire        lane1_valid,
    input  wire [44:0] lane1_partial,
    input  wire [8:0]  head_destination,
    input  wire [24:0] head_reciprocal,
    output wire        pop,
    output wire        busy,
    output reg         row_valid,
    output reg  [36:0] row_sum,
    output reg  [31:0] row_old_rank,
    output reg  [8:0]  row_destination,
    output reg  [24:0] row_reciprocal
);

    wire reset_active;
    assign reset_active = ~rst_n;

    // Take a row once both lanes have pushed their partials for it, saturating each at 36 bits
    wire [35:0] lane0_saturated;
    wire [35:0] lane1_saturated;
    reg         taken_valid;
    reg  [35:0] taken_lane0_sum;
    reg  [35:0] taken_lane1_sum;
    reg  [31:0] taken_old_rank;
    reg  [8:0]  taken_destination;
    reg  [24:0] taken_reciprocal;
    wire        taken_clk;

    assign pop = lane0_valid & lane1_valid;
    assign lane0_saturated = (lane0_partial[76:68] != 9'd0) ? {36{1'b1}} : lane0_partial[67:32];
    assign lane1_saturated = (lane1_partial[44:36] != 9'd0) ? {36{1'b1}} : lane1_partial[35:0];

    clock_gate u_taken_gate (
        .clk         (clk),
        .enable      (pop | reset_active),
        .test_enable (scan_en),
        .gated_clk   (taken_clk)
    );

    always @(posedge taken_clk) begin
        taken_lane0_sum <= lane0_saturated;
        taken_lane1_sum <= lane1_saturated;
        taken_old_rank <= lane0_partial[31:0];
        taken_destination <= head_destination;
        taken_reciprocal <= head_reciprocal;
    end

    // Add the partials, leaving the carry for apply to saturate
    wire row_clk;

    clock_gate u_row_gate (
        .clk         (clk),
        .enable      (taken_valid | reset_active),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always @(posedge row_clk) begin
        row_sum <= {1'b0, taken_lane0_sum} + {1'b0, taken_lane1_sum};
        row_old_rank <= taken_old_rank;
        row_destination <= taken_destination;
        row_reciprocal <= taken_reciprocal;
    end

    assign busy = taken_valid | row_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            taken_valid <= 1'b0;
            row_valid <= 1'b0;
        end else begin
            taken_valid <= pop;
            row_valid <= taken_valid;
        end
    end

endmodule
