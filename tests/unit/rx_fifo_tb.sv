// rx_fifo testbench

`timescale 1ps / 1ps

module rx_fifo_tb;

    localparam int CORE_HALF = 500;
    localparam int RX_HALF   = 1607;
    localparam int MAX_WORDS = 1 << 16;

    logic core_clk = 1'b0;
    logic rx_clk   = 1'b0;
    logic rx_clock_running = 1'b1;
    logic core_rst_n = 1'b0;
    logic rx_rst_n   = 1'b0;

    logic        rx_rst_n_sync;
    logic        core_rst_n_sync;
    logic        lane_rx_rst_n_sync;
    logic        rx_rst;
    logic        lane_rst;
    logic [31:0] rx_data = '0;
    logic        word_valid;
    logic [31:0] word_data;
    logic [19:0] word_count;

    // Clocks
    always #(CORE_HALF) core_clk = ~core_clk;

    always begin
        #(RX_HALF);
        if (rx_clock_running) begin
            rx_clk = ~rx_clk;
        end
    end

    // Reset structure as in the lane
    reset_sync rx_reset_sync (
        .clk       (rx_clk),
        .rst_n_in  (rx_rst_n),
        .test_mode (1'b0),
        .rst_n_out (rx_rst_n_sync)
    );

    reset_sync core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n_sync)
    );

    reset_sync lane_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (rx_rst_n_sync),
        .test_mode (1'b0),
        .rst_n_out (lane_rx_rst_n_sync)
    );

    always_ff @(posedge rx_clk) begin
        rx_rst <= !rx_rst_n_sync;
    end

    always_ff @(posedge core_clk) begin
        lane_rst <= !core_rst_n_sync || !lane_rx_rst_n_sync;
    end

    rx_fifo dut (
        .rx_clk     (rx_clk),
        .rx_rst     (rx_rst),
        .rx_data    (rx_data),
        .core_clk   (core_clk),
        .lane_rst   (lane_rst),
        .word_valid (word_valid),
        .word_data  (word_data),
        .word_count (word_count)
    );

    // Drive a numbered word on every rx edge
    realtime capture_time [MAX_WORDS];
    bit      written [MAX_WORDS];

    always @(posedge rx_clk) begin
        capture_time[rx_data] = $realtime;
        written[rx_data] = !rx_rst;
        rx_data <= rx_data + 32'd1;
    end

    // Check the read side
    int      errors = 0;
    int      words_read = 0;
    int      releases = 0;
    logic    after_release = 1'b0;
    logic    lane_rst_q = 1'b1;
    logic    word_valid_q = 1'b0;
    logic [31:0] last_word = '0;
    logic [19:0] expected_count = '0;
    realtime release_time = 0;
    real     latency;
    real     latency_min = 1.0e9;
    real     latency_max = 0.0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 10) begin
            $display("FAIL at %0t ps: %s", $time, message);
        end
    endtask

    // Find the first word written after a time
    function automatic logic [31:0] first_word_after(input realtime moment);
        logic [31:0] index;
        logic [31:0] first;
        index = rx_data;
        first = rx_data;
        while (index > 0 && capture_time[index - 1] > moment) begin
            index--;
            if (written[index]) begin
                first = index;
            end
        end
        return first;
    endfunction

    always @(posedge core_clk) begin
        lane_rst_q   <= lane_rst;
        word_valid_q <= word_valid;

        // Note the edge at which lane_rst fell, one cycle back
        if (lane_rst_q && !lane_rst) begin
            release_time  = $realtime - 2 * CORE_HALF;
            after_release = 1'b1;
            releases++;
        end

        // The cycle in which lane_rst rises is discarded by every unit
        if (lane_rst && lane_rst_q && word_valid) begin
            fail("word_valid high in reset");
        end
        if (word_valid && word_valid_q) begin
            fail("word_valid high in two consecutive cycles");
        end

        if (word_valid) begin
            words_read++;
            latency = ($realtime - capture_time[word_data]) / (2.0 * CORE_HALF);
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;

            if (after_release) begin
                // First word after a reset: no stale word, no word lost
                if (capture_time[word_data] < release_time - 4.0 * (2 * CORE_HALF)) begin
                    fail($sformatf("stale word %0d captured %0t ps before the release at %0t ps",
                                   word_data, release_time - capture_time[word_data], release_time));
                end
                if (word_data > first_word_after(release_time)) begin
                    fail($sformatf("words lost after the release at %0t ps: first read %0d captured at %0t ps, word %0d captured at %0t ps",
                                   release_time, word_data, capture_time[word_data],
                                   first_word_after(release_time), capture_time[first_word_after(release_time)]));
                end
                if (word_count != 20'd0) begin
                    fail($sformatf("word count %0d after reset", word_count));
                end
                expected_count = 20'd1;
                after_release  = 1'b0;
            end else begin
                if (word_data != last_word + 32'd1) begin
                    fail($sformatf("word %0d follows %0d", word_data, last_word));
                end
                if (word_count != expected_count) begin
                    fail($sformatf("word count %0d, expected %0d", word_count, expected_count));
                end
                expected_count = expected_count + 20'd1;
            end
            last_word = word_data;
        end
    end

    // Stimulus helpers
    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic random_delay(input int max_ps);
        #($urandom_range(max_ps, 1));
    endtask

    task automatic expect_progress(input string phase, input int count);
        int words_before;
        words_before = words_read;
        core_cycles(count);
        if (words_read - words_before < count / 4) begin
            fail($sformatf("%s: only %0d words in %0d cycles", phase, words_read - words_before, count));
        end
        $display("progress: %s, %0d words read", phase, words_read - words_before);
    endtask

    int seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        // Power-up with both resets
        #(40 * CORE_HALF);
        core_rst_n = 1'b1;
        random_delay(3000);
        rx_rst_n = 1'b1;
        expect_progress("power-up", 400);

        // Lane reset alone, mid-traffic
        for (int i = 0; i < 20; i++) begin
            random_delay(3000);
            rx_rst_n = 1'b0;
            #($urandom_range(6, 4) * 2 * RX_HALF);
            random_delay(3000);
            rx_rst_n = 1'b1;
            expect_progress("rx reset alone", 80 + $urandom_range(40));
        end

        // Core reset alone, mid-traffic
        for (int i = 0; i < 20; i++) begin
            random_delay(3000);
            core_rst_n = 1'b0;
            #($urandom_range(12, 4) * 2 * CORE_HALF);
            random_delay(1000);
            core_rst_n = 1'b1;
            expect_progress("core reset alone", 80 + $urandom_range(40));
        end

        // Lane reset with the rx clock stopped
        for (int i = 0; i < 10; i++) begin
            random_delay(3000);
            rx_rst_n = 1'b0;
            #(5 * 2 * RX_HALF);
            rx_clock_running = 1'b0;
            #($urandom_range(200000, 20000));
            rx_clock_running = 1'b1;
            #($urandom_range(4, 1) * 2 * RX_HALF);
            rx_rst_n = 1'b1;
            expect_progress("rx reset with clock stopped", 100);
        end

        // Overlapping resets in both orders
        for (int i = 0; i < 20; i++) begin
            random_delay(3000);
            if (i % 2 == 0) begin
                core_rst_n = 1'b0;
                random_delay(5000);
                rx_rst_n = 1'b0;
            end else begin
                rx_rst_n = 1'b0;
                random_delay(5000);
                core_rst_n = 1'b0;
            end
            #(6 * 2 * RX_HALF);
            if ($urandom_range(1) == 1) begin
                core_rst_n = 1'b1;
                random_delay(8000);
                rx_rst_n = 1'b1;
            end else begin
                rx_rst_n = 1'b1;
                random_delay(8000);
                core_rst_n = 1'b1;
            end
            expect_progress("overlapping resets", 100);
        end

        // Short lane resets in quick succession
        for (int i = 0; i < 20; i++) begin
            random_delay(20000);
            rx_rst_n = 1'b0;
            #(4 * 2 * RX_HALF);
            rx_rst_n = 1'b1;
        end
        expect_progress("repeated rx resets", 200);

        $display("summary: %0d words read, %0d releases, FIFO latency %0.2f to %0.2f core cycles",
                 words_read, releases, latency_min, latency_max);
        if (errors == 0) begin
            $display("PASS rx_fifo_tb");
        end else begin
            $display("FAIL rx_fifo_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
