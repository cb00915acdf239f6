// Top-level smoke test

`timescale 1ps / 1ps

module bettong_fec_smoke_tb;

    import fec_pkg::*;

    localparam logic [31:0] DELIMITER = 32'hb6ab31e0;
    localparam logic [31:0] IDLE_WORD = 32'h55555555;
    localparam int          START     = 40;
    localparam int          TOLERANCE = 8;

    // Clocks
    logic       core_clk = 1'b0;
    logic [3:0] rx_clk   = '0;

    always #500 core_clk = !core_clk;
    always #1607 rx_clk[0] = !rx_clk[0];
    always #1608 rx_clk[1] = !rx_clk[1];
    always #1606 rx_clk[2] = !rx_clk[2];
    always #1609 rx_clk[3] = !rx_clk[3];

    logic        core_rst_n;
    logic [3:0]  rx_rst_n;
    logic [31:0] rx_data [4];

    logic        desc_valid;
    logic [3:0]  desc_ready;
    logic [1:0]  desc_lane;
    logic [9:0]  desc_onu_id;
    logic [15:0] desc_start;
    logic [9:0]  desc_codewords;
    logic [7:0]  desc_last_length;
    logic [57:0] desc_seed;

    logic        hdr_valid     [4];
    logic [31:0] hdr_data      [4];
    logic        hdr_hec_ok    [4];
    logic        hdr_onu_match [4];
    logic        hdr_missed    [4];

    logic        out_valid  [4];
    logic [31:0] out_data   [4];
    logic [2:0]  out_bytes  [4];
    logic        out_sob    [4];
    logic        out_eob    [4];
    logic        out_eoc    [4];
    logic [2:0]  out_status [4];

    logic        cfg_in_valid;
    logic        cfg_in_ready;
    logic [31:0] cfg_in_data;
    logic        cfg_in_first;
    logic        cfg_in_last;
    logic        cfg_out_valid;
    logic [31:0] cfg_out_data;
    logic        cfg_out_first;
    logic        cfg_out_last;

    logic         bus_out_valid;
    logic         bus_out_sof;
    logic         bus_out_eof;
    logic [255:0] bus_out_data;
    logic [15:0]  scan_out;

    bettong_fec dut (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .rx0_clk          (rx_clk[0]),
        .rx1_clk          (rx_clk[1]),
        .rx2_clk          (rx_clk[2]),
        .rx3_clk          (rx_clk[3]),
        .rx0_rst_n        (rx_rst_n[0]),
        .rx1_rst_n        (rx_rst_n[1]),
        .rx2_rst_n        (rx_rst_n[2]),
        .rx3_rst_n        (rx_rst_n[3]),
        .rx0_data         (rx_data[0]),
        .rx1_data         (rx_data[1]),
        .rx2_data         (rx_data[2]),
        .rx3_data         (rx_data[3]),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          (16'd0),
        .scan_out         (scan_out),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .desc_lane        (desc_lane),
        .desc_onu_id      (desc_onu_id),
        .desc_start       (desc_start),
        .desc_codewords   (desc_codewords),
        .desc_last_length (desc_last_length),
        .desc_seed        (desc_seed),
        .hdr0_valid       (hdr_valid[0]),
        .hdr0_data        (hdr_data[0]),
        .hdr0_hec_ok      (hdr_hec_ok[0]),
        .hdr0_onu_match   (hdr_onu_match[0]),
        .hdr0_missed      (hdr_missed[0]),
        .hdr1_valid       (hdr_valid[1]),
        .hdr1_data        (hdr_data[1]),
        .hdr1_hec_ok      (hdr_hec_ok[1]),
        .hdr1_onu_match   (hdr_onu_match[1]),
        .hdr1_missed      (hdr_missed[1]),
        .hdr2_valid       (hdr_valid[2]),
        .hdr2_data        (hdr_data[2]),
        .hdr2_hec_ok      (hdr_hec_ok[2]),
        .hdr2_onu_match   (hdr_onu_match[2]),
        .hdr2_missed      (hdr_missed[2]),
        .hdr3_valid       (hdr_valid[3]),
        .hdr3_data        (hdr_data[3]),
        .hdr3_hec_ok      (hdr_hec_ok[3]),
        .hdr3_onu_match   (hdr_onu_match[3]),
        .hdr3_missed      (hdr_missed[3]),
        .out0_valid       (out_valid[0]),
        .out0_data        (out_data[0]),
        .out0_bytes       (out_bytes[0]),
        .out0_sob         (out_sob[0]),
        .out0_eob         (out_eob[0]),
        .out0_eoc         (out_eoc[0]),
        .out0_status      (out_status[0]),
        .out1_valid       (out_valid[1]),
        .out1_data        (out_data[1]),
        .out1_bytes       (out_bytes[1]),
        .out1_sob         (out_sob[1]),
        .out1_eob         (out_eob[1]),
        .out1_eoc         (out_eoc[1]),
        .out1_status      (out_status[1]),
        .out2_valid       (out_valid[2]),
        .out2_data        (out_data[2]),
        .out2_bytes       (out_bytes[2]),
        .out2_sob         (out_sob[2]),
        .out2_eob         (out_eob[2]),
        .out2_eoc         (out_eoc[2]),
        .out2_status      (out_status[2]),
        .out3_valid       (out_valid[3]),
        .out3_data        (out_data[3]),
        .out3_bytes       (out_bytes[3]),
        .out3_sob         (out_sob[3]),
        .out3_eob         (out_eob[3]),
        .out3_eoc         (out_eoc[3]),
        .out3_status      (out_status[3]),
        .cfg_in_valid     (cfg_in_valid),
        .cfg_in_ready     (cfg_in_ready),
        .cfg_in_data      (cfg_in_data),
        .cfg_in_first     (cfg_in_first),
        .cfg_in_last      (cfg_in_last),
        .cfg_out_valid    (cfg_out_valid),
        .cfg_out_ready    (1'b1),
        .cfg_out_data     (cfg_out_data),
        .cfg_out_first    (cfg_out_first),
        .cfg_out_last     (cfg_out_last),
        .bus_in_valid     (1'b0),
        .bus_in_data      (256'd0),
        .bus_in_sof       (1'b0),
        .bus_in_eof       (1'b0),
        .bus_out_valid    (bus_out_valid),
        .bus_out_data     (bus_out_data),
        .bus_out_sof      (bus_out_sof),
        .bus_out_eof      (bus_out_eof)
    );

    int errors;
    int inject;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR @%0t: %s", $time, message);
        end
    endtask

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

    // Reed-Solomon generator, coefficient of x^j in generator[j]
    logic [7:0] generator [33];

    function automatic void make_generator();
        logic [7:0] root;
        for (int j = 0; j < 33; j++) begin
            generator[j] = 8'd0;
        end
        generator[0] = 8'd1;
        root = 8'd1;
        for (int i = 0; i < 32; i++) begin
            for (int j = 32; j > 0; j--) begin
                generator[j] = generator[j-1] ^ gf_mul(generator[j], root);
            end
            generator[0] = gf_mul(generator[0], root);
            root = gf_mul(root, 8'd2);
        end
    endfunction

    // Append parity to the data bytes of a codeword
    function automatic void encode(inout logic [7:0] codeword [256], input int length);
        logic [7:0] remainder [32];
        logic [7:0] feedback;
        for (int j = 0; j < 32; j++) begin
            remainder[j] = 8'd0;
        end
        for (int k = 0; k < length - 32; k++) begin
            feedback = codeword[k] ^ remainder[31];
            for (int j = 31; j > 0; j--) begin
                remainder[j] = remainder[j-1] ^ gf_mul(feedback, generator[j]);
            end
            remainder[0] = gf_mul(feedback, generator[0]);
        end
        for (int j = 0; j < 32; j++) begin
            codeword[length - 32 + j] = remainder[31 - j];
        end
    endfunction

    // Header with HEC and even parity
    function automatic logic [31:0] make_header(input logic [9:0] onu_id, input logic [8:0] indication);
        logic [18:0] message;
        logic [11:0] remainder;
        logic        feedback;
        logic [31:0] header;
        message   = {onu_id, indication};
        remainder = 12'd0;
        for (int i = 18; i >= 0; i--) begin
            feedback  = remainder[11] ^ message[i];
            remainder = {remainder[10:0], 1'b0} ^ (feedback ? 12'h539 : 12'd0);
        end
        header    = {message, remainder, 1'b0};
        header[0] = ^header;
        return header;
    endfunction

    // Expected output of lane 0
    typedef struct {
        logic [31:0] data;
        logic [2:0]  bytes;
        logic        sob;
        logic        eob;
        logic        eoc;
        logic [2:0]  status;
    } word_t;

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

    // Configuration write
    task automatic send_word(input logic [31:0] data, input bit first, input bit last);
        @(negedge core_clk);
        cfg_in_valid = 1'b1;
        cfg_in_data  = data;
        cfg_in_first = first;
        cfg_in_last  = last;
        do begin
            @(posedge core_clk);
        end while (!cfg_in_ready);
        #1;
        cfg_in_valid = 1'b0;
    endtask

    task automatic write_register(input logic [1:0] lane, input logic [7:0] address, input logic [31:0] value);
        send_word({2'd1, lane, 20'd0, address}, 1'b1, 1'b0);
        send_word(value, 1'b0, 1'b1);
        repeat (4) @(posedge core_clk);
    endtask

    // Send one burst on lane 0 with some byte errors in each codeword
    task automatic send_burst(input int codewords, input int last_length, input int errors_per_codeword);
        logic [7:0]  codeword [256];
        logic [7:0]  sent [256];
        logic [57:0] seed;
        logic [9:0]  onu_id;
        logic        stream [$];
        logic        keystream [$];
        int          position;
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

        // Build the burst bits, header first
        for (int c = 0; c < codewords; c++) begin
            int length;
            logic [31:0] header;
            length = (c == codewords - 1) ? last_length : 248;
            for (int k = 0; k < length - 32; k++) begin
                codeword[k] = 8'($urandom);
            end
            if (c == 0) begin
                header          = make_header(onu_id, 9'($urandom));
                expected_header = header;
                for (int b = 0; b < 4; b++) begin
                    codeword[b] = header[31 - 8*b -: 8];
                end
            end
            encode(codeword, length);

            // Expected words: the data bytes as encoded
            for (int k = 0; k < (length - 32 + 3) / 4; k++) begin
                word_t w;
                int valid;
                valid  = (length - 32) - 4 * k;
                valid  = valid > 4 ? 4 : valid;
                w.data = 32'd0;
                for (int b = 0; b < valid; b++) begin
                    w.data[31 - 8*b -: 8] = codeword[4*k + b];
                end
                w.bytes  = 3'(valid);
                w.sob    = c == 0 && k == 0;
                w.eob    = c == codewords - 1 && k == (length - 32 + 3) / 4 - 1;
                w.eoc    = k == (length - 32 + 3) / 4 - 1;
                w.status = w.eoc ? (errors_per_codeword != 0 ? 3'd1 : 3'd0) : 3'd0;
                if (inject != 0 && c == 0 && k == 5) begin
                    w.data = w.data ^ 32'h00010000;
                end
                expected.push_back(w);
            end

            // Line errors away from the header
            for (int b = 0; b < length; b++) begin
                sent[b] = codeword[b];
            end
            for (int e = 0; e < errors_per_codeword; e++) begin
                position       = 4 + (e * 37) % (length - 4);
                sent[position] = sent[position] ^ 8'($urandom_range(255, 1));
            end
            for (int b = 0; b < length; b++) begin
                for (int i = 7; i >= 0; i--) begin
                    stream.push_back(sent[b][i]);
                end
            end
        end

        // Scramble
        for (int i = 0; i < stream.size(); i++) begin
            logic bit_value;
            bit_value = (i < 58) ? seed[57 - i] : keystream[i - 58] ^ keystream[i - 39];
            keystream.push_back(bit_value);
            stream[i] = stream[i] ^ bit_value;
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

        core_rst_n   = 1'b0;
        rx_rst_n     = 4'd0;
        rx_data[0]   = IDLE_WORD;
        desc_valid   = 1'b0;
        desc_lane    = 2'd0;
        cfg_in_valid = 1'b0;
        cfg_in_data  = 32'd0;
        cfg_in_first = 1'b0;
        cfg_in_last  = 1'b0;
        repeat (20) @(posedge core_clk);
        core_rst_n = 1'b1;
        rx_rst_n   = 4'hf;
        repeat (20) @(posedge core_clk);
        $display("reset released at %0t ps", $time);

        // Configure lane 0
        write_register(2'd0, 8'h01, DELIMITER);
        write_register(2'd0, 8'h02, 32'd0);
        write_register(2'd0, 8'h03, 32'(TOLERANCE));
        write_register(2'd0, 8'h00, 32'd1);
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
