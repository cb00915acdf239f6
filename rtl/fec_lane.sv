// One decoder lane

module fec_lane
    import fec_pkg::*;
(
    input  logic                  core_clk,
    input  logic                  core_rst,
    input  logic                  scan_en,
    input  logic                  test_mode,

    // SerDes
    input  logic                  rx_clk,
    input  logic                  rx_rst_n,
    input  logic [31:0]           rx_data,

    // Descriptor head
    input  logic                  head_valid,
    input  logic [19:0]           head_target,
    input  logic [9:0]            head_onu_id,
    input  logic [9:0]            head_codewords,
    input  logic [7:0]            head_last_length,
    input  logic [57:0]           head_seed,
    output logic                  head_pop,
    output logic                  head_missed,
    output logic [19:0]           word_count,
    output logic                  lane_hold,

    // Settings
    input  logic                  cfg_enable,
    input  logic                  cfg_bypass,
    input  logic [31:0]           cfg_pattern,
    input  logic [3:0]            cfg_threshold,
    input  logic [7:0]            cfg_tolerance,

    // Solver
    output logic                  syn_valid,
    output logic [8*RS_PARITY-1:0] syn_data,
    output logic [SLOT_WIDTH-1:0] syn_tag,
    input  logic                  syn_ready,
    input  logic                  kes_valid,
    input  logic [8*(RS_T+1)-1:0] kes_lambda,
    input  logic [8*RS_T-1:0]     kes_omega,
    input  logic [SLOT_WIDTH-1:0] kes_tag,
    output logic                  kes_space,

    // Header stream
    output logic                  hdr_valid,
    output logic [31:0]           hdr_data,
    output logic                  hdr_hec_ok,
    output logic                  hdr_onu_match,
    output logic                  hdr_missed,

    // Corrected-data stream
    output logic                  out_valid,
    output logic [31:0]           out_data,
    output logic [2:0]            out_bytes,
    output logic                  out_sob,
    output logic                  out_eob,
    output logic                  out_eoc,
    output logic [2:0]            out_status,

    // Counter events
    output logic                  ev_found,
    output logic                  ev_hec_fail,
    output logic                  ev_onu_mismatch,
    output logic                  ev_codeword,
    output logic                  ev_dropped,
    output logic                  ev_corrected,
    output logic [4:0]            ev_corrected_bytes,
    output logic                  ev_uncorrectable,
    output logic                  ev_unchecked
);

    // Synchronize the lane reset into both domains
    logic rx_rst_sync_n;
    logic rx_rst;
    logic rx_rst_core_n;
    logic rx_rst_core;
    logic lane_rst;

    reset_sync u_rx_reset (
        .clk       (rx_clk),
        .rst_n_in  (rx_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rx_rst_sync_n)
    );

    always_ff @(posedge rx_clk) begin
        rx_rst <= !rx_rst_sync_n;
    end

    // Take the core-side copy from the rx synchronizer's output, which asserts
    // even when rx_clk has already stopped.
    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (rx_rst_sync_n),
        .test_mode (test_mode),
        .rst_n_out (rx_rst_core_n)
    );

    always_ff @(posedge core_clk) begin
        rx_rst_core <= !rx_rst_core_n;
    end

    assign lane_rst  = core_rst || rx_rst_core;
    assign lane_hold = lane_rst || !cfg_enable;

    // Clock-crossing FIFO
    logic        word_valid;
    logic [31:0] word_data;

    rx_fifo u_fifo (
        .rx_clk     (rx_clk),
        .rx_rst     (rx_rst),
        .rx_data    (rx_data),
        .core_clk   (core_clk),
        .lane_rst   (lane_rst),
        .word_valid (word_valid),
        .word_data  (word_data),
        .word_count (word_count)
    );

    // Delimiter search
    logic        search_enable;
    logic        search_done;
    logic        match_found;
    logic [4:0]  match_offset;
    logic [31:0] previous_word;

    delim_search u_search (
        .clk           (core_clk),
        .rst           (lane_rst),
        .scan_en       (scan_en),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .cfg_pattern   (cfg_pattern),
        .cfg_threshold (cfg_threshold),
        .search_enable (search_enable),
        .previous_word (previous_word),
        .search_done   (search_done),
        .match_found   (match_found),
        .match_offset  (match_offset)
    );

    // Burst control
    logic        burst_start;
    logic        data_advance;
    logic [9:0]  expected_onu_id;
    logic        pay_valid;
    logic        pay_first;
    logic        pay_last;
    logic [2:0]  pay_bytes;
    logic [7:0]  pay_length;
    logic        pay_burst_first;
    logic        pay_burst_last;
    logic        pay_bypass;

    burst_ctrl u_ctrl (
        .clk              (core_clk),
        .rst              (lane_rst),
        .word_valid       (word_valid),
        .word_count       (word_count),
        .search_enable    (search_enable),
        .search_done      (search_done),
        .match_found      (match_found),
        .head_valid       (head_valid),
        .head_target      (head_target),
        .head_onu_id      (head_onu_id),
        .head_codewords   (head_codewords),
        .head_last_length (head_last_length),
        .head_pop         (head_pop),
        .head_missed      (head_missed),
        .cfg_enable       (cfg_enable),
        .cfg_bypass       (cfg_bypass),
        .cfg_tolerance    (cfg_tolerance),
        .burst_start      (burst_start),
        .data_advance     (data_advance),
        .expected_onu_id  (expected_onu_id),
        .ev_found         (ev_found),
        .pay_valid        (pay_valid),
        .pay_first        (pay_first),
        .pay_last         (pay_last),
        .pay_bytes        (pay_bytes),
        .pay_length       (pay_length),
        .pay_burst_first  (pay_burst_first),
        .pay_burst_last   (pay_burst_last),
        .pay_bypass       (pay_bypass)
    );

    // Alignment and descrambling
    logic [31:0] aligned_data;
    logic [31:0] pay_data;

    burst_align u_align (
        .clk           (core_clk),
        .burst_start   (burst_start),
        .match_offset  (match_offset),
        .previous_word (previous_word),
        .word_data     (word_data),
        .aligned_data  (aligned_data)
    );

    descrambler u_descrambler (
        .clk          (core_clk),
        .burst_start  (burst_start),
        .seed         (head_seed),
        .data_advance (data_advance),
        .aligned_data (aligned_data),
        .pay_data     (pay_data)
    );

    // Header check
    hdr_check u_header (
        .clk             (core_clk),
        .rst             (core_rst),
        .lane_rst        (lane_rst),
        .pay_valid       (pay_valid),
        .pay_first       (pay_first),
        .pay_burst_first (pay_burst_first),
        .pay_data        (pay_data),
        .expected_onu_id (expected_onu_id),
        .head_pop        (head_pop),
        .head_missed     (head_missed),
        .hdr_valid       (hdr_valid),
        .hdr_data        (hdr_data),
        .hdr_hec_ok      (hdr_hec_ok),
        .hdr_onu_match   (hdr_onu_match),
        .hdr_missed      (hdr_missed),
        .ev_hec_fail     (ev_hec_fail),
        .ev_onu_mismatch (ev_onu_mismatch)
    );

    // Syndromes
    logic                  cw_stored;
    logic [SLOT_WIDTH-1:0] cw_slot;
    logic                  done_valid;
    logic                  done_checked;

    rs_syndrome u_syndrome (
        .clk          (core_clk),
        .core_rst     (core_rst),
        .scan_en      (scan_en),
        .lane_rst     (lane_rst),
        .pay_valid    (pay_valid),
        .pay_data     (pay_data),
        .pay_first    (pay_first),
        .pay_last     (pay_last),
        .pay_bytes    (pay_bytes),
        .pay_bypass   (pay_bypass),
        .cw_stored    (cw_stored),
        .cw_slot      (cw_slot),
        .done_valid   (done_valid),
        .done_checked (done_checked),
        .syn_valid    (syn_valid),
        .syn_data     (syn_data),
        .syn_tag      (syn_tag),
        .syn_ready    (syn_ready)
    );

    // Codeword slots
    logic [63:0]  slot_length;
    logic         rec_valid;
    logic [1:0]   rec_kind;
    logic [2:0]   rec_slot;
    logic [7:0]   rec_length;
    logic         rec_burst_first;
    logic         rec_burst_last;
    logic [1:0]   rec_mode;
    logic         rec_pop;
    logic         read_enable;
    logic [2:0]   read_slot;
    logic [4:0]   read_row;
    logic [63:0]  read_data;
    logic         slot_free;

    slot_buffer u_slots (
        .clk             (core_clk),
        .rst             (core_rst),
        .lane_rst        (lane_rst),
        .scan_en         (scan_en),
        .pay_valid       (pay_valid),
        .pay_data        (pay_data),
        .pay_first       (pay_first),
        .pay_last        (pay_last),
        .pay_length      (pay_length),
        .pay_burst_first (pay_burst_first),
        .pay_burst_last  (pay_burst_last),
        .pay_bypass      (pay_bypass),
        .cw_stored       (cw_stored),
        .cw_slot         (cw_slot),
        .done_valid      (done_valid),
        .done_checked    (done_checked),
        .slot_length     (slot_length),
        .rec_valid       (rec_valid),
        .rec_kind        (rec_kind),
        .rec_slot        (rec_slot),
        .rec_length      (rec_length),
        .rec_burst_first (rec_burst_first),
        .rec_burst_last  (rec_burst_last),
        .rec_mode        (rec_mode),
        .rec_pop         (rec_pop),
        .read_enable     (read_enable),
        .read_slot       (read_slot),
        .read_row        (read_row),
        .read_data       (read_data),
        .slot_free       (slot_free),
        .ev_codeword     (ev_codeword),
        .ev_dropped      (ev_dropped)
    );

    // Chien search and Forney values
    logic [SLOT_WIDTH-1:0] len_tag;
    logic [7:0]            len_value;
    logic                  list_valid;
    logic [SLOT_WIDTH-1:0] list_tag;
    logic                  list_correctable;
    logic [4:0]            list_count;
    logic [8*RS_T-1:0]     list_position;
    logic [8*RS_T-1:0]     list_value;
    logic                  list_pop;

    assign len_value = slot_length[8*len_tag +: 8];

    chien_forney u_corrector (
        .clk              (core_clk),
        .core_rst         (core_rst),
        .scan_en          (scan_en),
        .kes_valid        (kes_valid),
        .kes_lambda       (kes_lambda),
        .kes_omega        (kes_omega),
        .kes_tag          (kes_tag),
        .kes_space        (kes_space),
        .len_tag          (len_tag),
        .len_value        (len_value),
        .list_valid       (list_valid),
        .list_tag         (list_tag),
        .list_correctable (list_correctable),
        .list_count       (list_count),
        .list_position    (list_position),
        .list_value       (list_value),
        .list_pop         (list_pop)
    );

    // Apply pass
    lane_out u_out (
        .clk                (core_clk),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .rec_valid          (rec_valid),
        .rec_kind           (rec_kind),
        .rec_slot           (rec_slot),
        .rec_length         (rec_length),
        .rec_burst_first    (rec_burst_first),
        .rec_burst_last     (rec_burst_last),
        .rec_mode           (rec_mode),
        .rec_pop            (rec_pop),
        .list_valid         (list_valid),
        .list_tag           (list_tag),
        .list_correctable   (list_correctable),
        .list_count         (list_count),
        .list_position      (list_position),
        .list_value         (list_value),
        .list_pop           (list_pop),
        .read_enable        (read_enable),
        .read_slot          (read_slot),
        .read_row           (read_row),
        .read_data          (read_data),
        .slot_free          (slot_free),
        .out_valid          (out_valid),
        .out_data           (out_data),
        .out_bytes          (out_bytes),
        .out_sob            (out_sob),
        .out_eob            (out_eob),
        .out_eoc            (out_eoc),
        .out_status         (out_status),
        .ev_corrected       (ev_corrected),
        .ev_corrected_bytes (ev_corrected_bytes),
        .ev_uncorrectable   (ev_uncorrectable),
        .ev_unchecked       (ev_unchecked)
    );

endmodule
