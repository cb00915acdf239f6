// Reed-Solomon syndrome unit

module rs_syndrome
    import fec_pkg::*;
(
    input  logic                  clk,
    input  logic                  core_rst,
    input  logic                  scan_en,
    input  logic                  lane_rst,

    // Payload stream
    input  logic                  pay_valid,
    input  logic [31:0]           pay_data,
    input  logic                  pay_first,
    input  logic                  pay_last,
    input  logic [2:0]            pay_bytes,
    input  logic                  pay_bypass,

    // Slot of the current codeword
    input  logic                  cw_stored,
    input  logic [SLOT_WIDTH-1:0] cw_slot,

    // Commit toward slot_buffer
    output logic                  done_valid,
    output logic                  done_checked,

    // Queue toward the solver
    output logic                  syn_valid,
    output logic [8*RS_PARITY-1:0] syn_data,
    output logic [SLOT_WIDTH-1:0] syn_tag,
    input  logic                  syn_ready
);

    // Accepted words
    logic word_accept;
    logic first_accept;
    logic last_accept;

    assign word_accept  = pay_valid && !lane_rst;
    assign first_accept = word_accept && pay_first;
    assign last_accept  = word_accept && pay_last;

    // Open codeword
    logic codeword_open;
    logic codeword_bypass;
    logic finish_close;

    assign finish_close = last_accept && (codeword_open || pay_first);

    always_ff @(posedge clk) begin
        if (core_rst) begin
            codeword_open   <= 1'b0;
            codeword_bypass <= 1'b0;
        end else begin
            if (lane_rst || last_accept) begin
                codeword_open <= 1'b0;
            end else if (first_accept) begin
                codeword_open <= 1'b1;
            end
            if (first_accept) begin
                codeword_bypass <= pay_bypass;
            end
        end
    end

    // Hold the second half of a word
    logic       half_pending;
    logic [15:0] half_data;
    logic       half_single;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            half_pending <= 1'b0;
        end else begin
            half_pending <= word_accept && (pay_bytes >= 3'd3);
        end
    end

    always_ff @(posedge clk) begin
        if (word_accept) begin
            half_data   <= pay_data[15:0];
            half_single <= (pay_bytes == 3'd3);
        end
    end

    // Select the two bytes of this step
    // A word that arrives with no codeword open starts a new one. The restart
    // is taken from codeword_open rather than pay_first because it selects all
    // 256 accumulator bits.
    logic        step_enable;
    logic [15:0] step_data;
    logic        step_single;
    logic        step_restart;

    assign step_enable  = word_accept || half_pending;
    assign step_data    = half_pending ? half_data : pay_data[31:16];
    assign step_single  = half_pending ? half_single : (pay_bytes == 3'd1);
    assign step_restart = !half_pending && !codeword_open;

    // Gate the accumulator clock
    logic accumulator_clk;

    clock_gate accumulator_gate (
        .clk         (clk),
        .enable      (step_enable),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clk)
    );

    // Horner update of every syndrome
    logic [7:0] accumulator [RS_PARITY];

    for (genvar j = 0; j < RS_PARITY; j++) begin : g_syndrome
        localparam logic [7:0] ROOT = gf_alpha_power(j);

        logic [7:0] base;
        logic [7:0] one_byte;
        logic [7:0] two_bytes;

        assign base      = step_restart ? 8'h00 : accumulator[j];
        assign one_byte  = gf_mul(base, ROOT) ^ step_data[15:8];
        assign two_bytes = gf_mul(one_byte, ROOT) ^ step_data[7:0];

        always_ff @(posedge accumulator_clk) begin
            accumulator[j] <= step_single ? one_byte : two_bytes;
        end
    end

    // Track the finished codeword to its commit
    logic                  finish_first;
    logic                  finish_second;
    logic                  finish_stored;
    logic                  finish_bypass;
    logic [SLOT_WIDTH-1:0] finish_slot;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            finish_first  <= 1'b0;
            finish_second <= 1'b0;
        end else begin
            finish_first  <= finish_close;
            finish_second <= finish_first;
        end
    end

    always_ff @(posedge clk) begin
        if (finish_close) begin
            finish_stored <= cw_stored;
            finish_slot   <= cw_slot;
            finish_bypass <= pay_first ? pay_bypass : codeword_bypass;
        end
    end

    // Two-entry queue, head in entry 0
    logic [1:0] queue_count;
    logic       queue_room;
    logic       push;
    logic       pop;

    assign pop        = syn_ready && (queue_count != 2'd0);
    assign queue_room = (queue_count != 2'd2) || pop;
    assign push       = finish_second && finish_stored && !finish_bypass && queue_room;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
        end
    end

    // Report the commit
    always_ff @(posedge clk) begin
        if (core_rst) begin
            done_valid   <= 1'b0;
            done_checked <= 1'b0;
        end else begin
            done_valid   <= finish_second && finish_stored;
            done_checked <= push;
        end
    end

    // Pack the syndromes
    logic [8*RS_PARITY-1:0] syndrome_vector;

    for (genvar j = 0; j < RS_PARITY; j++) begin : g_pack
        assign syndrome_vector[8*j +: 8] = accumulator[j];
    end

    // Load the queue entries
    logic head_from_new;
    logic head_from_tail;
    logic tail_load;
    logic head_clk;
    logic tail_clk;

    assign head_from_new  = push && ((queue_count == 2'd0) || ((queue_count == 2'd1) && pop));
    assign head_from_tail = pop && (queue_count == 2'd2);
    assign tail_load      = push && !head_from_new;

    clock_gate head_gate (
        .clk         (clk),
        .enable      (head_from_new || head_from_tail),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    clock_gate tail_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    logic [8*RS_PARITY-1:0] tail_data;
    logic [SLOT_WIDTH-1:0]  tail_tag;

    always_ff @(posedge head_clk) begin
        syn_data <= head_from_tail ? tail_data : syndrome_vector;
        syn_tag  <= head_from_tail ? tail_tag : finish_slot;
    end

    always_ff @(posedge tail_clk) begin
        tail_data <= syndrome_vector;
        tail_tag  <= finish_slot;
    end

    assign syn_valid = (queue_count != 2'd0);

endmodule
