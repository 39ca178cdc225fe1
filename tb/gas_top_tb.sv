// Canvasback-GAS top-level testbench

`timescale 1ns/1ps

module gas_top_tb;

    localparam integer MAX_BEATS = 32768;
    localparam integer MAX_WORDS = 8192;
    localparam integer MAX_ITERATIONS = 4;
    localparam longint RING_PERIOD_PS = 10000;
    localparam longint RING_FIRST_EDGE_PS = 6337;
    localparam integer POLL_INTERVAL = 150;

    // ring registers
    localparam [2:0] CONTROL = 3'd0;
    localparam [2:0] STATUS = 3'd1;
    localparam [2:0] DAMPING = 3'd2;
    localparam [2:0] TELEPORT = 3'd3;
    localparam [2:0] VERTEX_COUNT = 3'd4;
    localparam [2:0] RESIDUAL = 3'd5;
    localparam [2:0] CONFLICTS = 3'd6;
    localparam [2:0] CYCLES = 3'd7;

    localparam [63:0] COMMAND_START = 64'd1;
    localparam [63:0] COMMAND_UNLOAD = 64'd2;

    // STATUS bits
    localparam integer BUSY = 0;
    localparam integer DONE = 1;
    localparam integer SET = 2;
    localparam integer DROPPED = 3;
    localparam integer ABORTED = 4;
    localparam integer CORE_RESET = 5;

    // bank set contents
    localparam integer UNKNOWN = -1;
    localparam integer CUSTOM = 99;

    // reset scenarios
    localparam integer AFTER_COMPLETION = 0;
    localparam integer MID_ITERATION = 1;
    localparam integer MID_LOAD = 2;
    localparam integer MID_UNLOAD = 3;
    localparam integer START_CROSSING = 4;
    localparam integer COMPLETION_CROSSING = 5;

    // ports
    reg clk;
    reg rst_n;
    reg ring_clk;
    reg ring_rst_n;
    reg [255:0] edge_tdata;
    reg edge_tvalid;
    wire edge_tready;
    reg edge_tlast;
    reg [63:0] vertex_in_tdata;
    reg vertex_in_tvalid;
    wire vertex_in_tready;
    reg vertex_in_tlast;
    wire [63:0] vertex_out_tdata;
    wire vertex_out_tvalid;
    reg vertex_out_tready;
    wire vertex_out_tlast;
    reg [271:0] forward_in;
    wire [271:0] forward_out;
    reg [3:0] credit_in;
    wire [3:0] credit_out;
    reg [7:0] ring_in_data;
    reg ring_in_valid;
    wire [7:0] ring_out_data;
    wire ring_out_valid;
    reg scan_en;
    reg [7:0] scan_in;
    wire [7:0] scan_out;

    gas_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .edge_tdata(edge_tdata),
        .edge_tvalid(edge_tvalid),
        .edge_tready(edge_tready),
        .edge_tlast(edge_tlast),
        .vertex_in_tdata(vertex_in_tdata),
        .vertex_in_tvalid(vertex_in_tvalid),
        .vertex_in_tready(vertex_in_tready),
        .vertex_in_tlast(vertex_in_tlast),
        .vertex_out_tdata(vertex_out_tdata),
        .vertex_out_tvalid(vertex_out_tvalid),
        .vertex_out_tready(vertex_out_tready),
        .vertex_out_tlast(vertex_out_tlast),
        .forward_in(forward_in),
        .forward_out(forward_out),
        .credit_in(credit_in),
        .credit_out(credit_out),
        .ring_in_data(ring_in_data),
        .ring_in_valid(ring_in_valid),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // run state
    string test_name;
    string case_root;
    integer errors;
    integer cycle;
    integer watchdog_cycles;
    integer selected_test;

    // clock timing
    real clock_period_ns;
    longint clock_period_ps;
    longint clock_low_ps;
    longint reset_length_ps;
    real tick_delay_ns;

    // case files
    string case_name;
    reg [31:0] case_params [0:5];
    reg [15:0] case_damping;
    reg [31:0] case_teleport;
    integer case_count;
    integer case_iterations;
    integer case_beats;
    integer case_sources;
    reg [63:0] case_vertices [0:4095];
    reg [256:0] case_edges [0:MAX_BEATS-1];
    reg [63:0] case_expected [0:MAX_ITERATIONS*4096-1];
    reg [47:0] case_residuals [0:MAX_ITERATIONS-1];

    // bank sets, as far as the bench knows them
    integer current_set;
    integer set_tag [0:1];
    reg [63:0] custom_words [0:4095];
    reg [47:0] custom_residual;

    // ring registers as last read or written
    reg [63:0] shadow_residual;
    reg [63:0] shadow_conflicts;
    reg [63:0] shadow_cycles;
    reg [63:0] shadow_vertex_count;
    reg [63:0] last_status;
    integer last_cycles;
    integer start_write_cycle;
    integer idle_seen_cycle;
    integer iteration_source_tag;
    integer iteration_stream_target;
    bit custom_pending;
    bit report_short;
    integer drain_cycles;

    // core reset tracking
    bit rst_at_edge;
    integer core_low_edges;
    integer core_high_edges;
    bit core_window;
    bit core_live;
    integer core_resets;

    // edge stream driver
    integer stream_armed;
    integer stream_started;
    integer stream_finished;
    integer stream_beat;
    bit stream_active;
    bit stream_in_progress;
    bit stream_abort;
    bit stream_pause;
    integer stream_gap_percent;
    integer stream_hold_beat;
    integer stream_hold_cycles;
    integer stream_hold_left;
    integer stream_hold_at;
    integer stream_first_cycle;
    integer stream_last_cycle;
    integer edge_open_count;
    integer edge_ready_ticks;
    integer edge_ready_first_cycle;
    bit edge_ready_first_pending;
    bit edge_valid_seen;
    bit edge_ready_seen;

    // vertex load driver
    reg [63:0] load_words [0:MAX_WORDS-1];
    integer load_length;
    integer load_armed;
    integer load_started;
    integer load_finished;
    integer load_index;
    bit load_active;
    bit load_in_progress;
    bit load_abort;
    integer load_gap_percent;
    integer load_hold_index;
    integer load_first_cycle;
    integer load_last_cycle;
    integer load_words_taken;
    bit vin_valid_seen;
    bit vin_ready_seen;

    // vertex unload receiver
    reg [63:0] unload_words [0:MAX_WORDS-1];
    bit unload_lasts [0:MAX_WORDS-1];
    integer unload_received;
    integer unload_tlast_count;
    integer unload_first_cycle;
    integer unload_last_cycle;
    integer unload_open_count;
    bit unload_in_progress;
    integer vout_ready_percent;
    bit vout_hold_low;
    integer vout_valid_ticks;
    bit vout_valid_seen;
    bit vout_ready_seen;
    reg [63:0] vout_data_seen;
    bit vout_last_seen;

    // pass-through history
    reg [271:0] forward_history [0:2];
    reg [3:0] credit_history [0:2];
    integer pass_ticks;
    integer pass_checked;

    // ring reset tracking
    bit ring_rst_at_edge;
    integer ring_low_edges;
    integer ring_high_edges;
    bit ring_window;
    bit ring_uncertain;
    integer ring_resets;
    integer ring_rise_cycle;
    integer ring_end_cycle;
    integer expected_completion_cycle;

    // ring driver and monitor
    reg [7:0] ring_queue [0:255];
    integer ring_queue_head;
    integer ring_queue_tail;
    integer ring_gap_percent;
    bit ring_garbage;
    integer ring_garbage_bytes;
    integer ring_position;
    bit ring_target;
    bit ring_target_write;
    bit ring_expect_check;
    bit ring_expect_valid;
    reg [7:0] ring_expect_data;
    bit ring_expect_capture;
    integer ring_expect_index;
    bit ring_expect_end;
    reg [63:0] ring_read_data;
    reg [7:0] ring_request_byte0;
    reg [7:0] ring_request_byte1;
    reg [63:0] ring_request_data;
    reg [63:0] ring_response;
    integer ring_requests;
    integer ring_responses;

    // checking operations, run by one process
    integer operation_code;
    integer operation_first;
    integer operation_second;
    integer operation_third;
    string operation_label;
    integer operation_requests;
    integer operation_responses;
    integer ring_packets_out;
    integer ring_last_bytes;
    integer ring_bytes_checked;

    // ------------------------------------------------------------------
    // reporting

    task automatic note(input string message);
        $display("[%0.3f ns] [cycle %0d] %s", $realtime, cycle, message);
    endtask

    task automatic fail(input string message);
        errors = errors + 1;
        $display("BENCH FAIL [%0.3f ns] [cycle %0d] %s", $realtime, cycle, message);
        $error("%s", message);
    endtask

    task automatic abort_run(input string message);
        fail(message);
        $display("BENCH FAIL (%0d errors, run stopped)", errors);
        $finish;
    endtask

    task automatic finish_run();
        if (errors == 0) begin
            note($sformatf("%s finished: %0d pass-through beats, %0d ring bytes checked, %0d ring bytes sent during ring resets",
                           test_name, pass_checked, ring_bytes_checked, ring_garbage_bytes));
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    endtask

    function automatic [255:0] random_256();
        return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    endfunction

    function automatic [63:0] random_64();
        return {$urandom, $urandom};
    endfunction

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    // ------------------------------------------------------------------
    // clocks

    function automatic void read_clock_period();
        if (!$value$plusargs("period_ns=%f", clock_period_ns)) begin
            clock_period_ns = 0.941;
        end
        clock_period_ps = longint'(clock_period_ns * 1000.0);
        clock_low_ps = clock_period_ps - clock_period_ps / 2;
        tick_delay_ns = (clock_period_ps / 4) / 1000.0;
        reset_length_ps = 32 * clock_period_ps;
        if (reset_length_ps < 3 * RING_PERIOD_PS) begin
            reset_length_ps = 3 * RING_PERIOD_PS;
        end
    endfunction

    initial begin
        read_clock_period();
        clk = 1'b0;
        forever begin
            #(clock_low_ps / 1000.0);
            clk = 1'b1;
            #((clock_period_ps - clock_low_ps) / 1000.0);
            clk = 1'b0;
        end
    end

    // Start the ring clock 1.337 ns late so that its edges drift across the core clock
    initial begin
        ring_clk = 1'b0;
        #1.337;
        forever begin
            #5.0;
            ring_clk = 1'b1;
            #5.0;
            ring_clk = 1'b0;
        end
    end

    // Check that a moment is clear of every clock edge and bench tick
    function automatic bit clear_moment(input longint moment_ps);
        longint clock_phase;
        longint ring_phase;
        longint clock_tick;
        clock_tick = clock_period_ps / 4;
        clock_phase = (moment_ps - clock_low_ps) % clock_period_ps;
        ring_phase = (moment_ps - RING_FIRST_EDGE_PS) % RING_PERIOD_PS;
        if (clock_phase < 0) clock_phase = clock_phase + clock_period_ps;
        if (ring_phase < 0) ring_phase = ring_phase + RING_PERIOD_PS;
        return clock_phase > 8 && clock_phase < clock_period_ps - 8
               && (clock_phase < clock_tick - 8 || clock_phase > clock_tick + 8)
               && ring_phase > 8 && ring_phase < RING_PERIOD_PS - 8
               && (ring_phase < 2492 || ring_phase > 2508);
    endfunction

    // Wait a random time up to span_ps, at a moment from which a minimum reset also ends clear of the clocks
    task automatic wait_random_phase(input longint span_ps);
        longint delay_ps;
        integer attempt;
        delay_ps = (span_ps > 1) ? longint'($urandom_range(32'(span_ps - 1), 1)) : 1;
        for (attempt = 0; attempt < 200; attempt++) begin
            if (clear_moment(now_ps() + delay_ps) && clear_moment(now_ps() + delay_ps + reset_length_ps)) break;
            delay_ps = delay_ps + 7;
        end
        #(delay_ps / 1000.0);
    endtask

    task automatic wait_cycles(input integer count);
        repeat (count) @(posedge clk);
    endtask

    // ------------------------------------------------------------------
    // core clock side, one tick a quarter period after each rising edge

    initial begin
        #0.001;
        forever begin
            @(posedge clk);
            rst_at_edge = rst_n;
            #(tick_delay_ns);
            core_tick();
        end
    end

    task core_tick();
        bit drive;
        bit ready;
        bit checked;
        cycle = cycle + 1;

        // Follow the core reset
        if (!rst_at_edge) begin
            core_low_edges = core_low_edges + 1;
            core_high_edges = 0;
        end else begin
            if (core_high_edges < 1000000) core_high_edges = core_high_edges + 1;
            core_low_edges = 0;
        end
        core_window = (!rst_at_edge && core_low_edges >= 3) || (rst_at_edge && core_high_edges <= 2);
        core_live = rst_at_edge && core_high_edges >= 4;
        checked = rst_n && rst_at_edge && !core_window;

        if (cycle > watchdog_cycles) begin
            abort_run($sformatf("watchdog: %s ran past %0d cycles", test_name, watchdog_cycles));
        end

        // Check that the ports stay closed in reset
        if (core_window) begin
            if (edge_tready !== 1'b0) fail("edge_tready not low while the core is in reset");
            if (vertex_in_tready !== 1'b0) fail($sformatf("vertex_in_tready not low while the core is in reset (%0d edges after rst_n fell, %0d after it rose)", core_low_edges, core_high_edges));
            if (vertex_out_tvalid !== 1'b0) fail("vertex_out_tvalid not low while the core is in reset");
        end

        // Count the edge beat taken at the edge just passed
        if (edge_valid_seen && edge_ready_seen) begin
            if (load_in_progress || unload_in_progress) begin
                fail("edge beat taken while a load or unload was in progress");
            end
            if (stream_beat == 0) stream_first_cycle = cycle;
            stream_in_progress = 1'b1;
            if (stream_beat == case_beats - 1) begin
                stream_finished = stream_finished + 1;
                stream_active = 1'b0;
                stream_in_progress = 1'b0;
                stream_last_cycle = cycle;
                if (edge_open_count > 0) edge_open_count = edge_open_count - 1;
            end
            stream_beat = stream_beat + 1;
            edge_valid_seen = 1'b0;
        end

        // Count the load word taken at the edge just passed
        if (vin_valid_seen && vin_ready_seen) begin
            if (stream_in_progress || unload_in_progress) begin
                fail("load word taken while an iteration or unload was in progress");
            end
            if (load_index == 0) load_first_cycle = cycle;
            load_in_progress = 1'b1;
            load_words_taken = load_words_taken + 1;
            if (load_index == load_length - 1) begin
                load_last_cycle = cycle;
                load_finished = load_finished + 1;
                load_active = 1'b0;
                load_in_progress = 1'b0;
            end
            load_index = load_index + 1;
            vin_valid_seen = 1'b0;
        end

        // Store the unloaded word taken at the edge just passed
        if (vout_valid_seen && vout_ready_seen) begin
            if (unload_received < MAX_WORDS) begin
                unload_words[unload_received] = vout_data_seen;
                unload_lasts[unload_received] = vout_last_seen;
            end
            if (unload_received == 0) unload_first_cycle = cycle;
            unload_received = unload_received + 1;
            unload_last_cycle = cycle;
            if (vout_last_seen) begin
                unload_tlast_count = unload_tlast_count + 1;
                unload_in_progress = 1'b0;
                if (unload_open_count > 0) unload_open_count = unload_open_count - 1;
            end
        end else if (vout_valid_seen && checked && core_live) begin
            if (vertex_out_tvalid !== 1'b1 || vertex_out_tdata !== vout_data_seen || vertex_out_tlast !== vout_last_seen) begin
                fail("vertex_out word changed or was withdrawn before it was accepted");
            end
        end

        // Abandon traffic after a core reset
        if (stream_abort) begin
            stream_abort = 1'b0;
            stream_active = 1'b0;
            stream_in_progress = 1'b0;
            stream_started = stream_armed;
            stream_finished = stream_armed;
            edge_valid_seen = 1'b0;
        end
        if (load_abort) begin
            load_abort = 1'b0;
            load_active = 1'b0;
            load_in_progress = 1'b0;
            load_started = load_armed;
            load_finished = load_armed;
            vin_valid_seen = 1'b0;
        end

        // Sample the outputs for the coming edge
        edge_ready_seen = (edge_tready === 1'b1);
        vin_ready_seen = (vertex_in_tready === 1'b1);
        vout_valid_seen = (vertex_out_tvalid === 1'b1);
        vout_data_seen = vertex_out_tdata;
        vout_last_seen = (vertex_out_tlast === 1'b1);
        if (edge_ready_seen) begin
            edge_ready_ticks = edge_ready_ticks + 1;
            if (edge_ready_first_pending) edge_ready_first_cycle = cycle;
            edge_ready_first_pending = 1'b0;
        end
        if (vout_valid_seen) vout_valid_ticks = vout_valid_ticks + 1;
        if (checked) begin
            if (edge_ready_seen && edge_open_count == 0) begin
                fail("edge_tready high with no iteration stream open");
            end
            if (vout_valid_seen) begin
                if (unload_open_count == 0) fail("vertex_out_tvalid high with no unload running");
                if (stream_in_progress || load_in_progress) fail("unload word offered while an iteration or load was in progress");
                unload_in_progress = 1'b1;
            end
            if (vin_ready_seen && (stream_in_progress || unload_in_progress)) begin
                fail("vertex_in_tready high while an iteration or unload was in progress");
            end
        end

        // Drive the edge stream
        if (!stream_active && stream_started < stream_armed && core_live && rst_n) begin
            stream_active = 1'b1;
            stream_started = stream_started + 1;
            stream_beat = 0;
            stream_hold_at = stream_hold_beat;
            stream_hold_left = stream_hold_cycles;
        end
        drive = 1'b0;
        if (stream_active && core_live && rst_n) begin
            if (edge_valid_seen) begin
                drive = 1'b1;
            end else if (stream_pause) begin
                drive = 1'b0;
            end else if (stream_beat == stream_hold_at && stream_hold_left > 0) begin
                stream_hold_left = stream_hold_left - 1;
            end else if ($urandom_range(99, 0) >= stream_gap_percent) begin
                drive = 1'b1;
            end
        end
        if (drive) begin
            edge_tdata = case_edges[stream_beat][255:0];
            edge_tlast = case_edges[stream_beat][256];
        end else begin
            edge_tdata = random_256();
            edge_tlast = $urandom_range(1, 0);
        end
        edge_tvalid = drive;
        edge_valid_seen = drive;

        // Drive the vertex load
        if (!load_active && load_started < load_armed && core_live && rst_n) begin
            load_active = 1'b1;
            load_started = load_started + 1;
            load_index = 0;
        end
        drive = 1'b0;
        if (load_active && core_live && rst_n) begin
            if (vin_valid_seen) begin
                drive = 1'b1;
            end else if (load_index == load_hold_index) begin
                drive = 1'b0;
            end else if ($urandom_range(99, 0) >= load_gap_percent) begin
                drive = 1'b1;
            end
        end
        if (drive) begin
            vertex_in_tdata = load_words[load_index];
            vertex_in_tlast = (load_index == load_length - 1);
        end else begin
            vertex_in_tdata = random_64();
            vertex_in_tlast = $urandom_range(1, 0);
        end
        vertex_in_tvalid = drive;
        vin_valid_seen = drive;

        // Drive the unload ready
        if (vout_hold_low) begin
            ready = 1'b0;
        end else begin
            ready = ($urandom_range(99, 0) < vout_ready_percent);
        end
        vertex_out_tready = ready;
        vout_ready_seen = ready;

        // Check and drive the pass-through
        if (pass_ticks >= 2) begin
            if (forward_out !== forward_history[(pass_ticks - 2) % 3]) begin
                fail($sformatf("forward_out is not forward_in of 2 cycles before (beat %0d)", pass_ticks - 2));
            end
            if (credit_out !== credit_history[(pass_ticks - 2) % 3]) begin
                fail($sformatf("credit_out is not credit_in of 2 cycles before (beat %0d)", pass_ticks - 2));
            end
            pass_checked = pass_checked + 1;
        end
        forward_in = {$urandom_range(65535, 0), random_256()};
        credit_in = $urandom_range(15, 0);
        forward_history[pass_ticks % 3] = forward_in;
        credit_history[pass_ticks % 3] = credit_in;
        pass_ticks = pass_ticks + 1;
    endtask

    // ------------------------------------------------------------------
    // ring clock side, one tick 2.5 ns after each rising edge

    initial begin
        #0.001;
        forever begin
            @(posedge ring_clk);
            ring_rst_at_edge = ring_rst_n;
            #2.5;
            ring_tick();
        end
    end

    task ring_expect_byte(input [7:0] value);
        ring_expect_valid = 1'b1;
        ring_expect_data = value;
        ring_expect_capture = 1'b0;
        ring_expect_end = (ring_position == 9);
        if (ring_position == 9) ring_last_bytes = ring_last_bytes + 1;
        if (ring_position == 0) begin
            if (value[7]) begin
                ring_target = 1'b0;
            end else if (value[6:0] != 7'd0) begin
                ring_expect_data = {1'b0, value[6:0] - 7'd1};
                ring_target = 1'b0;
            end else begin
                ring_expect_data = 8'h80;
                ring_target = 1'b1;
            end
        end else if (ring_position == 1) begin
            ring_target_write = value[7];
        end else if (ring_target && !ring_target_write) begin
            ring_expect_capture = 1'b1;
            ring_expect_index = ring_position - 2;
        end
        ring_position = (ring_position == 9) ? 0 : ring_position + 1;
    endtask

    task ring_tick();
        bit drive;
        bit garbage;

        // Follow the ring reset
        if (!ring_rst_at_edge) begin
            ring_low_edges = ring_low_edges + 1;
            ring_high_edges = 0;
        end else begin
            if (ring_high_edges < 1000000) ring_high_edges = ring_high_edges + 1;
            ring_low_edges = 0;
        end
        ring_window = (!ring_rst_at_edge && ring_low_edges >= 3) || (ring_rst_at_edge && ring_high_edges <= 2);
        ring_uncertain = !ring_rst_at_edge && ring_low_edges < 3;
        if (ring_rst_at_edge && ring_high_edges == 3) ring_end_cycle = cycle;

        // Check the byte driven one ring cycle ago
        if (ring_window) begin
            if (ring_out_valid !== 1'b0) fail("ring_out_valid not low during the ring reset");
        end else if (!ring_uncertain && ring_expect_check) begin
            if ((ring_out_valid === 1'b1) != ring_expect_valid) begin
                fail($sformatf("ring_out_valid %b one ring cycle after ring_in_valid %b", ring_out_valid, ring_expect_valid));
            end else if (ring_expect_valid) begin
                if (ring_expect_capture) begin
                    ring_read_data[8*ring_expect_index +: 8] = ring_out_data;
                end else if (ring_out_data !== ring_expect_data) begin
                    fail($sformatf("ring_out_data %02h, expected %02h", ring_out_data, ring_expect_data));
                end
                ring_bytes_checked = ring_bytes_checked + 1;
                if (ring_expect_end) ring_packets_out = ring_packets_out + 1;
            end
        end

        // Drive the next byte
        drive = ring_rst_at_edge && ring_high_edges >= 3 && ring_rst_n
                && ring_queue_tail != ring_queue_head
                && $urandom_range(99, 0) >= ring_gap_percent;
        garbage = !drive && ring_garbage
                  && ((!ring_rst_at_edge && ring_low_edges >= 3) || (ring_rst_at_edge && ring_high_edges == 1));
        ring_expect_check = 1'b1;
        ring_expect_valid = 1'b0;
        ring_expect_capture = 1'b0;
        ring_expect_end = 1'b0;
        if (drive) begin
            ring_in_data = ring_queue[ring_queue_head % 256];
            ring_queue_head = ring_queue_head + 1;
            ring_expect_byte(ring_in_data);
        end else begin
            ring_in_data = $urandom_range(255, 0);
        end
        ring_in_valid = drive || garbage;
        if (garbage) ring_garbage_bytes = ring_garbage_bytes + 1;
    endtask

    task automatic ring_push(input [7:0] value);
        ring_queue[ring_queue_tail % 256] = value;
        ring_queue_tail = ring_queue_tail + 1;
    endtask

    // Send a packet through the ring service and return the bytes that came back
    task automatic ring_packet(input [7:0] byte0, input [7:0] byte1, input [63:0] data, output [63:0] result);
        ring_post(byte0, byte1, data);
        wait (ring_responses == ring_requests);
        result = ring_response;
    endtask

    // Hand a packet to the ring service without waiting for it to come back
    task automatic ring_post(input [7:0] byte0, input [7:0] byte1, input [63:0] data);
        wait (ring_responses == ring_requests);
        ring_request_byte0 = byte0;
        ring_request_byte1 = byte1;
        ring_request_data = data;
        ring_requests = ring_requests + 1;
    endtask

    // Send every packet from one process, so that each caller stays small
    initial begin
        integer packets_mark;
        integer resets_mark;
        integer waited;
        integer k;
        #0.001;
        forever begin
            wait (ring_requests != ring_responses);
            packets_mark = ring_packets_out;
            resets_mark = ring_resets;
            ring_push(ring_request_byte0);
            ring_push(ring_request_byte1);
            for (k = 0; k < 8; k++) ring_push(ring_request_data[8*k +: 8]);
            waited = 0;
            while (ring_packets_out == packets_mark && ring_resets == resets_mark) begin
                @(posedge ring_clk);
                waited = waited + 1;
                if (waited > 400) abort_run("ring packet did not come back");
            end
            ring_response = ring_read_data;
            ring_responses = ring_responses + 1;
        end
    end

    function automatic [63:0] register_mask(input [2:0] index);
        case (index)
            CONTROL: return 64'h0;
            STATUS: return 64'h3F;
            DAMPING: return 64'hFFFF;
            TELEPORT: return 64'hFFFF_FFFF;
            VERTEX_COUNT: return 64'h1FFF;
            RESIDUAL: return 64'hFFFF_FFFF_FFFF;
            default: return 64'hFFFF_FFFF;
        endcase
    endfunction

    function automatic string register_name(input [2:0] index);
        case (index)
            CONTROL: return "CONTROL";
            STATUS: return "STATUS";
            DAMPING: return "DAMPING";
            TELEPORT: return "TELEPORT";
            VERTEX_COUNT: return "VERTEX_COUNT";
            RESIDUAL: return "RESIDUAL";
            CONFLICTS: return "CONFLICTS";
            default: return "CYCLES";
        endcase
    endfunction

    task automatic ring_read(input [2:0] index, output [63:0] value);
        ring_packet(8'h00, {5'b0, index}, random_64(), value);
        if ((value & ~register_mask(index)) != 64'h0) begin
            fail($sformatf("%s read %016h, unused bits not 0", register_name(index), value));
        end
        if (index == STATUS) last_status = value;
    endtask

    task automatic ring_write(input [2:0] index, input [63:0] value);
        reg [63:0] ignored;
        ring_packet(8'h00, {1'b1, 4'b0, index}, value, ignored);
        if (index == VERTEX_COUNT) shadow_vertex_count = value & 64'h1FFF;
    endtask

    task automatic expect_register(input [2:0] index, input [63:0] expected, input string label);
        reg [63:0] value;
        ring_read(index, value);
        if (value !== expected) begin
            fail($sformatf("%s: %s read %0h, expected %0h", label, register_name(index), value, expected));
        end
    endtask

    task automatic expect_status(input [63:0] expected, input [63:0] care, input string label);
        reg [63:0] value;
        ring_read(STATUS, value);
        if (((value ^ expected) & care) != 64'h0) begin
            fail($sformatf("%s: STATUS %02h, expected %02h in bits %02h", label, value, expected, care));
        end
    endtask

    // Check the ring registers' reset values; the short form reads STATUS and RESIDUAL only
    task automatic expect_reset_registers_body(input bit check_busy, input bit check_aborted, input bit short_check, input string label);
        reg [63:0] care;
        care = 64'h2E;
        if (check_busy) care[BUSY] = 1'b1;
        if (check_aborted) care[ABORTED] = 1'b1;
        expect_status(64'h0, care, label);
        expect_register(RESIDUAL, 64'h0, label);
        if (!short_check) begin
            expect_register(CONTROL, 64'h0, label);
            expect_register(DAMPING, 64'h0, label);
            expect_register(TELEPORT, 64'h0, label);
            expect_register(VERTEX_COUNT, 64'h0, label);
            expect_register(CONFLICTS, 64'h0, label);
            expect_register(CYCLES, 64'h0, label);
        end
        shadow_residual = 0;
        shadow_conflicts = 0;
        shadow_cycles = 0;
        shadow_vertex_count = 0;
    endtask

    task automatic wait_status_body(input integer bit_index, input bit value, input integer limit, input string label);
        reg [63:0] status;
        integer begun;
        begun = cycle;
        forever begin
            ring_read(STATUS, status);
            if (status[bit_index] == value) break;
            if (cycle - begun > limit) abort_run($sformatf("%s: STATUS bit %0d stuck at %b", label, bit_index, status[bit_index]));
            wait_cycles(POLL_INTERVAL);
        end
        idle_seen_cycle = cycle;
    endtask

    // ------------------------------------------------------------------
    // resets

    task automatic core_reset_assert();
        rst_n = 1'b0;
        core_resets = core_resets + 1;
        edge_tvalid = 1'b0;
        vertex_in_tvalid = 1'b0;
        stream_abort = 1'b1;
        load_abort = 1'b1;
        edge_open_count = 0;
        unload_open_count = 0;
        unload_in_progress = 1'b0;
        current_set = 0;
    endtask

    task automatic ring_reset_assert();
        ring_rst_n = 1'b0;
        ring_resets = ring_resets + 1;
        ring_queue_head = ring_queue_tail;
        ring_position = 0;
        ring_target = 1'b0;
    endtask

    task automatic wait_core_live();
        integer waited;
        waited = 0;
        while (!(core_live && rst_n)) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > 1000) abort_run("core reset did not end");
        end
    endtask

    task automatic wait_ring_live();
        integer waited;
        waited = 0;
        while (!(ring_rst_at_edge && ring_high_edges >= 3 && ring_rst_n)) begin
            @(posedge ring_clk);
            waited = waited + 1;
            if (waited > 100) abort_run("ring reset did not end");
        end
    endtask

    task automatic power_up();
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #60.0;
        wait_random_phase(10000);
        rst_n = 1'b1;
        wait_random_phase(10000);
        ring_rst_n = 1'b1;
        wait_core_live();
        wait_ring_live();
        wait_cycles(16);
        note("power-up reset done");
    endtask

    // ------------------------------------------------------------------
    // case files

    task automatic load_case(input string name);
        string directory;
        integer k;
        case_name = name;
        directory = {case_root, "/", name};
        $readmemh({directory, "/params.hex"}, case_params);
        case_damping = case_params[0][15:0];
        case_teleport = case_params[1];
        case_count = case_params[2];
        case_iterations = case_params[3];
        case_beats = case_params[4];
        case_sources = case_params[5];
        if (case_count < 1 || case_count > 4096 || case_iterations < 1 || case_iterations > MAX_ITERATIONS
            || case_beats < 1 || case_beats > MAX_BEATS) begin
            abort_run($sformatf("case %s: parameters out of range", name));
        end
        $readmemh({directory, "/vertices.hex"}, case_vertices, 0, case_count - 1);
        $readmemh({directory, "/edges.hex"}, case_edges, 0, case_beats - 1);
        $readmemh({directory, "/expected.hex"}, case_expected, 0, case_iterations * case_count - 1);
        $readmemh({directory, "/residual.hex"}, case_residuals, 0, case_iterations - 1);
        for (k = 0; k < case_beats; k++) begin
            if (case_edges[k][256] != (k == case_beats - 1)) begin
                abort_run($sformatf("case %s: tlast not on the last beat alone", name));
            end
        end
        note($sformatf("case %s: %0d vertices, %0d beats, %0d sources, %0d iterations, damping %04h, teleport %08h",
                       name, case_count, case_beats, case_sources, case_iterations, case_damping, case_teleport));
    endtask

    function automatic [63:0] tag_word(input integer tag, input integer vertex);
        if (tag == 0) return case_vertices[vertex];
        if (tag == CUSTOM) return custom_words[vertex];
        return case_expected[(tag - 1) * case_count + vertex];
    endfunction

    function automatic string tag_name(input integer tag);
        if (tag == 0) return "the loaded words";
        if (tag == CUSTOM) return "the bench's own result";
        if (tag == UNKNOWN) return "unknown words";
        return $sformatf("the result of iteration %0d", tag);
    endfunction

    // Swap the bank sets after an iteration completes
    task automatic model_iteration(input integer source_tag);
        integer next_set;
        next_set = 1 - current_set;
        if (custom_pending) begin
            set_tag[next_set] = CUSTOM;
            custom_pending = 1'b0;
        report_short = 1'b0;
        drain_cycles = 40;
        end else if (source_tag >= 0 && source_tag < case_iterations) begin
            set_tag[next_set] = source_tag + 1;
        end else begin
            set_tag[next_set] = UNKNOWN;
        end
        current_set = next_set;
    endtask

    task automatic model_load();
        set_tag[0] = 0;
        set_tag[1] = 0;
    endtask

    // ------------------------------------------------------------------
    // traffic

    task automatic configure_case();
        ring_write(DAMPING, {48'h0, case_damping});
        ring_write(TELEPORT, {32'h0, case_teleport});
        ring_write(VERTEX_COUNT, case_count);
    endtask

    task automatic prepare_load();
        integer k;
        for (k = 0; k < case_count; k++) load_words[k] = case_vertices[k];
    endtask

    task automatic arm_load(input integer length);
        load_length = length;
        load_armed = load_armed + 1;
    endtask

    task automatic wait_load(input string label);
        integer waited;
        waited = 0;
        while (load_finished < load_armed) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > 20 * load_length + 2000) abort_run($sformatf("%s: load did not finish", label));
        end
    endtask

    task automatic load_vertices(input string label);
        prepare_load();
        arm_load(case_count);
        wait_load(label);
        model_load();
        note($sformatf("%s: loaded %0d words", label, case_count));
    endtask

    task automatic post_start();
        edge_open_count = edge_open_count + 1;
        iteration_source_tag = set_tag[current_set];
        // Give a START written behind another the stream after that one
        if (iteration_stream_target < stream_finished) iteration_stream_target = stream_finished;
        iteration_stream_target = iteration_stream_target + 1;
        edge_ready_first_pending = 1'b1;
        ring_post(8'h00, {1'b1, 4'b0, CONTROL}, COMMAND_START);
    endtask

    task automatic send_start();
        post_start();
        wait (ring_responses == ring_requests);
        start_write_cycle = cycle;
    endtask

    task automatic wait_streams(input integer count, input string label);
        integer waited;
        waited = 0;
        while (stream_finished < count) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > 40 * case_beats + 20000) abort_run($sformatf("%s: edge stream did not finish", label));
        end
    endtask

    // Check the report of a completed iteration against the set it read
    task automatic check_report_body(input integer source_tag, input string label);
        reg [63:0] residual;
        reg [63:0] conflicts;
        reg [63:0] cycles;
        reg [47:0] expected_residual;
        integer window;
        if (custom_pending) begin
            expected_residual = custom_residual;
        end else if (source_tag >= 0 && source_tag < case_iterations) begin
            expected_residual = case_residuals[source_tag];
        end else begin
            abort_run($sformatf("%s: bench lost track of the set the iteration read", label));
        end
        model_iteration(source_tag);
        if (last_status[DONE] !== 1'b1) fail($sformatf("%s: STATUS.done not set after the iteration", label));
        if (last_status[SET] !== current_set[0]) fail($sformatf("%s: STATUS.set %b, expected %0d", label, last_status[SET], current_set));
        ring_read(RESIDUAL, residual);
        shadow_residual = residual;
        if (report_short) begin
            conflicts = shadow_conflicts;
            cycles = shadow_cycles;
        end else begin
            ring_read(CONFLICTS, conflicts);
            ring_read(CYCLES, cycles);
            shadow_conflicts = conflicts;
            shadow_cycles = cycles;
            last_cycles = cycles;
            if (edge_ready_first_cycle + cycles > stream_last_cycle && edge_ready_first_cycle + cycles < stream_last_cycle + 300) begin
                drain_cycles = edge_ready_first_cycle + cycles - stream_last_cycle;
            end
        end
        window = stream_last_cycle - stream_first_cycle;
        if (residual !== {16'h0, expected_residual}) begin
            fail($sformatf("%s: RESIDUAL %012h, expected %012h", label, residual, expected_residual));
        end
        if (!report_short && cycles < window) fail($sformatf("%s: CYCLES %0d shorter than the %0d cycles the stream took", label, cycles, window));
        if (!report_short && cycles > idle_seen_cycle - start_write_cycle + 32) begin
            fail($sformatf("%s: CYCLES %0d longer than the %0d cycles from START to idle", label, cycles, idle_seen_cycle - start_write_cycle));
        end
        if (conflicts > 16 * cycles) fail($sformatf("%s: CONFLICTS %0d above 16 per cycle", label, conflicts));
        note($sformatf("%s: RESIDUAL %012h, CYCLES %0d, CONFLICTS %0d", label, residual, cycles, conflicts));
    endtask

    // Wait for the running iteration, by busy or (after a ring reset) by done, and check it
    task automatic finish_iteration_body(input string label, input bit poll_busy);
        integer source_tag;
        source_tag = iteration_source_tag;
        wait_streams(iteration_stream_target, label);
        wait_cycles(20);
        if (poll_busy) begin
            wait_status_body(BUSY, 1'b0, 40 * case_beats + 40000, label);
        end else begin
            wait_status_body(DONE, 1'b1, 40 * case_beats + 40000, label);
        end
        check_report_body(source_tag, label);
    endtask

    task automatic run_iteration(input string label);
        stream_armed = stream_armed + 1;
        send_start();
        finish_iteration(label, 1'b1);
    endtask

    // Start an unload; the words are collected by collect_unload
    task automatic send_unload(input integer count);
        if (shadow_vertex_count != count) ring_write(VERTEX_COUNT, count);
        unload_received = 0;
        unload_tlast_count = 0;
        if (count > 0) unload_open_count = unload_open_count + 1;
        ring_write(CONTROL, COMMAND_UNLOAD);
    endtask

    task automatic wait_unload_words(input integer words, input string label);
        integer waited;
        waited = 0;
        while (unload_received < words) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > 40 * words + 40000) abort_run($sformatf("%s: unload stopped after %0d of %0d words", label, unload_received, words));
        end
    endtask

    task automatic check_unload_words_body(input integer words, input integer tag, input string label);
        integer k;
        integer misses;
        reg [63:0] expected;
        misses = 0;
        if (tag == UNKNOWN) abort_run($sformatf("%s: bench lost track of the current set", label));
        for (k = 0; k < words; k++) begin
            expected = tag_word(tag, k);
            if (unload_words[k] !== expected) begin
                misses = misses + 1;
                if (misses <= 8) begin
                    fail($sformatf("%s: vertex %0d unloaded %016h, expected %016h (%s)", label, k, unload_words[k], expected, tag_name(tag)));
                end
            end
            if (unload_lasts[k] != (k == words - 1)) begin
                fail($sformatf("%s: vertex_out_tlast %b on word %0d of %0d", label, unload_lasts[k], k, words));
            end
        end
        if (misses > 0) fail($sformatf("%s: %0d of %0d words differ", label, misses, words));
    endtask

    task automatic collect_unload_body(input integer count, input string label);
        integer words;
        words = (count > 4096) ? 4096 : count;
        wait_unload_words(words, label);
        wait_status_body(BUSY, 1'b0, 40 * words + 40000, label);
        wait_cycles(8);
        if (unload_received != words) fail($sformatf("%s: %0d words unloaded, expected %0d", label, unload_received, words));
        if (unload_tlast_count != ((words > 0) ? 1 : 0)) fail($sformatf("%s: vertex_out_tlast seen on %0d words", label, unload_tlast_count));
        check_unload_words_body(words, set_tag[current_set], label);
        if (last_status[SET] !== current_set[0]) fail($sformatf("%s: STATUS.set %b after the unload, expected %0d", label, last_status[SET], current_set));
        note($sformatf("%s: unloaded %0d words, matching %s", label, words, tag_name(set_tag[current_set])));
    endtask

    task automatic unload_and_check(input integer count, input string label);
        send_unload(count);
        collect_unload(count, label);
    endtask

    // Check that nothing started, unloaded or completed since the counts were taken
    task automatic expect_quiet(input integer ready_before, input integer vout_before, input string label);
        if (edge_ready_ticks != ready_before) fail($sformatf("%s: edge_tready rose, an iteration was started", label));
        if (vout_valid_ticks != vout_before) fail($sformatf("%s: vertex_out_tvalid rose, an unload was started", label));
    endtask

    // ------------------------------------------------------------------
    // checking operations

    localparam integer OPERATION_RESET_REGISTERS = 1;
    localparam integer OPERATION_WAIT_STATUS = 2;
    localparam integer OPERATION_CHECK_REPORT = 3;
    localparam integer OPERATION_FINISH_ITERATION = 4;
    localparam integer OPERATION_CHECK_WORDS = 5;
    localparam integer OPERATION_COLLECT_UNLOAD = 6;

    task automatic run_operation(input integer code, input integer first, input integer second, input integer third, input string label);
        operation_code = code;
        operation_first = first;
        operation_second = second;
        operation_third = third;
        operation_label = label;
        operation_requests = operation_requests + 1;
        wait (operation_responses == operation_requests);
    endtask

    // Run each long check in one place, so that the runs call it without growing the model
    initial begin
        #0.001;
        forever begin
            wait (operation_requests != operation_responses);
            case (operation_code)
                OPERATION_RESET_REGISTERS: expect_reset_registers_body(operation_first[0], operation_second[0], operation_third[0], operation_label);
                OPERATION_WAIT_STATUS: wait_status_body(operation_first, operation_second[0], operation_third, operation_label);
                OPERATION_CHECK_REPORT: check_report_body(operation_first, operation_label);
                OPERATION_FINISH_ITERATION: finish_iteration_body(operation_label, operation_first[0]);
                OPERATION_CHECK_WORDS: check_unload_words_body(operation_first, operation_second, operation_label);
                default: collect_unload_body(operation_first, operation_label);
            endcase
            operation_responses = operation_responses + 1;
        end
    end

    task automatic expect_reset_registers(input bit check_busy, input bit check_aborted, input bit short_check, input string label);
        run_operation(OPERATION_RESET_REGISTERS, check_busy, check_aborted, short_check, label);
    endtask

    task automatic wait_status(input integer bit_index, input bit value, input integer limit, input string label);
        run_operation(OPERATION_WAIT_STATUS, bit_index, value, limit, label);
    endtask

    task automatic check_report(input integer source_tag, input string label);
        run_operation(OPERATION_CHECK_REPORT, source_tag, 0, 0, label);
    endtask

    task automatic finish_iteration(input string label, input bit poll_busy);
        run_operation(OPERATION_FINISH_ITERATION, poll_busy, 0, 0, label);
    endtask

    task automatic check_unload_words(input integer words, input integer tag, input string label);
        run_operation(OPERATION_CHECK_WORDS, words, tag, 0, label);
    endtask

    task automatic collect_unload(input integer count, input string label);
        run_operation(OPERATION_COLLECT_UNLOAD, count, 0, 0, label);
    endtask

    // ------------------------------------------------------------------
    // tests

    `include "gas_top_tb_tests.svh"

    // ------------------------------------------------------------------
    // main sequence

    initial begin
        integer seed;
        errors = 0;
        cycle = 0;
        watchdog_cycles = 400000;
        selected_test = 0;
        read_clock_period();
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        for (int k = 0; k < test_name.len(); k++) seed = seed * 31 + test_name[k];
        void'($urandom(seed));

        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'h0;
        edge_tdata = 256'h0;
        edge_tvalid = 1'b0;
        edge_tlast = 1'b0;
        vertex_in_tdata = 64'h0;
        vertex_in_tvalid = 1'b0;
        vertex_in_tlast = 1'b0;
        vertex_out_tready = 1'b0;
        forward_in = 272'h0;
        credit_in = 4'h0;
        ring_in_data = 8'h0;
        ring_in_valid = 1'b0;

        rst_at_edge = 1'b0;
        core_low_edges = 0;
        core_high_edges = 0;
        core_window = 1'b0;
        core_live = 1'b0;
        core_resets = 0;
        stream_armed = 0;
        stream_started = 0;
        stream_finished = 0;
        stream_beat = 0;
        stream_active = 1'b0;
        stream_in_progress = 1'b0;
        stream_abort = 1'b0;
        stream_pause = 1'b0;
        stream_gap_percent = 0;
        stream_hold_beat = -1;
        stream_hold_cycles = 0;
        stream_hold_left = 0;
        stream_hold_at = -1;
        stream_first_cycle = 0;
        stream_last_cycle = 0;
        edge_open_count = 0;
        edge_ready_ticks = 0;
        edge_ready_first_cycle = 0;
        edge_ready_first_pending = 1'b0;
        edge_valid_seen = 1'b0;
        edge_ready_seen = 1'b0;
        load_length = 0;
        load_armed = 0;
        load_started = 0;
        load_finished = 0;
        load_index = 0;
        load_active = 1'b0;
        load_in_progress = 1'b0;
        load_abort = 1'b0;
        load_gap_percent = 0;
        load_hold_index = -1;
        load_first_cycle = 0;
        load_last_cycle = 0;
        load_words_taken = 0;
        vin_valid_seen = 1'b0;
        vin_ready_seen = 1'b0;
        unload_received = 0;
        unload_tlast_count = 0;
        unload_first_cycle = 0;
        unload_last_cycle = 0;
        unload_open_count = 0;
        unload_in_progress = 1'b0;
        vout_ready_percent = 100;
        vout_hold_low = 1'b0;
        vout_valid_ticks = 0;
        vout_valid_seen = 1'b0;
        vout_ready_seen = 1'b0;
        vout_data_seen = 64'h0;
        vout_last_seen = 1'b0;
        pass_ticks = 0;
        pass_checked = 0;
        ring_rst_at_edge = 1'b0;
        ring_low_edges = 0;
        ring_high_edges = 0;
        ring_window = 1'b0;
        ring_uncertain = 1'b0;
        ring_resets = 0;
        ring_rise_cycle = 0;
        ring_end_cycle = 0;
        expected_completion_cycle = 0;
        ring_queue_head = 0;
        ring_queue_tail = 0;
        ring_gap_percent = 0;
        ring_garbage = 1'b0;
        ring_garbage_bytes = 0;
        ring_position = 0;
        ring_target = 1'b0;
        ring_target_write = 1'b0;
        ring_expect_check = 1'b0;
        ring_expect_valid = 1'b0;
        ring_expect_data = 8'h0;
        ring_expect_capture = 1'b0;
        ring_expect_index = 0;
        ring_expect_end = 1'b0;
        ring_read_data = 64'h0;
        ring_requests = 0;
        ring_responses = 0;
        operation_requests = 0;
        operation_responses = 0;
        ring_packets_out = 0;
        ring_last_bytes = 0;
        ring_bytes_checked = 0;
        current_set = 0;
        set_tag[0] = UNKNOWN;
        set_tag[1] = UNKNOWN;
        custom_residual = 48'h0;
        shadow_residual = 64'h0;
        shadow_conflicts = 64'h0;
        shadow_cycles = 64'h0;
        shadow_vertex_count = 64'h0;
        last_status = 64'h0;
        last_cycles = 0;
        start_write_cycle = 0;
        idle_seen_cycle = 0;
        iteration_source_tag = UNKNOWN;
        iteration_stream_target = 0;
        custom_pending = 1'b0;

        note($sformatf("test %s, clk %0d ps, ring_clk %0d ps, minimum reset %0d ps", test_name, clock_period_ps, RING_PERIOD_PS, reset_length_ps));
        power_up();

        case (test_name)
            "workload": selected_test = 1;
            "hotspot": selected_test = 2;
            "load_unload": selected_test = 3;
            "reset_core": selected_test = 4;
            "reset_ring": selected_test = 5;
            "reset_both": selected_test = 6;
            "passthrough": selected_test = 7;
            "backpressure": selected_test = 8;
            "extremes": selected_test = 9;
            "malformed": selected_test = 10;
            "end_marker": selected_test = 11;
            "ring": selected_test = 12;
            default: abort_run($sformatf("unknown test %s", test_name));
        endcase
    end

    // Give each run its own process, which keeps the generated model small
    initial begin
        #0.002;
        wait (selected_test == 1);
        test_workload();
        finish_run();
    end

    initial begin
        #0.002;
        wait (selected_test == 2);
        test_hotspot();
        finish_run();
    end

    initial begin
        #0.002;
        wait (selected_test == 3);
        test_load_unload();
        finish_run();
    end

    initial begin
        #0.002;
        wait (selected_test == 4);
        test_reset_core();
        finish_run();
    end

    initial begin
        #0.002;
        wait (selected_test == 5);
        test_reset_ring();
        finish_run();
    end

    initial begin
        #0.002;
        wait (selected_test == 6);
        test_reset_both();
        finish_run();
    end

    initial begin
        #0.002;
        wait (selected_test == 7);
        test_passthrough();
        finish_run();
    end

    initial begin
        #0.002;
        wait (selected_test == 8);
        test_backpressure();
        finish_run();
    end

    initial begin
        #0.002;
        wait (selected_test == 9);
        test_extremes();
        finish_run();
    end

    initial begin
        #0.002;
        wait (selected_test == 10);
        test_malformed();
        finish_run();
    end

    initial begin
        #0.002;
        wait (selected_test == 11);
        test_end_marker();
        finish_run();
    end

    initial begin
        #0.002;
        wait (selected_test == 12);
        test_ring();
        finish_run();
    end

endmodule
