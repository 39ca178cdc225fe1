// Canvasback-GAS testbench runs

    // ------------------------------------------------------------------
    // helpers shared by the runs

    function automatic string scenario_name(input integer kind, input integer variant);
        case (kind)
            AFTER_COMPLETION: return $sformatf("after a completed iteration (%0d)", variant);
            MID_ITERATION: return $sformatf("in mid-iteration (%0d)", variant);
            MID_LOAD: return $sformatf("in mid-load (%0d)", variant);
            MID_UNLOAD: return $sformatf("in mid-unload (%0d)", variant);
            START_CROSSING: return $sformatf("while START crosses into clk (%0d)", variant);
            default: return $sformatf("while the completion crosses into ring_clk (%0d)", variant);
        endcase
    endfunction

    // Bring the block into a scenario's state and return at a random moment inside it
    task automatic scenario_setup(input integer kind, input integer variant, input bit pause_stream, output integer start_mark);
        integer target;
        integer waited;
        integer delay;
        start_mark = edge_ready_ticks;
        waited = 0;
        case (kind)
            AFTER_COMPLETION: begin
                wait_cycles($urandom_range(40, 0));
                wait_random_phase(RING_PERIOD_PS);
            end
            MID_ITERATION: begin
                stream_armed = stream_armed + 1;
                send_start();
                target = $urandom_range(case_beats * 3 / 4, 1);
                while (!(stream_in_progress && stream_beat >= target)) begin
                    @(posedge clk);
                    waited = waited + 1;
                    if (waited > 20000) abort_run("setup: iteration did not reach its reset point");
                end
                if (pause_stream) stream_pause = 1'b1;
                wait_random_phase(pause_stream ? RING_PERIOD_PS : clock_period_ps * 4);
            end
            MID_LOAD: begin
                prepare_load();
                arm_load(case_count);
                target = $urandom_range(case_count - 24, 1);
                while (!(load_in_progress && load_index >= target)) begin
                    @(posedge clk);
                    waited = waited + 1;
                    if (waited > 20000) abort_run("setup: load did not reach its reset point");
                end
                wait_random_phase(clock_period_ps * 8);
            end
            MID_UNLOAD: begin
                vout_ready_percent = 50;
                send_unload(case_count);
                target = $urandom_range(case_count - 64, 1);
                while (unload_received < target) begin
                    @(posedge clk);
                    waited = waited + 1;
                    if (waited > 20000) abort_run("setup: unload did not reach its reset point");
                end
                wait_random_phase(RING_PERIOD_PS);
            end
            START_CROSSING: begin
                stream_armed = stream_armed + 1;
                stream_pause = pause_stream;
                target = ring_last_bytes;
                post_start();
                case (variant % 4)
                    0: delay = $urandom_range(14, 9);
                    1: delay = $urandom_range(24, 15);
                    2: delay = $urandom_range(40, 25);
                    default: delay = $urandom_range(60, 41);
                endcase
                while (ring_last_bytes == target) begin
                    @(posedge clk);
                    waited = waited + 1;
                    if (waited > 2000) abort_run("setup: START packet not sent");
                end
                start_write_cycle = cycle;
                note($sformatf("reset %0d cycles after the START packet's last byte", delay));
                wait_cycles(delay);
                wait_random_phase(clock_period_ps);
            end
            default: begin
                // Hold the last beat, then aim at the completion that follows its release
                stream_armed = stream_armed + 1;
                stream_hold_beat = case_beats - 1;
                stream_hold_cycles = 120;
                send_start();
                while (!(stream_active && stream_beat == stream_hold_at && stream_hold_left < 120)) begin
                    @(posedge clk);
                    waited = waited + 1;
                    if (waited > 20000) abort_run("setup: stream did not reach its last beat");
                end
                stream_hold_beat = -1;
                stream_hold_cycles = 0;
                delay = 10 * variant - 8 + $urandom_range(6, 0);
                expected_completion_cycle = cycle + stream_hold_left + drain_cycles;
                target = expected_completion_cycle + delay;
                note($sformatf("reset %0d cycles from the expected completion, %0d cycles after the last beat", delay, drain_cycles + delay));
                while (cycle < target) @(posedge clk);
                wait_random_phase(clock_period_ps);
            end
        endcase
    endtask

    // Send the first bytes of a read packet and leave it unfinished
    task automatic partial_ring_packet();
        integer length;
        integer k;
        integer waited;
        length = $urandom_range(9, 1);
        ring_push(8'h00);
        for (k = 1; k < length; k++) ring_push((k == 1) ? {5'b0, RESIDUAL} : $urandom_range(255, 0));
        waited = 0;
        while (ring_queue_head != ring_queue_tail) begin
            @(posedge ring_clk);
            waited = waited + 1;
            if (waited > 100) abort_run("partial ring packet not sent");
        end
        note($sformatf("ring reset after %0d bytes of a packet", length));
        wait_random_phase(RING_PERIOD_PS);
    endtask

    // Damping 0 makes every row's rank the teleport term, which the bench computes itself
    task automatic compute_damping_zero(input [31:0] teleport, input integer source_tag);
        integer beat;
        integer slot;
        integer destination;
        reg [63:0] entry;
        reg [63:0] product;
        reg [31:0] contribution;
        reg [63:0] old_word;
        reg [24:0] reciprocal;
        integer k;
        custom_residual = 48'h0;
        for (k = 0; k < case_count; k++) custom_words[k] = case_vertices[k];
        for (beat = 0; beat < case_beats; beat++) begin
            for (slot = 0; slot < 4; slot++) begin
                entry = case_edges[beat][64*slot +: 64];
                if (entry[63:62] == 2'b01) begin
                    destination = entry[11:0];
                    reciprocal = entry[49:25];
                    if (destination >= case_count) abort_run("bench: damping-zero check needs rows of loaded vertices only");
                    product = ({32'h0, teleport} * {39'h0, reciprocal}) >> 24;
                    contribution = (product > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : product[31:0];
                    custom_words[destination] = {teleport, contribution};
                    old_word = tag_word(source_tag, destination);
                    if (teleport > old_word[63:32]) begin
                        custom_residual = custom_residual + (teleport - old_word[63:32]);
                    end else begin
                        custom_residual = custom_residual + (old_word[63:32] - teleport);
                    end
                end
            end
        end
        custom_pending = 1'b1;
    endtask

    // Check CYCLES of a gap-free iteration against the RTL's measured count
    // A lost retire or allocation cycle changes no result, so only the count shows it. Measure the
    // counts again after an intended change of the feeder or gather timing.
    task automatic expect_cycles(input integer expected, input string label);
        if (last_cycles != expected) begin
            fail($sformatf("%s: CYCLES %0d, expected exactly %0d for this gap-free stream", label, last_cycles, expected));
        end else begin
            note($sformatf("%s: CYCLES %0d as expected", label, last_cycles));
        end
    endtask

    // Make sure the current set can take one more checked iteration
    task automatic ensure_iterable(input string label);
        if (!(set_tag[current_set] >= 0 && set_tag[current_set] < case_iterations)) begin
            load_vertices(label);
        end
    endtask

    // ------------------------------------------------------------------
    // workload run

    task automatic test_workload();
        integer first_cycles;
        real first_rate;
        real second_rate;
        watchdog_cycles = 200000;
        load_case("workload");
        configure_case();
        load_vertices("workload");

        // Offer both iterations' streams back to back, so edge_tvalid never drops
        stream_armed = stream_armed + 2;
        send_start();
        finish_iteration("workload iteration 1", 1'b1);
        first_cycles = last_cycles;
        unload_and_check(case_count, "workload unload 1");
        send_start();
        finish_iteration("workload iteration 2", 1'b1);
        unload_and_check(case_count, "workload unload 2");

        first_rate = real'(case_sources) / real'(first_cycles);
        second_rate = real'(case_sources) / real'(last_cycles);
        note($sformatf("edges per cycle: iteration 1 %0.3f, iteration 2 %0.3f (%0d sources); the figure is iteration 2",
                       first_rate, second_rate, case_sources));
        $display("FIGURE edges_per_cycle %0.3f", second_rate);
        $display("FIGURE cycles %0d", last_cycles);
        if (second_rate < 9.0) fail($sformatf("sustained throughput %0.3f edges per cycle, below 9", second_rate));
    endtask

    // ------------------------------------------------------------------
    // hotspot run

    task automatic test_hotspot();
        integer k;
        reg [63:0] conflicts;
        watchdog_cycles = 150000;
        load_case("hotspot");
        configure_case();
        load_vertices("hotspot");
        for (k = 0; k < case_iterations; k++) begin
            run_iteration($sformatf("hotspot iteration %0d", k + 1));
            conflicts = shadow_conflicts;
            if (conflicts == 0) fail("hotspot: CONFLICTS is 0 with every lane waiting at one bank");
            if (last_cycles < case_sources) begin
                fail($sformatf("hotspot: CYCLES %0d below the %0d sources that one bank must serve", last_cycles, case_sources));
            end
            unload_and_check(case_count, $sformatf("hotspot unload %0d", k + 1));
        end
    endtask

    // ------------------------------------------------------------------
    // load_unload run

    task automatic test_load_unload();
        integer waited;
        integer source_tag;
        integer taken_mark;
        integer first_end;
        integer attempt;
        integer gap;
        integer behind;
        integer length;
        integer k;
        bit load_first;
        watchdog_cycles = 100000;
        load_case("small");
        configure_case();
        load_vertices("load");
        unload_and_check(case_count, "unload after load");

        // Hold an unload at the port, then offer a START and a load
        note("unload held by vertex_out_tready, START and load offered meanwhile");
        vout_hold_low = 1'b1;
        send_unload(case_count);
        waited = 0;
        while (vout_valid_ticks == 0 || !unload_in_progress) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > 2000) abort_run("unload did not offer a word");
        end
        stream_armed = stream_armed + 1;
        send_start();
        source_tag = iteration_source_tag;
        taken_mark = load_words_taken;
        prepare_load();
        arm_load(case_count);
        wait_cycles(200);
        if (load_words_taken != taken_mark) fail("load started during the unload");
        if (stream_in_progress) fail("START began during the unload");
        vout_hold_low = 1'b0;
        wait_unload_words(case_count, "held unload");
        check_unload_words(case_count, set_tag[current_set], "held unload");
        waited = 0;
        while (load_finished < load_armed || stream_finished < iteration_stream_target) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > 20000) abort_run("load or iteration after the unload did not finish");
        end
        load_first = load_first_cycle < stream_first_cycle;
        if (load_first_cycle <= unload_last_cycle) fail("load began before the unload ended");
        if (stream_first_cycle <= unload_last_cycle) fail("iteration began before the unload ended");
        if (load_first) note("after the unload the load ran first");
        else note("after the unload the START ran first");
        wait_status(BUSY, 1'b0, 40000, "START after unload");
        if (load_first) begin
            model_load();
            check_report(0, "START after unload and load");
        end else begin
            check_report(source_tag, "START after unload");
            model_load();
        end

        // Offer a load and a second START during an iteration
        note("load and START offered during an iteration");
        load_vertices("load before the iteration");
        stream_armed = stream_armed + 2;
        stream_gap_percent = 60;
        send_start();
        source_tag = iteration_source_tag;
        waited = 0;
        while (!stream_in_progress) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > 5000) abort_run("iteration did not start");
        end
        prepare_load();
        arm_load(case_count);
        send_start();
        if (stream_finished >= iteration_stream_target - 1) fail("bench: START was written after the first stream ended");
        wait_streams(iteration_stream_target - 1, "first of two iterations");
        first_end = stream_last_cycle;
        stream_gap_percent = 0;
        waited = 0;
        while (load_finished < load_armed || stream_finished < iteration_stream_target) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > 40000) abort_run("load or second iteration did not finish");
        end
        load_first = load_first_cycle < stream_first_cycle;
        if (load_first_cycle <= first_end) fail("load began during the iteration");
        if (stream_first_cycle <= first_end) fail("second START began during the first iteration");
        if (load_first) note("after the iteration the load ran first");
        else note("after the iteration the second START ran first");
        wait_status(BUSY, 1'b0, 40000, "second START");
        model_iteration(source_tag);
        if (load_first) begin
            model_load();
            check_report(0, "second START after the load");
        end else begin
            check_report(set_tag[current_set], "second START");
            model_load();
        end

        // Run a clean pass afterwards
        unload_and_check(case_count, "final unload");
        run_iteration("final iteration");
        unload_and_check(case_count, "unload after final iteration");

        // Write an UNLOAD just before a load starts, so that it reaches the
        // core during the load and begins right behind the load's last word.
        // An UNLOAD that waited in the ring node instead needs two ring_clk
        // cycles (about 21 clk cycles) to cross, so a gap under 20 shows that
        // the core held it.
        behind = 0;
        for (attempt = 0; attempt < 3 && behind == 0; attempt++) begin
            unload_behind_load($urandom_range(8, 0), gap);
            if (gap < 0) begin
                note("the UNLOAD ran ahead of the load");
            end else begin
                note($sformatf("the UNLOAD's first word left %0d cycles after the load's last word", gap));
                if (gap < 20) behind = 1;
            end
        end
        if (behind == 0) abort_run("bench: no UNLOAD began right behind a load's last word");

        // End a load once in every bank, and unload two rows after each. The
        // bank units keep matching the last word's bank after a load, so only
        // the load valid keeps that bank from being written again.
        for (length = 1; length <= 16; length++) begin
            for (k = 0; k < length; k++) begin
                load_words[k] = random_64();
                custom_words[k] = load_words[k];
            end
            arm_load(length);
            wait_load($sformatf("load of %0d words", length));
            unload_and_check(32, $sformatf("unload after a load of %0d words", length));
        end
    endtask

    // Post an UNLOAD of 17 words and start a load of 17 fresh words a few
    // cycles after the packet's last byte. The load's last word goes to bank
    // 0, which the unload reads first, and waits 300 cycles at the port. The
    // gap is the cycles from that word to the first unloaded word, or -1 when
    // the unload ran ahead of the load.
    task automatic unload_behind_load(input integer delay, output integer gap);
        integer target;
        integer waited;
        integer k;

        // Take the current set's words, then fresh ones for vertices 0 to 16
        for (k = 0; k < case_count; k++) custom_words[k] = tag_word(set_tag[current_set], k);
        for (k = 0; k < 17; k++) load_words[k] = random_64();

        // Post the UNLOAD without waiting for its response
        if (shadow_vertex_count != 17) ring_write(VERTEX_COUNT, 17);
        unload_received = 0;
        unload_tlast_count = 0;
        unload_open_count = unload_open_count + 1;
        target = ring_last_bytes;
        ring_post(8'h00, {1'b1, 4'b0, CONTROL}, COMMAND_UNLOAD);
        waited = 0;
        while (ring_last_bytes == target) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > 2000) abort_run("UNLOAD packet not sent");
        end

        // Start the load and hold its last word
        wait_cycles(delay);
        load_hold_index = 16;
        arm_load(17);
        waited = 0;
        while (!(load_in_progress && load_index == 16)) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > 4000) abort_run("load did not reach its held last word");
        end
        wait_cycles(300);

        // Release the last word and check the unload against the words it should see
        load_hold_index = -1;
        wait_load("load around the UNLOAD");
        wait_unload_words(17, "UNLOAD around the load");
        if (unload_first_cycle < load_first_cycle) begin
            gap = -1;
            collect_unload(17, "UNLOAD ahead of the load");
            for (k = 0; k < 17; k++) custom_words[k] = load_words[k];
        end else begin
            gap = unload_first_cycle - load_last_cycle;
            for (k = 0; k < 17; k++) custom_words[k] = load_words[k];
            set_tag[current_set] = CUSTOM;
            collect_unload(17, "UNLOAD behind the load");
        end
        set_tag[current_set] = CUSTOM;
        set_tag[1 - current_set] = UNKNOWN;
    endtask

    // ------------------------------------------------------------------
    // reset_core run

    task automatic core_reset_scenario(input integer kind, input integer variant);
        string label;
        reg [63:0] old_residual;
        reg [63:0] old_cycles;
        reg [63:0] old_conflicts;
        bit old_done;
        reg [63:0] status;
        reg [63:0] residual;
        reg [63:0] cycles;
        reg [63:0] conflicts;
        integer ready_after;
        integer vout_after;
        integer writing_set;
        integer source_tag;
        integer start_mark;
        bit reload;
        bit began;
        bit aborted_expected;
        bit done_expected;
        bit completed;
        label = $sformatf("core reset %s", scenario_name(kind, variant));
        note(label);
        old_residual = shadow_residual;
        old_cycles = shadow_cycles;
        old_conflicts = shadow_conflicts;
        old_done = last_status[DONE];
        writing_set = 1 - current_set;
        source_tag = set_tag[current_set];

        scenario_setup(kind, variant, 1'b0, start_mark);
        note($sformatf("%s: rst_n low for %0d ps", label, reset_length_ps));
        core_reset_assert();
        #(reset_length_ps / 1000.0);
        rst_n = 1'b1;
        began = edge_ready_ticks > start_mark;

        // Forget the set that an abandoned iteration was writing
        if (kind == MID_ITERATION || kind == START_CROSSING || kind == COMPLETION_CROSSING) set_tag[writing_set] = UNKNOWN;
        if (kind == MID_LOAD) begin
            set_tag[0] = UNKNOWN;
            set_tag[1] = UNKNOWN;
        end
        reload = !(kind == AFTER_COMPLETION || (kind == MID_UNLOAD && variant == 0));
        if (reload) begin
            prepare_load();
            arm_load(case_count);
        end
        expect_status(64'h0, 64'h1 << BUSY, {label, ": first ring packet after the reset"});
        wait_core_live();
        ready_after = edge_ready_ticks;
        vout_after = vout_valid_ticks;
        if (reload) begin
            wait_load(label);
            model_load();
        end else begin
            wait_cycles(64);
        end
        vout_ready_percent = 100;

        // Check what the ring shows afterwards
        ring_read(STATUS, status);
        ring_read(RESIDUAL, residual);
        ring_read(CYCLES, cycles);
        ring_read(CONFLICTS, conflicts);
        completed = 1'b0;
        case (kind)
            AFTER_COMPLETION: begin aborted_expected = 1'b0; done_expected = old_done; end
            MID_ITERATION: begin aborted_expected = 1'b1; done_expected = 1'b0; end
            MID_LOAD: begin aborted_expected = 1'b0; done_expected = old_done; end
            MID_UNLOAD: begin aborted_expected = 1'b1; done_expected = old_done; end
            START_CROSSING: begin aborted_expected = 1'b1; done_expected = began ? 1'b0 : status[DONE]; end
            default: begin
                completed = status[DONE];
                aborted_expected = !completed;
                done_expected = completed;
                if (completed) note({label, ": the completion was reported before the reset"});
                else note({label, ": the completion was abandoned"});
            end
        endcase
        if (status[BUSY] || status[SET] || status[DROPPED] || status[CORE_RESET]) begin
            fail($sformatf("%s: STATUS %02h, busy, set, dropped and core_reset must be 0", label, status));
        end
        if (status[ABORTED] != aborted_expected) fail($sformatf("%s: STATUS.aborted %b, expected %b", label, status[ABORTED], aborted_expected));
        if (status[DONE] != done_expected) fail($sformatf("%s: STATUS.done %b, expected %b", label, status[DONE], done_expected));
        if (completed) begin
            if (residual !== {16'h0, case_residuals[source_tag]}) begin
                fail($sformatf("%s: STATUS %02h, RESIDUAL %012h, CYCLES %0d, CONFLICTS %0d for a reported completion, expected RESIDUAL %012h",
                               label, status, residual, cycles, conflicts, case_residuals[source_tag]));
            end
            shadow_residual = residual;
            shadow_cycles = cycles;
            shadow_conflicts = conflicts;
        end else begin
            if (residual !== old_residual || cycles !== old_cycles || conflicts !== old_conflicts) begin
                fail($sformatf("%s: RESIDUAL, CYCLES or CONFLICTS changed, a completion was reported for abandoned work", label));
            end
        end
        expect_quiet(ready_after, vout_after, label);
        if (status[ABORTED]) begin
            ring_write(STATUS, 64'h1 << ABORTED);
        end
        if (kind == AFTER_COMPLETION || kind == MID_ITERATION) begin
            expect_register(DAMPING, {48'h0, case_damping}, label);
            expect_register(TELEPORT, {32'h0, case_teleport}, label);
            expect_register(VERTEX_COUNT, case_count, label);
        end

        // Run a fresh iteration, which reads set A
        report_short = 1'b1;
        run_iteration({label, ": iteration afterwards"});
        report_short = 1'b0;
        if (last_status[ABORTED]) fail($sformatf("%s: STATUS.aborted not cleared by writing 1", label));
        unload_and_check(case_count, {label, ": unload afterwards"});
    endtask

    task automatic core_reset_long();
        note("long core reset, STATUS.core_reset read during it");
        wait_random_phase(RING_PERIOD_PS);
        core_reset_assert();
        #50.0;
        expect_status(64'h1 << CORE_RESET, (64'h1 << CORE_RESET) | (64'h1 << BUSY), "during a long core reset");
        wait_random_phase(clock_period_ps);
        rst_n = 1'b1;
        wait_core_live();
        wait_cycles(80);
        expect_status(64'h0, (64'h1 << CORE_RESET) | (64'h1 << BUSY) | (64'h1 << SET), "after a long core reset");
    endtask

    task automatic test_reset_core();
        integer k;
        integer kind;
        integer variant;
        watchdog_cycles = 200000;
        load_case("small");
        configure_case();
        load_vertices("reset_core");
        run_iteration("first iteration");
        unload_and_check(case_count, "first unload");

        for (k = 0; k < 10; k++) begin
            if (k == 0) begin kind = AFTER_COMPLETION; variant = 0; end
            else if (k < 3) begin kind = MID_ITERATION; variant = k - 1; end
            else if (k < 4) begin kind = MID_LOAD; variant = 0; end
            else if (k < 5) begin kind = MID_UNLOAD; variant = 0; end
            else if (k < 7) begin kind = START_CROSSING; variant = 2 * (k - 5); end
            else begin kind = COMPLETION_CROSSING; variant = k - 6; end
            core_reset_scenario(kind, variant);
        end
        core_reset_long();
        note($sformatf("%0d core resets", core_resets));
    endtask

    // ------------------------------------------------------------------
    // reset_ring run

    task automatic ring_reset_scenario(input integer kind, input integer variant);
        string label;
        reg [63:0] status;
        reg [63:0] residual;
        reg [63:0] cycles;
        integer start_mark;
        integer ready_at_end;
        integer ready_after;
        integer vout_after;
        integer source_tag;
        bit began;
        bit completed_iteration;
        label = $sformatf("ring reset %s", scenario_name(kind, variant));
        note(label);
        ensure_iterable(label);
        source_tag = set_tag[current_set];
        completed_iteration = 1'b0;

        scenario_setup(kind, variant, kind == MID_ITERATION || kind == START_CROSSING, start_mark);
        if (variant == 1) partial_ring_packet();
        ring_garbage = 1'b1;
        ring_reset_assert();
        #(reset_length_ps / 1000.0);
        ring_rst_n = 1'b1;
        ring_rise_cycle = cycle;
        expect_register(DAMPING, 64'h0, {label, ": first ring packet after the reset"});
        ring_garbage = 1'b0;
        ready_at_end = edge_ready_ticks;

        case (kind)
            MID_ITERATION: begin
                expect_reset_registers(1'b0, 1'b1, 1'b0, label);
                stream_pause = 1'b0;
                finish_iteration({label, ": iteration finishing after the reset"}, 1'b0);
                completed_iteration = 1'b1;
            end
            START_CROSSING: begin
                began = ready_at_end > start_mark;
                if (began) note({label, ": the START had begun"});
                else note({label, ": the START was discarded"});
                expect_reset_registers(!began, 1'b1, began, label);
                if (edge_ready_ticks > start_mark && !began) fail($sformatf("%s: START began after the ring reset discarded it", label));
                if (began) begin
                    stream_pause = 1'b0;
                    finish_iteration({label, ": iteration finishing after the reset"}, 1'b0);
                    completed_iteration = 1'b1;
                end else begin
                    stream_abort = 1'b1;
                    stream_pause = 1'b0;
                    edge_open_count = 0;
                    ready_after = edge_ready_ticks;
                    vout_after = vout_valid_ticks;
                    wait_cycles(400);
                    expect_quiet(ready_after, vout_after, label);
                    expect_status(64'h0, 64'h3F, label);
                end
            end
            AFTER_COMPLETION: begin
                ready_after = edge_ready_ticks;
                vout_after = vout_valid_ticks;
                expect_reset_registers(1'b1, 1'b1, 1'b0, label);
                wait_cycles(1000);
                expect_quiet(ready_after, vout_after, label);
                expect_status(64'h0, 64'h3F, {label, ": later"});
            end
            default: begin
                wait_cycles(300);
                ring_read(STATUS, status);
                ring_read(RESIDUAL, residual);
                ring_read(CYCLES, cycles);
                model_iteration(source_tag);
                completed_iteration = 1'b1;
                note($sformatf("%s: ring_rst_n rose at cycle %0d, the ring reset ended at cycle %0d, completion expected at cycle %0d",
                               label, ring_rise_cycle, ring_end_cycle, expected_completion_cycle));
                if (status[DONE]) begin
                    note($sformatf("%s: completion reported after the reset", label));
                    if (expected_completion_cycle < ring_rise_cycle - 10) begin
                        fail($sformatf("%s: completion expected at cycle %0d, while ring_rst_n was low, was reported", label, expected_completion_cycle));
                    end
                    if (residual !== {16'h0, case_residuals[source_tag]}) fail($sformatf("%s: RESIDUAL %012h, expected %012h", label, residual, case_residuals[source_tag]));
                    if (status[SET] !== current_set[0] || status[BUSY]) fail($sformatf("%s: STATUS %02h after the completion", label, status));
                    if (cycles == 0) fail($sformatf("%s: CYCLES 0 in a reported completion", label));
                end else begin
                    note($sformatf("%s: completion fell before the reset ended and is not reported", label));
                    if (expected_completion_cycle > ring_end_cycle + 10) begin
                        fail($sformatf("%s: completion expected at cycle %0d, after the ring reset ended at cycle %0d, was not reported",
                                       label, expected_completion_cycle, ring_end_cycle));
                    end
                    if (residual !== 64'h0 || cycles !== 64'h0 || (status & 64'h2F) != 64'h0) begin
                        fail($sformatf("%s: STATUS %02h, RESIDUAL %0h, CYCLES %0d after an unreported completion", label, status, residual, cycles));
                    end
                end
                ready_after = edge_ready_ticks;
                vout_after = vout_valid_ticks;
                wait_cycles(200);
                expect_quiet(ready_after, vout_after, label);
            end
        endcase

        // Configure again, since the ring registers are back at reset values
        configure_case();
        if (completed_iteration) unload_and_check(case_count, {label, ": unload"});
        ensure_iterable(label);
        report_short = 1'b1;
        run_iteration({label, ": next iteration"});
        report_short = 1'b0;
        unload_and_check(case_count, {label, ": unload after next iteration"});
    endtask

    task automatic test_reset_ring();
        integer k;
        integer kind;
        integer variant;
        watchdog_cycles = 200000;
        load_case("small");
        configure_case();
        load_vertices("reset_ring");
        run_iteration("first iteration");
        unload_and_check(case_count, "first unload");

        // Place the completion crossings so that the ring reset ends before, around and after the completion
        for (k = 0; k < 6; k++) begin
            if (k == 0) begin kind = MID_ITERATION; variant = 1; end
            else if (k == 1) begin kind = AFTER_COMPLETION; variant = 0; end
            else if (k < 4) begin kind = START_CROSSING; variant = 2 * (k - 2); end
            else if (k == 4) begin kind = COMPLETION_CROSSING; variant = -7; end
            else begin kind = COMPLETION_CROSSING; variant = 1; end
            ring_reset_scenario(kind, variant);
        end
        note($sformatf("%0d ring resets", ring_resets));
    endtask

    // ------------------------------------------------------------------
    // reset_both run

    task automatic both_reset_scenario(input integer kind, input integer variant);
        string label;
        integer start_mark;
        integer ready_after;
        integer vout_after;
        label = $sformatf("both resets %s", scenario_name(kind, variant));
        note(label);
        scenario_setup(kind, variant, 1'b0, start_mark);
        if (variant == 1) partial_ring_packet();
        ring_garbage = 1'b1;
        core_reset_assert();
        ring_reset_assert();
        #(reset_length_ps / 1000.0);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        set_tag[0] = UNKNOWN;
        set_tag[1] = UNKNOWN;
        prepare_load();
        arm_load(case_count);
        expect_register(DAMPING, 64'h0, {label, ": first ring packet after the reset"});
        ring_garbage = 1'b0;
        wait_core_live();
        ready_after = edge_ready_ticks;
        vout_after = vout_valid_ticks;
        wait_load(label);
        model_load();
        vout_ready_percent = 100;
        expect_reset_registers(1'b1, 1'b0, variant != 0, label);
        wait_cycles(200);
        expect_quiet(ready_after, vout_after, label);
        expect_status(64'h0, 64'h2F, {label, ": later"});
        ring_write(STATUS, 64'h1 << ABORTED);

        configure_case();
        report_short = 1'b1;
        run_iteration({label, ": iteration afterwards"});
        report_short = 1'b0;
        unload_and_check(case_count, {label, ": unload afterwards"});
    endtask

    task automatic test_reset_both();
        integer k;
        integer kind;
        integer variant;
        watchdog_cycles = 200000;
        load_case("small");
        configure_case();
        load_vertices("reset_both");
        run_iteration("first iteration");
        unload_and_check(case_count, "first unload");

        for (k = 0; k < 6; k++) begin
            case (k)
                0: begin kind = AFTER_COMPLETION; variant = 0; end
                1: begin kind = MID_ITERATION; variant = 1; end
                2: begin kind = MID_LOAD; variant = 0; end
                3: begin kind = MID_UNLOAD; variant = 1; end
                4: begin kind = START_CROSSING; variant = $urandom_range(3, 0); end
                default: begin kind = COMPLETION_CROSSING; variant = $urandom_range(4, 1); end
            endcase
            both_reset_scenario(kind, variant);
        end
        note($sformatf("%0d core and %0d ring resets", core_resets, ring_resets));
    endtask

    // ------------------------------------------------------------------
    // passthrough run

    task automatic test_passthrough();
        integer checked_mark;
        integer ticks_before;
        integer waited;
        watchdog_cycles = 60000;
        checked_mark = pass_checked;
        ticks_before = pass_ticks;
        load_case("small");
        configure_case();

        note("core reset in mid-load");
        prepare_load();
        arm_load(case_count);
        waited = 0;
        while (!(load_in_progress && load_index >= 100)) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > 5000) abort_run("load did not start");
        end
        wait_random_phase(clock_period_ps);
        core_reset_assert();
        #(reset_length_ps / 1000.0);
        rst_n = 1'b1;
        wait_core_live();

        note("long core reset");
        wait_cycles(20);
        wait_random_phase(RING_PERIOD_PS);
        core_reset_assert();
        wait_cycles(200);
        wait_random_phase(clock_period_ps);
        rst_n = 1'b1;
        wait_core_live();

        note("core reset in mid-iteration");
        load_vertices("passthrough");
        stream_armed = stream_armed + 1;
        send_start();
        while (!(stream_in_progress && stream_beat >= case_beats / 2)) @(posedge clk);
        wait_random_phase(clock_period_ps);
        core_reset_assert();
        #(reset_length_ps / 1000.0);
        rst_n = 1'b1;
        wait_core_live();
        ring_write(STATUS, 64'h1 << ABORTED);

        note("ring reset and both resets");
        wait_random_phase(RING_PERIOD_PS);
        ring_reset_assert();
        #(reset_length_ps / 1000.0);
        ring_rst_n = 1'b1;
        wait_ring_live();
        wait_cycles(30);
        wait_random_phase(RING_PERIOD_PS);
        core_reset_assert();
        ring_reset_assert();
        #(reset_length_ps / 1000.0);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        wait_core_live();
        wait_ring_live();

        note("iteration with the pass-through streaming");
        configure_case();
        load_vertices("passthrough");
        run_iteration("passthrough iteration");
        unload_and_check(case_count, "passthrough unload");

        if (pass_checked - checked_mark != pass_ticks - ticks_before) fail("some pass-through beats went unchecked");
        note($sformatf("%0d pass-through beats and credits checked through %0d core resets", pass_checked, core_resets));
    endtask

    // ------------------------------------------------------------------
    // backpressure run

    task automatic test_backpressure();
        integer k;
        watchdog_cycles = 120000;
        load_case("small");
        configure_case();
        load_gap_percent = 40;
        load_vertices("backpressure load");
        load_gap_percent = 0;
        for (k = 0; k < case_iterations; k++) begin
            stream_gap_percent = (k == 0) ? 50 : 80;
            run_iteration($sformatf("backpressure iteration %0d", k + 1));
            stream_gap_percent = 0;
            vout_ready_percent = (k == 0) ? 30 : 60;
            vout_hold_low = 1'b1;
            fork
                begin
                    wait_cycles(400);
                    vout_hold_low = 1'b0;
                end
            join_none
            unload_and_check(case_count, $sformatf("backpressure unload %0d", k + 1));
            vout_ready_percent = 100;
        end

        // Starve tile 3 of credits with long rows, so that the other tiles' entries pass its beats in the feeder
        load_case("starved");
        configure_case();
        load_vertices("starved load");
        for (k = 0; k < case_iterations; k++) begin
            stream_gap_percent = (k == 0) ? 0 : 30;
            run_iteration($sformatf("starved iteration %0d", k + 1));
            if (k == 0) expect_cycles(1108, "starved iteration 1");
            stream_gap_percent = 0;
            unload_and_check(case_count, $sformatf("starved unload %0d", k + 1));
        end
    endtask

    // ------------------------------------------------------------------
    // extremes run

    task automatic test_extremes();
        reg [63:0] wrapped [0:2];
        reg [63:0] residual;
        integer vout_before;
        integer k;
        watchdog_cycles = 200000;
        load_case("extremes");
        configure_case();

        // Load 4,099 words, which wraps and rewrites vertices 0 to 2
        if (case_count == 4096) begin
            note("load of 4,099 words");
            prepare_load();
            for (k = 0; k < 3; k++) begin
                wrapped[k] = random_64();
                load_words[4096 + k] = wrapped[k];
            end
            arm_load(4099);
            wait_load("wrapping load");
            for (k = 0; k < 4096; k++) custom_words[k] = case_vertices[k];
            for (k = 0; k < 3; k++) custom_words[k] = wrapped[k];
            set_tag[0] = CUSTOM;
            set_tag[1] = CUSTOM;
            unload_and_check(1000, "unload of 1,000 words after the wrapping load");

            // Restore vertices 0 to 2 with a load of three words
            arm_load(3);
            wait_load("three-word load");
            model_load();
            ring_write(VERTEX_COUNT, case_count);
        end else begin
            load_vertices("extremes");
        end

        for (k = 0; k < case_iterations; k++) begin
            run_iteration($sformatf("extremes iteration %0d", k + 1));
            unload_and_check(case_count, $sformatf("extremes unload %0d", k + 1));
        end

        // Unload no words, which sends nothing and completes
        vout_before = vout_valid_ticks;
        send_unload(0);
        wait_status(BUSY, 1'b0, 4000, "unload of no words");
        wait_cycles(50);
        if (vout_valid_ticks != vout_before) fail("unload of no words sent a word");
        if (last_status[SET] !== current_set[0]) fail("unload of no words changed STATUS.set");

        // Unload with VERTEX_COUNT above 4,096, which sends 4,096 words
        unload_and_check(8191, "unload with VERTEX_COUNT 8191");
        expect_register(RESIDUAL, shadow_residual, "after the unloads");
        expect_register(CYCLES, shadow_cycles, "after the unloads");
        expect_register(CONFLICTS, shadow_conflicts, "after the unloads");

        // Sweep the damping product across the rank's saturation
        load_case("products");
        configure_case();
        load_vertices("products");
        run_iteration("products iteration");
        unload_and_check(case_count, "products unload");
    endtask

    // ------------------------------------------------------------------
    // malformed run

    task automatic test_malformed();
        integer k;
        watchdog_cycles = 100000;
        load_case("malformed");
        configure_case();
        load_vertices("malformed");
        for (k = 0; k < case_iterations; k++) begin
            run_iteration($sformatf("malformed iteration %0d", k + 1));
            unload_and_check(case_count, $sformatf("malformed unload %0d", k + 1));
        end
    endtask

    // ------------------------------------------------------------------
    // end_marker run

    task automatic test_end_marker();
        integer waited;
        watchdog_cycles = 60000;
        load_case("tiny");
        configure_case();
        load_vertices("tiny");

        // Write UNLOAD right behind the START
        stream_armed = stream_armed + 1;
        send_start();
        send_unload(case_count);
        finish_iteration("tiny iteration 1", 1'b1);
        expect_cycles(42, "tiny iteration 1");
        collect_unload(case_count, "tiny unload 1");
        if (unload_first_cycle <= stream_last_cycle) fail("unload began before the iteration's stream ended");

        // Hold the last beat back until the earlier rows have drained
        note("last beat held back for 600 cycles");
        stream_hold_beat = case_beats - 1;
        stream_hold_cycles = 600;
        stream_armed = stream_armed + 1;
        send_start();
        send_unload(case_count);
        waited = 0;
        while (!(stream_active && stream_beat == stream_hold_beat && stream_hold_left < 300)) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > 5000) abort_run("stream did not reach its last beat");
        end
        expect_status(64'h1 << BUSY, (64'h1 << BUSY) | (64'h1 << DONE), "while the last beat is held");
        wait_cycles(100);
        expect_status(64'h1 << BUSY, (64'h1 << BUSY) | (64'h1 << DONE), "while the last beat is still held");
        if (unload_received != 0) fail("unload began while the last beat was held");
        finish_iteration("tiny iteration 2", 1'b1);
        collect_unload(case_count, "tiny unload 2");
        if (unload_first_cycle <= stream_last_cycle) fail("unload began before the held last beat was taken");
        if (last_cycles < 600) fail($sformatf("CYCLES %0d does not cover the 600-cycle hold", last_cycles));
        stream_hold_beat = -1;
        stream_hold_cycles = 0;
    endtask

    // ------------------------------------------------------------------
    // ring run

    task automatic ring_other_packets(input integer count, input bit burst);
        integer k;
        integer packets_mark;
        integer waited;
        reg [7:0] byte0;
        reg [63:0] ignored;
        packets_mark = ring_packets_out;
        for (k = 0; k < count; k++) begin
            if ($urandom_range(3, 0) == 0) begin
                byte0 = {1'b1, 7'($urandom_range(127, 0))};
            end else begin
                byte0 = {1'b0, 7'($urandom_range(127, 1))};
            end
            if (burst) begin
                ring_push(byte0);
                ring_push($urandom_range(255, 0));
                repeat (8) ring_push($urandom_range(255, 0));
            end else begin
                ring_packet(byte0, $urandom_range(255, 0), random_64(), ignored);
            end
        end
        waited = 0;
        while (ring_packets_out < packets_mark + count) begin
            @(posedge ring_clk);
            waited = waited + 1;
            if (waited > 20 * count + 100) abort_run("packets for other blocks did not come back");
        end
    endtask

    task automatic test_ring();
        reg [63:0] value;
        reg [63:0] ignored;
        reg [63:0] written [0:7];
        reg [2:0] index;
        reg [31:0] teleport;
        integer ready_before;
        integer vout_before;
        integer waited;
        integer k;
        watchdog_cycles = 150000;
        ring_gap_percent = 30;
        expect_reset_registers(1'b1, 1'b1, 1'b0, "after power-up");

        // Write and read the read-write registers, also with index bits 6:3 set
        note("read-write registers");
        for (k = 2; k <= 4; k++) begin
            index = k;
            ring_write(index, 64'hFFFF_FFFF_FFFF_FFFF);
            expect_register(index, register_mask(index), "all ones");
            ring_write(index, 64'h0);
            expect_register(index, 64'h0, "all zeros");
            value = random_64();
            ring_packet(8'h00, {1'b1, 4'($urandom_range(15, 1)), index}, value, ignored);
            written[k] = value & register_mask(index);
            ring_packet(8'h00, {1'b0, 4'($urandom_range(15, 1)), index}, random_64(), value);
            if (value !== written[k]) fail($sformatf("%s read %0h through an index with bits 6:3 set, expected %0h", register_name(index), value, written[k]));
            if (index == VERTEX_COUNT) shadow_vertex_count = written[k];
        end

        // Write the read-only registers and bits
        note("read-only registers and bits");
        for (k = 5; k <= 7; k++) begin
            index = k;
            ring_write(index, random_64());
            expect_register(index, 64'h0, "written while read-only");
        end
        ring_write(STATUS, 64'hFFFF_FFFF_FFFF_FFFF);
        expect_status(64'h0, 64'h3F, "STATUS written with ones");
        ready_before = edge_ready_ticks;
        vout_before = vout_valid_ticks;
        ring_write(CONTROL, 64'h0);
        ring_write(CONTROL, 64'h3);
        ring_write(CONTROL, 64'hFFFF_FFFF_FFFF_FFFC);
        wait_cycles(200);
        expect_quiet(ready_before, vout_before, "CONTROL codes 00 and 11");
        expect_status(64'h0, 64'h3F, "CONTROL codes 00 and 11");
        expect_register(CONTROL, 64'h0, "CONTROL read");

        // Send packets for other blocks
        note("packets for other hop counts and served packets");
        ring_other_packets(8, 1'b0);
        ring_gap_percent = 0;
        ring_other_packets(8, 1'b1);
        ring_gap_percent = 30;
        for (k = 2; k <= 4; k++) begin
            index = k;
            expect_register(index, written[k], "after packets for other blocks");
        end
        expect_quiet(ready_before, vout_before, "packets for other blocks");
        expect_status(64'h0, 64'h3F, "packets for other blocks");

        // Write UNLOAD then START back to back
        note("UNLOAD and START written back to back");
        load_case("small");
        configure_case();
        load_vertices("ring");
        stream_armed = stream_armed + 1;
        send_unload(case_count);
        send_start();
        wait_unload_words(case_count, "UNLOAD before START");
        check_unload_words(case_count, set_tag[current_set], "UNLOAD before START");
        finish_iteration("START after UNLOAD", 1'b1);
        if (stream_first_cycle <= unload_last_cycle) fail("START ran before the UNLOAD written ahead of it had finished");
        if (last_status[DROPPED]) fail("STATUS.dropped set by a command written while another was in flight");
        unload_and_check(case_count, "unload after START");

        // Write DAMPING and TELEPORT during an iteration
        note("DAMPING and TELEPORT written during an iteration");
        stream_armed = stream_armed + 1;
        stream_gap_percent = 85;
        send_start();
        waited = 0;
        while (!stream_in_progress) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > 5000) abort_run("iteration did not start");
        end
        expect_status(64'h1 << BUSY, (64'h1 << BUSY) | (64'h1 << DONE), "during an iteration");
        // Use the complement of the case's teleport, so that every tile sees each teleport bit both set and clear
        teleport = ~case_teleport;
        ring_write(DAMPING, 64'h0);
        ring_write(TELEPORT, {32'h0, teleport});
        if (stream_finished >= iteration_stream_target) fail("bench: configuration written after the stream ended");
        stream_gap_percent = 0;
        finish_iteration("iteration with configuration written during it", 1'b1);
        unload_and_check(case_count, "unload after that iteration");

        // Check that the next START takes them
        note($sformatf("iteration with DAMPING 0 and TELEPORT %08h", teleport));
        compute_damping_zero(teleport, set_tag[current_set]);
        run_iteration("iteration with DAMPING 0");
        unload_and_check(case_count, "unload after DAMPING 0");

        // Write a command while another is pending
        note("START written while an UNLOAD is pending");
        configure_case();
        load_vertices("ring");
        stream_armed = stream_armed + 1;
        stream_gap_percent = 85;
        send_start();
        waited = 0;
        while (!stream_in_progress) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > 5000) abort_run("iteration did not start");
        end
        send_unload(case_count);
        ring_write(CONTROL, COMMAND_START);
        expect_status((64'h1 << BUSY) | (64'h1 << DROPPED), (64'h1 << BUSY) | (64'h1 << DROPPED), "START written behind a pending UNLOAD");
        if (stream_finished >= iteration_stream_target) fail("bench: commands written after the stream ended");
        stream_gap_percent = 0;
        finish_iteration("iteration ahead of a pending UNLOAD", 1'b1);
        wait_unload_words(case_count, "pending UNLOAD");
        check_unload_words(case_count, set_tag[current_set], "pending UNLOAD");
        if (unload_first_cycle <= stream_last_cycle) fail("pending UNLOAD ran during the iteration");
        ready_before = edge_ready_ticks;
        vout_before = vout_valid_ticks;
        wait_cycles(400);
        expect_quiet(ready_before, vout_before, "after the dropped START");
        expect_status((64'h1 << DROPPED) | (64'h1 << DONE), 64'h3F & ~(64'h1 << SET), "after the dropped START");
        ring_write(STATUS, 64'h0);
        expect_status(64'h1 << DROPPED, 64'h1 << DROPPED, "dropped after writing 0");
        ring_write(STATUS, 64'h1 << DROPPED);
        expect_status(64'h0, 64'h1 << DROPPED, "dropped after writing 1");
        expect_register(RESIDUAL, shadow_residual, "after the unload");
    endtask
