// Scan shift simulation of the stitched lbt_engine netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS and PROBES, written with the netlist
  `include "scan_sizes.svh"

  // clocks, with start phases that keep the edges apart
  localparam real CORE_PERIOD = 0.941;
  localparam real SMP_PERIOD = 2.0345;
  localparam real HCLK_PERIOD = 4.0;
  localparam real TCLK_PERIOD = 10.0;
  localparam real CORE_PHASE = 0.13;
  localparam real SMP_PHASE = 0.41;
  localparam real HCLK_PHASE = 0.77;
  localparam real TCLK_PHASE = 2.9;

  // Inputs change at 40% of the tclk period, inside its high phase, and scan_out is read just before
  // the next rising edge.
  localparam real DRIVE_DELAY = 4.0;
  localparam real SAMPLE_DELAY = 9.0;

  // sequence
  localparam real RESET_LENGTH = 100.0;
  localparam int TEST_MODE_CYCLES = 4;
  localparam int SETTLE_CYCLES = 16;
  localparam int MARGIN = 8;
  localparam int PATTERN_CYCLES = 32;
  localparam int RANDOM_EXTRA = 64;
  localparam int MAX_CYCLES = 16384;
  localparam int SHOWN_ERRORS = 20;

  // ports
  logic                clk_core = 1'b0;
  logic                clk_smp = 1'b0;
  logic                hclk = 1'b0;
  logic                tclk = 1'b0;
  logic                rst_core_n = 1'b0;
  logic                rst_smp_n = 1'b0;
  logic                hresetn = 1'b0;
  logic                test_mode = 1'b0;
  logic                scan_en = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic [511:0]        grant_mask;
  logic                grant_strobe;
  logic [31:0]         hrdata;
  logic                hreadyout;
  logic                hresp;

  lbt_engine dut (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .smp_iq        (64'd0),
    .smp_subband   (3'd0),
    .smp_win_start (1'b0),
    .smp_win_end   (1'b0),
    .smp_valid     (1'b0),
    .grant_mask    (grant_mask),
    .grant_strobe  (grant_strobe),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (1'b0),
    .haddr         (16'd0),
    .htrans        (2'b00),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .tclk          (tclk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // chain list and a probe on every listed flop
  string chain_domain [CHAINS];
  int    chain_length [CHAINS];
  logic  chain_parity [CHAINS];
  int    probe_chain [PROBES];
  int    probe_position [PROBES];
  wire   probe [PROBES];

  `include "scan_table.svh"

  // clocks
  initial begin
    #(CORE_PHASE);
    forever begin
      clk_core = ~clk_core;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #(SMP_PHASE);
    forever begin
      clk_smp = ~clk_smp;
      #(SMP_PERIOD / 2.0);
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever begin
      hclk = ~hclk;
      #(HCLK_PERIOD / 2.0);
    end
  end

  initial begin
    #(TCLK_PHASE);
    forever begin
      tclk = ~tclk;
      #(TCLK_PERIOD / 2.0);
    end
  end

  // stimulus
  // Every chain gets flush zeros, a walking one, 0011 runs at a phase of its own, a random word longer
  // than the longest chain and a fill of ones that shifts the word out. The bit of cycle c is captured
  // at the rising edge that ends the cycle, so scan_out in cycle c shows the bit of cycle c - length.
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  int longest;
  int walk_cycle;
  int pattern_start;
  int random_start;
  int fill_start;
  int total_cycles;
  int seed;

  task automatic build_stimulus();
    logic [31:0] state [CHAINS];

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      state[chain] = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101) ^ (32'(chain + 1) * 32'h85EB_CA6B);
    end
    walk_cycle = longest + MARGIN;
    pattern_start = walk_cycle + 1 + MARGIN;
    random_start = pattern_start + PATTERN_CYCLES;
    fill_start = random_start + longest + RANDOM_EXTRA;
    total_cycles = fill_start + longest + MARGIN;

    for (int cycle = 0; cycle < total_cycles && cycle < MAX_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < pattern_start) begin
          stimulus[cycle][chain] = (cycle == walk_cycle);
        end else if (cycle < random_start) begin
          stimulus[cycle][chain] = ((cycle - pattern_start + chain) >> 1) & 1;
        end else if (cycle < fill_start) begin
          state[chain] ^= state[chain] << 13;
          state[chain] ^= state[chain] >> 17;
          state[chain] ^= state[chain] << 5;
          stimulus[cycle][chain] = state[chain][0];
        end else begin
          stimulus[cycle][chain] = 1'b1;
        end
      end
    end
  endtask

  // flop probes
  // While the random word fills every chain, the flop at position p (from 1 at scan_in) must show the
  // bit shifted in p cycles earlier, inverted p times. This ties the listed order to the netlist.
  int flop_errors [CHAINS];
  int probe_checks = 0;
  int shown = 0;

  task automatic check_probes(input int cycle);
    logic expected;
    for (int index = 0; index < PROBES; index++) begin
      expected = stimulus[cycle - probe_position[index]][probe_chain[index]] ^ probe_position[index][0];
      probe_checks++;
      if (probe[index] !== expected) begin
        flop_errors[probe_chain[index]]++;
        if (shown < SHOWN_ERRORS) begin
          shown++;
          $display("SCAN ERROR flop chain %0d position %0d cycle %0d: expected %b, got %b", probe_chain[index],
                   probe_position[index], cycle, expected, probe[index]);
        end
      end
    end
  endtask

  // shift
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    build_stimulus();
    if (total_cycles > MAX_CYCLES) begin
      $display("SCAN ERROR %0d shift cycles needed, the testbench holds %0d", total_cycles, MAX_CYCLES);
      $display("SCAN FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      flop_errors[chain] = 0;
    end

    // All three resets are asserted together for longer than the specification's minimum while the
    // clocks run in functional mode, then released together.
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    hresetn = 1'b1;

    // The PLL clocks keep running, because each controller reaches its shift state on them. The tclk
    // pulse in which scan_en rises is not passed, so the count starts only after the settle cycles.
    @(posedge tclk);
    #(DRIVE_DELAY);
    test_mode = 1'b1;
    repeat (TEST_MODE_CYCLES) @(posedge tclk);
    #(DRIVE_DELAY);
    scan_en = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge tclk);

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      #(DRIVE_DELAY);
      scan_in = stimulus[cycle];
      #(SAMPLE_DELAY - DRIVE_DELAY);
      observed[cycle] = scan_out;
      if (cycle >= random_start + longest && cycle < fill_start) begin
        check_probes(cycle);
      end
      @(posedge tclk);
    end

    report();
    $finish;
  end

  // verdict
  task automatic report();
    int failed_chains = 0;
    int flop_count = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = chain_length[chain];
      logic parity = chain_parity[chain];
      logic background;
      int measured = 0;
      logic measured_parity = 1'bx;
      int compared = 0;
      int mismatches = 0;
      int first_mismatch = -1;
      bit pass;
      string first;
      string verdict;

      // walking one: the length is the delay to the first change, the parity the flushed level
      background = observed[walk_cycle][chain];
      for (int cycle = walk_cycle + 1; cycle <= walk_cycle + longest + MARGIN && measured == 0; cycle++) begin
        if (observed[cycle][chain] !== background) begin
          measured = cycle - walk_cycle;
          if (observed[cycle][chain] === ~background) begin
            measured_parity = background;
          end
        end
      end

      for (int cycle = length; cycle < total_cycles; cycle++) begin
        compared++;
        if (observed[cycle][chain] !== (stimulus[cycle - length][chain] ^ parity)) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = cycle;
          end
        end
      end

      pass = measured == length && measured_parity === parity && mismatches == 0 && flop_errors[chain] == 0;
      failed_chains += !pass;
      flop_count += length;
      first = "";
      if (first_mismatch >= 0) begin
        first = $sformatf(" (first in cycle %0d)", first_mismatch);
      end
      verdict = "FAILED";
      if (pass) begin
        verdict = "ok";
      end
      $display("chain %2d %-8s length %3d parity %b, measured %3d parity %b, scan_out mismatches %0d of %0d%s, flop errors %0d, %s",
               chain, chain_domain[chain], length, parity, measured, measured_parity, mismatches, compared, first,
               flop_errors[chain], verdict);
    end
    $display("shift cycles %0d, flops %0d, flop probe checks %0d, seed %0d", total_cycles, flop_count, probe_checks, seed);
    if (failed_chains == 0 && probe_checks > 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
  endtask

endmodule
