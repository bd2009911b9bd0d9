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

endmodule
