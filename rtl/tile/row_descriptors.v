// Closed-row descriptor FIFO

module row_descriptors (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push,
    input  wire [60:0] push_data,
    output reg         space,
    input  wire        lane0_advance,
    input  wire        lane1_advance,
    output wire        lane0_valid,
    output wire        lane1_valid,
    output wire [13:0] lane0_count,
    output wire [12:0] lane1_count,
    input  wire        pop,
    output wire [8:0]  head_destination,
    output wire [24:0] head_reciprocal,
    output wire        empty
);

    localparam DEPTH = 8;

    wire reset_active;
    assign reset_active = ~rst_n;

    // Pointers carry a wrap bit, so that a lane eight rows behind still sees its descriptor
    reg [3:0] write_pointer;
    reg [3:0] lane0_pointer;
    reg [3:0] lane1_pointer;

    // Keep one-hot copies of the read pointers to select entries by AND-OR
    reg [DEPTH-1:0] lane0_select;
    reg [DEPTH-1:0] lane1_select;
    reg [DEPTH-1:0] head_select;

    always @(posedge clk) begin
        if (!rst_n) begin
            lane0_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            lane1_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            head_select <= {{(DEPTH-1){1'b0}}, 1'b1};
        end else begin
            if (lane0_advance) begin
                lane0_select <= {lane0_select[DEPTH-2:0], lane0_select[DEPTH-1]};
            end

            if (lane1_advance) begin
                lane1_select <= {lane1_select[DEPTH-2:0], lane1_select[DEPTH-1]};
            end

            if (pop) begin
                head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
            end
        end
    end

    // Register the space flag, since the dealer needs it early in the cycle
    reg  [3:0] count;
    wire [3:0] count_next;

    assign count_next = count + {3'd0, push} - {3'd0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            lane0_pointer <= 4'd0;
            lane1_pointer <= 4'd0;
            count <= 4'd0;
            space <= 1'b1;
        end else begin
            write_pointer <= write_pointer + {3'd0, push};
            lane0_pointer <= lane0_pointer + {3'd0, lane0_advance};
            lane1_pointer <= lane1_pointer + {3'd0, lane1_advance};
            count <= count_next;
            space <= count_next != DEPTH;
        end
    end

    assign empty = count == 4'd0;
    assign lane0_valid = lane0_pointer != write_pointer;
    assign lane1_valid = lane1_pointer != write_pointer;

    // Storage
    wire [14*DEPTH-1:0] stored_lane0_count;
    wire [13*DEPTH-1:0] stored_lane1_count;
    wire [9*DEPTH-1:0]  stored_destination;
    wire [25*DEPTH-1:0] stored_reciprocal;

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : gen_entry
            localparam [31:0] INDEX = index;
            wire        entry_clk;
            reg  [60:0] entry;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      ((push & (write_pointer[2:0] == INDEX[2:0])) | reset_active),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= push_data;
            end

            assign stored_destination[9*index+8:9*index] = entry[60:52];
            assign stored_reciprocal[25*index+24:25*index] = entry[51:27];
            assign stored_lane0_count[14*index+13:14*index] = entry[26:13];
            assign stored_lane1_count[13*index+12:13*index] = entry[12:0];
        end
    endgenerate

    // Read the lanes' counts and the head's destination and reciprocal
    reg [13:0] lane0_selected;
    reg [12:0] lane1_selected;
    reg [8:0]  destination_selected;
    reg [24:0] reciprocal_selected;
    integer    entry_index;

    always @(*) begin
        lane0_selected = 14'd0;
        lane1_selected = 13'd0;
        destination_selected = 9'd0;
        reciprocal_selected = 25'd0;
        for (entry_index = 0; entry_index < DEPTH; entry_index = entry_index + 1) begin
            lane0_selected = lane0_selected | ({14{lane0_select[entry_index]}} & stored_lane0_count[14*entry_index +: 14]);
            lane1_selected = lane1_selected | ({13{lane1_select[entry_index]}} & stored_lane1_count[13*entry_index +: 13]);
            destination_selected = destination_selected | ({9{head_select[entry_index]}} & stored_destination[9*entry_index +: 9]);
            reciprocal_selected = reciprocal_selected | ({25{head_select[entry_index]}} & stored_reciprocal[25*entry_index +: 25]);
        end
    end

    assign lane0_count = lane0_selected;
    assign lane1_count = lane1_selected;
    assign head_destination = destination_selected;
    assign head_reciprocal = reciprocal_selected;

endmodule
