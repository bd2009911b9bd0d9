// Grant merge and the east-edge grant register with its strobe
module lbt_mask
  import lbt_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        test_enable,

  // decisions in window order
  input  logic                        busy_valid,
  input  logic [PAIRS-1:0]            busy,
  input  logic                        malformed_close,
  input  logic [N_BEAMS*TX_BEAMS-1:0] decision_coverage,

  // east edge
  output logic [GRANT_BITS-1:0]       grant_mask,
  output logic                        grant_strobe
);

  // A malformed close leaves the energy unit in the snapshot's pipeline position, one cycle
  // ahead of a busy vector, so it is delayed by one cycle to keep the windows in order.
  logic malformed_pending;
  logic grant_load;

  assign grant_load = busy_valid | malformed_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      malformed_pending <= 1'b0;
      grant_strobe <= 1'b0;
    end else begin
      malformed_pending <= malformed_close;
      grant_strobe <= grant_load;
    end
  end

  // merge: covered by some sensing beam and by no busy one
  // The reset and the malformed zeros are folded into the per-beam cover term, so each
  // grant bit stays one AND-OR level deep.
  logic                  merge_enable;
  logic [GRANT_BITS-1:0] merged;

  assign merge_enable = busy_valid && !reset;

  for (genvar t = 0; t < TX_BEAMS; t++) begin : g_transmit
    logic [N_BEAMS-1:0] covering;
    logic               granting;

    for (genvar k = 0; k < N_BEAMS; k++) begin : g_covering
      assign covering[k] = decision_coverage[TX_BEAMS*k + t];
    end

    assign granting = merge_enable && (|covering);

    for (genvar s = 0; s < N_SUBBANDS; s++) begin : g_subband
      logic [N_BEAMS-1:0] blocking;

      for (genvar k = 0; k < N_BEAMS; k++) begin : g_block
        assign blocking[k] = covering[k] & busy[N_SUBBANDS*k + s];
      end

      assign merged[N_SUBBANDS*t + s] = granting && !(|blocking);
    end
  end

  // grant register, one clock gate for every eight transmit beams along the edge
  localparam int SLICE_BITS = 64;

  for (genvar g = 0; g < GRANT_BITS / SLICE_BITS; g++) begin : g_grant
    logic grant_clock;

    lbt_clock_gate u_gate (
      .clk         (clk),
      .enable      (grant_load),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (grant_clock)
    );

    always_ff @(posedge grant_clock) begin
      grant_mask[SLICE_BITS*g +: SLICE_BITS] <= merged[SLICE_BITS*g +: SLICE_BITS];
    end
  end

endmodule
