// Burst descrambler

module descrambler (
    input  logic        clk,
    input  logic        burst_start,
    input  logic [57:0] seed,
    input  logic        data_advance,
    input  logic [31:0] aligned_data,
    output logic [31:0] pay_data
);

    // Next 58 keystream bits, the earliest in bit 57
    logic [57:0] keystream;
    logic [57:0] keystream_now;

    assign keystream_now = burst_start ? seed : keystream;

    // Step the keystream by 32 bits per data word
    // Every new bit is k(i - 58) xor k(i - 39), and all 32 of them lie in the
    // current state, so one step is a single xor level.
    always_ff @(posedge clk) begin
        if (data_advance) begin
            pay_data  <= aligned_data ^ keystream_now[57:26];
            keystream <= {keystream_now[25:0], keystream_now[57:26] ^ keystream_now[38:7]};
        end else if (burst_start) begin
            keystream <= seed;
        end
    end

endmodule
