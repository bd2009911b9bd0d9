// Four-state reset simulation of lbt_engine
`timescale 1ns/1fs

module lbt_xprop_tb;

  // clocks, with start phases that keep the edges apart
  localparam real CORE_PERIOD = 0.941;
  localparam real SMP_PERIOD = 2.0345;
  localparam real HCLK_PERIOD = 4.0;
  localparam real TCLK_PERIOD = 10.0;
  localparam real CORE_PHASE = 0.13;
  localparam real SMP_PHASE = 0.41;
  localparam real HCLK_PHASE = 0.77;
  localparam real TCLK_PHASE = 2.9;

  // reset length and check windows
  localparam real RESET_LENGTH = 64.0;

  // The power-up reset is checked from half its length. By then every controller has passed its PLL
  // clock for about 24 ns (from the fourth PLL edge, 8.14 ns for clk_smp) and every reset
  // synchronizer has had far more than its two edges, so the outputs must hold their reset values.
  localparam real IN_RESET_CHECK = RESET_LENGTH / 2.0;

  // After the release we allow two hclk edges for the slowest reset synchronizer and one more for
  // the registered AHB outputs. The controllers settled inside the reset, because test_mode has been
  // low from time zero, so they add nothing here.
  localparam real RELEASE_SETTLE = 3.0 * HCLK_PERIOD;

  localparam real RUN_LIMIT = 5000.0;

  // AHB
  localparam real DRIVE_DELAY = 1.0;
  localparam int WAIT_LIMIT = 64;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam logic [2:0] SIZE_HALF = 3'd1;

  // register map and reset values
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
  localparam logic [15:0] UNMAPPED = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h4C42_5404;
  localparam logic [31:0] WINDOW_LENGTH_RESET = 32'd2048;
  localparam logic [31:0] FLOOR_CONTROL_RESET = 32'h07FF_000A;

  // ports
  logic         clk_core = 1'b0;
  logic         clk_smp = 1'b0;
  logic         hclk = 1'b0;
  logic         tclk = 1'b0;
  logic         rst_core_n;
  logic         rst_smp_n;
  logic         hresetn;
  logic [63:0]  smp_iq;
  logic [2:0]   smp_subband;
  logic         smp_win_start;
  logic         smp_win_end;
  logic         smp_valid;
  logic [511:0] grant_mask;
  logic         grant_strobe;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         test_mode;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  // The bus is idle with hready high, and follows hreadyout only in our own data phases.
  bit data_phase = 1'b0;

  assign hready = data_phase ? hreadyout : 1'b1;

  lbt_engine dut (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .smp_iq        (smp_iq),
    .smp_subband   (smp_subband),
    .smp_win_start (smp_win_start),
    .smp_win_end   (smp_win_end),
    .smp_valid     (smp_valid),
    .grant_mask    (grant_mask),
    .grant_strobe  (grant_strobe),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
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

  // failures
  int failure_count = 0;
  int shown_failures = 0;

  task automatic fail(input string message);
    failure_count++;
    if (shown_failures < 40) begin
      shown_failures++;
      $display("XPROP ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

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

  // output monitor
  // Outputs are sampled at both edges of clk_core and hclk, so every value that an output holds for
  // a cycle of either clock is seen. The last two are the controller outputs. hrdata must be known
  // when a read completes. At other edges an unknown hrdata is only listed, because the bus ignores
  // it then.
  localparam int WATCHED = 8;
  localparam int HRDATA = 5;

  string  watched_name [WATCHED] = '{"grant_mask", "grant_strobe", "hreadyout", "hresp", "scan_out",
                                     "hrdata", "core_clock", "sample_clock"};
  int     samples [WATCHED];
  int     unknown_samples [WATCHED];
  realtime last_unknown [WATCHED];
  bit     checking = 1'b0;
  string  check_phase = "";
  realtime release_time;
  bit     hrdata_was_unknown = 1'b0;
  realtime hrdata_unknown_from;
  int     hrdata_intervals = 0;

  function automatic bit unknown(input logic [511:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic logic [511:0] watched_value(input int index);
    case (index)
      0: return grant_mask;
      1: return 512'(grant_strobe);
      2: return 512'(hreadyout);
      3: return 512'(hresp);
      4: return 512'(scan_out);
      5: return 512'(hrdata);
      6: return 512'(dut.core_clock);
      default: return 512'(dut.sample_clock);
    endcase
  endfunction

  task automatic note_hrdata(input bit is_unknown);
    if (is_unknown && !hrdata_was_unknown) begin
      hrdata_unknown_from = $realtime;
    end
    if (!is_unknown && hrdata_was_unknown) begin
      hrdata_intervals++;
      if (hrdata_intervals <= 5) begin
        $display("hrdata unknown outside a read from %0.3f to %0.3f ns (%s)", hrdata_unknown_from, $realtime,
                 check_phase);
      end
    end
    hrdata_was_unknown = is_unknown;
  endtask

  task automatic sample_outputs(input string edge_name);
    logic [511:0] value;
    bit is_unknown;
    string value_text;
    for (int index = 0; index < WATCHED; index++) begin
      value = watched_value(index);
      is_unknown = unknown(value);
      if (is_unknown) begin
        last_unknown[index] = $realtime;
      end
      if (checking) begin
        samples[index]++;
        if (is_unknown) begin
          unknown_samples[index]++;
        end
        if (index == HRDATA) begin
          note_hrdata(is_unknown);
        end else if (is_unknown && unknown_samples[index] <= 3) begin
          value_text = $sformatf("%0h", value[31:0]);
          if (index == 0) begin
            value_text = $sformatf("%h", value);
          end
          fail($sformatf("%s unknown at %s (%s): %s", watched_name[index], edge_name, check_phase, value_text));
        end else if (is_unknown) begin
          failure_count++;
        end
      end
    end
  endtask

  always @(posedge clk_core) sample_outputs("clk_core rise");
  always @(negedge clk_core) sample_outputs("clk_core fall");
  always @(posedge hclk) sample_outputs("hclk rise");
  always @(negedge hclk) sample_outputs("hclk fall");

  // AHB master, one transfer at a time
  function automatic string response_text(input logic error);
    if (error === 1'b0) begin
      return "OKAY";
    end
    if (error === 1'b1) begin
      return "ERROR";
    end
    return "unknown";
  endfunction

  int transfers = 0;
  int error_responses = 0;
  int reads_completed = 0;
  int hrdata_unknown_reads = 0;
  int mismatches = 0;
  bit trace = 1'b0;

  initial trace = $test$plusargs("trace");

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] data, output logic error, output logic [31:0] read_data);
    int waits;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    haddr = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize = size;

    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = SIZE_WORD;
    hwdata = write ? data : '0;
    data_phase = 1'b1;

    waits = 0;
    error = 1'b1;
    read_data = 'x;
    forever begin
      @(posedge hclk);
      if (hreadyout === 1'b1) begin
        error = hresp;
        read_data = hrdata;
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("transfer at %h not finished after %0d wait states", address, WAIT_LIMIT));
        break;
      end
    end
    #(DRIVE_DELAY);
    data_phase = 1'b0;
    hwdata = '0;

    transfers++;
    if (trace) begin
      $display("transfer %0d at %0.3f ns: %0s %h, %0s, data %h", transfers, $realtime, write ? "write" : "read",
               address, response_text(error), write ? data : read_data);
    end
    if (error !== 1'b0) begin
      error_responses++;
    end
    if (!write && error === 1'b0) begin
      reads_completed++;
      if (unknown(512'(read_data))) begin
        hrdata_unknown_reads++;
        fail($sformatf("hrdata unknown at the read of %h: %h", address, read_data));
      end
    end
  endtask

  // Expected responses: 0 OKAY, 1 ERROR, 2 either (an access at a reset edge)
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;

  task automatic expect_response(input logic [15:0] address, input logic error, input int response);
    if (unknown(512'(error)) || (response != EITHER && error !== 1'(response))) begin
      mismatches++;
      fail($sformatf("access to %h: response %s, expected %s", address, response_text(error),
                     response_text(1'(response))));
    end
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input int response);
    logic error;
    logic [31:0] value;
    ahb_transfer(1'b0, address, SIZE_WORD, '0, error, value);
    expect_response(address, error, response);
    if (error === 1'b0 && value !== expected) begin
      mismatches++;
      fail($sformatf("read of %h: %h, expected %h", address, value, expected));
    end
  endtask

  task automatic write_check(input logic [15:0] address, input logic [31:0] data, input int response);
    logic error;
    logic [31:0] value;
    ahb_transfer(1'b1, address, SIZE_WORD, data, error, value);
    expect_response(address, error, response);
  endtask

  task automatic idle_bus();
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = SIZE_WORD;
    hwdata = '0;
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // reset values and a few writes, all of them known data
  task automatic register_traffic(input string label);
    int first_transfer;
    logic half_error;
    logic [31:0] half_value;
    first_transfer = transfers;
    read_check(REG_ID, ID_VALUE, OKAY);
    read_check(REG_WINDOW_LENGTH, WINDOW_LENGTH_RESET, OKAY);
    read_check(REG_FLOOR_CONTROL, FLOOR_CONTROL_RESET, OKAY);
    read_check(REG_COMMIT, 32'd0, OKAY);
    read_check(REG_STATUS, 32'd0, OKAY);
    read_check(REG_WINDOW_COUNT, 32'd0, OKAY);
    read_check(REG_MALFORMED_COUNT, 32'd0, OKAY);
    read_check(REG_DROP_COUNT, 32'd0, OKAY);
    read_check(REG_SELECT + 16'd12, 32'd0, OKAY);
    read_check(REG_COVERAGE + 16'd28, 32'd0, OKAY);

    write_check(REG_WINDOW_LENGTH, 32'd64, OKAY);
    read_check(REG_WINDOW_LENGTH, 32'd64, OKAY);
    write_check(REG_WINDOW_LENGTH, 32'd5000, ERROR);
    read_check(REG_WINDOW_LENGTH, 32'd64, OKAY);
    write_check(REG_SELECT + 16'd8, 32'd5, OKAY);
    read_check(REG_SELECT + 16'd8, 32'd5, OKAY);
    write_check(REG_COVERAGE + 16'd4, 32'hA5C3_0F01, OKAY);
    read_check(REG_COVERAGE + 16'd4, 32'hA5C3_0F01, OKAY);

    // memories are not reset, so only words written here are read back
    write_check(MEM_FLOOR + 16'h0104, 32'h2A01_8000, OKAY);
    read_check(MEM_FLOOR + 16'h0104, 32'h2A01_8000, OKAY);
    write_check(MEM_WEIGHT + 16'h0418, 32'h1122_3344, OKAY);
    write_check(MEM_WEIGHT + 16'h041C, 32'h5566_7788, OKAY);
    read_check(MEM_WEIGHT + 16'h0418, 32'h1122_3344, OKAY);
    read_check(MEM_WEIGHT + 16'h041C, 32'h5566_7788, OKAY);

    read_check(UNMAPPED, 32'd0, ERROR);
    write_check(MEM_HISTORY, 32'd1, ERROR);
    write_check(REG_ID, 32'd1, ERROR);
    ahb_transfer(1'b0, REG_ID, SIZE_HALF, '0, half_error, half_value);
    expect_response(REG_ID, half_error, ERROR);
    $display("%s: %0d transfers", label, transfers - first_transfer);
  endtask

  // reset length, counted from the last assertion
  realtime asserted_at;

  task automatic wait_until(input real length);
    realtime elapsed;
    elapsed = $realtime - asserted_at;
    if (elapsed < length) begin
      #(length - elapsed);
    end
  endtask

  // sequence
  int      reset_runs = 0;
  realtime run_end;

  task automatic reset_done(input string label);
    reset_runs++;
    $display("%s: asserted from %0.3f to %0.3f ns, checked throughout", label, asserted_at, $realtime);
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    hresetn = 1'b0;
    asserted_at = $realtime;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    smp_iq = '0;
    smp_subband = '0;
    smp_win_start = 1'b0;
    smp_win_end = 1'b0;
    smp_valid = 1'b0;
    idle_bus();
    for (int index = 0; index < WATCHED; index++) begin
      samples[index] = 0;
      unknown_samples[index] = 0;
      last_unknown[index] = -1.0;
    end

    // power-up: all three resets together for the minimum length
    #(IN_RESET_CHECK);
    check_phase = "power-up reset";
    checking = 1'b1;
    #(RESET_LENGTH - IN_RESET_CHECK);
    checking = 1'b0;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    hresetn = 1'b1;
    release_time = $realtime;
    reset_runs++;
    #(RELEASE_SETTLE);
    check_phase = "after power-up";
    checking = 1'b1;
    $display("power-up reset: %0.3f ns, released at %0.3f ns, checked from %0.3f ns in reset and from %0.3f ns after",
             RESET_LENGTH, release_time, IN_RESET_CHECK, release_time + RELEASE_SETTLE);
    wait_hclk(4);
    register_traffic("after power-up");

    // core reset alone, with an access during it and one in the first cycle after it
    check_phase = "rst_core_n alone";
    #(0.37);
    rst_core_n = 1'b0;
    asserted_at = $realtime;
    wait_hclk(4);
    read_check(REG_ID, ID_VALUE, ERROR);
    wait_until(RESET_LENGTH);
    rst_core_n = 1'b1;
    reset_done("rst_core_n alone");
    read_check(REG_ID, ID_VALUE, EITHER);
    check_phase = "after rst_core_n";
    wait_hclk(4);
    register_traffic("after rst_core_n");

    // sample reset alone
    check_phase = "rst_smp_n alone";
    #(0.61);
    rst_smp_n = 1'b0;
    asserted_at = $realtime;
    read_check(REG_DROP_COUNT, 32'd0, OKAY);
    read_check(REG_SELECT + 16'd8, 32'd5, OKAY);
    wait_until(RESET_LENGTH);
    rst_smp_n = 1'b1;
    reset_done("rst_smp_n alone");
    check_phase = "after rst_smp_n";
    read_check(REG_DROP_COUNT, 32'd0, OKAY);
    wait_hclk(4);
    read_check(REG_WINDOW_LENGTH, 32'd64, OKAY);
    read_check(MEM_FLOOR + 16'h0104, 32'h2A01_8000, OKAY);

    // AHB reset alone, with an access in the first cycle after it, while the registers keep their values
    check_phase = "hresetn alone";
    wait_hclk(2);
    #(1.9);
    hresetn = 1'b0;
    asserted_at = $realtime;
    wait_until(RESET_LENGTH);
    hresetn = 1'b1;
    reset_done("hresetn alone");
    read_check(REG_SELECT + 16'd8, 32'd5, OKAY);
    check_phase = "after hresetn";
    read_check(REG_WINDOW_LENGTH, 32'd64, OKAY);
    write_check(REG_WINDOW_LENGTH, 32'd128, OKAY);
    read_check(REG_WINDOW_LENGTH, 32'd128, OKAY);
    read_check(MEM_WEIGHT + 16'h041C, 32'h5566_7788, OKAY);

    wait_hclk(16);
    run_end = $realtime;
    report();
    $finish;
  end

  initial begin
    #(RUN_LIMIT);
    $display("XPROP ERROR: the sequence did not finish by %0.1f ns", RUN_LIMIT);
    $display("XPROP FAIL");
    $fatal(1);
  end

  // summary
  task automatic report();
    bit passed;
    string last_text;
    passed = failure_count == 0;
    $display("checked from %0.3f to %0.3f ns in the power-up reset and from %0.3f to %0.3f ns after it",
             IN_RESET_CHECK, RESET_LENGTH, release_time + RELEASE_SETTLE, run_end);
    for (int index = 0; index < WATCHED; index++) begin
      if (samples[index] == 0) begin
        passed = 1'b0;
        $display("XPROP ERROR: %s was never sampled", watched_name[index]);
      end
      last_text = "never";
      if (last_unknown[index] >= 0.0) begin
        last_text = $sformatf("%0.3f ns", last_unknown[index]);
      end
      if (index == HRDATA) begin
        last_text = {last_text, ", listed only"};
      end
      $display("output %-12s samples %6d  unknown %4d  last unknown at %s", watched_name[index], samples[index],
               unknown_samples[index], last_text);
    end
    $display("resets: power-up with all three, then rst_core_n, rst_smp_n and hresetn alone, %0d runs of %0.1f ns",
             reset_runs, RESET_LENGTH);
    $display("transfers %0d, ERROR responses %0d, reads completed %0d, hrdata unknown at %0d, response or value mismatches %0d",
             transfers, error_responses, reads_completed, hrdata_unknown_reads, mismatches);
    if (reset_runs != 4 || transfers == 0 || reads_completed == 0) begin
      passed = 1'b0;
      $display("XPROP ERROR: the sequence is incomplete");
    end
    if (hrdata_was_unknown) begin
      $display("hrdata unknown outside a read from %0.3f ns to the end", hrdata_unknown_from);
    end
    if (hrdata_intervals > 5) begin
      $display("hrdata unknown outside a read in %0d intervals, the first five listed", hrdata_intervals);
    end
    if (failure_count > shown_failures) begin
      $display("%0d more errors not shown", failure_count - shown_failures);
    end
    if (passed) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
      $fatal(1);
    end
  endtask

endmodule
