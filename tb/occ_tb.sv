`timescale 1ps/1fs

// Capture simulation of both clock controllers, checked pulse by pulse
`ifndef OCC_CORE_MODULE
`define OCC_CORE_MODULE lbt_occ
`endif
`ifndef OCC_SMP_MODULE
`define OCC_SMP_MODULE lbt_occ
`endif

module occ_tb;

  localparam int CONTROLLERS = 2;
  localparam real TCLK_PERIOD = 10000.0;
  localparam real TCLK_HIGH = 5000.0;
  localparam real TOLERANCE = 1.0;
  localparam int PHASE_BINS = 16;
  localparam int TRIALS = 256;
  localparam int SCRAMBLES = 32;
  localparam int SYNCS = 8;

  // A synchronizer's first stage that sees its input change this close to its clock edge goes
  // unknown and settles to either value within 1.5 clock periods. The second stage takes what
  // the first gave at its edge and settles at once.
  localparam real APERTURE = 25.0;

  // Pulses are only judged in a checking mode, and from check_from_edge PLL edges on in functional mode.
  localparam int MODE_NONE = 0;
  localparam int MODE_FUNCTIONAL = 1;
  localparam int MODE_TEST = 2;

  logic [CONTROLLERS-1:0] pll_clk;
  logic [CONTROLLERS-1:0] clk_out;
  logic tclk;
  logic test_mode;
  logic scan_en;

  real pll_half [CONTROLLERS];
  real pll_period [CONTROLLERS];
  real runt_limit [CONTROLLERS];
  realtime last_pll_rise [CONTROLLERS];
  int pll_edges [CONTROLLERS];
  int check_from_edge [CONTROLLERS];

  int check_mode;
  logic capture_window;
  logic expect_shift_next;
  logic expect_shift_now;
  realtime tclk_rise;

  // pulse bookkeeping
  realtime last_rise [CONTROLLERS];
  realtime last_fall [CONTROLLERS];
  logic judged_fall [CONTROLLERS];
  logic output_high [CONTROLLERS];
  int capture_pulses [CONTROLLERS];

  // counts
  int functional_pulses [CONTROLLERS];
  int shift_pulses [CONTROLLERS];
  int capture_windows [CONTROLLERS];
  int good_captures [CONTROLLERS];
  int total_capture_pulses [CONTROLLERS];
  int width_errors [CONTROLLERS];
  int runt_errors [CONTROLLERS];
  int missing_pulses [CONTROLLERS];
  int stray_pulses [CONTROLLERS];
  int unknown_levels [CONTROLLERS];
  int glitches [CONTROLLERS];
  int fall_bins [CONTROLLERS][PHASE_BINS];
  int rise_bins [CONTROLLERS][PHASE_BINS];
  int tclk_fall_bins [PHASE_BINS];
  int tclk_rise_bins [PHASE_BINS];
  int errors;
  int stopped_trials;
  int running_trials;
  int random_starts;

  // Delays of the netlist run. A clk_out edge belongs to the source edge at most latency_limit
  // before it, and widths are judged within width_tolerance.
  real latency_limit;
  real width_tolerance;
  string corner;

  // measured figures
  real latency_min [CONTROLLERS][3];
  real latency_max [CONTROLLERS][3];
  real capture_width_min [CONTROLLERS];
  real capture_width_max [CONTROLLERS];
  real capture_period_min [CONTROLLERS];
  real capture_period_max [CONTROLLERS];
  real switch_in_min [CONTROLLERS];
  real switch_out_min [CONTROLLERS];
  realtime first_capture_rise [CONTROLLERS];
  logic after_capture [CONTROLLERS];

  // metastability model
  realtime sync_change [SYNCS];
  realtime sync_edge [SYNCS];
  int sync_upsets [SYNCS];
  int sync_late [SYNCS];

  int unsigned random_state;
  real pll_start [CONTROLLERS];
  logic clocks_ready = 1'b0;

  // controllers under test
  `OCC_CORE_MODULE u_occ_core (
    .pll_clk   (pll_clk[0]),
    .tclk      (tclk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_out[0])
  );

  `OCC_SMP_MODULE u_occ_smp (
    .pll_clk   (pll_clk[1]),
    .tclk      (tclk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_out[1])
  );

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state >> 8;
  endfunction

  function automatic logic near(input real value, input real target);
    return (value > target - TOLERANCE) && (value < target + TOLERANCE);
  endfunction

  function automatic logic near_width(input real value, input real target);
    return (value > target - width_tolerance) && (value < target + width_tolerance);
  endfunction

  // source 0 PLL clock, 1 tclk in shift, 2 PLL clock in capture
  function automatic logic follows(input int i, input int source, input realtime output_edge, input realtime source_edge);
    real latency;
    latency = output_edge - source_edge;
    if (latency < 0.0 || latency > latency_limit) begin
      return 1'b0;
    end
    if (latency < latency_min[i][source]) begin
      latency_min[i][source] = latency;
    end
    if (latency > latency_max[i][source]) begin
      latency_max[i][source] = latency;
    end
    return 1'b1;
  endfunction

  // PLL clocks, free running from their own start phases
  initial begin
    pll_half[0] = 470.5;
    pll_half[1] = 1017.25;
    latency_limit = 0.0;
    width_tolerance = TOLERANCE;
    void'($value$plusargs("latency_limit=%f", latency_limit));
    void'($value$plusargs("width_tolerance=%f", width_tolerance));
    for (int i = 0; i < CONTROLLERS; i++) begin
      pll_period[i] = 2.0 * pll_half[i];
      runt_limit[i] = (pll_half[i] < TCLK_HIGH ? pll_half[i] : TCLK_HIGH) - width_tolerance;
      pll_edges[i] = 0;
    end
  end

  initial begin
    pll_clk[0] = 1'b0;
    wait (clocks_ready);
    #(pll_start[0]);
    forever begin
      last_pll_rise[0] = $realtime;
      pll_edges[0] = pll_edges[0] + 1;
      pll_clk[0] = 1'b1;
      #(pll_half[0]);
      pll_clk[0] = 1'b0;
      #(pll_half[0]);
    end
  end

  initial begin
    pll_clk[1] = 1'b0;
    wait (clocks_ready);
    #(pll_start[1]);
    forever begin
      last_pll_rise[1] = $realtime;
      pll_edges[1] = pll_edges[1] + 1;
      pll_clk[1] = 1'b1;
      #(pll_half[1]);
      pll_clk[1] = 1'b0;
      #(pll_half[1]);
    end
  end

  // clk_out monitor, rising and falling edges apart so that a glitch within one time step is seen too
  function automatic logic judged(input int i);
    return (check_mode != MODE_NONE) && (check_mode != MODE_FUNCTIONAL || pll_edges[i] >= check_from_edge[i]);
  endfunction

  task automatic report_glitch(input int i);
    glitches[i]++;
    errors++;
    $display("ERROR %0.3f ns controller %0d glitch on clk_out", $realtime / 1000.0, i);
  endtask

  task automatic output_rise(input int i);
    realtime gap;
    gap = $realtime - last_fall[i];
    if (judged(i) && output_high[i]) begin
      report_glitch(i);
    end
    if (judged(i) && judged_fall[i] && gap < runt_limit[i]) begin
      runt_errors[i]++;
      errors++;
      $display("ERROR %0.3f ns controller %0d low phase of %0.3f ps", $realtime / 1000.0, i, gap);
    end
    // low phase at the switch from the PLL clock back to tclk
    if (after_capture[i] && follows(i, 1, $realtime, tclk_rise)) begin
      after_capture[i] = 1'b0;
      if (judged(i) && judged_fall[i] && check_mode == MODE_TEST && gap < switch_out_min[i]) begin
        switch_out_min[i] = gap;
      end
    end
    output_high[i] = 1'b1;
    last_rise[i] = $realtime;
  endtask

  task automatic output_fall(input int i);
    realtime width;
    realtime gap;
    width = $realtime - last_rise[i];
    gap = last_rise[i] - last_fall[i];
    if (judged(i) && !output_high[i]) begin
      report_glitch(i);
    end
    if (judged(i) && width < runt_limit[i]) begin
      runt_errors[i]++;
      errors++;
      $display("ERROR %0.3f ns controller %0d pulse of %0.3f ps", $realtime / 1000.0, i, width);
    end
    if (judged(i) && check_mode == MODE_FUNCTIONAL) begin
      functional_pulses[i]++;
      if (!follows(i, 0, last_rise[i], last_pll_rise[i]) || !near_width(width, pll_half[i])) begin
        width_errors[i]++;
        errors++;
        $display("ERROR %0.3f ns controller %0d functional pulse of %0.3f ps", $realtime / 1000.0, i, width);
      end
    end
    if (judged(i) && check_mode == MODE_TEST) begin
      if (expect_shift_now && follows(i, 1, last_rise[i], tclk_rise)) begin
        shift_pulses[i]++;
        if (!near_width(width, TCLK_HIGH)) begin
          width_errors[i]++;
          errors++;
          $display("ERROR %0.3f ns controller %0d shift pulse of %0.3f ps", $realtime / 1000.0, i, width);
        end
      end else if (!capture_window) begin
        stray_pulses[i]++;
        errors++;
        $display("ERROR %0.3f ns controller %0d pulse outside a capture window", $realtime / 1000.0, i);
      end else begin
        capture_pulses[i]++;
        total_capture_pulses[i]++;
        if (!follows(i, 2, last_rise[i], last_pll_rise[i])) begin
          stray_pulses[i]++;
          errors++;
          $display("ERROR %0.3f ns controller %0d capture pulse %0.3f ps after the PLL edge", $realtime / 1000.0, i,
                   last_rise[i] - last_pll_rise[i]);
        end
        if (!near_width(width, pll_half[i])) begin
          width_errors[i]++;
          errors++;
          $display("ERROR %0.3f ns controller %0d capture pulse of %0.3f ps", $realtime / 1000.0, i, width);
        end
        capture_width_min[i] = width < capture_width_min[i] ? width : capture_width_min[i];
        capture_width_max[i] = width > capture_width_max[i] ? width : capture_width_max[i];
        if (capture_pulses[i] == 1) begin
          first_capture_rise[i] = last_rise[i];
          if (gap < switch_in_min[i]) begin
            switch_in_min[i] = gap;
          end
        end
        // the two pulses come one PLL period apart, rising edge to rising edge
        if (capture_pulses[i] == 2) begin
          real period;
          period = last_rise[i] - first_capture_rise[i];
          capture_period_min[i] = period < capture_period_min[i] ? period : capture_period_min[i];
          capture_period_max[i] = period > capture_period_max[i] ? period : capture_period_max[i];
          after_capture[i] = 1'b1;
          if (!near(period, pll_period[i]) || !near_width(gap, pll_half[i])) begin
            width_errors[i]++;
            errors++;
            $display("ERROR %0.3f ns controller %0d capture pulses %0.3f ps apart, period %0.3f ps", $realtime / 1000.0,
                     i, gap, period);
          end
        end
      end
    end
    output_high[i] = 1'b0;
    last_fall[i] = $realtime;
    judged_fall[i] = judged(i);
  endtask

  task automatic output_level(input int i);
    if (judged(i) && clk_out[i] !== 1'b0 && clk_out[i] !== 1'b1) begin
      unknown_levels[i]++;
      errors++;
      $display("ERROR %0.3f ns controller %0d clk_out is %b", $realtime / 1000.0, i, clk_out[i]);
    end
  endtask

  always @(posedge clk_out[0]) begin
    output_rise(0);
  end

  always @(negedge clk_out[0]) begin
    output_fall(0);
  end

  always @(clk_out[0]) begin
    output_level(0);
  end

  always @(posedge clk_out[1]) begin
    output_rise(1);
  end

  always @(negedge clk_out[1]) begin
    output_fall(1);
  end

  always @(clk_out[1]) begin
    output_level(1);
  end

  // every expected edge must have reached clk_out
  task automatic expect_pulse(input int i, input realtime edge_time);
    if (last_rise[i] < edge_time || last_rise[i] > edge_time + latency_limit || clk_out[i] !== 1'b1) begin
      missing_pulses[i]++;
      errors++;
      $display("ERROR %0.3f ns controller %0d missed the edge at %0.3f ns", $realtime / 1000.0, i, edge_time / 1000.0);
    end
  endtask

  always @(posedge pll_clk[0]) begin
    if (check_mode == MODE_FUNCTIONAL && pll_edges[0] >= check_from_edge[0]) begin
      realtime edge_time;
      edge_time = last_pll_rise[0];
      #(latency_limit + 1.0);
      expect_pulse(0, edge_time);
    end
  end

  always @(posedge pll_clk[1]) begin
    if (check_mode == MODE_FUNCTIONAL && pll_edges[1] >= check_from_edge[1]) begin
      realtime edge_time;
      edge_time = last_pll_rise[1];
      #(latency_limit + 1.0);
      expect_pulse(1, edge_time);
    end
  end

  always @(posedge tclk) begin
    if (check_mode == MODE_TEST && expect_shift_now) begin
      realtime edge_time;
      edge_time = tclk_rise;
      #(latency_limit + 1.0);
      expect_pulse(0, edge_time);
      expect_pulse(1, edge_time);
    end
  end

  // A controller passes a tclk pulse when scan_en was high at the falling edge before it.
  task automatic tclk_cycle(input logic pulse, input logic scan_value, input real scan_delay);
    if (pulse) begin
      expect_shift_now = expect_shift_next;
      tclk_rise = $realtime;
      tclk = 1'b1;
    end
    #(scan_delay);
    scan_en = scan_value;
    #(TCLK_HIGH - scan_delay);
    if (pulse) begin
      tclk = 1'b0;
      expect_shift_next = scan_en & test_mode;
    end
    #(TCLK_PERIOD - TCLK_HIGH);
  endtask

  // phase of an event against each PLL clock
  task automatic record_phase(input logic falling, input real tclk_offset);
    int bin;
    for (int i = 0; i < CONTROLLERS; i++) begin
      bin = int'($floor(($realtime - last_pll_rise[i]) / pll_period[i] * PHASE_BINS));
      if (bin >= PHASE_BINS) begin
        bin = PHASE_BINS - 1;
      end
      if (falling) begin
        fall_bins[i][bin]++;
      end else begin
        rise_bins[i][bin]++;
      end
    end
    bin = int'($floor(tclk_offset / (0.4 * TCLK_PERIOD) * PHASE_BINS));
    if (falling) begin
      tclk_fall_bins[bin]++;
    end else begin
      tclk_rise_bins[bin]++;
    end
  endtask

  task automatic close_capture_window();
    for (int i = 0; i < CONTROLLERS; i++) begin
      capture_windows[i]++;
      if (capture_pulses[i] == 2) begin
        good_captures[i]++;
      end else begin
        errors++;
        $display("ERROR %0.3f ns controller %0d gave %0d capture pulses", $realtime / 1000.0, i, capture_pulses[i]);
      end
      capture_pulses[i] = 0;
    end
  endtask

  // random register contents in both controllers, to show that they settle without a reset
  task automatic scramble();
`ifndef OCC_NETLIST
    random_starts++;
    u_occ_core.state = 5'(next_random());
    u_occ_core.tclk_enable = 1'(next_random());
    u_occ_core.u_grant_sync.stage1 = 1'(next_random());
    u_occ_core.u_grant_sync.stage_last = 1'(next_random());
    u_occ_core.u_test_mode_sync.stage1 = 1'(next_random());
    u_occ_core.u_test_mode_sync.stage_last = 1'(next_random());
    u_occ_core.u_tclk_open_sync.stage1 = 1'(next_random());
    u_occ_core.u_tclk_open_sync.stage_last = 1'(next_random());
    u_occ_core.u_scan_en_sync.stage1 = 1'(next_random());
    u_occ_core.u_scan_en_sync.stage_last = 1'(next_random());
    u_occ_smp.state = 5'(next_random());
    u_occ_smp.tclk_enable = 1'(next_random());
    u_occ_smp.u_grant_sync.stage1 = 1'(next_random());
    u_occ_smp.u_grant_sync.stage_last = 1'(next_random());
    u_occ_smp.u_test_mode_sync.stage1 = 1'(next_random());
    u_occ_smp.u_test_mode_sync.stage_last = 1'(next_random());
    u_occ_smp.u_tclk_open_sync.stage1 = 1'(next_random());
    u_occ_smp.u_tclk_open_sync.stage_last = 1'(next_random());
    u_occ_smp.u_scan_en_sync.stage1 = 1'(next_random());
    u_occ_smp.u_scan_en_sync.stage_last = 1'(next_random());
