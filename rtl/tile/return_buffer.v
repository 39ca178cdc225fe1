// Gather lane return buffer

module return_buffer #(
    parameter DEPTH = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                alloc_valid,
    input  wire [7:0]          alloc_address,
    input  wire [15:0]         alloc_bank,
    input  wire                alloc_rank,
    input  wire [DEPTH-1:0]    issue_select,
    input  wire                issue_new,
    input  wire [15:0]         return_valid,
    input  wire [511:0]        return_data,
    input  wire                retire,
    output wire [DEPTH-1:0]    waiting,
    output wire [16*DEPTH-1:0] entry_bank,
    output wire [8*DEPTH-1:0]  entry_address,
    output wire [DEPTH-1:0]    entry_rank,
    output reg  [DEPTH-1:0]    head,
    output reg                 space,
    output wire                head_ready,
    output wire [31:0]         head_data,
    output wire                head_rank
);

    wire reset_active;
    assign reset_active = ~rst_n;

    // Entry states and circular pointers
    reg  [DEPTH-1:0] waiting_flag;
    reg  [DEPTH-1:0] issued_flag;
    reg  [DEPTH-1:0] filled_flag;
    reg  [DEPTH-1:0] tail;
    wire [DEPTH-1:0] occupied;
    wire [DEPTH-1:0] capture;
    wire [DEPTH-1:0] allocate;
    wire [DEPTH-1:0] retiring;
    wire [32*DEPTH-1:0] view_data;

    assign occupied = waiting_flag | issued_flag | filled_flag;
    assign allocate = tail & {DEPTH{alloc_valid}};
    assign retiring = head & {DEPTH{retire}};
    assign waiting = waiting_flag;

    // Fields and data of each entry, with the bank kept one-hot so that capture and issue select by AND-OR
    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : gen_entry
            wire        field_clk;
            wire        data_clk;
            reg  [15:0] bank;
            reg  [7:0]  address;
            reg         rank;
            reg  [31:0] data;
            reg  [31:0] capture_data;
            integer     bank_index;

            clock_gate u_field_gate (
                .clk         (clk),
                .enable      (allocate[index] | reset_active),
                .test_enable (scan_en),
                .gated_clk   (field_clk)
            );

            always @(posedge field_clk) begin
                bank <= alloc_bank;
                address <= alloc_address;
                rank <= alloc_rank;
            end

            // Capture from the bank that the entry was sent to
            assign capture[index] = issued_flag[index] & |(bank & return_valid);

            always @(*) begin
                capture_data = 32'd0;
                for (bank_index = 0; bank_index < 16; bank_index = bank_index + 1) begin
                    capture_data = capture_data | ({32{bank[bank_index]}} & return_data[32*bank_index +: 32]);
                end
            end

            clock_gate u_data_gate (
                .clk         (clk),
                .enable      (capture[index] | reset_active),
                .test_enable (scan_en),
                .gated_clk   (data_clk)
            );

            always @(posedge data_clk) begin
                data <= capture_data;
            end

            // Let the head retire in the cycle that its return arrives
            assign view_data[32*index+31:32*index] = filled_flag[index] ? data : capture_data;

            assign entry_bank[16*index+15:16*index] = bank;
            assign entry_address[8*index+7:8*index] = address;
            assign entry_rank[index] = rank;
        end
    endgenerate

    // Read the head
    reg [31:0] head_select;
    integer    bit_index;

    always @(*) begin
        head_select = 32'd0;
        for (bit_index = 0; bit_index < DEPTH; bit_index = bit_index + 1) begin
            head_select = head_select | ({32{head[bit_index]}} & view_data[32*bit_index +: 32]);
        end
    end

    assign head_data = head_select;
    assign head_ready = |(head & (filled_flag | capture));
    assign head_rank = |(head & entry_rank);

    // Register the space flag, since the dealer needs it early in the cycle
    wire [DEPTH-1:0] after_tail;
    wire             after_tail_occupied;
    wire             after_tail_head;
    wire             space_allocated;

    // Work out the flag after an allocation from early state, so the late allocation and retirement only choose
    assign after_tail = {tail[DEPTH-2:0], tail[DEPTH-1]};
    assign after_tail_occupied = |(after_tail & occupied);
    assign after_tail_head = |(after_tail & head);
    assign space_allocated = ~after_tail_occupied | (retire & after_tail_head);

    // Update states and pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            waiting_flag <= {DEPTH{1'b0}};
            issued_flag <= {DEPTH{1'b0}};
            filled_flag <= {DEPTH{1'b0}};
            head <= {{(DEPTH-1){1'b0}}, 1'b1};
            tail <= {{(DEPTH-1){1'b0}}, 1'b1};
            space <= 1'b1;
        end else begin
            waiting_flag <= (allocate & {DEPTH{~issue_new}}) | (waiting_flag & ~issue_select & ~allocate);
            issued_flag <= (allocate & {DEPTH{issue_new}}) | (((issued_flag & ~capture) | issue_select) & ~retiring & ~allocate);
            filled_flag <= (filled_flag | capture) & ~retiring & ~allocate;

            if (retire) begin
                head <= {head[DEPTH-2:0], head[DEPTH-1]};
            end

            space <= alloc_valid ? space_allocated : (space | retire);

            if (alloc_valid) begin
                tail <= after_tail;
            end
        end
    end

endmodule
