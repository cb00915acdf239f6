// Lane event timing bench

`timescale 1ps / 1ps

module lane_events_tb;

    import fec_pkg::*;

    localparam logic [31:0] DELIMITER      = 32'hb6ab31e0;
    localparam int          START          = 30;
    localparam int          RELEASE_EDGE   = 10;
    localparam longint      CORE_RELEASE   = 20500;
    localparam longint      DESC_OFFER     = 99500;
    localparam int          HIGH_THRESHOLD = 10;

`include "bettong_fec_bench.svh"

    // Clocks
    always #500 core_clk = !core_clk;

    int     rx_half  [4] = '{1607, 1608, 1606, 1609};
    bit     rx_run   [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
    bit     rx_idle  [4];
    longint rx_start [4];
    int     rx_edges [4];

    function automatic longint edge_time(input int lane, input int number);
        return rx_start[lane] + rx_half[lane] + longint'(number - 1) * 2 * rx_half[lane];
    endfunction

    // Line words by capture edge, noise elsewhere
    logic [31:0] line_words [4][$];
    int          line_first [4];

    for (genvar n = 0; n < 4; n++) begin : g_lane
        initial begin
            forever begin
                rx_idle[n] = 1'b1;
                wait (rx_run[n]);
                rx_idle[n] = 1'b0;
                while (rx_run[n]) begin
                    #(rx_half[n]) rx_clk[n] = 1'b1;
                    #(rx_half[n]) rx_clk[n] = 1'b0;
                end
            end
        end

        // Drive the word that the next rising edge captures
        always @(posedge rx_clk[n]) begin
            int index;
            rx_edges[n]++;
            if (longint'($time) != edge_time(n, rx_edges[n])) begin
                fail($sformatf("lane %0d edge %0d is off its period", n, rx_edges[n]));
            end
            #100;
            index = rx_edges[n] + 1 - line_first[n];
            if (index >= 0 && index < line_words[n].size()) begin
                rx_data[n] = line_words[n][index];
            end else begin
                rx_data[n] = $urandom;
            end
        end
    end

    // Header events and delivered words
    typedef struct {
        longint      at;
        logic [31:0] data;
        logic        hec_ok;
        logic        onu_match;
        logic        missed;
    } header_event_t;

    header_event_t headers   [4][$];
    word_t         delivered [4][$];
    bit            watching;

    always @(negedge core_clk) begin
        if (watching) begin
            for (int n = 0; n < 4; n++) begin
                if ($isunknown(hdr_valid[n]) || $isunknown(out_valid[n])) begin
                    fail($sformatf("lane %0d valid is unknown", n));
                end
                if (hdr_valid[n] === 1'b1) begin
                    header_event_t event_seen;
                    event_seen.at        = $time;
                    event_seen.data      = hdr_data[n];
                    event_seen.hec_ok    = hdr_hec_ok[n];
                    event_seen.onu_match = hdr_onu_match[n];
                    event_seen.missed    = hdr_missed[n];
                    headers[n].push_back(event_seen);
                end
                if (out_valid[n] === 1'b1) begin
                    word_t word_seen;
                    word_seen.data   = out_data[n];
                    word_seen.bytes  = out_bytes[n];
                    word_seen.sob    = out_sob[n];
                    word_seen.eob    = out_eob[n];
                    word_seen.eoc    = out_eoc[n];
                    word_seen.status = out_status[n];
                    delivered[n].push_back(word_seen);
                end
            end
        end
    end

    // Trial context for messages
    string  trial;
    string  failed_trial;
    int     failed_trials;
    longint origin;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            if (trial != failed_trial) begin
                failed_trial = trial;
                failed_trials++;
            end
            fail({trial, ": ", message});
        end
    endtask

    // Reset the core and one lane, restarting the lane clock at a set phase
    // Restarting from a core rising edge makes every trial of one phase replay
    // the same clock timing, so a target word calibrated once stays exact.
    task automatic begin_trial(input int lane, input int phase);
        @(negedge core_clk);
        core_rst_n     = 1'b0;
        rx_rst_n[lane] = 1'b0;
        desc_valid     = 1'b0;
        cfg_in_valid   = 1'b0;
        rx_run[lane]   = 1'b0;
        wait (rx_idle[lane]);
        line_words[lane].delete();
        line_first[lane] = 0;
        repeat (4) @(posedge core_clk);
        origin = $time;

        #(phase);
        rx_start[lane] = $time;
        rx_edges[lane] = 0;
        rx_run[lane]   = 1'b1;

        // Release the core, then the lane on a falling edge of its clock
        #(origin + CORE_RELEASE - longint'($time));
        core_rst_n = 1'b1;
        wait (rx_edges[lane] == RELEASE_EDGE);
        @(negedge rx_clk[lane]);
        rx_rst_n[lane] = 1'b1;

        for (int n = 0; n < 4; n++) begin
            headers[n].delete();
            delivered[n].delete();
        end
    endtask

    task automatic configure(input int lane, input logic [31:0] delimiter, input int threshold, input int tolerance);
        write_register(2'(lane), REG_DELIMITER, delimiter);
        write_register(2'(lane), REG_THRESHOLD, 32'(threshold));
        write_register(2'(lane), REG_TOLERANCE, 32'(tolerance));
        write_register(2'(lane), REG_CONTROL, 32'd1);
        check(longint'($time) < origin + DESC_OFFER, "configuration ran past the descriptor slot");
    endtask

    // Offer the descriptor on a falling edge at a fixed time in the trial
    task automatic offer_descriptor(input int lane, input logic [9:0] onu_id, input logic [57:0] seed,
                                    input int codewords, input int last_length);
        #(origin + DESC_OFFER - longint'($time));
        desc_valid       = 1'b1;
        desc_lane        = 2'(lane);
        desc_onu_id      = onu_id;
        desc_start       = 16'(START);
        desc_codewords   = 10'(codewords);
        desc_last_length = 8'(last_length);
        desc_seed        = seed;
        check(desc_ready[lane] === 1'b1, "descriptor not taken at its first edge");
        #1000;
        desc_valid = 1'b0;
    endtask

    // Write a register so that its data word transfers at a given rising edge
    task automatic write_at(input int lane, input logic [7:0] address, input logic [31:0] value, input longint transfer);
        check(transfer - 1500 >= longint'($time), "write slot already passed");
        #(transfer - 1500 - longint'($time));
        cfg_in_valid = 1'b1;
        cfg_in_data  = {2'd1, 2'(lane), 20'd0, address};
        cfg_in_first = 1'b1;
        cfg_in_last  = 1'b0;
        check(cfg_in_ready === 1'b1, "command word of the timed write not taken");
        #1000;
        cfg_in_data  = value;
        cfg_in_first = 1'b0;
        cfg_in_last  = 1'b1;
        check(cfg_in_ready === 1'b1, "data word of the timed write not taken");
        #1000;
        cfg_in_valid = 1'b0;
        cfg_in_last  = 1'b0;
    endtask

    task automatic wait_header(input int lane, input longint limit);
        while (headers[lane].size() == 0 && longint'($time) < limit) begin
            @(negedge core_clk);
        end
    endtask

    // Capture time of a lane edge from the trial origin, which is a rising core edge
    function automatic longint capture_offset(input int lane, input int phase, input int number);
        return phase + rx_half[lane] + longint'(number - 1) * 2 * rx_half[lane];
    endfunction

    // Time from a write's data transfer, on a rising edge some steps back, to the capture of a lane edge
    function automatic longint write_lead(input int lane, input int phase, input int number, input int step);
        return capture_offset(lane, phase, number) % 1000 + 1000 * step;
    endfunction

    function automatic longint rising_before(input longint moment);
        return moment - (moment - 500) % 1000;
    endfunction

    // Line bits from the first bit of word target - 2
    logic line_bits [$];

    function automatic void make_line(input logic [31:0] delimiter, input int position, input logic stream [$]);
        line_bits.delete();
        for (int i = 0; i < 32 + position; i++) begin
            line_bits.push_back(1'($urandom));
        end
        for (int i = 31; i >= 0; i--) begin
            line_bits.push_back(delimiter[i]);
        end
        foreach (stream[i]) begin
            line_bits.push_back(stream[i]);
        end
        while (line_bits.size() % 32 != 0) begin
            line_bits.push_back(1'($urandom));
        end
    endfunction

    // Window ending at a position of a line word, word 2 being the target
    // A position above 32 reaches into the next word, which gives the bits after a window.
    function automatic logic [31:0] window(input int word, input int position);
        logic [31:0] value;
        int          last;
        last = 32 * word + position - 1;
        for (int i = 0; i < 32; i++) begin
            value[31 - i] = line_bits[last - 31 + i];
        end
        return value;
    endfunction

    function automatic logic [31:0] header_after(input int position, input logic [57:0] seed);
        return window(2, position + 32) ^ seed[57:26];
    endfunction

    // Check that a pattern occurs in the three words around the target only at the given position
    function automatic bit only_at(input logic [31:0] pattern, input int position);
        for (int word = 1; word <= 3; word++) begin
            for (int p = 1; p <= 32; p++) begin
                if ((window(word, p) == pattern) != (word == 2 && p == position)) begin
                    return 1'b0;
                end
            end
        end
        return 1'b1;
    endfunction

    task automatic place_line(input int lane, input int first_edge);
        logic [31:0] word;
        line_words[lane].delete();
        for (int w = 0; w < line_bits.size() / 32; w++) begin
            for (int i = 0; i < 32; i++) begin
                word[31 - i] = line_bits[32 * w + i];
            end
            line_words[lane].push_back(word);
        end
        line_first[lane] = first_edge;
    endtask

    function automatic bit header_good(input logic [31:0] header);
        return make_header(header[31:22], header[21:13]) == header;
    endfunction

    function automatic bit same_word(input word_t a, input word_t b);
        return a.data == b.data && a.bytes == b.bytes && a.sob == b.sob && a.eob == b.eob
            && a.eoc == b.eoc && a.status == b.status;
    endfunction

    function automatic bit abort_marker(input word_t word);
        return word.data == 32'd0 && word.bytes == 3'd0 && word.status == 3'd6
            && word.sob && word.eob && word.eoc;
    endfunction

    task automatic check_other_lanes_quiet(input int lane);
        for (int n = 0; n < 4; n++) begin
            if (n != lane) begin
                check(headers[n].size() == 0 && delivered[n].size() == 0,
                      $sformatf("lane %0d produced output", n));
            end
        end
    endtask

    // Start a trial with one burst whose delimiter ends in the target word
    task automatic start_burst(input int lane, input int phase, input int target, input int codewords,
                               input int last_length, input int tolerance, output logic [31:0] header,
                               output word_t words [$]);
        logic [9:0]  onu_id;
        logic [57:0] seed;
        logic        stream [$];
        begin_trial(lane, phase);
        onu_id = 10'($urandom);
        seed   = {26'($urandom), $urandom};
        build_burst(onu_id, seed, codewords, last_length, 0, header, stream, words);
        make_line(DELIMITER, $urandom_range(32, 1), stream);
        place_line(lane, target - 2);
        configure(lane, DELIMITER, 0, tolerance);
        offer_descriptor(lane, onu_id, seed, codewords, last_length);
    endtask

    // Find the target word with a one-word window
    int target_edges [int];

    function automatic int guess_edge(input int lane, input int phase);
        longint offered;
        offered = DESC_OFFER + 500 - phase;
        return int'((offered - rx_half[lane]) / (2 * rx_half[lane])) + 1 + START;
    endfunction

    task automatic calibration_trial(input int lane, input int phase, input int target, output bit found);
        logic [31:0] header;
        word_t       words [$];

        trial = $sformatf("calibration lane %0d phase %0d ps word %0d", lane, phase, target);
        start_burst(lane, phase, target, 1, 40, 0, header, words);
        wait_header(lane, edge_time(lane, guess_edge(lane, phase) + 4) + 60000);
        check(headers[lane].size() == 1, "no header event");
        found = headers[lane].size() == 1 && !headers[lane][0].missed;
        if (found) begin
            check(headers[lane][0].data == header, "wrong header");
        end
    endtask

    task automatic find_target(input int lane, input int phase, output int target);
        int key;
        int guess;
        int hits;
        key = lane * 10000 + phase;
        if (target_edges.exists(key)) begin
            target = target_edges[key];
            return;
        end
        guess  = guess_edge(lane, phase);
        target = guess;
        hits   = 0;
        for (int delta = -3; delta <= 3; delta++) begin
            bit found;
            calibration_trial(lane, phase, guess + delta, found);
            if (found) begin
                hits++;
                target = guess + delta;
            end
        end
        trial = $sformatf("calibration lane %0d phase %0d ps", lane, phase);
        check(hits == 1, $sformatf("TOLERANCE 0 found the delimiter in %0d of 7 words", hits));
        target_edges[key] = target;
        $display("calibration lane %0d phase %0d ps: target word captured at lane edge %0d (%0d from the estimate)",
                 lane, phase, target, target - guess);
    endtask

    // Lane reset against the header word
    int reset_with;
    int reset_without;

    task automatic reset_header_trial(input int lane, input int phase, input int target, input int shift,
                                      output bit with_header);
        logic [31:0] header;
        word_t       words [$];
        int          last_length;
        int          edges_low;
        int          nonmissed;
        logic [31:0] found;
        logic [31:0] missed;
        logic [31:0] dropped;
        logic [31:0] codewords;

        trial = $sformatf("reset_header lane %0d phase %0d ps d %0d ps", lane, phase, shift);
        last_length = $urandom_range(248, 33);
        start_burst(lane, phase, target, 2, last_length, 5, header, words);

        // Hold the lane in reset for 20 core cycles with its clock running
        check(edge_time(lane, target + 1) + shift > longint'($time), "reset slot already passed");
        #(edge_time(lane, target + 1) + shift - longint'($time));
        rx_rst_n[lane] = 1'b0;
        edges_low = rx_edges[lane];
        #20000;
        rx_rst_n[lane] = 1'b1;
        check(rx_edges[lane] - edges_low >= 4, "fewer than four lane edges in reset");

        repeat (200) @(negedge core_clk);
        read_register(2'(lane), REG_BURSTS_FOUND, found);
        read_register(2'(lane), REG_BURSTS_MISSED, missed);
        read_register(2'(lane), REG_CODEWORDS_DROPPED, dropped);
        read_register(2'(lane), REG_CODEWORDS, codewords);

        nonmissed = 0;
        foreach (headers[lane][i]) begin
            check(!headers[lane][i].missed, "missed header event");
            if (!headers[lane][i].missed) begin
                nonmissed++;
            end
        end
        with_header = nonmissed != 0;
        check(nonmissed <= 1, $sformatf("%0d header events", nonmissed));
        check(found + missed == 1, $sformatf("BURSTS_FOUND %0d and BURSTS_MISSED %0d for one descriptor", found, missed));
        if (with_header) begin
            check(headers[lane][0].data == header && headers[lane][0].hec_ok && headers[lane][0].onu_match,
                  $sformatf("header %08x hec %0d onu %0d, expected %08x", headers[lane][0].data,
                            headers[lane][0].hec_ok, headers[lane][0].onu_match, header));
            check(delivered[lane].size() == 1 && abort_marker(delivered[lane][0]),
                  $sformatf("header event with %0d words and no lone abort marker", delivered[lane].size()));
            check(dropped == 1, $sformatf("header event with CODEWORDS_DROPPED %0d", dropped));
            check(found == 1, "header event without BURSTS_FOUND");
            check(shift >= 0, "header event from a reset before the header word");
        end else begin
            check(delivered[lane].size() == 0, $sformatf("no header event but %0d words", delivered[lane].size()));
            check(dropped == 0, $sformatf("no header event but CODEWORDS_DROPPED %0d", dropped));
        end
        check(codewords == 0, $sformatf("CODEWORDS %0d for a burst cut in its first codeword", codewords));
        check_other_lanes_quiet(lane);
    endtask

    task automatic run_reset_header();
        int lanes  [4] = '{0, 1, 2, 3};
        int phases [2] = '{0, 500};
        foreach (lanes[l]) begin
            foreach (phases[f]) begin
                int target;
                int with_count;
                int without_count;
                int last_without;
                int first_with;
                int changes;
                bit previous;
                find_target(lanes[l], phases[f], target);
                with_count    = 0;
                without_count = 0;
                last_without  = -99999;
                first_with    = 99999;
                changes       = 0;
                for (int i = 0; i <= 120; i++) begin
                    int shift;
                    bit with_header;
                    // Step 150 ps from -4 ns, 7 ps off so that no fall meets a clock edge exactly
                    shift = -4000 + 150 * i + 7;
                    reset_header_trial(lanes[l], phases[f], target, shift, with_header);
                    if (with_header) begin
                        with_count++;
                        if (shift < first_with) first_with = shift;
                    end else begin
                        without_count++;
                        last_without = shift;
                    end
                    if (i != 0 && with_header != previous) changes++;
                    previous = with_header;
                end
                reset_with    += with_count;
                reset_without += without_count;
                $display("reset_header lane %0d phase %0d ps: %0d with header and marker, %0d without, last without at d = %0d ps, first with at d = %0d ps, %0d changes",
                         lanes[l], phases[f], with_count, without_count, last_without, first_with, changes);
                trial = $sformatf("reset_header lane %0d phase %0d ps", lanes[l], phases[f]);
                check(with_count != 0 && without_count != 0, "sweep reached one outcome only");
            end
        end
    endtask

    // TOLERANCE narrowed during a hunt
    int tolerance_trials;
    int tolerance_ahead [13];

    task automatic tolerance_trial(input int lane, input int phase, input int target, input int value, input int step,
                                   output int ahead);
        logic [31:0] header;
        word_t       words [$];
        int          length;
        longint      lead;
        longint      capture;
        logic [31:0] found;
        logic [31:0] missed;
        bit          words_match;

        lead  = write_lead(lane, phase, target, step);
        ahead = int'(lead / (2 * rx_half[lane]));
        trial = $sformatf("tolerance_write lane %0d phase %0d ps value %0d, %0d ps (%0d words) ahead",
                          lane, phase, value, lead, ahead);
        length = $urandom_range(120, 40);
        start_burst(lane, phase, target, 1, length, 8, header, words);
        capture = edge_time(lane, target);
        write_at(lane, REG_TOLERANCE, 32'(value), capture - lead);

        wait_header(lane, capture + 100000);
        while (delivered[lane].size() < words.size() && longint'($time) < capture + 4000000) begin
            @(negedge core_clk);
        end
        repeat (20) @(negedge core_clk);
        read_register(2'(lane), REG_BURSTS_FOUND, found);
        read_register(2'(lane), REG_BURSTS_MISSED, missed);

        check(headers[lane].size() == 1, $sformatf("%0d header events", headers[lane].size()));
        if (headers[lane].size() != 0) begin
            check(!headers[lane][0].missed, "descriptor retired as missed");
            check(headers[lane][0].data == header && headers[lane][0].hec_ok && headers[lane][0].onu_match,
                  $sformatf("header %08x, expected %08x", headers[lane][0].data, header));
        end
        check(found == 1 && missed == 0, $sformatf("BURSTS_FOUND %0d, BURSTS_MISSED %0d", found, missed));
        words_match = delivered[lane].size() == words.size();
        foreach (delivered[lane][i]) begin
            if (i < words.size() && !same_word(delivered[lane][i], words[i])) begin
                words_match = 1'b0;
            end
        end
        check(words_match, $sformatf("%0d words delivered, %0d expected, or content differs",
                                     delivered[lane].size(), words.size()));
        check_other_lanes_quiet(lane);
    endtask

    task automatic run_tolerance_write();
        int lane = 0;
        int phases [4] = '{0, 250, 500, 750};
        int values [4] = '{0, 1, 2, 8};
        foreach (values[v]) begin
            int count;
            count = 0;
            foreach (phases[f]) begin
                int target;
                // Writes of 2 and 8 are controls, so they get one phase and every other edge
                if (values[v] > 1 && f != 0) continue;
                find_target(lane, phases[f], target);
                for (int step = 0; step < 42; step += (values[v] > 1 ? 2 : 1)) begin
                    int ahead;
                    if (write_lead(lane, phases[f], target, step) / (2 * rx_half[lane]) > 12) begin
                        continue;
                    end
                    tolerance_trial(lane, phases[f], target, values[v], step, ahead);
                    count++;
                    tolerance_trials++;
                    if (values[v] <= 1) begin
                        tolerance_ahead[ahead]++;
                    end
                end
            end
            $display("tolerance_write lane %0d: %0d trials writing TOLERANCE %0d", lane, count, values[v]);
        end
        $write("tolerance_write: writes of 0 and 1 by words ahead of the target:");
        foreach (tolerance_ahead[k]) begin
            $write(" %0d:%0d", k, tolerance_ahead[k]);
        end
        $write("\n");
        trial = "tolerance_write";
        foreach (tolerance_ahead[k]) begin
            check(tolerance_ahead[k] >= 4, $sformatf("only %0d writes %0d words ahead", tolerance_ahead[k], k));
        end
    endtask

    // DELIMITER or THRESHOLD rewritten while the target word is examined
    task automatic timed_write_trial(input int lane, input int phase, input int target, input bit threshold_case,
                                     input bit reverse, input int step, output bit by_new);
        logic [9:0]  onu_id;
        logic [57:0] seed;
        logic [31:0] header;
        logic        stream [$];
        word_t       words [$];
        logic [31:0] pattern;
        logic [31:0] new_value;
        logic [31:0] old_header;
        logic [31:0] new_header;
        logic [31:0] mixed_header;
        int          old_threshold;
        int          old_position;
        int          new_position;
        int          mixed_position;
        bit          built;
        longint      capture;
        longint      transfer;
        logic [31:0] found;
        logic [31:0] missed;

        begin_trial(lane, phase);
        capture  = edge_time(lane, target);
        transfer = rising_before(capture - 8000) + 1000 * step;
        trial    = $sformatf("%s lane %0d phase %0d ps, write %0d ps after the capture",
                             threshold_case ? "threshold_write" : "delimiter_write", lane, phase, transfer - capture);
        if (reverse) begin
            trial = {trial, ", reversed"};
        end
        onu_id = 10'($urandom);
        seed   = {26'($urandom), $urandom};
        build_burst(onu_id, seed, 1, 40, 0, header, stream, words);

        // Build a target word that every whole judgement finds, but a split one does not
        built = 1'b0;
        mixed_position = 0;
        for (int attempt = 0; attempt < 100000 && !built; attempt++) begin
            if (!threshold_case) begin
                // Two patterns from the same line bits, one ending in each half of the word
                old_position = reverse ? $urandom_range(16, 1) : $urandom_range(32, 17);
                new_position = reverse ? $urandom_range(32, 17) : $urandom_range(16, 1);
                pattern      = $urandom;
                make_line(pattern, old_position, stream);
                new_value    = window(2, new_position);
                old_header   = header_after(old_position, seed);
                new_header   = header_after(new_position, seed);
                built = only_at(pattern, old_position) && only_at(new_value, new_position) && old_header != new_header;
            end else begin
                // One exact match high in the word and near matches below it
                // The lowest near match overall must lie in positions 1 to 16 and another
                // must lie in 17 to 32 below the exact one, so a split judgement picks neither.
                int exact;
                int lowest;
                int lowest_upper;
                exact   = $urandom_range(32, 24);
                pattern = $urandom;
                make_line(pattern, exact, stream);
                lowest       = 0;
                lowest_upper = 0;
                for (int p = 32; p >= 1; p--) begin
                    if ($countones(window(2, p) ^ pattern) <= HIGH_THRESHOLD) begin
                        lowest = p;
                        if (p >= 17) lowest_upper = p;
                    end
                end
                if (lowest >= 1 && lowest <= 16 && lowest_upper >= 17 && lowest_upper < exact && only_at(pattern, exact)) begin
                    old_position   = reverse ? lowest : exact;
                    new_position   = reverse ? exact : lowest;
                    mixed_position = lowest_upper;
                    old_header     = header_after(old_position, seed);
                    new_header     = header_after(new_position, seed);
                    mixed_header   = header_after(mixed_position, seed);
                    built = old_header != new_header && mixed_header != old_header && mixed_header != new_header;
                end
            end
        end
        check(built, "no line found with the required matches");
        place_line(lane, target - 2);
        old_threshold = threshold_case && reverse ? HIGH_THRESHOLD : 0;
        configure(lane, pattern, old_threshold, 0);
        offer_descriptor(lane, onu_id, seed, 1, 40);
        if (threshold_case) begin
            write_at(lane, REG_THRESHOLD, reverse ? 32'd0 : 32'(HIGH_THRESHOLD), transfer);
        end else begin
            write_at(lane, REG_DELIMITER, new_value, transfer);
        end

        wait_header(lane, capture + 100000);
        repeat (20) @(negedge core_clk);
        read_register(2'(lane), REG_BURSTS_FOUND, found);
        read_register(2'(lane), REG_BURSTS_MISSED, missed);

        by_new = 1'b0;
        check(headers[lane].size() == 1, $sformatf("%0d header events", headers[lane].size()));
        if (headers[lane].size() != 0) begin
            header_event_t seen;
            seen = headers[lane][0];
            by_new = seen.data == new_header;
            check(!seen.missed, "descriptor retired as missed");
            check(seen.missed || seen.data == old_header || seen.data == new_header,
                  $sformatf("header %08x from neither alignment (old %0d gives %08x, new %0d gives %08x%s)",
                            seen.data, old_position, old_header, new_position, new_header,
                            threshold_case && seen.data == mixed_header
                                ? $sformatf(", a split judgement at %0d gives it", mixed_position) : ""));
            check(seen.missed || seen.hec_ok == header_good(seen.data), "hdr_hec_ok disagrees with the header");
            check(seen.missed || seen.onu_match == (seen.data[31:22] == onu_id), "hdr_onu_match disagrees with the header");
        end
        check(found == 1 && missed == 0, $sformatf("BURSTS_FOUND %0d, BURSTS_MISSED %0d", found, missed));
        check_other_lanes_quiet(lane);
    endtask

    int write_trials [2];
    int write_by_new [2];

    task automatic run_timed_write(input bit threshold_case);
        int lane = 0;
        int phases [4] = '{0, 250, 500, 750};
        string name;
        name = threshold_case ? "threshold_write" : "delimiter_write";
        for (int reverse = 0; reverse < 2; reverse++) begin
            int by_old;
            int by_new_count;
            by_old       = 0;
            by_new_count = 0;
            foreach (phases[f]) begin
                int target;
                find_target(lane, phases[f], target);
                for (int step = 0; step <= 22; step++) begin
                    bit by_new;
                    timed_write_trial(lane, phases[f], target, threshold_case, reverse[0], step, by_new);
                    if (by_new) by_new_count++; else by_old++;
                end
            end
            write_trials[threshold_case] += by_old + by_new_count;
            write_by_new[threshold_case] += by_new_count;
            if (threshold_case) begin
                $display("%s lane %0d THRESHOLD %0d to %0d: %0d headers aligned by the old setting, %0d by the new",
                         name, lane, reverse ? HIGH_THRESHOLD : 0, reverse ? 0 : HIGH_THRESHOLD, by_old, by_new_count);
            end else if (reverse) begin
                $display("%s lane %0d first pattern in positions 1 to 16: %0d headers aligned by the old pattern, %0d by the new",
                         name, lane, by_old, by_new_count);
            end else begin
                $display("%s lane %0d first pattern in positions 17 to 32: %0d headers aligned by the old pattern, %0d by the new",
                         name, lane, by_old, by_new_count);
            end
            trial = name;
            check(by_old != 0 && by_new_count != 0, "sweep never crossed the examination of the target word");
        end
    endtask

    // Stop a stuck trial
    longint trial_began;

    initial begin
        forever begin
            #1000000;
            if (longint'($time) - trial_began > 20000000) begin
                $display("FAIL lane_events_tb: no progress since %0d ps (%s)", trial_began, trial);
                $finish;
            end
        end
    end

    always @(origin) begin
        trial_began = origin;
    end

    initial begin
        string  modes [4] = '{"reset_header", "tolerance_write", "delimiter_write", "threshold_write"};
        string  test;
        int     seed;
        longint mode_began;
        bit     known;

        errors           = 0;
        failed_trials    = 0;
        reset_with       = 0;
        reset_without    = 0;
        tolerance_trials = 0;
        watching         = 1'b0;
        trial            = "start";
        if (!$value$plusargs("test=%s", test)) begin
            test = "all";
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        make_generator();

        hold_reset();
        for (int n = 0; n < 4; n++) begin
            rx_data[n] = $urandom;
        end
        repeat (20) @(posedge core_clk);
        rx_rst_n = 4'hf;
        watching = 1'b1;

        known = 1'b0;
        foreach (modes[m]) begin
            if (test != "all" && test != modes[m]) begin
                continue;
            end
            known      = 1'b1;
            mode_began = $time;
            $display("%s started", modes[m]);
            case (m)
                0: run_reset_header();
                1: run_tolerance_write();
                2: run_timed_write(1'b0);
                3: run_timed_write(1'b1);
            endcase
            $display("%s done, %0d ns simulated", modes[m], ($time - mode_began) / 1000);
        end
        trial = test;
        check(known, "unknown test");

        $display("summary: %s, reset_header %0d with and %0d without a header, tolerance_write %0d, delimiter_write %0d (%0d by the new pattern), threshold_write %0d (%0d by the new threshold), %0d errors in %0d trials",
                 test, reset_with, reset_without, tolerance_trials, write_trials[0], write_by_new[0],
                 write_trials[1], write_by_new[1], errors, failed_trials);
        if (errors == 0) begin
            $display("PASS lane_events_tb");
        end else begin
            $display("FAIL lane_events_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
