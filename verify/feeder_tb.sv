// Feeder unit testbench

`timescale 1ns/1ps

module feeder_tb;

    localparam integer TILES = 8;
    localparam integer CREDITS = 16;
    localparam integer WINDOW = 4;
    localparam integer MAX_BEATS = 1024;
    localparam integer MAX_ENTRIES = 4 * MAX_BEATS + 1;
    localparam integer MAX_ERRORS = 10;

    // Waits that the bench allows. A ready tile waits only while the older
    // beats of the window serve their other tiles, at most 16 sends, so 32
    // cycles leaves room for the feeder's own delays.
    localparam integer READY_LIMIT = 32;
    localparam integer TAKE_LIMIT = 8;
    localparam integer ENDED_LIMIT = 8;
    localparam integer STALL_LIMIT = 4000;

    // A tile that the bench has seen ready for this many cycles in a row is
    // ready for the feeder too, allowing it one cycle more than it needs to
    // see a credit, a taken beat, a sent entry or the end marker's beat.
    localparam integer SURE_CYCLES = 3;

    // one tile at a time returns no credit for a stretch of this length
    localparam integer STARVE_MIN = 300;
    localparam integer STARVE_MAX = 1500;

    // entry kinds
    localparam [1:0] EMPTY = 2'b00;
    localparam [1:0] HEADER = 2'b01;
    localparam [1:0] SOURCES = 2'b10;
    localparam [1:0] RESERVED = 2'b11;

    // stream styles
    localparam integer MIXED = 0;
    localparam integer SKEWED = 1;
    localparam integer NOISE = 2;
    localparam integer SHORT = 3;

    reg          clk;
    reg          rst_n;
    reg          start;
    reg  [255:0] edge_tdata;
    reg          edge_tvalid;
    wire         edge_tready;
    reg          edge_tlast;
    wire         stream_allow;
    wire [255:0] beat_data;
    wire         beat_last;
    wire         beat_valid;
    wire         beat_take;
    reg  [7:0]   feed_credit;
    wire [255:0] feed_data;
    wire [31:0]  feed_valid;
    wire         ended;

    // The edge port is the top's own register slice, so that the edge
    // stream's documented handshake is seen at edge_tready.
    stream_slice #(
        .WIDTH (256)
    ) u_edge_slice (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .allow     (stream_allow),
        .in_data   (edge_tdata),
        .in_last   (edge_tlast),
        .in_valid  (edge_tvalid),
        .in_ready  (edge_tready),
        .out_data  (beat_data),
        .out_last  (beat_last),
        .out_valid (beat_valid),
        .out_ready (beat_take)
    );

    feeder dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .start            (start),
        .port_last_accept (edge_tvalid & edge_tready & edge_tlast),
        .stream_allow     (stream_allow),
        .beat_data        (beat_data),
        .beat_last        (beat_last),
        .beat_valid       (beat_valid),
        .beat_take        (beat_take),
        .feed_credit      (feed_credit),
        .feed_data        (feed_data),
        .feed_valid       (feed_valid),
        .ended            (ended)
    );

    // run settings
    integer seed;
    integer iterations;
    integer max_beats;
    integer errors;
    integer cycle;

    // Two generators, so that the streams of a seed do not depend on the
    // feeder's timing, which moves the draws of the traffic generator.
    reg [31:0] stream_random;
    reg [31:0] traffic_random;

    // the iteration's stream and what each tile must receive
    reg [255:0] stream [0:MAX_BEATS-1];
    integer stream_beats;
    reg [63:0] expect_entry [0:TILES*MAX_ENTRIES-1];
    integer expect_beat [0:TILES*MAX_ENTRIES-1];
    integer expect_total [0:TILES-1];
    integer expect_next [0:TILES-1];
    integer beat_left [0:(MAX_BEATS+1)*TILES-1];
    integer beat_pending [0:MAX_BEATS];

    // edge port driver and feeder side
    bit stream_armed;
    bit stream_open;
    integer gap_percent;
    integer port_index;
    integer taken;
    integer occupancy;
    integer oldest_pending;
    integer take_wait;

    // tiles: documented credits, the bench's row queues and their drain
    integer credit [0:TILES-1];
    integer queued [0:TILES-1];
    integer drain_percent [0:TILES-1];
    integer ready_wait [0:TILES-1];
    integer starved_tile;
    integer starve_left;
    integer phase_left;
    bit fast_phase;

    // end of the stream
    integer markers_seen;
    integer first_marker_cycle;
    integer last_marker_cycle;
    integer ended_wait;
    bit ended_before;
    bit start_before;
    bit reset_before;

    // progress and coverage
    integer stall_cycles;
    integer total_beats;
    integer total_entries;
    integer total_markers;
    integer iteration_entries;
    integer iteration_start_cycle;
    integer overtakes;
    integer full_window_cycles;
    integer credit_short_cycles;
    integer starve_stretches;
    integer starve_longest;
    integer split_marker_iterations;
    integer max_ready_wait;
    integer resets_done;

    // ------------------------------------------------------------------
    // reporting

    task automatic note(input string message);
        $display("feeder: [cycle %0d] %s", cycle, message);
    endtask

    task automatic abort_run(input string message);
        errors = errors + 1;
        $display("feeder: FAIL [cycle %0d] %s", cycle, message);
        $display("FEEDER FAIL seed %0d (%0d errors, run stopped)", seed, errors);
        $fatal(1, "feeder test failed");
    endtask

    task automatic fail(input string message);
        if (errors + 1 >= MAX_ERRORS)
            abort_run(message);
        errors = errors + 1;
        $display("feeder: FAIL [cycle %0d] %s", cycle, message);
    endtask

    // ------------------------------------------------------------------
    // random numbers (xorshift)

    function automatic [31:0] next_stream();
        stream_random = stream_random ^ (stream_random << 13);
        stream_random = stream_random ^ (stream_random >> 17);
        stream_random = stream_random ^ (stream_random << 5);
        next_stream = stream_random;
    endfunction

    function automatic integer pick_stream(input integer range);
        reg [31:0] value;
        value = next_stream();
        pick_stream = value % range;
    endfunction

    function automatic integer pick_traffic(input integer range);
        traffic_random = traffic_random ^ (traffic_random << 13);
        traffic_random = traffic_random ^ (traffic_random >> 17);
        traffic_random = traffic_random ^ (traffic_random << 5);
        pick_traffic = traffic_random % range;
    endfunction

    function automatic [31:0] next_traffic_word();
        integer value;
        value = pick_traffic(32'h7fffffff);
        next_traffic_word = value;
    endfunction

    function automatic [61:0] random_payload();
        reg [31:0] high;
        reg [31:0] low;
        high = next_stream();
        low = next_stream();
        random_payload = {high[29:0], low};
    endfunction

    // ------------------------------------------------------------------
    // stream and expected entries

    function automatic [63:0] header_for(input integer tile);
        reg [61:0] payload;
        payload = random_payload();
        header_for = {HEADER, payload};
        header_for[3:1] = tile[2:0];
    endfunction

    function automatic [63:0] noise_entry();
        reg [61:0] payload;
        payload = random_payload();
        noise_entry = {pick_stream(2) ? RESERVED : EMPTY, payload};
    endfunction

    function automatic integer row_source_entries();
        integer draw;
        draw = pick_stream(100);
        if (draw < 10)
            row_source_entries = 0;
        else if (draw < 70)
            row_source_entries = 1 + pick_stream(4);
        else if (draw < 92)
            row_source_entries = 5 + pick_stream(8);
        else
            row_source_entries = 13 + pick_stream(48);
    endfunction

    task automatic expect_push(input integer tile, input [63:0] entry, input integer beat);
        integer index;
        index = tile * MAX_ENTRIES + expect_total[tile];
        expect_entry[index] = entry;
        expect_beat[index] = beat;
        expect_total[tile] = expect_total[tile] + 1;
        beat_left[beat * TILES + tile] = beat_left[beat * TILES + tile] + 1;
        beat_pending[beat] = beat_pending[beat] + 1;
    endtask

    // Draw one iteration's stream, then decode it as the specification
    // describes: a header goes to the owner of its destination (bits 3:1),
    // sources to the owner of the open row, the rest is dropped, and every
    // tile ends with its marker in the beat after the last.
    task automatic build_stream(input integer beats, input integer style);
        integer position;
        integer last_position;
        integer row_left;
        integer owner;
        integer tile;
        integer noise_percent;
        reg [63:0] entry;

        stream_beats = beats;
        noise_percent = (style == NOISE) ? 100 : 6;
        last_position = 4 * beats - 1 - pick_stream(4);
        row_left = pick_stream(2) ? 1 + pick_stream(3) : 0;

        for (int beat = 0; beat <= beats; beat++) begin
            beat_pending[beat] = 0;
            for (tile = 0; tile < TILES; tile++)
                beat_left[beat * TILES + tile] = 0;
        end
        for (tile = 0; tile < TILES; tile++) begin
            expect_total[tile] = 0;
            expect_next[tile] = 0;
        end

        for (position = 0; position < 4 * beats; position++) begin
            if (position > last_position) begin
                entry = {EMPTY, random_payload()};
            end else if (pick_stream(100) < noise_percent) begin
                entry = noise_entry();
            end else if (row_left > 0) begin
                entry = {SOURCES, random_payload()};
                row_left = row_left - 1;
            end else begin
                if (style == SKEWED && pick_stream(2))
                    tile = starved_tile;
                else
                    tile = pick_stream(TILES);
                entry = header_for(tile);
                row_left = row_source_entries();
            end
            stream[position / 4][64 * (position % 4) +: 64] = entry;
        end

        owner = -1;
        for (position = 0; position < 4 * beats; position++) begin
            entry = stream[position / 4][64 * (position % 4) +: 64];
            if (entry[63:62] == HEADER) begin
                owner = entry[3:1];
                expect_push(owner, entry, position / 4);
            end else if (entry[63:62] == SOURCES && owner >= 0) begin
                expect_push(owner, entry, position / 4);
            end
        end
        iteration_entries = 0;
        for (tile = 0; tile < TILES; tile++) begin
            iteration_entries = iteration_entries + expect_total[tile];
            expect_push(tile, {RESERVED, 62'd0}, beats);
        end

        port_index = 0;
        taken = 0;
        occupancy = 0;
        oldest_pending = 0;
        take_wait = 0;
    endtask

    // ------------------------------------------------------------------
    // clock

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    // ------------------------------------------------------------------
    // monitor, scoreboard and the drivers of the edge port and credits

    task automatic reset_model();
        for (int tile = 0; tile < TILES; tile++) begin
            credit[tile] = CREDITS;
            queued[tile] = 0;
            ready_wait[tile] = 0;
        end
        stream_armed = 1'b0;
        stream_open = 1'b0;
        markers_seen = 0;
        ended_wait = 0;
        stall_cycles = 0;
        take_wait = 0;
    endtask

    task automatic check_reset_outputs();
        if (feed_valid !== 32'd0)
            fail($sformatf("feed_valid is %h during or just after reset", feed_valid));
        if (ended !== 1'b0)
            fail("ended is high during or just after reset");
        if (edge_tready !== 1'b0)
            fail("edge_tready is high during or just after reset");
    endtask

    // Take the slots of this cycle in slot order, tile by tile.
    task automatic receive_slots(output integer sent, output integer sent_beat);
        integer users [0:3];
        bit all_markers [0:3];
        integer sure_beat [0:TILES-1];
        bit served [0:TILES-1];
        integer oldest_sure;
        integer count;
        integer index;
        integer beat;
        reg [63:0] entry;

        sent = 0;
        sent_beat = -1;
        for (int slot = 0; slot < 4; slot++) begin
            users[slot] = 0;
            all_markers[slot] = 1'b1;
        end

        // note the tiles that the feeder must see as ready in this cycle
        oldest_sure = -1;
        for (int tile = 0; tile < TILES; tile++) begin
            sure_beat[tile] = -1;
            served[tile] = 1'b0;
            if (ready_wait[tile] >= SURE_CYCLES) begin
                sure_beat[tile] = expect_beat[tile * MAX_ENTRIES + expect_next[tile]];
                if (oldest_sure < 0 || sure_beat[tile] < oldest_sure)
                    oldest_sure = sure_beat[tile];
            end
        end

        for (int tile = 0; tile < TILES; tile++) begin
            count = 0;
            beat = -1;
            for (int slot = 0; slot < 4; slot++) begin
                if (feed_valid[4 * tile + slot] === 1'b1) begin
                    entry = feed_data[64 * slot +: 64];
                    users[slot] = users[slot] + 1;
                    if (expect_next[tile] >= expect_total[tile]) begin
                        fail($sformatf("tile %0d: slot %0d holds %h, but every entry of this tile was sent",
                                       tile, slot, entry));
                        all_markers[slot] = 1'b0;
                    end else begin
                        index = tile * MAX_ENTRIES + expect_next[tile];
                        beat = expect_beat[index];
                        if (beat == stream_beats) begin
                            if (entry[63:62] !== RESERVED || slot != 0 || feed_valid[4 * tile +: 4] !== 4'b0001)
                                fail($sformatf("tile %0d: end marker due, slot %0d holds %h with valid %b",
                                               tile, slot, entry, feed_valid[4 * tile +: 4]));
                            if (taken != stream_beats)
                                fail($sformatf("tile %0d: end marker sent with %0d of %0d beats taken",
                                               tile, taken, stream_beats));
                            markers_seen = markers_seen + 1;
                            if (first_marker_cycle < 0) begin
                                first_marker_cycle = cycle;
                                if (occupancy >= WINDOW)
                                    fail($sformatf("end markers sent while %0d beats still held entries", occupancy));
                            end
                            last_marker_cycle = cycle;
                        end else begin
                            all_markers[slot] = 1'b0;
                            if (entry !== expect_entry[index])
                                fail($sformatf("tile %0d: slot %0d holds %h, expected %h (entry %0d of the tile, beat %0d)",
                                               tile, slot, entry, expect_entry[index], expect_next[tile], beat));
                            if (beat >= taken)
                                fail($sformatf("tile %0d: entry of beat %0d sent before the feeder took that beat",
                                               tile, beat));
                        end
                        if (sent_beat < 0)
                            sent_beat = beat;
                        else if (beat != sent_beat)
                            fail($sformatf("tile %0d: slot %0d is from beat %0d, other slots of this cycle from beat %0d",
                                           tile, slot, beat, sent_beat));
                        expect_next[tile] = expect_next[tile] + 1;
                        beat_left[beat * TILES + tile] = beat_left[beat * TILES + tile] - 1;
                        beat_pending[beat] = beat_pending[beat] - 1;
                        if (beat < stream_beats && beat < taken && beat_pending[beat] == 0)
                            occupancy = occupancy - 1;
                        count = count + 1;
                    end
                end
            end

            // every entry of the tile in that beat, and a credit for each
            if (count > 0 && beat >= 0 && beat_left[beat * TILES + tile] > 0)
                fail($sformatf("tile %0d: got %0d entries of beat %0d, and %0d more of that beat are left",
                               tile, count, beat, beat_left[beat * TILES + tile]));
            credit[tile] = credit[tile] - count;
            if (count > 0 && credit[tile] < 0)
                fail($sformatf("tile %0d: %0d slots sent with %0d credits", tile, count, credit[tile] + count));
            queued[tile] = queued[tile] + count;
            if (count > 0)
                ready_wait[tile] = 0;
            served[tile] = count > 0;
            sent = sent + count;
        end

        // send from the oldest beat with a ready tile, to every ready tile there
        if (oldest_sure >= 0 && sent_beat < 0)
            fail($sformatf("nothing sent while a tile has been ready in beat %0d for %0d cycles", oldest_sure, SURE_CYCLES));
        if (oldest_sure >= 0 && sent_beat > oldest_sure)
            fail($sformatf("beat %0d sent while a tile has been ready in the older beat %0d for %0d cycles",
                           sent_beat, oldest_sure, SURE_CYCLES));
        for (int tile = 0; tile < TILES; tile++) begin
            if (sent_beat >= 0 && sure_beat[tile] == sent_beat && !served[tile])
                fail($sformatf("tile %0d: ready in beat %0d for %0d cycles, but left out when that beat was sent",
                               tile, sent_beat, SURE_CYCLES));
        end

        for (int slot = 0; slot < 4; slot++) begin
            if (users[slot] > 1 && !(slot == 0 && all_markers[slot]))
                fail($sformatf("slot %0d is valid for %0d tiles", slot, users[slot]));
        end
    endtask

    // A tile is ready when its next entries are in a beat that the feeder
    // holds and it has credit for all of them there, so the feeder must
    // send them soon.
    task automatic check_progress(input integer sent_beat);
        integer beat;
        integer needed;
        bit held;
        bit short;
        short = 1'b0;
        for (int tile = 0; tile < TILES; tile++) begin
            held = 1'b0;
            needed = 0;
            if (expect_next[tile] < expect_total[tile]) begin
                beat = expect_beat[tile * MAX_ENTRIES + expect_next[tile]];
                needed = beat_left[beat * TILES + tile];
                if (beat < stream_beats)
                    held = beat < taken;
                else
                    held = taken == stream_beats && (first_marker_cycle >= 0 || occupancy < WINDOW);
            end
            if (held && credit[tile] < needed)
                short = 1'b1;
            if (held && credit[tile] >= needed) begin
                ready_wait[tile] = ready_wait[tile] + 1;
                if (ready_wait[tile] > max_ready_wait)
                    max_ready_wait = ready_wait[tile];
                if (ready_wait[tile] == READY_LIMIT)
                    fail($sformatf("tile %0d: ready for %0d cycles with %0d credits for %0d entries of beat %0d, sent nothing",
                                   tile, READY_LIMIT, credit[tile], needed, beat));
            end else begin
                ready_wait[tile] = 0;
            end
        end

        if (short)
            credit_short_cycles = credit_short_cycles + 1;

        // count a beat sent while an older one still holds entries
        while (oldest_pending < stream_beats && beat_pending[oldest_pending] == 0)
            oldest_pending = oldest_pending + 1;
        if (sent_beat >= 0 && sent_beat > oldest_pending)
            overtakes = overtakes + 1;
    endtask

    always @(posedge clk) begin
        integer sent;
        integer sent_beat;
        bit pop;

        cycle = cycle + 1;

        if (rst_n !== 1'b1) begin
            if (reset_before)
                check_reset_outputs();
            reset_model();
            feed_credit <= 8'd0;
            edge_tvalid <= 1'b0;
            edge_tlast <= 1'b0;
            reset_before = 1'b1;
            ended_before = 1'b0;
            start_before = 1'b0;
        end else begin
            if (reset_before)
                check_reset_outputs();

            // flag unknown control outputs, which the slot checks would pass by
            if ((^feed_valid) === 1'bx)
                fail($sformatf("feed_valid is unknown (%b)", feed_valid));
            if (beat_take !== 1'b0 && beat_take !== 1'b1)
                fail("beat_take is unknown");

            // slots, credits and the window
            receive_slots(sent, sent_beat);
            if (occupancy > WINDOW)
                fail($sformatf("%0d beats taken and holding entries, the window has %0d places", occupancy, WINDOW));
            if (occupancy == WINDOW)
                full_window_cycles = full_window_cycles + 1;
            check_progress(sent_beat);
            total_entries = total_entries + sent;

            // end of the stream
            if (ended === 1'b1) begin
                if (markers_seen < TILES)
                    fail($sformatf("ended is high with %0d of %0d end markers sent", markers_seen, TILES));
            end else if (ended !== 1'b0) begin
                fail("ended is unknown");
            end else if (ended_before && !start_before) begin
                fail("ended fell without a start");
            end else if (markers_seen == TILES) begin
                ended_wait = ended_wait + 1;
                if (ended_wait == ENDED_LIMIT)
                    fail($sformatf("ended still low %0d cycles after the last end marker", ENDED_LIMIT));
            end

            // the edge port is open only from a start to the last beat
            if (edge_tready === 1'b1 && !stream_open)
                fail("edge_tready is high outside an iteration's stream");
            if (edge_tready !== 1'b1 && edge_tready !== 1'b0)
                fail("edge_tready is unknown");
            if (edge_tvalid && edge_tready) begin
                port_index = port_index + 1;
                if (edge_tlast)
                    stream_open = 1'b0;
            end

            // beats taken by the feeder
            if (beat_valid && beat_take) begin
                if (taken >= stream_beats) begin
                    fail("feeder took a beat after the last");
                end else begin
                    if (beat_data !== stream[taken] || beat_last !== (taken == stream_beats - 1))
                        fail($sformatf("beat %0d reached the feeder with other data or last flag", taken));
                    if (beat_pending[taken] > 0)
                        occupancy = occupancy + 1;
                    taken = taken + 1;
                    total_beats = total_beats + 1;
                end
                take_wait = 0;
            end else if (beat_valid && occupancy < WINDOW) begin
                take_wait = take_wait + 1;
                if (take_wait == TAKE_LIMIT)
                    fail($sformatf("beat %0d waited %0d cycles with %0d beats in the window", taken, TAKE_LIMIT, occupancy));
            end else begin
                take_wait = 0;
            end

            // stall watchdog
            if (sent > 0 || (beat_valid && beat_take) || (edge_tvalid && edge_tready) || !stream_armed
                    || markers_seen == TILES)
                stall_cycles = 0;
            else
                stall_cycles = stall_cycles + 1;
            if (stall_cycles == STALL_LIMIT)
                abort_run($sformatf("no progress for %0d cycles (%0d beats taken, %0d markers sent)",
                                    STALL_LIMIT, taken, markers_seen));

            // a start opens the stream and clears the end
            if (start) begin
                stream_open = 1'b1;
                markers_seen = 0;
                first_marker_cycle = -1;
                last_marker_cycle = -1;
                ended_wait = 0;
            end
            start_before = start;
            ended_before = ended === 1'b1;
            reset_before = 1'b0;

            // Redraw the tiles' drain rates now and then, all fast in some
            // phases so that the feeder runs at full rate. One tile at a time
            // may be starved, returning no credit for a long stretch.
            if (phase_left == 0) begin
                phase_left = 50 + pick_traffic(400);
                fast_phase = pick_traffic(5) < 2;
                for (int tile = 0; tile < TILES; tile++) begin
                    case (fast_phase ? pick_traffic(2) : pick_traffic(5))
                        0: drain_percent[tile] = 100;
                        1: drain_percent[tile] = 80;
                        2: drain_percent[tile] = 50;
                        3: drain_percent[tile] = 25;
                        default: drain_percent[tile] = 10;
                    endcase
                end
            end else begin
                phase_left = phase_left - 1;
            end
            if (starve_left > 0) begin
                starve_left = starve_left - 1;
            end else if (pick_traffic(1000) == 0) begin
                starve_left = STARVE_MIN + pick_traffic(STARVE_MAX - STARVE_MIN + 1);
                starve_stretches = starve_stretches + 1;
                if (starve_left > starve_longest)
                    starve_longest = starve_left;
            end

            // return credits: a tile frees at most one row-queue entry a cycle
            for (int tile = 0; tile < TILES; tile++) begin
                credit[tile] = credit[tile] + feed_credit[tile];
                pop = queued[tile] > 0 && pick_traffic(100) < drain_percent[tile]
                      && !(tile == starved_tile && starve_left > 0);
                if (pop)
                    queued[tile] = queued[tile] - 1;
                feed_credit[tile] <= pop;
            end

            // offer the next beat, holding an offered one until it is taken
            if (!stream_armed || port_index >= stream_beats) begin
                edge_tvalid <= 1'b0;
                edge_tdata <= {8{next_traffic_word()}};
            end else if (!(edge_tvalid && !edge_tready)) begin
                if (pick_traffic(100) >= gap_percent) begin
                    edge_tvalid <= 1'b1;
                    edge_tdata <= stream[port_index];
                    edge_tlast <= port_index == stream_beats - 1;
                end else begin
                    edge_tvalid <= 1'b0;
                    edge_tdata <= {8{next_traffic_word()}};
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // sequence

    // Wait for the end of the stream and for every credit to return, as the
    // top starts an iteration only once every tile is done.
    task automatic finish_iteration(input integer number, input string label);
        bit drained;
        integer limit;
        drained = 1'b0;
        limit = 50 * stream_beats + 20000;
        while (!drained) begin
            @(negedge clk);
            if (cycle - iteration_start_cycle > limit)
                abort_run($sformatf("iteration %0d not finished after %0d cycles (%0d of %0d beats taken, %0d markers sent, ended %b)",
                                    number, limit, taken, stream_beats, markers_seen, ended));
            drained = ended === 1'b1 && markers_seen == TILES;
            for (int tile = 0; tile < TILES; tile++) begin
                if (credit[tile] != CREDITS)
                    drained = 1'b0;
            end
        end
        if (last_marker_cycle > first_marker_cycle)
            split_marker_iterations = split_marker_iterations + 1;
        total_markers = total_markers + TILES;
        note($sformatf("iteration %0d (%s): %0d beats, %0d entries, %0d cycles, markers in cycles %0d to %0d, %0d errors",
                       number, label, stream_beats, iteration_entries, cycle - iteration_start_cycle,
                       first_marker_cycle - iteration_start_cycle, last_marker_cycle - iteration_start_cycle, errors));
    endtask

    task automatic begin_iteration(input integer delay);
        stream_armed = 1'b1;
        repeat (delay) @(negedge clk);
        start = 1'b1;
        iteration_start_cycle = cycle;
        @(negedge clk);
        start = 1'b0;
    endtask

    initial begin
        integer style;
        integer beats;
        integer reset_at;
        integer reset_delay;
        string label;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("iterations=%d", iterations))
            iterations = 6;
        if (!$value$plusargs("beats=%d", max_beats))
            max_beats = 600;
        if (max_beats > MAX_BEATS)
            max_beats = MAX_BEATS;
        stream_random = 32'h9e3779b9 ^ seed;
        traffic_random = 32'h6a09e667 ^ (seed * 7919);
        if (stream_random == 0)
            stream_random = 1;

        errors = 0;
        cycle = 0;
        total_beats = 0;
        total_entries = 0;
        total_markers = 0;
        overtakes = 0;
        full_window_cycles = 0;
        credit_short_cycles = 0;
        starve_stretches = 0;
        starve_longest = 0;
        split_marker_iterations = 0;
        max_ready_wait = 0;
        resets_done = 0;
        phase_left = 0;
        starve_left = 0;
        stream_beats = 0;
        first_marker_cycle = -1;
        last_marker_cycle = -1;
        reset_before = 1'b0;
        starved_tile = 0;
        gap_percent = 0;
        stream_armed = 1'b0;

        rst_n = 1'b0;
        start = 1'b0;
        edge_tvalid = 1'b0;
        edge_tlast = 1'b0;
        edge_tdata = 256'd0;
        feed_credit = 8'd0;
        reset_model();
        note($sformatf("seed %0d, %0d iterations of up to %0d beats", seed, iterations, max_beats));

        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        repeat (1 + pick_stream(4)) @(negedge clk);

        reset_at = 4;
        for (int number = 1; number <= iterations; number++) begin
            starved_tile = pick_stream(TILES);
            case (number)
                1: style = MIXED;
                3: style = SHORT;
                5: style = NOISE;
                default: style = (number % 2 == 1 && number < iterations) ? MIXED : SKEWED;
            endcase
            case (style)
                SHORT: beats = 1 + pick_stream(3);
                NOISE: beats = 1 + pick_stream(6);
                default: beats = max_beats / 2 + pick_stream(max_beats / 2 + 1);
            endcase
            case (style)
                MIXED: label = "mixed";
                SKEWED: label = $sformatf("skewed to tile %0d", starved_tile);
                SHORT: label = "short";
                default: label = "empty and reserved only";
            endcase
            gap_percent = pick_stream(4) * 25;
            build_stream(beats, style);
            note($sformatf("iteration %0d (%s): %0d beats, edge gaps %0d%%", number, label, beats, gap_percent));
            begin_iteration(pick_stream(20));

            // Cut one long iteration with a core reset in mid-stream, and
            // start the next one in the first cycle after the reset ends.
            if (number == reset_at && beats > 8) begin
                reset_delay = 0;
                while (taken < beats / 2 && reset_delay < 20 * beats) begin
                    @(negedge clk);
                    reset_delay = reset_delay + 1;
                end
                note($sformatf("iteration %0d: core reset with %0d of %0d beats taken", number, taken, beats));
                rst_n = 1'b0;
                repeat (4 + pick_stream(8)) @(negedge clk);
                rst_n = 1'b1;
                resets_done = resets_done + 1;
                gap_percent = 0;
                build_stream(beats, MIXED);
                label = "mixed, after the reset";
                note($sformatf("iteration %0d again after the reset: %0d beats, mixed", number, beats));
                begin_iteration(0);
            end
            finish_iteration(number, label);
        end

        repeat (20) @(negedge clk);
        note($sformatf("%0d beats, %0d entries and %0d end markers checked in %0d cycles", total_beats,
                       total_entries - total_markers, total_markers, cycle));
        note($sformatf("coverage: %0d cycles sent a beat past an older one, %0d cycles with a full window, %0d with a tile short of credits",
                       overtakes, full_window_cycles, credit_short_cycles));
        note($sformatf("coverage: %0d starved stretches (longest %0d cycles), %0d iterations with markers in several cycles, %0d resets, longest ready wait %0d",
                       starve_stretches, starve_longest, split_marker_iterations, resets_done, max_ready_wait));

        // a run that never reached these cases checked too little
        if (overtakes == 0)
            fail("no cycle sent a beat past an older one");
        if (full_window_cycles == 0)
            fail("the window was never full");
        if (credit_short_cycles == 0)
            fail("no tile was ever short of credits for its next beat");
        if (starve_stretches == 0)
            fail("no tile was starved of credits");
        if (resets_done == 0 && iterations >= reset_at)
            fail("the reset in mid-stream did not run");

        if (errors == 0) begin
            $display("FEEDER PASS seed %0d", seed);
            $finish;
        end else begin
            $display("FEEDER FAIL seed %0d (%0d errors)", seed, errors);
            $fatal(1, "feeder test failed");
        end
    end

endmodule
