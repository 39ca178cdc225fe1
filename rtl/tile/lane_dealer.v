// Source dealer for the two gather lanes

module lane_dealer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire        head_valid,
    input  wire [51:0] head_entry,
    output wire        head_taken,
    output wire [1:0]  head_dealt,
    input  wire [1:0]  lane_space,
    input  wire [15:0] lane0_busy,
    input  wire [15:0] lane1_busy,
    input  wire        descriptor_space,
    output wire [1:0]  alloc_valid,
    output wire [23:0] alloc_source,
    output wire [31:0] alloc_bank,
    output wire        alloc_own_rank,
    output wire        descriptor_push,
    output wire [60:0] descriptor_data,
    output reg         ended
);

    wire reset_active;
    assign reset_active = ~rst_n;

    // Decode the head entry
    wire [1:0]  kind;
    wire [11:0] entry_destination;
    wire [12:0] entry_in_degree;
    wire [24:0] entry_reciprocal;
    wire        is_header;
    wire        is_sources;
    wire        is_end;
    wire        is_empty;
    wire        zero_degree;

    assign kind = head_entry[51:50];
    assign entry_destination = head_entry[11:0];
    assign entry_in_degree = head_entry[24:12];
    assign entry_reciprocal = head_entry[49:25];
    assign is_header = head_valid & (kind == 2'b01);
    assign is_sources = head_valid & (kind == 2'b10);
    assign is_end = head_valid & (kind == 2'b11);
    assign is_empty = head_valid & (kind == 2'b00);
    assign zero_degree = entry_in_degree == 13'd0;

    // Open row
    reg         row_open;
    reg  [12:0] remaining;
    reg  [8:0]  row_destination;
    reg  [24:0] row_reciprocal;
    reg  [13:0] lane0_count;
    reg  [12:0] lane1_count;

    // Size this cycle's deal from the sources left in the entry
    wire       pair_left;
    wire       remaining_one;
    wire       remaining_two;
    wire       pair_possible;
    wire       deal_two_wanted;
    wire       deal_one_wanted;
    wire       closes_wanted;
    wire       deal_active;
    wire       deal_two;
    wire       deal_one;
    wire       sources_close;
    wire       entry_done;

    assign pair_left = head_entry[49:48] != 2'd0;
    assign remaining_one = remaining == 13'd1;
    assign remaining_two = remaining == 13'd2;
    assign pair_possible = pair_left & ~remaining_one;
    assign deal_two_wanted = lane_space[0] & lane_space[1] & pair_possible;
    assign deal_one_wanted = (lane_space[0] | lane_space[1]) & ~deal_two_wanted;
    assign closes_wanted = (deal_two_wanted & remaining_two) | (deal_one_wanted & remaining_one);
    assign deal_active = is_sources & row_open & (~closes_wanted | descriptor_space);
    assign deal_two = deal_active & deal_two_wanted;
    assign deal_one = deal_active & deal_one_wanted;
    assign sources_close = deal_active & closes_wanted;
    assign entry_done = (deal_one & (head_entry[49:48] == 2'd0)) | (deal_two & (head_entry[49:48] == 2'd1));

    // Pick the sources and their lanes
    wire [11:0] first_source;
    wire [11:0] second_source;
    wire [3:0]  first_bank;
    wire [3:0]  second_bank;
    wire        swap;
    wire        single_to_lane1;
    wire        lane0_dealt;
    wire        lane1_dealt;

    assign first_source = head_entry[11:0];
    assign second_source = head_entry[23:12];
    assign first_bank = first_source[3:0];
    assign second_bank = second_source[3:0];

    // Swap a pair when that sends each source to a lane with its bank free
    assign swap = (lane0_busy[first_bank] | lane1_busy[second_bank]) & ~lane0_busy[second_bank] & ~lane1_busy[first_bank];

    // Send a single source to lane 1 unless only lane 0 has its bank free, because lane 0 also takes the own-rank reads
    assign single_to_lane1 = lane_space[1] & (~lane_space[0] | ~lane1_busy[first_bank] | lane0_busy[first_bank]);
    assign lane0_dealt = deal_two | (deal_one & ~single_to_lane1);
    assign lane1_dealt = deal_two | (deal_one & single_to_lane1);

    // Headers and end markers
    wire header_close;
    wire header_open;
    wire end_close;
    wire end_taken;
    wire row_closes;
    wire row_opens;

    assign header_close = is_header & row_open & descriptor_space;
    assign header_open = is_header & ~row_open & lane_space[0] & (~zero_degree | descriptor_space);
    assign end_close = is_end & row_open & descriptor_space;
    assign end_taken = is_end & (~row_open | descriptor_space);
    assign row_closes = header_close | end_close | sources_close;
    assign row_opens = header_open & ~zero_degree;

    assign head_taken = header_open
                      | end_taken
                      | is_empty
                      | (is_sources & ~row_open)
                      | (deal_active & (entry_done | sources_close));

    // Tell the queue how many sources to shift out of an entry that stays
    assign head_dealt = (deal_active & ~entry_done & ~sources_close) ? {deal_two, deal_one} : 2'd0;

    // Allocate into the lanes
    assign alloc_valid[0] = header_open | lane0_dealt;
    assign alloc_valid[1] = lane1_dealt;
    assign alloc_own_rank = header_open;
    assign alloc_source[11:0] = header_open ? entry_destination : ((deal_two & swap) ? second_source : first_source);
    assign alloc_source[23:12] = (deal_two & ~swap) ? second_source : first_source;

    // Decode the banks before the lane choice, so that the lanes get them one-hot without a decoder after the swap
    wire [15:0] first_decoded;
    wire [15:0] second_decoded;
    wire [15:0] destination_decoded;

    assign first_decoded = 16'd1 << first_bank;
    assign second_decoded = 16'd1 << second_bank;
    assign destination_decoded = 16'd1 << entry_destination[3:0];
    assign alloc_bank[15:0] = header_open ? destination_decoded : ((deal_two & swap) ? second_decoded : first_decoded);
    assign alloc_bank[31:16] = (deal_two & ~swap) ? second_decoded : first_decoded;

    // Push the closed row
    wire [13:0] lane0_count_next;
    wire [12:0] lane1_count_next;

    assign lane0_count_next = lane0_count + {13'd0, lane0_dealt};
    assign lane1_count_next = lane1_count + {12'd0, lane1_dealt};
    assign descriptor_push = row_closes | (header_open & zero_degree);
    assign descriptor_data = header_open ? {entry_destination[11:4], entry_destination[0], entry_reciprocal, 14'd1, 13'd0}
                                         : {row_destination, row_reciprocal, lane0_count_next, lane1_count_next};

    // Update the row state
    always @(posedge clk) begin
        if (!rst_n) begin
            row_open <= 1'b0;
            remaining <= 13'd0;
            lane0_count <= 14'd0;
            lane1_count <= 13'd0;
            ended <= 1'b0;
        end else if (start) begin
            row_open <= 1'b0;
            ended <= 1'b0;
        end else begin
            if (row_opens) begin
                row_open <= 1'b1;
            end else if (row_closes) begin
                row_open <= 1'b0;
            end

            if (row_opens) begin
                remaining <= entry_in_degree;
                lane0_count <= 14'd1;
                lane1_count <= 13'd0;
            end else if (deal_active) begin
                remaining <= remaining - {11'd0, deal_two, deal_one};
                lane0_count <= lane0_count_next;
                lane1_count <= lane1_count_next;
            end

            if (end_taken) begin
                ended <= 1'b1;
            end
        end
    end

    // Hold the open row's destination and reciprocal
    wire row_clk;

    clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_opens | reset_active),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always @(posedge row_clk) begin
        row_destination <= {entry_destination[11:4], entry_destination[0]};
        row_reciprocal <= entry_reciprocal;
    end

endmodule
