// Chien search and Forney error values

module chien_forney
    import fec_pkg::*;
#(
    parameter int WIDTH = CORRECTION_WIDTH
) (
    input  logic                   clk,
    input  logic                   core_rst,
    input  logic                   scan_en,

    // Result from the solver
    input  logic                   kes_valid,
    input  logic [8*(RS_T+1)-1:0]  kes_lambda,
    input  logic [8*RS_T-1:0]      kes_omega,
    input  logic [SLOT_WIDTH-1:0]  kes_tag,
    output logic                   kes_space,

    // Length lookup
    output logic [SLOT_WIDTH-1:0]  len_tag,
    input  logic [7:0]             len_value,

    // Error list toward lane_out
    output logic                   list_valid,
    output logic [SLOT_WIDTH-1:0]  list_tag,
    output logic                   list_correctable,
    output logic [4:0]             list_count,
    output logic [8*RS_T-1:0]      list_position,
    output logic [8*RS_T-1:0]      list_value,
    input  logic                   list_pop
);

    localparam int LAMBDA_TERMS = RS_T + 1;
    localparam int OMEGA_TERMS  = RS_T;
    localparam int TERMS        = LAMBDA_TERMS + OMEGA_TERMS;

    typedef enum logic [2:0] {
        HOLD_EMPTY,
        HOLD_LENGTH,
        HOLD_POWER,
        HOLD_SCALE,
        HOLD_READY
    } hold_state_t;

    typedef enum logic [1:0] {
        LIST_FREE,
        LIST_WRITING,
        LIST_COMPLETE
    } list_state_t;

    // Holding entry state
    hold_state_t           hold_state;
    logic [5:0]            hold_step;
    logic [7:0]            hold_length;
    logic [7:0]            exponent;
    logic [7:0]            beta;
    logic [7:0]            scale;
    logic [SLOT_WIDTH-1:0] hold_tag;
    logic                  copy;

    assign len_tag = hold_tag;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            hold_state <= HOLD_EMPTY;
            hold_step  <= 6'd0;
        end else begin
            case (hold_state)
                HOLD_EMPTY: begin
                    if (kes_valid) begin
                        hold_state <= HOLD_LENGTH;
                        hold_step  <= 6'd0;
                    end
                end
                HOLD_LENGTH: begin
                    hold_step <= hold_step + 6'd1;
                    if (hold_step == 6'd1) begin
                        hold_state <= HOLD_POWER;
                        hold_step  <= 6'd0;
                    end
                end
                HOLD_POWER: begin
                    hold_step <= hold_step + 6'd1;
                    if (hold_step == 6'd7) begin
                        hold_state <= HOLD_SCALE;
                        hold_step  <= 6'd0;
                    end
                end
                HOLD_SCALE: begin
                    hold_step <= hold_step + 6'd1;
                    if (hold_step == 6'(TERMS - 1)) begin
                        hold_state <= HOLD_READY;
                    end
                end
                default: begin
                    if (copy) begin
                        hold_state <= HOLD_EMPTY;
                    end
                end
            endcase
        end
    end

    // Report room for one more result
    always_ff @(posedge clk) begin
        if (core_rst) begin
            kes_space <= 1'b0;
        end else begin
            kes_space <= (hold_state == HOLD_EMPTY) ? !kes_valid : ((hold_state == HOLD_READY) && copy);
        end
    end

    // Compute beta = alpha^(256 - L) = alpha^-(L-1), exponent bits first to last
    always_ff @(posedge clk) begin
        if ((hold_state == HOLD_LENGTH) && (hold_step == 6'd1)) begin
            hold_length <= len_value;
            exponent    <= 8'(9'd256 - {1'b0, len_value});
            beta        <= 8'h01;
        end else if (hold_state == HOLD_POWER) begin
            exponent <= {exponent[6:0], 1'b0};
            beta     <= exponent[7] ? gf_xtime(gf_square(beta)) : gf_square(beta);
        end
    end

    // Step the scale through beta^0..beta^16, then beta^32..beta^47
    // The solver's omega is the high half of Lambda(x)S(x), so an error value is
    // x^32 omega(x) / Lambda_odd(x). Omega_i is scaled by beta^(32+i) to fold the
    // x^32 into the search registers.
    always_ff @(posedge clk) begin
        if (hold_state == HOLD_POWER) begin
            scale <= 8'h01;
        end else if (hold_state == HOLD_SCALE) begin
            scale <= (hold_step == 6'(RS_T)) ? gf_square(scale) : gf_mul(scale, beta);
        end
    end

    // Holding ring of lambda then omega, scaled in place
    logic [7:0]            hold_ring [TERMS];
    logic                  hold_load;
    logic                  hold_rotate;
    logic                  hold_clk;

    assign hold_load   = (hold_state == HOLD_EMPTY) && kes_valid;
    assign hold_rotate = (hold_state == HOLD_SCALE);

    clock_gate hold_gate (
        .clk         (clk),
        .enable      (hold_load || hold_rotate),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    // Select on the registered state so that kes_valid, which arrives from the
    // solver at the far end of a long wire, drives only the gate enable.
    always_ff @(posedge hold_clk) begin
        if (hold_rotate) begin
            for (int k = 0; k < TERMS - 1; k++) begin
                hold_ring[k] <= hold_ring[k+1];
            end
            hold_ring[TERMS-1] <= gf_mul(hold_ring[0], scale);
        end else begin
            for (int i = 0; i < LAMBDA_TERMS; i++) begin
                hold_ring[i] <= kes_lambda[8*i +: 8];
            end
            for (int i = 0; i < OMEGA_TERMS; i++) begin
                hold_ring[LAMBDA_TERMS + i] <= kes_omega[8*i +: 8];
            end
            hold_tag <= kes_tag;
        end
    end

    // Find the locator degree
    logic [4:0] hold_degree;

    always_comb begin
        hold_degree = 5'd0;
        for (int i = 1; i < LAMBDA_TERMS; i++) begin
            if (hold_ring[i] != 8'h00) begin
                hold_degree = 5'(i);
            end
        end
    end

    // List buffers
    list_state_t           list_state       [2];
    logic [SLOT_WIDTH-1:0] list_buffer_tag  [2];
    logic [4:0]            list_degree      [2];
    logic [4:0]            list_written     [2];
    logic                  list_overflow    [2];
    logic                  list_verdict     [2];
    logic [7:0]            entry_position   [2][RS_T];
    logic [7:0]            entry_value      [2][RS_T];
    logic                  write_select;
    logic                  read_select;

    // Search engine
    logic                  searching;
    logic                  search_last;
    logic [7:0]            search_position;
    logic [7:0]            search_length;
    logic                  search_buffer;

    assign copy = (hold_state == HOLD_READY) && (!searching || search_last) && (list_state[write_select] == LIST_FREE);

    always_ff @(posedge clk) begin
        if (core_rst) begin
            searching    <= 1'b0;
            write_select <= 1'b0;
        end else if (copy) begin
            searching    <= 1'b1;
            write_select <= !write_select;
        end else if (searching && search_last) begin
            searching <= 1'b0;
        end
    end

    // Flag the last step one cycle ahead
    always_ff @(posedge clk) begin
        if (copy) begin
            search_position <= 8'd0;
            search_length   <= hold_length;
            search_buffer   <= write_select;
            search_last     <= (9'(WIDTH) >= {1'b0, hold_length});
        end else if (searching) begin
            search_position <= search_position + 8'(WIDTH);
            search_last     <= ({1'b0, search_position} + 9'(2 * WIDTH)) >= {1'b0, search_length};
        end
    end

    // Locator and evaluator registers, stepped W positions a cycle
    logic [7:0] work_lambda [LAMBDA_TERMS];
    logic [7:0] work_omega  [OMEGA_TERMS];
    logic       work_clk;

    clock_gate work_gate (
        .clk         (clk),
        .enable      (copy || searching),
        .test_enable (scan_en),
        .gated_clk   (work_clk)
    );

    // Load on any edge that is not a search step. The select comes straight
    // from registers because it fans out to every search register bit.
    logic work_load;

    assign work_load = !searching || search_last;

    for (genvar i = 0; i < LAMBDA_TERMS; i++) begin : g_lambda
        localparam logic [7:0] STEP = gf_alpha_power(i * WIDTH);

        always_ff @(posedge work_clk) begin
            work_lambda[i] <= work_load ? hold_ring[i] : gf_mul(work_lambda[i], STEP);
        end
    end

    for (genvar i = 0; i < OMEGA_TERMS; i++) begin : g_omega
        localparam logic [7:0] STEP = gf_alpha_power((RS_PARITY + i) * WIDTH);

        always_ff @(posedge work_clk) begin
            work_omega[i] <= work_load ? hold_ring[LAMBDA_TERMS + i] : gf_mul(work_omega[i], STEP);
        end
    end

    // Evaluate the W positions of this cycle
    logic [7:0] locator_sum [WIDTH];
    logic [7:0] odd_sum     [WIDTH];
    logic [7:0] omega_sum   [WIDTH];

    for (genvar w = 0; w < WIDTH; w++) begin : g_evaluate
        logic [7:0] lambda_term [LAMBDA_TERMS];
        logic [7:0] omega_term  [OMEGA_TERMS];

        for (genvar i = 0; i < LAMBDA_TERMS; i++) begin : g_lambda_term
            localparam logic [7:0] POWER = gf_alpha_power(i * w);
            assign lambda_term[i] = gf_mul(work_lambda[i], POWER);
        end

        for (genvar i = 0; i < OMEGA_TERMS; i++) begin : g_omega_term
            localparam logic [7:0] POWER = gf_alpha_power((RS_PARITY + i) * w);
            assign omega_term[i] = gf_mul(work_omega[i], POWER);
        end

        always_comb begin
            logic [7:0] even;
            logic [7:0] odd;
            logic [7:0] omega;
            even  = 8'h00;
            odd   = 8'h00;
            omega = 8'h00;
            for (int i = 0; i < LAMBDA_TERMS; i++) begin
                if (i % 2 == 0) begin
                    even = even ^ lambda_term[i];
                end else begin
                    odd = odd ^ lambda_term[i];
                end
            end
            for (int i = 0; i < OMEGA_TERMS; i++) begin
                omega = omega ^ omega_term[i];
            end
            locator_sum[w] = even ^ odd;
            odd_sum[w]     = odd;
            omega_sum[w]   = omega;
        end
    end

    // Stage 1: sums
    logic             first_valid;
    logic             first_last;
    logic             first_buffer;
    logic [7:0]       first_position;
    logic [WIDTH-1:0] first_in_range;
    logic [7:0]       first_locator [WIDTH];
    logic [7:0]       first_odd     [WIDTH];
    logic [7:0]       first_omega   [WIDTH];

    always_ff @(posedge clk) begin
        if (core_rst) begin
            first_valid <= 1'b0;
        end else begin
            first_valid <= searching;
        end
    end

    always_ff @(posedge clk) begin
        first_last     <= search_last;
        first_buffer   <= search_buffer;
        first_position <= search_position;
        for (int w = 0; w < WIDTH; w++) begin
            first_in_range[w] <= ({1'b0, search_position} + 9'(w)) < {1'b0, search_length};
            first_locator[w]  <= locator_sum[w];
            first_odd[w]      <= odd_sum[w];
            first_omega[w]    <= omega_sum[w];
        end
    end

    // Stage 2: root test and inverse
    logic             second_valid;
    logic             second_last;
    logic             second_buffer;
    logic [7:0]       second_position;
    logic [WIDTH-1:0] second_root;
    logic [7:0]       second_inverse [WIDTH];
    logic [7:0]       second_omega   [WIDTH];

    always_ff @(posedge clk) begin
        if (core_rst) begin
            second_valid <= 1'b0;
        end else begin
            second_valid <= first_valid;
        end
    end

    always_ff @(posedge clk) begin
        second_last     <= first_last;
        second_buffer   <= first_buffer;
        second_position <= first_position;
        for (int w = 0; w < WIDTH; w++) begin
            second_root[w]    <= first_in_range[w] && (first_locator[w] == 8'h00);
            second_inverse[w] <= gf_inverse(first_odd[w]);
            second_omega[w]   <= first_omega[w];
        end
    end

    // Stage 3: error values into the list, in position order
    logic [4:0] slot_index [WIDTH];
    logic       slot_write [WIDTH];
    logic [4:0] written_next;
    logic       overflow_next;

    always_comb begin
        logic [4:0] index;
        logic       overflow;
        index    = list_written[second_buffer];
        overflow = list_overflow[second_buffer];
        for (int w = 0; w < WIDTH; w++) begin
            slot_index[w] = index;
            slot_write[w] = 1'b0;
            if (second_root[w]) begin
                if (index == 5'(RS_T)) begin
                    overflow = 1'b1;
                end else begin
                    slot_write[w] = 1'b1;
                    index         = index + 5'd1;
                end
            end
        end
        written_next  = index;
        overflow_next = overflow;
    end

    // Select the source of each list entry
    logic [7:0] error_value    [WIDTH];
    logic [7:0] write_position [RS_T];
    logic [7:0] write_value    [RS_T];
    logic       write_entry    [RS_T];

    for (genvar w = 0; w < WIDTH; w++) begin : g_value
        assign error_value[w] = gf_mul(second_omega[w], second_inverse[w]);
    end

    always_comb begin
        for (int k = 0; k < RS_T; k++) begin
            write_entry[k]    = 1'b0;
            write_position[k] = second_position;
            write_value[k]    = error_value[0];
            for (int w = 1; w < WIDTH; w++) begin
                if (slot_write[w] && (slot_index[w][3:0] == 4'(k))) begin
                    write_position[k] = second_position + 8'(w);
                    write_value[k]    = error_value[w];
                end
            end
            for (int w = 0; w < WIDTH; w++) begin
                if (slot_write[w] && (slot_index[w][3:0] == 4'(k))) begin
                    write_entry[k] = 1'b1;
                end
            end
        end
    end

    // Clock each list entry only when it is written
    for (genvar b = 0; b < 2; b++) begin : g_buffer
        for (genvar k = 0; k < RS_T; k++) begin : g_entry
            logic       entry_clk;
            logic [7:0] stored_position;
            logic [7:0] stored_value;

            clock_gate entry_gate (
                .clk         (clk),
                .enable      (second_valid && (second_buffer == 1'(b)) && write_entry[k]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                stored_position <= write_position[k];
                stored_value    <= write_value[k];
            end

            assign entry_position[b][k] = stored_position;
            assign entry_value[b][k]    = stored_value;
        end
    end

    // Open, close and release the list buffers
    always_ff @(posedge clk) begin
        if (core_rst) begin
            list_state[0] <= LIST_FREE;
            list_state[1] <= LIST_FREE;
            read_select   <= 1'b0;
        end else begin
            if (copy) begin
                list_state[write_select] <= LIST_WRITING;
            end
            if (second_valid && second_last) begin
                list_state[second_buffer] <= LIST_COMPLETE;
            end
            if (list_pop && list_valid) begin
                list_state[read_select] <= LIST_FREE;
                read_select             <= !read_select;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (copy) begin
            list_buffer_tag[write_select] <= hold_tag;
            list_degree[write_select]     <= hold_degree;
            list_written[write_select]    <= 5'd0;
            list_overflow[write_select]   <= 1'b0;
        end
        if (second_valid) begin
            list_written[second_buffer]  <= written_next;
            list_overflow[second_buffer] <= overflow_next;
            if (second_last) begin
                list_verdict[second_buffer] <= !overflow_next && (written_next == list_degree[second_buffer]);
            end
        end
    end

    // Present the oldest complete list
    assign list_valid       = (list_state[read_select] == LIST_COMPLETE);
    assign list_tag         = list_buffer_tag[read_select];
    assign list_correctable = list_verdict[read_select];
    assign list_count       = list_written[read_select];

    for (genvar k = 0; k < RS_T; k++) begin : g_list
        assign list_position[8*k +: 8] = entry_position[read_select][k];
        assign list_value[8*k +: 8]    = entry_value[read_select][k];
    end

endmodule
