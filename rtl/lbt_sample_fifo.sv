// Dual-clock FIFO of sample vectors from clk_smp into the core clock, with the drop count.
// The west-edge register takes the sample bus at every clk_smp edge. A valid vector is written into one of
// eight entries, or dropped and counted when the sample side is in reset or the FIFO is full, and the next
// written vector then carries the gap flag. The pointers cross as Gray codes, and the core side presents the
// oldest entry straight from storage and pops it at most once every two cycles.
module lbt_sample_fifo
  import lbt_pkg::*;
(
  // sample side
  input  logic               clk_smp,
  input  logic               smp_reset,
  input  logic               smp_core_reset,
  input  logic [IQ_BITS-1:0] smp_iq,
  input  logic [2:0]         smp_subband,
  input  logic               smp_win_start,
  input  logic               smp_win_end,
  input  logic               smp_valid,

  // core side
  input  logic               clk,
  input  logic               reset,
  input  logic               core_smp_reset,
  input  logic               test_enable,
  output logic               pop_valid,
  output logic [IQ_BITS-1:0] pop_iq,
  output logic [2:0]         pop_subband,
  output logic               pop_start,
  output logic               pop_end,
  output logic               pop_gap,
  output logic               flush,
  output logic [15:0]        drop_count
);

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = IQ_BITS + 6;

  function automatic logic [15:0] binary_to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] gray_to_binary(input logic [15:0] value);
    logic [15:0] binary;
    binary[15] = value[15];
    for (int i = 14; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ value[i];
    end
    return binary;
  endfunction

  // Pointer steps stay inside functions, so that no named wire equals a pointer bit and the Gray registers
  // keep their own names through synthesis
  function automatic logic [3:0] pointer_increment(input logic [3:0] pointer);
    logic [3:0] binary;
    binary = 4'(gray_to_binary(16'(pointer)));
    binary = binary + 4'd1;
    return 4'(binary_to_gray(16'(binary)));
  endfunction

  function automatic logic [2:0] pointer_address(input logic [3:0] pointer);
    return 3'(gray_to_binary(16'(pointer)));
  endfunction

  // West-edge input register
  logic [IQ_BITS-1:0] input_iq;
  logic [2:0] input_subband;
  logic input_start;
  logic input_end;
  logic input_valid;

  always_ff @(posedge clk_smp) begin
    input_iq <= smp_iq;
    input_subband <= smp_subband;
    input_start <= smp_win_start;
    input_end <= smp_win_end;
  end

  // The sample reset leaves the valid bit alone, so vectors taken during it reach the drop count
  always_ff @(posedge clk_smp) begin
    if (smp_core_reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= smp_valid;
    end
  end

  // Write pointer and full flag
  logic write_hold;
  logic full;
  logic write_enable;
  logic drop;
  logic [3:0] write_gray;
  logic [2:0] write_address;
  logic [3:0] read_gray;
  logic [3:0] read_gray_sync;

  lbt_sync #(.WIDTH(4)) u_read_sync (
    .clk      (clk_smp),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  assign write_hold = smp_reset | smp_core_reset;
  assign write_address = pointer_address(write_gray);
  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write_enable = input_valid & ~write_hold & ~full;
  assign drop = input_valid & ~smp_core_reset & (smp_reset | full);

  always_ff @(posedge clk_smp) begin
    if (write_hold) begin
      write_gray <= '0;
    end else if (write_enable) begin
      write_gray <= pointer_increment(write_gray);
    end
  end

  // Gap flag for the next written vector
  logic gap_pending;

  always_ff @(posedge clk_smp) begin
    if (smp_core_reset) begin
      gap_pending <= 1'b0;
    end else if (write_enable) begin
      gap_pending <= 1'b0;
    end else if (drop) begin
      gap_pending <= 1'b1;
    end
  end

  // Storage, one clock gate per entry, read through an AND-OR multiplexer
  logic [2:0] read_address;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_selected;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] data;

    lbt_clock_gate u_gate (
      .clk         (clk_smp),
      .enable      (write_enable && write_address == 3'(e)),
      .reset       (smp_reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {input_iq, input_subband, input_start, input_end, gap_pending};
    end

    assign entry_selected[e] = read_address == 3'(e) ? data : '0;
  end

  // Drop count, saturating, copied to Gray one cycle later so that no bit is shared with the binary count
  logic [15:0] drop_binary;
  logic [15:0] drop_gray;

  always_ff @(posedge clk_smp) begin
    if (smp_core_reset) begin
      drop_binary <= '0;
    end else if (drop && drop_binary != 16'hFFFF) begin
      drop_binary <= drop_binary + 16'd1;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (smp_core_reset) begin
      drop_gray <= '0;
    end else begin
      drop_gray <= binary_to_gray(drop_binary);
    end
  end

  // Read pointer and pop
  logic [3:0] write_gray_sync;
  logic empty;
  logic pop_previous;

  lbt_sync #(.WIDTH(4)) u_write_sync (
    .clk      (clk),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  assign flush = reset | core_smp_reset;
  assign read_address = pointer_address(read_gray);
  assign empty = read_gray == write_gray_sync;
  assign pop_valid = ~empty & ~pop_previous & ~flush;

  always_ff @(posedge clk) begin
    if (flush) begin
      read_gray <= '0;
    end else if (pop_valid) begin
      read_gray <= pointer_increment(read_gray);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_previous <= 1'b0;
    end else begin
      pop_previous <= pop_valid;
    end
  end

  // The oldest entry goes to the beamformer's vector register without a register here, because the
  // start flag must reach the active set one cycle ahead of the first bank read.
  logic [ENTRY_BITS-1:0] head;

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | entry_selected[e];
    end
  end

  assign {pop_iq, pop_subband, pop_start, pop_end, pop_gap} = head;

  // Drop count into the core clock, one Gray bit per synchronizer
  logic [15:0] drop_gray_sync;

  lbt_sync #(.WIDTH(16)) u_drop_sync (
    .clk      (clk),
    .data_in  (drop_gray),
    .data_out (drop_gray_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= '0;
    end else begin
      drop_count <= gray_to_binary(drop_gray_sync);
    end
  end

endmodule
