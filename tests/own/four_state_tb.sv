// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

    localparam int RESET_CYCLES = 40;
    localparam int CHECK_CYCLES = 500;

    logic        core_clk;
    logic        core_rst_n;
    logic [3:0]  rx_clk;
    logic [3:0]  rx_rst_n;
    logic [31:0] rx_data [4];

    logic        desc_valid;
    wire  [3:0]  desc_ready;
    logic [1:0]  desc_lane;
    logic [9:0]  desc_onu_id;
    logic [15:0] desc_start;
    logic [9:0]  desc_codewords;
    logic [7:0]  desc_last_length;
    logic [57:0] desc_seed;

    logic        cfg_in_valid;
    wire         cfg_in_ready;
    logic [31:0] cfg_in_data;
    logic        cfg_in_first;
    logic        cfg_in_last;
    wire         cfg_out_valid;
    logic        cfg_out_ready;
    wire  [31:0] cfg_out_data;
    wire         cfg_out_first;
    wire         cfg_out_last;

    logic         bus_in_valid;
    logic [255:0] bus_in_data;
    logic         bus_in_sof;
    logic         bus_in_eof;
    wire          bus_out_valid;
    wire  [255:0] bus_out_data;
    wire          bus_out_sof;
    wire          bus_out_eof;

    wire [15:0] scan_out;

    wire [3:0]  hdr_valid;
    wire [31:0] hdr_data [4];
    wire [3:0]  hdr_hec_ok;
    wire [3:0]  hdr_onu_match;
    wire [3:0]  hdr_missed;
    wire [3:0]  out_valid;
    wire [31:0] out_data [4];
    wire [2:0]  out_bytes [4];
    wire [3:0]  out_sob;
    wire [3:0]  out_eob;
    wire [3:0]  out_eoc;
    wire [2:0]  out_status [4];

    bettong_fec dut (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .rx0_clk          (rx_clk[0]),
        .rx1_clk          (rx_clk[1]),
        .rx2_clk          (rx_clk[2]),
        .rx3_clk          (rx_clk[3]),
        .rx0_rst_n        (rx_rst_n[0]),
        .rx1_rst_n        (rx_rst_n[1]),
        .rx2_rst_n        (rx_rst_n[2]),
        .rx3_rst_n        (rx_rst_n[3]),
        .rx0_data         (rx_data[0]),
        .rx1_data         (rx_data[1]),
        .rx2_data         (rx_data[2]),
        .rx3_data         (rx_data[3]),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          (16'h0000),
        .scan_out         (scan_out),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .desc_lane        (desc_lane),
        .desc_onu_id      (desc_onu_id),
        .desc_start       (desc_start),
        .desc_codewords   (desc_codewords),
        .desc_last_length (desc_last_length),
        .desc_seed        (desc_seed),
        .hdr0_valid       (hdr_valid[0]),
        .hdr0_data        (hdr_data[0]),
        .hdr0_hec_ok      (hdr_hec_ok[0]),
        .hdr0_onu_match   (hdr_onu_match[0]),
        .hdr0_missed      (hdr_missed[0]),
        .hdr1_valid       (hdr_valid[1]),
        .hdr1_data        (hdr_data[1]),
        .hdr1_hec_ok      (hdr_hec_ok[1]),
        .hdr1_onu_match   (hdr_onu_match[1]),
        .hdr1_missed      (hdr_missed[1]),
        .hdr2_valid       (hdr_valid[2]),
        .hdr2_data        (hdr_data[2]),
        .hdr2_hec_ok      (hdr_hec_ok[2]),
        .hdr2_onu_match   (hdr_onu_match[2]),
        .hdr2_missed      (hdr_missed[2]),
        .hdr3_valid       (hdr_valid[3]),
        .hdr3_data        (hdr_data[3]),
        .hdr3_hec_ok      (hdr_hec_ok[3]),
        .hdr3_onu_match   (hdr_onu_match[3]),
        .hdr3_missed      (hdr_missed[3]),
        .out0_valid       (out_valid[0]),
        .out0_data        (out_data[0]),
        .out0_bytes       (out_bytes[0]),
        .out0_sob         (out_sob[0]),
        .out0_eob         (out_eob[0]),
        .out0_eoc         (out_eoc[0]),
        .out0_status      (out_status[0]),
        .out1_valid       (out_valid[1]),
        .out1_data        (out_data[1]),
        .out1_bytes       (out_bytes[1]),
        .out1_sob         (out_sob[1]),
        .out1_eob         (out_eob[1]),
        .out1_eoc         (out_eoc[1]),
        .out1_status      (out_status[1]),
        .out2_valid       (out_valid[2]),
        .out2_data        (out_data[2]),
        .out2_bytes       (out_bytes[2]),
        .out2_sob         (out_sob[2]),
        .out2_eob         (out_eob[2]),
        .out2_eoc         (out_eoc[2]),
        .out2_status      (out_status[2]),
        .out3_valid       (out_valid[3]),
        .out3_data        (out_data[3]),
        .out3_bytes       (out_bytes[3]),
        .out3_sob         (out_sob[3]),
        .out3_eob         (out_eob[3]),
        .out3_eoc         (out_eoc[3]),
        .out3_status      (out_status[3]),
        .cfg_in_valid     (cfg_in_valid),
        .cfg_in_ready     (cfg_in_ready),
        .cfg_in_data      (cfg_in_data),
        .cfg_in_first     (cfg_in_first),
        .cfg_in_last      (cfg_in_last),
        .cfg_out_valid    (cfg_out_valid),
        .cfg_out_ready    (cfg_out_ready),
        .cfg_out_data     (cfg_out_data),
        .cfg_out_first    (cfg_out_first),
        .cfg_out_last     (cfg_out_last),
        .bus_in_valid     (bus_in_valid),
        .bus_in_data      (bus_in_data),
        .bus_in_sof       (bus_in_sof),
        .bus_in_eof       (bus_in_eof),
        .bus_out_valid    (bus_out_valid),
        .bus_out_data     (bus_out_data),
        .bus_out_sof      (bus_out_sof),
        .bus_out_eof      (bus_out_eof)
    );

    // Run the core clock at 1 GHz and the SerDes clocks near 311 MHz
    // The four SerDes periods differ slightly, so their edges drift
    // against the core clock and against each other.
    initial begin
        core_clk = 1'b0;
        forever #0.5 core_clk = ~core_clk;
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_rx
        realtime half_period;

        initial begin
            half_period = (3.215 - 0.0004 * lane) / 2.0;
            rx_clk[lane] = 1'b0;
            #(0.37 * lane);
            forever #(half_period) rx_clk[lane] = ~rx_clk[lane];
        end

        // Send line noise on every SerDes word
        initial begin
            rx_data[lane] = 32'h0;
            forever begin
                @(negedge rx_clk[lane]);
                rx_data[lane] = $urandom;
            end
        end
    end

    // Drive the pass-through bus from the start, since it has no reset
    initial begin
        bus_in_valid = 1'b0;
        bus_in_data = '0;
        bus_in_sof = 1'b0;
        bus_in_eof = 1'b0;
        forever begin
            @(negedge core_clk);
            bus_in_valid = $urandom % 2;
            bus_in_sof = $urandom % 2;
            bus_in_eof = $urandom % 2;
            for (int word = 0; word < 8; word++) begin
                bus_in_data[32 * word +: 32] = $urandom;
            end
        end
    end

    // Wait for a transfer
    // Each ready is registered, so its value at the falling edge holds
    // through the next rising edge, where the transfer takes place.
    // Lane -1 stands for the configuration input.
    task automatic wait_transfer(input int lane);
        logic ready_before;
        do begin
            ready_before = lane < 0 ? cfg_in_ready : desc_ready[lane];
            @(negedge core_clk);
        end while (ready_before !== 1'b1);
    endtask

    // Send one configuration packet
    task automatic send_packet(input logic [31:0] command, input logic has_data, input logic [31:0] data);
        cfg_in_valid = 1'b1;
        cfg_in_data = command;
        cfg_in_first = 1'b1;
        cfg_in_last = !has_data;
        wait_transfer(-1);
        if (has_data) begin
            cfg_in_data = data;
            cfg_in_first = 1'b0;
            cfg_in_last = 1'b1;
            wait_transfer(-1);
        end
        cfg_in_valid = 1'b0;
        cfg_in_first = 1'b0;
        cfg_in_last = 1'b0;
    endtask

    // Offer one descriptor
    task automatic send_descriptor(input int lane);
        desc_valid = 1'b1;
        desc_lane = lane;
        desc_onu_id = 10'h100 + lane;
        desc_start = 16'd40;
        desc_codewords = 10'd1;
        desc_last_length = 8'd248;
        desc_seed = {26'h1234567, 32'h89ab_cdef} + lane;
        wait_transfer(lane);
        desc_valid = 1'b0;
    endtask

    // Enable every lane, offer a descriptor on each and read a counter back
    task automatic run_traffic();
        repeat (5) @(negedge core_clk);
        for (int lane = 0; lane < 4; lane++) begin
            send_packet({2'd1, 2'(lane), 20'h0, 8'h03}, 1'b1, 32'd2);
            send_packet({2'd1, 2'(lane), 20'h0, 8'h01}, 1'b1, 32'hB6AB_31E0);
            send_packet({2'd1, 2'(lane), 20'h0, 8'h00}, 1'b1, 32'd1);
        end
        $display("four-state: lanes enabled at %0t ps", $time);
        for (int lane = 0; lane < 4; lane++) begin
            send_descriptor(lane);
        end
        send_packet({2'd2, 2'd0, 20'h0, 8'h11}, 1'b0, 32'h0);
        $display("four-state: descriptors sent and a counter read at %0t ps", $time);
    endtask

    // Count unknown control outputs once a cycle after the reset
    int checked_cycles;
    int unknown_samples;
    int header_events;
    int response_words;
    logic checking;

    function automatic void check_bits(string name, logic [31:0] value, int width);
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            if ($isunknown(value[bit_index])) begin
                if (unknown_samples < 20) begin
                    $display("four-state: %s bit %0d is %b at %0t ps", name, bit_index, value[bit_index], $time);
                end
                unknown_samples++;
            end
        end
    endfunction

    always @(negedge core_clk) begin
        if (checking) begin
            checked_cycles++;
            check_bits("desc_ready", desc_ready, 4);
            check_bits("cfg_in_ready", cfg_in_ready, 1);
            check_bits("cfg_out_valid", cfg_out_valid, 1);
            check_bits("cfg_out_first", cfg_out_first, 1);
            check_bits("cfg_out_last", cfg_out_last, 1);
            check_bits("bus_out_valid", bus_out_valid, 1);
            check_bits("bus_out_sof", bus_out_sof, 1);
            check_bits("bus_out_eof", bus_out_eof, 1);
            for (int lane = 0; lane < 4; lane++) begin
                check_bits($sformatf("hdr%0d_valid", lane), hdr_valid[lane], 1);
                check_bits($sformatf("hdr%0d_missed", lane), hdr_missed[lane], 1);
                check_bits($sformatf("hdr%0d_hec_ok", lane), hdr_hec_ok[lane], 1);
                check_bits($sformatf("hdr%0d_onu_match", lane), hdr_onu_match[lane], 1);
                check_bits($sformatf("out%0d_valid", lane), out_valid[lane], 1);
                check_bits($sformatf("out%0d_sob", lane), out_sob[lane], 1);
                check_bits($sformatf("out%0d_eob", lane), out_eob[lane], 1);
                check_bits($sformatf("out%0d_eoc", lane), out_eoc[lane], 1);
                check_bits($sformatf("out%0d_bytes", lane), out_bytes[lane], 3);
                check_bits($sformatf("out%0d_status", lane), out_status[lane], 3);
                if (hdr_valid[lane] === 1'b1) begin
                    header_events++;
                end
            end
            if (cfg_out_valid === 1'b1) begin
                response_words++;
            end
        end
    end

    initial begin
        string fault;

        checking = 1'b0;
        checked_cycles = 0;
        unknown_samples = 0;
        header_events = 0;
        response_words = 0;
        if (!$value$plusargs("fault=%s", fault)) begin
            fault = "";
        end
        if (fault != "" && fault != "no_core_reset") begin
            $display("four-state: unknown fault %s", fault);
            $display("FOUR_STATE FAIL");
            $finish;
        end

        desc_valid = 1'b0;
        desc_lane = '0;
        desc_onu_id = '0;
        desc_start = '0;
        desc_codewords = '0;
        desc_last_length = '0;
        desc_seed = '0;
        cfg_in_valid = 1'b0;
        cfg_in_data = '0;
        cfg_in_first = 1'b0;
        cfg_in_last = 1'b0;
        cfg_out_ready = 1'b1;

        // Hold every reset with all clocks running
        // Fault no_core_reset leaves core_rst_n high throughout, so that the
        // check can be seen to fail.
        core_rst_n = (fault == "no_core_reset");
        rx_rst_n = 4'h0;
        if (fault != "") begin
            $display("four-state: fault %s", fault);
        end
        $display("four-state: resets asserted for %0d core cycles", RESET_CYCLES);
        repeat (RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        rx_rst_n = 4'hf;
        checking = 1'b1;
        $display("four-state: resets released at %0t ps, checking %0d cycles", $time, CHECK_CYCLES);

        // Run traffic while the outputs are checked
        // A ready output that stays unknown stalls the traffic, but the check
        // still ends after its cycles.
        fork
            run_traffic();
        join_none

        while (checked_cycles < CHECK_CYCLES) begin
            @(negedge core_clk);
        end
        checking = 1'b0;
        $display("four-state: %0d cycles checked, %0d header events, %0d response words",
                 checked_cycles, header_events, response_words);
        if (unknown_samples) begin
            $display("four-state: %0d unknown control output bits seen", unknown_samples);
            $display("FOUR_STATE FAIL");
        end else begin
            $display("FOUR_STATE PASS");
        end
        $finish;
    end

endmodule
