// Bank conflict counter

module conflict_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        clear,
    input  wire [15:0] bank_conflict,
    output reg  [31:0] conflicts
);

    reg [4:0] count;
    integer   bank;
    reg [4:0] bank_sum;

    // Count the banks that held two or more requests
    always @* begin
        bank_sum = 5'd0;
        for (bank = 0; bank < 16; bank = bank + 1)
            bank_sum = bank_sum + {4'd0, bank_conflict[bank]};
    end

    always @(posedge clk) begin
        if (!rst_n)
            count <= 5'd0;
        else
            count <= bank_sum;
    end

    // Accumulate with saturation
    // The count has no reset, so that a completion already crossing to the ring when rst_n falls still carries its own count.
    wire [32:0] total = {1'b0, conflicts} + {28'd0, count};
    wire        count_clk;

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (clear | (count != 5'd0)),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (clear)
            conflicts <= 32'd0;
        else
            conflicts <= total[32] ? 32'hffffffff : total[31:0];
    end

endmodule
