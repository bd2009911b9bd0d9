module lbt_engine
  import lbt_pkg::*;
(
  // sample bus, west edge
  input  logic                   clk_smp,
  input  logic                   rst_smp_n,
  input  logic [IQ_BITS-1:0]     smp_iq,
  input  logic [2:0]             smp_subband,
  input  logic                   smp_win_start,
  input  logic                   smp_win_end,
  input  logic                   smp_valid,

  // grant mask, east edge
  output logic [GRANT_BITS-1:0]  grant_mask,
  output logic                   grant_strobe,

  // AHB-Lite slave, north edge
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [15:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,

  // core clock, reset and test, south edge
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   tclk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // clocks
  logic core_clock;
  logic sample_clock;
  logic ahb_clock;

  lbt_occ u_occ_core (
    .pll_clk   (clk_core),
    .tclk      (tclk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_clock)
  );

  lbt_occ u_occ_smp (
    .pll_clk   (clk_smp),
    .tclk      (tclk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (sample_clock)
  );

  lbt_clock_mux u_hclk_mux (
    .clk0    (hclk),
    .clk1    (tclk),
    .select  (test_mode),
    .clk_out (ahb_clock)
  );

  // resets, each synchronized in its own domain and observed where another domain reacts
  logic core_reset;
  logic sample_reset;
  logic ahb_reset;
  logic core_sample_reset;
  logic sample_core_reset;
  logic ahb_core_reset;
  logic core_ahb_reset;

  lbt_reset_sync u_reset_core (
    .clk        (core_clock),
    .reset_n_in (rst_core_n),
    .reset      (core_reset)
  );

  lbt_reset_sync u_reset_smp (
    .clk        (sample_clock),
    .reset_n_in (rst_smp_n),
    .reset      (sample_reset)
  );

  lbt_reset_sync u_reset_ahb (
    .clk        (ahb_clock),
    .reset_n_in (hresetn),
    .reset      (ahb_reset)
  );

  lbt_reset_sync u_reset_smp_in_core (
    .clk        (core_clock),
    .reset_n_in (rst_smp_n),
    .reset      (core_sample_reset)
  );

  lbt_reset_sync u_reset_core_in_smp (
    .clk        (sample_clock),
    .reset_n_in (rst_core_n),
    .reset      (sample_core_reset)
  );

  lbt_reset_sync u_reset_core_in_ahb (
    .clk        (ahb_clock),
    .reset_n_in (rst_core_n),
    .reset      (ahb_core_reset)
  );

  lbt_reset_sync u_reset_ahb_in_core (
    .clk        (core_clock),
    .reset_n_in (hresetn),
    .reset      (core_ahb_reset)
  );

  // sample FIFO
  logic               pop_valid;
  logic [IQ_BITS-1:0] pop_iq;
  logic [2:0]         pop_subband;
  logic               pop_start;
  logic               pop_end;
  logic               pop_gap;
  logic               flush;
  logic [15:0]        drop_count;

  lbt_sample_fifo u_fifo (
    .clk_smp        (sample_clock),
    .smp_reset      (sample_reset),
    .smp_core_reset (sample_core_reset),
    .smp_iq         (smp_iq),
    .smp_subband    (smp_subband),
    .smp_win_start  (smp_win_start),
    .smp_win_end    (smp_win_end),
    .smp_valid      (smp_valid),
    .clk            (core_clock),
    .reset          (core_reset),
    .core_smp_reset (core_sample_reset),
    .test_enable    (scan_en),
    .pop_valid      (pop_valid),
    .pop_iq         (pop_iq),
    .pop_subband    (pop_subband),
    .pop_start      (pop_start),
    .pop_end        (pop_end),
    .pop_gap        (pop_gap),
    .flush          (flush),
    .drop_count     (drop_count)
  );

  // beamformer and energy
  logic [12:0]                  window_length;
  logic [N_BEAMS*4-1:0]         active_select;
  logic                         window_start;
  logic                         window_close_ok;
  logic                         weight_request;
  logic                         weight_write;
  logic [1:0]                   weight_bank;
  logic [6:0]                   weight_address;
  logic [63:0]                  weight_write_data;
  logic                         weight_done;
  logic [63:0]                  weight_read_data;
  logic [N_BEAMS*BEAM_BITS-1:0] beam_i;
  logic [N_BEAMS*BEAM_BITS-1:0] beam_q;
  logic                         tag_accumulate;
  logic                         tag_first;
  logic [2:0]                   tag_subband;
  logic                         tag_close_previous;
  logic                         tag_close_ok;
  logic                         tag_close_malformed;
  logic                         snapshot_valid;
  logic [PAIRS*ACC_BITS-1:0]    snapshot_energy;
  logic                         malformed_close;

  lbt_beamformer u_beamformer (
    .clk                 (core_clock),
    .reset               (core_reset),
    .test_enable         (scan_en),
    .pop_valid           (pop_valid),
    .pop_iq              (pop_iq),
    .pop_subband         (pop_subband),
    .pop_start           (pop_start),
    .pop_end             (pop_end),
    .pop_gap             (pop_gap),
    .flush               (flush),
    .window_length       (window_length),
    .active_select       (active_select),
    .window_start        (window_start),
    .window_close_ok     (window_close_ok),
    .weight_request      (weight_request),
    .weight_write        (weight_write),
    .weight_bank         (weight_bank),
    .weight_address      (weight_address),
    .weight_write_data   (weight_write_data),
    .weight_done         (weight_done),
    .weight_read_data    (weight_read_data),
    .beam_i              (beam_i),
    .beam_q              (beam_q),
    .tag_accumulate      (tag_accumulate),
    .tag_first           (tag_first),
    .tag_subband         (tag_subband),
    .tag_close_previous  (tag_close_previous),
    .tag_close_ok        (tag_close_ok),
    .tag_close_malformed (tag_close_malformed)
  );

  lbt_energy u_energy (
    .clk                 (core_clock),
    .reset               (core_reset),
    .test_enable         (scan_en),
    .beam_i              (beam_i),
    .beam_q              (beam_q),
    .tag_accumulate      (tag_accumulate),
    .tag_first           (tag_first),
    .tag_subband         (tag_subband),
    .tag_close_previous  (tag_close_previous),
    .tag_close_ok        (tag_close_ok),
    .tag_close_malformed (tag_close_malformed),
    .snapshot_valid      (snapshot_valid),
    .snapshot_energy     (snapshot_energy),
    .malformed_close     (malformed_close)
  );

  // decision and grant mask
  logic [N_BEAMS*4-1:0]        decision_select;
  logic [N_BEAMS*TX_BEAMS-1:0] decision_coverage;
  logic [3:0]                  floor_shift;
  logic [10:0]                 floor_ceiling;
  logic                        busy_valid;
  logic [PAIRS-1:0]            busy;
  logic                        memory_request;
  logic                        memory_write;
  logic                        memory_history;
  logic [1:0]                  memory_bank;
  logic [7:0]                  memory_row;
  logic [1:0]                  memory_word;
  logic [31:0]                 memory_write_data;
  logic                        memory_done;
  logic [31:0]                 memory_read_data;

  lbt_decision u_decision (
    .clk               (core_clock),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .window_start      (window_start),
    .window_close_ok   (window_close_ok),
    .snapshot_valid    (snapshot_valid),
    .snapshot_energy   (snapshot_energy),
    .active_select     (active_select),
    .decision_select   (decision_select),
    .floor_shift       (floor_shift),
    .floor_ceiling     (floor_ceiling),
    .busy_valid        (busy_valid),
    .busy              (busy),
    .memory_request    (memory_request),
    .memory_write      (memory_write),
    .memory_history    (memory_history),
    .memory_bank       (memory_bank),
    .memory_row        (memory_row),
    .memory_word       (memory_word),
    .memory_write_data (memory_write_data),
    .memory_done       (memory_done),
    .memory_read_data  (memory_read_data)
  );

  lbt_mask u_mask (
    .clk               (core_clock),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .busy_valid        (busy_valid),
    .busy              (busy),
    .malformed_close   (malformed_close),
    .decision_coverage (decision_coverage),
    .grant_mask        (grant_mask),
    .grant_strobe      (grant_strobe)
  );

  // registers and the AHB bridge
  logic        access_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [2:0]  access_size;
  logic [31:0] access_write_data;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_read_data;

  lbt_regfile u_regfile (
    .clk               (core_clock),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_size       (access_size),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data),
    .window_start      (window_start),
    .window_close_ok   (window_close_ok),
    .snapshot_valid    (snapshot_valid),
    .malformed_close   (malformed_close),
    .drop_count        (drop_count),
    .window_length     (window_length),
    .floor_shift       (floor_shift),
    .floor_ceiling     (floor_ceiling),
    .active_select     (active_select),
    .decision_select   (decision_select),
    .decision_coverage (decision_coverage),
    .weight_request    (weight_request),
    .weight_write      (weight_write),
    .weight_bank       (weight_bank),
    .weight_address    (weight_address),
    .weight_write_data (weight_write_data),
    .weight_done       (weight_done),
    .weight_read_data  (weight_read_data),
    .memory_request    (memory_request),
    .memory_write      (memory_write),
    .memory_history    (memory_history),
    .memory_bank       (memory_bank),
    .memory_row        (memory_row),
    .memory_word       (memory_word),
    .memory_write_data (memory_write_data),
    .memory_done       (memory_done),
    .memory_read_data  (memory_read_data)
  );

  lbt_ahb_bridge u_bridge (
    .hclk              (ahb_clock),
    .ahb_reset         (ahb_reset),
    .ahb_core_reset    (ahb_core_reset),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .clk               (core_clock),
    .reset             (core_reset),
    .core_ahb_reset    (core_ahb_reset),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_size       (access_size),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data)
  );

  // Scan chains are stitched after placement, which replaces this tie.
  assign scan_out = '0;

endmodule
