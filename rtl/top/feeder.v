// Edge stream feeder

module feeder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire         port_last_accept,
    output wire         stream_allow,
    input  wire [255:0] beat_data,
    input  wire         beat_last,
    input  wire         beat_valid,
    output wire         beat_take,
    input  wire [7:0]   feed_credit,
    output reg  [255:0] feed_data,
    output reg  [31:0]  feed_valid,
    output reg          ended
);

    localparam WINDOW = 4;
    localparam [63:0] END_MARKER = {2'b11, 62'd0};
    localparam [31:0] MARKER_SLOTS = {8{4'b0001}};

    reg         stream_open;
    reg         row_open;
    reg [2:0]   row_owner;
    reg         marker_pending;
    reg         marker_queued;

    // Find each slot's owner from the row open before it
    wire [4:0]  open_chain;
    wire [14:0] owner_chain;
    wire [3:0]  slot_send;

    assign open_chain[0] = row_open;
    assign owner_chain[2:0] = row_owner;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : entry
            wire [1:0] kind = beat_data[64*slot+63 -: 2];
            wire       header = (kind == 2'b01);
            wire       sources = (kind == 2'b10);

            assign open_chain[slot+1] = header | open_chain[slot];
            assign owner_chain[3*slot+5 -: 3] = header ? beat_data[64*slot+3 -: 3] : owner_chain[3*slot+2 -: 3];
            assign slot_send[slot] = header | (sources & open_chain[slot]);
        end
    endgenerate

    // Split the beat's slots by tile
    wire [31:0] tile_slots;

    genvar tile;
    generate
        for (tile = 0; tile < 8; tile = tile + 1) begin : split
            assign tile_slots[4*tile+0] = slot_send[0] & (owner_chain[5:3] == tile);
            assign tile_slots[4*tile+1] = slot_send[1] & (owner_chain[8:6] == tile);
            assign tile_slots[4*tile+2] = slot_send[2] & (owner_chain[11:9] == tile);
            assign tile_slots[4*tile+3] = slot_send[3] & (owner_chain[14:12] == tile);
        end
    endgenerate

    // Hold the decoded beats and the slots that each has yet to send
    wire [WINDOW-1:0]          occupied;
    wire [WINDOW-1:0]          entry_write;
    wire [WINDOW-1:0]          entry_chosen;
    wire [32*WINDOW-1:0]       window_pending;
    wire [256*WINDOW-1:0]      window_data;
    wire [WINDOW*WINDOW-1:0]   entry_older;
    wire [8*WINDOW-1:0]        tile_front;
    wire [8*WINDOW-1:0]        tile_ready;
    wire [39:0]                tile_credit;
    reg  [31:0]                send_slots;
    reg  [255:0]               send_data;

    // Take a beat into the lowest free entry, and the end marker after the last beat
    wire space = ~&occupied;
    wire marker_insert = marker_pending & space;
    wire insert = beat_take | marker_insert;
    wire [31:0] insert_slots = marker_pending ? MARKER_SLOTS : tile_slots;
    wire [255:0] insert_data = marker_pending ? {beat_data[255:64], END_MARKER} : beat_data;

    assign beat_take = beat_valid & space;

    genvar window;
    generate
        for (window = 0; window < WINDOW; window = window + 1) begin : slot_window
            reg [31:0]  pending;
            reg [255:0] data;
            wire        data_clk;

            if (window == 0) begin : lowest
                assign entry_write[window] = insert & ~occupied[window];
            end else begin : higher
                assign entry_write[window] = insert & ~occupied[window] & (&occupied[window-1:0]);
            end

            // Clear the slots as they are sent
            always @(posedge clk) begin
                if (!rst_n)
                    pending <= 32'd0;
                else if (entry_write[window])
                    pending <= insert_slots;
                else if (entry_chosen[window])
                    pending <= pending & ~send_slots;
            end

            clock_gate u_data_gate (
                .clk         (clk),
                .enable      (entry_write[window]),
                .test_enable (scan_en),
                .gated_clk   (data_clk)
            );

            always @(posedge data_clk) begin
                data <= insert_data;
            end

            assign occupied[window] = |pending;
            assign window_pending[32*window+31 -: 32] = pending;
            assign window_data[256*window+255 -: 256] = data;
        end
    endgenerate

    // Order the entries by age. Each pair of entries keeps one bit, written whenever either entry is
    // filled. The bit is read only while both entries are occupied, so it has no reset.
    genvar younger;
    generate
        for (window = 0; window < WINDOW; window = window + 1) begin : age_row
            for (younger = 0; younger < WINDOW; younger = younger + 1) begin : age_column
                if (window < younger) begin : pair
                    reg first_older;

                    always @(posedge clk) begin
                        if (entry_write[younger])
                            first_older <= 1'b1;
                        else if (entry_write[window])
                            first_older <= 1'b0;
                    end

                    assign entry_older[WINDOW*window+younger] = first_older;
                    assign entry_older[WINDOW*younger+window] = ~first_older;
                end else if (window == younger) begin : same
                    assign entry_older[WINDOW*window+younger] = 1'b0;
                end
            end
        end
    endgenerate

    // Offer each tile its oldest entry, when its credits cover its share of that entry
    genvar other;
    generate
        for (window = 0; window < WINDOW; window = window + 1) begin : offer
            for (tile = 0; tile < 8; tile = tile + 1) begin : offer_tile
                wire [3:0]        slots = window_pending[32*window+4*tile+3 -: 4];
                wire [2:0]        count = {2'b00, slots[0]} + {2'b00, slots[1]} + {2'b00, slots[2]} + {2'b00, slots[3]};
                wire [WINDOW-1:0] older_held;

                for (other = 0; other < WINDOW; other = other + 1) begin : older_entry
                    assign older_held[other] = (|window_pending[32*other+4*tile+3 -: 4]) & entry_older[WINDOW*other+window];
                end

                assign tile_front[8*window+tile] = (|slots) & ~(|older_held);
                assign tile_ready[8*window+tile] = tile_front[8*window+tile] & (tile_credit[5*tile+4 -: 5] >= {2'b00, count});
            end
        end
    endgenerate

    // Send the oldest entry that has a ready tile
    generate
        for (window = 0; window < WINDOW; window = window + 1) begin : choose
            wire [WINDOW-1:0] older_ready;

            for (other = 0; other < WINDOW; other = other + 1) begin : older_entry
                assign older_ready[other] = (|tile_ready[8*other+7 -: 8]) & entry_older[WINDOW*other+window];
            end

            assign entry_chosen[window] = (|tile_ready[8*window+7 -: 8]) & ~(|older_ready);
        end
    endgenerate

    integer index;
    integer share;

    always @(*) begin
        send_slots = 32'd0;
        send_data = 256'd0;
        for (index = 0; index < WINDOW; index = index + 1) begin
            for (share = 0; share < 8; share = share + 1) begin
                send_slots[4*share +: 4] = send_slots[4*share +: 4]
                                         | ({4{entry_chosen[index] & tile_ready[8*index+share]}}
                                            & window_pending[32*index+4*share +: 4]);
            end
            send_data = send_data | ({256{entry_chosen[index]}} & window_data[256*index +: 256]);
        end
    end

    wire send = |entry_chosen;

    // Spend on each send and regain on each returned credit
    generate
        for (tile = 0; tile < 8; tile = tile + 1) begin : share_credit
            reg [4:0]  credit;
            wire [3:0] sent = send_slots[4*tile+3 -: 4];
            wire [2:0] used = {2'b00, sent[0]} + {2'b00, sent[1]} + {2'b00, sent[2]} + {2'b00, sent[3]};

            always @(posedge clk) begin
                if (!rst_n)
                    credit <= 5'd16;
                else
                    credit <= credit - {2'b00, used} + {4'b0000, feed_credit[tile]};
            end

            assign tile_credit[5*tile+4 -: 5] = credit;
        end
    endgenerate

    // Find the window empty after this cycle, which ends the stream once the marker is in
    reg [WINDOW-1:0] occupied_next;
    integer          position;

    always @(*) begin
        for (position = 0; position < WINDOW; position = position + 1) begin
            if (entry_write[position])
                occupied_next[position] = |insert_slots;
            else if (entry_chosen[position])
                occupied_next[position] = |(window_pending[32*position +: 32] & ~send_slots);
            else
                occupied_next[position] = occupied[position];
        end
    end

    wire drained = ~|occupied_next;

    // Close the stream after the port accepts its last beat
    assign stream_allow = (stream_open | start) & ~port_last_accept;

    // Track the open row, the end marker and the stream state
    always @(posedge clk) begin
        if (!rst_n) begin
            stream_open <= 1'b0;
            row_open <= 1'b0;
            row_owner <= 3'd0;
            marker_pending <= 1'b0;
            marker_queued <= 1'b0;
            ended <= 1'b0;
            feed_valid <= 32'd0;
        end else begin
            stream_open <= stream_allow;
            if (start) begin
                row_open <= 1'b0;
                ended <= 1'b0;
            end else if (beat_take) begin
                row_open <= open_chain[4];
                row_owner <= owner_chain[14:12];
            end
            if (beat_take & beat_last)
                marker_pending <= 1'b1;
            else if (marker_insert)
                marker_pending <= 1'b0;
            if (marker_insert)
                marker_queued <= 1'b1;
            else if (drained)
                marker_queued <= 1'b0;
            if (marker_queued & drained)
                ended <= 1'b1;
            feed_valid <= send_slots;
        end
    end

    // Load the shared feed slots
    wire feed_clk;

    clock_gate u_feed_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (feed_clk)
    );

    always @(posedge feed_clk) begin
        feed_data <= send_data;
    end

endmodule
