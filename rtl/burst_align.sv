// Burst word aligner

module burst_align (
    input  logic        clk,
    input  logic        burst_start,
    input  logic [4:0]  match_offset,
    input  logic [31:0] previous_word,
    input  logic [31:0] word_data,
    output logic [31:0] aligned_data
);

    logic [4:0]  offset;
    logic [4:0]  offset_now;
    logic [63:0] word_pair;

    // Hold the shift for the whole burst
    always_ff @(posedge clk) begin
        if (burst_start) begin
            offset <= match_offset;
        end
    end

    // Take the 32 bits after the delimiter's position
    // The match arrives in the cycle of the first data word at the earliest,
    // so the new shift is used directly in that cycle.
    assign offset_now   = burst_start ? match_offset : offset;
    assign word_pair    = {previous_word, word_data};
    assign aligned_data = 32'(word_pair >> offset_now);

endmodule
