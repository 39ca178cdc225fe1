// Carry-save reduction tree

module carry_save_tree #(
    parameter ROWS = 3,
    parameter WIDTH = 8
) (
    input  wire [ROWS*WIDTH-1:0] rows,
    output wire [WIDTH-1:0]      sum,
    output wire [WIDTH-1:0]      carry
);

    localparam GROUPS = ROWS / 3;
    localparam LEFT = ROWS % 3;
    localparam NEXT = 2 * GROUPS + LEFT;

    genvar group;
    generate
        if (ROWS == 1) begin : gen_single
            assign sum = rows;
            assign carry = {WIDTH{1'b0}};
        end else if (ROWS == 2) begin : gen_pair
            assign sum = rows[WIDTH-1:0];
            assign carry = rows[2*WIDTH-1:WIDTH];
        end else begin : gen_level
            wire [NEXT*WIDTH-1:0] reduced;

            // Compress each group of three rows into a sum row and a carry row
            for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
                wire [WIDTH-1:0] first;
                wire [WIDTH-1:0] second;
                wire [WIDTH-1:0] third;

                assign first = rows[(3*group+1)*WIDTH-1:3*group*WIDTH];
                assign second = rows[(3*group+2)*WIDTH-1:(3*group+1)*WIDTH];
                assign third = rows[(3*group+3)*WIDTH-1:(3*group+2)*WIDTH];
                assign reduced[(2*group+1)*WIDTH-1:2*group*WIDTH] = first ^ second ^ third;
                assign reduced[(2*group+2)*WIDTH-1:(2*group+1)*WIDTH] = {(first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
            end

            if (LEFT != 0) begin : gen_left
                assign reduced[NEXT*WIDTH-1:2*GROUPS*WIDTH] = rows[ROWS*WIDTH-1:3*GROUPS*WIDTH];
            end

            carry_save_tree #(
                .ROWS  (NEXT),
                .WIDTH (WIDTH)
            ) u_next (
                .rows  (reduced),
                .sum   (sum),
                .carry (carry)
            );
        end
    endgenerate

endmodule
