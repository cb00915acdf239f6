// Slot buffer and apply pass testbench

`timescale 1ns / 1ps

module lane_out_tb;

    logic clk = 1'b0;
    always #5 clk = !clk;

    logic rst;
    logic lane_rst;

    // Payload stream
    logic        pay_valid;
    logic [31:0] pay_data;
    logic        pay_first;
    logic        pay_last;
    logic [7:0]  pay_length;
    logic        pay_burst_first;
    logic        pay_burst_last;
    logic        pay_bypass;

    logic        cw_stored;
    logic [2:0]  cw_slot;
    logic        done_valid;
    logic        done_checked;
    logic [63:0] slot_length;

    logic        rec_valid;
    logic [1:0]  rec_kind;
    logic [2:0]  rec_slot;
    logic [7:0]  rec_length;
    logic        rec_burst_first;
    logic        rec_burst_last;
    logic [1:0]  rec_mode;
    logic        rec_pop;

    logic         list_valid;
    logic [2:0]   list_tag;
    logic         list_correctable;
    logic [4:0]   list_count;
    logic [127:0] list_position;
    logic [127:0] list_value;
    logic         list_pop;

    logic        read_enable;
    logic [2:0]  read_slot;
    logic [4:0]  read_row;
    logic [63:0] read_data;
    logic        slot_free;

    logic        out_valid;
    logic [31:0] out_data;
    logic [2:0]  out_bytes;
    logic        out_sob;
    logic        out_eob;
    logic        out_eoc;
    logic [2:0]  out_status;

    logic       ev_codeword;
    logic       ev_dropped;
    logic       ev_corrected;
    logic [4:0] ev_corrected_bytes;
    logic       ev_uncorrectable;
    logic       ev_unchecked;

    slot_buffer u_slots (
        .clk             (clk),
        .rst             (rst),
        .lane_rst        (lane_rst),
        .scan_en         (1'b0),
        .pay_valid       (pay_valid),
        .pay_data        (pay_data),
        .pay_first       (pay_first),
        .pay_last        (pay_last),
        .pay_length      (pay_length),
        .pay_burst_first (pay_burst_first),
        .pay_burst_last  (pay_burst_last),
        .pay_bypass      (pay_bypass),
        .cw_stored       (cw_stored),
        .cw_slot         (cw_slot),
        .done_valid      (done_valid),
        .done_checked    (done_checked),
        .slot_length     (slot_length),
        .rec_valid       (rec_valid),
        .rec_kind        (rec_kind),
        .rec_slot        (rec_slot),
        .rec_length      (rec_length),
        .rec_burst_first (rec_burst_first),
        .rec_burst_last  (rec_burst_last),
        .rec_mode        (rec_mode),
        .rec_pop         (rec_pop),
        .read_enable     (read_enable),
        .read_slot       (read_slot),
        .read_row        (read_row),
        .read_data       (read_data),
        .slot_free       (slot_free),
        .ev_codeword     (ev_codeword),
        .ev_dropped      (ev_dropped)
    );

    lane_out u_out (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (1'b0),
        .rec_valid          (rec_valid),
        .rec_kind           (rec_kind),
        .rec_slot           (rec_slot),
        .rec_length         (rec_length),
        .rec_burst_first    (rec_burst_first),
        .rec_burst_last     (rec_burst_last),
        .rec_mode           (rec_mode),
        .rec_pop            (rec_pop),
        .list_valid         (list_valid),
        .list_tag           (list_tag),
        .list_correctable   (list_correctable),
        .list_count         (list_count),
        .list_position      (list_position),
        .list_value         (list_value),
        .list_pop           (list_pop),
        .read_enable        (read_enable),
        .read_slot          (read_slot),
        .read_row           (read_row),
        .read_data          (read_data),
        .slot_free          (slot_free),
        .out_valid          (out_valid),
        .out_data           (out_data),
        .out_bytes          (out_bytes),
        .out_sob            (out_sob),
        .out_eob            (out_eob),
        .out_eoc            (out_eoc),
        .out_status         (out_status),
        .ev_corrected       (ev_corrected),
        .ev_corrected_bytes (ev_corrected_bytes),
        .ev_uncorrectable   (ev_uncorrectable),
        .ev_unchecked       (ev_unchecked)
    );

    // Expected output words
    typedef struct {
        logic [31:0] data;
        logic [2:0]  bytes;
        logic        sob;
        logic        eob;
        logic        eoc;
        logic [2:0]  status;
        int          burst;
    } word_t;

    word_t expected [$];
    int    errors;
    int    words_seen;
    int    inject;
    int    markers_seen [8];

    // Error lists waiting for the apply pass
    typedef struct {
        logic [2:0]   tag;
        logic         correctable;
        logic [4:0]   count;
        logic [127:0] position;
        logic [127:0] value;
        longint       ready_time;
    } list_t;

    list_t lists [$];
    bit    hold_lists;

    // Commits waiting to be reported
    typedef struct {
        logic   checked;
        longint due;
    } done_t;

    done_t dones [$];

    // Expected events
    int exp_codewords;
    int exp_dropped;
    int exp_corrected;
    int exp_corrected_bytes;
    int exp_uncorrectable;
    int exp_unchecked;
    int got_codewords;
    int got_dropped;
    int got_corrected;
    int got_corrected_bytes;
    int got_uncorrectable;
    int got_unchecked;

    // Occupancy as the testbench sees it
    int outstanding;
    longint cycle;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Report a mismatch
    task automatic fail(input string message);
        errors++;
        if (errors <= 10) begin
            $display("ERROR @%0d: %s", cycle, message);
        end
    endtask

    // Model the syndrome commit and the error lists
    always @(negedge clk) begin
        done_valid   <= 1'b0;
        done_checked <= 1'b0;
        if (dones.size() != 0 && dones[0].due <= cycle) begin
            done_valid   <= 1'b1;
            done_checked <= dones[0].checked;
            void'(dones.pop_front());
        end
        if (lists.size() != 0 && lists[0].ready_time <= cycle && !hold_lists) begin
            list_valid       <= 1'b1;
            list_tag         <= lists[0].tag;
            list_correctable <= lists[0].correctable;
            list_count       <= lists[0].count;
            list_position    <= lists[0].position;
            list_value       <= lists[0].value;
        end else begin
            list_valid <= 1'b0;
            list_tag   <= 3'bx;
        end
    end

    always @(posedge clk) begin
        if (list_pop) begin
            if (!list_valid) begin
                fail("list popped while not valid");
            end else begin
                void'(lists.pop_front());
            end
        end
    end

    // Check the output stream
    always @(posedge clk) begin
        if (out_valid) begin
            words_seen++;
            if (expected.size() == 0) begin
                fail($sformatf("unexpected word %08x", out_data));
            end else begin
                word_t e;
                e = expected.pop_front();
                if (out_data !== e.data || out_bytes !== e.bytes || out_sob !== e.sob
                    || out_eob !== e.eob || out_eoc !== e.eoc || out_status !== e.status) begin
                    fail($sformatf("word %0d got %08x b%0d s%0d e%0d c%0d st%0d, expected %08x b%0d s%0d e%0d c%0d st%0d",
                                   words_seen, out_data, out_bytes, out_sob, out_eob, out_eoc, out_status,
                                   e.data, e.bytes, e.sob, e.eob, e.eoc, e.status));
                end
                if (out_eoc && out_bytes != 3'd0) begin
                    outstanding--;
                end
                if (out_bytes == 3'd0) begin
                    markers_seen[out_status]++;
                end
            end
        end
        if (ev_codeword) got_codewords++;
        if (ev_dropped) got_dropped++;
        if (ev_corrected) got_corrected++;
        got_corrected_bytes += int'(ev_corrected_bytes);
        if (ev_uncorrectable) got_uncorrectable++;
        if (ev_unchecked) got_unchecked++;
    end

    // Burst bookkeeping
    int  burst_number;
    bit  burst_has_output;

    // Add a marker, merging with a marker of the same burst at the tail
    task automatic add_marker(input logic [2:0] status, input bit last);
        int tail;
        tail = expected.size() - 1;
        if (tail >= 0 && expected[tail].bytes == 3'd0 && !expected[tail].eob
            && expected[tail].burst == burst_number) begin
            if (status == 3'd6) begin
                expected[tail].status = 3'd6;
            end
            expected[tail].eob = expected[tail].eob || last;
        end else begin
            word_t w;
            w.data   = 32'd0;
            w.bytes  = 3'd0;
            w.sob    = !burst_has_output;
            w.eob    = last;
            w.eoc    = 1'b1;
            w.status = status;
            w.burst  = burst_number;
            expected.push_back(w);
        end
        burst_has_output = 1'b1;
    endtask

    // Build the expected words of a stored codeword
    task automatic add_codeword(input logic [7:0] bytes_in [256], input int length,
                                input logic [2:0] status, input bit last,
                                input logic [7:0] fix [256]);
        int data_bytes;
        int words;
        data_bytes = length - 32;
        words      = (data_bytes + 3) / 4;
        for (int k = 0; k < words; k++) begin
            word_t w;
            int valid;
            valid   = (k == words - 1) ? data_bytes - 4 * k : 4;
            w.data  = 32'd0;
            for (int b = 0; b < valid; b++) begin
                w.data[31 - 8*b -: 8] = bytes_in[4*k + b] ^ fix[4*k + b];
            end
            w.bytes  = 3'(valid);
            w.sob    = !burst_has_output && k == 0;
            w.eob    = last && k == words - 1;
            w.eoc    = k == words - 1;
            w.status = (k == words - 1) ? status : 3'd0;
            w.burst  = burst_number;
            expected.push_back(w);
        end
        burst_has_output = 1'b1;
    endtask

    // Send one codeword, optionally cut by a lane reset after some words
    int checked_percent;
    int correctable_percent;
    int gap_max;

    task automatic send_codeword(input int length, input bit burst_first, input bit burst_last,
                                 input bit bypass, input int cut_after);
        logic [7:0] bytes_in [256];
        logic [7:0] fix [256];
        int words;
        bit stored;
        logic [2:0] slot;
        int k;

        words = (length + 3) / 4;
        for (int b = 0; b < 256; b++) begin
            bytes_in[b] = 8'($urandom);
            fix[b]      = 8'd0;
        end
        if (burst_first) begin
            burst_number++;
            burst_has_output = 1'b0;
        end

        for (k = 0; k < words; k++) begin
            if (cut_after >= 0 && k == cut_after) begin
                break;
            end
            @(negedge clk);
            pay_valid       = 1'b1;
            pay_first       = k == 0;
            pay_last        = k == words - 1;
            pay_length      = 8'(length);
            pay_burst_first = burst_first;
            pay_burst_last  = burst_last;
            pay_bypass      = bypass;
            for (int b = 0; b < 4; b++) begin
                pay_data[31 - 8*b -: 8] = bytes_in[4*k + b];
            end
            if (k == 0) begin
                #1;
                stored = cw_stored;
                slot   = cw_slot;
                if (!stored && outstanding < 7) begin
                    fail($sformatf("codeword dropped with %0d slots in use", outstanding));
                end
                if (stored && outstanding >= 8) begin
                    fail("codeword stored with every slot in use");
                end
                if (stored) begin
                    outstanding++;
                end
            end
            @(negedge clk);
            pay_valid = 1'b0;
            repeat ($urandom_range(gap_max, 0)) @(negedge clk);
        end

        // Cut by a lane reset
        if (cut_after >= 0) begin
            if (k > 0) begin
                exp_dropped++;
                if (stored) begin
                    outstanding--;
                end
            end
            @(negedge clk);
            lane_rst = 1'b1;
            repeat (4) @(negedge clk);
            lane_rst = 1'b0;
            add_marker(3'd6, 1'b1);
            return;
        end

        // Work out the outcome
        exp_codewords++;
        if (!stored) begin
            exp_dropped++;
            add_marker(3'd5, burst_last);
        end else begin
            done_t d;
            logic [2:0] status;
            d.checked = !bypass && ($urandom_range(99, 0) < checked_percent);
            d.due     = cycle + 3;
            dones.push_back(d);
            if (bypass) begin
                status = 3'd4;
            end else if (!d.checked) begin
                status = 3'd3;
                exp_unchecked++;
            end else begin
                list_t l;
                int count;
                int position;
                int e_index;
                logic [255:0] picked;
                l.tag         = slot;
                l.correctable = $urandom_range(99, 0) < correctable_percent;
                l.position    = '0;
                l.value       = '0;
                count         = $urandom_range(16, 0);
                picked        = '0;
                for (int e = 0; e < count; e++) begin
                    do begin
                        position = $urandom_range(length - 1, 0);
                    end while (picked[position]);
                    picked[position] = 1'b1;
                end
                e_index = 0;
                for (int p = 0; p < length; p++) begin
                    if (picked[p]) begin
                        l.position[8*e_index +: 8] = 8'(p);
                        l.value[8*e_index +: 8]    = 8'($urandom_range(255, 1));
                        if (l.correctable) begin
                            fix[p] = l.value[8*e_index +: 8];
                        end
                        e_index++;
                    end
                end
                l.count      = 5'(count);
                l.ready_time = cycle + 3 + $urandom_range(60, 1);
                lists.push_back(l);
                if (!l.correctable) begin
                    status = 3'd2;
                    exp_uncorrectable++;
                end else if (count != 0) begin
                    status = 3'd1;
                    exp_corrected++;
                    exp_corrected_bytes += count;
                end else begin
                    status = 3'd0;
                end
            end
            if (inject != 0 && exp_codewords == 5) begin
                bytes_in[0] = bytes_in[0] ^ 8'h01;
            end
            add_codeword(bytes_in, length, status, burst_last, fix);
        end
    endtask

    // Send a burst of codewords
    task automatic send_burst(input int codewords, input int last_length, input bit bypass);
        for (int c = 0; c < codewords; c++) begin
            send_codeword(c == codewords - 1 ? last_length : 248, c == 0, c == codewords - 1, bypass, -1);
        end
        repeat ($urandom_range(40, 2)) @(negedge clk);
    endtask

    // Wait for the stream to drain
    task automatic drain(input string phase);
        int limit;
        limit = 0;
        while ((expected.size() != 0 || lists.size() != 0 || dones.size() != 0) && limit < 20000) begin
            @(negedge clk);
            limit++;
        end
        repeat (10) @(negedge clk);
        if (expected.size() != 0) begin
            fail($sformatf("%s: %0d words never delivered", phase, expected.size()));
            expected.delete();
        end
        $display("%-28s done at cycle %0d, %0d words, %0d errors", phase, cycle, words_seen, errors);
    endtask

    initial begin
        errors              = 0;
        words_seen          = 0;
        cycle               = 0;
        outstanding         = 0;
        burst_number        = 0;
        checked_percent     = 85;
        correctable_percent = 80;
        gap_max             = 1;
        hold_lists          = 1'b0;
        inject              = 0;
        void'($value$plusargs("inject=%d", inject));

        rst             = 1'b1;
        lane_rst        = 1'b1;
        pay_valid       = 1'b0;
        pay_data        = 32'd0;
        pay_first       = 1'b0;
        pay_last        = 1'b0;
        pay_length      = 8'd0;
        pay_burst_first = 1'b0;
        pay_burst_last  = 1'b0;
        pay_bypass      = 1'b0;
        done_valid      = 1'b0;
        done_checked    = 1'b0;
        list_valid      = 1'b0;
        repeat (5) @(negedge clk);
        rst      = 1'b0;
        lane_rst = 1'b0;

        // Short and full bursts in every mode
        send_burst(1, 40, 1'b0);
        send_burst(3, 100, 1'b0);
        send_burst(2, 33, 1'b1);
        send_burst(1, 248, 1'b0);
        send_burst(4, 37, 1'b0);
        drain("basic bursts");

        // Every last length, wrapping the slot ring many times
        for (int length = 33; length <= 248; length += 7) begin
            send_burst(1, length, length % 3 == 0);
        end
        drain("lengths and ring wrap");

        // Hold the lists so the slots fill and codewords are dropped
        hold_lists = 1'b1;
        send_burst(12, 120, 1'b0);
        send_burst(2, 60, 1'b0);
        send_burst(1, 50, 1'b0);
        hold_lists = 1'b0;
        drain("full slots and drop markers");

        // Lane reset in a stored codeword, between codewords and at the start
        send_codeword(248, 1'b1, 1'b0, 1'b0, -1);
        send_codeword(248, 1'b0, 1'b0, 1'b0, 20);
        send_codeword(80, 1'b1, 1'b0, 1'b0, -1);
        send_codeword(80, 1'b0, 1'b1, 1'b0, 0);
        send_codeword(200, 1'b1, 1'b1, 1'b0, 3);
        drain("lane reset aborts");

        // A drop followed by an abort in the same burst
        hold_lists = 1'b1;
        checked_percent = 100;
        send_burst(8, 248, 1'b0);
        send_codeword(248, 1'b1, 1'b0, 1'b0, -1);
        send_codeword(248, 1'b0, 1'b0, 1'b0, -1);
        send_codeword(248, 1'b0, 1'b0, 1'b0, 10);
        hold_lists = 1'b0;
        checked_percent = 85;
        drain("drop then abort");

        // Random traffic
        gap_max = 3;
        for (int b = 0; b < 150; b++) begin
            send_burst($urandom_range(4, 1), $urandom_range(248, 33), $urandom_range(9, 0) == 0);
        end
        drain("random bursts");

        // Events
        if (got_codewords != exp_codewords) fail($sformatf("ev_codeword %0d, expected %0d", got_codewords, exp_codewords));
        if (got_dropped != exp_dropped) fail($sformatf("ev_dropped %0d, expected %0d", got_dropped, exp_dropped));
        if (got_corrected != exp_corrected) fail($sformatf("ev_corrected %0d, expected %0d", got_corrected, exp_corrected));
        if (got_corrected_bytes != exp_corrected_bytes) fail($sformatf("corrected bytes %0d, expected %0d", got_corrected_bytes, exp_corrected_bytes));
        if (got_uncorrectable != exp_uncorrectable) fail($sformatf("ev_uncorrectable %0d, expected %0d", got_uncorrectable, exp_uncorrectable));
        if (got_unchecked != exp_unchecked) fail($sformatf("ev_unchecked %0d, expected %0d", got_unchecked, exp_unchecked));
        $display("events: %0d codewords, %0d dropped, %0d corrected (%0d bytes), %0d uncorrectable, %0d unchecked",
                 got_codewords, got_dropped, got_corrected, got_corrected_bytes, got_uncorrectable, got_unchecked);

        $display("markers: %0d drop, %0d abort", markers_seen[5], markers_seen[6]);
        if (markers_seen[5] == 0 || markers_seen[6] == 0) fail("a marker kind was never exercised");

        if (errors == 0) begin
            $display("PASS lane_out_tb");
        end else begin
            $display("FAIL lane_out_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #50000000;
        $display("FAIL lane_out_tb: time-out");
        $finish;
    end

endmodule
