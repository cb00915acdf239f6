// Burst descriptor queues

module desc_queue (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    // Descriptor link
    input  logic             desc_valid,
    output logic [3:0]       desc_ready,
    input  logic [1:0]       desc_lane,
    input  logic [9:0]       desc_onu_id,
    input  logic [15:0]      desc_start,
    input  logic [9:0]       desc_codewords,
    input  logic [7:0]       desc_last_length,
    input  logic [57:0]      desc_seed,

    // Lane word counts
    input  logic [3:0][19:0] word_count,

    // Queue heads toward burst_ctrl
    output logic [3:0]       head_valid,
    output logic [3:0][19:0] head_target,
    output logic [3:0][9:0]  head_onu_id,
    output logic [3:0][9:0]  head_codewords,
    output logic [3:0][7:0]  head_last_length,
    output logic [3:0][57:0] head_seed,
    input  logic [3:0]       head_pop,
    input  logic [3:0]       head_missed,

    // Lane in reset or disabled
    input  logic [3:0]       lane_hold,
    output logic [3:0]       ev_missed
);

    // Accept a descriptor
    logic [3:0] ready;
    logic       transfer;

    assign desc_ready = rst ? 4'd0 : ready;
    assign transfer   = desc_valid && desc_ready[desc_lane];

    // Stamp the first offered cycle
    // Hold the stamp while the descriptor waits at a full queue, because a
    // late transfer must not move the window that the scheduler meant.
    logic        offer_waiting;
    logic        first_offer;
    logic [19:0] stamp_held;
    logic [19:0] stamp;

    assign first_offer = desc_valid && !offer_waiting;
    assign stamp       = first_offer ? word_count[desc_lane] : stamp_held;

    always_ff @(posedge clk) begin
        if (rst) begin
            offer_waiting <= 1'b0;
        end else begin
            offer_waiting <= desc_valid && !transfer;
        end
        if (first_offer) begin
            stamp_held <= word_count[desc_lane];
        end
    end

    // Register the accepted descriptor
    logic        incoming_valid;
    logic [1:0]  incoming_lane;
    logic [9:0]  incoming_onu_id;
    logic [15:0] incoming_start;
    logic [9:0]  incoming_codewords;
    logic [7:0]  incoming_last_length;
    logic [57:0] incoming_seed;
    logic [19:0] incoming_stamp;

    logic incoming_clock;

    clock_gate u_incoming_gate (
        .clk         (clk),
        .enable      (transfer),
        .test_enable (scan_en),
        .gated_clk   (incoming_clock)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            incoming_valid <= 1'b0;
        end else begin
            incoming_valid <= transfer;
        end
    end

    always_ff @(posedge incoming_clock) begin
        incoming_lane        <= desc_lane;
        incoming_onu_id      <= desc_onu_id;
        incoming_start       <= desc_start;
        incoming_codewords   <= desc_codewords;
        incoming_last_length <= desc_last_length;
        incoming_seed        <= desc_seed;
        incoming_stamp       <= stamp;
    end

    // Normalize the entry
    logic [19:0] entry_target;
    logic [9:0]  entry_codewords;
    logic [7:0]  entry_last_length;

    assign entry_target      = incoming_stamp + {4'd0, incoming_start};
    assign entry_codewords   = incoming_codewords == 10'd0 ? 10'd1 : incoming_codewords;
    assign entry_last_length = incoming_last_length < 8'd33 || incoming_last_length > 8'd248
                               ? 8'd248 : incoming_last_length;

    // Per-lane four-entry queues, head in entry 0
    for (genvar n = 0; n < 4; n++) begin : g_lane
        logic [2:0]   count;
        logic [2:0]   occupancy;
        logic         write;
        logic         pop;
        logic         accepted;
        logic [2:0]   write_index;
        logic [2:0]   occupancy_next;
        logic [105:0] entry [4];
        logic [105:0] entry_new;

        assign entry_new = {entry_target, incoming_onu_id, entry_codewords, entry_last_length, incoming_seed};

        assign write       = incoming_valid && incoming_lane == 2'(n);
        assign accepted    = transfer && desc_lane == 2'(n);
        assign pop         = count != 3'd0 && (head_pop[n] || lane_hold[n]);
        assign write_index = count - {2'd0, pop};

        assign occupancy_next = occupancy + {2'd0, accepted} - {2'd0, pop};

        // Track fill and readiness
        // Readiness comes from the next occupancy. It is loaded with 1 during
        // reset to be high in the first cycle after release.
        always_ff @(posedge clk) begin
            if (rst) begin
                count     <= 3'd0;
                occupancy <= 3'd0;
                ready[n]  <= 1'b1;
            end else begin
                count     <= count + {2'd0, write} - {2'd0, pop};
                occupancy <= occupancy_next;
                ready[n]  <= occupancy_next < 3'd4;
            end
        end

        // Shift on pop, write behind the last entry
        // Each entry has its own clock gate and loads only when it shifts or
        // takes the new descriptor. It needs no hold path.
        for (genvar i = 0; i < 4; i++) begin : g_entry
            logic         load_new;
            logic         entry_clock;
            logic [105:0] stored;

            assign load_new = write && write_index == 3'(i);

            clock_gate u_gate (
                .clk         (clk),
                .enable      (load_new || (pop && i < 3)),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always_ff @(posedge entry_clock) begin
                if (load_new || i == 3) begin
                    stored <= entry_new;
                end else begin
                    stored <= entry[(i+1) % 4];
                end
            end

            assign entry[i] = stored;
        end

        // Present the head
        assign head_valid[n]       = count != 3'd0;
        assign {head_target[n], head_onu_id[n], head_codewords[n], head_last_length[n], head_seed[n]} = entry[0];

        // Count missed retirements
        // A pop by burst_ctrl in the first cycle of a hold keeps its own
        // verdict, because one descriptor must not be retired twice.
        assign ev_missed[n] = pop && (head_pop[n] ? head_missed[n] : 1'b1);
    end

endmodule
