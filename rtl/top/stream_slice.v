// Stream register slice

module stream_slice #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             allow,
    input  wire [WIDTH-1:0] in_data,
    input  wire             in_last,
    input  wire             in_valid,
    output reg              in_ready,
    output reg  [WIDTH-1:0] out_data,
    output reg              out_last,
    output reg              out_valid,
    input  wire             out_ready
);

    reg [WIDTH-1:0] skid_data;
    reg             skid_last;
    reg             skid_valid;

    wire in_accept = in_valid & in_ready;
    wire out_pop = out_valid & out_ready;

    // Refill the output register from the skid register first
    wire main_from_skid = out_pop & skid_valid;
    wire main_from_input = in_accept & (~out_valid | out_pop);
    wire main_load = main_from_skid | main_from_input;
    wire skid_load = in_accept & out_valid & ~out_pop;

    wire main_valid_next = skid_valid | in_accept | (out_valid & ~out_pop);
    wire skid_valid_next = (skid_valid & ~out_pop) | skid_load;

    // Gate the data registers
    wire main_clk;
    wire skid_clk;

    clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_load),
        .test_enable (scan_en),
        .gated_clk   (main_clk)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge main_clk) begin
        out_data <= main_from_skid ? skid_data : in_data;
    end

    always @(posedge skid_clk) begin
        skid_data <= in_data;
    end

    // Track occupancy and register the ready
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
            skid_valid <= 1'b0;
            skid_last <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            out_valid <= main_valid_next;
            skid_valid <= skid_valid_next;
            in_ready <= allow & ~skid_valid_next;
            if (main_load)
                out_last <= main_from_skid ? skid_last : in_last;
            if (skid_load)
                skid_last <= in_last;
        end
    end

endmodule
