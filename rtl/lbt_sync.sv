// Flip-flop synchronizer without reset, first stage stage1 and last stage stage_last
module lbt_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage_last;

  always_ff @(posedge clk) begin
    stage1 <= data_in;
  end

  // stages between the first and the last, when more than two are asked for
  if (STAGES > 2) begin : g_middle
    logic [WIDTH-1:0] stage_middle [STAGES-2];

    always_ff @(posedge clk) begin
      stage_middle[0] <= stage1;
      for (int i = 1; i < STAGES - 2; i++) begin
        stage_middle[i] <= stage_middle[i-1];
      end
      stage_last <= stage_middle[STAGES-3];
    end
  end else begin : g_direct
    always_ff @(posedge clk) begin
      stage_last <= stage1;
    end
  end

  assign data_out = stage_last;

endmodule
