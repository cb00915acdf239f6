// Wrapper testbench

`timescale 1ps / 1ps

module wrappers_tb;

    localparam int PERIOD = 1000;

    logic       clk = 1'b0;
    logic       rst_n_in = 1'b0;
    logic       test_mode = 1'b0;
    logic       rst_n_out;
    logic [3:0] sync_d = '0;
    logic [3:0] sync_q;
    logic       enable = 1'b0;
    logic       test_enable = 1'b0;
    logic       gated_clk;
    int         errors = 0;
    int         gated_edges = 0;

    always #(PERIOD / 2) clk = ~clk;

    reset_sync reset_synchronizer (
        .clk       (clk),
        .rst_n_in  (rst_n_in),
        .test_mode (test_mode),
        .rst_n_out (rst_n_out)
    );

    sync_2ff #(
        .WIDTH (4)
    ) synchronizer (
        .clk (clk),
        .d   (sync_d),
        .q   (sync_q)
    );

    clock_gate gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        gated_edges++;
    end

    task automatic fail(input string message);
        errors++;
        $display("FAIL at %0t ps: %s", $time, message);
    endtask

    task automatic check(input logic condition, input string message);
        if (!condition) begin
            fail(message);
        end
    endtask

    // Count gated edges over a number of cycles
    task automatic expect_edges(input int cycles, input int expected, input string phase);
        int first;
        first = gated_edges;
        repeat (cycles) @(posedge clk);
        #1;
        check(gated_edges - first == expected,
              $sformatf("%s: %0d gated edges, expected %0d", phase, gated_edges - first, expected));
        $display("progress: %s, %0d gated edges", phase, gated_edges - first);
    endtask

    // Clock glitch check: the gated clock is never high while clk is low
    always @(gated_clk or clk) begin
        #0;
        if (gated_clk === 1'b1 && clk === 1'b0) begin
            fail("gated clock high while clk is low");
        end
    end

    initial begin
        // Release the reset synchronizer after two edges
        repeat (3) @(posedge clk);
        check(rst_n_out === 1'b0, "reset output high in reset");
        #(PERIOD / 4);
        rst_n_in = 1'b1;
        @(posedge clk);
        #1;
        check(rst_n_out === 1'b0, "reset released after one edge");
        @(posedge clk);
        #1;
        check(rst_n_out === 1'b1, "reset not released after two edges");
        $display("progress: reset_sync release");

        // Assert asynchronously, between edges
        #(PERIOD / 4);
        rst_n_in = 1'b0;
        #1;
        check(rst_n_out === 1'b0, "reset not asserted at once");
        $display("progress: reset_sync assertion");

        // Follow the port directly in test mode
        test_mode = 1'b1;
        #1;
        check(rst_n_out === 1'b0, "test mode: reset output high");
        rst_n_in = 1'b1;
        #1;
        check(rst_n_out === 1'b1, "test mode: reset output does not follow the port");
        test_mode = 1'b0;
        $display("progress: reset_sync test mode");

        // Delay by two edges
        @(negedge clk);
        sync_d = 4'ha;
        @(posedge clk);
        #1;
        check(sync_q !== 4'ha, "sync_2ff passed the value after one edge");
        @(posedge clk);
        #1;
        check(sync_q === 4'ha, "sync_2ff did not pass the value after two edges");
        $display("progress: sync_2ff");

        // Gate the clock
        @(negedge clk);
        expect_edges(8, 0, "clock gate disabled");
        @(negedge clk);
        enable = 1'b1;
        expect_edges(8, 8, "clock gate enabled");

        // Change the enable while the clock is high
        @(posedge clk);
        #(PERIOD / 4);
        enable = 1'b0;
        expect_edges(4, 0, "clock gate disabled while clk is high");
        @(posedge clk);
        #(PERIOD / 4);
        enable = 1'b1;
        #(PERIOD / 8);
        enable = 1'b0;
        expect_edges(4, 0, "enable pulse while clk is high");
        @(negedge clk);
        test_enable = 1'b1;
        expect_edges(6, 6, "clock gate test enable");

        if (errors == 0) begin
            $display("PASS wrappers_tb");
        end else begin
            $display("FAIL wrappers_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
