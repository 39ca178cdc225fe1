// Data synchronizer

module synchronizer #(
    parameter STAGES = 3,
    parameter WIDTH  = 1
) (
    input  wire             clk,
    input  wire             clear,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    reg [STAGES*WIDTH-1:0] stages;

    // Shift the foreign signal through the stages
    always @(posedge clk) begin
        if (clear)
            stages <= {(STAGES*WIDTH){1'b0}};
        else
            stages <= {stages[(STAGES-1)*WIDTH-1:0], data_in};
    end

    assign data_out = stages[STAGES*WIDTH-1 -: WIDTH];

endmodule
