// Lane partial-sum FIFO

module partial_fifo #(
    parameter WIDTH = 36
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             valid,
    output wire [WIDTH-1:0] head_data,
    output reg  [2:0]       count
);

    localparam DEPTH = 4;

    wire reset_active;
    assign reset_active = ~rst_n;

    reg  [1:0]           write_pointer;
    reg  [1:0]           read_pointer;
    wire [WIDTH*DEPTH-1:0] storage;

    // Storage
    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : gen_entry
            localparam [31:0] INDEX = index;
            wire             entry_clk;
            reg  [WIDTH-1:0] entry;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      ((push & (write_pointer == INDEX[1:0])) | reset_active),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= push_data;
            end

            assign storage[WIDTH*index+WIDTH-1:WIDTH*index] = entry;
        end
    endgenerate

    assign head_data = storage[WIDTH*read_pointer +: WIDTH];
    assign valid = count != 3'd0;

    // Pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            write_pointer <= write_pointer + {1'b0, push};
            read_pointer <= read_pointer + {1'b0, pop};
            count <= count + {2'b0, push} - {2'b0, pop};
        end
    end

endmodule
