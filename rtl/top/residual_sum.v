// Residual sum

module residual_sum (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         run,
    input  wire [383:0] tile_residual,
    output reg  [47:0]  residual,
    output wire         busy
);

    reg [2:0]  index;
    reg        selecting;
    reg        adding;
    reg [47:0] selected;

    assign busy = selecting | adding;

    // Step through the tiles, one residual a cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            index <= 3'd0;
            selecting <= 1'b0;
            adding <= 1'b0;
        end else begin
            if (run) begin
                index <= 3'd0;
                selecting <= 1'b1;
            end else if (selecting) begin
                index <= index + 3'd1;
                selecting <= (index != 3'd7);
            end
            adding <= selecting;
        end
    end

    // Register the selected residual before the add, because it comes from across the die
    wire select_clk;

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (selecting),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always @(posedge select_clk) begin
        selected <= tile_residual[48*index +: 48];
    end

    // Accumulate modulo 2^48
    // The sum has no reset, so that a completion already crossing to the ring when rst_n falls still carries its own residual.
    wire sum_clk;

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (run | adding),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        if (run)
            residual <= 48'd0;
        else
            residual <= residual + selected;
    end

endmodule
