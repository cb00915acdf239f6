// Delimiter search

module delim_search (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        word_valid,
    input  logic [31:0] word_data,
    input  logic [31:0] cfg_pattern,
    input  logic [3:0]  cfg_threshold,
    input  logic        search_enable,
    output logic [31:0] previous_word,
    output logic        search_done,
    output logic        match_found,
    output logic [4:0]  match_offset
);

    logic        first_cycle;
    logic        second_cycle;
    logic        enabled;
    logic        decided;
    logic [46:0] search_bits;
    logic [15:0] hits;
    logic [15:0] first_hits;
    logic [15:0] second_hits;
    logic [15:0] winning_hits;
    logic [3:0]  winning_index;

    // Sum the mismatches onto 63 - threshold, so bit 6 is set past the threshold
    // Written as one sum so that synthesis builds a carry-save tree.
    function automatic logic within_threshold(input logic [31:0] mismatches, input logic [3:0] threshold);
        logic [6:0] total;
        total = {3'b011, ~threshold};
        for (int i = 0; i < 32; i++) begin
            total = total + {6'd0, mismatches[i]};
        end
        return !total[6];
    endfunction

    // Gate the correlator registers outside a search
    // Inside a burst the lane does not search, so the window and hit
    // registers hold and the correlators stop switching. search_enable
    // changes only at the end of a word's first cycle or at a reset, so a word
    // that the lane judges is always loaded whole. A word caught by the start
    // of a burst may keep stale hits, and its verdict is not used.
    logic search_clk;

    clock_gate u_search_gate (
        .clk         (clk),
        .enable      (search_enable && (word_valid || first_cycle || second_cycle)),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    // Load the bits for end positions 1 to 16, then 17 to 32
    // Both halves go through the same sixteen correlators. The word stays on
    // word_data in the cycle after word_valid because the FIFO reads every
    // second cycle at most.
    always_ff @(posedge search_clk) begin
        if (word_valid) begin
            search_bits <= {previous_word[30:0], word_data[31:16]};
        end else if (first_cycle) begin
            search_bits <= {previous_word[14:0], word_data};
        end
    end

    // Hold the settings for both halves of the word
    // A DELIMITER or THRESHOLD write between the two halves would otherwise
    // judge one word against two patterns.
    logic [31:0] word_pattern;
    logic [3:0]  word_threshold;

    always_ff @(posedge search_clk) begin
        if (word_valid) begin
            word_pattern   <= cfg_pattern;
            word_threshold <= cfg_threshold;
        end
    end

    // Compare each window with the pattern
    always_comb begin
        for (int j = 1; j <= 16; j++) begin
            hits[j - 1] = within_threshold(search_bits[47 - j -: 32] ^ word_pattern, word_threshold);
        end
    end

    // Step the search pipeline
    always_ff @(posedge clk) begin
        if (rst) begin
            first_cycle   <= 1'b0;
            second_cycle  <= 1'b0;
            enabled       <= 1'b0;
            decided       <= 1'b0;
            previous_word <= '0;
        end else begin
            first_cycle  <= word_valid;
            second_cycle <= first_cycle;
            enabled      <= first_cycle && search_enable;
            decided      <= second_cycle && enabled;

            // Keep the word for the next word's windows and the aligner
            if (first_cycle) begin
                previous_word <= word_data;
            end
        end
    end

    // Register both halves
    // The hit vectors are encoded in the next cycle to keep the priority
    // logic off the correlator path.
    always_ff @(posedge search_clk) begin
        if (first_cycle) begin
            first_hits <= hits;
        end
        if (second_cycle) begin
            second_hits <= hits;
        end
    end

    // Take the lowest matching end position
    assign winning_hits = (first_hits != 16'd0) ? first_hits : second_hits;

    always_comb begin
        winning_index = 4'd0;
        for (int i = 15; i >= 0; i--) begin
            if (winning_hits[i]) begin
                winning_index = 4'(i);
            end
        end
    end

    assign search_done  = decided;
    assign match_found  = decided && (winning_hits != 16'd0);
    assign match_offset = {first_hits != 16'd0, ~winning_index};

endmodule