`endif
  endtask

  // Metastability of the synchronizers' first stages, in Icarus only, which has the unknown value
`ifndef OCC_NETLIST
`ifndef VERILATOR
  logic metastability = 1'b1;

  `define OCC_METASTABLE(index, sync, period) \
  always @(sync.data_in) begin \
    sync_change[index] = $realtime; \
    if (metastability && $realtime - sync_edge[index] < APERTURE) begin \
      upset_``index(); \
    end \
  end \
  always @(posedge sync.clk) begin \
    sync_edge[index] = $realtime; \
    if (metastability && $realtime - sync_change[index] < APERTURE) begin \
      upset_``index(); \
    end \
  end \
  task automatic upset_``index(); \
    real settle; \
    settle = 1.5 * (period) * real'(next_random() % 1000) / 1000.0; \
    sync_upsets[index]++; \
    fork \
      begin \
        #0.001; \
        force sync.stage1 = 1'bx; \
        if (settle < (period)) begin \
          #(sync_edge[index] + settle > $realtime ? sync_edge[index] + settle - $realtime : 0.001); \
          force sync.stage1 = 1'(next_random()); \
          release sync.stage1; \
        end else begin \
          sync_late[index]++; \
          @(posedge sync.clk); \
          #0.001; \
          force sync.stage1 = sync.data_in; \
          release sync.stage1; \
          force sync.stage_last = 1'(next_random()); \
          release sync.stage_last; \
        end \
      end \
    join_none \
  endtask

  `OCC_METASTABLE(0, u_occ_core.u_grant_sync, TCLK_PERIOD)
  `OCC_METASTABLE(1, u_occ_core.u_test_mode_sync, pll_period[0])
  `OCC_METASTABLE(2, u_occ_core.u_tclk_open_sync, pll_period[0])
  `OCC_METASTABLE(3, u_occ_core.u_scan_en_sync, pll_period[0])
  `OCC_METASTABLE(4, u_occ_smp.u_grant_sync, TCLK_PERIOD)
  `OCC_METASTABLE(5, u_occ_smp.u_test_mode_sync, pll_period[1])
  `OCC_METASTABLE(6, u_occ_smp.u_tclk_open_sync, pll_period[1])
  `OCC_METASTABLE(7, u_occ_smp.u_scan_en_sync, pll_period[1])
