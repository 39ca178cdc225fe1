// Vertex load and unload

module load_unload (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire [63:0]   vertex_in_tdata,
    input  wire          vertex_in_tvalid,
    output reg           vertex_in_tready,
    input  wire          vertex_in_tlast,
    input  wire          load_allow,
    output wire          port_accept,
    output reg           load_accept,
    output reg           load_last,

    output wire [7:0]    load_valid,
    output reg  [3:0]    load_next_bank,
    output wire [63:0]   load_address,
    output wire [511:0]  load_data,

    input  wire          unload_start,
    input  wire [12:0]   unload_count,
    output wire          unload_issue,
    output reg  [11:0]   unload_index,
    input  wire [1023:0] bank_read_data,

    output wire [63:0]   out_data,
    output wire          out_last,
    output wire          out_valid,
    input  wire          out_ready,
    input  wire          port_last_accept,
    output reg           unload_done
);

    localparam [2:0] FIFO_DEPTH = 3'd4;

    // Register the port beat before any logic, because the north port is far
    // from the bank units. Only these registers, vertex_in_tready and the
    // sequencer's begin register see the pins in their own cycle.
    reg [63:0] beat_data;

    assign port_accept = vertex_in_tvalid & vertex_in_tready;

    always @(posedge clk) begin
        beat_data <= vertex_in_tdata;
        load_last <= vertex_in_tlast;
    end

    always @(posedge clk) begin
        if (!rst_n)
            load_accept <= 1'b0;
        else
            load_accept <= port_accept;
    end

    // Register each captured word with its vertex index
    reg         word_valid;
    reg  [7:0]  word_address;
    reg  [63:0] word_data;
    reg  [11:0] next_index;
    wire        load_clk;

    clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load_accept),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    always @(posedge load_clk) begin
        word_data <= beat_data;
        word_address <= next_index[11:4];
        load_next_bank <= next_index[3:0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            vertex_in_tready <= 1'b0;
            word_valid <= 1'b0;
            next_index <= 12'd0;
        end else begin
            vertex_in_tready <= load_allow;
            word_valid <= load_accept;
            if (load_accept)
                next_index <= load_last ? 12'd0 : next_index + 12'd1;
        end
    end

    // Copy the word once for each pair of bank units, so that no register
    // drives more than two units' write registers. load_next_bank needs no
    // copy, because every bank unit registers its own match of it.
    // Synthesis must not merge the eight copies.
    genvar pair;
    generate
        for (pair = 0; pair < 8; pair = pair + 1) begin : load_copy
            (* keep *) reg        valid_copy;
            (* keep *) reg [7:0]  address_copy;
            (* keep *) reg [63:0] data_copy;
            wire                  copy_clk;

            clock_gate u_copy_gate (
                .clk         (clk),
                .enable      (word_valid),
                .test_enable (scan_en),
                .gated_clk   (copy_clk)
            );

            always @(posedge copy_clk) begin
                address_copy <= word_address;
                data_copy <= word_data;
            end

            always @(posedge clk) begin
                if (!rst_n)
                    valid_copy <= 1'b0;
                else
                    valid_copy <= word_valid;
            end

            assign load_valid[pair] = valid_copy;
            assign load_address[8*pair+7 -: 8] = address_copy;
            assign load_data[64*pair+63 -: 64] = data_copy;
        end
    endgenerate

    // Issue unload reads while the output FIFO has room for them
    reg         unload_active;
    reg  [12:0] remaining;
    reg  [2:0]  credits;
    reg         unload_valid;
    reg  [3:0]  read_bank;
    reg         read_last;

    wire [12:0] limit = (unload_count > 13'd4096) ? 13'd4096 : unload_count;
    wire        fifo_pop;

    // Reuse a credit in the cycle that it returns, so that four cover the read loop
    wire        issue = unload_active & ((credits != 3'd0) | fifo_pop);

    assign unload_issue = issue;

    always @(posedge clk) begin
        if (!rst_n) begin
            unload_active <= 1'b0;
            remaining <= 13'd0;
            unload_index <= 12'd0;
            credits <= FIFO_DEPTH;
            unload_valid <= 1'b0;
            read_bank <= 4'd0;
            read_last <= 1'b0;
            unload_done <= 1'b0;
        end else begin
            if (unload_start) begin
                unload_active <= (limit != 13'd0);
                remaining <= limit;
                unload_index <= 12'd0;
            end else if (issue) begin
                unload_active <= (remaining != 13'd1);
                remaining <= remaining - 13'd1;
                unload_index <= unload_index + 12'd1;
            end
            credits <= credits - {2'b00, issue} + {2'b00, fifo_pop};
            unload_valid <= issue;
            read_bank <= unload_index[3:0];
            read_last <= (remaining == 13'd1);
            unload_done <= port_last_accept | (unload_start & (limit == 13'd0));
        end
    end

    // Follow each read to the read-data registers
    reg       sent_valid;
    reg [3:0] sent_bank;
    reg       sent_last;
    reg       fetched_valid;
    reg [3:0] fetched_bank;
    reg       fetched_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            sent_valid <= 1'b0;
            fetched_valid <= 1'b0;
        end else begin
            sent_valid <= unload_valid;
            fetched_valid <= sent_valid;
        end
    end

    always @(posedge clk) begin
        sent_bank <= read_bank;
        sent_last <= read_last;
        fetched_bank <= sent_bank;
        fetched_last <= sent_last;
    end

    reg [63:0] read_word;
    integer    bank;

    always @* begin
        read_word = 64'd0;
        for (bank = 0; bank < 16; bank = bank + 1)
            read_word = read_word | (bank_read_data[64*bank +: 64] & {64{fetched_bank == bank[3:0]}});
    end

    // Queue words in front of the output slice
    reg  [1:0]   write_pointer;
    reg  [1:0]   read_pointer;
    reg  [2:0]   fifo_count;
    wire [259:0] fifo_words;
    wire         fifo_write = fetched_valid;

    genvar entry;
    generate
        for (entry = 0; entry < FIFO_DEPTH; entry = entry + 1) begin : queue
            reg [64:0] word;
            wire       entry_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (fifo_write & (write_pointer == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= {fetched_last, read_word};
            end

            assign fifo_words[65*entry+64 -: 65] = word;
        end
    endgenerate

    wire [64:0] head = fifo_words[65*read_pointer +: 65];

    assign out_valid = (fifo_count != 3'd0);
    assign out_data = head[63:0];
    assign out_last = head[64];
    assign fifo_pop = out_valid & out_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            if (fifo_write)
                write_pointer <= write_pointer + 2'd1;
            if (fifo_pop)
                read_pointer <= read_pointer + 2'd1;
            fifo_count <= fifo_count + {2'b00, fifo_write} - {2'b00, fifo_pop};
        end
    end

endmodule
