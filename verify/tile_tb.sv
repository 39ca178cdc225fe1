// Tile unit testbench

`timescale 1ns/1ps

module tile_tb;

    localparam integer CREDITS = 16;
    localparam integer MAX_ENTRIES = 4096;
    localparam integer MAX_ROWS = 512;
    localparam integer MAX_ITEMS = 8192;
    localparam integer SLOT_HISTORY = 1024;
    localparam integer MAX_ERRORS = 10;

    // A request waits in its bank slot for at most 15 cycles of other lanes.
    // The bench draws up to 13 and lets its two lanes meet at a bank for the
    // rest. In some stretches it holds every bank's return to the next
    // multiple of a period of at most 14 cycles, so that many entries of a
    // lane find their banks free in one cycle.
    localparam integer SLOT_WAIT_MAX = 13;
    localparam integer PERIOD_MIN = 4;
    localparam integer PERIOD_MAX = 14;

    // entries issued by a lane between the allocation and the issue of one
    // of its entries, at most twice the largest return-buffer depth
    localparam integer ISSUE_WINDOW = 40;

    localparam integer STALL_LIMIT = 2000;
    localparam integer RESET_CYCLES = 32;

    // entry kinds
    localparam [1:0] HEADER = 2'b01;
    localparam [1:0] SOURCES = 2'b10;
    localparam [1:0] MARKER = 2'b11;

    // source styles
    localparam integer UNIFORM = 0;
    localparam integer HOT = 1;
    localparam integer MALFORMED = 2;
    localparam integer PAIRED = 3;

    reg          clk;
    reg          rst_n;
    reg  [255:0] feed_data;
    reg  [3:0]   feed_valid;
    wire         feed_credit;
    wire [1:0]   request_valid;
    wire [7:0]   request_bank;
    wire [15:0]  request_address;
    wire [1:0]   request_rank;
    reg  [511:0] return_data;
    reg  [31:0]  return_valid;
    wire [1:0]   write_valid;
    wire [7:0]   write_address;
    wire [63:0]  write_data;
    reg          control_start;
    reg  [15:0]  control_damping;
    reg  [31:0]  control_teleport;
    wire         status_done;
    wire [47:0]  status_residual;
    wire [7:0]   scan_out;

    gas_tile dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .scan_in          (8'd0),
        .scan_out         (scan_out),
        .feed_data        (feed_data),
        .feed_valid       (feed_valid),
        .feed_credit      (feed_credit),
        .request_valid    (request_valid),
        .request_bank     (request_bank),
        .request_address  (request_address),
        .request_rank     (request_rank),
        .return_data      (return_data),
        .return_valid     (return_valid),
        .write_valid      (write_valid),
        .write_address    (write_address),
        .write_data       (write_data),
        .control_start    (control_start),
        .control_damping  (control_damping),
        .control_teleport (control_teleport),
        .status_done      (status_done),
        .status_residual  (status_residual)
    );

    // run settings
    integer seed;
    integer iterations;
    integer errors;
    integer cycle;
    reg [31:0] stream_random;
    reg [31:0] traffic_random;

    // the iteration: memory, configuration, entries, rows and reads
    integer tile;
    integer style;
    reg [63:0] word [0:4095];
    reg [15:0] damping;
    reg [31:0] teleport;
    reg [63:0] entry [0:MAX_ENTRIES-1];
    integer entry_total;
    integer row_total;
    integer row_destination [0:MAX_ROWS-1];
    reg [63:0] row_word [0:MAX_ROWS-1];
    reg [47:0] expect_residual;

    // Every read the tile may issue, in stream order, which is the order of
    // allocation within each lane. Vertices are unique per kind within an
    // iteration, so a request names its read.
    integer item_total;
    integer item_vertex [0:MAX_ITEMS-1];
    bit item_rank [0:MAX_ITEMS-1];
    bit item_dropped [0:MAX_ITEMS-1];
    bit item_issued [0:MAX_ITEMS-1];
    integer item_of [0:8191];
    integer expect_issues;
    integer sources [0:4095];
    integer destinations [0:511];
    integer pair_bank [0:15];
    integer pair_next [0:15];

    // issue logs of the two lanes
    integer lane_log_item [0:2*MAX_ITEMS-1];
    integer lane_log_cycle [0:2*MAX_ITEMS-1];
    integer lane_log_total [0:1];

    // Banks as the tile sees them: the lane's outstanding request per bank,
    // the port cycle of its return, and the bank's queue of requests
    bit outstanding [0:31];
    integer return_cycle [0:31];
    integer outstanding_item [0:31];
    integer outstanding_cycle [0:31];
    integer ready_cycle [0:31];
    integer period;
    integer phase_left;
    integer aligned_cycles;
    bit queued [0:31];
    integer slot_requests [0:31];
    integer slot_request_cycle [0:32*SLOT_HISTORY-1];
    integer slot_return_cycle [0:32*SLOT_HISTORY-1];

    // feed side
    bit running;
    integer credit;
    integer sent;
    integer feed_from;
    integer gap_percent;
    integer start_cycle;

    // results
    integer writes_seen;
    integer issues_seen;
    bit done_seen;
    bit done_before;
    integer reset_edges;
    integer stall_cycles;

    // coverage
    integer overtakes [0:1];
    integer wide_returns;
    integer contended_returns;
    integer saturated_rows;
    integer resets_done;
    integer min_spacing;
    integer total_issues;
    integer total_writes;

    // ------------------------------------------------------------------
    // reporting

    task automatic note(input string message);
        $display("tile: [cycle %0d] %s", cycle, message);
    endtask

    task automatic abort_run(input string message);
        errors = errors + 1;
        $display("tile: FAIL [cycle %0d] %s", cycle, message);
        $display("TILE FAIL seed %0d (%0d errors, run stopped)", seed, errors);
        $fatal(1, "tile test failed");
    endtask

    task automatic fail(input string message);
        if (errors + 1 >= MAX_ERRORS)
            abort_run(message);
        errors = errors + 1;
        $display("tile: FAIL [cycle %0d] %s", cycle, message);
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

    function automatic [31:0] next_traffic();
        traffic_random = traffic_random ^ (traffic_random << 13);
        traffic_random = traffic_random ^ (traffic_random >> 17);
        traffic_random = traffic_random ^ (traffic_random << 5);
        next_traffic = traffic_random;
    endfunction

    function automatic integer pick_traffic(input integer range);
        reg [31:0] value;
        value = next_traffic();
        pick_traffic = value % range;
    endfunction

    // ------------------------------------------------------------------
    // arithmetic of the interface page, Iteration

    function automatic [35:0] add_saturated(input [35:0] sum, input [31:0] value);
        reg [36:0] total;
        total = {1'b0, sum} + {5'd0, value};
        add_saturated = total[36] ? 36'hf_ffff_ffff : total[35:0];
    endfunction

    function automatic [31:0] rank_of_sum(input [35:0] sum);
        reg [51:0] product;
        reg [36:0] total;
        product = sum * damping;
        total = {5'd0, teleport} + {1'b0, product[51:16]};
        rank_of_sum = (total > 37'hffff_ffff) ? 32'hffff_ffff : total[31:0];
    endfunction

    function automatic [31:0] contribution_of(input [31:0] rank, input [24:0] reciprocal);
        reg [56:0] product;
        reg [32:0] shifted;
        product = rank * reciprocal;
        shifted = product[56:24];
        contribution_of = shifted[32] ? 32'hffff_ffff : shifted[31:0];
    endfunction

    // ------------------------------------------------------------------
    // one iteration's entries, reads and results

    function automatic [11:0] random_bits_12();
        reg [31:0] value;
        value = next_stream();
        random_bits_12 = value[11:0];
    endfunction

    task automatic add_item(input integer vertex, input bit rank, input bit dropped);
        item_vertex[item_total] = vertex;
        item_rank[item_total] = rank;
        item_dropped[item_total] = dropped;
        item_issued[item_total] = 1'b0;
        item_of[vertex + 4096 * rank] = item_total;
        item_total = item_total + 1;
        if (!dropped)
            expect_issues = expect_issues + 1;
    endtask

    // Draw the memory, the configuration and the rows, encode the entries
    // that the feeder hands this tile, and work out each row's word and the
    // residual.
    task automatic build_iteration();
        integer source_total;
        integer source_next;
        integer hot_banks;
        integer hot_mask;
        integer rows;
        integer in_degree;
        integer received;
        integer taken;
        integer count;
        integer swap;
        integer value;
        integer draw;
        reg [24:0] reciprocal;
        reg [35:0] sum;
        reg [31:0] rank;
        reg [31:0] contribution;
        reg [31:0] change;
        reg [63:0] header;
        reg [63:0] sources_entry;
        reg [31:0] high;
        reg [31:0] low;

        // memory, with saturated contributions in some iterations
        draw = pick_stream(4);
        for (int vertex = 0; vertex < 4096; vertex++) begin
            high = next_stream();
            low = next_stream();
            if (draw == 0)
                low = 32'hffff_ffff - (low & 32'hff);
            else if (draw == 1)
                low = low >> pick_stream(32);
            word[vertex] = {high, low};
        end
        damping = pick_stream(4) == 0 ? 16'hffff : next_stream();
        teleport = pick_stream(4) == 0 ? 32'hffff_0000 | next_stream() : next_stream() >> 2;

        // the vertices that rows may take as sources, shuffled
        hot_banks = 2 + pick_stream(5);
        hot_mask = 0;
        for (int index = 0; index < hot_banks; index++)
            hot_mask = hot_mask | (1 << pick_stream(16));
        source_total = 0;
        for (int vertex = 0; vertex < 4096; vertex++) begin
            if (style != HOT || ((hot_mask >> (vertex % 16)) & 1)) begin
                sources[source_total] = vertex;
                source_total = source_total + 1;
            end
        end
        for (int index = source_total - 1; index > 0; index--) begin
            swap = pick_stream(index + 1);
            value = sources[index];
            sources[index] = sources[swap];
            sources[swap] = value;
        end

        // Paired sources come two at a time from one bank, the banks taken
        // in turn from a set of 3 to 5, so that each lane gets pairs of reads
        // that wait behind each other and whose banks free up together.
        if (style == PAIRED) begin
            hot_banks = 3 + pick_stream(3);
            for (int index = 0; index < hot_banks; index++)
                pair_bank[index] = (index == 0 ? pick_stream(16) : pair_bank[index - 1] + 1 + pick_stream(3)) % 16;
            for (int index = 0; index < 16; index++)
                pair_next[index] = pick_stream(256);
            source_total = 0;
            for (int index = 0; index < 512; index++) begin
                value = pair_bank[(index / 2) % hot_banks];
                sources[source_total] = 16 * pair_next[value] + value;
                pair_next[value] = (pair_next[value] + 1) % 256;
                source_total = source_total + 1;
            end
        end

        // the tile's own destinations, banks 2t and 2t + 1, shuffled
        for (int index = 0; index < 512; index++)
            destinations[index] = 16 * (index / 2) + 2 * tile + index % 2;
        for (int index = 511; index > 0; index--) begin
            swap = pick_stream(index + 1);
            value = destinations[index];
            destinations[index] = destinations[swap];
            destinations[swap] = value;
        end

        for (int index = 0; index < 8192; index++)
            item_of[index] = -1;
        item_total = 0;
        expect_issues = 0;
        entry_total = 0;
        row_total = 0;
        expect_residual = 48'd0;
        source_next = 0;
        rows = 20 + pick_stream(style == HOT ? 40 : 80);

        for (int row = 0; row < rows && source_next < source_total; row++) begin
            // in-degree and the sources that the stream carries for the row
            draw = pick_stream(100);
            in_degree = draw < 8 ? 0 : draw < 90 ? 1 + pick_stream(32) : 33 + pick_stream(60);
            if (style == PAIRED)
                in_degree = in_degree & ~1;
            received = in_degree;
            if (style == MALFORMED) begin
                draw = pick_stream(4);
                if (draw == 0)
                    received = in_degree > 0 ? pick_stream(in_degree) : 0;
                else if (draw == 1)
                    received = in_degree + 1 + pick_stream(6);
                else if (draw == 2 && in_degree > 0)
                    in_degree = in_degree + 1 + pick_stream(8000);
            end
            if (received > source_total - source_next)
                received = source_total - source_next;

            row_destination[row_total] = destinations[row];
            reciprocal = pick_stream(8) == 0 ? 25'h1ff_ffff : (25'h100_0000 / (1 + pick_stream(40)));
            header = {HEADER, random_bits_12(), reciprocal, in_degree[12:0], destinations[row][11:0]};
            entry[entry_total] = header;
            entry_total = entry_total + 1;
            add_item(destinations[row], 1'b1, 1'b0);

            // pack the sources into entries of 1 to 4
            sum = 36'd0;
            taken = 0;
            while (taken < received) begin
                count = style == PAIRED ? 2 + 2 * pick_stream(2) : 1 + pick_stream(4);
                if (count > received - taken)
                    count = received - taken;
                sources_entry = {SOURCES, random_bits_12(), 2'b00, random_bits_12(), random_bits_12(),
                                 random_bits_12(), random_bits_12()};
                sources_entry[49:48] = count - 1;
                for (int slot = 0; slot < count; slot++) begin
                    value = sources[source_next];
                    source_next = source_next + 1;
                    sources_entry[12 * slot +: 12] = value;
                    add_item(value, 1'b0, taken >= in_degree);
                    if (taken < in_degree)
                        sum = add_saturated(sum, word[value][31:0]);
                    taken = taken + 1;
                end
                entry[entry_total] = sources_entry;
                entry_total = entry_total + 1;
            end

            if (sum == 36'hf_ffff_ffff)
                saturated_rows = saturated_rows + 1;
            rank = rank_of_sum(sum);
            contribution = contribution_of(rank, reciprocal);
            change = rank > word[destinations[row]][63:32] ? rank - word[destinations[row]][63:32]
                                                           : word[destinations[row]][63:32] - rank;
            row_word[row_total] = {rank, contribution};
            expect_residual = expect_residual + {16'd0, change};
            row_total = row_total + 1;
        end

        // the end marker
        high = next_stream();
        low = next_stream();
        entry[entry_total] = {MARKER, high[29:0], low};
        entry_total = entry_total + 1;
    endtask

    // ------------------------------------------------------------------
    // clock

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    // ------------------------------------------------------------------
    // checks of each cycle and the drivers of the feed and the banks

    task automatic clear_banks();
        for (int index = 0; index < 32; index++) begin
            slot_requests[index] = 0;
            outstanding[index] = 1'b0;
            queued[index] = 1'b0;
            return_cycle[index] = -1;
        end
    endtask

    // The port cycle of the return that freed the lane's bank for a pick in
    // the given cycle: very low if the lane never used the bank, very high
    // if its request there is still out or its return has not yet reached
    // the input register.
    function automatic integer free_since(input integer slot, input integer decision);
        integer last;
        integer returned;
        last = slot_requests[slot] - 1;
        while (last >= 0 && slot_request_cycle[SLOT_HISTORY * slot + last] > decision)
            last = last - 1;
        returned = last < 0 ? 0 : slot_return_cycle[SLOT_HISTORY * slot + last];
        if (last < 0)
            free_since = -(1 << 30);
        else if (returned < 0 || returned > decision - 1)
            free_since = 1 << 30;
        else
            free_since = returned;
    endfunction

    // A request in port cycle e goes to a bank whose previous request from
    // the lane returned at the port in cycle e - 2 or earlier, which is the
    // tile input register one cycle before the issue.
    task automatic take_request(input integer lane);
        integer bank;
        integer address;
        integer vertex;
        integer index;
        integer slot;
        integer older;
        integer younger;
        integer decision;
        integer position;
        integer older_free;
        integer younger_free;
        bit rank;

        bank = request_bank[4 * lane +: 4];
        address = request_address[8 * lane +: 8];
        rank = request_rank[lane];
        vertex = 16 * address + bank;
        slot = 16 * lane + bank;
        issues_seen = issues_seen + 1;
        total_issues = total_issues + 1;
        stall_cycles = 0;

        if ((^{bank, address, rank}) === 1'bx) begin
            fail($sformatf("lane %0d: request with unknown fields", lane));
            return;
        end
        if (lane == 1 && rank)
            fail("lane 1 asks for a rank, which only lane 0's own-rank reads do");

        // one request of a lane at a bank
        if (outstanding[slot] && (return_cycle[slot] < 0 || return_cycle[slot] > cycle - 2))
            fail($sformatf("lane %0d: request for bank %0d while its request from cycle %0d is outstanding (return %0d)",
                           lane, bank, outstanding_cycle[slot], return_cycle[slot]));
        if (outstanding[slot] && return_cycle[slot] >= 0 && cycle - return_cycle[slot] < min_spacing)
            min_spacing = cycle - return_cycle[slot];

        index = item_of[vertex + 4096 * rank];
        if (index < 0) begin
            fail($sformatf("lane %0d: request for the %s of vertex %0d, which no row of this iteration reads",
                           lane, rank ? "rank" : "contribution", vertex));
            return;
        end
        if (item_issued[index])
            fail($sformatf("lane %0d: second request for the %s of vertex %0d", lane, rank ? "rank" : "contribution", vertex));
        if (item_dropped[index])
            fail($sformatf("lane %0d: request for source %0d, which is beyond its row's in-degree", lane, vertex));
        item_issued[index] = 1'b1;

        // Entries are issued oldest first among those whose bank is free.
        // Whether a return frees its bank in the cycle that it stands in the
        // input register or one cycle later, a bank that returned no later
        // than another is free whenever that one is. So a younger entry
        // issued ahead of this one, while this one waited, must have found
        // this entry's bank busy or returned after its own bank.
        for (int back = 1; back <= ISSUE_WINDOW && back <= lane_log_total[lane]; back++) begin
            position = MAX_ITEMS * lane + lane_log_total[lane] - back;
            younger = lane_log_item[position];
            if (younger > index) begin
                overtakes[lane] = overtakes[lane] + 1;
                decision = lane_log_cycle[position] - 1;
                older_free = free_since(slot, decision);
                younger_free = free_since(16 * lane + item_vertex[younger] % 16, decision);
                if (older_free <= younger_free)
                    fail($sformatf("lane %0d: issued the younger read of vertex %0d in cycle %0d, while the older read of vertex %0d waited with bank %0d free since cycle %0d",
                                   lane, item_vertex[younger], lane_log_cycle[position], vertex, bank, older_free));
            end
        end
        lane_log_item[MAX_ITEMS * lane + lane_log_total[lane]] = index;
        lane_log_cycle[MAX_ITEMS * lane + lane_log_total[lane]] = cycle;
        lane_log_total[lane] = lane_log_total[lane] + 1;

        if (slot_requests[slot] >= SLOT_HISTORY)
            abort_run($sformatf("more than %0d requests of lane %0d at bank %0d in one iteration", SLOT_HISTORY, lane, bank));
        slot_request_cycle[SLOT_HISTORY * slot + slot_requests[slot]] = cycle;
        slot_return_cycle[SLOT_HISTORY * slot + slot_requests[slot]] = -1;
        slot_requests[slot] = slot_requests[slot] + 1;

        // queue it at its bank with the other lanes' contention drawn at random
        outstanding[slot] = 1'b1;
        queued[slot] = 1'b1;
        outstanding_item[slot] = index;
        outstanding_cycle[slot] = cycle;
        return_cycle[slot] = -1;
        ready_cycle[slot] = cycle + 3;
        if (period > 0)
            ready_cycle[slot] = ready_cycle[slot] + (period - ready_cycle[slot] % period) % period;
        else if (pick_traffic(3) != 0)
            ready_cycle[slot] = ready_cycle[slot] + pick_traffic(SLOT_WAIT_MAX + 1);
    endtask

    // Each bank returns one request a cycle, the one that has waited longest
    // among those that are due.
    task automatic drive_returns();
        integer chosen;
        integer lanes;
        integer vertex;
        reg [31:0] value;
        reg [31:0] next_valid;
        reg [511:0] next_data;

        next_valid = 32'd0;
        for (int bank = 0; bank < 16; bank++) begin
            value = next_traffic();
            next_data[32 * bank +: 32] = value;
            chosen = -1;
            lanes = 0;
            for (int lane = 0; lane < 2; lane++) begin
                if (queued[16 * lane + bank] && ready_cycle[16 * lane + bank] <= cycle + 1) begin
                    lanes = lanes + 1;
                    if (chosen < 0 || ready_cycle[16 * lane + bank] < ready_cycle[chosen])
                        chosen = 16 * lane + bank;
                end
            end
            if (lanes > 1)
                contended_returns = contended_returns + 1;
            if (chosen >= 0) begin
                queued[chosen] = 1'b0;
                return_cycle[chosen] = cycle + 1;
                slot_return_cycle[SLOT_HISTORY * chosen + slot_requests[chosen] - 1] = cycle + 1;
                next_valid[chosen] = 1'b1;
                vertex = item_vertex[outstanding_item[chosen]];
                next_data[32 * bank +: 32] = item_rank[outstanding_item[chosen]] ? word[vertex][63:32] : word[vertex][31:0];
            end
        end
        if ((next_valid[15:0] & (next_valid[15:0] - 16'd1)) != 0 || (next_valid[31:16] & (next_valid[31:16] - 16'd1)) != 0)
            wide_returns = wide_returns + 1;
        return_valid <= next_valid;
        return_data <= next_data;
    endtask

    // Send the next entries in up to four slots of one beat, as many as the
    // credits allow, with the end marker alone in slot 0.
    task automatic drive_feed();
        integer count;
        integer slot;
        reg [255:0] next_data;
        reg [3:0] next_valid;

        for (int index = 0; index < 8; index++)
            next_data[32 * index +: 32] = next_traffic();
        next_valid = 4'd0;
        if (running && sent < entry_total && cycle + 1 >= feed_from && pick_traffic(100) >= gap_percent) begin
            if (sent == entry_total - 1) begin
                if (credit >= 1) begin
                    next_valid = 4'b0001;
                    next_data[63:0] = entry[sent];
                    sent = sent + 1;
                    credit = credit - 1;
                end
            end else begin
                count = 1 + pick_traffic(4);
                if (count > entry_total - 1 - sent)
                    count = entry_total - 1 - sent;
                if (count > credit)
                    count = credit;
                slot = pick_traffic(5 - count);
                while (count > 0) begin
                    next_valid[slot] = 1'b1;
                    next_data[64 * slot +: 64] = entry[sent];
                    sent = sent + 1;
                    credit = credit - 1;
                    count = count - 1;
                    slot = slot + 1 + pick_traffic(4 - slot - count);
                end
            end
        end
        feed_valid <= next_valid;
        feed_data <= next_data;
    endtask

    task automatic take_write();
        integer bank;
        reg [63:0] expected;
        total_writes = total_writes + 1;
        stall_cycles = 0;
        if (writes_seen >= row_total) begin
            fail($sformatf("write %b to address %0d, but all %0d rows were written", write_valid, write_address, row_total));
            return;
        end
        bank = row_destination[writes_seen] % 2;
        expected = row_word[writes_seen];
        if (write_valid !== (2'b01 << bank) || write_address !== row_destination[writes_seen] / 16
                || write_data !== expected)
            fail($sformatf("row %0d (vertex %0d): write %b address %0d data %h, expected %b address %0d data %h",
                           writes_seen, row_destination[writes_seen], write_valid, write_address, write_data,
                           2'b01 << bank, row_destination[writes_seen] / 16, expected));
        writes_seen = writes_seen + 1;
    endtask

    always @(posedge clk) begin
        cycle = cycle + 1;

        if (rst_n !== 1'b1) begin
            // nothing is offered to the tile in reset, and it sends nothing
            reset_edges = reset_edges + 1;
            if (reset_edges >= 3 && (request_valid !== 2'b00 || write_valid !== 2'b00 || feed_credit !== 1'b0
                    || status_done !== 1'b0))
                fail($sformatf("outputs active in reset: request %b write %b credit %b done %b",
                               request_valid, write_valid, feed_credit, status_done));
            clear_banks();
            running = 1'b0;
            credit = CREDITS;
            feed_valid <= 4'd0;
            return_valid <= 32'd0;
            feed_data <= {8{next_traffic()}};
            return_data <= {16{next_traffic()}};
            done_before = 1'b0;
        end else begin
            reset_edges = 0;

            // unknown control outputs
            if ((^{request_valid, write_valid, feed_credit, status_done}) === 1'bx)
                fail($sformatf("unknown control output: request %b write %b credit %b done %b",
                               request_valid, write_valid, feed_credit, status_done));

            // the start pulse as the tile sees it
            if (control_start) begin
                start_cycle = cycle;
                done_seen = 1'b0;
            end
            if (cycle == start_cycle + 2 && status_done !== 1'b0)
                fail("status_done still high 2 cycles after the start pulse");

            // requests, checked against the reads of the iteration
            for (int lane = 0; lane < 2; lane++) begin
                if (request_valid[lane] === 1'b1) begin
                    if (!running)
                        fail($sformatf("lane %0d: request outside an iteration", lane));
                    else
                        take_request(lane);
                end
            end

            // writes in row order
            if (write_valid !== 2'b00) begin
                if (!running)
                    fail($sformatf("write %b outside an iteration", write_valid));
                else
                    take_write();
            end

            // done once every row is written, with the residual
            if (status_done === 1'b1 && !done_before && running && cycle > start_cycle + 2) begin
                done_seen = 1'b1;
                if (writes_seen != row_total)
                    fail($sformatf("status_done with %0d of %0d rows written", writes_seen, row_total));
                if (issues_seen != expect_issues)
                    fail($sformatf("status_done with %0d of %0d reads issued", issues_seen, expect_issues));
                if (status_residual !== expect_residual)
                    fail($sformatf("residual %h, expected %h", status_residual, expect_residual));
            end
            if (status_done === 1'b0 && done_before && !control_start && cycle != start_cycle + 1
                    && cycle != start_cycle + 2)
                fail("status_done fell without a start");
            done_before = status_done === 1'b1;

            // credits come back one per freed row-queue entry
            if (feed_credit === 1'b1) begin
                credit = credit + 1;
                if (credit > CREDITS)
                    fail($sformatf("%0d credits returned, more than the row queue holds", credit));
            end

            // stall watchdog
            if (running && !done_seen) begin
                stall_cycles = stall_cycles + 1;
                if (stall_cycles == STALL_LIMIT)
                    abort_run($sformatf("no request or write for %0d cycles (%0d of %0d entries sent, %0d of %0d reads, %0d of %0d rows written)",
                                        STALL_LIMIT, sent, entry_total, issues_seen, expect_issues, writes_seen,
                                        row_total));
            end

            // switch between free and aligned return timing now and then
            if (phase_left == 0) begin
                phase_left = 100 + pick_traffic(400);
                period = pick_traffic(2) || style == PAIRED ? PERIOD_MIN + pick_traffic(PERIOD_MAX - PERIOD_MIN + 1) : 0;
            end else begin
                phase_left = phase_left - 1;
            end
            if (period > 0)
                aligned_cycles = aligned_cycles + 1;

            drive_returns();
            drive_feed();
        end
    end

    // ------------------------------------------------------------------
    // sequence

    task automatic begin_iteration(input integer number, input integer delay);
        string label;
        style = number % 4;
        label = style == UNIFORM ? "uniform" : style == HOT ? "hot banks" : style == MALFORMED ? "malformed rows"
                                                                             : "paired sources";
        build_iteration();
        gap_percent = pick_stream(3) * 20;
        note($sformatf("iteration %0d (%s): %0d rows, %0d entries, %0d reads, feed gaps %0d%%", number, label,
                       row_total, entry_total, expect_issues, gap_percent));
        repeat (delay) @(negedge clk);

        // Start, and hold the configuration from the pulse on
        control_start = 1'b1;
        control_damping = damping;
        control_teleport = teleport;
        sent = 0;
        writes_seen = 0;
        issues_seen = 0;
        stall_cycles = 0;
        lane_log_total[0] = 0;
        lane_log_total[1] = 0;
        for (int slot = 0; slot < 32; slot++)
            slot_requests[slot] = 0;
        feed_from = cycle + 3 + pick_stream(6);
        running = 1'b1;
        @(negedge clk);
        control_start = 1'b0;
    endtask

    task automatic finish_iteration(input integer number);
        while (!(done_seen && credit == CREDITS))
            @(negedge clk);
        running = 1'b0;
        note($sformatf("iteration %0d: %0d reads and %0d rows checked in %0d cycles, residual %h", number,
                       issues_seen, writes_seen, cycle - start_cycle, status_residual));
    endtask

    initial begin
        integer reset_at;
        integer reset_wait;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("iterations=%d", iterations))
            iterations = 8;
        stream_random = 32'h9e3779b9 ^ seed;
        traffic_random = 32'h6a09e667 ^ (seed * 7919);

        errors = 0;
        cycle = 0;
        overtakes[0] = 0;
        overtakes[1] = 0;
        wide_returns = 0;
        contended_returns = 0;
        saturated_rows = 0;
        resets_done = 0;
        period = 0;
        phase_left = 0;
        aligned_cycles = 0;
        min_spacing = 1000;
        total_issues = 0;
        total_writes = 0;
        start_cycle = -10;
        reset_edges = 0;
        done_before = 1'b0;
        done_seen = 1'b0;
        running = 1'b0;
        credit = CREDITS;
        clear_banks();
        tile = pick_stream(8);

        rst_n = 1'b0;
        control_start = 1'b0;
        control_damping = 16'd0;
        control_teleport = 32'd0;
        feed_valid = 4'd0;
        feed_data = 256'd0;
        return_valid = 32'd0;
        return_data = 512'd0;
        note($sformatf("seed %0d, %0d iterations as tile %0d", seed, iterations, tile));

        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        repeat (2 + pick_stream(4)) @(negedge clk);

        // Cut one iteration with a reset in mid-traffic, and start the next
        // one in the first cycle after the reset.
        reset_at = 2;
        for (int number = 1; number <= iterations; number++) begin
            begin_iteration(number, pick_stream(8));
            if (number == reset_at) begin
                reset_wait = 0;
                while (issues_seen < expect_issues / 2 && reset_wait < 20000) begin
                    @(negedge clk);
                    reset_wait = reset_wait + 1;
                end
                note($sformatf("iteration %0d: reset with %0d of %0d entries sent and %0d of %0d reads issued",
                               number, sent, entry_total, issues_seen, expect_issues));
                rst_n = 1'b0;
                repeat (RESET_CYCLES + pick_stream(8)) @(negedge clk);
                rst_n = 1'b1;
                resets_done = resets_done + 1;
                begin_iteration(number, 0);
            end
            finish_iteration(number);
        end

        repeat (20) @(negedge clk);
        note($sformatf("%0d reads and %0d writes checked in %0d cycles", total_issues, total_writes, cycle));
        note($sformatf("coverage: %0d and %0d reads issued past an older one in lanes 0 and 1, %0d cycles with a lane taking several returns, %0d with both lanes due at one bank",
                       overtakes[0], overtakes[1], wide_returns, contended_returns));
        note($sformatf("coverage: %0d cycles of aligned returns, %0d saturated sums, %0d resets, shortest return to next request at one bank %0d cycles",
                       aligned_cycles, saturated_rows, resets_done, min_spacing));

        // a run that never reached these cases checked too little
        if (overtakes[0] == 0 || overtakes[1] == 0)
            fail("a lane never issued a read past an older one");
        if (wide_returns == 0)
            fail("no lane took several returns in one cycle");
        if (contended_returns == 0)
            fail("the two lanes never met at a bank");
        if (aligned_cycles == 0)
            fail("no stretch of aligned returns");
        if (resets_done == 0 && iterations >= reset_at)
            fail("the reset in mid-traffic did not run");

        if (errors == 0) begin
            $display("TILE PASS seed %0d", seed);
            $finish;
        end else begin
            $display("TILE FAIL seed %0d (%0d errors)", seed, errors);
            $fatal(1, "tile test failed");
        end
    end

endmodule
