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

    localparam [63:0] END_MARKER = {2'b11, 62'd0};

    reg         stream_open;
    reg         row_open;
    reg [2:0]   row_owner;
    reg         marker_pending;
    reg         decoded_valid;
    reg [255:0] decoded_data;
    reg         decoded_last;
    reg [31:0]  decoded_slots;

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

    // Decode one beat ahead, so that the credit check sees registered slot masks
    wire [31:0] tile_slots;
    wire [7:0]  tile_enough;
    wire [7:0]  tile_has_credit;
    wire        send;
    wire        marker_send;

    genvar tile;
    generate
        for (tile = 0; tile < 8; tile = tile + 1) begin : share
            reg [4:0] credit;

            assign tile_slots[4*tile+0] = slot_send[0] & (owner_chain[5:3] == tile);
            assign tile_slots[4*tile+1] = slot_send[1] & (owner_chain[8:6] == tile);
            assign tile_slots[4*tile+2] = slot_send[2] & (owner_chain[11:9] == tile);
            assign tile_slots[4*tile+3] = slot_send[3] & (owner_chain[14:12] == tile);

            // Check the tile's credits against its share of the decoded beat
            wire [3:0] slots = decoded_slots[4*tile+3 -: 4];
            wire [2:0] count = {2'b00, slots[0]} + {2'b00, slots[1]} + {2'b00, slots[2]} + {2'b00, slots[3]};
            wire [2:0] used = send ? count : {2'b00, marker_send};

            assign tile_enough[tile] = (credit >= {2'b00, count});
            assign tile_has_credit[tile] = (credit != 5'd0);

            // Spend on each send and regain on each returned credit
            always @(posedge clk) begin
                if (!rst_n)
                    credit <= 5'd16;
                else
                    credit <= credit - {2'b00, used} + {4'b0000, feed_credit[tile]};
            end
        end
    endgenerate

    assign send = decoded_valid & (&tile_enough);
    assign marker_send = marker_pending & (&tile_has_credit);
    assign beat_take = beat_valid & (~decoded_valid | send);

    // Close the stream after the port accepts its last beat
    assign stream_allow = (stream_open | start) & ~port_last_accept;

    // Track the open row, the end marker and the stream state
    always @(posedge clk) begin
        if (!rst_n) begin
            stream_open <= 1'b0;
            row_open <= 1'b0;
            row_owner <= 3'd0;
            decoded_valid <= 1'b0;
            marker_pending <= 1'b0;
            ended <= 1'b0;
            feed_valid <= 32'd0;
        end else begin
            stream_open <= stream_allow;
            decoded_valid <= beat_take | (decoded_valid & ~send);
            if (start) begin
                row_open <= 1'b0;
                ended <= 1'b0;
            end else if (beat_take) begin
                row_open <= open_chain[4];
                row_owner <= owner_chain[14:12];
            end
            if (send & decoded_last)
                marker_pending <= 1'b1;
            else if (marker_send)
                marker_pending <= 1'b0;
            if (marker_send)
                ended <= 1'b1;
            if (send)
                feed_valid <= decoded_slots;
            else if (marker_send)
                feed_valid <= {8{4'b0001}};
            else
                feed_valid <= 32'd0;
        end
    end

    // Hold the decoded beat
    wire decoded_clk;

    clock_gate u_decoded_gate (
        .clk         (clk),
        .enable      (beat_take),
        .test_enable (scan_en),
        .gated_clk   (decoded_clk)
    );

    always @(posedge decoded_clk) begin
        decoded_data <= beat_data;
        decoded_last <= beat_last;
        decoded_slots <= tile_slots;
    end

    // Load the shared feed slots
    wire feed_clk;

    clock_gate u_feed_gate (
        .clk         (clk),
        .enable      (send | marker_send),
        .test_enable (scan_en),
        .gated_clk   (feed_clk)
    );

    always @(posedge feed_clk) begin
        feed_data[255:64] <= decoded_data[255:64];
        feed_data[63:0] <= marker_send ? END_MARKER : decoded_data[63:0];
    end

endmodule
