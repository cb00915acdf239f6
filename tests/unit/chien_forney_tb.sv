// Decoding chain bench: syndromes, solver, Chien and Forney on four lanes

module chien_forney_tb #(
    parameter int WIDTH     = fec_pkg::CORRECTION_WIDTH,
    parameter int CODEWORDS = 600
);

    import fec_pkg::*;
    import rs_bench_pkg::*;

    localparam int OUTSTANDING = 6;

    logic clk = 1'b0;
    logic core_rst = 1'b1;

    always #0.5 clk = !clk;

    // Payload stream per lane
    logic [LANES-1:0]     pay_valid;
    logic [31:0]          pay_data  [LANES];
    logic [LANES-1:0]     pay_first;
    logic [LANES-1:0]     pay_last;
    logic [2:0]           pay_bytes [LANES];
    logic [2:0]           cw_slot   [LANES];

    // Lane to solver and back
    logic [LANES-1:0]     done_valid;
    logic [LANES-1:0]     done_checked;
    logic [LANES-1:0]     syn_valid;
    logic [LANES*256-1:0] syn_data;
    logic [LANES*3-1:0]   syn_tag;
    logic [LANES-1:0]     syn_ready;
    logic [LANES-1:0]     kes_space;
    logic [LANES-1:0]     kes_valid;
    logic [135:0]         kes_lambda;
    logic [127:0]         kes_omega;
    logic [2:0]           kes_tag;

    // Length lookup and lists
    logic [2:0]           len_tag          [LANES];
    logic [7:0]           len_value        [LANES];
    logic [LANES-1:0]     list_valid;
    logic [2:0]           list_tag         [LANES];
    logic [LANES-1:0]     list_correctable;
    logic [4:0]           list_count       [LANES];
    logic [127:0]         list_position    [LANES];
    logic [127:0]         list_value       [LANES];
    logic [LANES-1:0]     list_pop;

    for (genvar n = 0; n < LANES; n++) begin : g_lane
        rs_syndrome syndrome (
            .clk          (clk),
            .core_rst     (core_rst),
            .scan_en      (1'b0),
            .lane_rst     (1'b0),
            .pay_valid    (pay_valid[n]),
            .pay_data     (pay_data[n]),
            .pay_first    (pay_first[n]),
            .pay_last     (pay_last[n]),
            .pay_bytes    (pay_bytes[n]),
            .pay_bypass   (1'b0),
            .cw_stored    (1'b1),
            .cw_slot      (cw_slot[n]),
            .done_valid   (done_valid[n]),
            .done_checked (done_checked[n]),
            .syn_valid    (syn_valid[n]),
            .syn_data     (syn_data[256*n +: 256]),
            .syn_tag      (syn_tag[3*n +: 3]),
            .syn_ready    (syn_ready[n])
        );

        chien_forney #(
            .WIDTH (WIDTH)
        ) corrector (
            .clk              (clk),
            .core_rst         (core_rst),
            .scan_en          (1'b0),
            .kes_valid        (kes_valid[n]),
            .kes_lambda       (kes_lambda),
            .kes_omega        (kes_omega),
            .kes_tag          (kes_tag),
            .kes_space        (kes_space[n]),
            .len_tag          (len_tag[n]),
            .len_value        (len_value[n]),
            .list_valid       (list_valid[n]),
            .list_tag         (list_tag[n]),
            .list_correctable (list_correctable[n]),
            .list_count       (list_count[n]),
            .list_position    (list_position[n]),
            .list_value       (list_value[n]),
            .list_pop         (list_pop[n])
        );
    end

    kes_solver solver (
        .clk        (clk),
        .core_rst   (core_rst),
        .scan_en    (1'b0),
        .syn_valid  (syn_valid),
        .syn_data   (syn_data),
        .syn_tag    (syn_tag),
        .syn_ready  (syn_ready),
        .kes_space  (kes_space),
        .kes_valid  (kes_valid),
        .kes_lambda (kes_lambda),
        .kes_omega  (kes_omega),
        .kes_tag    (kes_tag)
    );

    typedef struct {
        logic [2:0] tag;
        int         length;
        byte_t      received [$];
        error_t     errors [$];
        longint     solved_edge;
        bit         found_idle;
    } codeword_t;

    codeword_t sent     [LANES][$];
    codeword_t decoding [LANES][$];
    logic [7:0] length_table [LANES][8];
    int      errors = 0;
    int      lists = 0;
    int      corrected = 0;
    int      failures_flagged = 0;
    int      miscorrected = 0;
    int      unchecked = 0;
    int      sent_count = 0;
    int      lanes_busy_peak = 0;
    int      chien_extra_min = 1000;
    int      chien_extra_max = 0;
    longint  edges = 0;
    bit      inject_fault = 1'b0;

    // Report a mismatch
    function automatic void fail(input string message);
        errors++;
        if (errors <= 10) begin
            $display("ERROR at edge %0d: %s", edges, message);
        end
    endfunction

    // Look up the slot length, registered on lanes 2 and 3
    always_comb begin
        for (int n = 0; n < 2; n++) begin
            len_value[n] = length_table[n][len_tag[n]];
        end
    end

    always_ff @(posedge clk) begin
        for (int n = 2; n < LANES; n++) begin
            len_value[n] <= length_table[n][len_tag[n]];
        end
    end

    // Pop lists at random
    always @(negedge clk) begin
        for (int n = 0; n < LANES; n++) begin
            list_pop[n] <= list_valid[n] && ($urandom_range(99) < 20);
        end
    end

    // Check one completed list against the injected errors
    task automatic check_list(input int lane, input codeword_t entry);
        int    count;
        byte_t fixed [$];
        count = list_count[lane];
        if (list_tag[lane] != entry.tag) begin
            fail($sformatf("lane %0d list tag %0d, expected %0d", lane, list_tag[lane], entry.tag));
            return;
        end
        if (entry.errors.size() <= RS_T) begin
            if (!list_correctable[lane] || count != entry.errors.size()) begin
                fail($sformatf("lane %0d tag %0d length %0d: %0d errors, list says %0d correctable %0b",
                               lane, entry.tag, entry.length, entry.errors.size(), count, list_correctable[lane]));
                return;
            end
            foreach (entry.errors[k]) begin
                if (list_position[lane][8*k +: 8] != 8'(entry.errors[k].position) ||
                    list_value[lane][8*k +: 8] != entry.errors[k].value) begin
                    fail($sformatf("lane %0d tag %0d entry %0d: %0d/%02x, expected %0d/%02x", lane, entry.tag, k,
                                   list_position[lane][8*k +: 8], list_value[lane][8*k +: 8],
                                   entry.errors[k].position, entry.errors[k].value));
                    return;
                end
            end
            corrected++;
        end else if (list_correctable[lane]) begin
            // More than t errors may still land on another codeword
            fixed = entry.received;
            for (int k = 0; k < count; k++) begin
                fixed[list_position[lane][8*k +: 8]] = fixed[list_position[lane][8*k +: 8]] ^ list_value[lane][8*k +: 8];
            end
            if (!is_codeword(fixed)) begin
                fail($sformatf("lane %0d tag %0d: correctable verdict does not give a codeword", lane, entry.tag));
            end
            miscorrected++;
        end else begin
            failures_flagged++;
        end
    endtask

    // Follow each codeword through done, solver and list
    always @(posedge clk) begin
        codeword_t entry;
        int        busy;
        edges++;
        busy = 0;
        for (int n = 0; n < LANES; n++) begin
            if (done_valid[n]) begin
                entry = sent[n].pop_front();
                if (done_checked[n]) begin
                    decoding[n].push_back(entry);
                end else begin
                    unchecked++;
                end
            end
            if (kes_valid[n]) begin
                foreach (decoding[n][k]) begin
                    if (decoding[n][k].solved_edge < 0) begin
                        decoding[n][k].solved_edge = edges;
                        decoding[n][k].found_idle  = (k == 0);
                        break;
                    end
                end
            end
            if (list_valid[n] && list_pop[n]) begin
                if (decoding[n].size() == 0) begin
                    fail($sformatf("lane %0d list with nothing outstanding", n));
                end else begin
                    entry = decoding[n].pop_front();
                    if (inject_fault && lists == 100) begin
                        entry.errors.push_back('{position: 0, value: 8'h01});
                    end
                    check_list(n, entry);
                    lists++;
                end
            end
            busy += (sent[n].size() + decoding[n].size() != 0) ? 1 : 0;
        end
        lanes_busy_peak = (busy > lanes_busy_peak) ? busy : lanes_busy_peak;
    end

    // Time the lists whose result found the corrector idle
    logic [LANES-1:0] list_valid_before = '0;

    always @(posedge clk) begin
        int extra;
        for (int n = 0; n < LANES; n++) begin
            if (list_valid[n] && !list_valid_before[n] && decoding[n].size() != 0 && decoding[n][0].found_idle) begin
                extra = int'(edges - decoding[n][0].solved_edge) - (decoding[n][0].length + WIDTH - 1) / WIDTH;
                chien_extra_min = (extra < chien_extra_min) ? extra : chien_extra_min;
                chien_extra_max = (extra > chien_extra_max) ? extra : chien_extra_max;
            end
        end
        list_valid_before <= list_valid;
    end

    // Send a lane's codewords at up to one word every second cycle
    task automatic drive_lane(input int lane);
        codeword_t entry;
        int        count;
        int        words;
        entry.tag = 3'd0;
        for (int c = 0; c < CODEWORDS; c++) begin
            while (sent[lane].size() + decoding[lane].size() >= OUTSTANDING) begin
                @(negedge clk);
            end
            entry.length = ($urandom_range(2) == 0) ? RS_MAX_LENGTH : $urandom_range(RS_MAX_LENGTH - 1, RS_MIN_LENGTH);
            count        = ($urandom_range(99) < 80) ? $urandom_range(RS_T) : $urandom_range(24, RS_T + 1);
            encode(entry.length, entry.received);
            inject(count, entry.received, entry.errors);
            entry.solved_edge = -1;
            entry.found_idle  = 1'b0;
            length_table[lane][entry.tag] = 8'(entry.length);
            words = (entry.length + 3) / 4;
            for (int k = 0; k < words; k++) begin
                @(negedge clk);
                pay_valid[lane] = 1'b1;
                pay_first[lane] = (k == 0);
                pay_last[lane]  = (k == words - 1);
                pay_bytes[lane] = (k == words - 1) ? 3'(entry.length - 4 * k) : 3'd4;
                cw_slot[lane]   = entry.tag;
                for (int b = 0; b < 4; b++) begin
                    pay_data[lane][31 - 8*b -: 8] = (4 * k + b < entry.length) ? entry.received[4*k + b] : 8'h00;
                end
                if (k == words - 1) begin
                    sent[lane].push_back(entry);
                    sent_count++;
                end
                @(negedge clk);
                pay_valid[lane] = 1'b0;
                pay_first[lane] = 1'b0;
                pay_last[lane]  = 1'b0;
                repeat ($urandom_range(3)) @(negedge clk);
            end
            entry.tag = entry.tag + 3'd1;
        end
    endtask

    initial begin
        int waited;
        inject_fault = $test$plusargs("inject");
        pay_valid = '0;
        pay_first = '0;
        pay_last  = '0;
        for (int n = 0; n < LANES; n++) begin
            pay_data[n]  = '0;
            pay_bytes[n] = 3'd0;
            cw_slot[n]   = 3'd0;
        end
        if (self_check() != 0) begin
            fail("field or encoder self-check");
        end
        repeat (4) @(negedge clk);
        core_rst = 1'b0;
        $display("W = %0d, %0d codewords per lane", WIDTH, CODEWORDS);

        fork
            drive_lane(0);
            drive_lane(1);
            drive_lane(2);
            drive_lane(3);
            begin
                while (sent_count < LANES * CODEWORDS) begin
                    repeat (20000) @(negedge clk);
                    $display("%0d codewords sent, %0d lists checked", sent_count, lists);
                end
            end
        join

        waited = 0;
        while (waited < 5000 && lists + unchecked < LANES * CODEWORDS) begin
            @(negedge clk);
            waited++;
        end
        if (lists + unchecked != LANES * CODEWORDS) begin
            fail($sformatf("%0d codewords not accounted for", LANES * CODEWORDS - lists - unchecked));
        end
        if (lanes_busy_peak != LANES) begin
            fail("the four lanes were never busy together");
        end

        $display("%0d lists: %0d corrected exactly, %0d flagged uncorrectable, %0d miscorrected to another codeword",
                 lists, corrected, failures_flagged, miscorrected);
        $display("%0d codewords not decoded for a full syndrome queue", unchecked);
        $display("kes_valid to list_valid on an idle corrector: ceil(L/W) + %0d to %0d cycles",
                 chien_extra_min, chien_extra_max);
        if (errors == 0) begin
            $display("PASS chien_forney_tb");
        end else begin
            $display("FAIL chien_forney_tb (%0d errors)", errors);
        end
        $finish;
    end

endmodule
