// Top-level smoke test

`timescale 1ps / 1ps

module bettong_fec_smoke_tb;

    import fec_pkg::*;

    localparam logic [31:0] DELIMITER = 32'hb6ab31e0;
    localparam logic [31:0] IDLE_WORD = 32'h55555555;
    localparam int          START     = 40;
    localparam int          TOLERANCE = 8;

`include "bettong_fec_bench.svh"

    // Clocks
    always #500 core_clk = !core_clk;
    always #1607 rx_clk[0] = !rx_clk[0];
    always #1608 rx_clk[1] = !rx_clk[1];
    always #1606 rx_clk[2] = !rx_clk[2];
    always #1609 rx_clk[3] = !rx_clk[3];

    int inject;

    // Line words for lane 0, idle when empty
    logic [31:0] line [$];
    int          words_sent;

    always @(posedge rx_clk[0]) begin
        #100;
        if (line.size() != 0) begin
            rx_data[0] = line.pop_front();
        end else begin
            rx_data[0] = IDLE_WORD;
        end
        words_sent++;
    end

    for (genvar n = 1; n < 4; n++) begin : g_idle
        always @(posedge rx_clk[n]) begin
            #100;
            rx_data[n] = $urandom;
        end
    end

    // Expected output of lane 0
    word_t expected [$];
    int    words_checked;
    int    headers_seen;
    logic [31:0] expected_header;

    always @(posedge core_clk) begin
        if (out_valid[0]) begin
            if (expected.size() == 0) begin
                fail($sformatf("unexpected word %08x", out_data[0]));
            end else begin
                word_t e;
                e = expected.pop_front();
                words_checked++;
                if (out_data[0] !== e.data || out_bytes[0] !== e.bytes || out_sob[0] !== e.sob
                    || out_eob[0] !== e.eob || out_eoc[0] !== e.eoc || out_status[0] !== e.status) begin
                    fail($sformatf("word %0d got %08x b%0d s%0d e%0d c%0d st%0d, expected %08x b%0d s%0d e%0d c%0d st%0d",
                                   words_checked, out_data[0], out_bytes[0], out_sob[0], out_eob[0], out_eoc[0],
                                   out_status[0], e.data, e.bytes, e.sob, e.eob, e.eoc, e.status));
                end
            end
        end
        for (int n = 1; n < 4; n++) begin
            if (out_valid[n] || hdr_valid[n]) begin
                fail($sformatf("lane %0d produced output", n));
            end
        end
        if (hdr_valid[0]) begin
            headers_seen++;
            if (hdr_data[0] !== expected_header || !hdr_hec_ok[0] || !hdr_onu_match[0] || hdr_missed[0]) begin
                fail($sformatf("header %08x hec %0d onu %0d missed %0d, expected %08x",
                               hdr_data[0], hdr_hec_ok[0], hdr_onu_match[0], hdr_missed[0], expected_header));
            end
        end
    end

    // Send one burst on lane 0 with some byte errors in each codeword
    task automatic send_burst(input int codewords, input int last_length, input int errors_per_codeword);
        logic [57:0] seed;
        logic [9:0]  onu_id;
        logic        stream [$];
        word_t       words [$];
        int          target_word;
        int          prefix;

        onu_id = 10'($urandom);
        seed   = {26'($urandom), $urandom};

        // Offer the descriptor
        @(negedge core_clk);
        desc_valid       = 1'b1;
        desc_lane        = 2'd0;
        desc_onu_id      = onu_id;
        desc_start       = 16'(START);
        desc_codewords   = 10'(codewords);
        desc_last_length = 8'(last_length);
        desc_seed        = seed;
        do begin
            @(posedge core_clk);
        end while (!desc_ready[0]);
        #1;
        desc_valid = 1'b0;

        // Build the burst, header first
        build_burst(onu_id, seed, codewords, last_length, errors_per_codeword, expected_header, stream, words);
        if (inject != 0) begin
            words[5].data = words[5].data ^ 32'h00010000;
        end
        foreach (words[i]) begin
            expected.push_back(words[i]);
        end

        // Place the delimiter's last bit in the target word at end position 13
        // The word count lags the line by the FIFO, which the tolerance covers.
        target_word = words_sent + START;
        while (words_sent + line.size() < target_word - 1) begin
            line.push_back(IDLE_WORD);
        end
        prefix = 13;
        for (int i = 0; i < 32; i++) begin
            stream.push_front(DELIMITER[i]);
        end
        for (int i = 0; i < prefix; i++) begin
            stream.push_front(IDLE_WORD[31 - prefix + 1 + i]);
        end
        while (stream.size() % 32 != 0) begin
            stream.push_back(1'b0);
        end
        for (int w = 0; w < stream.size() / 32; w++) begin
            logic [31:0] word;
            for (int i = 0; i < 32; i++) begin
                word[31 - i] = stream[32*w + i];
            end
            line.push_back(word);
        end
    endtask

    // Wait until lane 0 has delivered everything
    task automatic drain(input string phase);
        int limit;
        limit = 0;
        while (expected.size() != 0 && limit < 20000) begin
            @(posedge core_clk);
            limit++;
        end
        repeat (50) @(posedge core_clk);
        if (expected.size() != 0) begin
            fail($sformatf("%s: %0d words never delivered", phase, expected.size()));
            expected.delete();
        end
        $display("%-30s done at %0t ps, %0d words, %0d headers, %0d errors",
                 phase, $time, words_checked, headers_seen, errors);
    endtask

    initial begin
        errors        = 0;
        inject        = 0;
        words_checked = 0;
        headers_seen  = 0;
        words_sent    = 0;
        void'($value$plusargs("inject=%d", inject));
        make_generator();

        hold_reset();
        rx_data[0] = IDLE_WORD;
        repeat (20) @(posedge core_clk);
        core_rst_n = 1'b1;
        rx_rst_n   = 4'hf;
        repeat (20) @(posedge core_clk);
        $display("reset released at %0t ps", $time);

        // Configure lane 0
        write_register(2'd0, REG_DELIMITER, DELIMITER);
        write_register(2'd0, REG_THRESHOLD, 32'd0);
        write_register(2'd0, REG_TOLERANCE, 32'(TOLERANCE));
        write_register(2'd0, REG_CONTROL, 32'd1);
        $display("lane 0 configured at %0t ps", $time);

        // One clean burst of two codewords
        send_burst(2, 100, 0);
        drain("clean burst");

        // A burst with correctable errors
        send_burst(3, 60, 5);
        drain("burst with byte errors");

        if (headers_seen != 2) begin
            fail($sformatf("%0d headers seen, expected 2", headers_seen));
        end
        if (errors == 0) begin
            $display("PASS bettong_fec_smoke_tb");
        end else begin
            $display("FAIL bettong_fec_smoke_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #200000000;
        $display("FAIL bettong_fec_smoke_tb: time-out");
        $finish;
    end

endmodule
