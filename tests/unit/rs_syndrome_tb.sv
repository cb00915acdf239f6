// Syndrome unit bench

module rs_syndrome_tb;

    import fec_pkg::*;
    import rs_bench_pkg::*;

    localparam int CODEWORDS  = 1500;
    localparam int DONE_DELAY = 3;

    logic        clk = 1'b0;
    logic        core_rst = 1'b1;
    logic        lane_rst = 1'b0;
    logic        pay_valid = 1'b0;
    logic [31:0] pay_data = '0;
    logic        pay_first = 1'b0;
    logic        pay_last = 1'b0;
    logic [2:0]  pay_bytes = 3'd0;
    logic        pay_bypass = 1'b0;
    logic        cw_stored = 1'b0;
    logic [2:0]  cw_slot = 3'd0;
    logic        done_valid;
    logic        done_checked;
    logic        syn_valid;
    logic [255:0] syn_data;
    logic [2:0]  syn_tag;
    logic        syn_ready = 1'b0;

    always #0.5 clk = !clk;

    rs_syndrome dut (
        .clk          (clk),
        .core_rst     (core_rst),
        .scan_en      (1'b0),
        .lane_rst     (lane_rst),
        .pay_valid    (pay_valid),
        .pay_data     (pay_data),
        .pay_first    (pay_first),
        .pay_last     (pay_last),
        .pay_bytes    (pay_bytes),
        .pay_bypass   (pay_bypass),
        .cw_stored    (cw_stored),
        .cw_slot      (cw_slot),
        .done_valid   (done_valid),
        .done_checked (done_checked),
        .syn_valid    (syn_valid),
        .syn_data     (syn_data),
        .syn_tag      (syn_tag),
        .syn_ready    (syn_ready)
    );

    typedef struct {
        longint        edge_number;
        bit            queued;
        logic [255:0]  syndromes;
        logic [2:0]    tag;
    } expect_t;

    expect_t      expected_done [$];
    expect_t      queue_model   [$];
    longint       edges = 0;
    int           errors = 0;
    int           done_count = 0;
    int           checked_count = 0;
    int           full_count = 0;
    int           pop_count = 0;
    int           abort_count = 0;
    int           occupancy_before = 0;
    bit           pop_before = 1'b0;
    bit           inject_fault = 1'b0;
    int           stall_cycles = 0;

    // Report a mismatch
    function automatic void fail(input string message);
        errors++;
        if (errors <= 10) begin
            $display("ERROR at edge %0d: %s", edges, message);
        end
    endfunction

    // Check every edge against the model
    always @(posedge clk) begin
        bit      pop_now;
        expect_t entry;
        edges++;
        if (!core_rst) begin
            // Match done reports in order and on time
            if (done_valid) begin
                if (expected_done.size() == 0) begin
                    fail("unexpected done_valid");
                end else begin
                    entry = expected_done.pop_front();
                    done_count++;
                    if (entry.edge_number != edges) begin
                        fail($sformatf("done at edge %0d, expected %0d", edges, entry.edge_number));
                    end
                    if (entry.queued && (occupancy_before < 2 || pop_before)) begin
                        if (!done_checked) begin
                            fail("done_checked low with room in the queue");
                        end
                        queue_model.push_back(entry);
                        checked_count++;
                    end else begin
                        if (done_checked) begin
                            fail("done_checked high without room or for bypass");
                        end
                        if (entry.queued) begin
                            full_count++;
                        end
                    end
                end
            end else if (expected_done.size() != 0 && expected_done[0].edge_number <= edges) begin
                fail("missing done_valid");
                void'(expected_done.pop_front());
            end

            // Compare the queue head
            if (syn_valid != (queue_model.size() != 0)) begin
                fail($sformatf("syn_valid %0b with %0d queued", syn_valid, queue_model.size()));
            end
            occupancy_before = queue_model.size();
            pop_now = syn_valid && syn_ready;
            if (pop_now && queue_model.size() != 0) begin
                entry = queue_model.pop_front();
                pop_count++;
                if (syn_data != entry.syndromes || syn_tag != entry.tag) begin
                    fail($sformatf("queue head mismatch, tag %0d expected %0d", syn_tag, entry.tag));
                end
            end
            pop_before = pop_now;
        end
    end

    // Drive the solver side, sometimes stalling long enough to fill the queue
    always @(negedge clk) begin
        if (stall_cycles > 0) begin
            stall_cycles--;
            syn_ready <= 1'b0;
        end else if ($urandom_range(99) < 2) begin
            stall_cycles = $urandom_range(600, 100);
            syn_ready <= 1'b0;
        end else begin
            syn_ready <= ($urandom_range(99) < 30);
        end
    end

    // Send one codeword, returning early on an abort
    task automatic send_codeword(input int length, input bit stored, input bit bypass, input int abort_word,
                                 input logic [2:0] slot);
        byte_t     codeword [$];
        error_t    injected [$];
        syndrome_t expected;
        expect_t   entry;
        int        words;
        int        abort_hold;

        encode(length, codeword);
        inject($urandom_range(20), codeword, injected);
        syndromes(codeword, expected);
        words = (length + 3) / 4;

        for (int k = 0; k < words; k++) begin
            @(negedge clk);
            if (k == abort_word) begin
                // Raise lane_rst, sometimes together with a word
                lane_rst   = 1'b1;
                pay_valid  = ($urandom_range(1) == 1);
                pay_first  = (k == 0);
                pay_last   = (k == words - 1);
                abort_hold = $urandom_range(4, 1);
                @(negedge clk);
                pay_valid = 1'b0;
                repeat (abort_hold - 1) @(negedge clk);
                lane_rst  = 1'b0;
                cw_stored = $urandom_range(1);
                abort_count++;
                return;
            end
            pay_valid  = 1'b1;
            pay_first  = (k == 0);
            pay_last   = (k == words - 1);
            pay_bytes  = (k == words - 1) ? 3'(length - 4 * k) : 3'd4;
            pay_bypass = (k == 0) ? bypass : 1'($urandom);
            cw_stored  = stored;
            cw_slot    = slot;
            pay_data   = '0;
            for (int b = 0; b < 4; b++) begin
                if (4 * k + b < length) begin
                    pay_data[31 - 8*b -: 8] = codeword[4*k + b];
                end else begin
                    pay_data[31 - 8*b -: 8] = 8'($urandom);
                end
            end
            if (k == words - 1 && stored) begin
                for (int j = 0; j < RS_PARITY; j++) begin
                    entry.syndromes[8*j +: 8] = expected[j];
                end
                if (inject_fault) begin
                    entry.syndromes[3] = !entry.syndromes[3];
                end
                entry.edge_number = edges + 1 + DONE_DELAY;
                entry.queued      = !bypass;
                entry.tag         = slot;
                expected_done.push_back(entry);
            end
            @(negedge clk);
            pay_valid = 1'b0;
            pay_first = 1'b0;
            pay_last  = 1'b0;
            pay_data  = 32'($urandom);
            if (k == words - 1) begin
                cw_stored = $urandom_range(1);
                cw_slot   = 3'($urandom);
            end
            repeat ($urandom_range(2)) @(negedge clk);
        end
    endtask

    initial begin
        int length;
        int abort_word;
        logic [2:0] slot;

        inject_fault = $test$plusargs("inject");
        repeat (4) @(negedge clk);
        core_rst = 1'b0;
        slot = 3'd0;

        for (int n = 0; n < CODEWORDS; n++) begin
            length     = ($urandom_range(1) == 1) ? RS_MAX_LENGTH : $urandom_range(RS_MAX_LENGTH, RS_MIN_LENGTH);
            abort_word = ($urandom_range(99) < 6) ? $urandom_range((length + 3) / 4 - 1) : -1;
            send_codeword(length, ($urandom_range(99) < 90), ($urandom_range(99) < 10), abort_word, slot);
            slot = slot + 3'd1;
            if (n % 300 == 299) begin
                $display("%0d codewords sent, %0d done, %0d queued, %0d queue full, %0d aborted",
                         n + 1, done_count, checked_count, full_count, abort_count);
            end
        end

        // Drain the queue
        stall_cycles = 0;
        repeat (200) @(negedge clk);
        if (expected_done.size() != 0) begin
            fail("done reports still outstanding");
        end
        if (queue_model.size() != 0) begin
            fail("queue not drained");
        end
        if (full_count == 0 || abort_count == 0) begin
            fail("queue-full or abort case never exercised");
        end

        $display("%0d codewords, %0d done, %0d queued, %0d popped, %0d queue full, %0d aborted",
                 CODEWORDS, done_count, checked_count, pop_count, full_count, abort_count);
        if (errors == 0) begin
            $display("PASS rs_syndrome_tb");
        end else begin
            $display("FAIL rs_syndrome_tb (%0d errors)", errors);
        end
        $finish;
    end

endmodule
