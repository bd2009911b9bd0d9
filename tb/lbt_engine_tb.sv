// Self-checking top-level testbench of lbt_engine
`timescale 1ns/1fs

module lbt_engine_tb;

  // case file limits
  localparam int MAX_VECTORS = 65536;
  localparam int MAX_DECISIONS = 4096;
  localparam int MAX_SCRIPT = 16384;
  localparam int NO_LINE = 32'h7FFF_FFFF;

  // design figures from the specification and the interface document
  localparam int SENSING_BEAMS = 4;
  localparam int TX_BEAMS = 64;
  localparam int SCAN_CHAINS = 24;
  localparam logic [31:0] ID_VALUE = 32'h4C42_5404;
  localparam logic [31:0] WINDOW_LENGTH_RESET = 32'd2048;
  localparam logic [31:0] FLOOR_CONTROL_RESET = 32'h07FF_000A;

  // clocks and limits
  localparam real HCLK_PERIOD = 4.0;
  localparam real TCLK_PERIOD = 10.0;
  localparam real NOMINAL_SMP_PERIOD = 2.0345;
  localparam real RESET_LENGTH = 64.0;
  localparam real HCLK_DRIVE = 0.2;
  localparam real SMP_DRIVE = 0.1;
  localparam real LATENCY_LIMIT = 20.0;
  localparam int AHB_WAIT_LIMIT = 64;
  // An access passed to the core this long before hresetn falls is carried out (specification, AHB bridge)
  localparam real CARRY_WINDOW = 5.0;
  localparam int POLL_LIMIT = 2000;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_WINDOW_LENGTH = 16'h0004;
  localparam logic [15:0] REG_FLOOR_CONTROL = 16'h0008;
  localparam logic [15:0] REG_COMMIT = 16'h000C;
  localparam logic [15:0] REG_STATUS = 16'h0010;
  localparam logic [15:0] REG_WINDOW_COUNT = 16'h0014;
  localparam logic [15:0] REG_MALFORMED_COUNT = 16'h0018;
  localparam logic [15:0] REG_DROP_COUNT = 16'h001C;
  localparam logic [15:0] REG_SELECT = 16'h0040;
  localparam logic [15:0] REG_COVERAGE = 16'h0080;
  localparam logic [15:0] MEM_WEIGHT = 16'h1000;
  localparam logic [15:0] MEM_FLOOR = 16'h2000;
  localparam logic [15:0] MEM_HISTORY = 16'h4000;

  // reset runs: window length, weight of stream 0 in sensing beam 0
  localparam int TEST_WINDOW = 64;
  localparam logic [31:0] TEST_WEIGHT = 32'h0000_0040;

  // long run: floor update length, read offsets after a window's end, one-vector windows
  localparam int UPDATE_CYCLES = 32;
  localparam int HOLDOFF_OFFSETS = 12;
  localparam int FLOOD_WINDOWS = (1 << 18) + 3;

  // ports
  logic clk_core;
  logic clk_smp;
  logic hclk;
  logic tclk;
  logic rst_core_n;
  logic rst_smp_n;
  logic hresetn;
  logic [63:0] smp_iq;
  logic [2:0] smp_subband;
  logic smp_win_start;
  logic smp_win_end;
  logic smp_valid;
  logic [511:0] grant_mask;
  logic grant_strobe;
  logic hsel;
  logic [15:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  assign hready = hreadyout;

  lbt_engine dut (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .smp_iq(smp_iq),
    .smp_subband(smp_subband),
    .smp_win_start(smp_win_start),
    .smp_win_end(smp_win_end),
    .smp_valid(smp_valid),
    .grant_mask(grant_mask),
    .grant_strobe(grant_strobe),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .tclk(tclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  string case_dir;
  int unsigned seed;
  int max_errors;
  int error_count;
  bit model_run;
  real core_period;
  real smp_period;
  real core_phase;
  real smp_phase;
  real hclk_phase;
  real tclk_phase;
  // Flags that start processes are set at declaration, before any process runs, because
  // gate-level runs fill every other variable with random values.
  bit clocks_running = 1'b0;
  bit monitors_on = 1'b0;
  bit run_started = 1'b0;
  bit run_finished = 1'b0;
  bit pll_stopped = 1'b0;
  bit hclk_stopped = 1'b0;
  bit bus_on_tclk = 1'b0;
  bit test_monitor_on = 1'b0;
  real watchdog;

  // case files
  logic [31:0] meta [8];
  logic [512:0] grant_lines [MAX_DECISIONS];
  logic [31:0] window_lines [MAX_DECISIONS];
  logic [104:0] script [MAX_SCRIPT];

  // vector stream
  logic [71:0] vectors [MAX_VECTORS];
  realtime capture_time [MAX_VECTORS];
  int vector_count;
  int next_line;
  int driven_line;
  int lines_presented;
  bit stream_released;
  int flood_left;

  // expected decisions, in strobe order
  logic [511:0] expected_mask [MAX_DECISIONS];
  logic [511:0] alternate_mask [MAX_DECISIONS];
  bit has_alternate [MAX_DECISIONS];
  bit took_alternate [MAX_DECISIONS];
  bit well_formed [MAX_DECISIONS];
  int end_line [MAX_DECISIONS];
  int decision_count;
  int strobes_seen;
  int well_formed_seen;
  real worst_latency;
  bit flood_on;
  int flood_strobes;
  bit stagger_on;
  int stagger_strobes;
  realtime stagger_core_rise;
  realtime stagger_first_strobe;

  // grant monitor state
  logic [511:0] previous_mask;
  bit previous_strobe;
  realtime core_edge_time;
  realtime bus_edge_time;
  int core_edges_in_reset;
  int hclk_edges_in_reset;
  int hclk_idle_edges;
  int cut_carried;
  realtime request_address_edge;

  // AHB bookkeeping
  bit request_pending = 1'b0;
  bit request_write;
  logic [15:0] request_address;
  logic [2:0] request_size;
  logic [31:0] request_data;
  bit request_through_reset;
  bit request_error;
  logic [31:0] request_read_data;
  bit request_aborted;
  int request_waits;
  int request_beats = 1;
  logic [31:0] beat_read_data [4];
  bit beat_error [4];
  int crossed_count;
  int expected_window_count;
  int expected_malformed_count;

  // ------------------------------------------------------------------
  // failures

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL at %s: %s", now_text(), message);
    if (error_count >= max_errors) begin
      $fatal(1, "stopping after %0d failures", error_count);
    end
  endtask

  function automatic string response_text(input bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  // ------------------------------------------------------------------
  // clocks

  initial begin
    wait (clocks_running);
    #(core_phase);
    forever begin
      clk_core = ~clk_core;
      #(core_period / 2.0);
      wait (!pll_stopped || clk_core);
    end
  end

  initial begin
    wait (clocks_running);
    #(smp_phase);
    forever begin
      clk_smp = ~clk_smp;
      #(smp_period / 2.0);
      wait (!pll_stopped || clk_smp);
    end
  end

  initial begin
    wait (clocks_running);
    #(hclk_phase);
    forever begin
      hclk = ~hclk;
      #(HCLK_PERIOD / 2.0);
      wait (!hclk_stopped || hclk);
    end
  end

  initial begin
    wait (clocks_running);
    #(tclk_phase);
    forever begin
      tclk = ~tclk;
      #(TCLK_PERIOD / 2.0);
    end
  end

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    if (!rst_core_n) begin
      core_edges_in_reset++;
    end else begin
      core_edges_in_reset = 0;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      hclk_edges_in_reset++;
    end else begin
      hclk_edges_in_reset = 0;
    end
    // edges in a row at which the bench drove no transfer, the only case in which AHB-Lite
    // lets a master in reset leave htrans
    if (hsel && hready && htrans[1]) begin
      hclk_idle_edges = 0;
    end else begin
      hclk_idle_edges++;
    end
  end

  // bus clocks of the bench, tclk in test mode
  logic bus_clock;
  logic sample_bus_clock;
  real bus_period;

  assign bus_clock = bus_on_tclk ? tclk : hclk;
  assign sample_bus_clock = bus_on_tclk ? tclk : clk_smp;

  always @(posedge bus_clock) begin
    bus_edge_time = $realtime;
  end

  // ------------------------------------------------------------------
  // vector player: one line per sample clock cycle, captured at the next rising edge
  // On tclk the bus keeps its last line once the stream runs out, so that a capture can drive it.

  initial begin
    wait (clocks_running);
    forever begin
      @(posedge sample_bus_clock);
      if (driven_line >= 0) begin
        capture_time[driven_line] = $realtime;
        lines_presented = driven_line + 1;
        driven_line = -1;
      end
      #(SMP_DRIVE);
      if (stream_released && next_line < vector_count) begin
        smp_valid = vectors[next_line][69];
        smp_win_end = vectors[next_line][68];
        smp_win_start = vectors[next_line][67];
        smp_subband = vectors[next_line][66:64];
        smp_iq = vectors[next_line][63:0];
        driven_line = next_line;
        next_line++;
      end else if (flood_left > 0) begin
        smp_valid = 1'b1;
        smp_win_end = 1'b1;
        smp_win_start = 1'b1;
        smp_subband = 3'd0;
        smp_iq = 64'd0;
        flood_left--;
      end else if (!bus_on_tclk) begin
        smp_valid = 1'b0;
        smp_win_end = 1'b0;
        smp_win_start = 1'b0;
        smp_subband = 3'd0;
        smp_iq = 64'd0;
      end
    end
  end

  // ------------------------------------------------------------------
  // grant monitor, sampled half a core cycle after each rising edge

  task automatic check_decision(input logic [511:0] mask, input realtime strobe_time);
    int index;
    real latency;
    index = strobes_seen;
    strobes_seen++;
    if (index >= decision_count) begin
      fail($sformatf("grant_strobe %0d with no expected decision left, mask %h", index, mask));
      return;
    end
    if (mask === expected_mask[index]) begin
      took_alternate[index] = 1'b0;
    end else if (has_alternate[index] && mask === alternate_mask[index]) begin
      took_alternate[index] = 1'b1;
    end else begin
      fail($sformatf("decision %0d: grant_mask %h, expected %h%s", index, mask, expected_mask[index],
                     has_alternate[index] ? $sformatf(" or %h", alternate_mask[index]) : ""));
    end
    if (well_formed[index]) begin
      well_formed_seen++;
      if (end_line[index] < 0 || end_line[index] >= lines_presented) begin
        fail($sformatf("decision %0d strobed before its end vector (line %0d) was captured", index, end_line[index]));
      end else begin
        latency = (strobe_time - capture_time[end_line[index]]) / core_period;
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("decision %0d: grant latency %0.2f core cycles exceeds the specification's %0.0f",
                         index, latency, LATENCY_LIMIT));
        end
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (monitors_on) begin
      if (grant_strobe) begin
        if (previous_strobe) begin
          fail("grant_strobe high for more than one core cycle");
        end
        if (!rst_core_n && core_edges_in_reset >= 3) begin
          fail($sformatf("grant_strobe %0d core cycles into a core reset", core_edges_in_reset));
        end
        if (flood_on) begin
          flood_strobes++;
          check(grant_mask == '0, $sformatf("one-vector window strobed mask %h", grant_mask));
        end else if (stagger_on) begin
          check(grant_mask == '0, $sformatf("window cut by the resets strobed mask %h", grant_mask));
          if (stagger_first_strobe == 0.0) begin
            stagger_first_strobe = $realtime;
          end
          if ($realtime > stagger_core_rise) begin
            stagger_strobes++;
          end
        end else begin
          check_decision(grant_mask, core_edge_time);
        end
      end else if (grant_mask !== previous_mask) begin
        if (!(rst_core_n == 1'b0 && grant_mask == '0)) begin
          fail($sformatf("grant_mask changed without grant_strobe: %h", grant_mask));
        end
      end
      if (!rst_core_n && core_edges_in_reset >= 4 && grant_mask != '0) begin
        fail($sformatf("grant_mask not zero %0d core cycles into a core reset", core_edges_in_reset));
      end
      previous_strobe = grant_strobe;
      previous_mask = grant_mask;
    end
  end

  // From the third hclk edge of a reset, hreadyout is high while the master keeps the bus idle,
  // as AHB-Lite asks of a master in reset. A transfer started in the reset may be held for two
  // cycles and is never carried out (the reset_ahb runs read its register back).
  always @(negedge hclk) begin
    if (monitors_on && !hresetn && hclk_edges_in_reset >= 3 && hclk_idle_edges >= 2 && hreadyout !== 1'b1) begin
      fail($sformatf("hreadyout low %0d hclk cycles into hresetn with the bus idle", hclk_edges_in_reset));
    end
  end

  // ------------------------------------------------------------------
  // AHB-Lite master: single NONSEQ transfers and incrementing read bursts, hready = hreadyout

  // Start an address phase only in the first half of a bus clock cycle, so the
  // negedge sample below always belongs to the edge that takes the address.
  task automatic ahb_align();
    real elapsed;
    elapsed = $realtime - bus_edge_time;
    if (bus_clock === 1'b1 && elapsed < bus_period / 2.0 - 0.5) begin
      if (elapsed < HCLK_DRIVE) begin
        #(HCLK_DRIVE - elapsed);
      end
    end else begin
      @(posedge bus_clock);
      #(HCLK_DRIVE);
    end
  endtask

  task automatic bus_step();
    @(posedge bus_clock);
    #(HCLK_DRIVE);
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    haddr = 16'd0;
  endtask

  // One process runs every transfer, so the bus sequence exists once in the compiled bench.
  // An hresetn seen by the master ends its transfer at once, as a master in reset would.
  initial begin
    bit ready;
    bit response;
    bit error_pending;
    int cycles;
    wait (clocks_running);
    forever begin
      wait (request_pending);
      request_error = 1'b0;
      request_read_data = 32'd0;
      request_aborted = 1'b0;
      ahb_align();
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = request_address;
      hwrite = request_write;
      hsize = request_size;

      // address phase
      cycles = 0;
      forever begin
        @(negedge bus_clock);
        ready = hreadyout;
        if (!hresetn && !request_through_reset) begin
          request_aborted = 1'b1;
          bus_idle();
          bus_step();
          break;
        end
        bus_step();
        if (ready) begin
          request_address_edge = $realtime - HCLK_DRIVE;
          break;
        end
        cycles++;
        if (cycles > AHB_WAIT_LIMIT) begin
          fail($sformatf("address phase at %h held for %0d bus cycles", request_address, cycles));
          bus_idle();
          request_aborted = 1'b1;
          break;
        end
      end

      // data phase, with the two-cycle ERROR response; in a burst the next beat's address
      // phase (SEQ) runs alongside it
      for (int beat = 0; beat < request_beats && !request_aborted; beat++) begin
        if (beat + 1 < request_beats) begin
          htrans = 2'b11;
          haddr = request_address + 16'(4 * (beat + 1));
        end else begin
          bus_idle();
        end
        if (request_write) begin
          hwdata = request_data;
        end
        error_pending = 1'b0;
        cycles = 0;
        forever begin
          @(negedge bus_clock);
          ready = hreadyout;
          response = hresp;
          request_read_data = hrdata;
          if (!hresetn && !request_through_reset) begin
            request_aborted = 1'b1;
            bus_idle();
            bus_step();
            break;
          end
          bus_step();
          if (ready) begin
            if (response && !error_pending) begin
              fail($sformatf("ERROR response at %h without its first cycle", request_address));
            end
            if (!response && error_pending) begin
              fail($sformatf("ERROR response at %h without its second cycle", request_address));
            end
            request_error = response;
            break;
          end
          if (error_pending) begin
            fail($sformatf("wait state after the first ERROR cycle at %h", request_address));
          end
          error_pending = response;
          cycles++;
          if (cycles > AHB_WAIT_LIMIT) begin
            fail($sformatf("data phase at %h held for %0d bus cycles", request_address, cycles));
            bus_idle();
            request_aborted = 1'b1;
            break;
          end
        end
        beat_read_data[beat] = request_read_data;
        beat_error[beat] = request_error;
        request_waits = cycles;
        if (!request_aborted && !request_error && !request_through_reset) begin
          crossed_count++;
        end
      end
      request_pending = 1'b0;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] data, input bit through_reset,
                              output bit error, output logic [31:0] read_data, output bit aborted);
    request_write = write;
    request_address = address;
    request_size = size;
    request_data = data;
    request_through_reset = through_reset;
    request_pending = 1'b1;
    wait (!request_pending);
    error = request_error;
    read_data = request_read_data;
    aborted = request_aborted;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit aborted;
    ahb_transfer(1'b1, address, 3'd2, data, 1'b0, error, unused, aborted);
    if (aborted) begin
      fail($sformatf("write %h ended without response", address));
    end
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    ahb_transfer(1'b0, address, 3'd2, 32'd0, 1'b0, error, data, aborted);
    if (aborted) begin
      fail($sformatf("read %h ended without response", address));
    end
  endtask

  // Reads of consecutive words as one burst, NONSEQ then SEQ
  task automatic ahb_read_burst(input logic [15:0] address, input int beats, output logic [31:0] data [4],
                                output bit error [4]);
    logic [31:0] unused;
    bit single_error;
    bit aborted;
    request_beats = beats;
    ahb_transfer(1'b0, address, 3'd2, 32'd0, 1'b0, single_error, unused, aborted);
    request_beats = 1;
    if (aborted) begin
      fail($sformatf("burst at %h ended without response", address));
    end
    data = beat_read_data;
    error = beat_error;
  endtask

  task automatic write_check(input logic [15:0] address, input logic [31:0] data, input bit expect_error);
    bit error;
    ahb_write(address, data, error);
    if (error != expect_error) begin
      fail($sformatf("write %h = %h: %s, expected %s", address, data, response_text(error),
                     response_text(expect_error)));
    end
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    bit error;
    logic [31:0] data;
    ahb_read(address, data, error);
    if (error || (data & mask) != (expected & mask)) begin
      fail($sformatf("read %h = %h (%s), expected %h under mask %h", address, data, response_text(error),
                     expected, mask));
    end
  endtask

  // ------------------------------------------------------------------
  // case files

  task automatic load_case();
    string folder;
    int lines;
    folder = {case_dir, "/", test_name};
    foreach (meta[i]) begin
      meta[i] = '1;
    end
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = '1;
    end
    for (int i = 0; i < MAX_DECISIONS; i++) begin
      grant_lines[i] = '1;
      window_lines[i] = '1;
    end
    for (int i = 0; i < MAX_SCRIPT; i++) begin
      script[i] = '1;
    end
    $readmemh({folder, "/meta.hex"}, meta);
    check(meta[4] !== '1 && meta[5] === '1, {folder, "/meta.hex does not hold five words"});
    check(meta[0] > 0 && meta[0] < MAX_VECTORS, $sformatf("meta: %0d vector lines", meta[0]));
    check(meta[1] < MAX_DECISIONS, $sformatf("meta: %0d grant lines", meta[1]));
    check(meta[2] > 0 && meta[2] < MAX_SCRIPT, $sformatf("meta: %0d script lines", meta[2]));
    check(meta[3] >= 10000 && meta[3] <= 40000, $sformatf("meta: clk_smp period %0d x 0.1 ps", meta[3]));
    check(meta[4] <= 1, $sformatf("meta: figure flag %0d", meta[4]));
    if (error_count > 0) begin
      return;
    end
    $readmemh({folder, "/vectors.hex"}, vectors);
    $readmemh({folder, "/grants.hex"}, grant_lines);
    $readmemh({folder, "/windows.hex"}, window_lines);
    $readmemh({folder, "/ahb.hex"}, script);

    // line counts against meta: unread lines keep their all-ones fill
    lines = meta[0];
    check(vectors[lines - 1][71:70] == 2'b00 && vectors[lines][71:70] == 2'b11,
          {folder, "/vectors.hex line count differs from meta"});
    lines = meta[1];
    check((lines == 0 || grant_lines[lines - 1][512] == 1'b0) && grant_lines[lines][512] == 1'b1,
          {folder, "/grants.hex line count differs from meta"});
    check((lines == 0 || window_lines[lines - 1] !== '1) && window_lines[lines] === '1,
          {folder, "/windows.hex line count differs from meta"});
    lines = meta[2];
    check(script[lines - 1][104] == 1'b0 && script[lines][104] == 1'b1,
          {folder, "/ahb.hex line count differs from meta"});

    vector_count = meta[0];
    decision_count = meta[1];
    smp_period = real'(meta[3]) * 1.0e-4;
    for (int i = 0; i < decision_count; i++) begin
      expected_mask[i] = grant_lines[i][511:0];
      has_alternate[i] = 1'b0;
      well_formed[i] = window_lines[i][31];
      end_line[i] = int'(window_lines[i][30:0]);
      if (well_formed[i]) begin
        check(end_line[i] < vector_count && vectors[end_line[i]][69] && vectors[end_line[i]][68],
              $sformatf("windows.hex line %0d: line %0d is no valid end-flag vector", i, end_line[i]));
      end else begin
        check(end_line[i] == NO_LINE || end_line[i] < vector_count,
              $sformatf("windows.hex line %0d: line %0d out of range", i, end_line[i]));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // script interpreter of the model-based runs

  task automatic run_script();
    logic [7:0] op;
    logic [31:0] argument;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] read_data;
    logic [31:0] unused;
    bit error;
    bit aborted;
    bit ended;
    int polls;
    int beats;
    logic [31:0] burst_data [4];
    bit burst_error [4];
    ended = 1'b0;
    for (int line = 0; line < int'(meta[2]) && !ended; line++) begin
      op = script[line][103:96];
      argument = script[line][95:64];
      data = script[line][63:32];
      mask = script[line][31:0];
      case (op)
        8'h00: begin
          ended = 1'b1;
        end
        8'h01, 8'h02: begin
          ahb_write(argument[15:0], data, error);
          if (error != (op == 8'h02)) begin
            fail($sformatf("ahb.hex line %0d: write %h = %h got %s", line, argument[15:0], data,
                           response_text(error)));
          end
        end
        8'h03: begin
          // SEQ lines after a read extend it into a burst of consecutive words
          beats = 1;
          while (beats < 4 && line + beats < int'(meta[2]) && script[line + beats][103:96] == 8'h0D) begin
            beats++;
          end
          if (beats == 1) begin
            ahb_read(argument[15:0], read_data, error);
            if (error || (read_data & mask) != (data & mask)) begin
              fail($sformatf("ahb.hex line %0d: read %h = %h (%s), expected %h under mask %h", line, argument[15:0],
                             read_data, response_text(error), data, mask));
            end
          end else begin
            ahb_read_burst(argument[15:0], beats, burst_data, burst_error);
            for (int beat = 0; beat < beats; beat++) begin
              if (script[line + beat][95:64] != argument + 32'(4 * beat)) begin
                fail($sformatf("ahb.hex line %0d: SEQ beat not at the next word", line + beat));
              end
              if (burst_error[beat] || (burst_data[beat] & script[line + beat][31:0])
                                       != (script[line + beat][63:32] & script[line + beat][31:0])) begin
                fail($sformatf("ahb.hex line %0d: burst read %h = %h (%s), expected %h under mask %h", line + beat,
                               script[line + beat][79:64], burst_data[beat], response_text(burst_error[beat]),
                               script[line + beat][63:32], script[line + beat][31:0]));
              end
            end
            line += beats - 1;
          end
        end
        8'h0D: begin
          fail($sformatf("ahb.hex line %0d: SEQ read without the read it continues", line));
        end
        8'h04: begin
          ahb_read(argument[15:0], read_data, error);
          if (!error) begin
            fail($sformatf("ahb.hex line %0d: read %h got OKAY, expected ERROR", line, argument[15:0]));
          end
        end
        8'h05: begin
          while (lines_presented < int'(argument)) begin
            bus_step();
          end
        end
        8'h06: begin
          repeat (argument) begin
            bus_step();
          end
        end
        8'h07: begin
          while (strobes_seen < int'(argument)) begin
            bus_step();
          end
        end
        8'h08: begin
          polls = 0;
          forever begin
            ahb_read(argument[15:0], read_data, error);
            polls++;
            if (!error && (read_data & mask) == (data & mask)) begin
              break;
            end
            if (polls >= POLL_LIMIT) begin
              fail($sformatf("ahb.hex line %0d: %h read %0d times, last %h, waiting for %h under mask %h",
                             line, argument[15:0], polls, read_data, data, mask));
              break;
            end
          end
        end
        8'h09: begin
          stream_released = 1'b1;
        end
        8'h0A: begin
          ahb_read(argument[15:0], read_data, error);
          if (error || (read_data != data && read_data != mask)) begin
            fail($sformatf("ahb.hex line %0d: read %h = %h (%s), expected %h or %h", line, argument[15:0],
                           read_data, response_text(error), data, mask));
          end
        end
        8'h0B: begin
          ahb_transfer(1'b1, argument[15:0], argument[18:16], data, 1'b0, error, unused, aborted);
          if (aborted || !error) begin
            fail($sformatf("ahb.hex line %0d: write with hsize %0d got OKAY", line, argument[18:16]));
          end
        end
        8'h0C: begin
          ahb_transfer(1'b1, argument[15:0], 3'd2, data, 1'b0, error, unused, aborted);
          if (aborted || !error) begin
            fail($sformatf("ahb.hex line %0d: unaligned write %h got OKAY", line, argument[15:0]));
          end
        end
        default: begin
          fail($sformatf("ahb.hex line %0d: unknown op %h", line, op));
        end
      endcase
    end
    if (!ended) begin
      fail("ahb.hex has no end of script");
    end
  endtask

  task automatic run_model_case();
    realtime deadline;
    logic [31:0] drops;
    bit error;
    run_script();

    // every grants line matched, within the time the stream still needs
    deadline = $realtime + real'(vector_count - lines_presented) * smp_period + 2000.0;
    while (strobes_seen < decision_count && $realtime < deadline) begin
      bus_step();
    end
    check(strobes_seen >= decision_count,
          $sformatf("%0d of %0d grants lines left unmatched", decision_count - strobes_seen, decision_count));

    // the rest of the stream must not strobe again
    if (stream_released) begin
      while (lines_presented < vector_count) begin
        bus_step();
      end
    end
    repeat (50) begin
      bus_step();
    end

    if (meta[4] == 1) begin
      ahb_read(REG_DROP_COUNT, drops, error);
      check(!error && drops[15:0] == 16'd0, $sformatf("DROP_COUNT %0d, the rate needs every vector", drops[15:0]));
      print_rate();
    end
  endtask

  // vectors of well-formed windows per microsecond, from the first start vector to one
  // clk_smp period after the last end vector
  task automatic print_rate();
    int first_start;
    int last_end;
    int window_vectors;
    int start;
    real span;
    real rate;
    first_start = -1;
    last_end = -1;
    window_vectors = 0;
    for (int i = 0; i < decision_count; i++) begin
      if (well_formed[i]) begin
        start = end_line[i];
        while (start > 0 && !(vectors[start][69] && vectors[start][67])) begin
          start--;
        end
        for (int j = start; j <= end_line[i]; j++) begin
          window_vectors += int'(vectors[j][69]);
        end
        if (first_start < 0) begin
          first_start = start;
        end
        last_end = end_line[i];
      end
    end
    if (first_start < 0) begin
      fail("no well-formed window to measure the rate on");
      return;
    end
    span = capture_time[last_end] + smp_period - capture_time[first_start];
    rate = real'(window_vectors) / span * 1000.0;
    $display("FIGURE vectors_per_us %0.2f", rate);
  endtask

  // ------------------------------------------------------------------
  // reset runs: stream and decisions built by the bench

  function automatic logic [71:0] vector_line(input bit valid, input bit start, input bit finish,
                                              input logic [2:0] subband, input logic [63:0] iq);
    return {2'b00, valid, finish, start, subband, iq};
  endfunction

  task automatic push_line(input logic [71:0] line);
    if (vector_count >= MAX_VECTORS) begin
      fail("vector stream longer than the bench holds");
      return;
    end
    vectors[vector_count] = line;
    vector_count++;
  endtask

  task automatic push_idle(input int count);
    repeat (count) begin
      push_line(vector_line(1'b0, 1'b0, 1'b0, 3'd0, 64'd0));
    end
  endtask

  // Sensing beam 0 is busy in subbands 0 to 3, every other pair is idle. Stream 0 of
  // those subbands is never zero, and subbands 4 to 7 carry zero samples.
  function automatic logic [63:0] window_sample(input int subband);
    logic [63:0] iq;
    iq = {$urandom, $urandom};
    if (subband >= 4) begin
      return 64'd0;
    end
    if (iq[7:0] == 8'd0) begin
      iq[7:0] = 8'd1;
    end
    return iq;
  endfunction

  // a window of the given length, or the start of one without its end flag
  task automatic push_window(input int length, input bit with_end, output int first, output int last);
    first = vector_count;
    for (int j = 0; j < length; j++) begin
      push_line(vector_line(1'b1, j == 0, with_end && j == length - 1, 3'(j % 8), window_sample(j % 8)));
    end
    last = vector_count - 1;
  endtask

  task automatic push_filler(input int count);
    for (int j = 0; j < count; j++) begin
      push_line(vector_line(1'b1, 1'b0, 1'b0, 3'(j % 8), window_sample(j % 8)));
    end
  endtask

  task automatic expect_decision(input logic [511:0] mask, input bit two_options, input logic [511:0] other,
                                 input bit formed, input int last);
    if (decision_count >= MAX_DECISIONS) begin
      fail("more decisions than the bench holds");
      return;
    end
    expected_mask[decision_count] = mask;
    alternate_mask[decision_count] = other;
    has_alternate[decision_count] = two_options;
    well_formed[decision_count] = formed;
    end_line[decision_count] = last;
    decision_count++;
  endtask

  // Grant mask of a configuration: 1 puts sensing beam k on transmit beams 16k to 16k+15,
  // 2 reverses the order, 0 is the reset coverage.
  function automatic logic [511:0] config_mask(input int configuration);
    case (configuration)
      1: return {{48{8'hFF}}, {16{8'hF0}}};
      2: return {{16{8'hF0}}, {48{8'hFF}}};
      default: return '0;
    endcase
  endfunction

  task automatic write_coverage(input int configuration, input bit every_half);
    logic [31:0] low [SENSING_BEAMS];
    logic [31:0] high [SENSING_BEAMS];
    if (configuration == 1) begin
      low = '{32'h0000_FFFF, 32'hFFFF_0000, 32'h0, 32'h0};
      high = '{32'h0, 32'h0, 32'h0000_FFFF, 32'hFFFF_0000};
    end else begin
      low = '{32'h0, 32'h0, 32'hFFFF_0000, 32'h0000_FFFF};
      high = '{32'hFFFF_0000, 32'h0000_FFFF, 32'h0, 32'h0};
    end
    for (int k = 0; k < SENSING_BEAMS; k++) begin
      if (every_half || low[k] != 0) begin
        write_check(REG_COVERAGE + 16'(8 * k), low[k], 1'b0);
      end
      if (every_half || high[k] != 0) begin
        write_check(REG_COVERAGE + 16'(8 * k + 4), high[k], 1'b0);
      end
    end
  endtask

  function automatic logic [31:0] coverage_word(input int configuration, input int k, input bit high_half);
    logic [63:0] word;
    int first;
    first = (configuration == 1) ? 16 * k : 16 * (SENSING_BEAMS - 1 - k);
    word = 64'hFFFF << first;
    return high_half ? word[63:32] : word[31:0];
  endfunction

  // Memories survive every reset, so they are loaded once per run.
  task automatic load_memories();
    logic [15:0] address;
    for (int k = 0; k < SENSING_BEAMS; k++) begin
      for (int s = 0; s < 4; s++) begin
        address = MEM_WEIGHT + 16'(16'h400 * k + 8 * s);
        write_check(address, (k == 0) ? TEST_WEIGHT : 32'd0, 1'b0);
        write_check(address + 16'd4, 32'd0, 1'b0);
      end
    end
    for (int s = 0; s < 4; s++) begin
      write_check(MEM_FLOOR + 16'(4 * s), 32'd0, 1'b0);
    end
  endtask

  // Registers after a core reset: length, coverage, commit.
  task automatic configure(input int configuration, input bit every_half);
    write_check(REG_WINDOW_LENGTH, TEST_WINDOW, 1'b0);
    write_coverage(configuration, every_half);
    write_check(REG_COMMIT, 32'd1, 1'b0);
  endtask

  task automatic wait_decisions(input int count, input string what);
    realtime deadline;
    deadline = $realtime + 4000.0;
    while (strobes_seen < count && $realtime < deadline) begin
      bus_step();
    end
    check(strobes_seen >= count, $sformatf("%s: %0d of %0d decisions seen", what, strobes_seen, count));
  endtask

  task automatic wait_line(input int line);
    wait (lines_presented > line);
  endtask

  task automatic wait_stream_done();
    while (lines_presented < vector_count) begin
      bus_step();
    end
  endtask

  // One window in the given configuration, decided and counted.
  task automatic decide_window(input int configuration, input string what);
    int first;
    int last;
    push_window(TEST_WINDOW, 1'b1, first, last);
    expect_decision(config_mask(configuration), 1'b0, '0, 1'b1, last);
    expected_window_count++;
    wait_decisions(decision_count, what);
  endtask

  task automatic check_counts();
    read_check(REG_WINDOW_COUNT, expected_window_count, '1);
    read_check(REG_MALFORMED_COUNT, expected_malformed_count, '1);
  endtask

  // every register at its reset value
  task automatic check_reset_values();
    read_check(REG_ID, ID_VALUE, '1);
    read_check(REG_WINDOW_LENGTH, WINDOW_LENGTH_RESET, '1);
    read_check(REG_FLOOR_CONTROL, FLOOR_CONTROL_RESET, '1);
    read_check(REG_COMMIT, 32'd0, 32'h1);
    read_check(REG_STATUS, 32'd0, 32'h1);
    read_check(REG_WINDOW_COUNT, 32'd0, '1);
    read_check(REG_MALFORMED_COUNT, 32'd0, '1);
    read_check(REG_DROP_COUNT, 32'd0, 32'hFFFF);
    for (int k = 0; k < SENSING_BEAMS; k++) begin
      read_check(REG_SELECT + 16'(4 * k), 32'd0, 32'hF);
      read_check(REG_COVERAGE + 16'(8 * k), 32'd0, '1);
      read_check(REG_COVERAGE + 16'(8 * k + 4), 32'd0, '1);
    end
  endtask

  // A write and a read right after a reset ends, in either order, on FLOOR_CONTROL.
  // Where ERROR is allowed it must have had no effect, which the readback shows.
  task automatic probe_after_reset(input bit read_first, input logic [31:0] old_value, input logic [31:0] value,
                                   input bit error_allowed, input string what);
    bit write_error;
    bit read_error;
    logic [31:0] data;
    logic [31:0] expected;
    int tries;
    if (read_first) begin
      ahb_read(REG_FLOOR_CONTROL, data, read_error);
      check(!read_error || error_allowed, {what, ": first read after the reset got ERROR"});
      check(read_error || data == old_value, $sformatf("%s: first read after the reset = %h, expected %h",
                                                    what, data, old_value));
    end
    ahb_write(REG_FLOOR_CONTROL, value, write_error);
    check(!write_error || error_allowed, {what, ": write right after the reset got ERROR"});
    expected = write_error ? old_value : value;
    tries = 0;
    do begin
      ahb_read(REG_FLOOR_CONTROL, data, read_error);
      tries++;
    end while (read_error && error_allowed && tries < 4);
    check(!read_error, {what, ": reads keep getting ERROR after the reset"});
    check(data == expected, $sformatf("%s: FLOOR_CONTROL = %h after a write that got %s, expected %h",
                                      what, data, response_text(write_error), expected));
    if (!write_error) begin
      write_check(REG_FLOOR_CONTROL, old_value, 1'b0);
    end
  endtask

  // Bring the count of accesses passed to the core to the wanted parity.
  task automatic access_parity(input int parity);
    if ((crossed_count % 2) != parity) begin
      read_check(REG_ID, ID_VALUE, '1);
    end
  endtask

  task automatic initial_setup();
    read_check(REG_ID, ID_VALUE, '1);
    load_memories();
    configure(1, 1'b0);
    decide_window(1, "first window");
    check_counts();
  endtask

  // ------------------------------------------------------------------
  // reset_core: core reset alone in mid-traffic

  task automatic core_reset_trial(input int trial);
    int first;
    int last;
    int unused_first;
    bit error;
    bit aborted;
    logic [31:0] unused;
    logic [31:0] probe_value;
    string what;
    what = $sformatf("core reset trial %0d", trial);
    probe_value = 32'h0123_0005 + 32'(trial);

    // registers away from their reset values
    write_check(REG_FLOOR_CONTROL, 32'h0345_0007, 1'b0);
    for (int k = 1; k < SENSING_BEAMS; k++) begin
      write_check(REG_SELECT + 16'(4 * k), 32'(k + 8), 1'b0);
    end
    write_check(MEM_WEIGHT + 16'h0C00 + 16'(8 * 127), 32'hDEAD_BEEF, 1'b0);
    if (trial >= 2) begin
      access_parity(trial % 2);
    end

    // a short window and a full one decided, the next one cut by the reset, then plain
    // vectors through the reset
    push_window(TEST_WINDOW - 24, 1'b1, first, last);
    expect_decision('0, 1'b0, '0, 1'b0, last);
    expected_malformed_count++;
    push_window(TEST_WINDOW, 1'b1, first, last);
    expect_decision(config_mask(1), 1'b0, '0, 1'b1, last);
    expected_window_count++;
    push_window(TEST_WINDOW, 1'b1, unused_first, last);
    push_filler(40);
    wait_line(unused_first + 16);
    check(strobes_seen == decision_count, {what, ": window before the reset not decided in time"});

    ahb_align();
    if (trial < 2) begin
      // An access in flight at the reset ends with ERROR. Trial 0 asserts the reset in
      // its address phase, trial 1 one cycle into its data phase, where a response the
      // bridge already had may still be OKAY.
      fork
        begin
          ahb_transfer(1'b1, REG_SELECT, 3'd2, 32'd5, 1'b0, error, unused, aborted);
          check(!aborted, {what, ": access ended without response"});
          if (trial == 0) begin
            check(error, {what, ": access outstanding at the core reset got OKAY"});
          end
          crossed_count += error ? 1 : 0;
        end
        begin
          #((trial == 0) ? 0.5 : HCLK_PERIOD * 2.0 - HCLK_DRIVE + 1.0);
          rst_core_n = 1'b0;
          #(RESET_LENGTH);
          rst_core_n = 1'b1;
        end
      join
    end else begin
      write_check(REG_SELECT, 32'd6, 1'b0);
      #(0.8);
      rst_core_n = 1'b0;
      #(RESET_LENGTH);
      rst_core_n = 1'b1;
    end
    expected_window_count = 0;
    expected_malformed_count = 0;

    // at once: write and read, then every register at its reset value
    probe_after_reset(trial % 2 == 1, FLOOR_CONTROL_RESET, probe_value, 1'b1, what);
    check_reset_values();

    // the weight staging register was cleared
    write_check(MEM_WEIGHT + 16'h0C00 + 16'(8 * 127 + 4), 32'h1234_5678, 1'b0);
    read_check(MEM_WEIGHT + 16'h0C00 + 16'(8 * 127), 32'd0, '1);
    read_check(MEM_WEIGHT + 16'h0C00 + 16'(8 * 127 + 4), 32'h1234_5678, '1);

    // back in service
    wait_stream_done();
    configure(1, 1'b0);
    decide_window(1, {what, ": window after the reset"});
    check_counts();
  endtask

  task automatic run_reset_core();
    int filler;
    logic [31:0] drops;
    bit error;
    initial_setup();

    // drops to be cleared by the core reset
    filler = vector_count;
    push_filler(48);
    wait_line(filler + 4);
    rst_smp_n = 1'b0;
    #(RESET_LENGTH);
    rst_smp_n = 1'b1;
    wait_stream_done();
    ahb_read(REG_DROP_COUNT, drops, error);
    check(!error && drops[15:0] != 16'd0, "no vector counted in DROP_COUNT during rst_smp_n");

    for (int trial = 0; trial < 4; trial++) begin
      core_reset_trial(trial);
    end
  endtask

  // ------------------------------------------------------------------
  // reset_smp: sample-side reset alone in mid-traffic

  task automatic smp_reset_trial(input int trial);
    int first;
    int last;
    int cut;
    int rise_line;
    int counted;
    int flush_decision;
    real fraction;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    bit error;
    string what;
    what = $sformatf("sample reset trial %0d", trial);
    fraction = 0.25 + 0.5 * real'($urandom_range(0, 1000)) / 1000.0;
    ahb_read(REG_DROP_COUNT, drops_before, error);
    check(!error, {what, ": DROP_COUNT read got ERROR"});
    access_parity(trial % 2);

    // Line positions follow the clk_smp edges. The reset falls between the edges of lines
    // cut and cut + 1 and rises 64 ns later. The lines right after the fall and the second
    // one after the rise are idle, because the synchronizers decide their fate. Every valid
    // line between is dropped and counted, including the first one after the rise.
    push_window(24, 1'b0, first, last);
    cut = last;
    rise_line = cut + 1 + int'($floor(fraction + RESET_LENGTH / smp_period));
    push_idle(4);
    counted = 0;
    for (int line = cut + 5; line <= rise_line; line++) begin
      push_line(vector_line(1'b1, line == cut + 5, line == cut + 12, 3'(line % 8), window_sample(line % 8)));
      counted++;
    end
    push_idle(1);
    push_window(TEST_WINDOW, 1'b1, first, last);
    flush_decision = decision_count;
    expect_decision('0, 1'b0, '0, 1'b0, NO_LINE);
    expected_malformed_count++;
    expect_decision(config_mask(1), 1'b0, '0, 1'b1, last);
    expected_window_count++;

    wait_line(cut);
    fork
      begin
        #(fraction * smp_period);
        rst_smp_n = 1'b0;
        #(RESET_LENGTH);
        rst_smp_n = 1'b1;
      end
      begin
        // the bridge carries on through a sample-side reset
        #(20.0);
        read_check(REG_WINDOW_LENGTH, TEST_WINDOW, '1);
      end
    join
    if (strobes_seen <= flush_decision) begin
      fail({what, ": the open window was not closed during the reset"});
    end
    probe_after_reset(trial % 2 == 1, FLOOR_CONTROL_RESET, 32'h0222_0004 + 32'(trial), 1'b0, what);
    wait_decisions(decision_count, what);
    ahb_read(REG_DROP_COUNT, drops_after, error);
    check(!error && drops_after[15:0] == drops_before[15:0] + 16'(counted),
          $sformatf("%s: DROP_COUNT %0d, expected %0d + %0d", what, drops_after[15:0], drops_before[15:0], counted));
    check_counts();
    decide_window(1, {what, ": next window"});
  endtask

  task automatic run_reset_smp();
    initial_setup();
    for (int trial = 0; trial < 3; trial++) begin
      smp_reset_trial(trial);
    end
  endtask

  // ------------------------------------------------------------------
  // reset_ahb: hresetn alone, at each cycle offset of a commit the core has sampled

  task automatic ahb_reset_trial(input int offset, input int configuration);
    int first;
    int last;
    int previous;
    bit error;
    bit aborted;
    logic [31:0] data;
    bit in_reset_error;
    bit in_reset_aborted;
    logic [31:0] in_reset_data;
    realtime fall_time;
    realtime commit_edge;
    realtime payload_edge;
    bit commit_passed;
    bit commit_either;
    logic [31:0] probe_value;
    string what;
    what = $sformatf("hresetn at offset %0d", offset);
    previous = (configuration == 1) ? 2 : 1;
    probe_value = 32'h0111_0003 + 32'(offset);

    write_coverage(configuration, 1'b1);
    access_parity(offset % 2);

    // The commit's address phase is taken one cycle after the drive point. Its window
    // starts about when hresetn falls, so a second execution of the commit would leave
    // the pending flag set after that start.
    ahb_align();
    fork
      begin
        ahb_transfer(1'b1, REG_COMMIT, 3'd2, 32'd1, 1'b0, error, data, aborted);
        check(aborted || !error, {what, ": commit got ERROR"});
        commit_edge = request_address_edge;
      end
      begin
        #(HCLK_PERIOD * real'(1 + offset) - HCLK_DRIVE - 1.5 * smp_period);
        push_window(TEST_WINDOW, 1'b1, first, last);
        expect_decision(config_mask(configuration), 1'b1, config_mask(previous), 1'b1, last);
        expected_window_count++;
      end
      begin
        #(HCLK_PERIOD * real'(1 + offset) - HCLK_DRIVE + 1.0);
        hresetn = 1'b0;
        fall_time = $realtime;
        repeat (4) begin
          @(posedge hclk);
        end
        #(HCLK_DRIVE);
        // no transfer is taken during the reset
        ahb_transfer(1'b1, REG_WINDOW_LENGTH, 3'd2, 32'd128, 1'b1, in_reset_error, in_reset_data, in_reset_aborted);
        #(fall_time + RESET_LENGTH - $realtime);
        hresetn = 1'b1;
      end
    join
    // The commit's payload edge is the first hclk edge after its address phase (no earlier access
    // is in flight). A fall of hresetn before it drops the commit, and one more than the carry
    // window after it does not. In between, and within 0.1 ns of either bound, it may go either
    // way. Its request toggle flips at the payload edge in every case, since the bridge's
    // synchronizer shows there a fall only from two edges earlier.
    payload_edge = commit_edge + HCLK_PERIOD;
    commit_passed = fall_time > payload_edge + CARRY_WINDOW + 0.1;
    commit_either = fall_time > payload_edge - 0.1 && !commit_passed;
    if (aborted && fall_time > payload_edge - 2.0 * HCLK_PERIOD + 0.1) begin
      crossed_count++;
    end

    // right after: a read that must be held and carried out, then a write
    read_check(REG_COVERAGE + ((configuration == 1) ? 16'd0 : 16'd4),
               coverage_word(configuration, 0, configuration != 1), '1);
    probe_after_reset(1'b0, FLOOR_CONTROL_RESET, probe_value, 1'b0, what);

    wait_decisions(decision_count, what);
    ahb_read(REG_STATUS, data, error);
    check(!error, {what, ": STATUS read got ERROR"});
    if (!commit_passed && (!commit_either || (data[0] == 1'b0 && took_alternate[decision_count - 1]))) begin
      // the commit was dropped: the window kept the previous set, nothing is pending, and
      // software commits again
      check(took_alternate[decision_count - 1], {what, ": window took a commit that was not passed"});
      check(data[0] == 1'b0, {what, ": commit pending although it was not passed"});
      write_check(REG_COMMIT, 32'd1, 1'b0);
      decide_window(configuration, {what, ": window after the commit again"});
    end else if (took_alternate[decision_count - 1]) begin
      // the commit applies at the next start
      check(data[0] == 1'b1, {what, ": commit not pending after the window that missed it"});
      decide_window(configuration, {what, ": window after the late commit"});
    end
    read_check(REG_STATUS, 32'd0, 32'h1);
    repeat (25) begin
      bus_step();
    end
    read_check(REG_STATUS, 32'd0, 32'h1);
    read_check(REG_WINDOW_LENGTH, TEST_WINDOW, '1);
    decide_window(configuration, {what, ": next window"});
    check_counts();
  endtask

  // hresetn with nothing outstanding, after a commit that a window start has applied
  task automatic ahb_reset_idle_trial(input int parity);
    string what;
    what = $sformatf("idle hresetn, parity %0d", parity);
    write_coverage(1, 1'b1);
    access_parity(1 - parity);
    write_check(REG_COMMIT, 32'd1, 1'b0);
    decide_window(1, {what, ": window applying the commit"});
    bus_step();
    #(0.8);
    hresetn = 1'b0;
    #(RESET_LENGTH);
    hresetn = 1'b1;
    read_check(REG_STATUS, 32'd0, 32'h1);
    probe_after_reset(1'b0, FLOOR_CONTROL_RESET, 32'h0333_0006, 1'b0, what);
    read_check(REG_STATUS, 32'd0, 32'h1);
    decide_window(1, {what, ": next window"});
  endtask

  // Wait states of single accesses with the engine idle (interface, AHB-Lite port), over 48
  // successive hclk edges, each of which meets the core clock at another phase
  localparam int IDLE_REGISTER_WAITS = 5;
  localparam int IDLE_MEMORY_WAITS = 6;
  localparam int WAIT_TRIALS = 48;

  task automatic idle_access_waits();
    logic [31:0] data;
    logic [31:0] floor_value;
    bit error;
    int expected;
    string access;
    int worst [6];
    int best [6];
    for (int kind = 0; kind < 6; kind++) begin
      worst[kind] = 0;
      best[kind] = AHB_WAIT_LIMIT;
    end
    floor_value = 32'h0000_0000;
    for (int trial = 0; trial < WAIT_TRIALS; trial++) begin
      for (int kind = 0; kind < 6; kind++) begin
        case (kind)
          0: begin
            access = "WINDOW_COUNT read";
            ahb_read(REG_WINDOW_COUNT, data, error);
          end
          1: begin
            access = "WINDOW_LENGTH write";
            ahb_write(REG_WINDOW_LENGTH, TEST_WINDOW, error);
          end
          2: begin
            access = "weight read";
            ahb_read(MEM_WEIGHT + 16'(4 * (trial % 8)), data, error);
          end
          3: begin
            access = "floor read";
            ahb_read(MEM_FLOOR + 16'(4 * (trial % 4)), data, error);
          end
          4: begin
            access = "floor write";
            ahb_write(MEM_FLOOR + 16'(4 * (trial % 4)), floor_value, error);
          end
          default: begin
            access = "history read";
            ahb_read(MEM_HISTORY + 16'(4 * trial), data, error);
          end
        endcase
        expected = (kind < 2) ? IDLE_REGISTER_WAITS : IDLE_MEMORY_WAITS;
        check(!error, {"idle ", access, " got ERROR"});
        check(request_waits == expected, $sformatf("idle %s took %0d wait states, expected %0d", access,
                                                   request_waits, expected));
        worst[kind] = (request_waits > worst[kind]) ? request_waits : worst[kind];
        best[kind] = (request_waits < best[kind]) ? request_waits : best[kind];
        repeat (trial % 3) begin
          bus_step();
        end
      end
    end
    $display("reset_ahb: idle wait states over %0d tries: registers %0d to %0d and %0d to %0d, memories %0d to %0d, %0d to %0d, %0d to %0d and %0d to %0d",
             WAIT_TRIALS, best[0], worst[0], best[1], worst[1], best[2], worst[2], best[3], worst[3], best[4],
             worst[4], best[5], worst[5]);
  endtask

  task automatic run_reset_ahb();
    initial_setup();
    idle_access_waits();
    ahb_reset_idle_trial(0);
    ahb_reset_idle_trial(1);
    for (int offset = 1; offset <= 8; offset++) begin
      ahb_reset_trial(offset, (offset % 2 == 1) ? 2 : 1);
    end
    run_reset_ahb_cut();
  endtask

  // ------------------------------------------------------------------
  // reset_ahb, cut writes: hresetn falls in the data phase of a write, from just after its address phase
  // to three hclk cycles later, and the master in reset then drives other write data, address and
  // control. The written word must keep its old value or take the issued one (interface, Resets;
  // AHB-Lite lets HRESETn assert at any time). Nothing else is in flight, so the write's payload
  // edge is the first hclk edge after its address phase. A fall before that edge means the old
  // value, and one more than the carry window after it the issued one; in between, and within
  // 0.1 ns of either bound, the word may hold either. A second word, named by the address driven
  // in reset, must keep its value.

  localparam int CUT_TRIALS = 96;
  localparam real CUT_SPAN = 3.0 * HCLK_PERIOD;

  task automatic ahb_cut_trial(input int trial);
    logic [15:0] address;
    logic [15:0] other_address;
    logic [31:0] old_value;
    logic [31:0] issued;
    logic [31:0] junk;
    logic [31:0] other_value;
    logic [31:0] data;
    bit error;
    real offset;
    realtime edge_time;
    string what;
    offset = 0.1 + (CUT_SPAN - 0.2) * real'(trial) / real'(CUT_TRIALS - 1);
    address = MEM_FLOOR + 16'(4 * (8 + 3 * trial));
    other_address = MEM_FLOOR + 16'(4 * (300 + 2 * trial));
    old_value = $urandom;
    issued = $urandom;
    junk = $urandom;
    other_value = $urandom;
    what = $sformatf("hresetn %0.2f ns into the data phase of a write to %h", offset, address);
    write_check(address, old_value, 1'b0);
    write_check(other_address, other_value, 1'b0);

    // address phase, taken at the next edge
    ahb_align();
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(posedge bus_clock);
    edge_time = $realtime;
    check(hreadyout === 1'b1, {what, ": the bridge was busy at the address phase"});
    // data phase with no next transfer
    #(0.05);
    hwdata = issued;
    htrans = 2'b00;
    hsel = 1'b0;
    #(edge_time + offset - $realtime);
    // the master enters reset: bus idle, other address, control and data
    hresetn = 1'b0;
    hsel = 1'b1;
    htrans = 2'b00;
    haddr = other_address;
    hwrite = 1'b0;
    hsize = 3'd0;
    hwdata = junk;
    #(RESET_LENGTH);
    bus_step();
    hresetn = 1'b1;
    bus_idle();
    hwdata = 32'd0;
    repeat (2) begin
      bus_step();
    end

    ahb_read(address, data, error);
    check(!error, {what, ": read of the word got ERROR"});
    check(data == old_value || data == issued,
          $sformatf("%s: word = %h, expected %h (not carried out) or %h (carried out)", what, data,
                    old_value, issued));
    if (offset > HCLK_PERIOD + CARRY_WINDOW + 0.1) begin
      check(data == issued, $sformatf("%s: word = %h, expected %h, since hresetn fell after the carry window",
                                      what, data, issued));
    end else if (offset < HCLK_PERIOD - 0.1) begin
      check(data == old_value, $sformatf("%s: word = %h, expected %h, since hresetn fell before the payload edge",
                                         what, data, old_value));
    end
    if (data == issued) begin
      cut_carried++;
    end
    ahb_read(other_address, data, error);
    check(!error && data == other_value,
          $sformatf("%s: word at %h = %h, expected %h", what, other_address, data, other_value));
  endtask

  task automatic run_reset_ahb_cut();
    cut_carried = 0;
    for (int trial = 0; trial < CUT_TRIALS; trial++) begin
      ahb_cut_trial(trial);
    end
    $display("reset_ahb: %0d of %0d cut writes carried out as issued, the rest not carried out",
             cut_carried, CUT_TRIALS);
    decide_window(1, "window after the cut writes");
    check_counts();
  endtask

  // ------------------------------------------------------------------
  // reset_all: the three resets together at the minimum length

  task automatic all_resets(input real length);
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    hresetn = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    hresetn = 1'b1;
  endtask

  task automatic after_all_resets(input string what, input int trial);
    expected_window_count = 0;
    expected_malformed_count = 0;
    probe_after_reset(trial % 2 == 1, FLOOR_CONTROL_RESET, 32'h0444_0008, 1'b1, what);
    check_reset_values();
    wait_stream_done();
    configure(1, 1'b0);
    decide_window(1, {what, ": window after the reset"});
    check_counts();
  endtask

  task automatic run_reset_all();
    int first;
    int last;
    int line;
    bit error;
    bit aborted;
    logic [31:0] unused;
    initial_setup();

    // from a random state: windows flowing and an access on the bus
    push_window(TEST_WINDOW, 1'b1, first, last);
    expect_decision(config_mask(1), 1'b0, '0, 1'b1, last);
    push_window(40, 1'b0, first, last);
    line = first + $urandom_range(16, 24);
    wait_line(line);
    fork
      begin
        ahb_transfer(1'b1, REG_SELECT, 3'd2, 32'd9, 1'b0, error, unused, aborted);
      end
      begin
        #(real'($urandom_range(0, 4000)) / 1000.0);
        all_resets(RESET_LENGTH);
      end
    join
    after_all_resets("resets from a random state", 0);

    // each cycle offset across an AHB transfer's crossing
    for (int offset = 0; offset < 8; offset++) begin
      ahb_align();
      fork
        begin
          ahb_transfer(1'b1, REG_SELECT, 3'd2, 32'd9, 1'b0, error, unused, aborted);
        end
        begin
          #(HCLK_PERIOD * real'(offset) + 1.0 + real'($urandom_range(0, 2000)) / 1000.0);
          all_resets(RESET_LENGTH);
        end
      join
      after_all_resets($sformatf("resets at AHB offset %0d", offset), offset + 1);
    end

    // each clk_smp cycle offset across a FIFO write's crossing
    for (int offset = 0; offset < 6; offset++) begin
      push_window(12, 1'b0, first, last);
      wait_line(first);
      #(smp_period * (real'(offset) + 0.2 + 0.6 * real'($urandom_range(0, 1000)) / 1000.0));
      all_resets(RESET_LENGTH);
      after_all_resets($sformatf("resets at FIFO offset %0d", offset), offset);
    end
  endtask

  // ------------------------------------------------------------------
  // reset_stagger: hresetn and rst_smp_n each against rst_core_n, then rst_smp_n against hresetn,
  // the second reset asserted from 100 ns before to 100 ns after the first one's release, in
  // core-cycle steps, in both orders. Vectors and AHB writes and reads run through the resets. In
  // the pairs with the core reset, the vector in the first clk_smp cycle after the later release
  // is a one-vector window, and an AHB read follows that release at once.

  localparam real STAGGER_SPAN = 100.0;
  localparam int STAGGER_STEPS = 213;
  localparam int STAGGER_WRITES = 64;
  localparam real STAGGER_CLOSE = 20.0;

  // FLOOR_CONTROL values of the writes through the resets, each with its own ceiling
  function automatic logic [31:0] stagger_value(input int n);
    return {5'd0, 11'(12'h100 + n), 12'd0, 4'd7};
  endfunction

  int stagger_failed_cases;

  // valid vectors that DROP_COUNT must hold after the resets: those captured while the sample side
  // was in reset and the core out of it, one clk_smp cycle left open at every reset edge
  task automatic stagger_drop_bounds(input int from_line, input realtime smp_fall, input realtime smp_rise,
                                     input realtime core_rise, output int certain, output int possible);
    realtime sampled;
    certain = 0;
    possible = 0;
    for (int line = from_line; line < lines_presented; line++) begin
      if (vectors[line][69]) begin
        sampled = capture_time[line] - smp_period;
        if (sampled > smp_fall + smp_period && sampled < smp_rise - smp_period
            && sampled > core_rise + smp_period) begin
          certain++;
        end
        if (sampled > smp_fall - smp_period && sampled < smp_rise + smp_period
            && sampled > core_rise - smp_period) begin
          possible++;
        end
      end
    end
  endtask

  task automatic stagger_case(input bit sample_pair, input bit core_first, input int step);
    string other;
    string what;
    real offset;
    real core_fall;
    real other_fall;
    real jitter;
    realtime origin;
    realtime later_rise;
    realtime stop_time;
    int first;
    int last;
    int flagged;
    int errors_before;
    int certain;
    int possible;
    int tries;
    int writes;
    int last_okay;
    int found;
    bit allowed [STAGGER_WRITES];
    realtime issued;
    bit error;
    bit error_allowed;
    bit aborted;
    logic [31:0] data;
    logic [31:0] drops;

    other = sample_pair ? "rst_smp_n" : "hresetn";
    offset = -STAGGER_SPAN + real'(step) * core_period;
    what = $sformatf("%s against rst_core_n, %s first, second asserted %0.3f ns after the first's release",
                     other, core_first ? "rst_core_n" : other, offset);
    errors_before = error_count;
    last_okay = -1;
    foreach (allowed[n]) begin
      allowed[n] = 1'b0;
    end

    // the second reset asserts offset ns after the first one's release
    if (core_first) begin
      core_fall = 0.0;
      other_fall = RESET_LENGTH + offset;
    end else begin
      other_fall = 0.0;
      core_fall = RESET_LENGTH + offset;
    end
    if (core_fall < 0.0) begin
      other_fall -= core_fall;
      core_fall = 0.0;
    end
    if (other_fall < 0.0) begin
      core_fall -= other_fall;
      other_fall = 0.0;
    end
    jitter = 0.5 + 0.5 * real'(step % 8);

    // every case starts the stream buffer again
    wait_stream_done();
    vector_count = 0;
    next_line = 0;
    lines_presented = 0;

    // Every other case takes one access more, so the bridge's toggles meet the resets in either state.
    if (step % 2 == 1) begin
      read_check(REG_ID, ID_VALUE, '1);
    end

    // a window cut by the resets, then plain vectors until well after the later release
    push_window(24, 1'b0, first, last);
    push_filler(int'((RESET_LENGTH + (core_fall > other_fall ? core_fall : other_fall) + 120.0) / smp_period));
    wait_line(first + 8);

    ahb_align();
    origin = $realtime + jitter;
    later_rise = origin + RESET_LENGTH + (core_fall > other_fall ? core_fall : other_fall);
    stop_time = later_rise - 12.0 * HCLK_PERIOD;
    stagger_core_rise = origin + core_fall + RESET_LENGTH;
    stagger_first_strobe = 0.0;
    stagger_on = 1'b1;

    // the one-vector window in the first clk_smp cycle after the later release
    flagged = first + 8 + int'($ceil((later_rise - capture_time[first + 8]) / smp_period));
    vectors[flagged][68:67] = 2'b11;

    fork
      begin
        // Writes of FLOOR_CONTROL, each with its own value, and reads of ID, the first in flight at
        // the first reset. A write that the core may execute after the core reset is recorded.
        writes = 0;
        while (writes == 0 || $realtime < stop_time) begin
          issued = $realtime;
          if (writes % 2 == 0) begin
            ahb_transfer(1'b1, REG_FLOOR_CONTROL, 3'd2, stagger_value(writes / 2), 1'b0, error, data, aborted);
            if (issued > stagger_core_rise && !error) begin
              allowed[writes / 2] = 1'b1;
              if (!aborted) begin
                last_okay = writes / 2;
              end
            end
          end else begin
            ahb_transfer(1'b0, REG_ID, 3'd2, 32'd0, 1'b0, error, data, aborted);
            check(aborted || error || data == ID_VALUE,
                  $sformatf("%s: read of ID during the resets got OKAY with %h", what, data));
          end
          if (writes == 0 && core_fall == 0.0 && jitter <= 2.0) begin
            check(aborted || error, {what, ": access in flight at the core reset got OKAY"});
          end
          writes++;
          bus_step();
        end
      end
      begin
        #(origin + core_fall - $realtime);
        rst_core_n = 1'b0;
        #(RESET_LENGTH);
        rst_core_n = 1'b1;
      end
      begin
        #(origin + other_fall - $realtime);
        if (sample_pair) begin
          rst_smp_n = 1'b0;
        end else begin
          hresetn = 1'b0;
        end
        #(RESET_LENGTH);
        if (sample_pair) begin
          rst_smp_n = 1'b1;
        end else begin
          hresetn = 1'b1;
        end
      end
    join

    // A sample reset well ahead of the core reset flushes the FIFO and closes the open window at once.
    if (sample_pair && other_fall + 2.0 * STAGGER_CLOSE < core_fall) begin
      check(stagger_first_strobe > origin + other_fall && stagger_first_strobe < origin + other_fall + STAGGER_CLOSE,
            $sformatf("%s: window open at rst_smp_n closed %0.3f ns after it, expected within %0.0f ns", what,
                      stagger_first_strobe - origin - other_fall, STAGGER_CLOSE));
    end

    // At once, a read of FLOOR_CONTROL. It holds the reset value or a write that the core took after
    // the core reset, the last that got OKAY or one after it, so a replayed earlier write shows.
    // ERROR is allowed only while the bridge may still see the core reset.
    tries = 0;
    do begin
      error_allowed = $realtime < stagger_core_rise + 4.0 * HCLK_PERIOD;
      ahb_read(REG_FLOOR_CONTROL, data, error);
      check(!error || error_allowed, {what, ": read after the resets got ERROR"});
      tries++;
    end while (error && tries < 4);
    found = -1;
    for (int n = 0; n < STAGGER_WRITES; n++) begin
      if (data == stagger_value(n)) begin
        found = n;
      end
    end
    if (last_okay >= 0) begin
      check(!error && found >= last_okay && allowed[found],
            $sformatf("%s: FLOOR_CONTROL = %h after the resets, expected write %0d or a later one", what, data,
                      last_okay));
    end else begin
      check(!error && (data == FLOOR_CONTROL_RESET || (found >= 0 && allowed[found])),
            $sformatf("%s: FLOOR_CONTROL = %h after the resets, expected %h or a write taken after the core reset",
                      what, data, FLOOR_CONTROL_RESET));
    end
    probe_after_reset(1'b0, data, 32'h0555_0009, 1'b0, what);

    // the stream drains, and every strobe of the cut windows has come
    wait_stream_done();
    repeat (12) begin
      bus_step();
    end
    stagger_on = 1'b0;

    ahb_read(REG_DROP_COUNT, drops, error);
    if (sample_pair) begin
      stagger_drop_bounds(first, origin + other_fall, origin + other_fall + RESET_LENGTH, stagger_core_rise,
                          certain, possible);
    end else begin
      certain = 0;
      possible = 0;
    end
    check(!error && drops[15:0] >= 16'(certain) && drops[15:0] <= 16'(possible),
          $sformatf("%s: DROP_COUNT %0d (%s), expected %0d to %0d", what, drops[15:0], response_text(error),
                    certain, possible));

    // back in service, counting the cut windows decided after the core reset
    expected_window_count = 0;
    expected_malformed_count = stagger_strobes;
    stagger_strobes = 0;
    configure(1, 1'b0);
    decide_window(1, {what, ": window after the resets"});
    check_counts();

    if (error_count > errors_before) begin
      stagger_failed_cases++;
      $display("stagger case failed: %s", what);
    end
  endtask

  // ------------------------------------------------------------------
  // reset_stagger, third pair: rst_smp_n against hresetn, with the core out of reset. The two
  // domains share no state, so every window is decided as configured, the drop count holds
  // exactly the lines dropped in rst_smp_n, and every access the master completes gets OKAY with
  // the register's value and the usual wait states. The core-cycle steps are under half a clk_smp
  // cycle, and the 200 ns span holds a register access of seven hclk cycles many times over. The
  // line captured at the second clk_smp edge after rst_smp_n rises, the first that the sample
  // side writes, opens a window, and a read has its address phase in the first hclk cycle after
  // hresetn's synchronizer releases.

  localparam int PAIR_LEAD_LINES = 8;
  localparam int PAIR_REFERENCE_LINE = 2;
  localparam real PAIR_LEAD = 80.0;
  localparam real PAIR_TAIL = 64.0;
  localparam int PAIR_CUT_MIN = 24;

  // AHB bookkeeping of the pair's cases
  bit pair_ahb_released;
  logic [31:0] pair_floor;
  logic [31:0] pair_floor_late;
  bit pair_late_pending;
  logic [15:0] pair_drops_seen;
  logic [15:0] pair_drops_limit;
  int pair_write_count;
  int pair_wait_limit;
  int pair_worst_waits;

  // FLOOR_CONTROL values of the pair's writes
  function automatic logic [31:0] pair_value(input int n);
    return {5'd0, 11'(12'h100 + n % 1536), 12'd0, 4'd7};
  endfunction

  // line captured at the first clk_smp edge after a moment
  function automatic int pair_line_after(input realtime moment);
    return PAIR_REFERENCE_LINE + int'($floor((moment - capture_time[PAIR_REFERENCE_LINE]) / smp_period)) + 1;
  endfunction

  // Kinds: 0 writes FLOOR_CONTROL, 1 reads it, 2 reads DROP_COUNT. A write that the master
  // abandons in hresetn may or may not have reached the core, and the next read of FLOOR_CONTROL
  // settles which, because the bridge finishes it before it starts another access.
  task automatic pair_access(input int kind, input string what, output bit aborted);
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    string access;
    value = pair_value(pair_write_count);
    case (kind)
      0: begin
        access = $sformatf("write FLOOR_CONTROL = %h", value);
        pair_write_count++;
        ahb_transfer(1'b1, REG_FLOOR_CONTROL, 3'd2, value, 1'b0, error, data, aborted);
      end
      1: begin
        access = "read FLOOR_CONTROL";
        ahb_transfer(1'b0, REG_FLOOR_CONTROL, 3'd2, 32'd0, 1'b0, error, data, aborted);
      end
      default: begin
        access = "read DROP_COUNT";
        ahb_transfer(1'b0, REG_DROP_COUNT, 3'd2, 32'd0, 1'b0, error, data, aborted);
      end
    endcase
    if (aborted) begin
      if (kind == 0) begin
        pair_floor_late = value;
        pair_late_pending = 1'b1;
      end
      return;
    end

    check(!error, $sformatf("%s: %s got ERROR", what, access));
    check(request_waits <= pair_wait_limit, $sformatf("%s: %s took %0d wait states, limit %0d", what, access,
                                                      request_waits, pair_wait_limit));
    pair_worst_waits = (request_waits > pair_worst_waits) ? request_waits : pair_worst_waits;
    case (kind)
      0: begin
        if (!error) begin
          pair_floor = value;
          pair_late_pending = 1'b0;
        end
      end
      1: begin
        check(error || data == pair_floor || (pair_late_pending && data == pair_floor_late),
              $sformatf("%s: %s = %h, expected %h%s", what, access, data, pair_floor,
                        pair_late_pending ? $sformatf(" or the abandoned write's %h", pair_floor_late) : ""));
        if (!error) begin
          if (pair_late_pending && data == pair_floor_late) begin
            pair_floor = data;
          end
          pair_late_pending = 1'b0;
        end
      end
      default: begin
        check(error || (data[15:0] >= pair_drops_seen && data[15:0] <= pair_drops_limit),
              $sformatf("%s: %s = %0d, expected %0d to %0d", what, access, data[15:0], pair_drops_seen,
                        pair_drops_limit));
        if (!error) begin
          pair_drops_seen = data[15:0];
        end
      end
    endcase
  endtask

  task automatic stagger_pair_case(input bit ahb_first, input int step);
    string what;
    string first_reset;
    real offset;
    real ahb_fall;
    real smp_fall;
    real jitter;
    realtime origin;
    realtime reference;
    realtime smp_down;
    realtime later_rise;
    realtime stop_time;
    int first;
    int last;
    int cut;
    int cut_length;
    int windows;
    int rise_line;
    int cut_decision;
    int counted;
    int kind;
    int errors_before;
    bit probed;
    bit aborted;
    bit error;
    logic [31:0] data;
    logic [15:0] drops_before;

    first_reset = "rst_smp_n";
    if (ahb_first) begin
      first_reset = "hresetn";
    end
    offset = -STAGGER_SPAN + real'(step) * core_period;
    what = $sformatf("rst_smp_n against hresetn, %s first, second asserted %0.3f ns after the first's release",
                     first_reset, offset);
    errors_before = error_count;

    // the second reset asserts offset ns after the first one's release
    if (ahb_first) begin
      ahb_fall = 0.0;
      smp_fall = RESET_LENGTH + offset;
    end else begin
      smp_fall = 0.0;
      ahb_fall = RESET_LENGTH + offset;
    end
    if (ahb_fall < 0.0) begin
      smp_fall -= ahb_fall;
      ahb_fall = 0.0;
    end
    if (smp_fall < 0.0) begin
      ahb_fall -= smp_fall;
      smp_fall = 0.0;
    end
    jitter = 0.5 + 0.5 * real'(step % 8);

    // every case starts the stream buffer and the decision list again
    wait_stream_done();
    vector_count = 0;
    next_line = 0;
    lines_presented = 0;
    decision_count = 0;
    strobes_seen = 0;

    // the state the case finds, with the toggles in either state
    ahb_read(REG_FLOOR_CONTROL, pair_floor, error);
    check(!error, {what, ": FLOOR_CONTROL read got ERROR"});
    ahb_read(REG_DROP_COUNT, data, error);
    check(!error, {what, ": DROP_COUNT read got ERROR"});
    drops_before = data[15:0];
    pair_drops_seen = drops_before;
    pair_late_pending = 1'b0;
    pair_ahb_released = 1'b0;
    if (step % 2 == 1) begin
      read_check(REG_ID, ID_VALUE, '1);
    end

    // Idle lead-in lines give the time to lay out the rest of the stream once the reference line
    // is captured, which fixes the capture time of every later line.
    push_idle(PAIR_LEAD_LINES);
    wait_line(PAIR_REFERENCE_LINE);
    ahb_align();
    origin = $realtime + jitter + PAIR_LEAD;
    reference = capture_time[PAIR_REFERENCE_LINE];
    smp_down = origin + smp_fall;
    later_rise = origin + RESET_LENGTH + (ahb_fall > smp_fall ? ahb_fall : smp_fall);
    stop_time = later_rise + PAIR_TAIL;
    cut = pair_line_after(smp_down) - 1;
    rise_line = pair_line_after(smp_down + RESET_LENGTH);

    // windows, then the one rst_smp_n cuts, with any idle lines first
    cut_length = cut - vector_count + 1;
    check(cut_length >= PAIR_CUT_MIN, $sformatf("%s: %0d lines before rst_smp_n", what, cut_length));
    windows = (cut_length - PAIR_CUT_MIN) / TEST_WINDOW;
    cut_length -= windows * TEST_WINDOW;
    if (cut_length >= TEST_WINDOW) begin
      push_idle(cut_length - TEST_WINDOW + 1);
      cut_length = TEST_WINDOW - 1;
    end
    repeat (windows) begin
      push_window(TEST_WINDOW, 1'b1, first, last);
      expect_decision(config_mask(1), 1'b0, '0, 1'b1, last);
      expected_window_count++;
    end
    push_window(cut_length, 1'b0, first, last);
    cut_decision = decision_count;
    expect_decision('0, 1'b0, '0, 1'b0, NO_LINE);
    expected_malformed_count++;

    // The lines right after the fall are idle, because the synchronizers decide their fate. Every
    // valid line from there to the first edge after the rise is dropped and counted, and its flags
    // would make a window of their own if the sample side wrote it.
    push_idle(4);
    counted = 0;
    for (int line = cut + 5; line <= rise_line; line++) begin
      push_line(vector_line(1'b1, line == cut + 5, line == cut + 12, 3'(line % 8), window_sample(line % 8)));
      counted++;
    end
    pair_drops_limit = drops_before + 16'(counted);

    // windows from the first line the sample side writes until after the later release
    do begin
      push_window(TEST_WINDOW, 1'b1, first, last);
      expect_decision(config_mask(1), 1'b0, '0, 1'b1, last);
      expected_window_count++;
    end while (reference + real'(last - PAIR_REFERENCE_LINE) * smp_period < stop_time);

    fork
      begin
        // Writes and reads back to back through both resets, starting with another kind in each
        // case so that every kind meets rst_smp_n. The master abandons the access that meets
        // hresetn, and the next one starts right after the second hclk edge after the rise.
        probed = 1'b0;
        kind = step % 3;
        while ($realtime < stop_time) begin
          pair_access(kind, what, aborted);
          kind = (kind + 1) % 3;
          if (aborted) begin
            check(!probed, {what, ": access abandoned after hresetn's release"});
            wait (pair_ahb_released);
            #(HCLK_DRIVE);
            check(hreadyout === 1'b1, {what, ": hreadyout low in the first hclk cycle after hresetn's release"});
            pair_access(1, {what, ", first cycle after hresetn's release"}, aborted);
            check(!aborted, {what, ": read in the first cycle after hresetn's release ended without response"});
            probed = 1'b1;
          end
          bus_step();
        end
        check(probed, {what, ": no access met hresetn"});
      end
      begin
        #(origin + ahb_fall - $realtime);
        hresetn = 1'b0;
        #(RESET_LENGTH);
        hresetn = 1'b1;
        repeat (2) begin
          @(posedge hclk);
        end
        pair_ahb_released = 1'b1;
      end
      begin
        #(smp_down - $realtime);
        check(strobes_seen == cut_decision, $sformatf("%s: %0d of %0d windows decided at rst_smp_n", what,
                                                      strobes_seen, cut_decision));
        rst_smp_n = 1'b0;
        #(STAGGER_CLOSE);
        check(strobes_seen == cut_decision + 1,
              $sformatf("%s: window open at rst_smp_n not closed within %0.0f ns", what, STAGGER_CLOSE));
        #(RESET_LENGTH - STAGGER_CLOSE);
        rst_smp_n = 1'b1;
      end
    join

    // every window decided, and no strobe after them
    wait_stream_done();
    wait_decisions(decision_count, what);
    repeat (12) begin
      bus_step();
    end

    ahb_read(REG_DROP_COUNT, data, error);
    check(!error && data[15:0] == pair_drops_limit, $sformatf("%s: DROP_COUNT %0d (%s), expected %0d + %0d", what,
                                                              data[15:0], response_text(error), drops_before,
                                                              counted));
    pair_access(1, {what, ", after the resets"}, aborted);
    check_counts();

    if (error_count > errors_before) begin
      stagger_failed_cases++;
      $display("stagger case failed: %s", what);
    end
  endtask

  task automatic run_reset_stagger();
    int cases;
    logic [31:0] data;
    bit error;
    initial_setup();
    stagger_failed_cases = 0;
    cases = 0;
    for (int pair = 0; pair < 2; pair++) begin
      for (int order = 0; order < 2; order++) begin
        for (int step = 0; step < STAGGER_STEPS; step++) begin
          stagger_case(pair == 1, order == 0, step);
          cases++;
        end
      end
    end

    // usual wait states of a register access, with no reset near
    pair_wait_limit = 0;
    for (int i = 0; i < 12; i++) begin
      ahb_read((i % 2 == 0) ? REG_FLOOR_CONTROL : REG_DROP_COUNT, data, error);
      check(!error, "register read before the third pair got ERROR");
      pair_wait_limit = (request_waits > pair_wait_limit) ? request_waits : pair_wait_limit;
      bus_step();
    end
    pair_worst_waits = 0;
    pair_write_count = 0;
    for (int order = 0; order < 2; order++) begin
      for (int step = 0; step < STAGGER_STEPS; step++) begin
        stagger_pair_case(order == 0, step);
        cases++;
      end
    end
    $display("reset_stagger: rst_smp_n against hresetn, %0d wait states with no reset, at most %0d in the cases",
             pair_wait_limit, pair_worst_waits);
    $display("reset_stagger: %0d cases, %0d failed", cases, stagger_failed_cases);
  endtask

  // ------------------------------------------------------------------
  // long_run: lone windows with a floor read in their update, then MALFORMED_COUNT past bit 17

  // Entries 510 and 511 (codebook beam 63) lie in tables 0 and 1, and no update reaches them
  // while every selection is zero.
  function automatic logic [31:0] probe_word(input int entry);
    return 32'h3C00_0000 + 32'(entry);
  endfunction

  task automatic timed_floor_read(input int entry, output int waits);
    logic [31:0] data;
    bit error;
    ahb_read(MEM_FLOOR + 16'(4 * entry), data, error);
    waits = request_waits;
    check(!error && data == probe_word(entry), $sformatf("floor entry %0d = %h (%s), expected %h", entry, data,
                                                         response_text(error), probe_word(entry)));
  endtask

  // A start flag requests a prefetch, so after a window with none behind it the floor update
  // is the only table work. A floor read that meets it may wait the update's cycles longer
  // than one with the decision unit idle, plus one hclk cycle for the phase of the crossing.
  task automatic table_holdoff();
    int first;
    int last;
    int waits;
    int quiet_waits;
    int worst_waits;
    int limit;
    for (int entry = 510; entry < 512; entry++) begin
      write_check(MEM_FLOOR + 16'(4 * entry), probe_word(entry), 1'b0);
    end

    // decision unit idle
    quiet_waits = 0;
    for (int i = 0; i < 8; i++) begin
      timed_floor_read(510 + i % 2, waits);
      quiet_waits = (waits > quiet_waits) ? waits : quiet_waits;
      bus_step();
    end
    limit = quiet_waits + int'($ceil(real'(UPDATE_CYCLES) * core_period / HCLK_PERIOD)) + 1;

    // one lone window for each read offset after its end vector
    worst_waits = 0;
    for (int offset = 0; offset < HOLDOFF_OFFSETS; offset++) begin
      push_window(TEST_WINDOW, 1'b1, first, last);
      expect_decision(config_mask(1), 1'b0, '0, 1'b1, last);
      expected_window_count++;
      wait_line(last);
      repeat (offset) begin
        bus_step();
      end
      timed_floor_read(510 + offset % 2, waits);
      worst_waits = (waits > worst_waits) ? waits : worst_waits;
      check(waits <= limit, $sformatf("floor read %0d hclk cycles after a lone window: %0d wait states, limit %0d",
                                      offset, waits, limit));
      wait_decisions(decision_count, $sformatf("lone window %0d", offset));
      repeat (25) begin
        bus_step();
      end
    end
    $display("floor read wait states: %0d idle, %0d at most after a lone window, limit %0d", quiet_waits,
             worst_waits, limit);
    check_counts();
  endtask

  // Every vector carries both flags, so each one is a malformed window of its own.
  task automatic malformed_flood();
    realtime deadline;
    logic [31:0] drops;
    bit error;
    flood_strobes = 0;
    flood_on = 1'b1;
    flood_left = FLOOD_WINDOWS;
    wait (flood_left == 0);
    deadline = $realtime + 2000.0;
    while (flood_strobes < FLOOD_WINDOWS && $realtime < deadline) begin
      bus_step();
    end
    repeat (50) begin
      bus_step();
    end
    flood_on = 1'b0;
    check(flood_strobes == FLOOD_WINDOWS, $sformatf("%0d strobes for %0d one-vector windows", flood_strobes,
                                                    FLOOD_WINDOWS));
    expected_malformed_count += FLOOD_WINDOWS;
    check_counts();
    ahb_read(REG_DROP_COUNT, drops, error);
    check(!error && drops[15:0] == 16'd0, $sformatf("DROP_COUNT %0d after the one-vector windows", drops[15:0]));
  endtask

  task automatic run_long_run();
    initial_setup();
    table_holdoff();
    malformed_flood();
    decide_window(1, "window after the one-vector windows");
    check_counts();
  endtask

  // ------------------------------------------------------------------
  // test_mode: shift and capture on tclk, then back to functional mode

  localparam real TEST_DRIVE = 1.0;
  localparam int TEST_RESET_PERIODS = 16;
  localparam int VECTOR_SPACING = 4;
  localparam int SHORT_WINDOW = 6;
  localparam int CAPTURE_DELAY = 6;
  localparam int CAPTURE_PERIODS = 4;
  localparam int TEST_WAIT_LIMIT = 400;

  int passed_edges;
  bit scan_en_at_fall;
  int test_strobes;
  int strobe_rises;
  int strobe_edge;
  bit strobe_before;
  logic [511:0] strobe_mask;

  // tclk edges passed to the core and sample registers, those with scan_en high at the falling edge before
  always @(posedge tclk) begin
    if (test_mode && scan_en_at_fall) begin
      passed_edges++;
    end
  end

  // grant strobe in test mode, half a tclk period after each edge
  always @(negedge tclk) begin
    scan_en_at_fall = scan_en;
    if (test_monitor_on) begin
      if (grant_strobe) begin
        if (strobe_before) begin
          fail("grant_strobe high for more than one tclk cycle in shift");
        end
        test_strobes++;
        strobe_edge = passed_edges;
        strobe_mask = grant_mask;
      end
      strobe_before = grant_strobe;
    end
  end

  // strobes that a capture raises and drops between two falling edges of tclk
  always @(posedge grant_strobe) begin
    if (test_monitor_on) begin
      strobe_rises++;
    end
  end

  task automatic tclk_step();
    @(posedge tclk);
    #(TEST_DRIVE);
  endtask

  // Every reset synchronizer runs on tclk in shift, so the minimum of 16 hclk cycles is kept
  // as 16 tclk cycles.
  task automatic test_resets();
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    hresetn = 1'b0;
    repeat (TEST_RESET_PERIODS) begin
      tclk_step();
    end
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) begin
      tclk_step();
    end
  endtask

  task automatic wait_test_strobes(input int count, input string what);
    int cycles;
    cycles = 0;
    while (test_strobes < count && cycles < TEST_WAIT_LIMIT) begin
      tclk_step();
      cycles++;
    end
    check(test_strobes == count && strobe_rises == count,
          $sformatf("%s: %0d strobes sampled and %0d rising edges, expected %0d", what, test_strobes, strobe_rises,
                    count));
  endtask

  // scan_en low for the given tclk periods, changed while tclk is high. With take_vectors, smp_valid
  // is high over the same span, so only the capture pulses of the sample clock can take a vector.
  task automatic capture(input int periods, input bit take_vectors);
    tclk_step();
    scan_en = 1'b0;
    smp_valid = take_vectors;
    repeat (periods) begin
      tclk_step();
    end
    scan_en = 1'b1;
    smp_valid = 1'b0;
  endtask

  // In shift every clock gate is open, so each FIFO entry reloads from the input register at every
  // edge. Each vector is therefore held on the bus, with valid low, until the core has popped it.
  task automatic push_held_window(input int length, output int last);
    logic [71:0] line;
    for (int j = 0; j < length; j++) begin
      line = vector_line(1'b1, j == 0, j == length - 1, 3'(j % 8), 64'd0);
      push_line(line);
      last = vector_count - 1;
      line[69] = 1'b0;
      repeat (VECTOR_SPACING - 1) begin
        push_line(line);
      end
    end
  endtask

  // A malformed window, whose strobe carries a zero mask. The latency counts the edges that reach
  // the core from the capture of the end vector to the strobe, with two for a capture. The capture
  // starts once the end vector has left the FIFO, so only core registers lie on the path then.
  task automatic short_window(input bit with_capture, input string what, output int latency);
    int last;
    int start_edge;
    int strobes;
    strobes = test_strobes;
    push_held_window(SHORT_WINDOW, last);
    expected_malformed_count++;
    wait_line(last);
    #(TEST_DRIVE);
    start_edge = passed_edges;
    if (with_capture) begin
      while (passed_edges < start_edge + CAPTURE_DELAY) begin
        tclk_step();
      end
      capture(CAPTURE_PERIODS, 1'b0);
    end
    wait_test_strobes(strobes + 1, what);
    latency = strobe_edge - start_edge + (with_capture ? 2 : 0);
    check(strobe_mask == '0, $sformatf("%s: malformed window strobed mask %h", what, strobe_mask));
  endtask

  task automatic run_test_mode();
    int reference;
    int latency;
    int last;
    int first;
    logic [31:0] drops;
    bit error;
    passed_edges = 0;
    test_strobes = 0;
    strobe_rises = 0;
    strobe_edge = 0;
    strobe_before = 1'b0;
    strobe_mask = '0;

    // registers away from their reset values, then into shift with every clock running and the
    // resets on tclk
    write_check(REG_WINDOW_LENGTH, 32'd100, 1'b0);
    write_check(REG_FLOOR_CONTROL, 32'h0345_0007, 1'b0);
    monitors_on = 1'b0;
    tclk_step();
    test_mode = 1'b1;
    scan_en = 1'b1;
    bus_on_tclk = 1'b1;
    bus_period = TCLK_PERIOD;
    test_monitor_on = 1'b1;
    repeat (8) begin
      tclk_step();
    end

    test_resets();
    expected_window_count = 0;
    expected_malformed_count = 0;

    // registers and memories on tclk
    read_check(REG_ID, ID_VALUE, '1);
    read_check(REG_WINDOW_LENGTH, WINDOW_LENGTH_RESET, '1);
    read_check(REG_FLOOR_CONTROL, FLOOR_CONTROL_RESET, '1);
    check_counts();
    write_check(REG_WINDOW_LENGTH, TEST_WINDOW, 1'b0);
    write_check(REG_WINDOW_LENGTH, 32'd4097, 1'b1);
    read_check(REG_WINDOW_LENGTH, TEST_WINDOW, '1);
    for (int k = 0; k < SENSING_BEAMS; k++) begin
      write_check(REG_SELECT + 16'(4 * k), 32'(k + 5), 1'b0);
    end
    for (int k = 0; k < SENSING_BEAMS; k++) begin
      read_check(REG_SELECT + 16'(4 * k), 32'(k + 5), 32'hF);
    end
    write_check(MEM_WEIGHT + 16'h0800 + 16'(8 * 9), 32'h1357_9BDF, 1'b0);
    write_check(MEM_WEIGHT + 16'h0800 + 16'(8 * 9 + 4), 32'h2468_ACE0, 1'b0);
    read_check(MEM_WEIGHT + 16'h0800 + 16'(8 * 9), 32'h1357_9BDF, '1);
    read_check(MEM_WEIGHT + 16'h0800 + 16'(8 * 9 + 4), 32'h2468_ACE0, '1);
    write_check(MEM_FLOOR + 16'(4 * 301), 32'h5A01_2345, 1'b0);
    read_check(MEM_FLOOR + 16'(4 * 301), 32'h5A01_2345, '1);

    // a short window with every clock running
    short_window(1'b0, "shift, clocks running", reference);
    check_counts();

    // PLL clocks and hclk stopped: tclk alone
    pll_stopped = 1'b1;
    hclk_stopped = 1'b1;
    repeat (4) begin
      tclk_step();
    end
    write_check(REG_FLOOR_CONTROL, 32'h0400_0003, 1'b0);
    read_check(REG_FLOOR_CONTROL, 32'h0400_0003, '1);
    short_window(1'b0, "shift, tclk alone", latency);
    check(latency == reference,
          $sformatf("short window strobed %0d core edges after its end on tclk alone, %0d with every clock running",
                    latency, reference));
    check_counts();

    // a commit applied by a full window on tclk alone
    write_check(REG_COMMIT, 32'd1, 1'b0);
    read_check(REG_STATUS, 32'd1, 32'h1);
    write_check(REG_SELECT, 32'd2, 1'b1);
    read_check(REG_SELECT, 32'd5, 32'hF);
    push_held_window(TEST_WINDOW, last);
    expected_window_count++;
    wait_line(last);
    wait_test_strobes(test_strobes + 1, "full window on tclk alone");
    read_check(REG_STATUS, 32'd0, 32'h1);
    check_counts();

    // capture, core side: PLL clocks running again and a capture in a short window's close
    pll_stopped = 1'b0;
    repeat (4) begin
      tclk_step();
    end
    check(reference > CAPTURE_DELAY + 4,
          $sformatf("short window strobed %0d core edges after its end, too soon to place a capture", reference));
    short_window(1'b1, "capture in a short window", latency);
    check(latency == reference, $sformatf("core registers took %0d edges in a capture, expected two",
                                          reference - latency + 2));
    check_counts();

    // capture, sample side: every valid vector taken during rst_smp_n is counted as a drop, and
    // smp_valid is high only in the capture, so DROP_COUNT grows by its two clk_smp pulses
    ahb_read(REG_DROP_COUNT, drops, error);
    check(!error, "DROP_COUNT read got ERROR");
    tclk_step();
    rst_smp_n = 1'b0;
    repeat (6) begin
      tclk_step();
    end
    capture(CAPTURE_PERIODS + 2, 1'b1);
    repeat (4) begin
      tclk_step();
    end
    rst_smp_n = 1'b1;
    repeat (4) begin
      tclk_step();
    end
    read_check(REG_DROP_COUNT, drops + 32'd2, 32'hFFFF);

    // back in shift after the captures
    read_check(REG_WINDOW_LENGTH, TEST_WINDOW, '1);
    write_check(REG_FLOOR_CONTROL, 32'h0123_0004, 1'b0);
    read_check(REG_FLOOR_CONTROL, 32'h0123_0004, '1);
    check_counts();
    check(test_strobes == 4 && strobe_rises == 4, $sformatf("%0d strobes in test mode, expected 4", test_strobes));

    // functional mode again, with the resets
    hclk_stopped = 1'b0;
    tclk_step();
    test_monitor_on = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    bus_on_tclk = 1'b0;
    bus_period = HCLK_PERIOD;
    #(TCLK_PERIOD);
    all_resets(RESET_LENGTH);
    previous_mask = grant_mask;
    previous_strobe = 1'b0;
    monitors_on = 1'b1;
    expected_window_count = 0;
    expected_malformed_count = 0;
    probe_after_reset(1'b0, FLOOR_CONTROL_RESET, 32'h0666_000B, 1'b1, "functional mode after test");
    check_reset_values();
    write_check(REG_WINDOW_LENGTH, TEST_WINDOW, 1'b0);
    push_window(SHORT_WINDOW, 1'b1, first, last);
    expect_decision('0, 1'b0, '0, 1'b0, last);
    expected_malformed_count++;
    wait_decisions(decision_count, "functional mode after test");
    check_counts();
  endtask

  // ------------------------------------------------------------------
  // one process per kind of run keeps each compiled coroutine small

  initial begin
    wait (run_started);
    if (test_name == "reset_core") begin
      run_reset_core();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_smp") begin
      run_reset_smp();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_ahb") begin
      run_reset_ahb();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_all") begin
      run_reset_all();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_stagger") begin
      run_reset_stagger();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "long_run") begin
      run_long_run();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "test_mode") begin
      run_test_mode();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (model_run) begin
      run_model_case();
      run_finished = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // main

  initial begin
    clk_core = 1'b0;
    clk_smp = 1'b0;
    hclk = 1'b0;
    tclk = 1'b0;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    hresetn = 1'b1;
    smp_iq = 64'd0;
    smp_subband = 3'd0;
    smp_win_start = 1'b0;
    smp_win_end = 1'b0;
    smp_valid = 1'b0;
    hwdata = 32'd0;
    bus_idle();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    error_count = 0;
    clocks_running = 1'b0;
    monitors_on = 1'b0;
    run_started = 1'b0;
    run_finished = 1'b0;
    vector_count = 0;
    next_line = 0;
    driven_line = -1;
    lines_presented = 0;
    stream_released = 1'b0;
    flood_left = 0;
    flood_on = 1'b0;
    flood_strobes = 0;
    stagger_on = 1'b0;
    stagger_strobes = 0;
    stagger_core_rise = 0.0;
    stagger_first_strobe = 0.0;
    decision_count = 0;
    strobes_seen = 0;
    well_formed_seen = 0;
    worst_latency = 0.0;
    previous_mask = '0;
    previous_strobe = 1'b0;
    core_edge_time = 0.0;
    bus_edge_time = 0.0;
    bus_period = HCLK_PERIOD;
    core_edges_in_reset = 0;
    hclk_edges_in_reset = 0;
    hclk_idle_edges = 0;
    request_pending = 1'b0;
    request_beats = 1;
    crossed_count = 0;
    expected_window_count = 0;
    expected_malformed_count = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    seed = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.941;
    end
    smp_period = NOMINAL_SMP_PERIOD;

    model_run = 1'b0;
    case (test_name)
      "workload", "framing", "commit", "floor", "history", "rmw", "weights", "errors": begin
        model_run = 1'b1;
        load_case();
      end
      "reset_core", "reset_smp", "reset_ahb", "reset_all", "reset_stagger", "long_run", "test_mode": begin
        stream_released = 1'b1;
      end
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase
    if (error_count > 0) begin
      $fatal(1, "run not started");
    end
    $display("run %s, seed %0d, clk_core %0.4f ns, clk_smp %0.4f ns", test_name, seed, core_period, smp_period);

    // watchdog
    watchdog = 100000.0;
    if (model_run) begin
      watchdog = real'(meta[0]) * smp_period * 3.0 + real'(meta[2]) * 200.0 + 50000.0;
      for (int line = 0; line < int'(meta[2]); line++) begin
        if (script[line][103:96] == 8'h06) begin
          watchdog += real'(script[line][95:64]) * HCLK_PERIOD;
        end
      end
    end
    if (test_name == "long_run") begin
      watchdog += real'(FLOOD_WINDOWS) * smp_period * 1.5;
    end
    if (test_name == "reset_stagger") begin
      watchdog += real'(6 * STAGGER_STEPS) * 2000.0;
    end
    fork
      begin
        #(watchdog);
        fail("watchdog expired");
        $fatal(1, "watchdog");
      end
    join_none

    // every clock running from a random phase, then the three resets together
    clk_core = 1'($urandom_range(0, 1));
    clk_smp = 1'($urandom_range(0, 1));
    hclk = 1'($urandom_range(0, 1));
    tclk = 1'($urandom_range(0, 1));
    core_phase = core_period / 2.0 * real'($urandom_range(1, 999)) / 1000.0;
    smp_phase = smp_period / 2.0 * real'($urandom_range(1, 999)) / 1000.0;
    hclk_phase = HCLK_PERIOD / 2.0 * real'($urandom_range(1, 999)) / 1000.0;
    tclk_phase = TCLK_PERIOD / 2.0 * real'($urandom_range(1, 999)) / 1000.0;
    clocks_running = 1'b1;
    #(12.0 + real'($urandom_range(0, 8000)) / 1000.0);
    all_resets(RESET_LENGTH);
    previous_mask = grant_mask;
    check(grant_mask == '0 && grant_strobe == 1'b0, "grant_mask or grant_strobe set after the reset");
    monitors_on = 1'b1;

    run_started = 1'b1;
    wait (run_finished);

    // a strobe left over would show here
    repeat (20) begin
      bus_step();
    end
    check(strobes_seen == decision_count, $sformatf("%0d strobes seen, %0d decisions expected",
                                                    strobes_seen, decision_count));
    if (well_formed_seen > 0) begin
      $display("FIGURE grant_latency_cycles %0.2f", worst_latency);
    end
    if (error_count > 0) begin
      $fatal(1, "%0d failures", error_count);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
