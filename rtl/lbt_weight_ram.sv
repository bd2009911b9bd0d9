// Weight bank, one fakeram7_128x64: read data follows the read edge and holds until the next access
module lbt_weight_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro's view charges energy on every clock edge, so its clock runs only in the cycles in
  // which it is selected. In shift the gate is open like every other, since the engine runs on tclk.
  logic ram_clk;

  lbt_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram7_128x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
