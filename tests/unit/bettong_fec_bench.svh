// Top-level bench hookup and tasks

    logic       core_clk = 1'b0;
    logic [3:0] rx_clk   = '0;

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

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR @%0t: %s", $time, message);
        end
    endtask

    // Lane register addresses
    localparam logic [7:0] REG_CONTROL           = 8'h00;
    localparam logic [7:0] REG_DELIMITER         = 8'h01;
    localparam logic [7:0] REG_THRESHOLD         = 8'h02;
    localparam logic [7:0] REG_TOLERANCE         = 8'h03;
    localparam logic [7:0] REG_BURSTS_FOUND      = 8'h10;
    localparam logic [7:0] REG_BURSTS_MISSED     = 8'h11;
    localparam logic [7:0] REG_CODEWORDS         = 8'h14;
    localparam logic [7:0] REG_CODEWORDS_DROPPED = 8'h19;

    // Corrected-data word
    typedef struct {
        logic [31:0] data;
        logic [2:0]  bytes;
        logic        sob;
        logic        eob;
        logic        eoc;
        logic [2:0]  status;
    } word_t;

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

    // Build a burst's scrambled line bits after the delimiter and its expected words
    task automatic build_burst(
            input  logic [9:0]  onu_id,
            input  logic [57:0] seed,
            input  int          codewords,
            input  int          last_length,
            input  int          errors_per_codeword,
            output logic [31:0] header,
            output logic        stream [$],
            output word_t       words [$]);
        logic [7:0] codeword [256];
        logic [7:0] sent [256];
        logic       keystream [$];
        int         position;

        stream.delete();
        words.delete();
        header = make_header(onu_id, 9'($urandom));
        for (int c = 0; c < codewords; c++) begin
            int length;
            int data_words;
            length     = (c == codewords - 1) ? last_length : 248;
            data_words = (length - 32 + 3) / 4;
            for (int k = 0; k < length - 32; k++) begin
                codeword[k] = 8'($urandom);
            end
            if (c == 0) begin
                for (int b = 0; b < 4; b++) begin
                    codeword[b] = header[31 - 8*b -: 8];
                end
            end
            encode(codeword, length);

            // Expected words: the data bytes as encoded
            for (int k = 0; k < data_words; k++) begin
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
                w.eob    = c == codewords - 1 && k == data_words - 1;
                w.eoc    = k == data_words - 1;
                w.status = w.eoc ? (errors_per_codeword != 0 ? 3'd1 : 3'd0) : 3'd0;
                words.push_back(w);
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
    endtask

    // Hold the core and lanes in reset with every request idle
    task automatic hold_reset();
        core_rst_n   = 1'b0;
        rx_rst_n     = 4'h0;
        desc_valid   = 1'b0;
        desc_lane    = 2'd0;
        cfg_in_valid = 1'b0;
        cfg_in_data  = 32'd0;
        cfg_in_first = 1'b0;
        cfg_in_last  = 1'b0;
    endtask

    // Configuration request word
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

    // Read a register, sampling the response on falling edges
    task automatic read_register(input logic [1:0] lane, input logic [7:0] address, output logic [31:0] value);
        logic [31:0] command;
        bit          echoed;
        bit          answered;
        command  = {2'd2, lane, 20'd0, address};
        echoed   = 1'b0;
        answered = 1'b0;
        value    = '1;
        send_word(command, 1'b1, 1'b1);
        for (int cycle = 0; cycle < 100 && !answered; cycle++) begin
            @(negedge core_clk);
            if (cfg_out_valid && !echoed) begin
                echoed = cfg_out_first && cfg_out_data == command;
            end else if (cfg_out_valid && echoed) begin
                value    = cfg_out_data;
                answered = 1'b1;
                if (!cfg_out_last) begin
                    fail($sformatf("read of lane %0d register %02x: value word without last", lane, address));
                end
            end
        end
        if (!answered) begin
            fail($sformatf("read of lane %0d register %02x never answered", lane, address));
        end
    endtask
