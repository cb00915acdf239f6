// Burst control

module burst_ctrl (
    input  logic        clk,
    input  logic        rst,

    // Words from the FIFO
    input  logic        word_valid,
    input  logic [19:0] word_count,

    // Delimiter search
    output logic        search_enable,
    input  logic        search_done,
    input  logic        match_found,

    // Descriptor head
    input  logic        head_valid,
    input  logic [19:0] head_target,
    input  logic [9:0]  head_onu_id,
    input  logic [9:0]  head_codewords,
    input  logic [7:0]  head_last_length,
    output logic        head_pop,
    output logic        head_missed,

    // Lane configuration
    input  logic        cfg_enable,
    input  logic        cfg_bypass,
    input  logic [7:0]  cfg_tolerance,

    // Alignment and descrambling
    output logic        burst_start,
    output logic        data_advance,

    // Header check and counters
    output logic [9:0]  expected_onu_id,
    output logic        ev_found,

    // Payload framing, in step with the descrambler output
    output logic        pay_valid,
    output logic        pay_first,
    output logic        pay_last,
    output logic [2:0]  pay_bytes,
    output logic [7:0]  pay_length,
    output logic        pay_burst_first,
    output logic        pay_burst_last,
    output logic        pay_bypass
);

    typedef enum logic [1:0] {
        IDLE,
        WAIT,
        PAYLOAD
    } state_t;

    state_t      state;
    logic [19:0] window_position;
    logic [7:0]  window_tolerance;
    logic        word_pending;
    logic        usable;
    logic        serving;
    logic        in_window;
    logic        passed;
    logic        searching;
    logic        decided_in_window;
    logic        found;
    logic        missed;

    logic [9:0]  codewords_left;
    logic [5:0]  word_index;
    logic [7:0]  last_length;
    logic [7:0]  last_minus_one;
    logic        first_codeword;
    logic        bypass;
    logic        final_codeword;
    logic        codeword_end;
    logic        burst_end;

    // Place the count in the head's window
    // The offset is registered and compared in the next cycle. When a search
    // ends, the count has moved one word past the searched word, so that
    // word lies in the window when the offset is 1 to 2 x TOLERANCE + 1.
    // The comparison uses the TOLERANCE that the offset was formed with,
    // because a write during a hunt would otherwise judge an old offset
    // against the new window.
    always_ff @(posedge clk) begin
        window_position  <= word_count - head_target + {12'd0, cfg_tolerance};
        window_tolerance <= cfg_tolerance;
    end

    assign in_window         = window_position <= {11'd0, window_tolerance, 1'b0};
    assign passed            = !in_window && !window_position[19];
    assign decided_in_window = window_position != 20'd0 && window_position <= {11'd0, window_tolerance, 1'b1};

    // Serve the head only while it is settled
    // The head changes in the cycle after head_pop, so it is not used while
    // head_pop is high.
    assign usable  = head_valid && cfg_enable && !head_pop;
    assign serving = usable && state == WAIT;

    // Search every word outside a burst
    // The window is checked when the search ends, against the head of that
    // cycle. A word read while a missed head leaves the queue is then still
    // judged for the next head.
    assign search_enable = state != PAYLOAD;

    // Decide on the head
    // A search in its second cycle holds back a missed verdict, because its
    // word may be the window's last and hold the delimiter.
    assign found  = serving && search_done && match_found && decided_in_window;
    assign missed = serving && passed && !found && !searching;

    // Take each data word in the cycle after its read
    // The word is still on the FIFO output then. Doing this for every word,
    // not only for the one read just before the match, keeps the payload
    // words at least two cycles apart.
    assign burst_start  = found;
    assign data_advance = word_pending && (state == PAYLOAD || found);

    // Frame codewords
    assign last_minus_one = last_length - 8'd1;
    assign final_codeword = codewords_left == 10'd1;
    assign codeword_end   = final_codeword ? word_index == last_minus_one[7:2] : word_index == 6'd61;
    assign burst_end      = data_advance && final_codeword && codeword_end;

    always_ff @(posedge clk) begin
        if (rst) begin
            state        <= IDLE;
            word_pending <= 1'b0;
            searching    <= 1'b0;
            head_pop     <= 1'b0;
            head_missed  <= 1'b0;
            ev_found     <= 1'b0;
            pay_valid    <= 1'b0;
        end else begin
            word_pending <= word_valid;
            searching    <= word_pending;
            head_pop     <= found || missed;
            head_missed  <= missed;
            ev_found     <= found;
            pay_valid    <= data_advance;

            case (state)
                IDLE: begin
                    if (usable) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (!usable || missed) begin
                        state <= IDLE;
                    end else if (found) begin
                        state <= PAYLOAD;
                    end
                end
                // Payload until the burst's last word
                default: begin
                    if (burst_end) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Count words and codewords
    // Outside a burst the counters follow the head, so they are ready in the
    // cycle of the match.
    always_ff @(posedge clk) begin
        if (data_advance) begin
            if (codeword_end) begin
                word_index     <= 6'd0;
                codewords_left <= codewords_left - 10'd1;
                first_codeword <= 1'b0;
            end else begin
                word_index <= word_index + 6'd1;
            end
        end else if (state != PAYLOAD) begin
            word_index      <= 6'd0;
            codewords_left  <= head_codewords;
            first_codeword  <= 1'b1;
            last_length     <= head_last_length;
            expected_onu_id <= head_onu_id;
        end

        // Sample bypass at the match
        if (found) begin
            bypass <= cfg_bypass;
        end
    end

    // Register the framing
    always_ff @(posedge clk) begin
        if (data_advance) begin
            pay_first       <= word_index == 6'd0;
            pay_last        <= codeword_end;
            pay_bytes       <= (final_codeword && codeword_end) ? {1'b0, last_minus_one[1:0]} + 3'd1 : 3'd4;
            pay_length      <= final_codeword ? last_length : 8'd248;
            pay_burst_first <= first_codeword;
            pay_burst_last  <= final_codeword;
            pay_bypass      <= found ? cfg_bypass : bypass;
        end
    end

endmodule
