// Lane clock-crossing FIFO

module rx_fifo (
    input  logic        rx_clk,
    input  logic        rx_rst,
    input  logic [31:0] rx_data,
    input  logic        core_clk,
    input  logic        lane_rst,
    output logic        word_valid,
    output logic [31:0] word_data,
    output logic [19:0] word_count
);

    logic [31:0] entries [8];
    logic [3:0]  write_binary;
    logic [3:0]  write_gray;
    logic [3:0]  write_binary_next;
    logic        read_reset_seen;

    logic [3:0]  write_gray_core;
    logic [3:0]  write_binary_core;
    logic [3:0]  read_binary;
    logic [3:0]  read_gray;
    logic        read_now;
    logic        read_in_reset;

    // Write every rx word straight from the pins
    always_ff @(posedge rx_clk) begin
        if (!rx_rst) begin
            entries[write_binary[2:0]] <= rx_data;
        end
    end

    assign write_binary_next = write_binary + 4'd1;

    // Advance the write pointer
    // In reset the pointer is cleared only once the read side is seen to be
    // in reset too, because a jump of several Gray bits would be read as a
    // burst of stale words by a read side that is still running.
    always_ff @(posedge rx_clk) begin
        if (rx_rst) begin
            if (read_reset_seen) begin
                write_binary <= '0;
                write_gray   <= '0;
            end
        end else begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    sync_2ff #(
        .WIDTH (1)
    ) read_reset_sync (
        .clk (rx_clk),
        .d   (read_in_reset),
        .q   (read_reset_seen)
    );

    // Bring the write pointer into the core domain
    sync_2ff #(
        .WIDTH (4)
    ) write_pointer_sync (
        .clk (core_clk),
        .d   (write_gray),
        .q   (write_gray_core)
    );

    // Convert Gray to binary
    assign write_binary_core[3] = write_gray_core[3];
    assign write_binary_core[2] = ^write_gray_core[3:2];
    assign write_binary_core[1] = ^write_gray_core[3:1];
    assign write_binary_core[0] = ^write_gray_core[3:0];

    assign read_gray = read_binary ^ (read_binary >> 1);

    // Read at most every second cycle
    assign read_now = !lane_rst && !word_valid && (read_gray != write_gray_core);

    always_ff @(posedge core_clk) begin
        read_in_reset <= lane_rst;
    end

    // Track the write pointer in reset, then read
    always_ff @(posedge core_clk) begin
        if (lane_rst) begin
            read_binary <= write_binary_core;
            word_valid  <= 1'b0;
            word_count  <= '0;
        end else begin
            if (read_now) begin
                read_binary <= read_binary + 4'd1;
            end
            word_valid <= read_now;
            word_count <= word_count + {19'd0, word_valid};
        end
    end

    // Capture the entry, which has been stable since before its pointer was seen
    always_ff @(posedge core_clk) begin
        if (read_now) begin
            word_data <= entries[read_binary[2:0]];
        end
    end

endmodule
