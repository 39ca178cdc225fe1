// Gather lane issue

module lane_issue #(
    parameter DEPTH = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire [DEPTH-1:0]    waiting,
    input  wire [16*DEPTH-1:0] entry_bank,
    input  wire [8*DEPTH-1:0]  entry_address,
    input  wire [DEPTH-1:0]    entry_rank,
    input  wire [DEPTH-1:0]    head,
    input  wire                alloc_valid,
    input  wire [11:0]         alloc_source,
    input  wire [15:0]         alloc_bank,
    input  wire                alloc_rank,
    input  wire [15:0]         return_valid,
    output wire [DEPTH-1:0]    issue_select,
    output wire                issue_new,
    output reg  [15:0]         busy,
    output reg                 request_valid,
    output reg  [3:0]          request_bank,
    output reg  [7:0]          request_address,
    output reg                 request_rank
);

    // A return in the input register frees its bank for this cycle's pick
    wire [15:0] bank_free;

    assign bank_free = ~busy | return_valid;

    // Find the waiting entries whose bank is free
    wire [DEPTH-1:0] ready;
    wire [DEPTH-1:0] from_head;

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : gen_ready
            assign ready[index] = waiting[index] & |(entry_bank[16*index+15:16*index] & bank_free);
            assign from_head[index] = |head[index:0];
        end
    endgenerate

    // Pick the oldest, searching from the head and then wrapping
    wire [DEPTH-1:0] late_ready;
    wire [DEPTH-1:0] late_before;
    wire [DEPTH-1:0] any_before;
    wire [DEPTH-1:0] late_first;
    wire [DEPTH-1:0] any_first;
    wire             late_found;
    wire             old_found;

    assign late_ready = ready & from_head;
    assign late_before[0] = 1'b0;
    assign any_before[0] = 1'b0;

    generate
        for (index = 1; index < DEPTH; index = index + 1) begin : gen_before
            assign late_before[index] = late_before[index-1] | late_ready[index-1];
            assign any_before[index] = any_before[index-1] | ready[index-1];
        end
    endgenerate

    assign late_first = late_ready & ~late_before;
    assign any_first = ready & ~any_before;
    assign late_found = |late_ready;
    assign old_found = |ready;
    assign issue_select = late_found ? late_first : any_first;

    // Fields of the picked entry
    reg  [15:0] picked_bank;
    reg  [7:0]  picked_address;
    reg         picked_rank;
    wire [3:0]  picked_bank_number;
    integer     entry_index;

    always @(*) begin
        picked_bank = 16'd0;
        picked_address = 8'd0;
        picked_rank = 1'b0;
        for (entry_index = 0; entry_index < DEPTH; entry_index = entry_index + 1) begin
            picked_bank = picked_bank | ({16{issue_select[entry_index]}} & entry_bank[16*entry_index +: 16]);
            picked_address = picked_address | ({8{issue_select[entry_index]}} & entry_address[8*entry_index +: 8]);
            picked_rank = picked_rank | (issue_select[entry_index] & entry_rank[entry_index]);
        end
    end

    assign picked_bank_number[0] = |(picked_bank & 16'haaaa);
    assign picked_bank_number[1] = |(picked_bank & 16'hcccc);
    assign picked_bank_number[2] = |(picked_bank & 16'hf0f0);
    assign picked_bank_number[3] = |(picked_bank & 16'hff00);

    // Send the entry being allocated at once when nothing older can go
    wire        new_ready;
    wire        issue_any;
    wire [3:0]  next_bank;
    wire [15:0] next_bank_decoded;

    assign new_ready = alloc_valid & |(alloc_bank & bank_free);
    assign issue_new = new_ready & ~old_found;
    assign issue_any = old_found | new_ready;
    assign next_bank = old_found ? picked_bank_number : alloc_source[3:0];
    assign next_bank_decoded = old_found ? picked_bank : (alloc_bank & bank_free & {16{alloc_valid}});

    // Request register and busy bits
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 16'd0;
            request_valid <= 1'b0;
            request_bank <= 4'd0;
            request_address <= 8'd0;
            request_rank <= 1'b0;
        end else begin
            busy <= (busy & ~return_valid) | next_bank_decoded;
            request_valid <= issue_any;

            // Hold the fields between requests to keep the broadcast wires quiet
            if (old_found | alloc_valid) begin
                request_bank <= next_bank;
                request_address <= old_found ? picked_address : alloc_source[11:4];
                request_rank <= old_found ? picked_rank : alloc_rank;
            end
        end
    end

endmodule
