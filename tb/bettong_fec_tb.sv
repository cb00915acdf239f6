// Bettong-FEC top-level testbench

`timescale 1ns/1ps

module bettong_fec_tb;

  localparam int LANES = 4;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_OUT = 16384;
  localparam int MAX_HDR = 1024;
  localparam int MAX_DESC = 2048;
  localparam int MAX_CFG = 4096;
  localparam int MAX_COUNTERS = 256;
  localparam int MAX_RESETS = 64;
  localparam int ERRORS_SHOWN = 40;
  localparam real HEADER_LIMIT = 16.0;
  localparam int CORE_ASSERT_EDGE = 2;
  localparam int CORE_VALID_EDGE = 3;
  localparam int CORE_RELEASE_EDGE = 4;
  localparam int LANE_ASSERT_EDGE = 3;
  localparam real RX_PERIOD [LANES] = '{3.2150, 3.2148, 3.2146, 3.2144};
  localparam real RX_PHASE [LANES] = '{0.40, 1.23, 2.07, 2.81};

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [LANES-1:0] rx_clk = '0;
  logic [LANES-1:0] rx_rst_n = '0;
  logic [31:0] rx_data [LANES];
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic desc_valid = 1'b0;
  logic [3:0] desc_ready;
  logic [1:0] desc_lane = '0;
  logic [9:0] desc_onu_id = '0;
  logic [15:0] desc_start = '0;
  logic [9:0] desc_codewords = '0;
  logic [7:0] desc_last_length = '0;
  logic [57:0] desc_seed = '0;

  logic hdr_valid [LANES];
  logic [31:0] hdr_data [LANES];
  logic hdr_hec_ok [LANES];
  logic hdr_onu_match [LANES];
  logic hdr_missed [LANES];

  logic out_valid [LANES];
  logic [31:0] out_data [LANES];
  logic [2:0] out_bytes [LANES];
  logic out_sob [LANES];
  logic out_eob [LANES];
  logic out_eoc [LANES];
  logic [2:0] out_status [LANES];

  logic cfg_in_valid = 1'b0;
  logic cfg_in_ready;
  logic [31:0] cfg_in_data = '0;
  logic cfg_in_first = 1'b0;
  logic cfg_in_last = 1'b0;
  logic cfg_out_valid;
  logic cfg_out_ready = 1'b1;
  logic [31:0] cfg_out_data;
  logic cfg_out_first;
  logic cfg_out_last;

  logic bus_in_valid = 1'b0;
  logic bus_in_sof = 1'b0;
  logic bus_in_eof = 1'b0;
  logic [255:0] bus_in_data = '0;
  logic bus_out_valid;
  logic bus_out_sof;
  logic bus_out_eof;
  logic [255:0] bus_out_data;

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
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .rx0_data         (rx_data[0]),
    .rx1_data         (rx_data[1]),
    .rx2_data         (rx_data[2]),
    .rx3_data         (rx_data[3]),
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
    .bus_in_sof       (bus_in_sof),
    .bus_in_eof       (bus_in_eof),
    .bus_in_data      (bus_in_data),
    .bus_out_valid    (bus_out_valid),
    .bus_out_sof      (bus_out_sof),
    .bus_out_eof      (bus_out_eof),
    .bus_out_data     (bus_out_data)
  );

  // Run state
  string test_name = "workload";
  string case_dir = "tests/cases/workload";
  real core_period = 1.0;
  int errors = 0;
  bit loaded = 1'b0;
  int phase = 0;
  bit overload_mode = 1'b0;
  bit report_figures = 1'b0;
  bit checking = 1'b0;

  // Case memories
  logic [31:0] plan [0:31];
  logic [31:0] rx_mem [0:LANES*MAX_WORDS-1];
  logic [147:0] desc_mem [0:MAX_DESC-1];
  logic [67:0] cfg_mem [0:MAX_CFG-1];
  logic [43:0] resp_mem [0:MAX_CFG-1];
  logic [95:0] out_mem [0:LANES*MAX_OUT-1];
  logic [67:0] hdr_mem [0:LANES*MAX_HDR-1];
  logic [47:0] cnt_mem [0:MAX_COUNTERS-1];
  logic [47:0] reset_mem [0:MAX_RESETS-1];

  int rx_len [LANES];
  int out_len [LANES];
  int hdr_len [LANES];
  int desc_len = 0;
  int cfg_len = 0;
  int resp_len = 0;
  int cnt_len = 0;
  int reset_len = 0;
  int drain_limit = 6000;

  // Lane word tracking
  int rx_count [LANES] = '{0, 0, 0, 0};
  bit rx_run [LANES] = '{1, 1, 1, 1};
  real capture_time [0:LANES*MAX_WORDS-1];

  // Scoreboard state
  int out_pos [LANES] = '{0, 0, 0, 0};
  int hdr_pos [LANES] = '{0, 0, 0, 0};
  bit cw_open [LANES] = '{0, 0, 0, 0};
  bit cw_data_ok [LANES];
  bit cw_raw_ok [LANES];
  int cw_first_bad [LANES];
  logic [31:0] cw_bad_seen [LANES];
  logic [31:0] cw_bad_expected [LANES];
  bit drop_pending [LANES] = '{0, 0, 0, 0};
  real drop_time [LANES];
  real reset_fall [LANES] = '{-1.0, -1.0, -1.0, -1.0};
  bit drop_sob [LANES];
  bit drop_eob [LANES];
  bit lane_lost [LANES] = '{0, 0, 0, 0};
  logic [47:0] resp_queue [$];

  // Tallies, cleared with the counters by a core reset
  int tally_found [LANES];
  int tally_hec_fail [LANES];
  int tally_onu_mismatch [LANES];
  int tally_transfers [LANES];
  int tally_codewords [LANES];
  int tally_status [LANES][8];
  int tally_bytes [LANES];
  int tally_dropped [LANES];

  // Check statistics
  int words_checked = 0;
  int codewords_checked = 0;
  int headers_checked = 0;
  int responses_checked = 0;
  int counters_checked = 0;
  int bus_beats_checked = 0;
  int reset_checks = 0;
  int inner_markers = 0;
  int merged_aborts = 0;
  int split_aborts = 0;
  int inner_wanted = 0;
  int merged_wanted = 0;
  real header_worst = 0.0;
  int status_seen [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  task automatic fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors == ERRORS_SHOWN)
      $display("ERROR further errors are counted but not shown");
  endtask

  // Message helpers, so that string literals are not padded to a common width
  function automatic string text_if(bit condition, string text);
    if (condition)
      return text;
    return "";
  endfunction

  function automatic string data_verdict(bit as_expected, bit as_received);
    if (as_expected)
      return "as expected";
    if (as_received)
      return "as received";
    return "wrong";
  endfunction

  task automatic clear_tallies();
    for (int n = 0; n < LANES; n++) begin
      tally_found[n] = 0;
      tally_hec_fail[n] = 0;
      tally_onu_mismatch[n] = 0;
      tally_transfers[n] = 0;
      tally_codewords[n] = 0;
      tally_bytes[n] = 0;
      tally_dropped[n] = 0;
      for (int s = 0; s < 8; s++)
        tally_status[n][s] = 0;
    end
  endtask

  // Load one case file after checking that it exists
  function automatic bit case_file(string name, output string path);
    int handle;
    path = {case_dir, "/", name};
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string path;

    for (int i = 0; i < 32; i++)
      plan[i] = '0;
    if (!case_file("plan.hex", path)) begin
      fail($sformatf("missing case file %s", path));
      return;
    end
    $readmemh(path, plan);

    overload_mode = plan[0][0];
    report_figures = plan[0][1];
    for (int n = 0; n < LANES; n++) begin
      rx_len[n] = plan[1 + n];
      out_len[n] = plan[8 + n];
      hdr_len[n] = plan[12 + n];
    end
    desc_len = plan[5];
    cfg_len = plan[6];
    resp_len = plan[7];
    cnt_len = plan[16];
    reset_len = plan[17];
    if (plan[18] != 0)
      drain_limit = plan[18];
    inner_wanted = plan[19];
    merged_wanted = plan[20];

    for (int n = 0; n < LANES; n++) begin
      if (rx_len[n] > MAX_WORDS || out_len[n] > MAX_OUT || hdr_len[n] > MAX_HDR)
        fail($sformatf("case for lane %0d exceeds the bench memories", n));
      for (int i = 0; i < MAX_WORDS; i++)
        rx_mem[n*MAX_WORDS + i] = '0;
      if (case_file($sformatf("rx%0d.hex", n), path))
        $readmemh(path, rx_mem, n*MAX_WORDS);
      else
        fail($sformatf("missing case file %s", path));
      if (out_len[n] > 0) begin
        if (case_file($sformatf("exp_out%0d.hex", n), path))
          $readmemh(path, out_mem, n*MAX_OUT);
        else
          fail($sformatf("missing case file %s", path));
      end
      if (hdr_len[n] > 0) begin
        if (case_file($sformatf("exp_hdr%0d.hex", n), path))
          $readmemh(path, hdr_mem, n*MAX_HDR);
        else
          fail($sformatf("missing case file %s", path));
      end
    end

    if (desc_len > MAX_DESC || cfg_len > MAX_CFG || resp_len > MAX_CFG || cnt_len > MAX_COUNTERS || reset_len > MAX_RESETS)
      fail("case exceeds the bench memories");
    if (desc_len > 0) begin
      if (case_file("desc.hex", path))
        $readmemh(path, desc_mem);
      else
        fail($sformatf("missing case file %s", path));
    end
    if (cfg_len > 0) begin
      if (case_file("cfg_in.hex", path))
        $readmemh(path, cfg_mem);
      else
        fail($sformatf("missing case file %s", path));
    end
    if (resp_len > 0) begin
      if (case_file("cfg_resp.hex", path))
        $readmemh(path, resp_mem);
      else
        fail($sformatf("missing case file %s", path));
    end
    if (cnt_len > 0) begin
      if (case_file("exp_cnt.hex", path))
        $readmemh(path, cnt_mem);
      else
        fail($sformatf("missing case file %s", path));
    end
    if (reset_len > 0) begin
      if (case_file("resets.hex", path))
        $readmemh(path, reset_mem);
      else
        fail($sformatf("missing case file %s", path));
    end

    for (int i = 0; i < resp_len; i++)
      resp_queue.push_back({4'h0, resp_mem[i]});
  endtask

  // Core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // SerDes clocks on absolute edge times, so that rounding to 1 ps never accumulates
  for (genvar n = 0; n < LANES; n++) begin : rx_clock
    initial begin
      longint edge_index;
      real edge_time;
      edge_index = 0;
      forever begin
        edge_time = RX_PHASE[n] + edge_index * RX_PERIOD[n] / 2.0;
        #(edge_time - $realtime);
        if (rx_run[n])
          rx_clk[n] = ~rx_clk[n];
        else
          rx_clk[n] = 1'b0;
        edge_index++;
      end
    end
  end

  // SerDes word drivers
  for (genvar n = 0; n < LANES; n++) begin : rx_driver
    always @(posedge rx_clk[n]) begin
      if (loaded) begin
        if (rx_count[n] < MAX_WORDS)
          capture_time[n*MAX_WORDS + rx_count[n]] = $realtime;
        rx_count[n] <= rx_count[n] + 1;
        if (rx_count[n] + 1 < rx_len[n])
          rx_data[n] <= rx_mem[n*MAX_WORDS + rx_count[n] + 1];
        else
          rx_data[n] <= '0;
      end
    end
  end

  // Wait on the core clock until lane word 'word' has been captured
  task automatic wait_word(int lane, int word);
    while (rx_count[lane] <= word)
      @(negedge core_clk);
  endtask

  // Reset events
  bit resets_done = 1'b0;
  int core_low_cycles = 0;
  int core_high_cycles = 0;
  bit ready_seen = 1'b1;

  initial begin : reset_events
    wait (loaded);

    for (int i = 0; i < reset_len; i++) begin
      logic [47:0] record;
      int kind, lane, trigger, hold, stop;
      bit timed_release;

      record = reset_mem[i];
      stop = int'(record[1:0]);
      timed_release = record[2];
      hold = int'(record[19:4]);
      trigger = int'(record[39:20]);
      lane = int'(record[43:40]);
      kind = int'(record[47:44]);

      wait_word(lane, trigger);
      if (rx_count[lane] > trigger + 2)
        fail($sformatf("reset event %0d starts %0d words late", i, rx_count[lane] - trigger - 1));

      if (kind == 0) begin
        $display("progress: core reset at lane %0d word %0d for %0d words", lane, trigger, hold);
        core_rst_n = 1'b0;
        wait_word(lane, trigger + hold);
        core_rst_n = 1'b1;
        phase++;
        clear_tallies();
        for (int n = 0; n < LANES; n++)
          flush_phase(n);
        $display("progress: core reset released, phase %0d", phase);
      end else begin
        $display("progress: lane %0d reset at word %0d for %0d words%s%s", lane, trigger, hold,
                 text_if(stop == 1, ", clock stopped"), text_if(stop == 2, ", clock stopped before the reset"));

        // Stop the clock first, then assert the reset while no rx edge arrives
        if (stop == 2) begin
          rx_run[lane] = 1'b0;
          #(10 * RX_PERIOD[lane]);
          rx_rst_n[lane] = 1'b0;
          #(50 * RX_PERIOD[lane]);
          rx_run[lane] = 1'b1;
        end

        arm_lane_fall(lane);
        rx_rst_n[lane] = 1'b0;
        if (stop == 1) begin
          wait_word(lane, trigger + 6);
          rx_run[lane] = 1'b0;
          #(60 * RX_PERIOD[lane]);
          rx_run[lane] = 1'b1;
        end
        wait_word(lane, trigger + hold);

        // Release half an rx period before a rising edge, so that the first
        // word the lane takes is known exactly
        if (timed_release) begin
          @(negedge rx_clk[lane]);
          if (rx_count[lane] != trigger + hold + 1)
            fail($sformatf("lane %0d timed release after word %0d instead of %0d", lane, rx_count[lane] - 1, trigger + hold));
        end
        rx_rst_n[lane] = 1'b1;
        $display("progress: lane %0d reset released at word %0d%s", lane, rx_count[lane],
                 text_if(timed_release, " on a falling rx edge"));
      end
    end

    resets_done = 1'b1;
  end

  // Last lane reset assertion
  for (genvar n = 0; n < LANES; n++) begin : reset_time
    always @(negedge rx_rst_n[n])
      reset_fall[n] = $realtime;
  end

  // Reset edges on a falling core_clk edge, whose cycle counts are exact
  function automatic bit at_falling_edge();
    real cycles;
    cycles = $realtime / core_period;
    return (cycles - $floor(cycles + 0.5)) < 0.001 && ($floor(cycles + 0.5) - cycles) < 0.001;
  endfunction

  bit core_timed = 1'b1;

  always @(core_rst_n)
    core_timed = at_falling_edge();

  // Core reset window: no transfer, no valid output
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_cycles <= core_low_cycles + 1;
      core_high_cycles <= 0;
      ready_seen <= 1'b0;
    end else begin
      core_high_cycles <= core_high_cycles + 1;
      core_low_cycles <= 0;
    end

    // Readies low from the second rising edge, valid outputs from the third
    if (checking && !core_rst_n && core_low_cycles + 1 >= (core_timed ? CORE_ASSERT_EDGE : 5)) begin
      reset_checks++;
      if (desc_ready !== 4'h0 || cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0)
        fail($sformatf("core in reset, rising edge %0d: desc_ready %h cfg_in_ready %b cfg_out_valid %b",
                       core_low_cycles + 1, desc_ready, cfg_in_ready, cfg_out_valid));
      if (core_low_cycles + 1 >= (core_timed ? CORE_VALID_EDGE : 5))
        for (int n = 0; n < LANES; n++)
          if (out_valid[n] !== 1'b0 || hdr_valid[n] !== 1'b0)
            fail($sformatf("core in reset, rising edge %0d: lane %0d out_valid %b hdr_valid %b",
                           core_low_cycles + 1, n, out_valid[n], hdr_valid[n]));
    end

    // Readies low up to the third rising edge after the release and high at the fourth
    if (checking && core_rst_n && core_timed && !ready_seen) begin
      if (core_high_cycles + 1 < CORE_RELEASE_EDGE && (desc_ready !== 4'h0 || cfg_in_ready !== 1'b0)) begin
        fail($sformatf("desc_ready %h cfg_in_ready %b at rising edge %0d after the core reset release",
                       desc_ready, cfg_in_ready, core_high_cycles + 1));
        ready_seen <= 1'b1;
      end else if (core_high_cycles + 1 == CORE_RELEASE_EDGE) begin
        reset_checks++;
        ready_seen <= 1'b1;
        if (desc_ready === 4'hf && cfg_in_ready === 1'b1)
          $display("progress: readies high at rising edge %0d after the core reset release", CORE_RELEASE_EDGE);
        else
          fail($sformatf("desc_ready %h cfg_in_ready %b at rising edge %0d after the core reset release, expected high",
                         desc_ready, cfg_in_ready, CORE_RELEASE_EDGE));
      end
    end else if (core_rst_n && !ready_seen) begin
      if (desc_ready === 4'hf && cfg_in_ready === 1'b1) begin
        ready_seen <= 1'b1;
        if (checking)
          $display("progress: readies high %0d cycles after the core reset release", core_high_cycles);
      end else if (checking && core_high_cycles == 8) begin
        fail("desc_ready and cfg_in_ready not high 8 cycles after the core reset release");
        ready_seen <= 1'b1;
      end
    end
  end

  // A full lane queue is emptied by a lane reset
  // Armed only when rx<n>_rst_n falls on a falling core_clk edge while
  // desc_ready[n] is low. The waiting descriptor must then transfer at the
  // third rising edge and no earlier.
  bit lane_fall_armed [LANES] = '{0, 0, 0, 0};
  int lane_fall_edges [LANES] = '{0, 0, 0, 0};

  task automatic arm_lane_fall(int n);
    if (checking && core_rst_n && desc_ready[n] === 1'b0 && at_falling_edge()) begin
      lane_fall_armed[n] = 1'b1;
      lane_fall_edges[n] = 0;
    end
  endtask

  always @(posedge core_clk) begin
    for (int n = 0; n < LANES; n++) begin
      if (lane_fall_armed[n]) begin
        lane_fall_edges[n]++;
        if (lane_fall_edges[n] < LANE_ASSERT_EDGE && desc_ready[n] !== 1'b0) begin
          fail($sformatf("lane %0d queue full at its reset: desc_ready high at rising edge %0d", n, lane_fall_edges[n]));
          lane_fall_armed[n] = 1'b0;
        end else if (lane_fall_edges[n] == LANE_ASSERT_EDGE) begin
          reset_checks++;
          lane_fall_armed[n] = 1'b0;
          if (desc_ready[n] === 1'b1)
            $display("progress: lane %0d queue full at its reset, desc_ready high at rising edge %0d", n, LANE_ASSERT_EDGE);
          else
            fail($sformatf("lane %0d queue full at its reset: desc_ready low at rising edge %0d", n, LANE_ASSERT_EDGE));
        end
      end
    end
  end

  // A lane in reset keeps taking descriptors
  int lane_low_cycles [LANES] = '{0, 0, 0, 0};

  always @(posedge core_clk) begin
    for (int n = 0; n < LANES; n++) begin
      lane_low_cycles[n] <= rx_rst_n[n] ? 0 : lane_low_cycles[n] + 1;
      if (checking && core_rst_n && core_high_cycles > 8 && lane_low_cycles[n] >= 20 && desc_ready[n] !== 1'b1)
        fail($sformatf("lane %0d in reset: desc_ready low", n));
    end
  end

  // Descriptor driver
  bit desc_done = 1'b0;

  initial begin : descriptors
    wait (loaded);
    @(negedge core_clk);

    for (int i = 0; i < desc_len; i++) begin
      logic [147:0] record;
      int trigger_lane, lane, trigger, copies, offered;
      bit at_once, timed;

      record = desc_mem[i];
      trigger = int'(record[147:128]);
      trigger_lane = int'(record[127:124]);
      lane = int'(record[123:120]);
      timed = record[117];
      at_once = record[116];
      copies = int'(record[115:108]);
      if (copies == 0)
        copies = 1;
      offered = copies;

      // Offer a timed descriptor one to two cycles after the word before the
      // trigger word is captured. That word is then not yet in the lane's
      // word count and the one before it is, so the stamp is exact.
      if (timed) begin
        wait_word(trigger_lane, trigger - 1);
        @(negedge core_clk);
        if ($realtime - capture_time[trigger_lane*MAX_WORDS + trigger - 1] > 2.0 * core_period + 0.001)
          fail($sformatf("timed descriptor %0d offered %0.2f ns after word %0d, too late for an exact stamp", i,
                         $realtime - capture_time[trigger_lane*MAX_WORDS + trigger - 1], trigger - 1));
      end else begin
        wait_word(trigger_lane, trigger);
        if (rx_count[trigger_lane] > trigger + 2)
          fail($sformatf("descriptor %0d offered %0d words late, the link was held by an earlier one", i, rx_count[trigger_lane] - trigger - 1));
      end

      desc_valid = 1'b1;
      desc_lane = lane[1:0];
      desc_onu_id = record[105:96];
      desc_start = record[95:80];
      desc_codewords = record[77:68];
      desc_last_length = record[67:60];
      desc_seed = record[57:0];

      // Offer probe copies back to back while the lane queue has room
      forever begin
        int cycles;
        cycles = 0;
        do begin
          @(posedge core_clk);
          cycles++;
        end while (desc_ready[lane] !== 1'b1);
        copies--;
        if (at_once && cycles > 1)
          fail($sformatf("descriptor %0d copy %0d waited %0d cycles for desc_ready[%0d]", i, offered - copies, cycles - 1, lane));
        @(negedge core_clk);
        if (copies == 0)
          break;
        if (desc_ready[lane] !== 1'b1) begin
          if (at_once)
            fail($sformatf("descriptor %0d: desc_ready[%0d] fell after %0d of %0d copies", i, lane, offered - copies, offered));
          break;
        end
      end
      desc_valid = 1'b0;
    end

    desc_done = 1'b1;
  end

  always @(posedge core_clk) begin
    if (desc_valid && desc_ready[desc_lane] === 1'b1)
      tally_transfers[desc_lane]++;
  end

  // Configuration packets
  bit cfg_done = 1'b0;
  int ready_hold = 0;

  task automatic cfg_send(bit first, bit last, logic [31:0] data);
    @(negedge core_clk);
    cfg_in_valid = 1'b1;
    cfg_in_first = first;
    cfg_in_last = last;
    cfg_in_data = data;
    do
      @(posedge core_clk);
    while (cfg_in_ready !== 1'b1);
  endtask

  task automatic cfg_idle();
    @(negedge core_clk);
    cfg_in_valid = 1'b0;
    cfg_in_first = 1'b0;
    cfg_in_last = 1'b0;
  endtask

  // Wait until no more than 'left' expected responses are outstanding
  task automatic wait_responses(int left, int limit, string what);
    int cycles;
    cycles = 0;
    while (resp_queue.size() > left && cycles < limit) begin
      @(negedge core_clk);
      cycles++;
    end
    if (resp_queue.size() > left)
      fail($sformatf("%0d configuration responses missing %s", resp_queue.size() - left, what));
  endtask

  initial begin : configuration
    wait (loaded);

    for (int i = 0; i < cfg_len; i++) begin
      logic [67:0] record;
      int kind, lane, trigger;

      record = cfg_mem[i];
      kind = int'(record[67:64]);
      lane = int'(record[63:60]);
      trigger = int'(record[59:40]);

      if (kind != 0 || rx_count[lane] <= trigger) begin
        if (cfg_in_valid)
          cfg_idle();
        wait_word(lane, trigger);
      end

      case (kind)
        0: cfg_send(record[36], record[32], record[31:0]);
        1: ready_hold = int'(record[31:0]);
        2: wait_responses(resp_len - int'(record[31:0]), 4000, $sformatf("at configuration record %0d", i));
        default: repeat (int'(record[31:0])) @(negedge core_clk);
      endcase
    end
    if (cfg_in_valid)
      cfg_idle();

    $display("progress: %0d configuration records sent", cfg_len);
    cfg_done = 1'b1;
  end

  bit ready_random = 1'b0;

  always @(negedge core_clk) begin
    cfg_out_ready = (ready_hold == 0) && !(ready_random && ($urandom % 3) == 0);
    if (ready_hold > 0)
      ready_hold--;
  end

  // Response checker
  bit response_stalled = 1'b0;

  always @(posedge core_clk) begin
    response_stalled <= checking && cfg_out_valid && !cfg_out_ready;

    if (checking && response_stalled && cfg_out_valid && !cfg_out_ready && cfg_in_valid && cfg_in_ready)
      fail("cfg_in transfer while a response waited for cfg_out_ready");

    if (checking && core_rst_n && cfg_out_valid === 1'b1 && cfg_out_ready) begin
      if (resp_queue.size() == 0) begin
        fail($sformatf("unexpected configuration response %h first %b last %b", cfg_out_data, cfg_out_first, cfg_out_last));
      end else begin
        logic [47:0] expected;
        logic [31:0] value;
        int mode;

        expected = resp_queue.pop_front();
        mode = int'(expected[43:40]);
        value = expected[31:0];
        if (mode == 2)
          value = tally(int'(expected[11:8]), expected[7:0]);
        responses_checked++;
        if (cfg_out_first !== expected[36] || cfg_out_last !== expected[32] || (mode != 1 && cfg_out_data !== value))
          fail($sformatf("configuration response %0d: %h first %b last %b, expected %h first %b last %b%s",
                         responses_checked - 1, cfg_out_data, cfg_out_first, cfg_out_last, value, expected[36], expected[32],
                         text_if(mode == 2, " (from the observed stream)")));
      end
    end
  end

  // Expected counter value from what the bench observed
  function automatic logic [31:0] tally(int lane, logic [7:0] address);
    case (address)
      8'h10: return tally_found[lane];
      8'h11: return tally_transfers[lane] - tally_found[lane];
      8'h12: return tally_hec_fail[lane];
      8'h13: return tally_onu_mismatch[lane];
      8'h14: return tally_codewords[lane];
      8'h15: return tally_status[lane][1];
      8'h16: return tally_bytes[lane];
      8'h17: return tally_status[lane][2];
      8'h18: return tally_status[lane][3];
      8'h19: return tally_dropped[lane];
      default: return 0;
    endcase
  endfunction

  // Pass-through bus frames
  int bus_frame_left = 0;
  logic bus_prev_valid, bus_prev_sof, bus_prev_eof;
  logic [255:0] bus_prev_data;
  logic [255:0] bus_prev_out;
  int bus_cycles = 0;

  always @(negedge core_clk) begin
    if (bus_frame_left == 0 && ($urandom % 4) == 0) begin
      bus_frame_left = 1 + ($urandom % 24);
      bus_in_sof <= 1'b1;
    end else begin
      bus_in_sof <= 1'b0;
    end
    if (bus_frame_left > 0 && ($urandom % 8) != 0) begin
      bus_in_valid <= 1'b1;
      bus_in_eof <= (bus_frame_left == 1);
      for (int k = 0; k < 8; k++)
        bus_in_data[32*k +: 32] <= $urandom;
      bus_frame_left--;
    end else begin
      bus_in_valid <= 1'b0;
      bus_in_eof <= 1'b0;
      bus_in_data <= {8{$urandom}};
    end
  end

  always @(posedge core_clk) begin
    bus_cycles <= bus_cycles + 1;
    if (bus_cycles >= 2) begin
      bus_beats_checked++;
      if (bus_out_valid !== bus_prev_valid || bus_out_sof !== bus_prev_sof || bus_out_eof !== bus_prev_eof)
        fail($sformatf("bus flags %b%b%b, expected %b%b%b", bus_out_valid, bus_out_sof, bus_out_eof,
                       bus_prev_valid, bus_prev_sof, bus_prev_eof));
      if (bus_prev_valid && bus_out_data !== bus_prev_data)
        fail("bus_out_data differs from bus_in_data one cycle earlier");
      if (!bus_prev_valid && bus_out_data !== bus_prev_out)
        fail("bus_out_data did not hold after a cycle with bus_in_valid low");
    end
    bus_prev_valid <= bus_in_valid;
    bus_prev_sof <= bus_in_sof;
    bus_prev_eof <= bus_in_eof;
    bus_prev_data <= bus_in_data;
    bus_prev_out <= bus_out_data;
  end

  // Drop expectations of an earlier core-reset phase
  task automatic flush_phase(int n);
    int skipped;
    skipped = 0;
    while (out_pos[n] < out_len[n] && int'(out_mem[n*MAX_OUT + out_pos[n]][95:92]) < phase) begin
      out_pos[n]++;
      skipped++;
    end
    cw_open[n] = 1'b0;
    drop_pending[n] = 1'b0;
    while (hdr_pos[n] < hdr_len[n] && int'(hdr_mem[n*MAX_HDR + hdr_pos[n]][67:64]) < phase)
      hdr_pos[n]++;
    if (skipped > 0)
      $display("progress: lane %0d, %0d expected words cut by the core reset", n, skipped);
  endtask

  // Index of the last word of the codeword that starts at 'position'
  function automatic int codeword_end(int n, int position);
    int i;
    i = position;
    while (i < out_len[n] - 1 && out_mem[n*MAX_OUT + i][83:80] == 4'h0)
      i++;
    return i;
  endfunction

  // Resolve a drop marker against the expected codewords it stands for
  task automatic resolve_drop(int n, bit have_word, logic sob, logic [31:0] data);
    int skipped;
    bit first_sob, last_eob, inner_eob;
    logic [95:0] head;

    skipped = 0;
    first_sob = 1'b0;
    last_eob = 1'b0;
    inner_eob = 1'b0;
    drop_pending[n] = 1'b0;

    forever begin
      if (out_pos[n] >= out_len[n])
        break;
      head = out_mem[n*MAX_OUT + out_pos[n]];
      if (int'(head[95:92]) != phase)
        break;
      if (skipped > 0) begin
        if (drop_eob[n] && last_eob)
          break;
        if (!drop_eob[n] && !have_word)
          break;
        if (!drop_eob[n] && head[88] == sob && (head[63:32] == data || head[31:0] == data))
          break;
      end
      if (skipped == 0)
        first_sob = head[88];
      inner_eob |= last_eob;
      out_pos[n] = codeword_end(n, out_pos[n]);
      last_eob = out_mem[n*MAX_OUT + out_pos[n]][84];
      out_pos[n]++;
      skipped++;
    end

    tally_dropped[n] += skipped;
    tally_codewords[n] += skipped;
    codewords_checked += skipped;
    if (skipped == 0)
      fail($sformatf("lane %0d drop marker covers no expected codeword", n));
    if (first_sob != drop_sob[n] || last_eob != drop_eob[n] || inner_eob)
      fail($sformatf("lane %0d drop marker sob %b eob %b does not frame the %0d codewords it covers", n, drop_sob[n], drop_eob[n], skipped));
    if (!drop_eob[n] && have_word && out_pos[n] >= out_len[n])
      fail($sformatf("lane %0d no expected codeword matches the word after a drop marker", n));
  endtask

  // Skip the expected codewords of a cut burst up to its abort marker
  task automatic cover_until_abort(int n, logic sob, output bit covered);
    int position, skipped;
    bit first_sob;
    logic [95:0] record;

    covered = 1'b0;
    position = out_pos[n];
    skipped = 0;
    first_sob = 1'b0;
    while (position < out_len[n]) begin
      record = out_mem[n*MAX_OUT + position];
      if (int'(record[95:92]) != phase || record[78:76] == 3'd0 || record[84])
        break;
      if (skipped == 0)
        first_sob = record[88];
      position = codeword_end(n, position) + 1;
      skipped++;
    end
    if (skipped == 0)
      return;

    record = out_mem[n*MAX_OUT + position];
    if (position >= out_len[n] || record[78:76] != 3'd0 || record[74:72] != 3'd6) begin
      fail($sformatf("lane %0d abort marker where codeword %0d was expected", n, out_pos[n]));
      return;
    end
    if (sob !== first_sob)
      fail($sformatf("lane %0d marker sob %b, but the first codeword it covers has sob %b", n, sob, first_sob));
    out_pos[n] = position;
    tally_dropped[n] += skipped;
    tally_codewords[n] += skipped;
    codewords_checked += skipped;
    $display("progress: lane %0d, %0d dropped codewords end in an abort", n, skipped);
    covered = 1'b1;
  endtask

  // Corrected-data scoreboard
  task automatic output_word(int n, logic sob, logic eob, logic eoc, logic [2:0] bytes, logic [2:0] status, logic [31:0] data);
    logic [95:0] expected;
    bit marker;
    bit covered;
    string seen;

    seen = $sformatf("sob %b eob %b eoc %b bytes %0d status %0d data %h", sob, eob, eoc, bytes, status, data);
    marker = (bytes == 3'd0);
    words_checked++;

    // Drop markers are not in the expected stream, so they are matched to the codewords they replace
    if (marker && status == 3'd5 && !cw_open[n]) begin
      status_seen[5]++;
      if (!overload_mode) begin
        fail($sformatf("lane %0d unexpected drop marker (%s)", n, seen));
        lane_lost[n] = 1'b1;
      end
      if (!eoc || data != 32'h0)
        fail($sformatf("lane %0d malformed drop marker (%s)", n, seen));
      if (drop_pending[n])
        resolve_drop(n, 1'b0, 1'b0, '0);
      if (!sob && !eob)
        inner_markers++;
      drop_pending[n] = 1'b1;
      drop_sob[n] = sob;
      drop_eob[n] = eob;
      drop_time[n] = $realtime;
      return;
    end

    // Codewords dropped before an abort are covered by the abort marker or by a drop marker just before it
    if (marker && status == 3'd6 && !cw_open[n]) begin
      if (drop_pending[n] && drop_eob[n])
        resolve_drop(n, 1'b0, 1'b0, '0);

      // A separate drop marker is right only if it left before the reset could reach the lane
      if (drop_pending[n]) begin
        drop_pending[n] = 1'b0;
        cover_until_abort(n, drop_sob[n], covered);
        if (!covered)
          fail($sformatf("lane %0d drop marker before an abort marker covers no expected codeword", n));
        if (reset_fall[n] >= 0.0 && drop_time[n] > reset_fall[n] + 4.0 * core_period)
          fail($sformatf("lane %0d drop marker %0.1f ns after rx%0d_rst_n fell is not merged into the abort marker",
                         n, drop_time[n] - reset_fall[n], n));
        split_aborts++;
      end else if (overload_mode) begin
        cover_until_abort(n, sob, covered);

        // Its sob belongs to the first dropped codeword, so only the rest of the expected marker applies
        if (covered) begin
          merged_aborts++;
          tally_dropped[n]++;
          status_seen[6]++;
          expected = out_mem[n*MAX_OUT + out_pos[n]];
          out_pos[n]++;
          if (eob !== expected[84] || !eoc || data !== 32'h0)
            fail($sformatf("lane %0d merged abort marker (%s), expected eob %b", n, seen, expected[84]));
          return;
        end
      end
      tally_dropped[n]++;
    end

    if (drop_pending[n])
      resolve_drop(n, 1'b1, sob, data);

    if (out_pos[n] >= out_len[n] || int'(out_mem[n*MAX_OUT + out_pos[n]][95:92]) != phase) begin
      fail($sformatf("lane %0d unexpected output word (%s)", n, seen));
      lane_lost[n] = 1'b1;
      return;
    end

    expected = out_mem[n*MAX_OUT + out_pos[n]];
    out_pos[n]++;

    if (!cw_open[n]) begin
      cw_open[n] = 1'b1;
      cw_data_ok[n] = 1'b1;
      cw_raw_ok[n] = 1'b1;
      cw_first_bad[n] = -1;
    end
    if (data !== expected[63:32]) begin
      cw_data_ok[n] = 1'b0;
      if (cw_first_bad[n] < 0) begin
        cw_first_bad[n] = out_pos[n] - 1;
        cw_bad_seen[n] = data;
        cw_bad_expected[n] = expected[63:32];
      end
    end
    if (data !== expected[31:0])
      cw_raw_ok[n] = 1'b0;

    if (sob !== expected[88] || eob !== expected[84] || eoc !== expected[80] || bytes !== expected[78:76] ||
        ((!eoc || marker) && status !== expected[74:72])) begin
      fail($sformatf("lane %0d word %0d: %s, expected sob %b eob %b eoc %b bytes %0d status %0d data %h",
                     n, out_pos[n] - 1, seen, expected[88], expected[84], expected[80], expected[78:76],
                     expected[74:72], expected[63:32]));
      lane_lost[n] = 1'b1;
    end

    if (!eoc)
      return;
    cw_open[n] = 1'b0;
    status_seen[status]++;

    if (marker) begin
      if (!cw_data_ok[n])
        fail($sformatf("lane %0d marker word %0d carries data %h", n, out_pos[n] - 1, data));
      return;
    end

    // Judge the codeword as a whole at its last word
    codewords_checked++;
    tally_codewords[n]++;
    tally_status[n][status]++;
    if (status == 3'd1)
      tally_bytes[n] += int'(expected[71:64]);

    if (status == expected[74:72] && cw_data_ok[n]) begin
      // as expected
    end else if (overload_mode && status == 3'd3 && cw_raw_ok[n] && expected[74:72] <= 3'd2) begin
      // passed on unchecked because the syndrome queue was full
    end else begin
      fail($sformatf("lane %0d codeword ending at word %0d: status %0d with data %s, expected status %0d%s",
                     n, out_pos[n] - 1, status,
                     data_verdict(cw_data_ok[n], cw_raw_ok[n]),
                     expected[74:72],
                     text_if(!cw_data_ok[n], $sformatf(" (first bad word %0d: %h, expected %h)",
                                                       cw_first_bad[n], cw_bad_seen[n], cw_bad_expected[n]))));
      lane_lost[n] = 1'b1;
    end
    if (status == 3'd3 || status == 3'd5)
      lane_lost[n] = 1'b1;
  endtask

  // Header scoreboard
  task automatic header_event(int n, logic [31:0] data, logic hec_ok, logic onu_match, logic missed, real rise_time);
    logic [67:0] expected;
    int word;
    real latency;

    headers_checked++;
    if (hdr_pos[n] >= hdr_len[n] || int'(hdr_mem[n*MAX_HDR + hdr_pos[n]][67:64]) != phase) begin
      fail($sformatf("lane %0d unexpected header event data %h hec_ok %b onu_match %b missed %b", n, data, hec_ok, onu_match, missed));
      lane_lost[n] = 1'b1;
      return;
    end

    expected = hdr_mem[n*MAX_HDR + hdr_pos[n]];
    hdr_pos[n]++;
    if (data !== expected[31:0] || hec_ok !== expected[60] || onu_match !== expected[56] || missed !== expected[52]) begin
      fail($sformatf("lane %0d header %0d: data %h hec_ok %b onu_match %b missed %b, expected %h %b %b %b",
                     n, hdr_pos[n] - 1, data, hec_ok, onu_match, missed,
                     expected[31:0], expected[60], expected[56], expected[52]));
      lane_lost[n] = 1'b1;
    end

    if (missed)
      return;
    tally_found[n]++;
    if (!hec_ok)
      tally_hec_fail[n]++;
    if (!onu_match)
      tally_onu_mismatch[n]++;

    // Latency from the rx edge that captured the header's last word
    word = int'(expected[51:32]);
    if (expected[52] == 1'b0 && word < rx_count[n] && word < MAX_WORDS) begin
      latency = (rise_time - capture_time[n*MAX_WORDS + word]) / core_period;
      if (latency > header_worst)
        header_worst = latency;
      assert (latency <= HEADER_LIMIT)
      else
        fail($sformatf("lane %0d header %0d latency %0.2f core cycles", n, hdr_pos[n] - 1, latency));
    end
  endtask

  // Output monitors
  for (genvar n = 0; n < LANES; n++) begin : monitor
    always @(posedge core_clk) begin
      if (checking) begin
        if (hdr_valid[n] === 1'b1)
          header_event(n, hdr_data[n], hdr_hec_ok[n], hdr_onu_match[n], hdr_missed[n], $realtime - core_period);
        if (out_valid[n] === 1'b1)
          output_word(n, out_sob[n], out_eob[n], out_eoc[n], out_bytes[n], out_status[n], out_data[n]);
      end
    end
  end

  function automatic bit expectations_met();
    for (int n = 0; n < LANES; n++)
      if (out_pos[n] < out_len[n] || hdr_pos[n] < hdr_len[n] || cw_open[n] || drop_pending[n])
        return 1'b0;
    return resp_queue.size() == 0;
  endfunction

  // Watchdog
  initial begin : watchdog
    real limit;
    int longest;
    wait (loaded);
    longest = 0;
    for (int n = 0; n < LANES; n++)
      if (rx_len[n] > longest)
        longest = rx_len[n];
    limit = longest * 3.3 + (drain_limit + 2000) * core_period + 5000.0;
    #(limit);
    fail($sformatf("watchdog expired after %0.0f ns", limit));
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin : main
    int cycles;
    int longest;

    void'($value$plusargs("test=%s", test_name));
    case_dir = {"tests/cases/", test_name};
    void'($value$plusargs("cases=%s", case_dir));
    $display("progress: run %s from %s, core period %0.3f ns", test_name, case_dir, core_period);
    void'($urandom(32'h6b65));
    clear_tallies();
    load_case();
    for (int n = 0; n < LANES; n++)
      rx_data[n] = rx_mem[n*MAX_WORDS];
    if (errors > 0) begin
      #1;
      $display("BENCH FAIL");
      $finish;
    end
    loaded = 1'b1;

    // Reset everything, then the lanes, then the core
    repeat (8) @(negedge core_clk);
    checking = 1'b1;
    repeat (16) @(negedge core_clk);
    rx_rst_n = '1;
    repeat (12) @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("progress: resets released");

    // Traffic
    longest = 0;
    for (int n = 0; n < LANES; n++)
      if (rx_len[n] > longest)
        longest = rx_len[n];
    for (int step = 2000; step < longest; step += 2000) begin
      wait_word(0, step);
      $display("progress: word %0d, %0d output words, %0d headers, %0d errors", step, words_checked, headers_checked, errors);
    end
    for (int n = 0; n < LANES; n++)
      wait_word(n, rx_len[n] - 1);
    wait (desc_done && cfg_done && resets_done);
    $display("progress: traffic done, %0d output words, %0d headers so far", words_checked, headers_checked);

    // Drain
    cycles = 0;
    while (!expectations_met() && cycles < drain_limit) begin
      @(negedge core_clk);
      cycles++;
    end
    repeat (400) @(negedge core_clk);
    $display("progress: drained in %0d cycles", cycles);

    // Read the counters with random response backpressure
    ready_random = 1'b1;
    for (int n = 0; n < LANES; n++)
      if (drop_pending[n] && drop_eob[n])
        resolve_drop(n, 1'b0, 1'b0, '0);
    for (int i = 0; i < cnt_len; i++) begin
      logic [47:0] record;
      logic [31:0] command;
      record = cnt_mem[i];
      command = {2'd2, record[45:44], 20'h0, record[43:36]};
      resp_queue.push_back({4'h0, 4'h0, 4'h1, 4'h0, command});
      if (record[35:32] == 4'h1)
        resp_queue.push_back({4'h0, 4'h2, 4'h0, 4'h1, 16'h0, 4'h0, record[47:44], record[43:36]});
      else
        resp_queue.push_back({4'h0, 4'h0, 4'h0, 4'h1, record[31:0]});
      cfg_send(1'b1, 1'b1, command);
      counters_checked++;
    end
    if (cfg_in_valid)
      cfg_idle();
    wait_responses(0, 2000, "after the counter reads");
    $display("progress: %0d counters read", counters_checked);

    finish_run();
  end

  task automatic finish_run();
    real lane_gbps, worst_gbps;

    // Leftover expectations
    for (int n = 0; n < LANES; n++) begin
      if (out_pos[n] < out_len[n]) begin
        fail($sformatf("lane %0d: %0d expected output words never delivered (next at %0d)", n, out_len[n] - out_pos[n], out_pos[n]));
        lane_lost[n] = 1'b1;
      end
      if (hdr_pos[n] < hdr_len[n]) begin
        fail($sformatf("lane %0d: %0d expected header events never reported", n, hdr_len[n] - hdr_pos[n]));
        lane_lost[n] = 1'b1;
      end
      if (drop_pending[n])
        fail($sformatf("lane %0d: drop marker without eob at the end of the stream", n));
    end

    $display("summary: %0d output words and %0d codewords checked (status 0..6: %0d %0d %0d %0d %0d %0d %0d)",
             words_checked, codewords_checked, status_seen[0], status_seen[1], status_seen[2], status_seen[3],
             status_seen[4], status_seen[5], status_seen[6]);
    $display("summary: %0d header events, %0d configuration responses, %0d counters, %0d bus beats, %0d reset cycles checked",
             headers_checked, responses_checked, counters_checked, bus_beats_checked, reset_checks);
    $display("summary: %0d drop markers inside a burst, %0d abort markers covering dropped codewords, %0d after a drop marker",
             inner_markers, merged_aborts, split_aborts);
    if (inner_markers < inner_wanted || merged_aborts < merged_wanted)
      fail($sformatf("the case was to give at least %0d inner drop markers and %0d merged abort markers",
                     inner_wanted, merged_wanted));
    $display("summary: worst header latency %0.2f core cycles", header_worst);

    if (report_figures) begin
      worst_gbps = 1.0e9;
      for (int n = 0; n < LANES; n++) begin
        real span;
        span = capture_time[n*MAX_WORDS + rx_len[n] - 1] - capture_time[n*MAX_WORDS];
        lane_gbps = lane_lost[n] ? 0.0 : 32.0 * (rx_len[n] - 1) / span;
        $display("summary: lane %0d decoded at %0.5f Gb/s%s", n, lane_gbps, text_if(lane_lost[n], " (codewords lost)"));
        if (lane_gbps < worst_gbps)
          worst_gbps = lane_gbps;
      end
      $display("FIGURE lane_gbps %0.5f", worst_gbps);
      $display("FIGURE header_cycles %0.2f", header_worst);
    end

    $display("summary: %0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
