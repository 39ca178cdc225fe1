// Rank update pipeline

module apply (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire [15:0] damping,
    input  wire [31:0] teleport,
    input  wire        row_valid,
    input  wire [36:0] row_sum,
    input  wire [31:0] row_old_rank,
    input  wire [8:0]  row_destination,
    input  wire [24:0] row_reciprocal,
    output reg  [1:0]  write_valid,
    output reg  [7:0]  write_address,
    output reg  [63:0] write_data,
    output reg  [47:0] residual,
    output wire        busy
);

    wire reset_active;
    assign reset_active = ~rst_n;

    // Stage valids
    reg product_valid;
    reg rank_valid;
    reg share_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            rank_valid <= 1'b0;
            share_valid <= 1'b0;
        end else begin
            product_valid <= row_valid;
            rank_valid <= product_valid;
            share_valid <= rank_valid;
        end
    end

    // Saturate the row sum at 36 bits
    wire [35:0] sum;

    assign sum = row_sum[36] ? {36{1'b1}} : row_sum[35:0];

    // Reduce damping times sum, plus the teleport term above the 16 fraction bits, to carry-save form
    wire [17*53-1:0] damping_rows;
    wire [52:0]      damping_sum;
    wire [52:0]      damping_carry;

    genvar row;
    generate
        for (row = 0; row < 16; row = row + 1) begin : gen_damping_row
            assign damping_rows[53*row+52:53*row] = {17'd0, sum & {36{damping[row]}}} << row;
        end
    endgenerate

    assign damping_rows[17*53-1:16*53] = {5'd0, teleport, 16'd0};

    carry_save_tree #(
        .ROWS  (17),
        .WIDTH (53)
    ) u_damping_tree (
        .rows  (damping_rows),
        .sum   (damping_sum),
        .carry (damping_carry)
    );

    wire        product_clk;
    reg  [52:0] product_sum;
    reg  [52:0] product_carry;
    reg  [31:0] product_old_rank;
    reg  [8:0]  product_destination;
    reg  [24:0] product_reciprocal;

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (row_valid | reset_active),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always @(posedge product_clk) begin
        product_sum <= damping_sum;
        product_carry <= damping_carry;
        product_old_rank <= row_old_rank;
        product_destination <= row_destination;
        product_reciprocal <= row_reciprocal;
    end

    // Resolve the new rank, dropping the fraction bits and saturating at 32 bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [52:0] rank_total;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0] rank_saturated;
    wire        rank_clk;
    reg  [31:0] rank;
    reg  [31:0] rank_old_rank;
    reg  [8:0]  rank_destination;
    reg  [24:0] rank_reciprocal;

    assign rank_total = product_sum + product_carry;
    assign rank_saturated = (rank_total[52:48] != 5'd0) ? 32'hffffffff : rank_total[47:16];

    clock_gate u_rank_gate (
        .clk         (clk),
        .enable      (product_valid | reset_active),
        .test_enable (scan_en),
        .gated_clk   (rank_clk)
    );

    always @(posedge rank_clk) begin
        rank <= rank_saturated;
        rank_old_rank <= product_old_rank;
        rank_destination <= product_destination;
        rank_reciprocal <= product_reciprocal;
    end

    // Reduce rank times reciprocal to carry-save form and take the rank change
    wire [25*57-1:0] share_rows;
    wire [56:0]      share_tree_sum;
    wire [56:0]      share_tree_carry;
    wire [32:0]      rise;
    wire [31:0]      fall;

    generate
        for (row = 0; row < 25; row = row + 1) begin : gen_share_row
            assign share_rows[57*row+56:57*row] = {25'd0, rank & {32{rank_reciprocal[row]}}} << row;
        end
    endgenerate

    carry_save_tree #(
        .ROWS  (25),
        .WIDTH (57)
    ) u_share_tree (
        .rows  (share_rows),
        .sum   (share_tree_sum),
        .carry (share_tree_carry)
    );

    assign rise = {1'b0, rank} - {1'b0, rank_old_rank};
    assign fall = rank_old_rank - rank;

    wire        share_clk;
    reg  [56:0] share_sum;
    reg  [56:0] share_carry;
    reg  [31:0] share_change;
    reg  [31:0] share_rank;
    reg  [8:0]  share_destination;

    clock_gate u_share_gate (
        .clk         (clk),
        .enable      (rank_valid | reset_active),
        .test_enable (scan_en),
        .gated_clk   (share_clk)
    );

    always @(posedge share_clk) begin
        share_sum <= share_tree_sum;
        share_carry <= share_tree_carry;
        share_change <= rise[32] ? fall : rise[31:0];
        share_rank <= rank;
        share_destination <= rank_destination;
    end

    // Accumulate the residual, wrapping at 48 bits
    wire residual_clk;

    clock_gate u_residual_gate (
        .clk         (clk),
        .enable      (share_valid | start | reset_active),
        .test_enable (scan_en),
        .gated_clk   (residual_clk)
    );

    always @(posedge residual_clk) begin
        if (!rst_n) begin
            residual <= 48'd0;
        end else if (start) begin
            residual <= 48'd0;
        end else begin
            residual <= residual + {16'd0, share_change};
        end
    end

    // Resolve the contribution, dropping 24 fraction bits and saturating at 32 bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [56:0] share_total;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0] contribution;
    wire        write_clk;

    assign share_total = share_sum + share_carry;
    assign contribution = share_total[56] ? 32'hffffffff : share_total[55:24];

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 2'b00;
        end else begin
            write_valid <= {share_valid & share_destination[0], share_valid & ~share_destination[0]};
        end
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (share_valid | reset_active),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        if (!rst_n) begin
            write_address <= 8'd0;
            write_data <= 64'd0;
        end else begin
            write_address <= share_destination[8:1];
            write_data <= {share_rank, contribution};
        end
    end

    assign busy = row_valid | product_valid | rank_valid | share_valid | (write_valid != 2'b00);

endmodule
