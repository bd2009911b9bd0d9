// Energy of every sensing beam and subband over a window, and the snapshot taken when a window closes.
// Each beam output is squared in two stages (both squares reduced to carry-save form, then added) and added to
// the accumulator of its subband. The first vector of a window loads the beam's eight accumulators, and a
// well-formed close copies all of them into the snapshot register. Odd beams run one cycle behind even beams,
// so the tags that arrive with the even beams are delayed once more for them.
module lbt_energy
  import lbt_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,

  // from the beamformer
  input  logic [N_BEAMS*BEAM_BITS-1:0] beam_i,
  input  logic [N_BEAMS*BEAM_BITS-1:0] beam_q,
  input  logic                         tag_accumulate,
  input  logic                         tag_first,
  input  logic [2:0]                   tag_subband,
  input  logic                         tag_close_previous,
  input  logic                         tag_close_ok,
  input  logic                         tag_close_malformed,

  output logic                         snapshot_valid,
  output logic [PAIRS*ACC_BITS-1:0]    snapshot_energy,
  output logic                         malformed_close
);

  localparam int TAG_BITS = 8;

  // In y * y the cross terms with the sign bit have negative weight. They enter the array inverted, and the
  // constant adds their weights back with a minus sign, for both squares.
  function automatic logic [ENERGY_BITS-1:0] square_constant();
    logic [ENERGY_BITS-1:0] constant;
    constant = '0;
    for (int part = 0; part < 2; part++) begin
      for (int i = 0; i < BEAM_BITS - 1; i++) begin
        constant = constant - (ENERGY_BITS'(1) << (i + BEAM_BITS));
      end
    end
    return constant;
  endfunction

  localparam logic [ENERGY_BITS-1:0] SQUARE_CONSTANT = square_constant();

  // Bits of column c of both squares, in a fixed order: y[i] of the diagonal at c = 2i, y[i] & y[j] with
  // i < j at c = i + j + 1, then the constant bit. The code is 1024 * part + 32 * i + j, or -2 for the
  // constant and -1 past the last bit.
  function automatic int square_bit(input int column, input int index);
    int count;
    int code;
    count = 0;
    code = -1;
    for (int part = 0; part < 2; part++) begin
      for (int i = 0; i < BEAM_BITS; i++) begin
        for (int j = i; j < BEAM_BITS; j++) begin
          if ((i == j && column == 2 * i) || (i != j && column == i + j + 1)) begin
            if (count == index) begin
              code = 1024 * part + 32 * i + j;
            end
            count++;
          end
        end
      end
    end
    if (SQUARE_CONSTANT[column] && count == index) begin
      code = -2;
    end
    return code;
  endfunction

  function automatic int square_height();
    int height;
    height = 0;
    for (int c = 0; c < ENERGY_BITS; c++) begin
      for (int r = 0; r < 2 * BEAM_BITS + 1; r++) begin
        if (square_bit(c, r) != -1 && r + 1 > height) begin
          height = r + 1;
        end
      end
    end
    return height;
  endfunction

  function automatic int live_rows(input int rows, input int level);
    int count;
    count = rows;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(input int rows);
    int level;
    level = 0;
    while (live_rows(rows, level) > 2) begin
      level++;
    end
    return level;
  endfunction

  // Rows are filled column by column from the bottom, so the tree depth follows the tallest column
  localparam int SQUARE_ROWS = square_height();
  localparam int LEVELS = tree_levels(SQUARE_ROWS);

  // Tags, index n valid n + 1 cycles after the even beam outputs
  logic [3:0][TAG_BITS-1:0] tag_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_delay <= '0;
    end else begin
      tag_delay[0] <= {tag_accumulate, tag_first, tag_subband, tag_close_previous, tag_close_ok, tag_close_malformed};
      tag_delay[3:1] <= tag_delay[2:0];
    end
  end

  // Accumulate controls of even and odd beams, with the subband decoded one cycle ahead because it fans out to
  // every accumulator bit of its beams
  logic [1:0] lane_accumulate;
  logic [1:0] lane_first;
  logic [1:0][N_SUBBANDS-1:0] lane_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_accumulate <= '0;
      lane_first <= '0;
      lane_select <= '0;
    end else begin
      lane_accumulate <= {tag_delay[1][7], tag_delay[0][7]};
      lane_first <= {tag_delay[1][6], tag_delay[0][6]};
      lane_select[0] <= N_SUBBANDS'(1) << tag_delay[0][5:3];
      lane_select[1] <= N_SUBBANDS'(1) << tag_delay[1][5:3];
    end
  end

  // Squares and accumulators of each beam
  logic [N_BEAMS-1:0][N_SUBBANDS-1:0][ACC_BITS-1:0] accumulator;

  for (genvar k = 0; k < N_BEAMS; k++) begin : g_beam
    localparam int LANE = k % 2;

    logic [1:0][BEAM_BITS-1:0] value;
    logic [SQUARE_ROWS-1:0][ENERGY_BITS-1:0] rows;

    assign value[0] = beam_i[BEAM_BITS*k +: BEAM_BITS];
    assign value[1] = beam_q[BEAM_BITS*k +: BEAM_BITS];

    for (genvar r = 0; r < SQUARE_ROWS; r++) begin : g_row
      for (genvar c = 0; c < ENERGY_BITS; c++) begin : g_column
        localparam int CODE = square_bit(c, r);

        if (CODE == -1) begin : g_empty
          assign rows[r][c] = 1'b0;
        end else if (CODE == -2) begin : g_constant
          assign rows[r][c] = 1'b1;
        end else if (CODE % 32 == (CODE / 32) % 32) begin : g_diagonal
          assign rows[r][c] = value[CODE/1024][(CODE/32)%32];
        end else begin : g_cross
          localparam int I = (CODE / 32) % 32;
          localparam int J = CODE % 32;
          assign rows[r][c] = (value[CODE/1024][I] & value[CODE/1024][J]) ^ (J == BEAM_BITS - 1);
        end
      end
    end

    // Wallace tree of 3:2 compressors on whole rows
    for (genvar l = 0; l <= LEVELS; l++) begin : g_level
      localparam int LIVE = live_rows(SQUARE_ROWS, l);
      logic [LIVE-1:0][ENERGY_BITS-1:0] level_rows;

      if (l == 0) begin : g_input
        assign level_rows = rows;
      end else begin : g_compress
        localparam int ABOVE = live_rows(SQUARE_ROWS, l - 1);
        localparam int GROUPS = ABOVE / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
          logic [ENERGY_BITS-1:0] a;
          logic [ENERGY_BITS-1:0] b;
          logic [ENERGY_BITS-1:0] c;

          assign a = g_level[l-1].level_rows[3*g];
          assign b = g_level[l-1].level_rows[3*g+1];
          assign c = g_level[l-1].level_rows[3*g+2];
          assign level_rows[2*g] = a ^ b ^ c;
          assign level_rows[2*g+1] = {(a[ENERGY_BITS-2:0] & b[ENERGY_BITS-2:0])
                                     | (a[ENERGY_BITS-2:0] & c[ENERGY_BITS-2:0])
                                     | (b[ENERGY_BITS-2:0] & c[ENERGY_BITS-2:0]), 1'b0};
        end

        for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : g_pass
          assign level_rows[r-GROUPS] = g_level[l-1].level_rows[r];
        end
      end
    end

    // Square stages
    logic [ENERGY_BITS-1:0] square_sum;
    logic [ENERGY_BITS-1:0] square_carry;
    logic [ENERGY_BITS-1:0] energy;

    always_ff @(posedge clk) begin
      square_sum <= g_level[LEVELS].level_rows[0];
      square_carry <= g_level[LEVELS].level_rows[1];
      energy <= square_sum + square_carry;
    end

    // Accumulate into the vector's subband, or load all eight at the first vector of a window
    logic [ACC_BITS-1:0] current;
    logic [ACC_BITS-1:0] base;
    logic [ACC_BITS-1:0] total;

    always_comb begin
      current = '0;
      for (int s = 0; s < N_SUBBANDS; s++) begin
        current = current | (accumulator[k][s] & {ACC_BITS{lane_select[LANE][s]}});
      end
    end

    assign base = lane_first[LANE] ? '0 : current;
    assign total = base + ACC_BITS'(energy);

    for (genvar s = 0; s < N_SUBBANDS; s++) begin : g_subband
      logic accumulator_clk;
      logic [ACC_BITS-1:0] sum;

      lbt_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_accumulate[LANE] && (lane_first[LANE] || lane_select[LANE][s])),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (accumulator_clk)
      );

      always_ff @(posedge accumulator_clk) begin
        sum <= lane_select[LANE][s] ? total : '0;
      end

      assign accumulator[k][s] = sum;
    end
  end

  // Snapshot after the odd beams' last accumulation. The malformed close of a previous window comes one
  // cycle ahead of the vector's own close, which keeps every window's outcome in order.
  logic take_snapshot;
  logic [PAIRS*ACC_BITS-1:0] snapshot_inverted;

  assign take_snapshot = tag_delay[3][1];

  // The kit's flip-flops have an inverted output only, so the snapshot is kept inverted. The copy from the
  // accumulators and the output then need no inverter on any of the 1,408 bits. Each pair has a clock gate
  // of its own, so that the gate can be placed by its 44 registers.
  for (genvar p = 0; p < PAIRS; p++) begin : g_snapshot
    logic snapshot_clk;

    lbt_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_snapshot),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      snapshot_inverted[ACC_BITS*p +: ACC_BITS] <= ~accumulator[p / N_SUBBANDS][p % N_SUBBANDS];
    end
  end

  assign snapshot_energy = ~snapshot_inverted;

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_valid <= 1'b0;
      malformed_close <= 1'b0;
    end else begin
      snapshot_valid <= take_snapshot;
      malformed_close <= tag_delay[3][0] | tag_delay[2][2];
    end
  end

endmodule
