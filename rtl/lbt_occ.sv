// On-chip clock controller for one PLL clock. clk_out follows pll_clk in functional mode and tclk in
// shift, and each capture gets exactly two pll_clk pulses. Each source has its own clock gate, and a gate
// opens only after a synchronizer in its own domain has seen the other gate closed. An AND-OR cell merges
// the two legs, and the output gate, which is closed whenever a leg switches, counts the capture pulses,
// so pll_clk reaches clk_out through three cells.
module lbt_occ (
  input  logic pll_clk,
  input  logic tclk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  // The upper three bits of each code are the grant to the tclk side, the output gate enable and the
  // PLL gate enable, so the gates and the crossing are driven straight from flip-flops.
  localparam logic [4:0] FUNCTIONAL = 5'b011_00;
  localparam logic [4:0] CLOSE      = 5'b000_00;
  localparam logic [4:0] ARMED      = 5'b110_00;
  localparam logic [4:0] SHIFT      = 5'b110_01;
  localparam logic [4:0] TAKE       = 5'b001_00;
  localparam logic [4:0] LAUNCH     = 5'b011_01;
  localparam logic [4:0] CAPTURE    = 5'b011_10;

  logic [4:0] state;
  logic [4:0] state_next;

  logic grant;
  logic output_enable;
  logic pll_enable;
  logic grant_tclk;
  logic tclk_enable;
  logic test_mode_pll;
  logic tclk_open_pll;
  logic scan_en_pll;
  logic tclk_leg;
  logic pll_leg;
  logic merged_clk;

  // tclk side
  lbt_sync u_grant_sync (
    .clk      (tclk),
    .data_in  (grant),
    .data_out (grant_tclk)
  );

  // Registered on the falling edge, so the gate is already closed when this register reads 0 and the
  // PLL side can trust its synchronized copy. A tclk pulse therefore reaches clk_out only if scan_en was
  // high at the falling edge before it.
  always_ff @(negedge tclk) begin
    tclk_enable <= test_mode & scan_en & grant_tclk;
  end

  // PLL side
  lbt_sync u_test_mode_sync (
    .clk      (pll_clk),
    .data_in  (test_mode),
    .data_out (test_mode_pll)
  );

  lbt_sync u_tclk_open_sync (
    .clk      (pll_clk),
    .data_in  (tclk_enable),
    .data_out (tclk_open_pll)
  );

  lbt_sync u_scan_en_sync (
    .clk      (pll_clk),
    .data_in  (scan_en),
    .data_out (scan_en_pll)
  );

  // A capture waits for scan_en low as well as for a closed tclk gate. After a random start, a stale
  // low grant still in u_grant_sync can close the gate during shift, and taking that for a capture
  // request repeats every tclk period.
  // The grant returns right after the two pulses, so shift resumes at the first falling edge of tclk
  // after scan_en rises. scan_en must stay low for four tclk periods, so that the PLL gate has closed
  // and the grant has passed u_grant_sync before then (three suffice without a metastable stage).
  always_comb begin
    case (state)
      FUNCTIONAL: state_next = CLOSE;
      CLOSE:      state_next = tclk_open_pll ? CLOSE : ARMED;
      ARMED:      state_next = tclk_open_pll ? SHIFT : ARMED;
      SHIFT:      state_next = (tclk_open_pll | scan_en_pll) ? SHIFT : TAKE;
      TAKE:       state_next = LAUNCH;
      LAUNCH:     state_next = CAPTURE;
      CAPTURE:    state_next = CLOSE;
      default:    state_next = CLOSE;
    endcase
  end

  always_ff @(posedge pll_clk) begin
    state <= test_mode_pll ? state_next : FUNCTIONAL;
  end

  assign grant = state[4];
  assign output_enable = state[3];
  assign pll_enable = state[2];

  // clock gates and merge
  ICGx1_ASAP7_75t_SL u_tclk_gate (
    .CLK  (tclk),
    .ENA  (tclk_enable),
    .SE   (1'b0),
    .GCLK (tclk_leg)
  );

  ICGx2_ASAP7_75t_SL u_pll_gate (
    .CLK  (pll_clk),
    .ENA  (pll_enable),
    .SE   (1'b0),
    .GCLK (pll_leg)
  );

  // test_mode low blocks the tclk leg here, without waiting for a tclk edge
  AO21x2_ASAP7_75t_SL u_merge (
    .A1 (tclk_leg),
    .A2 (test_mode),
    .B  (pll_leg),
    .Y  (merged_clk)
  );

  ICGx4_ASAP7_75t_SL u_output_gate (
    .CLK  (merged_clk),
    .ENA  (output_enable),
    .SE   (1'b0),
    .GCLK (clk_out)
  );

endmodule
