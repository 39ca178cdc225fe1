// Reset synchronizer

module reset_synchronizer (
    input  wire clk,
    input  wire reset_in_n,
    output wire reset_out_n
);

    reg first_stage;
    reg second_stage;

    // Assert and release on the clock, because no ASAP7 scan flop has an asynchronous reset
    always @(posedge clk) begin
        first_stage <= reset_in_n;
        second_stage <= first_stage;
    end

    assign reset_out_n = second_stage;

endmodule
