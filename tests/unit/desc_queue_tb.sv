// Descriptor queue testbench

`timescale 1ns / 1ps

module desc_queue_tb;

    logic clk = 1'b0;
    always #5 clk = !clk;

    logic             rst;
    logic             desc_valid;
    logic [3:0]       desc_ready;
    logic [1:0]       desc_lane;
    logic [9:0]       desc_onu_id;
    logic [15:0]      desc_start;
    logic [9:0]       desc_codewords;
    logic [7:0]       desc_last_length;
    logic [57:0]      desc_seed;
    logic [3:0][19:0] word_count;
    logic [3:0]       head_valid;
    logic [3:0][19:0] head_target;
    logic [3:0][9:0]  head_onu_id;
    logic [3:0][9:0]  head_codewords;
    logic [3:0][7:0]  head_last_length;
    logic [3:0][57:0] head_seed;
    logic [3:0]       head_pop;
    logic [3:0]       head_missed;
    logic [3:0]       lane_hold;
    logic [3:0]       ev_missed;

    desc_queue u_desc (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .desc_lane        (desc_lane),
        .desc_onu_id      (desc_onu_id),
        .desc_start       (desc_start),
        .desc_codewords   (desc_codewords),
        .desc_last_length (desc_last_length),
        .desc_seed        (desc_seed),
        .word_count       (word_count),
        .head_valid       (head_valid),
        .head_target      (head_target),
        .head_onu_id      (head_onu_id),
        .head_codewords   (head_codewords),
        .head_last_length (head_last_length),
        .head_seed        (head_seed),
        .head_pop         (head_pop),
        .head_missed      (head_missed),
        .lane_hold        (lane_hold),
        .ev_missed        (ev_missed)
    );

    typedef struct {
        logic [19:0] target;
        logic [9:0]  onu_id;
        logic [9:0]  codewords;
        logic [7:0]  last_length;
        logic [57:0] seed;
    } entry_t;

    entry_t model [4][$];
    int     occupancy [4];
    int     errors;
    int     accepted;
    int     retired;
    int     missed;
    int     inject;
    int     pop_percent;
    int     hold_percent;
    longint cycle;

    task automatic fail(input string message);
        errors++;
        if (errors <= 10) begin
            $display("ERROR @%0d: %s", cycle, message);
        end
    endtask

    // Word counts advance every second cycle at different phases
    always @(posedge clk) begin
        cycle <= cycle + 1;
        for (int n = 0; n < 4; n++) begin
            if ((cycle + n) % 2 == 0) begin
                word_count[n] <= word_count[n] + 20'd1;
            end
        end
    end

    // Offer tracking for the expected stamp
    logic        offer_waiting;
    logic [19:0] first_stamp;
    bit          took;

    // Check every cycle before the edge
    always @(posedge clk) begin
        logic [19:0] stamp;
        entry_t      e;
        if (rst) begin
            if (desc_ready != 4'd0) begin
                fail("desc_ready high in reset");
            end
            offer_waiting = 1'b0;
            for (int n = 0; n < 4; n++) begin
                model[n].delete();
                occupancy[n] = 0;
            end
        end else begin
            // Readiness follows occupancy
            for (int n = 0; n < 4; n++) begin
                if (desc_ready[n] !== (occupancy[n] < 4)) begin
                    fail($sformatf("desc_ready[%0d] = %0d with %0d entries", n, desc_ready[n], occupancy[n]));
                end
            end

            // Stamp of the first offered cycle
            if (desc_valid && !offer_waiting) begin
                first_stamp = word_count[desc_lane];
            end
            stamp = (inject != 0) ? word_count[desc_lane] : first_stamp;

            // Retirements
            for (int n = 0; n < 4; n++) begin
                bit pop;
                bit expect_missed;
                pop           = head_valid[n] && (head_pop[n] || lane_hold[n]);
                expect_missed = pop && (head_pop[n] ? head_missed[n] : 1'b1);
                if (ev_missed[n] !== expect_missed) begin
                    fail($sformatf("ev_missed[%0d] = %0d, expected %0d", n, ev_missed[n], expect_missed));
                end
                if (head_valid[n] && model[n].size() == 0) begin
                    fail($sformatf("lane %0d head valid with an empty model", n));
                end
                if (pop && model[n].size() != 0) begin
                    e = model[n].pop_front();
                    if (head_target[n] !== e.target || head_onu_id[n] !== e.onu_id
                        || head_codewords[n] !== e.codewords || head_last_length[n] !== e.last_length
                        || head_seed[n] !== e.seed) begin
                        fail($sformatf("lane %0d head target %05x onu %0d cw %0d len %0d, expected %05x %0d %0d %0d",
                                       n, head_target[n], head_onu_id[n], head_codewords[n], head_last_length[n],
                                       e.target, e.onu_id, e.codewords, e.last_length));
                    end
                    occupancy[n]--;
                    retired++;
                    if (expect_missed) begin
                        missed++;
                    end
                end
            end

            // Transfers
            if (desc_valid && desc_ready[desc_lane]) begin
                e.target      = stamp + {4'd0, desc_start};
                e.onu_id      = desc_onu_id;
                e.codewords   = desc_codewords == 10'd0 ? 10'd1 : desc_codewords;
                e.last_length = (desc_last_length < 8'd33 || desc_last_length > 8'd248) ? 8'd248 : desc_last_length;
                e.seed        = desc_seed;
                model[desc_lane].push_back(e);
                occupancy[desc_lane]++;
                accepted++;
                took = 1'b1;
            end
            offer_waiting = desc_valid && !desc_ready[desc_lane];
        end
    end

    // Pop heads like burst_ctrl, and hold lanes now and then
    always @(negedge clk) begin
        for (int n = 0; n < 4; n++) begin
            head_pop[n]    = head_valid[n] && $urandom_range(99, 0) < pop_percent;
            head_missed[n] = $urandom_range(1, 0);
        end
        if ($urandom_range(99, 0) < hold_percent) begin
            lane_hold = 4'($urandom);
        end else if ($urandom_range(9, 0) == 0) begin
            lane_hold = 4'd0;
        end
    end

    // Offer one descriptor and hold it until it transfers
    task automatic offer(input logic [1:0] lane, input int wait_limit);
        int waited;
        desc_valid       = 1'b1;
        desc_lane        = lane;
        desc_onu_id      = 10'($urandom);
        desc_start       = 16'($urandom);
        desc_codewords   = $urandom_range(3, 0) == 0 ? 10'd0 : 10'($urandom);
        desc_last_length = 8'($urandom);
        desc_seed        = {26'($urandom), $urandom};
        waited           = 0;
        took             = 1'b0;
        do begin
            @(negedge clk);
            waited++;
        end while (!took && waited < wait_limit);
        desc_valid = 1'b0;
    endtask

    initial begin
        errors       = 0;
        accepted     = 0;
        retired      = 0;
        missed       = 0;
        cycle        = 0;
        inject       = 0;
        pop_percent  = 0;
        hold_percent = 0;
        void'($value$plusargs("inject=%d", inject));
        word_count   = '0;
        offer_waiting = 1'b0;
        first_stamp  = 20'd0;

        rst         = 1'b1;
        desc_valid  = 1'b0;
        desc_lane   = 2'd0;
        head_pop    = 4'd0;
        head_missed = 4'd0;
        lane_hold   = 4'd0;
        repeat (5) @(negedge clk);
        rst = 1'b0;

        // An offer in the first cycle after reset is taken
        #1;
        if (desc_ready != 4'hf) begin
            fail("desc_ready not high in the first cycle after reset");
        end
        offer(2'd1, 1);
        repeat (3) @(negedge clk);
        $display("first-cycle offer taken, %0d accepted", accepted);

        // Fill lane 0 and wait at a full queue while the count moves
        for (int i = 0; i < 4; i++) begin
            offer(2'd0, 100);
        end
        desc_valid       = 1'b1;
        desc_lane        = 2'd0;
        desc_onu_id      = 10'd77;
        desc_start       = 16'd500;
        desc_codewords   = 10'd2;
        desc_last_length = 8'd40;
        desc_seed        = 58'h123456789abcdef;
        took             = 1'b0;
        repeat (30) @(negedge clk);
        if (desc_ready[0]) begin
            fail("lane 0 ready with four entries");
        end
        if (!desc_ready[2]) begin
            fail("lane 2 blocked by a full lane 0");
        end
        pop_percent = 100;
        while (!took) @(negedge clk);
        desc_valid  = 1'b0;
        repeat (10) @(negedge clk);
        pop_percent = 0;
        $display("full-queue stamp checked, %0d accepted, %0d retired", accepted, retired);

        // Back-to-back offers take a fresh stamp each
        for (int i = 0; i < 3; i++) begin
            desc_valid       = 1'b1;
            desc_lane        = 2'd3;
            desc_start       = 16'(i);
            desc_onu_id      = 10'(i);
            desc_codewords   = 10'd1;
            desc_last_length = 8'd100;
            desc_seed        = 58'd0;
            @(negedge clk);
        end
        desc_valid = 1'b0;
        repeat (5) @(negedge clk);

        // A held lane retires its entries one per cycle and stays ready
        lane_hold = 4'b0100;
        for (int i = 0; i < 12; i++) begin
            offer(2'd2, 1);
            if (desc_ready[2] == 1'b0) begin
                fail("held lane not ready");
            end
        end
        repeat (10) @(negedge clk);
        lane_hold = 4'd0;
        $display("held lane checked, %0d accepted, %0d missed", accepted, missed);
        pop_percent = 100;
        repeat (20) @(negedge clk);

        // Random traffic with pops and holds
        pop_percent  = 10;
        hold_percent = 2;
        for (int i = 0; i < 4000; i++) begin
            if ($urandom_range(3, 0) == 0) begin
                @(negedge clk);
            end
            offer(2'($urandom), $urandom_range(40, 1));
        end
        $display("random traffic done, %0d accepted, %0d retired", accepted, retired);

        // Core reset in mid-traffic with an offer pending
        hold_percent = 0;
        lane_hold    = 4'd0;
        pop_percent  = 0;
        for (int i = 0; i < 6; i++) begin
            offer(2'd1, 20);
        end
        desc_valid = 1'b1;
        desc_lane  = 2'd1;
        @(negedge clk);
        rst = 1'b1;
        repeat (4) @(negedge clk);
        desc_valid = 1'b0;
        rst = 1'b0;
        @(negedge clk);
        if (head_valid != 4'd0) begin
            fail("queue not empty after reset");
        end
        offer(2'd1, 1);
        pop_percent = 100;
        repeat (10) @(negedge clk);
        $display("core reset checked, %0d accepted, %0d retired", accepted, retired);

        if (errors == 0) begin
            $display("PASS desc_queue_tb");
        end else begin
            $display("FAIL desc_queue_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
