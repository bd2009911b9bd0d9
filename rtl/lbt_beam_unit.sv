// One sensing beam with its weight bank, the complex multiply of four streams and the rounding to 16 bits.
// The unit reads its bank in its read cycle and keeps the weight word and its own copy of the vector for the
// two multiply cycles, streams 0 and 1 in the first and streams 2 and 3 in the second. Each half is reduced to
// carry-save form and registered, and the next stage adds the halves, rounds and registers the beam output.
// An AHB access takes the bank in any cycle without a beam read.
module lbt_beam_unit
  import lbt_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,

  // vector in the read cycle, held one cycle more
  input  logic                 vector_valid,
  input  logic [IQ_BITS-1:0]   vector_iq,
  input  logic [2:0]           vector_subband,
  input  logic [3:0]           beam_select,

  // AHB access to the bank
  input  logic                 access_request,
  input  logic                 access_write,
  input  logic [6:0]           access_address,
  input  logic [63:0]          access_write_data,
  output logic                 access_taken,
  output logic [63:0]          bank_read_data,

  // beam output
  output logic [BEAM_BITS-1:0] beam_i,
  output logic [BEAM_BITS-1:0] beam_q
);

  // Sums are kept modulo 2^19, which holds any sum of four streams exactly
  localparam int SUM_BITS = 19;
  localparam int PRODUCTS = 4;
  localparam int ROWS = 8 * PRODUCTS + 1;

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

  // A partial-product bit of negative weight w enters the array inverted, and the constant row adds -w.
  // Each half also adds 2, so the two halves together carry the +4 of the rounding.
  function automatic logic [SUM_BITS-1:0] array_constant(input logic [PRODUCTS-1:0] negate);
    logic [SUM_BITS-1:0] constant;
    constant = SUM_BITS'(2);
    for (int p = 0; p < PRODUCTS; p++) begin
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < 8; i++) begin
          if (((i == 7) != (j == 7)) != negate[p]) begin
            constant = constant - (SUM_BITS'(1) << (i + j));
          end
        end
      end
    end
    return constant;
  endfunction

  localparam int LEVELS = tree_levels(ROWS);

  // real part in bits 3:0, products 1 and 3 subtracted
  localparam logic [2*PRODUCTS-1:0] NEGATE = 8'b0000_1010;

  // Bank port
  logic bank_enable;
  logic bank_write;
  logic [6:0] bank_address;

  assign access_taken = access_request & ~vector_valid;
  assign bank_enable = vector_valid | access_request;
  assign bank_write = access_taken & access_write;
  assign bank_address = vector_valid ? {beam_select, vector_subband} : access_address;

  lbt_weight_ram u_bank (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (bank_enable),
    .write       (bank_write),
    .address     (bank_address),
    .write_data  (access_write_data),
    .read_data   (bank_read_data)
  );

  // Sequencing
  logic weight_load;
  logic first_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_load <= 1'b0;
      first_half <= 1'b0;
    end else begin
      weight_load <= vector_valid;
      first_half <= weight_load;
    end
  end

  // Weight register and vector copy. Streams 0 and 1 go straight into the operand halves and streams 2 and 3
  // wait in the upper halves for the second cycle, so the multiply arrays see no multiplexer.
  logic upper_clk;
  logic pair_clk;
  logic [31:0] weight_upper;
  logic [31:0] vector_upper;
  logic [31:0] pair_weight;
  logic [31:0] pair_vector;

  lbt_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (weight_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (upper_clk)
  );

  lbt_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (weight_load | first_half),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge upper_clk) begin
    weight_upper <= bank_read_data[63:32];
    vector_upper <= vector_iq[63:32];
  end

  always_ff @(posedge pair_clk) begin
    pair_weight <= weight_load ? bank_read_data[31:0] : weight_upper;
    pair_vector <= weight_load ? vector_iq[31:0] : vector_upper;
  end

  // Multiply arrays
  logic [1:0][SUM_BITS-1:0] array_sum;
  logic [1:0][SUM_BITS-1:0] array_carry;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [ROWS-1:0][SUM_BITS-1:0] rows;

    // Product p takes stream p / 2 of the pair. The real part multiplies wI by xI and wQ by xQ, the imaginary
    // part wI by xQ and wQ by xI.
    for (genvar p = 0; p < PRODUCTS; p++) begin : g_product
      localparam int WEIGHT_OFFSET = 16 * (p / 2) + 8 * (p % 2);
      localparam int VECTOR_OFFSET = 16 * (p / 2) + 8 * ((p % 2) ^ part);

      for (genvar j = 0; j < 8; j++) begin : g_row
        logic [7:0] bits;

        for (genvar i = 0; i < 8; i++) begin : g_bit
          localparam bit INVERT = ((i == 7) != (j == 7)) != NEGATE[PRODUCTS*part+p];
          assign bits[i] = (pair_weight[WEIGHT_OFFSET+i] & pair_vector[VECTOR_OFFSET+j]) ^ INVERT;
        end

        assign rows[8*p+j] = SUM_BITS'(bits) << j;
      end
    end

    assign rows[ROWS-1] = array_constant(NEGATE[PRODUCTS*part +: PRODUCTS]);

    // Wallace tree of 3:2 compressors on whole rows
    for (genvar l = 0; l <= LEVELS; l++) begin : g_level
      localparam int LIVE = live_rows(ROWS, l);
      logic [LIVE-1:0][SUM_BITS-1:0] level_rows;

      if (l == 0) begin : g_input
        assign level_rows = rows;
      end else begin : g_compress
        localparam int ABOVE = live_rows(ROWS, l - 1);
        localparam int GROUPS = ABOVE / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
          logic [SUM_BITS-1:0] a;
          logic [SUM_BITS-1:0] b;
          logic [SUM_BITS-1:0] c;

          assign a = g_level[l-1].level_rows[3*g];
          assign b = g_level[l-1].level_rows[3*g+1];
          assign c = g_level[l-1].level_rows[3*g+2];
          assign level_rows[2*g] = a ^ b ^ c;
          assign level_rows[2*g+1] = {(a[SUM_BITS-2:0] & b[SUM_BITS-2:0])
                                     | (a[SUM_BITS-2:0] & c[SUM_BITS-2:0])
                                     | (b[SUM_BITS-2:0] & c[SUM_BITS-2:0]), 1'b0};
        end

        for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : g_pass
          assign level_rows[r-GROUPS] = g_level[l-1].level_rows[r];
        end
      end
    end

    assign array_sum[part] = g_level[LEVELS].level_rows[0];
    assign array_carry[part] = g_level[LEVELS].level_rows[1];
  end

  // Carry-save halves
  // For every operand, sum bits 18 and 17 of a half are 1 and carry bits 18, 2, 1 and 0 are 0 (a SAT
  // proof on the tree shows it), so only sum bits 16:0 and carry bits 17:3 are registered and the
  // rounding stage puts the constants back.
  logic [1:0][16:0] half_sum;
  logic [1:0][17:3] half_carry;
  logic [1:0][16:0] previous_sum;
  logic [1:0][17:3] previous_carry;

  always_ff @(posedge clk) begin
    half_sum <= {array_sum[1][16:0], array_sum[0][16:0]};
    half_carry <= {array_carry[1][17:3], array_carry[0][17:3]};
    previous_sum <= half_sum;
    previous_carry <= half_carry;
  end

  // Rounding stage. A sum of four streams lies within -130,560..131,072, so (sum + 4) >>> 3 always fits
  // 16 bits and the saturation to 16 bits never acts.
  logic [1:0][BEAM_BITS-1:0] rounded;

  for (genvar part = 0; part < 2; part++) begin : g_round
    logic [SUM_BITS-1:0] sum_now;
    logic [SUM_BITS-1:0] carry_now;
    logic [SUM_BITS-1:0] sum_before;
    logic [SUM_BITS-1:0] carry_before;
    logic [SUM_BITS-1:0] first_sum;
    logic [SUM_BITS-2:0] first_majority;
    logic [SUM_BITS-1:0] first_carry;
    logic [SUM_BITS-1:0] second_sum;
    logic [SUM_BITS-2:0] second_majority;
    logic [SUM_BITS-1:0] second_carry;
    logic [2:0] unused_fraction;

    assign sum_now = {2'b11, half_sum[part]};
    assign carry_now = {1'b0, half_carry[part], 3'b000};
    assign sum_before = {2'b11, previous_sum[part]};
    assign carry_before = {1'b0, previous_carry[part], 3'b000};

    assign first_sum = sum_now ^ carry_now ^ sum_before;
    assign first_majority = (sum_now[SUM_BITS-2:0] & carry_now[SUM_BITS-2:0])
                          | (sum_now[SUM_BITS-2:0] & sum_before[SUM_BITS-2:0])
                          | (carry_now[SUM_BITS-2:0] & sum_before[SUM_BITS-2:0]);
    assign first_carry = {first_majority, 1'b0};
    assign second_sum = first_sum ^ first_carry ^ carry_before;
    assign second_majority = (first_sum[SUM_BITS-2:0] & first_carry[SUM_BITS-2:0])
                           | (first_sum[SUM_BITS-2:0] & carry_before[SUM_BITS-2:0])
                           | (first_carry[SUM_BITS-2:0] & carry_before[SUM_BITS-2:0]);
    assign second_carry = {second_majority, 1'b0};
    assign {rounded[part], unused_fraction} = second_sum + second_carry;
  end

  always_ff @(posedge clk) begin
    beam_i <= rounded[0];
    beam_q <= rounded[1];
  end

endmodule
