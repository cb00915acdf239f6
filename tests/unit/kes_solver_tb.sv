// Key-equation solver bench

module kes_solver_tb;

    import fec_pkg::*;
    import rs_bench_pkg::*;

    localparam int RANDOM_CODEWORDS = 3000;
    localparam int BURST_CODEWORDS  = 200;
    localparam int PERIOD_LIMIT     = 36;

    logic                       clk = 1'b0;
    logic                       core_rst = 1'b1;
    logic [LANES-1:0]           syn_valid;
    logic [LANES*256-1:0]       syn_data;
    logic [LANES*3-1:0]         syn_tag;
    logic [LANES-1:0]           syn_ready;
    logic [LANES-1:0]           kes_space;
    logic [LANES-1:0]           kes_valid;
    logic [135:0]               kes_lambda;
    logic [127:0]               kes_omega;
    logic [2:0]                 kes_tag;

    always #0.5 clk = !clk;

    kes_solver dut (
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
        logic [255:0] syndromes;
        logic [2:0]   tag;
        logic [135:0] lambda;
        logic [127:0] omega;
    } job_t;

    job_t    offered  [LANES][$];
    job_t    expected [LANES][$];
    int      hold_timer [LANES];
    bit      hold_full  [LANES];
    bit      fast_drain = 1'b0;
    bit      inject_fault = 1'b0;
    int      errors = 0;
    int      results = 0;
    longint  edges = 0;
    longint  last_result_edge = -1;
    int      shortest_period = 1000;
    int      longest_period = 0;
    bit      measure = 1'b0;
    logic [2:0] next_tag [LANES];

    // Report a mismatch
    function automatic void fail(input string message);
        errors++;
        if (errors <= 10) begin
            $display("ERROR at edge %0d: %s", edges, message);
        end
    endfunction

    // Present each lane's queue head
    always_comb begin
        for (int n = 0; n < LANES; n++) begin
            syn_valid[n]            = (offered[n].size() != 0);
            syn_data[256*n +: 256]  = (offered[n].size() != 0) ? offered[n][0].syndromes : '0;
            syn_tag[3*n +: 3]       = (offered[n].size() != 0) ? offered[n][0].tag : '0;
        end
    end

    // Make a job from a random codeword with 0 to 24 errors
    function automatic job_t make_job(input logic [2:0] tag);
        job_t      job;
        byte_t     codeword [$];
        error_t    injected [$];
        syndrome_t syndrome;
        lambda_t   lambda;
        omega_t    omega;
        encode(($urandom_range(1) == 1) ? RS_MAX_LENGTH : $urandom_range(RS_MAX_LENGTH, RS_MIN_LENGTH), codeword);
        inject($urandom_range(24), codeword, injected);
        syndromes(codeword, syndrome);
        ribm(syndrome, lambda, omega);
        for (int j = 0; j < RS_PARITY; j++) begin
            job.syndromes[8*j +: 8] = syndrome[j];
        end
        for (int i = 0; i <= RS_T; i++) begin
            job.lambda[8*i +: 8] = lambda[i];
        end
        for (int i = 0; i < RS_T; i++) begin
            job.omega[8*i +: 8] = omega[i];
        end
        job.tag = tag;
        return job;
    endfunction

    // Model the lanes: pops, results and the holding entry
    always @(posedge clk) begin
        job_t job;
        edges++;
        if (!core_rst) begin
            if ((kes_valid & (kes_valid - 1)) != 0) begin
                fail("kes_valid not one-hot");
            end
            for (int n = 0; n < LANES; n++) begin
                if (syn_valid[n] && syn_ready[n]) begin
                    job = offered[n].pop_front();
                    expected[n].push_back(job);
                end
                if (!syn_valid[n] && syn_ready[n]) begin
                    fail($sformatf("syn_ready to empty lane %0d", n));
                end
                if (kes_valid[n]) begin
                    results++;
                    if (hold_full[n]) begin
                        fail($sformatf("result for lane %0d without space", n));
                    end
                    if (expected[n].size() == 0) begin
                        fail($sformatf("unexpected result for lane %0d", n));
                    end else begin
                        job = expected[n].pop_front();
                        if (inject_fault && results == 50) begin
                            job.lambda[7:0] = ~job.lambda[7:0];
                        end
                        if (kes_lambda != job.lambda || kes_omega != job.omega || kes_tag != job.tag) begin
                            fail($sformatf("lane %0d tag %0d result differs from the model", n, job.tag));
                        end
                    end
                    if (measure && last_result_edge >= 0) begin
                        shortest_period = int'(edges - last_result_edge) < shortest_period ?
                                          int'(edges - last_result_edge) : shortest_period;
                        longest_period  = int'(edges - last_result_edge) > longest_period ?
                                          int'(edges - last_result_edge) : longest_period;
                    end
                    last_result_edge = edges;
                    hold_full[n]  = 1'b1;
                    hold_timer[n] = fast_drain ? 1 : $urandom_range(300, 10);
                end else if (hold_full[n]) begin
                    hold_timer[n]--;
                    if (hold_timer[n] == 0) begin
                        hold_full[n] = 1'b0;
                    end
                end
                kes_space[n] <= !hold_full[n];
            end
        end else begin
            kes_space <= '0;
        end
    end

    // Keep a lane's queue topped up to depth entries
    task automatic refill(input int lane, input int depth, inout int budget);
        while (offered[lane].size() < depth && budget > 0) begin
            offered[lane].push_back(make_job(next_tag[lane]));
            next_tag[lane] = next_tag[lane] + 3'd1;
            budget--;
        end
    endtask

    initial begin
        int budget;
        int idle;
        int reported;

        inject_fault = $test$plusargs("inject");
        if (self_check() != 0) begin
            fail("field or encoder self-check");
        end
        for (int n = 0; n < LANES; n++) begin
            hold_full[n] = 1'b0;
            next_tag[n]  = 3'd0;
        end
        repeat (4) @(negedge clk);
        core_rst = 1'b0;

        // Random arrivals and slow correctors
        budget   = RANDOM_CODEWORDS;
        reported = budget;
        while (budget > 0) begin
            @(negedge clk);
            for (int n = 0; n < LANES; n++) begin
                if ($urandom_range(99) < 3) begin
                    refill(n, $urandom_range(2, 1), budget);
                end
            end
            if (budget <= reported - 500) begin
                reported = budget;
                $display("%0d random codewords left, %0d results", budget, results);
            end
        end
        idle = 0;
        while (idle < 2000 && (results < RANDOM_CODEWORDS)) begin
            @(negedge clk);
            idle++;
        end
        $display("random phase: %0d results", results);

        // Saturate all four lanes and measure the result spacing
        fast_drain = 1'b1;
        budget     = BURST_CODEWORDS;
        for (int n = 0; n < LANES; n++) begin
            refill(n, 2, budget);
        end
        repeat (300) @(negedge clk);
        measure = 1'b1;
        while (budget > 0) begin
            @(negedge clk);
            for (int n = 0; n < LANES; n++) begin
                refill(n, 2, budget);
            end
        end
        measure = 1'b0;
        repeat (400) @(negedge clk);

        for (int n = 0; n < LANES; n++) begin
            if (offered[n].size() != 0 || expected[n].size() != 0) begin
                fail($sformatf("lane %0d not drained", n));
            end
        end
        if (longest_period > PERIOD_LIMIT || shortest_period > PERIOD_LIMIT) begin
            fail($sformatf("result spacing %0d to %0d cycles under full load", shortest_period, longest_period));
        end

        $display("%0d results, spacing under full load %0d to %0d cycles", results, shortest_period, longest_period);
        if (errors == 0) begin
            $display("PASS kes_solver_tb");
        end else begin
            $display("FAIL kes_solver_tb (%0d errors)", errors);
        end
        $finish;
    end

endmodule
