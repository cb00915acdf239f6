// Shared key-equation solver

// The iteration is the reformulated inversionless Berlekamp-Massey algorithm
// (riBM) of Sarwate and Shanbhag, "High-speed architectures for Reed-Solomon
// decoders", IEEE Transactions on VLSI Systems, 2001.

module kes_solver
    import fec_pkg::*;
(
    input  logic                                clk,
    input  logic                                core_rst,
    input  logic                                scan_en,

    // Syndromes from the lanes
    input  logic [LANES-1:0]                    syn_valid,
    input  logic [LANES*8*RS_PARITY-1:0]        syn_data,
    input  logic [LANES*SLOT_WIDTH-1:0]         syn_tag,
    output logic [LANES-1:0]                    syn_ready,

    // Results to the lanes
    input  logic [LANES-1:0]                    kes_space,
    output logic [LANES-1:0]                    kes_valid,
    output logic [8*(RS_T+1)-1:0]               kes_lambda,
    output logic [8*RS_T-1:0]                   kes_omega,
    output logic [SLOT_WIDTH-1:0]               kes_tag
);

    localparam int ELEMENTS   = 3 * RS_T + 1;
    localparam int GROUP_SIZE = 5;
    localparam int GROUPS     = (ELEMENTS + GROUP_SIZE - 1) / GROUP_SIZE;
    localparam int ROUNDS     = RS_PARITY;

    // Sample the lane handshakes
    logic [LANES-1:0] valid_sample;
    logic [LANES-1:0] space_sample;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            valid_sample <= '0;
            space_sample <= '0;
        end else begin
            valid_sample <= syn_valid;
            space_sample <= kes_space;
        end
    end

    // Round-robin choice among idle lanes
    logic [LANES-1:0] lane_busy;
    logic [LANES-1:0] eligible;
    logic [1:0]       last_grant;
    logic             grant_found;
    logic [1:0]       grant_lane;
    logic             input_full;
    logic             input_grant;

    assign eligible = valid_sample & space_sample & ~lane_busy;

    always_comb begin
        logic [1:0] candidate;
        grant_found = 1'b0;
        grant_lane  = 2'd0;
        for (int offset = 1; offset <= LANES; offset++) begin
            candidate = last_grant + 2'(offset);
            if (!grant_found && eligible[candidate]) begin
                grant_found = 1'b1;
                grant_lane  = candidate;
            end
        end
    end

    assign input_grant = grant_found && !input_full && (syn_ready == '0);

    // Issue the registered ready
    logic [1:0] ready_lane;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            syn_ready  <= '0;
            last_grant <= 2'd0;
            ready_lane <= 2'd0;
        end else begin
            syn_ready <= '0;
            if (input_grant) begin
                syn_ready[grant_lane] <= 1'b1;
                last_grant            <= grant_lane;
                ready_lane            <= grant_lane;
            end
        end
    end

    // Capture the granted syndromes
    logic                         input_capture;
    logic                         input_clk;
    logic [8*RS_PARITY-1:0]       input_syndromes;
    logic [SLOT_WIDTH-1:0]        input_tag;
    logic [1:0]                   input_lane;
    logic                         element_load;

    assign input_capture = (syn_ready != '0);

    clock_gate input_gate (
        .clk         (clk),
        .enable      (input_capture),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        input_syndromes <= syn_data[8*RS_PARITY*ready_lane +: 8*RS_PARITY];
        input_tag       <= syn_tag[SLOT_WIDTH*ready_lane +: SLOT_WIDTH];
        input_lane      <= ready_lane;
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            input_full <= 1'b0;
        end else if (input_capture) begin
            input_full <= 1'b1;
        end else if (element_load) begin
            input_full <= 1'b0;
        end
    end

    // Count the iterations
    logic       running;
    logic [5:0] round;
    logic       finished;
    logic       element_enable;
    logic [1:0] element_lane;
    logic [SLOT_WIDTH-1:0] element_tag;

    assign finished       = running && (round == 6'(ROUNDS));
    assign element_load   = input_full && (!running || finished);
    assign element_enable = element_load || (running && !finished);

    always_ff @(posedge clk) begin
        if (core_rst) begin
            running <= 1'b0;
            round   <= 6'd0;
        end else if (element_load) begin
            running <= 1'b1;
            round   <= 6'd0;
        end else if (finished) begin
            running <= 1'b0;
        end else if (running) begin
            round <= round + 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (element_load) begin
            element_lane <= input_lane;
            element_tag  <= input_tag;
        end
    end

    // Gate the element clock while idle
    logic element_clk;

    clock_gate element_gate (
        .clk         (clk),
        .enable      (element_enable),
        .test_enable (scan_en),
        .gated_clk   (element_clk)
    );

    // Initial delta and theta
    logic [7:0] initial_value [ELEMENTS];

    for (genvar i = 0; i < ELEMENTS; i++) begin : g_initial
        if (i < RS_PARITY) begin : g_syndrome
            assign initial_value[i] = input_syndromes[8*i +: 8];
        end else if (i < ELEMENTS - 1) begin : g_zero
            assign initial_value[i] = 8'h00;
        end else begin : g_one
            assign initial_value[i] = 8'h01;
        end
    end

    // Broadcast copies of the discrepancy and gamma
    // Each group of elements has its own registers so that no copy drives more
    // than GROUP_SIZE elements. The keep attribute stops synthesis from
    // merging the copies back into one register.
    logic [7:0] delta [ELEMENTS];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] delta_next [ELEMENTS];
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0] discrepancy [GROUPS];
    logic [7:0] gamma [GROUPS];
    logic       swap [GROUPS];
    logic [6:0] degree_balance;

    for (genvar g = 0; g < GROUPS; g++) begin : g_broadcast
        logic [7:0] discrepancy_copy;
        logic [7:0] gamma_copy;

        (* keep *)
        always_ff @(posedge element_clk) begin
            discrepancy_copy <= delta_next[0];
        end

        (* keep *)
        always_ff @(posedge element_clk) begin
            if (element_load) begin
                gamma_copy <= 8'h01;
            end else if (swap[g]) begin
                gamma_copy <= discrepancy_copy;
            end
        end

        assign discrepancy[g] = discrepancy_copy;
        assign gamma[g]       = gamma_copy;
        assign swap[g]        = (discrepancy_copy != 8'h00) && !degree_balance[6];
    end

    // Track the length difference k
    always_ff @(posedge element_clk) begin
        if (element_load) begin
            degree_balance <= 7'd0;
        end else if (swap[0]) begin
            degree_balance <= ~degree_balance;
        end else begin
            degree_balance <= degree_balance + 7'd1;
        end
    end

    // Processing elements
    for (genvar i = 0; i < ELEMENTS; i++) begin : g_element
        logic [7:0] above;

        if (i == ELEMENTS - 1) begin : g_top
            assign above = 8'h00;
        end else begin : g_inner
            assign above = delta[i+1];
        end

        kes_pe element (
            .clk           (element_clk),
            .load          (element_load),
            .initial_value (initial_value[i]),
            .gamma         (gamma[i / GROUP_SIZE]),
            .discrepancy   (discrepancy[i / GROUP_SIZE]),
            .swap          (swap[i / GROUP_SIZE]),
            .delta_above   (above),
            .delta         (delta[i]),
            .delta_next    (delta_next[i])
        );
    end

    // Register the result toward the lanes
    // Omega is taken from elements 0..15, which hold coefficients 32..47 of
    // Lambda(x)S(x), not the textbook evaluator.
    logic result_clk;

    clock_gate result_gate (
        .clk         (clk),
        .enable      (finished),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        for (int i = 0; i <= RS_T; i++) begin
            kes_lambda[8*i +: 8] <= delta[RS_T + i];
        end
        for (int i = 0; i < RS_T; i++) begin
            kes_omega[8*i +: 8] <= delta[i];
        end
        kes_tag <= element_tag;
    end

    // Deliver and release the lane
    logic [LANES-1:0] delivered;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            kes_valid <= '0;
            delivered <= '0;
            lane_busy <= '0;
        end else begin
            kes_valid <= '0;
            if (finished) begin
                kes_valid[element_lane] <= 1'b1;
            end
            delivered <= kes_valid;
            for (int n = 0; n < LANES; n++) begin
                if (input_grant && (grant_lane == 2'(n))) begin
                    lane_busy[n] <= 1'b1;
                end else if (delivered[n]) begin
                    lane_busy[n] <= 1'b0;
                end
            end
        end
    end

endmodule
