// Canvasback-GAS top level

module gas_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    input  wire [255:0] edge_tdata,
    input  wire         edge_tvalid,
    output wire         edge_tready,
    input  wire         edge_tlast,

    input  wire [63:0]  vertex_in_tdata,
    input  wire         vertex_in_tvalid,
    output wire         vertex_in_tready,
    input  wire         vertex_in_tlast,

    output wire [63:0]  vertex_out_tdata,
    output wire         vertex_out_tvalid,
    input  wire         vertex_out_tready,
    output wire         vertex_out_tlast,

    input  wire [271:0] forward_in,
    output wire [271:0] forward_out,
    input  wire [3:0]   credit_in,
    output wire [3:0]   credit_out,

    input  wire [7:0]   ring_in_data,
    input  wire         ring_in_valid,
    output wire [7:0]   ring_out_data,
    output wire         ring_out_valid,

    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // Synchronize each reset into both domains
    wire core_rst_n;
    wire ring_node_rst_n;
    wire core_rst_n_ring;
    wire ring_rst_n_core;

    reset_synchronizer u_core_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .reset_out_n (core_rst_n)
    );

    reset_synchronizer u_ring_reset_sync (
        .clk         (ring_clk),
        .reset_in_n  (ring_rst_n),
        .reset_out_n (ring_node_rst_n)
    );

    reset_synchronizer u_core_reset_ring_sync (
        .clk         (ring_clk),
        .reset_in_n  (rst_n),
        .reset_out_n (core_rst_n_ring)
    );

    reset_synchronizer u_ring_reset_core_sync (
        .clk         (clk),
        .reset_in_n  (ring_rst_n),
        .reset_out_n (ring_rst_n_core)
    );

    // Edge stream slice and feeder
    wire [255:0] beat_data;
    wire         beat_last;
    wire         beat_valid;
    wire         beat_take;
    wire         stream_allow;
    wire [255:0] feed_data;
    wire [31:0]  feed_valid;
    wire [7:0]   feed_credit;
    wire         feeder_ended;
    wire         control_start;

    stream_slice #(
        .WIDTH (256)
    ) u_edge_slice (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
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

    feeder u_feeder (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .start            (control_start),
        .port_last_accept (edge_tvalid & edge_tready & edge_tlast),
        .stream_allow     (stream_allow),
        .beat_data        (beat_data),
        .beat_last        (beat_last),
        .beat_valid       (beat_valid),
        .beat_take        (beat_take),
        .feed_credit      (feed_credit),
        .feed_data        (feed_data),
        .feed_valid       (feed_valid),
        .ended            (feeder_ended)
    );

    // Tiles
    wire [15:0]  lane_valid;
    wire [63:0]  lane_bank;
    wire [127:0] lane_address;
    wire [15:0]  lane_rank;
    wire [15:0]  tile_write_valid;
    wire [63:0]  tile_write_address;
    wire [511:0] tile_write_data;
    wire [511:0] return_data;
    wire [255:0] bank_return_valid;
    wire [7:0]   tile_done;
    wire [383:0] tile_residual;
    wire [15:0]  control_damping;
    wire [31:0]  control_teleport;
    wire [71:0]  scan_link;

    assign scan_link[7:0] = scan_in;
    assign scan_out = scan_link[71:64];

    genvar tile;
    generate
        for (tile = 0; tile < 8; tile = tile + 1) begin : tile_slot
            wire [31:0] tile_return_valid;

            genvar lane;
            genvar bank;
            for (lane = 0; lane < 2; lane = lane + 1) begin : lane_valids
                for (bank = 0; bank < 16; bank = bank + 1) begin : bank_valids
                    assign tile_return_valid[16*lane+bank] = bank_return_valid[16*bank+2*tile+lane];
                end
            end

            // Lane 1 carries no rank reads, so its rank bit is always 0.
            wire [1:0] tile_rank;
            assign lane_rank[2*tile]   = tile_rank[0];
            assign lane_rank[2*tile+1] = 1'b0;

            gas_tile u_tile (
                .clk              (clk),
                .rst_n            (core_rst_n),
                .scan_en          (scan_en),
                .scan_in          (scan_link[8*tile+7 -: 8]),
                .scan_out         (scan_link[8*tile+15 -: 8]),
                .feed_data        (feed_data),
                .feed_valid       (feed_valid[4*tile+3 -: 4]),
                .feed_credit      (feed_credit[tile]),
                .request_valid    (lane_valid[2*tile+1 -: 2]),
                .request_bank     (lane_bank[8*tile+7 -: 8]),
                .request_address  (lane_address[16*tile+15 -: 16]),
                .request_rank     (tile_rank),
                .return_data      (return_data),
                .return_valid     (tile_return_valid),
                .write_valid      (tile_write_valid[2*tile+1 -: 2]),
                .write_address    (tile_write_address[8*tile+7 -: 8]),
                .write_data       (tile_write_data[64*tile+63 -: 64]),
                .control_start    (control_start),
                .control_damping  (control_damping),
                .control_teleport (control_teleport),
                .status_done      (tile_done[tile]),
                .status_residual  (tile_residual[48*tile+47 -: 48])
            );
        end
    endgenerate

    // Banks, each a bank unit between its set A and set B SRAMs
    wire          current_set;
    wire          set_swap;
    wire [7:0]    load_valid;
    wire [3:0]    load_next_bank;
    wire [63:0]   load_address;
    wire [511:0]  load_data;
    wire          unload_issue;
    wire [11:0]   unload_index;
    wire [1023:0] bank_read_data;
    wire [15:0]   bank_conflict;

    genvar bank_index;
    generate
        for (bank_index = 0; bank_index < 16; bank_index = bank_index + 1) begin : u_bank
            wire        sram_a_enable;
            wire        sram_a_write;
            wire [7:0]  sram_a_address;
            wire [63:0] sram_a_read_data;
            wire        sram_b_enable;
            wire        sram_b_write;
            wire [7:0]  sram_b_address;
            wire [63:0] sram_b_read_data;
            wire [63:0] sram_write_data;

            bank_unit #(
                .BANK (bank_index)
            ) u_unit (
                .clk                (clk),
                .rst_n              (core_rst_n),
                .scan_en            (scan_en),
                .set_swap           (set_swap),
                .lane_valid         (lane_valid),
                .lane_bank          (lane_bank),
                .lane_address       (lane_address),
                .lane_rank          (lane_rank),
                .tile_write_valid   (tile_write_valid[bank_index]),
                .tile_write_address (tile_write_address[8*(bank_index/2)+7 -: 8]),
                .tile_write_data    (tile_write_data[64*(bank_index/2)+63 -: 64]),
                .load_valid         (load_valid[bank_index/2]),
                .load_next_bank     (load_next_bank),
                .load_address       (load_address[8*(bank_index/2)+7 -: 8]),
                .load_data          (load_data[64*(bank_index/2)+63 -: 64]),
                .unload_issue       (unload_issue),
                .unload_index       (unload_index),
                .sram_a_enable      (sram_a_enable),
                .sram_a_write       (sram_a_write),
                .sram_a_address     (sram_a_address),
                .sram_a_read_data   (sram_a_read_data),
                .sram_b_enable      (sram_b_enable),
                .sram_b_write       (sram_b_write),
                .sram_b_address     (sram_b_address),
                .sram_b_read_data   (sram_b_read_data),
                .sram_write_data    (sram_write_data),
                .return_data        (return_data[32*bank_index+31 -: 32]),
                .return_valid       (bank_return_valid[16*bank_index+15 -: 16]),
                .read_data          (bank_read_data[64*bank_index+63 -: 64]),
                .conflict           (bank_conflict[bank_index])
            );

            sram_256x64 u_sram_a (
                .clk        (clk),
                .enable     (sram_a_enable),
                .write      (sram_a_write),
                .address    (sram_a_address),
                .write_data (sram_write_data),
                .read_data  (sram_a_read_data)
            );

            sram_256x64 u_sram_b (
                .clk        (clk),
                .enable     (sram_b_enable),
                .write      (sram_b_write),
                .address    (sram_b_address),
                .write_data (sram_write_data),
                .read_data  (sram_b_read_data)
            );
        end
    endgenerate

    // Vertex load and unload
    wire        load_allow;
    wire        port_accept;
    wire        load_accept;
    wire        load_last;
    wire        unload_start;
    wire [12:0] unload_count;
    wire        unload_done;
    wire [63:0] unload_data;
    wire        unload_last;
    wire        unload_ready;
    wire        unload_word_valid;

    load_unload u_load_unload (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .vertex_in_tdata  (vertex_in_tdata),
        .vertex_in_tvalid (vertex_in_tvalid),
        .vertex_in_tready (vertex_in_tready),
        .vertex_in_tlast  (vertex_in_tlast),
        .load_allow       (load_allow),
        .port_accept      (port_accept),
        .load_accept      (load_accept),
        .load_last        (load_last),
        .load_valid       (load_valid),
        .load_next_bank   (load_next_bank),
        .load_address     (load_address),
        .load_data        (load_data),
        .unload_start     (unload_start),
        .unload_count     (unload_count),
        .unload_issue     (unload_issue),
        .unload_index     (unload_index),
        .bank_read_data   (bank_read_data),
        .out_data         (unload_data),
        .out_last         (unload_last),
        .out_valid        (unload_word_valid),
        .out_ready        (unload_ready),
        .port_last_accept (vertex_out_tvalid & vertex_out_tready & vertex_out_tlast),
        .unload_done      (unload_done)
    );

    stream_slice #(
        .WIDTH (64)
    ) u_vertex_out_slice (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .allow     (1'b1),
        .in_data   (unload_data),
        .in_last   (unload_last),
        .in_valid  (unload_word_valid),
        .in_ready  (unload_ready),
        .out_data  (vertex_out_tdata),
        .out_last  (vertex_out_tlast),
        .out_valid (vertex_out_tvalid),
        .out_ready (vertex_out_tready)
    );

    // Sequencer, residual and conflict count
    wire        ring_in_reset = ~ring_rst_n_core;
    wire        command_receive;
    wire        command_unload;
    wire [15:0] command_damping;
    wire [31:0] command_teleport;
    wire [12:0] command_count;
    wire        sum_run;
    wire        sum_busy;
    wire        complete;
    wire        report_unload;
    wire        accept_next;
    wire [31:0] cycles;
    wire [47:0] residual;
    wire [31:0] conflicts;

    sequencer u_sequencer (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .ring_in_reset    (ring_in_reset),
        .command_receive  (command_receive),
        .command_unload   (command_unload),
        .command_damping  (command_damping),
        .command_teleport (command_teleport),
        .command_count    (command_count),
        .port_accept      (port_accept),
        .load_accept      (load_accept),
        .load_last        (load_last),
        .load_allow       (load_allow),
        .feeder_ended     (feeder_ended),
        .tile_done        (tile_done),
        .control_start    (control_start),
        .control_damping  (control_damping),
        .control_teleport (control_teleport),
        .sum_run          (sum_run),
        .sum_busy         (sum_busy),
        .unload_start     (unload_start),
        .unload_count     (unload_count),
        .unload_done      (unload_done),
        .current_set      (current_set),
        .set_swap         (set_swap),
        .complete         (complete),
        .report_unload    (report_unload),
        .accept_next      (accept_next),
        .cycles           (cycles)
    );

    residual_sum u_residual_sum (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .run           (sum_run),
        .tile_residual (tile_residual),
        .residual      (residual),
        .busy          (sum_busy)
    );

    conflict_counter u_conflict_counter (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .clear         (control_start),
        .bank_conflict (bank_conflict),
        .conflicts     (conflicts)
    );

    // Ring node and its crossing into the core clock
    wire request_toggle;
    wire done_ack_toggle;
    wire receipt_toggle;
    wire completion_toggle;
    wire core_ready;

    ring_crossing u_ring_crossing (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .ring_in_reset     (ring_in_reset),
        .request_toggle    (request_toggle),
        .done_ack_toggle   (done_ack_toggle),
        .command_receive   (command_receive),
        .complete          (complete),
        .accept_next       (accept_next),
        .receipt_toggle    (receipt_toggle),
        .completion_toggle (completion_toggle),
        .core_ready        (core_ready)
    );

    ring_node u_ring_node (
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_node_rst_n),
        .core_in_reset     (~core_rst_n_ring),
        .scan_en           (scan_en),
        .ring_in_data      (ring_in_data),
        .ring_in_valid     (ring_in_valid),
        .ring_out_data     (ring_out_data),
        .ring_out_valid    (ring_out_valid),
        .request_toggle    (request_toggle),
        .done_ack_toggle   (done_ack_toggle),
        .command_unload    (command_unload),
        .command_damping   (command_damping),
        .command_teleport  (command_teleport),
        .command_count     (command_count),
        .receipt_toggle    (receipt_toggle),
        .completion_toggle (completion_toggle),
        .core_ready        (core_ready),
        .report_residual   (residual),
        .report_conflicts  (conflicts),
        .report_cycles     (cycles),
        .report_set        (current_set),
        .report_unload     (report_unload)
    );

    // Pass-through
    pass_through u_pass_through (
        .clk         (clk),
        .forward_in  (forward_in),
        .forward_out (forward_out),
        .credit_in   (credit_in),
        .credit_out  (credit_out)
    );

endmodule
