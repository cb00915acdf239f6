// SRAM clock gating testbench

`timescale 1ns / 1ps

module sram_gating_tb;

    logic clk = 1'b0;
    always #5 clk = !clk;

    logic        test_enable;
    logic        write_enable;
    logic [5:0]  write_address;
    logic        write_lower;
    logic [31:0] write_data;
    logic        read_enable;
    logic [5:0]  read_address;
    logic [63:0] gated_data;
    logic [63:0] reference_data;

    sram_64x64_2p u_gated (
        .clk           (clk),
        .test_enable   (test_enable),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_lower   (write_lower),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (gated_data)
    );

    sram_64x64_2p_release_1_0 u_reference (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_lower   (write_lower),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (reference_data)
    );

    int    cycle;
    int    errors;
    int    compares;
    bit    compare_on;
    string phase;

    // Traffic profile
    int write_percent;
    int read_percent;
    int gap_percent;
    int gap_longest;

    // Caller state
    int         gap_left;
    bit         upper_pending;
    int         upper_wait;
    logic [5:0] upper_row;
    bit         previous_write;
    logic [5:0] previous_row;
    bit         previous_read;

    // Event counts
    int collisions;
    int follow_ons;
    int read_pairs;
    int write_pairs;
    int core_resets;
    int lane_resets;
    int first_accesses;

    always @(posedge clk) begin
        cycle++;
    end

    // Compare the two wrappers mid-cycle
    always @(negedge clk) begin
        if (compare_on) begin
            compares++;
            if (gated_data !== reference_data) begin
                errors++;
                if (errors <= 10) begin
                    $display("ERROR at cycle %0d (%s): gated %016x, release 1.0 %016x",
                             cycle, phase, gated_data, reference_data);
                end
            end
        end
    end

    // Check that each macro clock pulses only for an access
    // A pulse at an edge is due when the reference wrapper registered that
    // port's enable at the edge before, or the test enable held the gate open
    // in the low phase before it.
    int write_pulses;
    int read_pulses;
    int write_pulses_seen;
    int read_pulses_seen;
    bit write_pulse_due;
    bit read_pulse_due;
    bit pulse_check_on;
    int pulse_errors;
    int pulse_checks;

    always @(posedge u_gated.write_clk) begin
        write_pulses++;
    end

    always @(posedge u_gated.read_clk) begin
        read_pulses++;
    end

    always @(negedge clk) begin
        #1;
        if (pulse_check_on) begin
            pulse_checks++;
            if ((write_pulses != write_pulses_seen) != write_pulse_due
                    || (read_pulses != read_pulses_seen) != read_pulse_due) begin
                pulse_errors++;
                errors++;
                if (pulse_errors <= 10) begin
                    $display("ERROR at cycle %0d (%s): clock pulses write %0d read %0d, due write %0d read %0d",
                             cycle, phase, write_pulses != write_pulses_seen, read_pulses != read_pulses_seen,
                             write_pulse_due, read_pulse_due);
                end
            end
        end
        write_pulses_seen = write_pulses;
        read_pulses_seen  = read_pulses;
        write_pulse_due   = u_reference.write_enable_q || test_enable;
        read_pulse_due    = u_reference.read_enable_q || test_enable;
        pulse_check_on    = 1'b1;
    end

    task automatic fail(input string message);
        errors++;
        $display("ERROR: %s", message);
    endtask

    task automatic report();
        $display("%-30s done at cycle %0d, %0d compares, %0d errors", phase, cycle, compares, errors);
    endtask

    task automatic set_profile(input int writes, input int reads, input int gaps, input int longest);
        write_percent = writes;
        read_percent  = reads;
        gap_percent   = gaps;
        gap_longest   = longest;
    endtask

    // Drive one cycle of caller traffic
    // Address, data and the half select change on idle cycles too, so the
    // gated request registers are seen to hold while the ungated ones follow.
    task automatic step(input bit writes_allowed, input bit reads_allowed, input bit force_access);
        bit busy;
        @(negedge clk);
        write_enable  = 1'b0;
        read_enable   = 1'b0;
        write_address = 6'($urandom);
        write_lower   = 1'($urandom);
        write_data    = $urandom;
        read_address  = 6'($urandom);

        // Sit out an idle gap
        if (force_access) begin
            gap_left = 0;
            busy     = 1'b1;
        end else if (gap_left > 0) begin
            gap_left--;
            busy = 1'b0;
        end else if ($urandom_range(99, 0) < gap_percent) begin
            gap_left = $urandom_range(gap_longest, 1) - 1;
            busy     = 1'b0;
        end else begin
            busy = 1'b1;
        end

        // Write a row as its lower half, then its upper half
        if (!writes_allowed) begin
            upper_pending = 1'b0;
        end else if (busy) begin
            if (upper_pending && upper_wait > 0 && !force_access) begin
                upper_wait--;
            end else if (upper_pending) begin
                write_enable  = 1'b1;
                write_address = upper_row;
                write_lower   = 1'b0;
                upper_pending = 1'b0;
            end else if (force_access || $urandom_range(99, 0) < write_percent) begin
                write_enable = 1'b1;
                write_lower  = 1'b1;
                if ($urandom_range(1, 0) == 0) begin
                    write_address = upper_row + 6'd1;
                end
                upper_row     = write_address;
                upper_pending = 1'b1;
                upper_wait    = $urandom_range(3, 0) == 0 ? $urandom_range(4, 1) : 0;
            end
        end

        // Read a row, often one just written
        if (busy && reads_allowed && (force_access || $urandom_range(99, 0) < read_percent)) begin
            read_enable = 1'b1;
            case ($urandom_range(3, 0))
                0: if (write_enable) read_address = write_address;
                1: if (previous_write) read_address = previous_row;
                default: ;
            endcase
        end

        // Count the cases of interest
        if (read_enable && write_enable && read_address == write_address) begin
            collisions++;
        end
        if (read_enable && previous_write && read_address == previous_row) begin
            follow_ons++;
        end
        if (read_enable && previous_read) begin
            read_pairs++;
        end
        if (write_enable && previous_write) begin
            write_pairs++;
        end
        if (force_access) begin
            first_accesses++;
        end
        previous_write = write_enable;
        previous_row   = write_address;
        previous_read  = read_enable;
    endtask

    // Run random functional traffic
    task automatic traffic(input int cycles);
        for (int i = 0; i < cycles; i++) begin
            step(1'b1, 1'b1, 1'b0);
        end
    endtask

    // Hold both enables low, then access at once
    task automatic core_reset();
        int length;
        length = $urandom_range(40, 1);
        phase = "core reset";
        gap_left = 0;
        for (int i = 0; i < length; i++) begin
            step(1'b0, 1'b0, 1'b0);
        end
        step(1'b1, 1'b1, 1'b1);
        core_resets++;
    endtask

    // Stop writes while reads drain, then access at once
    task automatic lane_reset();
        int length;
        length = $urandom_range(60, 1);
        phase = "lane reset";
        gap_left = 0;
        for (int i = 0; i < length; i++) begin
            step(1'b0, 1'b1, 1'b0);
        end
        step(1'b1, 1'b1, 1'b1);
        lane_resets++;
    endtask

    // Leave both ports idle for a long stretch
    task automatic long_idle();
        int length;
        length = $urandom_range(1000, 200);
        phase = "long idle";
        gap_left = 0;
        for (int i = 0; i < length; i++) begin
            step(1'b0, 1'b0, 1'b0);
        end
    endtask

    initial begin
        int seed;
        int rounds;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("seed %0d", seed);

        errors         = 0;
        compares       = 0;
        compare_on     = 1'b0;
        test_enable    = 1'b0;
        write_enable   = 1'b0;
        write_address  = 6'd0;
        write_lower    = 1'b0;
        write_data     = 32'd0;
        read_enable    = 1'b0;
        read_address   = 6'd0;
        gap_left       = 0;
        upper_pending  = 1'b0;
        upper_row      = 6'd0;
        previous_write = 1'b0;
        previous_read  = 1'b0;
        repeat (4) @(negedge clk);

        // Fill every row in both wrappers
        // The macros' initial contents are undefined and may differ, so
        // nothing is compared until every row has been written in both.
        phase = "fill";
        for (int half = 0; half < 128; half++) begin
            @(negedge clk);
            write_enable  = 1'b1;
            write_address = 6'(half / 2);
            write_lower   = !half[0];
            write_data    = $urandom;
        end
        @(negedge clk);
        write_enable = 1'b0;
        report();

        // Read every row back to back
        phase = "read sweep";
        read_enable  = 1'b1;
        read_address = 6'd0;
        @(negedge clk);
        read_enable = 1'b0;
        repeat (2) @(negedge clk);
        compare_on = 1'b1;
        for (int row = 0; row < 64; row++) begin
            @(negedge clk);
            read_enable  = 1'b1;
            read_address = 6'(row);
        end
        @(negedge clk);
        read_enable = 1'b0;
        repeat (3) @(negedge clk);
        report();

        // Mix traffic with resets and long idle stretches
        rounds = 24;
        for (int round = 0; round < rounds; round++) begin
            case ($urandom_range(3, 0))
                0: begin
                    phase = "back-to-back traffic";
                    set_profile(100, 100, 0, 1);
                end
                1: begin
                    phase = "sparse traffic";
                    set_profile(20, 20, 30, 40);
                end
                default: begin
                    phase = "mixed traffic";
                    set_profile(60, 60, 10, 8);
                end
            endcase
            traffic($urandom_range(4000, 1000));
            report();

            if (round % 2 == 0) begin
                core_reset();
            end else begin
                lane_reset();
            end
            report();

            if (round % 4 == 3) begin
                long_idle();
                report();
            end
        end

        // Run random enables with the gates forced open
        // Any half and row may be written here, as in scan shift the enables
        // carry no meaning and only agreement with release 1.0 is checked.
        phase = "test enable";
        test_enable = 1'b1;
        for (int i = 0; i < 5000; i++) begin
            @(negedge clk);
            write_enable  = 1'($urandom);
            write_address = 6'($urandom);
            write_lower   = 1'($urandom);
            write_data    = $urandom;
            read_enable   = 1'($urandom);
            read_address  = $urandom_range(3, 0) == 0 ? write_address : 6'($urandom);
        end
        @(negedge clk);
        test_enable  = 1'b0;
        write_enable = 1'b0;
        read_enable  = 1'b0;
        report();

        // Return to functional traffic
        phase = "traffic after test enable";
        set_profile(60, 60, 10, 8);
        upper_pending = 1'b0;
        step(1'b1, 1'b1, 1'b1);
        traffic(2000);
        report();

        // Drain the last read
        phase = "drain";
        @(negedge clk);
        write_enable = 1'b0;
        read_enable  = 1'b0;
        repeat (5) @(negedge clk);
        report();

        $display("%0d core resets, %0d lane resets, %0d first-cycle accesses",
                 core_resets, lane_resets, first_accesses);
        $display("%0d same-row collisions, %0d reads of the row written the cycle before",
                 collisions, follow_ons);
        $display("%0d back-to-back read pairs, %0d back-to-back write pairs", read_pairs, write_pairs);
        $display("%0d macro clock checks, %0d write pulses, %0d read pulses, %0d wrong",
                 pulse_checks, write_pulses, read_pulses, pulse_errors);
        if (core_resets < 4 || lane_resets < 4 || collisions < 100 || follow_ons < 100) begin
            fail("too few resets or collisions");
        end
        if (read_pairs < 100 || write_pairs < 100) begin
            fail("too few back-to-back accesses");
        end

        if (errors == 0) begin
            $display("PASS sram_gating_tb");
        end else begin
            $display("FAIL sram_gating_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL sram_gating_tb: time-out");
        $finish;
    end

endmodule
