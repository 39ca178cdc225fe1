// Register ring node

module ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        core_in_reset,
    input  wire        scan_en,

    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_valid,
    output reg  [7:0]  ring_out_data,
    output reg         ring_out_valid,

    output reg         request_toggle,
    output reg         done_ack_toggle,
    output reg         command_unload,
    output reg  [15:0] command_damping,
    output reg  [31:0] command_teleport,
    output reg  [12:0] command_count,

    input  wire        receipt_toggle,
    input  wire        completion_toggle,
    input  wire        core_ready,
    input  wire [47:0] report_residual,
    input  wire [31:0] report_conflicts,
    input  wire [31:0] report_cycles,
    input  wire        report_set,
    input  wire        report_unload
);

    localparam [2:0] CONTROL = 3'd0;
    localparam [2:0] STATUS = 3'd1;
    localparam [2:0] DAMPING = 3'd2;
    localparam [2:0] TELEPORT = 3'd3;
    localparam [2:0] VERTEX_COUNT = 3'd4;
    localparam [2:0] RESIDUAL = 3'd5;
    localparam [2:0] CONFLICTS = 3'd6;
    localparam [2:0] CYCLES = 3'd7;

    reg [15:0] damping;
    reg [31:0] teleport;
    reg [12:0] vertex_count;
    reg [47:0] residual;
    reg [31:0] conflicts;
    reg [31:0] cycles;
    reg        pending;
    reg        pending_unload;
    reg        in_flight;
    reg        done;
    reg        current_set;
    reg        dropped;
    reg        aborted;

    wire [5:0] status = {core_in_reset, aborted, dropped, current_set, done, pending | in_flight};

    // Locate the byte within its packet
    reg [3:0]  byte_index;
    reg        targeted;
    reg        access_write;
    reg [2:0]  access_index;
    reg [47:0] shift;

    wire       byte_first = (byte_index == 4'd0);
    wire       byte_second = (byte_index == 4'd1);
    wire       byte_data = ~byte_first & ~byte_second;
    wire       byte_last = (byte_index == 4'd9);
    wire       served = ring_in_data[7];
    wire [6:0] hops = ring_in_data[6:0];
    wire       hops_zero = (hops == 7'd0);
    wire       reply = targeted & ~access_write & byte_data;

    // Count down the hops, or claim the packet when they reach zero
    reg [7:0] out_byte;

    always @* begin
        if (ring_in_valid & byte_first & ~served)
            out_byte = hops_zero ? 8'h80 : {1'b0, hops - 7'd1};
        else if (ring_in_valid & reply)
            out_byte = shift[7:0];
        else
            out_byte = ring_in_data;
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_data <= 8'd0;
            ring_out_valid <= 1'b0;
            byte_index <= 4'd0;
            targeted <= 1'b0;
            access_write <= 1'b0;
            access_index <= 3'd0;
        end else begin
            ring_out_data <= out_byte;
            ring_out_valid <= ring_in_valid;
            if (ring_in_valid) begin
                byte_index <= byte_last ? 4'd0 : byte_index + 4'd1;
                if (byte_first)
                    targeted <= ~served & hops_zero;
                if (byte_second) begin
                    access_write <= ring_in_data[7];
                    access_index <= ring_in_data[2:0];
                end
            end
        end
    end

    // Snapshot the register for a read, or gather bytes 2 to 5 of a write
    reg [47:0] read_value;

    always @* begin
        case (ring_in_data[2:0])
            STATUS: read_value = {42'd0, status};
            DAMPING: read_value = {32'd0, damping};
            TELEPORT: read_value = {16'd0, teleport};
            VERTEX_COUNT: read_value = {35'd0, vertex_count};
            RESIDUAL: read_value = residual;
            CONFLICTS: read_value = {16'd0, conflicts};
            CYCLES: read_value = {16'd0, cycles};
            default: read_value = 48'd0;
        endcase
    end

    wire shift_load = ring_in_valid & targeted & byte_second;
    wire shift_move = ring_in_valid & targeted & byte_data & (~access_write | (byte_index <= 4'd5));
    wire shift_clk;

    clock_gate u_shift_gate (
        .clk         (ring_clk),
        .enable      (shift_load | shift_move),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    always @(posedge shift_clk) begin
        if (shift_load)
            shift <= read_value;
        else
            shift <= {access_write ? ring_in_data : 8'd0, shift[47:8]};
    end

    // Write the register when byte 9 arrives
    wire        register_write = ring_in_valid & targeted & access_write & byte_last;
    wire [31:0] write_value = shift[47:16];
    wire        command_write = register_write & (access_index == CONTROL) & (write_value[1] ^ write_value[0]);
    wire        status_write = register_write & (access_index == STATUS);

    wire damping_clk;
    wire teleport_clk;
    wire count_clk;

    clock_gate u_damping_gate (
        .clk         (ring_clk),
        .enable      ((register_write & (access_index == DAMPING)) | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (damping_clk)
    );

    clock_gate u_teleport_gate (
        .clk         (ring_clk),
        .enable      ((register_write & (access_index == TELEPORT)) | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (teleport_clk)
    );

    clock_gate u_count_gate (
        .clk         (ring_clk),
        .enable      ((register_write & (access_index == VERTEX_COUNT)) | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge damping_clk) begin
        if (!ring_rst_n)
            damping <= 16'd0;
        else
            damping <= write_value[15:0];
    end

    always @(posedge teleport_clk) begin
        if (!ring_rst_n)
            teleport <= 32'd0;
        else
            teleport <= write_value;
    end

    always @(posedge count_clk) begin
        if (!ring_rst_n)
            vertex_count <= 13'd0;
        else
            vertex_count <= write_value[12:0];
    end

    // Clear the ring end of every toggle pair while either domain is in reset
    wire clear = ~ring_rst_n | core_in_reset;

    wire receipt_synced;
    wire completion_synced;
    wire ready_synced;
    reg  completion_last;

    synchronizer #(
        .STAGES (3),
        .WIDTH  (1)
    ) u_receipt_sync (
        .clk      (ring_clk),
        .clear    (clear),
        .data_in  (receipt_toggle),
        .data_out (receipt_synced)
    );

    synchronizer #(
        .STAGES (3),
        .WIDTH  (1)
    ) u_completion_sync (
        .clk      (ring_clk),
        .clear    (clear),
        .data_in  (completion_toggle),
        .data_out (completion_synced)
    );

    synchronizer #(
        .STAGES (2),
        .WIDTH  (1)
    ) u_ready_sync (
        .clk      (ring_clk),
        .clear    (clear),
        .data_in  (core_ready),
        .data_out (ready_synced)
    );

    // Send the pending command once the core is ready and has taken the previous one
    wire send = ~clear & pending & ready_synced & (request_toggle == receipt_synced);
    wire completion = ~clear & (completion_synced ^ completion_last);
    wire iteration_done = completion & ~report_unload;

    always @(posedge ring_clk) begin
        if (clear) begin
            request_toggle <= 1'b0;
            done_ack_toggle <= 1'b0;
            completion_last <= 1'b0;
        end else begin
            request_toggle <= request_toggle ^ send;
            done_ack_toggle <= done_ack_toggle ^ completion;
            completion_last <= completion_synced;
        end
    end

    // Hold the command words stable until the core has taken them
    wire command_clk;

    clock_gate u_command_gate (
        .clk         (ring_clk),
        .enable      (send | clear),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk) begin
        if (clear) begin
            command_unload <= 1'b0;
            command_damping <= 16'd0;
            command_teleport <= 32'd0;
            command_count <= 13'd0;
        end else begin
            command_unload <= pending_unload;
            command_damping <= damping;
            command_teleport <= teleport;
            command_count <= vertex_count;
        end
    end

    // Take the report of a completed iteration
    wire result_clk;

    clock_gate u_result_gate (
        .clk         (ring_clk),
        .enable      (iteration_done | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        if (!ring_rst_n) begin
            residual <= 48'd0;
            conflicts <= 32'd0;
            cycles <= 32'd0;
        end else begin
            residual <= report_residual;
            conflicts <= report_conflicts;
            cycles <= report_cycles;
        end
    end

    // Track the command and the status bits
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            pending <= 1'b0;
            pending_unload <= 1'b0;
            in_flight <= 1'b0;
            done <= 1'b0;
            current_set <= 1'b0;
            dropped <= 1'b0;
            aborted <= 1'b0;
        end else begin
            pending <= ~core_in_reset & ((command_write & ~pending) | (pending & ~send));
            if (command_write & ~pending)
                pending_unload <= write_value[1];
            in_flight <= ~core_in_reset & (send | (in_flight & ~completion));
            done <= iteration_done | (done & ~(send & ~pending_unload));
            if (core_in_reset)
                current_set <= 1'b0;
            else if (completion)
                current_set <= report_set;
            dropped <= (command_write & pending & ~core_in_reset) | (dropped & ~(status_write & write_value[3]));
            aborted <= (core_in_reset & (pending | in_flight | command_write)) | (aborted & ~(status_write & write_value[4]));
        end
    end

endmodule
