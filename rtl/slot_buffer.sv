// Codeword slot buffer

module slot_buffer (
    input  logic        clk,
    input  logic        rst,
    input  logic        lane_rst,
    input  logic        scan_en,

    // Payload stream
    input  logic        pay_valid,
    input  logic [31:0] pay_data,
    input  logic        pay_first,
    input  logic        pay_last,
    input  logic [7:0]  pay_length,
    input  logic        pay_burst_first,
    input  logic        pay_burst_last,
    input  logic        pay_bypass,

    // Slot of the current codeword
    output logic        cw_stored,
    output logic [2:0]  cw_slot,

    // Commit from rs_syndrome
    input  logic        done_valid,
    input  logic        done_checked,

    // Slot lengths for chien_forney
    output logic [63:0] slot_length,

    // Record queue head
    output logic        rec_valid,
    output logic [1:0]  rec_kind,
    output logic [2:0]  rec_slot,
    output logic [7:0]  rec_length,
    output logic        rec_burst_first,
    output logic        rec_burst_last,
    output logic [1:0]  rec_mode,
    input  logic        rec_pop,

    // Apply-pass read port and slot release
    input  logic        read_enable,
    input  logic [2:0]  read_slot,
    input  logic [4:0]  read_row,
    output logic [63:0] read_data,
    input  logic        slot_free,

    // Counter events
    output logic        ev_codeword,
    output logic        ev_dropped
);

    localparam logic [1:0] KIND_STORED = 2'd0;
    localparam logic [1:0] KIND_DROP   = 2'd1;
    localparam logic [1:0] KIND_ABORT  = 2'd2;

    localparam logic [1:0] MODE_DECODED   = 2'd0;
    localparam logic [1:0] MODE_UNCHECKED = 2'd1;
    localparam logic [1:0] MODE_BYPASS    = 2'd2;

    // Slot ring
    logic [2:0] alloc_pointer;
    logic [2:0] done_pointer;
    logic [3:0] slots_used;
    logic [7:0] slot_done;
    logic [7:0] slot_checked;
    logic [7:0] slot_bypass;
    logic [7:0] length_table [8];

    // Open codeword and burst
    logic       codeword_open;
    logic       codeword_stored;
    logic [2:0] codeword_slot;
    logic       codeword_burst_last;
    logic [5:0] word_index;
    logic       burst_open;
    logic       burst_pushed;

    // Record queue
    logic [1:0] queue_kind        [16];
    logic [2:0] queue_slot        [16];
    logic       queue_burst_first [16];
    logic       queue_burst_last  [16];
    logic [3:0] queue_head;
    logic [3:0] queue_tail;
    logic [4:0] queue_count;
    logic       queue_full;

    assign queue_full = queue_count[4];

    // Accept payload only outside a lane reset
    logic word_accept;
    logic first_accept;
    logic last_accept;
    logic abort;

    assign word_accept  = pay_valid && !lane_rst;
    assign first_accept = word_accept && pay_first;
    assign last_accept  = word_accept && pay_last;
    assign abort        = lane_rst && burst_open;

    // Decide the slot at the first word
    // A codeword is also dropped when the record queue is full, because its
    // record could not be queued at its end.
    logic       slots_full;
    logic       word_stored;
    logic [2:0] word_slot;
    logic [5:0] word_number;
    logic       word_burst_last;

    assign slots_full      = slots_used[3];
    assign word_stored     = pay_first ? !(slots_full || queue_full) : codeword_stored;
    assign word_slot       = pay_first ? alloc_pointer : codeword_slot;
    assign word_number     = pay_first ? 6'd0 : word_index;
    assign word_burst_last = pay_first ? pay_burst_last : codeword_burst_last;

    assign cw_stored = word_stored;
    assign cw_slot   = word_slot;

    // Track the open codeword and burst
    always_ff @(posedge clk) begin
        if (rst) begin
            codeword_open       <= 1'b0;
            codeword_stored     <= 1'b0;
            codeword_slot       <= 3'd0;
            codeword_burst_last <= 1'b0;
            word_index          <= 6'd0;
            burst_open          <= 1'b0;
            burst_pushed        <= 1'b0;
        end else if (abort) begin
            codeword_open <= 1'b0;
            burst_open    <= 1'b0;
        end else if (word_accept) begin
            codeword_stored     <= word_stored;
            codeword_slot       <= word_slot;
            codeword_burst_last <= word_burst_last;
            word_index          <= word_number + 6'd1;
            if (pay_first) begin
                codeword_open <= 1'b1;
            end
            if (pay_first && pay_burst_first) begin
                burst_open   <= 1'b1;
                burst_pushed <= 1'b0;
            end
            if (pay_last) begin
                codeword_open <= 1'b0;
                burst_pushed  <= 1'b1;
                if (word_burst_last) begin
                    burst_open <= 1'b0;
                end
            end
        end
    end

    // Allocate, roll back and free slots
    // Slots are freed in allocation order, so only the count moves on a free.
    logic allocate;
    logic roll_back;

    assign allocate  = first_accept && !(slots_full || queue_full);
    assign roll_back = abort && codeword_open && codeword_stored;

    always_ff @(posedge clk) begin
        if (rst) begin
            alloc_pointer <= 3'd0;
            slots_used    <= 4'd0;
        end else begin
            if (allocate) begin
                alloc_pointer <= alloc_pointer + 3'd1;
            end else if (roll_back) begin
                alloc_pointer <= alloc_pointer - 3'd1;
            end
            slots_used <= slots_used + {3'd0, allocate} - {3'd0, roll_back} - {3'd0, slot_free};
        end
    end

    // Record slot attributes
    always_ff @(posedge clk) begin
        if (allocate) begin
            length_table[alloc_pointer] <= pay_length;
            slot_bypass[alloc_pointer]  <= pay_bypass;
        end
    end

    // Commit slots in ring order
    always_ff @(posedge clk) begin
        if (rst) begin
            done_pointer <= 3'd0;
            slot_done    <= 8'd0;
            slot_checked <= 8'd0;
        end else begin
            if (allocate) begin
                slot_done[alloc_pointer] <= 1'b0;
            end
            if (done_valid) begin
                slot_done[done_pointer]    <= 1'b1;
                slot_checked[done_pointer] <= done_checked;
                done_pointer               <= done_pointer + 3'd1;
            end
        end
    end

    for (genvar s = 0; s < 8; s++) begin : g_length
        assign slot_length[8*s +: 8] = length_table[s];
    end

    // Form a record at codeword end or abort
    logic       push_record;
    logic [1:0] push_kind;
    logic       push_burst_first;
    logic       push_burst_last;

    always_comb begin
        push_record      = 1'b0;
        push_kind        = KIND_STORED;
        push_burst_first = !burst_pushed;
        push_burst_last  = 1'b1;
        if (abort) begin
            push_record = 1'b1;
            push_kind   = KIND_ABORT;
        end else if (last_accept) begin
            push_record     = 1'b1;
            push_kind       = word_stored ? KIND_STORED : KIND_DROP;
            push_burst_last = word_burst_last;
            if (pay_first) begin
                push_burst_first = pay_burst_first;
            end
        end
    end

    // Merge a marker into a marker of the same burst at the tail
    logic [3:0] tail_last;
    logic       tail_marker;
    logic       tail_open;
    logic       merge;
    logic       push_new;

    assign tail_last   = queue_tail - 4'd1;
    assign tail_marker = queue_count != 5'd0 && queue_kind[tail_last] != KIND_STORED;
    assign tail_open   = tail_marker && !queue_burst_last[tail_last];

    // A marker that finds the queue full is folded into the tail marker
    // rather than lost. This happens only under sustained overload.
    always_comb begin
        merge    = 1'b0;
        push_new = 1'b0;
        if (push_record && push_kind != KIND_STORED) begin
            if (tail_open && !(rec_pop && queue_count == 5'd1)) begin
                merge = 1'b1;
            end else if (queue_full && tail_marker && !rec_pop) begin
                merge = 1'b1;
            end else begin
                push_new = !queue_full || rec_pop;
            end
        end else if (push_record) begin
            push_new = !queue_full || rec_pop;
        end
    end

    // Update the record queue
    always_ff @(posedge clk) begin
        if (rst) begin
            queue_head  <= 4'd0;
            queue_tail  <= 4'd0;
            queue_count <= 5'd0;
        end else begin
            if (push_new) begin
                queue_tail <= queue_tail + 4'd1;
            end
            if (rec_pop) begin
                queue_head <= queue_head + 4'd1;
            end
            queue_count <= queue_count + {4'd0, push_new} - {4'd0, rec_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (push_new) begin
            queue_kind[queue_tail]        <= push_kind;
            queue_slot[queue_tail]        <= word_slot;
            queue_burst_first[queue_tail] <= push_burst_first;
            queue_burst_last[queue_tail]  <= push_burst_last;
        end else if (merge) begin
            if (push_kind == KIND_ABORT) begin
                queue_kind[tail_last] <= KIND_ABORT;
            end
            queue_burst_last[tail_last] <= push_burst_last || queue_burst_last[tail_last];
        end
    end

    // Present the head once its slot is committed
    logic       head_stored;
    logic [2:0] head_slot;

    assign head_stored = queue_kind[queue_head] == KIND_STORED;
    assign head_slot   = queue_slot[queue_head];

    assign rec_valid       = queue_count != 5'd0 && (!head_stored || slot_done[head_slot]);
    assign rec_kind        = queue_kind[queue_head];
    assign rec_slot        = head_slot;
    assign rec_length      = length_table[head_slot];
    assign rec_burst_first = queue_burst_first[queue_head];
    assign rec_burst_last  = queue_burst_last[queue_head];

    always_comb begin
        if (slot_bypass[head_slot]) begin
            rec_mode = MODE_BYPASS;
        end else if (slot_checked[head_slot]) begin
            rec_mode = MODE_DECODED;
        end else begin
            rec_mode = MODE_UNCHECKED;
        end
    end

    // Count codewords and drops
    always_ff @(posedge clk) begin
        if (rst) begin
            ev_codeword <= 1'b0;
            ev_dropped  <= 1'b0;
        end else begin
            ev_codeword <= last_accept;
            ev_dropped  <= (last_accept && !word_stored) || (abort && codeword_open);
        end
    end

    // Build the write request
    logic        write_enable;
    logic [1:0]  write_macro;
    logic [5:0]  write_address;

    assign write_enable  = word_accept && word_stored;
    assign write_macro   = word_slot[2:1];
    assign write_address = {word_slot[0], word_number[5:1]};

    // Track which macro answers the read
    // The select is delayed by two cycles to line up with the macro output,
    // which holds the previous row until then.
    logic [1:0] read_macro_request;
    logic [1:0] read_macro_answer;
    logic       read_enable_request;

    always_ff @(posedge clk) begin
        read_enable_request <= read_enable;
        if (read_enable) begin
            read_macro_request <= read_slot[2:1];
        end
        if (read_enable_request) begin
            read_macro_answer <= read_macro_request;
        end
    end

    // Macros
    logic [63:0] macro_data [4];

    for (genvar m = 0; m < 4; m++) begin : g_macro
        sram_64x64_2p u_sram (
            .clk           (clk),
            .test_enable   (scan_en),
            .write_enable  (write_enable && write_macro == 2'(m)),
            .write_address (write_address),
            .write_lower   (word_number[0]),
            .write_data    (pay_data),
            .read_enable   (read_enable && read_slot[2:1] == 2'(m)),
            .read_address  ({read_slot[0], read_row}),
            .read_data     (macro_data[m])
        );
    end

    assign read_data = macro_data[read_macro_answer];

endmodule
