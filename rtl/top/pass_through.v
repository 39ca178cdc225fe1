// Neighbour pass-through

module pass_through (
    input  wire         clk,
    input  wire [271:0] forward_in,
    output wire [271:0] forward_out,
    input  wire [3:0]   credit_in,
    output wire [3:0]   credit_out
);

    // Keep these stages free of reset and clock gating, so that a core reset never drops a beat or a credit
    reg [271:0] forward_west;
    reg [271:0] forward_east;
    reg [3:0]   credit_east;
    reg [3:0]   credit_west;

    always @(posedge clk) begin
        forward_west <= forward_in;
        forward_east <= forward_west;
        credit_east <= credit_in;
        credit_west <= credit_east;
    end

    assign forward_out = forward_east;
    assign credit_out = credit_west;

endmodule
