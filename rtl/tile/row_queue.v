// Tile row queue

module row_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [255:0] feed_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [3:0]   feed_valid,
    output reg          feed_credit,
    input  wire         head_taken,
    input  wire [1:0]   head_dealt,
    output reg          head_valid,
    output reg  [51:0]  head_entry
);

    localparam DEPTH = 16;

    wire reset_active;
    assign reset_active = ~rst_n;

    // Register the feed slots
    reg  [3:0]   slot_valid;
    wire [207:0] slot_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= 4'b0;
        end else begin
            slot_valid <= feed_valid;
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : gen_slot
            wire       slot_clk;
            reg [51:0] entry;

            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (feed_valid[slot] | reset_active),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            // Keep the kind and bits 49:0, since bits 61:50 are ignored in every kind
            always @(posedge slot_clk) begin
                entry <= {feed_data[64*slot+63:64*slot+62], feed_data[64*slot+49:64*slot]};
            end

            assign slot_entry[52*slot+51:52*slot] = entry;
        end
    endgenerate

    // Rank each valid slot among the valid slots before it
    wire [7:0] slot_rank;
    wire [2:0] write_count;

    assign slot_rank[1:0] = 2'd0;
    assign slot_rank[3:2] = {1'b0, slot_valid[0]};
    assign slot_rank[5:4] = slot_rank[3:2] + {1'b0, slot_valid[1]};
    assign slot_rank[7:6] = slot_rank[5:4] + {1'b0, slot_valid[2]};
    assign write_count = {1'b0, slot_rank[7:6]} + {2'b0, slot_valid[3]};

    // Pointers and occupancy
    reg  [3:0]       tail_pointer;
    reg  [DEPTH-1:0] head;
    reg  [4:0]       count;
    wire [4:0]       count_filled;
    wire [4:0]       count_drained;
    wire             head_load;

    // Compute both counts ahead of the dealer's late decision to take the head
    assign count_filled = count + {2'b0, write_count};
    assign count_drained = count_filled - 5'd1;
    assign head_load = (~head_valid | head_taken) & (count != 5'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            tail_pointer <= 4'd0;
            head <= {{(DEPTH-1){1'b0}}, 1'b1};
            count <= 5'd0;
        end else begin
            tail_pointer <= tail_pointer + {1'b0, write_count};
            count <= head_load ? count_drained : count_filled;

            if (head_load) begin
                head <= {head[DEPTH-2:0], head[DEPTH-1]};
            end
        end
    end

    // Steer the compacted slots to the four interleaved columns
    wire [207:0] column_data;
    wire [3:0]   column_write;
    wire [7:0]   column_row;

    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : gen_column
            localparam [31:0] COLUMN = column;
            wire [1:0] offset;
            wire       wrapped;
            wire [3:0] select;

            // The column's next entry is in the tail's row, or the row after it once the column is behind the tail
            assign offset = COLUMN[1:0] - tail_pointer[1:0];
            /* verilator lint_off CMPCONST */
            assign wrapped = COLUMN[1:0] < tail_pointer[1:0];
            /* verilator lint_on CMPCONST */
            assign select[0] = slot_valid[0] & (slot_rank[1:0] == offset);
            assign select[1] = slot_valid[1] & (slot_rank[3:2] == offset);
            assign select[2] = slot_valid[2] & (slot_rank[5:4] == offset);
            assign select[3] = slot_valid[3] & (slot_rank[7:6] == offset);
            assign column_write[column] = {1'b0, offset} < write_count;
            assign column_row[2*column+1:2*column] = tail_pointer[3:2] + {1'b0, wrapped};
            assign column_data[52*column+51:52*column] = ({52{select[0]}} & slot_entry[51:0])
                                                       | ({52{select[1]}} & slot_entry[103:52])
                                                       | ({52{select[2]}} & slot_entry[155:104])
                                                       | ({52{select[3]}} & slot_entry[207:156]);
        end
    endgenerate

    // Queue storage
    wire [52*DEPTH-1:0] queue_entry;

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : gen_entry
            localparam [31:0] ROW = index / 4;
            localparam COLUMN = index % 4;
            wire       entry_clk;
            wire       entry_write;
            reg [51:0] entry;

            assign entry_write = column_write[COLUMN] & (column_row[2*COLUMN+1:2*COLUMN] == ROW[1:0]);

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (entry_write | reset_active),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= column_data[52*COLUMN+51:52*COLUMN];
            end

            assign queue_entry[52*index+51:52*index] = entry;
        end
    endgenerate

    // Prefetch the head for the dealer
    wire head_clk;
    wire head_shift;

    assign head_shift = head_dealt != 2'd0;

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load | head_shift | reset_active),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    reg [51:0] head_select;
    integer    entry_index;

    always @(*) begin
        head_select = 52'd0;
        for (entry_index = 0; entry_index < DEPTH; entry_index = entry_index + 1) begin
            head_select = head_select | ({52{head[entry_index]}} & queue_entry[52*entry_index +: 52]);
        end
    end

    // Shift the sources that the dealer took out of a source entry, so its next two are always in the low fields
    wire [51:0] head_shifted;

    assign head_shifted[51:50] = head_entry[51:50];
    assign head_shifted[49:48] = head_entry[49:48] - head_dealt;
    assign head_shifted[47:0] = head_dealt[1] ? {24'd0, head_entry[47:24]} : {12'd0, head_entry[47:12]};

    always @(posedge head_clk) begin
        if (head_load) begin
            head_entry <= head_select;
        end else begin
            head_entry <= head_shifted;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            feed_credit <= 1'b0;
        end else begin
            head_valid <= head_load | (head_valid & ~head_taken);
            feed_credit <= head_load;
        end
    end

endmodule