`endif
`endif

  // layout delays of the controllers' cells
`ifdef OCC_NETLIST
`ifdef OCC_SDF_CORE
  initial begin
    $sdf_annotate(`OCC_SDF_CORE, u_occ_core);
    $sdf_annotate(`OCC_SDF_SMP, u_occ_smp);
  end
`endif
`endif

  // functional mode for a number of tclk periods, tclk and scan_en toggling or not
  task automatic functional_run(input int periods, input logic tclk_running);
    for (int n = 0; n < periods; n++) begin
      tclk_cycle(tclk_running, 1'(next_random()), 2000.0);
    end
  endtask

  // kind 0 and 1: scan_en fall and rise against PLL clock i, kind 2 and 3: against tclk
  function automatic logic bins_full(input int kind, input int i);
    logic full;
    int hits;
    full = 1'b1;
    for (int b = 0; b < PHASE_BINS; b++) begin
      case (kind)
        0: hits = fall_bins[i][b];
        1: hits = rise_bins[i][b];
        2: hits = tclk_fall_bins[b];
        default: hits = tclk_rise_bins[b];
      endcase
      if (hits == 0) begin
        full = 1'b0;
      end
    end
    return full;
  endfunction

  initial begin
    random_state = 32'd20250611;
    if ($value$plusargs("seed=%d", random_state)) begin
      $display("seed %0d", random_state);
    end
    pll_start[0] = real'(next_random() % 941000) / 1000.0;
    pll_start[1] = real'(next_random() % 2034500) / 1000.0;
    $display("PLL start phases %0.3f ps and %0.3f ps", pll_start[0], pll_start[1]);
    clocks_ready = 1'b1;
    errors = 0;
    stopped_trials = 0;
    running_trials = 0;
    random_starts = 0;
    corner = "none";
    void'($value$plusargs("corner=%s", corner));
    for (int k = 0; k < SYNCS; k++) begin
      sync_change[k] = -1.0e9;
      sync_edge[k] = -1.0e9;
      sync_upsets[k] = 0;
      sync_late[k] = 0;
    end
    check_mode = MODE_NONE;
    capture_window = 1'b0;
    expect_shift_next = 1'b0;
    expect_shift_now = 1'b0;
    tclk_rise = 0.0;
    for (int i = 0; i < CONTROLLERS; i++) begin
      last_rise[i] = 0.0;
      last_fall[i] = 0.0;
      judged_fall[i] = 1'b0;
      capture_pulses[i] = 0;
      functional_pulses[i] = 0;
      shift_pulses[i] = 0;
      capture_windows[i] = 0;
      good_captures[i] = 0;
      total_capture_pulses[i] = 0;
      width_errors[i] = 0;
      runt_errors[i] = 0;
      missing_pulses[i] = 0;
      stray_pulses[i] = 0;
      unknown_levels[i] = 0;
      glitches[i] = 0;
      output_high[i] = 1'b0;
      check_from_edge[i] = 0;
      for (int source = 0; source < 3; source++) begin
        latency_min[i][source] = 1.0e9;
        latency_max[i][source] = -1.0e9;
      end
      capture_width_min[i] = 1.0e9;
      capture_width_max[i] = -1.0e9;
      capture_period_min[i] = 1.0e9;
      capture_period_max[i] = -1.0e9;
      switch_in_min[i] = 1.0e9;
      switch_out_min[i] = 1.0e9;
      first_capture_rise[i] = 0.0;
      after_capture[i] = 1'b0;
      for (int b = 0; b < PHASE_BINS; b++) begin
        fall_bins[i][b] = 0;
        rise_bins[i][b] = 0;
      end
    end
    for (int b = 0; b < PHASE_BINS; b++) begin
      tclk_fall_bins[b] = 0;
      tclk_rise_bins[b] = 0;
    end

    // Power-up in functional mode with tclk stopped, from whatever the registers hold
    tclk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    check_from_edge[0] = 4;
    check_from_edge[1] = 4;
    check_mode = MODE_FUNCTIONAL;
    functional_run(20, 1'b0);

    // functional mode with tclk and scan_en toggling
    functional_run(20, 1'b1);

    // from random register contents
    for (int n = 0; n < SCRAMBLES; n++) begin
      check_mode = MODE_NONE;
      #(137.0 * (n + 1));
      scramble();
      for (int i = 0; i < CONTROLLERS; i++) begin
        check_from_edge[i] = pll_edges[i] + 4;
      end
      check_mode = MODE_FUNCTIONAL;
      functional_run(3, n[0]);
    end

    // test mode: shift from tclk, then trials of capture with the phases swept
    check_mode = MODE_NONE;
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int n = 0; n < 8; n++) begin
      tclk_cycle(1'b1, 1'b1, 1000.0);
    end
    check_mode = MODE_TEST;

    for (int trial = 0; trial < TRIALS; trial++) begin
      int shift_periods;
      int window_periods;
      real fall_delay;
      real rise_delay;
      logic tclk_stopped;

      // every eighth trial starts from random register contents in test mode
      if (trial % 8 == 7) begin
        check_mode = MODE_NONE;
        scramble();
        for (int n = 0; n < 8; n++) begin
          tclk_cycle(1'b1, 1'b1, 1000.0);
        end
        check_mode = MODE_TEST;
      end

      shift_periods = 2 + int'(next_random() % 6);
      window_periods = 4 + int'(next_random() % 4);
      fall_delay = 250.0 * (trial % PHASE_BINS) + 1.0 + real'(next_random() % 248);
      rise_delay = 250.0 * ((trial * 7 + trial / PHASE_BINS) % PHASE_BINS) + 1.0 + real'(next_random() % 248);
      tclk_stopped = trial[0];

      for (int n = 0; n < shift_periods; n++) begin
        tclk_cycle(1'b1, 1'b1, 1000.0);
      end

      // last shift cycle, scan_en falls in its high phase
      fork
        begin
          #(fall_delay);
          capture_window = 1'b1;
          record_phase(1'b1, fall_delay);
        end
        tclk_cycle(1'b1, 1'b0, fall_delay);
      join

      // capture window, tclk running or stopped (then restarted at a random phase)
      if (tclk_stopped) begin
        stopped_trials++;
        #(TCLK_PERIOD * (window_periods - 1) + real'(next_random() % 10000));
      end else begin
        running_trials++;
        for (int n = 1; n < window_periods; n++) begin
          tclk_cycle(1'b1, 1'b0, 1000.0);
        end
      end

      // scan_en rises in the high phase of a tclk pulse
      fork
        begin
          #(rise_delay);
          close_capture_window();
          capture_window = 1'b0;
          record_phase(1'b0, rise_delay);
        end
        tclk_cycle(1'b1, 1'b1, rise_delay);
      join
    end

    // back to functional mode
    for (int n = 0; n < 2; n++) begin
      tclk_cycle(1'b1, 1'b1, 1000.0);
    end
    check_mode = MODE_NONE;
    test_mode = 1'b0;
    scan_en = 1'b0;
    for (int i = 0; i < CONTROLLERS; i++) begin
      check_from_edge[i] = pll_edges[i] + 4;
    end
    check_mode = MODE_FUNCTIONAL;
    functional_run(20, 1'b1);
    check_mode = MODE_NONE;

    // report
    $display("trials %0d with tclk running, %0d with tclk stopped, %0d random starts", running_trials, stopped_trials, random_starts);
    $display("delays: corner %s, latency limit %0.1f ps, width tolerance %0.1f ps", corner, latency_limit, width_tolerance);
`ifdef OCC_METASTABLE
    $write("metastable first stages, of them late:");
    for (int k = 0; k < SYNCS; k++) begin
      $write(" %0d/%0d", sync_upsets[k], sync_late[k]);
    end
    $write("\n");
`else
    $display("metastable first stages: not modelled");
`endif
    for (int i = 0; i < CONTROLLERS; i++) begin
      $display("controller %0d (PLL %0.4f ns): functional pulses %0d, shift pulses %0d, captures %0d of %0d with 2 pulses, capture pulses %0d",
               i, pll_period[i] / 1000.0, functional_pulses[i], shift_pulses[i], good_captures[i], capture_windows[i], total_capture_pulses[i]);
      $display("controller %0d errors: width %0d, runt %0d, glitch %0d, missing %0d, stray %0d, unknown %0d",
               i, width_errors[i], runt_errors[i], glitches[i], missing_pulses[i], stray_pulses[i], unknown_levels[i]);
      $display("controller %0d capture pulse width %0.3f to %0.3f ps, period %0.3f to %0.3f ps, low phase at least %0.3f ps into and %0.3f ps out of capture",
               i, capture_width_min[i], capture_width_max[i], capture_period_min[i], capture_period_max[i], switch_in_min[i],
               switch_out_min[i]);
      $display("controller %0d latency to clk_out: PLL %0.3f to %0.3f ps, tclk %0.3f to %0.3f ps, capture %0.3f to %0.3f ps",
               i, latency_min[i][0], latency_max[i][0], latency_min[i][1], latency_max[i][1], latency_min[i][2], latency_max[i][2]);
      $write("controller %0d scan_en fall phase bins:", i);
      for (int b = 0; b < PHASE_BINS; b++) begin
        $write(" %0d", fall_bins[i][b]);
      end
      $write("\ncontroller %0d scan_en rise phase bins:", i);
      for (int b = 0; b < PHASE_BINS; b++) begin
        $write(" %0d", rise_bins[i][b]);
      end
      $write("\n");
      if (!bins_full(0, i) || !bins_full(1, i)) begin
        errors++;
        $display("ERROR controller %0d: a phase bin against its PLL clock was not hit", i);
      end
      if (latency_limit > 0.0 && (latency_min[i][0] <= 0.0 || latency_min[i][1] <= 0.0)) begin
        errors++;
        $display("ERROR controller %0d: clk_out follows its sources without delay, so no delays were applied", i);
      end
      if (functional_pulses[i] == 0 || shift_pulses[i] == 0 || capture_windows[i] != TRIALS) begin
        errors++;
        $display("ERROR controller %0d: a mode was not exercised", i);
      end
    end
    $write("tclk offset bins, fall:");
    for (int b = 0; b < PHASE_BINS; b++) begin
      $write(" %0d", tclk_fall_bins[b]);
    end
    $write(", rise:");
    for (int b = 0; b < PHASE_BINS; b++) begin
      $write(" %0d", tclk_rise_bins[b]);
    end
    $write("\n");
    if (!bins_full(2, 0) || !bins_full(3, 0)) begin
      errors++;
      $display("ERROR a phase bin against tclk was not hit");
    end

    $display("errors %0d", errors);
    if (errors == 0) begin
      $display("OCC PASS");
      $finish;
    end else begin
      $display("OCC FAIL");
      $fatal(1);
    end
  end

endmodule
