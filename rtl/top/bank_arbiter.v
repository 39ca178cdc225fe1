// Round-robin bank arbiter

module bank_arbiter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] request,
    output wire [15:0] grant,
    output wire        several
);

    reg [15:0] after_last;

    // Mark every lane that has a request in a lower lane, in four OR levels
    function [15:0] lower_any;
        input [14:0] lanes;
        reg   [15:0] spread;
        begin
            spread = {lanes, 1'b0};
            spread = spread | {spread[14:0], 1'b0};
            spread = spread | {spread[13:0], 2'b00};
            spread = spread | {spread[11:0], 4'h0};
            spread = spread | {spread[7:0], 8'h00};
            lower_any = spread;
        end
    endfunction

    // Pick the lowest request after the lane served last, else the lowest of all
    wire [15:0] upper = request & after_last;
    wire        any_upper = |upper;
    wire [15:0] upper_lower = lower_any(upper[14:0]);
    wire [15:0] request_lower = lower_any(request[14:0]);

    assign grant = any_upper ? (upper & ~upper_lower) : (request & ~request_lower);
    assign several = |(request & request_lower);

    // Move the priority past the winner, whose lower-lane mask is that of the vector it was picked from
    always @(posedge clk) begin
        if (!rst_n)
            after_last <= 16'd0;
        else if (|request)
            after_last <= any_upper ? upper_lower : request_lower;
    end

endmodule
