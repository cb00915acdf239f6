// Bettong-FEC top

module bettong_fec
    import fec_pkg::*;
(
    // Clocks and resets
    input  logic          core_clk,
    input  logic          core_rst_n,
    input  logic          rx0_clk,
    input  logic          rx1_clk,
    input  logic          rx2_clk,
    input  logic          rx3_clk,
    input  logic          rx0_rst_n,
    input  logic          rx1_rst_n,
    input  logic          rx2_rst_n,
    input  logic          rx3_rst_n,

    // SerDes lanes
    input  logic [31:0]   rx0_data,
    input  logic [31:0]   rx1_data,
    input  logic [31:0]   rx2_data,
    input  logic [31:0]   rx3_data,

    // Test
    input  logic          scan_en,
    input  logic          test_mode,
    input  logic [15:0]   scan_in,
    output logic [15:0]   scan_out,

    // Descriptor link
    input  logic          desc_valid,
    output logic [3:0]    desc_ready,
    input  logic [1:0]    desc_lane,
    input  logic [9:0]    desc_onu_id,
    input  logic [15:0]   desc_start,
    input  logic [9:0]    desc_codewords,
    input  logic [7:0]    desc_last_length,
    input  logic [57:0]   desc_seed,

    // Header streams
    output logic          hdr0_valid,
    output logic [31:0]   hdr0_data,
    output logic          hdr0_hec_ok,
    output logic          hdr0_onu_match,
    output logic          hdr0_missed,
    output logic          hdr1_valid,
    output logic [31:0]   hdr1_data,
    output logic          hdr1_hec_ok,
    output logic          hdr1_onu_match,
    output logic          hdr1_missed,
    output logic          hdr2_valid,
    output logic [31:0]   hdr2_data,
    output logic          hdr2_hec_ok,
    output logic          hdr2_onu_match,
    output logic          hdr2_missed,
    output logic          hdr3_valid,
    output logic [31:0]   hdr3_data,
    output logic          hdr3_hec_ok,
    output logic          hdr3_onu_match,
    output logic          hdr3_missed,

    // Corrected-data streams
    output logic          out0_valid,
    output logic [31:0]   out0_data,
    output logic [2:0]    out0_bytes,
    output logic          out0_sob,
    output logic          out0_eob,
    output logic          out0_eoc,
    output logic [2:0]    out0_status,
    output logic          out1_valid,
    output logic [31:0]   out1_data,
    output logic [2:0]    out1_bytes,
    output logic          out1_sob,
    output logic          out1_eob,
    output logic          out1_eoc,
    output logic [2:0]    out1_status,
    output logic          out2_valid,
    output logic [31:0]   out2_data,
    output logic [2:0]    out2_bytes,
    output logic          out2_sob,
    output logic          out2_eob,
    output logic          out2_eoc,
    output logic [2:0]    out2_status,
    output logic          out3_valid,
    output logic [31:0]   out3_data,
    output logic [2:0]    out3_bytes,
    output logic          out3_sob,
    output logic          out3_eob,
    output logic          out3_eoc,
    output logic [2:0]    out3_status,

    // Configuration
    input  logic          cfg_in_valid,
    output logic          cfg_in_ready,
    input  logic [31:0]   cfg_in_data,
    input  logic          cfg_in_first,
    input  logic          cfg_in_last,
    output logic          cfg_out_valid,
    input  logic          cfg_out_ready,
    output logic [31:0]   cfg_out_data,
    output logic          cfg_out_first,
    output logic          cfg_out_last,

    // Pass-through bus
    input  logic          bus_in_valid,
    input  logic [255:0]  bus_in_data,
    input  logic          bus_in_sof,
    input  logic          bus_in_eof,
    output logic          bus_out_valid,
    output logic [255:0]  bus_out_data,
    output logic          bus_out_sof,
    output logic          bus_out_eof
);

    // Synchronize the core reset
    logic core_rst_sync_n;
    logic core_rst;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_sync_n)
    );

    always_ff @(posedge core_clk) begin
        core_rst <= !core_rst_sync_n;
    end

    // Scan chains are stitched after synthesis
    assign scan_out = 16'd0;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] scan_in_unused;
    assign scan_in_unused = scan_in;
    /* verilator lint_on UNUSEDSIGNAL */

    // Lane signals
    logic [3:0]                   head_valid;
    logic [3:0][19:0]             head_target;
    logic [3:0][9:0]              head_onu_id;
    logic [3:0][9:0]              head_codewords;
    logic [3:0][7:0]              head_last_length;
    logic [3:0][57:0]             head_seed;
    logic [3:0]                   head_pop;
    logic [3:0]                   head_missed;
    logic [3:0][19:0]             word_count;
    logic [3:0]                   lane_hold;
    logic [3:0]                   cfg_enable;
    logic [3:0]                   cfg_bypass;
    logic [3:0][31:0]             cfg_pattern;
    logic [3:0][3:0]              cfg_threshold;
    logic [3:0][7:0]              cfg_tolerance;
    logic [LANES-1:0]             syn_valid;
    logic [LANES*8*RS_PARITY-1:0] syn_data;
    logic [LANES*SLOT_WIDTH-1:0]  syn_tag;
    logic [LANES-1:0]             syn_ready;
    logic [LANES-1:0]             kes_valid;
    logic [8*(RS_T+1)-1:0]        kes_lambda;
    logic [8*RS_T-1:0]            kes_omega;
    logic [SLOT_WIDTH-1:0]        kes_tag;
    logic [LANES-1:0]             kes_space;
    logic [3:0]                   ev_found;
    logic [3:0]                   ev_missed;
    logic [3:0]                   ev_hec_fail;
    logic [3:0]                   ev_onu_mismatch;
    logic [3:0]                   ev_codeword;
    logic [3:0]                   ev_dropped;
    logic [3:0]                   ev_corrected;
    logic [3:0][4:0]              ev_corrected_bytes;
    logic [3:0]                   ev_uncorrectable;
    logic [3:0]                   ev_unchecked;

    // Lane 0
    fec_lane u_lane0 (
        .core_clk           (core_clk),
        .core_rst           (core_rst),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .rx_clk             (rx0_clk),
        .rx_rst_n           (rx0_rst_n),
        .rx_data            (rx0_data),
        .head_valid         (head_valid[0]),
        .head_target        (head_target[0]),
        .head_onu_id        (head_onu_id[0]),
        .head_codewords     (head_codewords[0]),
        .head_last_length   (head_last_length[0]),
        .head_seed          (head_seed[0]),
        .head_pop           (head_pop[0]),
        .head_missed        (head_missed[0]),
        .word_count         (word_count[0]),
        .lane_hold          (lane_hold[0]),
        .cfg_enable         (cfg_enable[0]),
        .cfg_bypass         (cfg_bypass[0]),
        .cfg_pattern        (cfg_pattern[0]),
        .cfg_threshold      (cfg_threshold[0]),
        .cfg_tolerance      (cfg_tolerance[0]),
        .syn_valid          (syn_valid[0]),
        .syn_data           (syn_data[0*8*RS_PARITY +: 8*RS_PARITY]),
        .syn_tag            (syn_tag[0*SLOT_WIDTH +: SLOT_WIDTH]),
        .syn_ready          (syn_ready[0]),
        .kes_valid          (kes_valid[0]),
        .kes_lambda         (kes_lambda),
        .kes_omega          (kes_omega),
        .kes_tag            (kes_tag),
        .kes_space          (kes_space[0]),
        .hdr_valid          (hdr0_valid),
        .hdr_data           (hdr0_data),
        .hdr_hec_ok         (hdr0_hec_ok),
        .hdr_onu_match      (hdr0_onu_match),
        .hdr_missed         (hdr0_missed),
        .out_valid          (out0_valid),
        .out_data           (out0_data),
        .out_bytes          (out0_bytes),
        .out_sob            (out0_sob),
        .out_eob            (out0_eob),
        .out_eoc            (out0_eoc),
        .out_status         (out0_status),
        .ev_found           (ev_found[0]),
        .ev_hec_fail        (ev_hec_fail[0]),
        .ev_onu_mismatch    (ev_onu_mismatch[0]),
        .ev_codeword        (ev_codeword[0]),
        .ev_dropped         (ev_dropped[0]),
        .ev_corrected       (ev_corrected[0]),
        .ev_corrected_bytes (ev_corrected_bytes[0]),
        .ev_uncorrectable   (ev_uncorrectable[0]),
        .ev_unchecked       (ev_unchecked[0])
    );

    // Lane 1
    fec_lane u_lane1 (
        .core_clk           (core_clk),
        .core_rst           (core_rst),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .rx_clk             (rx1_clk),
        .rx_rst_n           (rx1_rst_n),
        .rx_data            (rx1_data),
        .head_valid         (head_valid[1]),
        .head_target        (head_target[1]),
        .head_onu_id        (head_onu_id[1]),
        .head_codewords     (head_codewords[1]),
        .head_last_length   (head_last_length[1]),
        .head_seed          (head_seed[1]),
        .head_pop           (head_pop[1]),
        .head_missed        (head_missed[1]),
        .word_count         (word_count[1]),
        .lane_hold          (lane_hold[1]),
        .cfg_enable         (cfg_enable[1]),
        .cfg_bypass         (cfg_bypass[1]),
        .cfg_pattern        (cfg_pattern[1]),
        .cfg_threshold      (cfg_threshold[1]),
        .cfg_tolerance      (cfg_tolerance[1]),
        .syn_valid          (syn_valid[1]),
        .syn_data           (syn_data[1*8*RS_PARITY +: 8*RS_PARITY]),
        .syn_tag            (syn_tag[1*SLOT_WIDTH +: SLOT_WIDTH]),
        .syn_ready          (syn_ready[1]),
        .kes_valid          (kes_valid[1]),
        .kes_lambda         (kes_lambda),
        .kes_omega          (kes_omega),
        .kes_tag            (kes_tag),
        .kes_space          (kes_space[1]),
        .hdr_valid          (hdr1_valid),
        .hdr_data           (hdr1_data),
        .hdr_hec_ok         (hdr1_hec_ok),
        .hdr_onu_match      (hdr1_onu_match),
        .hdr_missed         (hdr1_missed),
        .out_valid          (out1_valid),
        .out_data           (out1_data),
        .out_bytes          (out1_bytes),
        .out_sob            (out1_sob),
        .out_eob            (out1_eob),
        .out_eoc            (out1_eoc),
        .out_status         (out1_status),
        .ev_found           (ev_found[1]),
        .ev_hec_fail        (ev_hec_fail[1]),
        .ev_onu_mismatch    (ev_onu_mismatch[1]),
        .ev_codeword        (ev_codeword[1]),
        .ev_dropped         (ev_dropped[1]),
        .ev_corrected       (ev_corrected[1]),
        .ev_corrected_bytes (ev_corrected_bytes[1]),
        .ev_uncorrectable   (ev_uncorrectable[1]),
        .ev_unchecked       (ev_unchecked[1])
    );

    // Lane 2
    fec_lane u_lane2 (
        .core_clk           (core_clk),
        .core_rst           (core_rst),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .rx_clk             (rx2_clk),
        .rx_rst_n           (rx2_rst_n),
        .rx_data            (rx2_data),
        .head_valid         (head_valid[2]),
        .head_target        (head_target[2]),
        .head_onu_id        (head_onu_id[2]),
        .head_codewords     (head_codewords[2]),
        .head_last_length   (head_last_length[2]),
        .head_seed          (head_seed[2]),
        .head_pop           (head_pop[2]),
        .head_missed        (head_missed[2]),
        .word_count         (word_count[2]),
        .lane_hold          (lane_hold[2]),
        .cfg_enable         (cfg_enable[2]),
        .cfg_bypass         (cfg_bypass[2]),
        .cfg_pattern        (cfg_pattern[2]),
        .cfg_threshold      (cfg_threshold[2]),
        .cfg_tolerance      (cfg_tolerance[2]),
        .syn_valid          (syn_valid[2]),
        .syn_data           (syn_data[2*8*RS_PARITY +: 8*RS_PARITY]),
        .syn_tag            (syn_tag[2*SLOT_WIDTH +: SLOT_WIDTH]),
        .syn_ready          (syn_ready[2]),
        .kes_valid          (kes_valid[2]),
        .kes_lambda         (kes_lambda),
        .kes_omega          (kes_omega),
        .kes_tag            (kes_tag),
        .kes_space          (kes_space[2]),
        .hdr_valid          (hdr2_valid),
        .hdr_data           (hdr2_data),
        .hdr_hec_ok         (hdr2_hec_ok),
        .hdr_onu_match      (hdr2_onu_match),
        .hdr_missed         (hdr2_missed),
        .out_valid          (out2_valid),
        .out_data           (out2_data),
        .out_bytes          (out2_bytes),
        .out_sob            (out2_sob),
        .out_eob            (out2_eob),
        .out_eoc            (out2_eoc),
        .out_status         (out2_status),
        .ev_found           (ev_found[2]),
        .ev_hec_fail        (ev_hec_fail[2]),
        .ev_onu_mismatch    (ev_onu_mismatch[2]),
        .ev_codeword        (ev_codeword[2]),
        .ev_dropped         (ev_dropped[2]),
        .ev_corrected       (ev_corrected[2]),
        .ev_corrected_bytes (ev_corrected_bytes[2]),
        .ev_uncorrectable   (ev_uncorrectable[2]),
        .ev_unchecked       (ev_unchecked[2])
    );

    // Lane 3
    fec_lane u_lane3 (
        .core_clk           (core_clk),
        .core_rst           (core_rst),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .rx_clk             (rx3_clk),
        .rx_rst_n           (rx3_rst_n),
        .rx_data            (rx3_data),
        .head_valid         (head_valid[3]),
        .head_target        (head_target[3]),
        .head_onu_id        (head_onu_id[3]),
        .head_codewords     (head_codewords[3]),
        .head_last_length   (head_last_length[3]),
        .head_seed          (head_seed[3]),
        .head_pop           (head_pop[3]),
        .head_missed        (head_missed[3]),
        .word_count         (word_count[3]),
        .lane_hold          (lane_hold[3]),
        .cfg_enable         (cfg_enable[3]),
        .cfg_bypass         (cfg_bypass[3]),
        .cfg_pattern        (cfg_pattern[3]),
        .cfg_threshold      (cfg_threshold[3]),
        .cfg_tolerance      (cfg_tolerance[3]),
        .syn_valid          (syn_valid[3]),
        .syn_data           (syn_data[3*8*RS_PARITY +: 8*RS_PARITY]),
        .syn_tag            (syn_tag[3*SLOT_WIDTH +: SLOT_WIDTH]),
        .syn_ready          (syn_ready[3]),
        .kes_valid          (kes_valid[3]),
        .kes_lambda         (kes_lambda),
        .kes_omega          (kes_omega),
        .kes_tag            (kes_tag),
        .kes_space          (kes_space[3]),
        .hdr_valid          (hdr3_valid),
        .hdr_data           (hdr3_data),
        .hdr_hec_ok         (hdr3_hec_ok),
        .hdr_onu_match      (hdr3_onu_match),
        .hdr_missed         (hdr3_missed),
        .out_valid          (out3_valid),
        .out_data           (out3_data),
        .out_bytes          (out3_bytes),
        .out_sob            (out3_sob),
        .out_eob            (out3_eob),
        .out_eoc            (out3_eoc),
        .out_status         (out3_status),
        .ev_found           (ev_found[3]),
        .ev_hec_fail        (ev_hec_fail[3]),
        .ev_onu_mismatch    (ev_onu_mismatch[3]),
        .ev_codeword        (ev_codeword[3]),
        .ev_dropped         (ev_dropped[3]),
        .ev_corrected       (ev_corrected[3]),
        .ev_corrected_bytes (ev_corrected_bytes[3]),
        .ev_uncorrectable   (ev_uncorrectable[3]),
        .ev_unchecked       (ev_unchecked[3])
    );

    // Shared key-equation solver
    kes_solver u_kes (
        .clk        (core_clk),
        .core_rst   (core_rst),
        .scan_en    (scan_en),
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

    // Descriptor queues
    // Gate each ready with the synchronous core reset. The registered ready
    // can still be high in the first reset cycle, and an asynchronous gate
    // would change the sender's input untimed.
    logic [3:0] desc_ready_queue;
    logic       cfg_in_ready_unit;

    assign desc_ready   = core_rst ? 4'd0 : desc_ready_queue;
    assign cfg_in_ready = !core_rst && cfg_in_ready_unit;

    desc_queue u_desc (
        .clk              (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready_queue),
        .desc_lane        (desc_lane),
        .desc_onu_id      (desc_onu_id),
        .desc_start       (desc_start),
        .desc_codewords   (desc_codewords),
        .desc_last_length (desc_last_length),
        .desc_seed        (desc_seed),
        .word_count       (word_count),
        .head_valid       (head_valid),
        .head_target      (head_target),
        .head_onu_id      (head_onu_id),
        .head_codewords   (head_codewords),
        .head_last_length (head_last_length),
        .head_seed        (head_seed),
        .head_pop         (head_pop),
        .head_missed      (head_missed),
        .lane_hold        (lane_hold),
        .ev_missed        (ev_missed)
    );

    // Configuration and counters
    cfg_unit u_cfg (
        .clk                (core_clk),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .cfg_in_valid       (cfg_in_valid),
        .cfg_in_ready       (cfg_in_ready_unit),
        .cfg_in_data        (cfg_in_data),
        .cfg_in_first       (cfg_in_first),
        .cfg_in_last        (cfg_in_last),
        .cfg_out_valid      (cfg_out_valid),
        .cfg_out_ready      (cfg_out_ready),
        .cfg_out_data       (cfg_out_data),
        .cfg_out_first      (cfg_out_first),
        .cfg_out_last       (cfg_out_last),
        .cfg_enable         (cfg_enable),
        .cfg_bypass         (cfg_bypass),
        .cfg_pattern        (cfg_pattern),
        .cfg_threshold      (cfg_threshold),
        .cfg_tolerance      (cfg_tolerance),
        .ev_found           (ev_found),
        .ev_missed          (ev_missed),
        .ev_hec_fail        (ev_hec_fail),
        .ev_onu_mismatch    (ev_onu_mismatch),
        .ev_codeword        (ev_codeword),
        .ev_corrected       (ev_corrected),
        .ev_corrected_bytes (ev_corrected_bytes),
        .ev_uncorrectable   (ev_uncorrectable),
        .ev_unchecked       (ev_unchecked),
        .ev_dropped         (ev_dropped)
    );

    // Pass-through bus
    bus_stage u_bus (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .bus_in_valid  (bus_in_valid),
        .bus_in_data   (bus_in_data),
        .bus_in_sof    (bus_in_sof),
        .bus_in_eof    (bus_in_eof),
        .bus_out_valid (bus_out_valid),
        .bus_out_data  (bus_out_data),
        .bus_out_sof   (bus_out_sof),
        .bus_out_eof   (bus_out_eof)
    );

endmodule
