// Issue slot monitor around the top-level testbench

`timescale 1ns/1ps

module throughput_tb;

    gas_top_tb bench ();

    // Issue slot causes
    localparam integer ISSUED_EDGE = 0;
    localparam integer ISSUED_RANK = 1;
    localparam integer BANK_QUEUED = 2;
    localparam integer BANK_IN_FLIGHT = 3;
    localparam integer BUFFER_FULL = 4;
    localparam integer ROW_BOUNDARY = 5;
    localparam integer DESCRIPTORS_FULL = 6;
    localparam integer FEEDER_CREDIT = 7;
    localparam integer FEEDER_OTHER_TILES = 8;
    localparam integer FEEDER_NO_BEAT = 9;
    localparam integer TILE_ENDED = 10;

    // Lane state, one element per lane (2 x tile + lane)
    wire [15:0] issue;
    wire [15:0] issue_rank;
    wire [15:0] unsent;
    wire [15:0] space;
    wire [15:0] queued;
    wire [7:0]  ended;
    wire [7:0]  head_valid;
    wire [7:0]  dealer_idle;
    wire [7:0]  descriptor_space;

    // Requests of each lane still waiting for a grant at each bank
    wire [15:0] slot_waiting [0:15];

    genvar bank;
    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : gen_bank
            assign slot_waiting[bank] = bench.dut.u_bank[bank].u_unit.occupied & ~bench.dut.u_bank[bank].u_unit.grant;
        end
    endgenerate

    // Banks needed by each lane's unsent entries
    function automatic [15:0] needed_banks(input [255:0] entry_bank, input [15:0] waiting, input [15:0] alloc_bank,
                                           input alloc_valid, input integer depth);
        needed_banks = alloc_valid ? alloc_bank : 16'd0;
        for (int index = 0; index < depth; index++) begin
            if (waiting[index]) needed_banks = needed_banks | entry_bank[16*index +: 16];
        end
    endfunction

    function automatic bit behind_other_lane(input [15:0] banks, input integer lane);
        behind_other_lane = 1'b0;
        for (int index = 0; index < 16; index++) begin
            if (banks[index] && slot_waiting[index][lane]) behind_other_lane = 1'b1;
        end
    endfunction

    genvar tile;
    generate
        for (tile = 0; tile < 8; tile = tile + 1) begin : gen_tile
            wire [15:0] lane0_needed;
            wire [15:0] lane1_needed;

            assign issue[2*tile] = bench.dut.tile_slot[tile].u_tile.u_lane0_issue.issue_any;
            assign issue[2*tile+1] = bench.dut.tile_slot[tile].u_tile.u_lane1_issue.issue_any;
            assign issue_rank[2*tile] = bench.dut.tile_slot[tile].u_tile.u_lane0_issue.old_found
                                      ? bench.dut.tile_slot[tile].u_tile.u_lane0_issue.picked_rank
                                      : bench.dut.tile_slot[tile].u_tile.u_lane0_issue.alloc_rank;
            assign issue_rank[2*tile+1] = bench.dut.tile_slot[tile].u_tile.u_lane1_issue.old_found
                                        ? bench.dut.tile_slot[tile].u_tile.u_lane1_issue.picked_rank
                                        : bench.dut.tile_slot[tile].u_tile.u_lane1_issue.alloc_rank;
            assign unsent[2*tile] = |bench.dut.tile_slot[tile].u_tile.u_lane0_issue.waiting
                                  | bench.dut.tile_slot[tile].u_tile.u_lane0_issue.alloc_valid;
            assign unsent[2*tile+1] = |bench.dut.tile_slot[tile].u_tile.u_lane1_issue.waiting
                                    | bench.dut.tile_slot[tile].u_tile.u_lane1_issue.alloc_valid;
            assign space[2*tile] = bench.dut.tile_slot[tile].u_tile.u_lane0_buffer.space;
            assign space[2*tile+1] = bench.dut.tile_slot[tile].u_tile.u_lane1_buffer.space;

            assign lane0_needed = needed_banks(256'(bench.dut.tile_slot[tile].u_tile.u_lane0_issue.entry_bank),
                                               16'(bench.dut.tile_slot[tile].u_tile.u_lane0_issue.waiting),
                                               bench.dut.tile_slot[tile].u_tile.u_lane0_issue.alloc_bank,
                                               bench.dut.tile_slot[tile].u_tile.u_lane0_issue.alloc_valid,
                                               $bits(bench.dut.tile_slot[tile].u_tile.u_lane0_issue.waiting));
            assign lane1_needed = needed_banks(256'(bench.dut.tile_slot[tile].u_tile.u_lane1_issue.entry_bank),
                                               16'(bench.dut.tile_slot[tile].u_tile.u_lane1_issue.waiting),
                                               bench.dut.tile_slot[tile].u_tile.u_lane1_issue.alloc_bank,
                                               bench.dut.tile_slot[tile].u_tile.u_lane1_issue.alloc_valid,
                                               $bits(bench.dut.tile_slot[tile].u_tile.u_lane1_issue.waiting));
            assign queued[2*tile] = behind_other_lane(lane0_needed, 2 * tile);
            assign queued[2*tile+1] = behind_other_lane(lane1_needed, 2 * tile + 1);

            assign ended[tile] = bench.dut.tile_slot[tile].u_tile.u_dealer.ended;
            assign head_valid[tile] = bench.dut.tile_slot[tile].u_tile.u_dealer.head_valid;
            assign descriptor_space[tile] = bench.dut.tile_slot[tile].u_tile.u_dealer.descriptor_space;
            assign dealer_idle[tile] = ~bench.dut.tile_slot[tile].u_tile.u_dealer.head_taken
                                     & (bench.dut.tile_slot[tile].u_tile.u_dealer.head_dealt == 2'd0)
                                     & (bench.dut.tile_slot[tile].u_tile.u_dealer.alloc_valid == 2'd0);
        end
    endgenerate

    wire running = (bench.dut.u_sequencer.state == 3'd2) | (bench.dut.u_sequencer.state == 3'd3);

    // Find per tile whether the feeder holds its entries, and whether it lacks the credits for them
    wire [7:0] feeder_holding;
    wire [7:0] feeder_short;

    generate
        for (tile = 0; tile < 8; tile = tile + 1) begin : gen_feeder
            wire [$bits(bench.dut.u_feeder.tile_front)/8-1:0] front;
            wire [$bits(bench.dut.u_feeder.tile_ready)/8-1:0] ready;

            for (genvar window = 0; window < $bits(front); window++) begin : gen_window
                assign front[window] = bench.dut.u_feeder.tile_front[8*window+tile];
                assign ready[window] = bench.dut.u_feeder.tile_ready[8*window+tile];
            end

            assign feeder_holding[tile] = |front;
            assign feeder_short[tile] = (|front) & ~(|ready);
        end
    endgenerate

    wire feeder_full = &bench.dut.u_feeder.occupied;
    wire feeder_no_beat = ~bench.dut.u_feeder.beat_valid;

    // Classify every lane's issue slot in every counted cycle
    longint count [0:TILE_ENDED];
    longint cycles;
    integer iteration;
    bit was_running;

    function automatic integer cause_of(input integer lane);
        integer tile;
        tile = lane / 2;
        if (issue[lane]) return issue_rank[lane] ? ISSUED_RANK : ISSUED_EDGE;
        if (unsent[lane]) return queued[lane] ? BANK_QUEUED : BANK_IN_FLIGHT;
        if (!space[lane]) return BUFFER_FULL;
        if (ended[tile]) return TILE_ENDED;
        if (!head_valid[tile]) begin
            if (feeder_holding[tile]) return feeder_short[tile] ? FEEDER_CREDIT : FEEDER_OTHER_TILES;
            if (feeder_full) return FEEDER_CREDIT;
            return feeder_no_beat ? FEEDER_NO_BEAT : FEEDER_OTHER_TILES;
        end
        if (!descriptor_space[tile] && dealer_idle[tile]) return DESCRIPTORS_FULL;
        return ROW_BOUNDARY;
    endfunction

    task automatic clear_counts();
        for (int cause = 0; cause <= TILE_ENDED; cause++) count[cause] = 0;
        cycles = 0;
    endtask

    task automatic report_counts();
        longint lost;
        lost = 16 * cycles - count[ISSUED_EDGE] - count[ISSUED_RANK];
        $display("THROUGHPUT iteration %0d depth %0d cycles %0d slots %0d edges %0d rank_reads %0d lost %0d",
                 iteration, $bits(bench.dut.tile_slot[0].u_tile.u_lane0_issue.waiting), cycles, 16 * cycles,
                 count[ISSUED_EDGE], count[ISSUED_RANK], lost);
        $display("THROUGHPUT iteration %0d lost bank_queued %0d bank_in_flight %0d buffer_full %0d row_boundary %0d descriptors_full %0d feeder_credit %0d feeder_other_tiles %0d feeder_no_beat %0d tile_ended %0d",
                 iteration, count[BANK_QUEUED], count[BANK_IN_FLIGHT], count[BUFFER_FULL], count[ROW_BOUNDARY],
                 count[DESCRIPTORS_FULL], count[FEEDER_CREDIT], count[FEEDER_OTHER_TILES], count[FEEDER_NO_BEAT],
                 count[TILE_ENDED]);
    endtask

    initial begin
        clear_counts();
        iteration = 0;
        was_running = 1'b0;
    end

    // Sample just before each rising edge, as the registers see it
    always @(posedge bench.clk) begin
        if (running) begin
            if (!was_running) begin
                clear_counts();
                iteration = iteration + 1;
            end
            cycles = cycles + 1;
            for (int lane = 0; lane < 16; lane++) count[cause_of(lane)] += 1;
        end else if (was_running) begin
            report_counts();
        end
        was_running = running;
    end

endmodule
