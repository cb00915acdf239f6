// Lane front-end testbench

`timescale 1ps / 1ps

module lane_front_tb;

    localparam int CORE_PERIOD = 1000;
    localparam int MAX_WORDS   = 8192;
    localparam int MAX_ITEMS   = 4096;

    int rx_period    = 3215;
    int header_limit = 16;

    // Case files
    logic [31:0]  config_words [9];
    logic [31:0]  line [MAX_WORDS];
    logic [127:0] descriptors [MAX_ITEMS];
    logic [54:0]  headers [MAX_ITEMS];
    logic [48:0]  payload [MAX_ITEMS];

    logic        cfg_enable;
    logic        cfg_bypass;
    logic [31:0] cfg_pattern;
    logic [3:0]  cfg_threshold;
    logic [7:0]  cfg_tolerance;
    int          line_length;
    int          descriptor_count;
    int          header_count;
    int          payload_count;

    // Clocks and resets
    logic core_clk = 1'b0;
    logic rx_clk   = 1'b0;
    logic core_rst_n = 1'b0;
    logic rx_rst_n   = 1'b0;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    always begin
        #(rx_period / 2);
        rx_clk = 1'b1;
        #(rx_period - rx_period / 2);
        rx_clk = 1'b0;
    end

    logic rx_rst_n_sync;
    logic core_rst_n_sync;
    logic lane_rx_rst_n_sync;
    logic rx_rst;
    logic lane_rst;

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

    logic core_rst;

    always_ff @(posedge core_clk) begin
        core_rst <= !core_rst_n_sync;
        lane_rst <= !core_rst_n_sync || !lane_rx_rst_n_sync;
    end

    // Front end
    logic [31:0] rx_data;
    logic        word_valid;
    logic [31:0] word_data;
    logic [19:0] word_count;
    logic        search_enable;
    logic [31:0] previous_word;
    logic        search_done;
    logic        match_found;
    logic [4:0]  match_offset;
    logic        head_valid = 1'b0;
    logic [19:0] head_target;
    logic [9:0]  head_onu_id;
    logic [9:0]  head_codewords;
    logic [7:0]  head_last_length;
    logic [57:0] head_seed;
    logic        head_pop;
    logic        head_missed;
    logic        burst_start;
    logic        data_advance;
    logic [9:0]  expected_onu_id;
    logic        ev_found;
    logic [31:0] aligned_data;
    logic        pay_valid;
    logic [31:0] pay_data;
    logic        pay_first;
    logic        pay_last;
    logic [2:0]  pay_bytes;
    logic [7:0]  pay_length;
    logic        pay_burst_first;
    logic        pay_burst_last;
    logic        pay_bypass;
    logic        hdr_valid;
    logic [31:0] hdr_data;
    logic        hdr_hec_ok;
    logic        hdr_onu_match;
    logic        hdr_missed;
    logic        ev_hec_fail;
    logic        ev_onu_mismatch;

    rx_fifo fifo (
        .rx_clk     (rx_clk),
        .rx_rst     (rx_rst),
        .rx_data    (rx_data),
        .core_clk   (core_clk),
        .lane_rst   (lane_rst),
        .word_valid (word_valid),
        .word_data  (word_data),
        .word_count (word_count)
    );

    delim_search search (
        .clk           (core_clk),
        .rst           (lane_rst),
        .scan_en       (1'b0),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .cfg_pattern   (cfg_pattern),
        .cfg_threshold (cfg_threshold),
        .search_enable (search_enable),
        .previous_word (previous_word),
        .search_done   (search_done),
        .match_found   (match_found),
        .match_offset  (match_offset)
    );

    burst_ctrl control (
        .clk              (core_clk),
        .rst              (lane_rst),
        .word_valid       (word_valid),
        .word_count       (word_count),
        .search_enable    (search_enable),
        .search_done      (search_done),
        .match_found      (match_found),
        .head_valid       (head_valid),
        .head_target      (head_target),
        .head_onu_id      (head_onu_id),
        .head_codewords   (head_codewords),
        .head_last_length (head_last_length),
        .head_pop         (head_pop),
        .head_missed      (head_missed),
        .cfg_enable       (cfg_enable),
        .cfg_bypass       (cfg_bypass),
        .cfg_tolerance    (cfg_tolerance),
        .burst_start      (burst_start),
        .data_advance     (data_advance),
        .expected_onu_id  (expected_onu_id),
        .ev_found         (ev_found),
        .pay_valid        (pay_valid),
        .pay_first        (pay_first),
        .pay_last         (pay_last),
        .pay_bytes        (pay_bytes),
        .pay_length       (pay_length),
        .pay_burst_first  (pay_burst_first),
        .pay_burst_last   (pay_burst_last),
        .pay_bypass       (pay_bypass)
    );

    burst_align align (
        .clk           (core_clk),
        .burst_start   (burst_start),
        .match_offset  (match_offset),
        .previous_word (previous_word),
        .word_data     (word_data),
        .aligned_data  (aligned_data)
    );

    descrambler descramble (
        .clk          (core_clk),
        .burst_start  (burst_start),
        .seed         (head_seed),
        .data_advance (data_advance),
        .aligned_data (aligned_data),
        .pay_data     (pay_data)
    );

    hdr_check header_check (
        .clk             (core_clk),
        .rst             (core_rst),
        .lane_rst        (lane_rst),
        .pay_valid       (pay_valid),
        .pay_first       (pay_first),
        .pay_burst_first (pay_burst_first),
        .pay_data        (pay_data),
        .expected_onu_id (expected_onu_id),
        .head_pop        (head_pop),
        .head_missed     (head_missed),
        .hdr_valid       (hdr_valid),
        .hdr_data        (hdr_data),
        .hdr_hec_ok      (hdr_hec_ok),
        .hdr_onu_match   (hdr_onu_match),
        .hdr_missed      (hdr_missed),
        .ev_hec_fail     (ev_hec_fail),
        .ev_onu_mismatch (ev_onu_mismatch)
    );

    // Drive the line
    // Before the line starts, the lane sees the complement of its first word,
    // so the first line word can be told apart.
    int      line_index = -1;
    realtime capture_time [MAX_WORDS];

    assign rx_data = line_index < 0 ? ~line[0] : (line_index < line_length ? line[line_index] : 32'd0);

    always @(posedge rx_clk) begin
        if (line_index >= 0) begin
            if (line_index < MAX_WORDS) begin
                capture_time[line_index] = $realtime;
            end
            line_index <= line_index + 1;
        end
    end

    // Learn the word count of line word 0
    logic        base_known = 1'b0;
    logic [19:0] base_count;

    always @(posedge core_clk) begin
        if (word_valid && !base_known && line_index >= 0 && word_data == line[0]) begin
            base_known <= 1'b1;
            base_count <= word_count;
        end
    end

    // Present descriptor heads like desc_queue, the next one in the cycle after a pop
    int head_index = 0;
    int pops = 0;

    always @(posedge core_clk) begin
        if (head_pop && head_valid) begin
            head_index = head_index + 1;
            pops++;
        end
        head_valid <= base_known && head_index < descriptor_count;
        if (head_index < descriptor_count) begin
            head_target      <= base_count + descriptors[head_index][115:96];
            head_onu_id      <= descriptors[head_index][85:76];
            head_codewords   <= descriptors[head_index][75:66];
            head_last_length <= descriptors[head_index][65:58];
            head_seed        <= descriptors[head_index][57:0];
        end
    end

    // Check the streams
    int    errors = 0;
    int    header_index = 0;
    int    payload_index = 0;
    int    found_events = 0;
    int    hec_events = 0;
    int    onu_events = 0;
    int    expected_found = 0;
    int    expected_hec = 0;
    int    expected_onu = 0;
    logic  pay_valid_q = 1'b0;
    logic  word_valid_q = 1'b0;
    real   latency;
    real   latency_worst = 0.0;
    real   latency_best = 1.0e9;
    int    latency_samples = 0;
    string case_name;
    int    start_with_word = 0;
    int    start_with_pending = 0;
    int    start_before_word = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 10) begin
            $display("FAIL %s at %0t ps: %s", case_name, $time, message);
        end
    endtask

    always @(posedge core_clk) begin
        pay_valid_q  <= pay_valid;
        word_valid_q <= word_valid;
        if (pay_valid && pay_valid_q) begin
            fail("pay_valid high in two consecutive cycles");
        end
        if (word_valid && word_valid_q) begin
            fail("word_valid high in two consecutive cycles");
        end
        if (ev_found) begin
            found_events++;
        end

        // Note how the first data word met the match
        if (burst_start) begin
            if (word_valid) start_with_word++;
            else if (data_advance) start_with_pending++;
            else start_before_word++;
        end
        if (ev_hec_fail) begin
            hec_events++;
        end
        if (ev_onu_mismatch) begin
            onu_events++;
        end

        // Header events in descriptor order
        if (hdr_valid) begin
            if (header_index >= header_count) begin
                fail("header event beyond those expected");
            end else begin
                logic [54:0] expected;
                expected = headers[header_index];
                if (hdr_missed != expected[54] || hdr_hec_ok != expected[53] ||
                    hdr_onu_match != expected[52] || hdr_data != expected[51:20]) begin
                    fail($sformatf("header %0d: missed %0d hec_ok %0d onu_match %0d data %08x, expected %0d %0d %0d %08x",
                                   header_index, hdr_missed, hdr_hec_ok, hdr_onu_match, hdr_data,
                                   expected[54], expected[53], expected[52], expected[51:20]));
                end

                // Latency from the capture of the word holding the header's last bit
                if (!expected[54]) begin
                    latency = ($realtime - CORE_PERIOD - capture_time[expected[12:0]]) / CORE_PERIOD;
                    latency_samples++;
                    if (latency > latency_worst) latency_worst = latency;
                    if (latency < latency_best) latency_best = latency;
                    if (latency > header_limit) begin
                        fail($sformatf("header %0d latency %0.2f core cycles", header_index, latency));
                    end
                end
            end
            header_index++;
        end

        // Payload words in order
        if (pay_valid) begin
            if (payload_index >= payload_count) begin
                fail("payload word beyond those expected");
            end else begin
                logic [48:0] expected;
                expected = payload[payload_index];
                if (pay_data != expected[31:0] || pay_first != expected[48] || pay_last != expected[47] ||
                    pay_bytes != expected[46:44]) begin
                    fail($sformatf("payload %0d: data %08x first %0d last %0d bytes %0d, expected %08x %0d %0d %0d",
                                   payload_index, pay_data, pay_first, pay_last, pay_bytes,
                                   expected[31:0], expected[48], expected[47], expected[46:44]));
                end
                if (pay_first && (pay_length != expected[43:36] || pay_burst_first != expected[35] ||
                                  pay_burst_last != expected[34] || pay_bypass != expected[33])) begin
                    fail($sformatf("payload %0d: length %0d burst_first %0d burst_last %0d bypass %0d, expected %0d %0d %0d %0d",
                                   payload_index, pay_length, pay_burst_first, pay_burst_last, pay_bypass,
                                   expected[43:36], expected[35], expected[34], expected[33]));
                end
            end
            payload_index++;
        end

        // Control outputs are known once their reset ends
        // The xor reduction is used because Icarus reports $isunknown of a
        // concatenation as set even when every bit is known. The header
        // check is cleared by the core reset alone.
        if (core_rst_n && !lane_rst && (^{word_valid, search_enable, search_done, match_found,
                                                   head_pop, head_missed, burst_start, data_advance,
                                                   ev_found, pay_valid}) === 1'bx) begin
            fail("control output unknown after reset");
        end
        if (core_rst_n && !core_rst && (^{hdr_valid, hdr_missed, hdr_hec_ok, hdr_onu_match,
                                          ev_hec_fail, ev_onu_mismatch}) === 1'bx) begin
            fail("header output unknown after the core reset");
        end

        if (head_pop && !cfg_enable) begin
            fail("descriptor popped while the lane is disabled");
        end
    end

    initial begin
        string folder;
        if (!$value$plusargs("case=%s", folder)) begin
            $display("FAIL lane_front_tb: no +case=folder");
            $finish;
        end
        case_name = folder;
        void'($value$plusargs("rx_period=%d", rx_period));
        void'($value$plusargs("header_limit=%d", header_limit));
        $readmemh({folder, "/config.hex"}, config_words);
        cfg_enable       = config_words[0][0];
        cfg_bypass       = config_words[1][0];
        cfg_pattern      = config_words[2];
        cfg_threshold    = config_words[3][3:0];
        cfg_tolerance    = config_words[4][7:0];
        line_length      = config_words[5];
        descriptor_count = config_words[6];
        header_count     = config_words[7];
        payload_count    = config_words[8];
        if (line_length > MAX_WORDS || descriptor_count > MAX_ITEMS || header_count > MAX_ITEMS ||
            payload_count > MAX_ITEMS || line_length == 0) begin
            $display("FAIL lane_front_tb: case %s does not fit the bench", folder);
            $finish;
        end
        $readmemh({folder, "/line.hex"}, line, 0, line_length - 1);
        if (descriptor_count > 0) $readmemh({folder, "/descriptors.hex"}, descriptors, 0, descriptor_count - 1);
        if (header_count > 0) $readmemh({folder, "/headers.hex"}, headers, 0, header_count - 1);
        if (payload_count > 0) $readmemh({folder, "/payload.hex"}, payload, 0, payload_count - 1);
        for (int i = 0; i < header_count; i++) begin
            if (!headers[i][54]) begin
                expected_found++;
                if (!headers[i][53]) expected_hec++;
                if (!headers[i][52]) expected_onu++;
            end
        end
        $display("progress: case %s, %0d words, %0d descriptors", folder, line_length, descriptor_count);

        // Leave reset, then start the line
        #(20 * CORE_PERIOD);
        core_rst_n = 1'b1;
        rx_rst_n   = 1'b1;
        #(30 * CORE_PERIOD);
        @(negedge rx_clk);
        line_index = 0;

        while (line_index < line_length) begin
            #(200 * rx_period);
            $display("progress: word %0d of %0d, %0d headers, %0d payload words",
                     line_index, line_length, header_index, payload_index);
        end
        #(40 * CORE_PERIOD);

        if (!base_known) fail("line word 0 never read");
        if (header_index != header_count) fail($sformatf("%0d header events, expected %0d", header_index, header_count));
        if (payload_index != payload_count) fail($sformatf("%0d payload words, expected %0d", payload_index, payload_count));
        if (pops != header_count) fail($sformatf("%0d descriptors popped, expected %0d", pops, header_count));
        if (found_events != expected_found) fail($sformatf("%0d found events, expected %0d", found_events, expected_found));
        if (hec_events != expected_hec) fail($sformatf("%0d HEC failures, expected %0d", hec_events, expected_hec));
        if (onu_events != expected_onu) fail($sformatf("%0d ONU mismatches, expected %0d", onu_events, expected_onu));

        if (latency_samples > 0) begin
            $display("FIGURE header_cycles %0.2f", latency_worst);
            $display("summary: %0d headers, latency %0.2f to %0.2f core cycles", latency_samples, latency_best, latency_worst);
            $display("summary: first data word read with the match %0d, one cycle before %0d, after %0d",
                     start_with_word, start_with_pending, start_before_word);
        end
        if (errors == 0) begin
            $display("PASS lane_front_tb %s", folder);
        end else begin
            $display("FAIL lane_front_tb %s: %0d errors", folder, errors);
        end
        $finish;
    end

endmodule
