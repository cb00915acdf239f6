// Burst header check

module hdr_check (
    input  logic        clk,
    input  logic        rst,
    input  logic        lane_rst,

    // First payload word of a burst
    input  logic        pay_valid,
    input  logic        pay_first,
    input  logic        pay_burst_first,
    input  logic [31:0] pay_data,
    input  logic [9:0]  expected_onu_id,

    // Descriptor retired by burst_ctrl
    input  logic        head_pop,
    input  logic        head_missed,

    // Header stream
    output logic        hdr_valid,
    output logic [31:0] hdr_data,
    output logic        hdr_hec_ok,
    output logic        hdr_onu_match,
    output logic        hdr_missed,

    // Counter events
    output logic        ev_hec_fail,
    output logic        ev_onu_mismatch
);

    localparam logic [11:0] HEC_POLYNOMIAL = 12'h539;

    logic        header;
    logic        missed;

    logic        check_valid;
    logic [31:0] check_data;
    logic        check_hec_ok;
    logic        check_onu_match;
    logic        check_missed;

    logic        transit_valid;
    logic [31:0] transit_data;
    logic        transit_hec_ok;
    logic        transit_onu_match;
    logic        transit_missed;

    // Divide ONU-ID and Ind, followed by 12 zeros, by the BCH generator
    function automatic logic [11:0] bch_remainder(input logic [18:0] message);
        logic [11:0] remainder;
        logic        feedback;
        remainder = '0;
        for (int i = 18; i >= 0; i--) begin
            feedback  = remainder[11] ^ message[i];
            remainder = {remainder[10:0], 1'b0} ^ (feedback ? HEC_POLYNOMIAL : 12'd0);
        end
        return remainder;
    endfunction

    // Take the header only when the slot buffer takes its word
    // A lane reset then gives both the header event and the abort marker, or
    // neither. Events already in the pipeline are cleared only by a core
    // reset, so a lane reset never cuts one off.
    assign header = pay_valid && pay_first && pay_burst_first && !lane_rst;
    assign missed = head_pop && head_missed;

    // Check HEC, parity and ONU-ID
    always_ff @(posedge clk) begin
        if (rst) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= header || missed;
        end
        check_missed    <= missed;
        check_data      <= header ? pay_data : 32'd0;
        check_hec_ok    <= header && pay_data[12:1] == bch_remainder(pay_data[31:13]) && !(^pay_data);
        check_onu_match <= header && pay_data[31:22] == expected_onu_id;
    end

    // Carry the event toward the north edge
    always_ff @(posedge clk) begin
        if (rst) begin
            transit_valid <= 1'b0;
        end else begin
            transit_valid <= check_valid;
        end
        transit_missed    <= check_missed;
        transit_data      <= check_data;
        transit_hec_ok    <= check_hec_ok;
        transit_onu_match <= check_onu_match;
    end

    // Drive the header ports and counter events
    always_ff @(posedge clk) begin
        if (rst) begin
            hdr_valid       <= 1'b0;
            hdr_missed      <= 1'b0;
            hdr_hec_ok      <= 1'b0;
            hdr_onu_match   <= 1'b0;
            ev_hec_fail     <= 1'b0;
            ev_onu_mismatch <= 1'b0;
        end else begin
            hdr_valid       <= transit_valid;
            hdr_missed      <= transit_valid && transit_missed;
            hdr_hec_ok      <= transit_valid && transit_hec_ok;
            hdr_onu_match   <= transit_valid && transit_onu_match;
            ev_hec_fail     <= transit_valid && !transit_missed && !transit_hec_ok;
            ev_onu_mismatch <= transit_valid && !transit_missed && !transit_onu_match;
        end
        hdr_data <= transit_data;
    end

endmodule
