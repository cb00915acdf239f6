// Corrected-data apply pass

module lane_out (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // Record queue head
    input  logic         rec_valid,
    input  logic [1:0]   rec_kind,
    input  logic [2:0]   rec_slot,
    input  logic [7:0]   rec_length,
    input  logic         rec_burst_first,
    input  logic         rec_burst_last,
    input  logic [1:0]   rec_mode,
    output logic         rec_pop,

    // Error list
    input  logic         list_valid,
    input  logic [2:0]   list_tag,
    input  logic         list_correctable,
    input  logic [4:0]   list_count,
    input  logic [127:0] list_position,
    input  logic [127:0] list_value,
    output logic         list_pop,

    // Slot read port
    output logic         read_enable,
    output logic [2:0]   read_slot,
    output logic [4:0]   read_row,
    input  logic [63:0]  read_data,
    output logic         slot_free,

    // Corrected-data stream
    output logic         out_valid,
    output logic [31:0]  out_data,
    output logic [2:0]   out_bytes,
    output logic         out_sob,
    output logic         out_eob,
    output logic         out_eoc,
    output logic [2:0]   out_status,

    // Counter events
    output logic         ev_corrected,
    output logic [4:0]   ev_corrected_bytes,
    output logic         ev_uncorrectable,
    output logic         ev_unchecked
);

    localparam logic [1:0] KIND_STORED = 2'd0;
    localparam logic [1:0] KIND_DROP   = 2'd1;

    localparam logic [1:0] MODE_DECODED   = 2'd0;
    localparam logic [1:0] MODE_UNCHECKED = 2'd1;

    localparam logic [2:0] STATUS_CLEAN     = 3'd0;
    localparam logic [2:0] STATUS_CORRECTED = 3'd1;
    localparam logic [2:0] STATUS_FAILED    = 3'd2;
    localparam logic [2:0] STATUS_UNCHECKED = 3'd3;
    localparam logic [2:0] STATUS_BYPASS    = 3'd4;
    localparam logic [2:0] STATUS_DROPPED   = 3'd5;
    localparam logic [2:0] STATUS_ABORTED   = 3'd6;

    // Codeword being applied
    logic       busy;
    logic [2:0] slot;
    logic [7:0] data_bytes;
    logic [5:0] last_word;
    logic [2:0] last_bytes;
    logic       burst_first;
    logic       burst_last;
    logic [2:0] status;
    logic       decoded;
    logic       apply;
    logic [4:0] error_count;

    // Walker over the error list
    logic [5:0]  word;
    logic [4:0]  pointer;
    logic [31:0] correction;

    // Select the list entry under the pointer
    logic [7:0] entry_position;
    logic [7:0] entry_value;
    logic       entry_live;
    logic [5:0] entry_word;
    logic [31:0] entry_pattern;

    assign entry_position = list_position[8*pointer[3:0] +: 8];
    assign entry_value    = list_value[8*pointer[3:0] +: 8];
    assign entry_word     = entry_position[7:2];
    assign entry_live     = apply && pointer < error_count && entry_position < data_bytes;
    assign entry_pattern  = {entry_value, 24'd0} >> (8 * entry_position[1:0]);

    // Step the walker
    logic list_ready;
    logic start;
    logic marker;
    logic hit_current;
    logic hit_next;
    logic complete;
    logic finish;

    assign list_ready  = list_valid && list_tag == rec_slot;
    assign start       = !busy && !rec_pop && rec_valid && rec_kind == KIND_STORED
                         && (rec_mode != MODE_DECODED || list_ready);
    assign marker      = !busy && !rec_pop && rec_valid && rec_kind != KIND_STORED;
    assign hit_current = entry_live && entry_word == word;
    assign hit_next    = entry_live && entry_word == word + 6'd1;
    assign complete    = busy && !hit_current;
    assign finish      = complete && word == last_word;

    // Pop the record and the list a cycle later
    // The pops are registered to keep the walker off the queue logic, and no
    // record is started while a pop is pending. A marker is read in its pop
    // cycle, after any merge into it has landed.
    logic marker_pending;

    always_ff @(posedge clk) begin
        if (rst) begin
            rec_pop        <= 1'b0;
            list_pop       <= 1'b0;
            marker_pending <= 1'b0;
        end else begin
            rec_pop        <= marker || finish;
            list_pop       <= finish && decoded;
            marker_pending <= marker;
        end
    end

    // Work out the outcome of a new codeword
    logic [7:0] start_bytes;
    logic [2:0] start_status;

    assign start_bytes = rec_length - 8'd32;

    always_comb begin
        if (rec_mode == MODE_DECODED) begin
            if (!list_correctable) begin
                start_status = STATUS_FAILED;
            end else if (list_count != 5'd0) begin
                start_status = STATUS_CORRECTED;
            end else begin
                start_status = STATUS_CLEAN;
            end
        end else if (rec_mode == MODE_UNCHECKED) begin
            start_status = STATUS_UNCHECKED;
        end else begin
            start_status = STATUS_BYPASS;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (finish) begin
            busy <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            slot        <= rec_slot;
            data_bytes  <= start_bytes;
            last_word   <= 6'((start_bytes - 8'd1) >> 2);
            last_bytes  <= {1'b0, start_bytes[1:0] - 2'd1} + 3'd1;
            burst_first <= rec_burst_first;
            burst_last  <= rec_burst_last;
            status      <= start_status;
            decoded     <= rec_mode == MODE_DECODED;
            apply       <= rec_mode == MODE_DECODED && list_correctable;
            error_count <= list_count;
        end
    end

    // Walk the words, gathering the errors of each
    // An error in the next word is taken in the cycle that completes the
    // current one. Only a second error in one word costs a cycle.
    always_ff @(posedge clk) begin
        if (start) begin
            word       <= 6'd0;
            pointer    <= 5'd0;
            correction <= 32'd0;
        end else if (hit_current) begin
            pointer    <= pointer + 5'd1;
            correction <= correction ^ entry_pattern;
        end else if (complete) begin
            word       <= word + 6'd1;
            pointer    <= pointer + {4'd0, hit_next};
            correction <= hit_next ? entry_pattern : 32'd0;
        end
    end

    // Request a row with its first word
    always_ff @(posedge clk) begin
        if (rst) begin
            read_enable <= 1'b0;
        end else begin
            read_enable <= complete && !word[0];
        end
        if (complete && !word[0]) begin
            read_slot <= slot;
            read_row  <= word[5:1];
        end
    end

    // Delay each word to meet its row
    // A row arrives three cycles after the walker completes the row's first
    // word. Words and markers travel through a matching three-stage queue.
    logic        stage_valid      [3];
    logic        stage_marker     [3];
    logic        stage_odd        [3];
    logic [31:0] stage_correction [3];
    logic [2:0]  stage_bytes      [3];
    logic        stage_sob        [3];
    logic        stage_eob        [3];
    logic        stage_eoc        [3];
    logic [2:0]  stage_status     [3];

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int i = 0; i < 3; i++) begin
                stage_valid[i] <= 1'b0;
            end
        end else begin
            stage_valid[0] <= complete || marker_pending;
            stage_valid[1] <= stage_valid[0];
            stage_valid[2] <= stage_valid[1];
        end
    end

    // Gate the queue while no entry moves
    // The stages shift only while a valid entry enters or moves on, so they
    // hold still between codewords. A stage's contents are read only with
    // its valid bit, which runs on the free clock.
    logic stage_clk;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (complete || marker_pending || stage_valid[0] || stage_valid[1]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        if (marker_pending) begin
            stage_marker[0]     <= 1'b1;
            stage_odd[0]        <= 1'b0;
            stage_correction[0] <= 32'd0;
            stage_bytes[0]      <= 3'd0;
            stage_sob[0]        <= rec_burst_first;
            stage_eob[0]        <= rec_burst_last;
            stage_eoc[0]        <= 1'b1;
            stage_status[0]     <= rec_kind == KIND_DROP ? STATUS_DROPPED : STATUS_ABORTED;
        end else begin
            stage_marker[0]     <= 1'b0;
            stage_odd[0]        <= word[0];
            stage_correction[0] <= correction;
            stage_bytes[0]      <= finish ? last_bytes : 3'd4;
            stage_sob[0]        <= burst_first && word == 6'd0;
            stage_eob[0]        <= burst_last && finish;
            stage_eoc[0]        <= finish;
            stage_status[0]     <= finish ? status : 3'd0;
        end
        for (int i = 1; i < 3; i++) begin
            stage_marker[i]     <= stage_marker[i-1];
            stage_odd[i]        <= stage_odd[i-1];
            stage_correction[i] <= stage_correction[i-1];
            stage_bytes[i]      <= stage_bytes[i-1];
            stage_sob[i]        <= stage_sob[i-1];
            stage_eob[i]        <= stage_eob[i-1];
            stage_eoc[i]        <= stage_eoc[i-1];
            stage_status[i]     <= stage_status[i-1];
        end
    end

    // Correct and mask the outgoing word
    logic [31:0] row_half;
    logic [31:0] byte_mask;
    logic [31:0] word_out;

    assign row_half  = stage_odd[2] ? read_data[31:0] : read_data[63:32];
    assign byte_mask = ~(32'hffffffff >> (8 * stage_bytes[2]));
    assign word_out  = (row_half ^ stage_correction[2]) & byte_mask;

    // Drive the stream
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid  <= 1'b0;
            out_data   <= 32'd0;
            out_bytes  <= 3'd0;
            out_sob    <= 1'b0;
            out_eob    <= 1'b0;
            out_eoc    <= 1'b0;
            out_status <= 3'd0;
            slot_free  <= 1'b0;
        end else begin
            out_valid  <= stage_valid[2];
            out_data   <= stage_valid[2] && !stage_marker[2] ? word_out : 32'd0;
            out_bytes  <= stage_valid[2] ? stage_bytes[2] : 3'd0;
            out_sob    <= stage_valid[2] && stage_sob[2];
            out_eob    <= stage_valid[2] && stage_eob[2];
            out_eoc    <= stage_valid[2] && stage_eoc[2];
            out_status <= stage_valid[2] ? stage_status[2] : 3'd0;
            slot_free  <= stage_valid[2] && stage_eoc[2] && !stage_marker[2];
        end
    end

    // Report the outcome
    always_ff @(posedge clk) begin
        if (rst) begin
            ev_corrected       <= 1'b0;
            ev_corrected_bytes <= 5'd0;
            ev_uncorrectable   <= 1'b0;
            ev_unchecked       <= 1'b0;
        end else begin
            ev_corrected       <= finish && status == STATUS_CORRECTED;
            ev_corrected_bytes <= finish && status == STATUS_CORRECTED ? error_count : 5'd0;
            ev_uncorrectable   <= finish && status == STATUS_FAILED;
            ev_unchecked       <= finish && status == STATUS_UNCHECKED;
        end
    end

endmodule
