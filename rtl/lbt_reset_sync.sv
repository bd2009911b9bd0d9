// Reset synchronizer, asynchronous active-low input to synchronous active-high reset
module lbt_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  // reset_n_stage1 samples the raw input and is left out of scan
  logic reset_n_stage1;
  logic reset_n_stage2;

  always_ff @(posedge clk) begin
    reset_n_stage1 <= reset_n_in;
    reset_n_stage2 <= reset_n_stage1;
  end

  assign reset = ~reset_n_stage2;

endmodule
