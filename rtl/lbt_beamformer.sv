// Beamformer with the vector register, the window framing and one beam unit per sensing beam.
// A popped vector is held for two cycles while even units read their weight banks from the vector register in
// the first cycle and odd units from a copy in the second, so two banks are read in every busy cycle. Framing runs
// on the vector register and tags each slot, and the tags travel beside the beam outputs to the energy unit.
// An AHB weight access goes to the unit of its bank, which takes it in a cycle without a beam read.
module lbt_beamformer
  import lbt_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,

  // from the sample FIFO
  input  logic                         pop_valid,
  input  logic [IQ_BITS-1:0]           pop_iq,
  input  logic [2:0]                   pop_subband,
  input  logic                         pop_start,
  input  logic                         pop_end,
  input  logic                         pop_gap,
  input  logic                         flush,

  // configuration and framing events
  input  logic [12:0]                  window_length,
  input  logic [N_BEAMS*4-1:0]         active_select,
  output logic                         window_start,
  output logic                         window_close_ok,

  // AHB access to the weight banks
  input  logic                         weight_request,
  input  logic                         weight_write,
  input  logic [1:0]                   weight_bank,
  input  logic [6:0]                   weight_address,
  input  logic [63:0]                  weight_write_data,
  output logic                         weight_done,
  output logic [63:0]                  weight_read_data,

  // to the energy unit, odd beams one cycle after even beams, tags aligned with the even beams
  output logic [N_BEAMS*BEAM_BITS-1:0] beam_i,
  output logic [N_BEAMS*BEAM_BITS-1:0] beam_q,
  output logic                         tag_accumulate,
  output logic                         tag_first,
  output logic [2:0]                   tag_subband,
  output logic                         tag_close_previous,
  output logic                         tag_close_ok,
  output logic                         tag_close_malformed
);

  // accumulate, first, subband, close_previous, close_ok, close_malformed
  localparam int TAG_BITS = 8;

  // even beam outputs follow the vector register by five cycles
  localparam int TAG_DELAY = 5;

  // A start flag loads the active set at its pop, one cycle ahead of the first bank read
  assign window_start = pop_valid & pop_start;

  // Vector register
  logic vector_valid;
  logic [1:0] vector_clk;
  logic [IQ_BITS-1:0] vector_iq;
  logic [2:0] vector_subband;
  logic vector_start;
  logic vector_end;
  logic vector_gap;

  always_ff @(posedge clk) begin
    if (reset) begin
      vector_valid <= 1'b0;
    end else begin
      vector_valid <= pop_valid;
    end
  end

  // The register spreads over every beam unit, so each half has a clock gate of its own
  for (genvar h = 0; h < 2; h++) begin : g_vector
    lbt_clock_gate u_gate (
      .clk         (clk),
      .enable      (pop_valid),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (vector_clk[h])
    );

    always_ff @(posedge vector_clk[h]) begin
      vector_iq[IQ_BITS/2*h +: IQ_BITS/2] <= pop_iq[IQ_BITS/2*h +: IQ_BITS/2];
    end
  end

  always_ff @(posedge vector_clk[0]) begin
    vector_subband <= pop_subband;
  end

  always_ff @(posedge vector_clk[1]) begin
    if (reset) begin
      vector_start <= 1'b0;
      vector_end <= 1'b0;
      vector_gap <= 1'b0;
    end else begin
      vector_start <= pop_start;
      vector_end <= pop_end;
      vector_gap <= pop_gap;
    end
  end

  // Copy for the odd units, one cycle later
  logic odd_valid;
  logic odd_clk;
  logic [IQ_BITS-1:0] odd_iq;
  logic [2:0] odd_subband;

  always_ff @(posedge clk) begin
    if (reset) begin
      odd_valid <= 1'b0;
    end else begin
      odd_valid <= vector_valid;
    end
  end

  lbt_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (vector_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_iq <= vector_iq;
    odd_subband <= vector_subband;
  end

  // Window framing
  logic window_open;
  logic window_bad;
  logic [12:0] window_count;
  logic open_next;
  logic bad_next;
  logic [12:0] count_next;
  logic slot_accumulate;
  logic slot_first;
  logic slot_close_previous;
  logic slot_close_ok;
  logic slot_close_malformed;

  always_comb begin
    open_next = window_open;
    bad_next = window_bad;
    count_next = window_count;
    slot_accumulate = 1'b0;
    slot_first = 1'b0;
    slot_close_previous = 1'b0;
    slot_close_ok = 1'b0;
    slot_close_malformed = 1'b0;

    // A start flag closes an open window as malformed and opens a new one. A gap flag on the start vector
    // marks a drop before the window, so it does not spoil the new window.
    if (vector_valid) begin
      if (vector_start) begin
        slot_close_previous = window_open;
        open_next = 1'b1;
        bad_next = 1'b0;
        count_next = 13'd1;
        slot_accumulate = 1'b1;
        slot_first = 1'b1;
      end else if (window_open) begin
        bad_next = window_bad | vector_gap;
        count_next = window_count + 13'd1;
        slot_accumulate = 1'b1;
      end

      // End flag, or a cut one vector past the expected length. The cut compares with "greater than" so that a
      // length lowered during a window still cuts it.
      if (open_next && vector_end) begin
        slot_close_ok = count_next == window_length && !bad_next;
        slot_close_malformed = !slot_close_ok;
        open_next = 1'b0;
      end else if (open_next && count_next > window_length) begin
        slot_close_malformed = 1'b1;
        open_next = 1'b0;
      end
    end

    // A flush closes what the vector left open
    if (flush && open_next) begin
      slot_close_malformed = 1'b1;
      open_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_open <= 1'b0;
      window_bad <= 1'b0;
      window_count <= '0;
    end else begin
      window_open <= open_next;
      window_bad <= bad_next;
      window_count <= count_next;
    end
  end

  // The holding set loads one cycle before any later start flag can reach the active set
  assign window_close_ok = slot_close_ok;

  // Slot tags, delayed to the even beam outputs
  logic [TAG_DELAY:1][TAG_BITS-1:0] tag_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_delay <= '0;
    end else begin
      tag_delay[1] <= {slot_accumulate, slot_first, vector_subband, slot_close_previous, slot_close_ok, slot_close_malformed};
      tag_delay[TAG_DELAY:2] <= tag_delay[TAG_DELAY-1:1];
    end
  end

  assign {tag_accumulate, tag_first, tag_subband, tag_close_previous, tag_close_ok, tag_close_malformed} = tag_delay[TAG_DELAY];

  // AHB access, held until its unit takes it
  logic access_pending;
  logic access_served;
  logic access_read;
  logic read_clk;
  logic [N_BEAMS-1:0] access_taken;
  logic [N_BEAMS-1:0][63:0] bank_read_data;
  logic [63:0] selected_read_data;

  // A bank number past the last unit is answered at once, so the port never hangs
  assign access_served = |access_taken | (access_pending & (32'(weight_bank) >= N_BEAMS));

  always_ff @(posedge clk) begin
    if (reset) begin
      access_pending <= 1'b0;
    end else if (weight_request) begin
      access_pending <= 1'b1;
    end else if (access_served) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_read <= 1'b0;
      weight_done <= 1'b0;
    end else begin
      access_read <= access_served;
      weight_done <= access_read;
    end
  end

  always_comb begin
    selected_read_data = '0;
    for (int bank = 0; bank < N_BEAMS; bank++) begin
      if (32'(weight_bank) == bank) begin
        selected_read_data = bank_read_data[bank];
      end
    end
  end

  lbt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_read),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    weight_read_data <= selected_read_data;
  end

  // Beam units, even ones on the vector register, odd ones on its copy
  for (genvar k = 0; k < N_BEAMS; k++) begin : g_beam
    localparam bit ODD = k % 2 == 1;

    logic unit_request;
    logic unit_taken;
    logic [63:0] unit_read_data;
    logic [BEAM_BITS-1:0] unit_i;
    logic [BEAM_BITS-1:0] unit_q;

    assign unit_request = access_pending && 32'(weight_bank) == k;

    lbt_beam_unit u_unit (
      .clk               (clk),
      .reset             (reset),
      .test_enable       (test_enable),
      .vector_valid      (ODD ? odd_valid : vector_valid),
      .vector_iq         (ODD ? odd_iq : vector_iq),
      .vector_subband    (ODD ? odd_subband : vector_subband),
      .beam_select       (active_select[4*k +: 4]),
      .access_request    (unit_request),
      .access_write      (weight_write),
      .access_address    (weight_address),
      .access_write_data (weight_write_data),
      .access_taken      (unit_taken),
      .bank_read_data    (unit_read_data),
      .beam_i            (unit_i),
      .beam_q            (unit_q)
    );

    assign access_taken[k] = unit_taken;
    assign bank_read_data[k] = unit_read_data;
    assign beam_i[BEAM_BITS*k +: BEAM_BITS] = unit_i;
    assign beam_q[BEAM_BITS*k +: BEAM_BITS] = unit_q;
  end

endmodule
