// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int WINDOW = 300;
    localparam int LONGEST = 4096;

    logic        clock;
    logic [15:0] scan_in;
    wire  [15:0] scan_out;

    int          length [CHAINS];
    logic [31:0] lfsr [CHAINS];
    logic        sent [CHAINS][LONGEST + WINDOW];
    logic        seen [CHAINS][LONGEST + WINDOW];

    bettong_fec dut (
        .core_clk   (clock),
        .rx0_clk    (clock),
        .rx1_clk    (clock),
        .rx2_clk    (clock),
        .rx3_clk    (clock),
        .core_rst_n (1'b1),
        .rx0_rst_n  (1'b1),
        .rx1_rst_n  (1'b1),
        .rx2_rst_n  (1'b1),
        .rx3_rst_n  (1'b1),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Run every clock at 100 MHz
    initial begin
        clock = 1'b0;
        forever #5 clock = ~clock;
    end

    initial begin
        int cycles;
        int failures;
        int errors;
        int parity;
        int value;
        int found;

        // Read the recorded chain lengths
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("scan-sim: no +length%0d", chain);
                $display("SCAN FAIL");
                $finish;
            end
            length[chain] = value;
            if (length[chain] < 1 || length[chain] > LONGEST) begin
                $display("scan-sim: chain %0d has length %0d", chain, length[chain]);
                $display("SCAN FAIL");
                $finish;
            end
            if (length[chain] + WINDOW > cycles) begin
                cycles = length[chain] + WINDOW;
            end
            lfsr[chain] = 32'hACE1_0000 + 32'h1357 * (chain + 1);
        end
        $display("scan-sim: %0d chains, %0d shift cycles", CHAINS, cycles);

        // Shift a pseudo-random pattern into every chain
        // scan_in changes on the falling edge and scan_out is sampled 1 ns
        // before the rising edge, so a zero-delay netlist has no race at the ports.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                scan_in[chain] = lfsr[chain][0];
                sent[chain][cycle] = lfsr[chain][0];
            end
            #4;
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle] = scan_out[chain];
            end
            if (cycle % 500 == 0) begin
                $display("scan-sim: cycle %0d of %0d", cycle, cycles);
            end
        end

        // Compare each output with its input one chain length earlier
        // Every SDFH flop shifts its QN, so a chain of odd length inverts.
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            errors = 0;
            parity = length[chain] % 2;
            for (int cycle = length[chain]; cycle < cycles; cycle++) begin
                if (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ parity[0])) begin
                    errors++;
                end
            end
            if (errors) begin
                failures++;
                $display("scan-sim: chain %2d length %4d FAIL, %0d of %0d bits wrong", chain, length[chain],
                         errors, cycles - length[chain]);
                found = matching_length(chain, cycles);
                if (found % 2) begin
                    $display("scan-sim: chain %2d output matches a length of %0d, inverted", chain, found / 2);
                end else if (found) begin
                    $display("scan-sim: chain %2d output matches a length of %0d", chain, found / 2);
                end else begin
                    $display("scan-sim: chain %2d output matches no length", chain);
                end
            end else begin
                $display("scan-sim: chain %2d length %4d ok, %0d bits", chain, length[chain], cycles - length[chain]);
            end
        end
        if (failures) begin
            $display("SCAN FAIL");
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

    // Find the length that the output does match
    // The result is twice the length, plus one if the output is inverted, or
    // zero when nothing matches.
    function automatic int matching_length(int chain, int cycles);
        int wrong;
        int delay;
        int cycle;
        logic invert;
        for (delay = 1; delay < cycles - WINDOW / 2; delay++) begin
            invert = seen[chain][cycles - 1] ^ sent[chain][cycles - 1 - delay];
            wrong = 0;
            for (cycle = cycles - WINDOW / 2; cycle < cycles; cycle++) begin
                if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert)) begin
                    wrong++;
                end
            end
            if (!wrong) begin
                return 2 * delay + int'(invert);
            end
        end
        return 0;
    endfunction

    // Stop a hung run
    initial begin
        #1ms;
        $display("scan-sim: watchdog expired");
        $display("SCAN FAIL");
        $finish;
    end

endmodule
