// Decision unit. At a well-formed window's end the 32 snapshot energies are compared with 32
// threshold registers, so the busy vector is registered one cycle after the snapshot. The
// floors of idle pairs are then updated in both floor tables in parallel (read, two compute
// stages, write back), the log energies go to history, and once that is written back the
// thresholds of the next window are prefetched from the active selection. The unit owns the
// floor tables and history banks and serves AHB in the cycles it leaves free.
module lbt_decision
  import lbt_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,

  // window events
  input  logic                       window_start,
  input  logic                       window_close_ok,
  input  logic                       snapshot_valid,
  input  logic [PAIRS*ACC_BITS-1:0]  snapshot_energy,

  // configuration
  input  logic [N_BEAMS*4-1:0]       active_select,
  input  logic [N_BEAMS*4-1:0]       decision_select,
  input  logic [3:0]                 floor_shift,
  input  logic [10:0]                floor_ceiling,

  // compare result
  output logic                       busy_valid,
  output logic [PAIRS-1:0]           busy,

  // AHB access to the floor tables and history banks
  input  logic                       memory_request,
  input  logic                       memory_write,
  input  logic                       memory_history,
  input  logic [1:0]                 memory_bank,
  input  logic [7:0]                 memory_row,
  input  logic [1:0]                 memory_word,
  input  logic [31:0]                memory_write_data,
  output logic                       memory_done,
  output logic [31:0]                memory_read_data
);

  // one table read per step and table, two tables chosen by subband bit 0
  localparam int TABLES = 2;
  localparam int STEPS = PAIRS / TABLES;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int UPDATE_SLOTS = 2 * STEPS;
  localparam int SLOT_BITS = $clog2(UPDATE_SLOTS);
  localparam int BEAM_INDEX_BITS = $clog2(N_BEAMS);
  localparam int ENTRY_BITS = FLOOR_BITS + MARGIN_BITS;
  localparam int ROW_ENERGY_BITS = N_SUBBANDS * ACC_BITS;
  localparam int HISTORY_BITS = N_SUBBANDS * LOG_BITS;
  localparam int STEP_VALUE_BITS = FLOOR_BITS + 2;
  localparam int SHIFTED_BITS = ACC_BITS + 5;
  localparam int COARSE_BITS = 21;

  // Mitchell log2: the energy is normalized until bit 43 is set, which gives the leading-one
  // position from the shift count and the ten bits below the leading one. The shifts by 32,
  // 16 and 8 form the first stage, which keeps the top 18 bits and the three shift bits.
  function automatic logic [COARSE_BITS-1:0] log_coarse(input logic [ACC_BITS-1:0] energy);
    logic [ACC_BITS-1:0] value;
    logic [2:0]          shift;
    value = energy;
    shift = '0;
    if (value[43:12] == '0) begin
      value = value << 32;
      shift[2] = 1'b1;
    end
    if (value[43:28] == '0) begin
      value = value << 16;
      shift[1] = 1'b1;
    end
    if (value[43:36] == '0) begin
      value = value << 8;
      shift[0] = 1'b1;
    end
    return {shift, value[43:26]};
  endfunction

  function automatic logic [LOG_BITS-1:0] log_fine(input logic [COARSE_BITS-1:0] coarse);
    logic [17:0] value;
    logic [5:0]  shift;
    value = coarse[17:0];
    shift = {coarse[20:18], 3'b000};
    if (value[17:14] == '0) begin
      value = value << 4;
      shift[2] = 1'b1;
    end
    if (value[17:16] == '0) begin
      value = value << 2;
      shift[1] = 1'b1;
    end
    if (!value[17]) begin
      value = value << 1;
      shift[0] = 1'b1;
    end
    if (!value[17]) begin
      return '0;
    end
    return {6'd43 - shift, value[16:7]};
  endfunction

  // floor table row of a step: codebook beam 16k + sel[k], subband pair given by the lane
  function automatic logic [7:0] table_row(input logic [STEP_BITS-1:0] step,
                                           input logic [N_BEAMS*4-1:0] select);
    logic [BEAM_INDEX_BITS-1:0] beam;
    logic [3:0]                 beam_select;
    beam = step[STEP_BITS-1:2];
    beam_select = select[4*beam +: 4];
    return 8'({beam, beam_select, step[1:0]});
  endfunction

  // log2 threshold t = min(round(floor), 2047) + margin, 5 fraction bits
  // The rounding bit goes in as the carry of the margin add, and the clamp is the one case
  // where the rounded floor would reach 2048.
  function automatic logic [THRESHOLD_LOG_BITS-1:0] threshold_log(input logic [MARGIN_BITS-1:0] margin,
                                                                  input logic [11:0] floor_high);
    logic [THRESHOLD_LOG_BITS-1:0] rounded_sum;
    logic [THRESHOLD_LOG_BITS-1:0] clamped_sum;
    rounded_sum = THRESHOLD_LOG_BITS'(floor_high[11:1]) + THRESHOLD_LOG_BITS'(margin)
                  + THRESHOLD_LOG_BITS'(floor_high[0]);
    clamped_sum = THRESHOLD_LOG_BITS'(11'h7ff) + THRESHOLD_LOG_BITS'(margin);
    if (floor_high == 12'hfff) begin
      return clamped_sum;
    end
    return rounded_sum;
  endfunction

  // linear threshold ((32 + fraction) << exponent) >> 5, all ones from exponent 44 up
  function automatic logic [ACC_BITS-1:0] threshold_linear(input logic [THRESHOLD_LOG_BITS-1:0] value);
    logic [6:0] exponent;
    exponent = value[11:5];
    if (exponent >= 7'd44) begin
      return '1;
    end
    return ACC_BITS'((SHIFTED_BITS'({1'b1, value[4:0]}) << exponent[5:0]) >> 5);
  endfunction

  // compare
  logic [ACC_BITS-1:0] threshold [PAIRS];
  logic [PAIRS-1:0]    exceeds;

  for (genvar p = 0; p < PAIRS; p++) begin : g_compare
    assign exceeds[p] = snapshot_energy[p*ACC_BITS +: ACC_BITS] > threshold[p];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_valid <= 1'b0;
      busy <= '0;
    end else begin
      busy_valid <= snapshot_valid;
      if (snapshot_valid) begin
        busy <= exceeds;
      end
    end
  end

  // log conversion, one sensing beam a cycle
  // Each beam's row is copied from the snapshot, normalized coarsely in the next cycle and
  // finished into its row register in the one after.
  logic                       log_active;
  logic                       log_load;
  logic [BEAM_INDEX_BITS-1:0] log_beam;
  logic                       log_coarse_load;
  logic [BEAM_INDEX_BITS-1:0] log_coarse_beam;
  logic                       log_store;
  logic [BEAM_INDEX_BITS-1:0] log_store_beam;
  logic [7:0]                 history_row;

  assign log_load = snapshot_valid | log_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      log_active <= 1'b0;
      log_beam <= '0;
      log_coarse_load <= 1'b0;
      log_coarse_beam <= '0;
      log_store <= 1'b0;
      log_store_beam <= '0;
      history_row <= '0;
    end else begin
      log_coarse_load <= log_load;
      log_coarse_beam <= log_beam;
      log_store <= log_coarse_load;
      log_store_beam <= log_coarse_beam;
      if (log_load) begin
        if (log_beam == BEAM_INDEX_BITS'(N_BEAMS - 1)) begin
          log_active <= 1'b0;
          log_beam <= '0;
        end else begin
          log_active <= 1'b1;
          log_beam <= log_beam + 1'b1;
        end
      end
      if (log_store && log_store_beam == BEAM_INDEX_BITS'(N_BEAMS - 1)) begin
        history_row <= history_row + 8'd1;
      end
    end
  end

  logic [ROW_ENERGY_BITS-1:0]          log_source_row;
  logic [ROW_ENERGY_BITS-1:0]          log_source;
  logic [N_SUBBANDS*COARSE_BITS-1:0]   log_coarse_next;
  logic [N_SUBBANDS*COARSE_BITS-1:0]   log_coarse_value;
  logic [HISTORY_BITS-1:0]             log_next;
  logic [LOG_BITS-1:0]                 log_value [PAIRS];

  assign log_source_row = snapshot_energy[ROW_ENERGY_BITS*log_beam +: ROW_ENERGY_BITS];

  // Source and coarse registers, each subband under clock gates of its own
  for (genvar s = 0; s < N_SUBBANDS; s++) begin : g_log
    logic log_source_clock;
    logic log_coarse_clock;

    lbt_clock_gate u_source_gate (
      .clk         (clk),
      .enable      (log_load),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (log_source_clock)
    );

    always_ff @(posedge log_source_clock) begin
      log_source[ACC_BITS*s +: ACC_BITS] <= log_source_row[ACC_BITS*s +: ACC_BITS];
    end

    lbt_clock_gate u_coarse_gate (
      .clk         (clk),
      .enable      (log_coarse_load),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (log_coarse_clock)
    );

    always_ff @(posedge log_coarse_clock) begin
      log_coarse_value[COARSE_BITS*s +: COARSE_BITS] <= log_coarse_next[COARSE_BITS*s +: COARSE_BITS];
    end

    assign log_coarse_next[COARSE_BITS*s +: COARSE_BITS] = log_coarse(log_source[ACC_BITS*s +: ACC_BITS]);
    assign log_next[LOG_BITS*s +: LOG_BITS] = log_fine(log_coarse_value[COARSE_BITS*s +: COARSE_BITS]);
  end

  for (genvar k = 0; k < N_BEAMS; k++) begin : g_log_row
    logic [HISTORY_BITS-1:0] row;

    // one clock gate for each half row
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic log_clock;

      lbt_clock_gate u_log_gate (
        .clk         (clk),
        .enable      (log_store && log_store_beam == BEAM_INDEX_BITS'(k)),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (log_clock)
      );

      always_ff @(posedge log_clock) begin
        row[HISTORY_BITS/2*h +: HISTORY_BITS/2] <= log_next[HISTORY_BITS/2*h +: HISTORY_BITS/2];
      end
    end

    for (genvar s = 0; s < N_SUBBANDS; s++) begin : g_pair
      assign log_value[N_SUBBANDS*k + s] = row[LOG_BITS*s +: LOG_BITS];
    end
  end

  // floor table sequencer: update of the decided window, then prefetch of the open one
  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_UPDATE,
    TABLE_PREFETCH
  } table_state_t;

  table_state_t         table_state;
  logic [SLOT_BITS-1:0] table_slot;
  logic                 update_expected;
  logic                 update_request;
  logic                 prefetch_request;
  logic                 start_update;
  logic                 start_prefetch;

  // A well-formed close announces an update before its snapshot arrives, and the prefetch
  // waits for it, so the thresholds of the next window always see the written-back floors.
  assign start_update = table_state == TABLE_IDLE && update_request;
  assign start_prefetch = table_state == TABLE_IDLE && !update_request && !update_expected && prefetch_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_state <= TABLE_IDLE;
      table_slot <= '0;
      update_expected <= 1'b0;
      update_request <= 1'b0;
      prefetch_request <= 1'b0;
    end else begin
      if (window_close_ok) begin
        update_expected <= 1'b1;
      end else if (busy_valid) begin
        update_expected <= 1'b0;
      end

      if (busy_valid) begin
        update_request <= 1'b1;
      end else if (start_update) begin
        update_request <= 1'b0;
      end

      if (window_start) begin
        prefetch_request <= 1'b1;
      end else if (start_prefetch) begin
        prefetch_request <= 1'b0;
      end

      case (table_state)
        TABLE_IDLE: begin
          table_slot <= '0;
          if (start_update) begin
            table_state <= TABLE_UPDATE;
          end else if (start_prefetch) begin
            table_state <= TABLE_PREFETCH;
          end
        end
        TABLE_UPDATE: begin
          table_slot <= table_slot + 1'b1;
          if (table_slot == SLOT_BITS'(UPDATE_SLOTS - 1)) begin
            table_state <= TABLE_IDLE;
          end
        end
        TABLE_PREFETCH: begin
          table_slot <= table_slot + 1'b1;
          if (table_slot == SLOT_BITS'(STEPS - 1)) begin
            table_state <= TABLE_IDLE;
          end
        end
        default: begin
          table_state <= TABLE_IDLE;
        end
      endcase
    end
  end

  // Update slots run in blocks of eight: four reads, then the four write-backs of those
  // reads. A read issued in slot n is written back from slot n + 4, which is exactly the
  // pipeline depth below, so reads and writes never meet at a table.
  logic [STEP_BITS-1:0] issue_step;
  logic                 issue_read;
  logic                 issue_update;
  logic [7:0]           issue_row;
  logic [TABLES-1:0]    issue_idle;

  always_comb begin
    issue_update = table_state == TABLE_UPDATE;
    if (issue_update) begin
      issue_step = STEP_BITS'({table_slot[SLOT_BITS-1:3], table_slot[1:0]});
      issue_read = !table_slot[2];
      issue_row = table_row(issue_step, decision_select);
    end else begin
      issue_step = table_slot[STEP_BITS-1:0];
      issue_read = table_state == TABLE_PREFETCH;
      issue_row = table_row(issue_step, active_select);
    end
    for (int t = 0; t < TABLES; t++) begin
      issue_idle[t] = !busy[TABLES*issue_step + t];
    end
  end

  // read tags: issued, read by the table, data registered, first compute stage done
  typedef struct packed {
    logic                 valid;
    logic                 update;
    logic [STEP_BITS-1:0] step;
    logic [TABLES-1:0]    idle;
  } read_tag_t;

  read_tag_t        tag_issue;
  logic [STEPS-1:0] issue_step_select;
  read_tag_t        tag_read;
  read_tag_t        tag_data;
  read_tag_t        tag_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_issue <= '0;
      issue_step_select <= '0;
      tag_read <= '0;
      tag_data <= '0;
      tag_stage <= '0;
    end else begin
      tag_issue.valid <= issue_read;
      tag_issue.update <= issue_update;
      tag_issue.step <= issue_step;
      tag_issue.idle <= issue_update ? issue_idle : '1;
      issue_step_select <= STEPS'(1) << issue_step;
      tag_read <= tag_issue;
      tag_data <= tag_read;
      tag_stage <= tag_data;
    end
  end

  // floor table pipeline, per table
  // x + 2^(k-1) is formed while the table reads, so the data stage holds one subtraction
  // from the table output and the later stages a shift, an add and the ceiling compare.
  logic [ENTRY_BITS-1:0]         floor_read_data [TABLES];
  logic [STEP_VALUE_BITS-1:0]    read_log_rounded [TABLES];
  logic [3:0]                    read_shift;
  logic [10:0]                   read_ceiling;
  logic [STEP_VALUE_BITS-1:0]    entry_difference [TABLES];
  logic [FLOOR_BITS-1:0]         entry_floor [TABLES];
  logic [MARGIN_BITS-1:0]        entry_margin [TABLES];
  logic [THRESHOLD_LOG_BITS-1:0] entry_threshold [TABLES];
  logic [3:0]                    entry_shift;
  logic [10:0]                   entry_ceiling;
  logic [FLOOR_BITS-1:0]         update_sum [TABLES];
  logic [MARGIN_BITS-1:0]        update_margin [TABLES];
  logic [10:0]                   update_ceiling;
  logic [ENTRY_BITS-1:0]         write_entry [TABLES];
  logic [TABLES*ACC_BITS-1:0]    threshold_next;
  logic [STEP_VALUE_BITS-1:0]    rounding;

  // shift and ceiling are sampled once per entry
  assign rounding = (floor_shift == 4'd0) ? '0 : STEP_VALUE_BITS'(1) << (floor_shift - 4'd1);

  always_ff @(posedge clk) begin
    if (tag_issue.valid) begin
      read_shift <= floor_shift;
      read_ceiling <= floor_ceiling;
    end
    if (tag_read.valid) begin
      entry_shift <= read_shift;
      entry_ceiling <= read_ceiling;
    end
    if (tag_data.valid) begin
      update_ceiling <= entry_ceiling;
    end
  end

  for (genvar t = 0; t < TABLES; t++) begin : g_table
    logic [LOG_BITS-1:0]        pair_log;
    logic [STEP_VALUE_BITS-1:0] step;
    logic [FLOOR_BITS-1:0]      sum;
    logic [FLOOR_BITS-1:0]      ceiling;

    // read stage: x + 2^(k-1), in the floor's format, with the pair picked by a one-hot step
    always_comb begin
      pair_log = '0;
      for (int j = 0; j < STEPS; j++) begin
        pair_log = pair_log | ({LOG_BITS{issue_step_select[j]}} & log_value[TABLES*j + t]);
      end
    end

    always_ff @(posedge clk) begin
      if (tag_issue.valid) begin
        read_log_rounded[t] <= {2'b00, pair_log, 8'h00} + rounding;
      end
    end

    // data stage: d + 2^(k-1) and the threshold's log
    always_ff @(posedge clk) begin
      if (tag_read.valid) begin
        entry_difference[t] <= read_log_rounded[t] - {2'b00, floor_read_data[t][FLOOR_BITS-1:0]};
        entry_floor[t] <= floor_read_data[t][FLOOR_BITS-1:0];
        entry_margin[t] <= floor_read_data[t][ENTRY_BITS-1:FLOOR_BITS];
        entry_threshold[t] <= threshold_log(floor_read_data[t][ENTRY_BITS-1:FLOOR_BITS], floor_read_data[t][FLOOR_BITS-1:12]);
      end
    end

    // first stage: floor + ((d + 2^(k-1)) >>> k), or the linear threshold
    // The sum stays within 0 .. 2^24 - 1, since the step never carries the floor past x.
    assign step = STEP_VALUE_BITS'($signed(entry_difference[t]) >>> entry_shift);
    assign sum = FLOOR_BITS'({2'b00, entry_floor[t]} + step);
    assign threshold_next[ACC_BITS*t +: ACC_BITS] = threshold_linear(entry_threshold[t]);

    always_ff @(posedge clk) begin
      if (tag_data.valid) begin
        update_sum[t] <= sum;
        update_margin[t] <= entry_margin[t];
      end
    end

    // second stage: new floor limited by the ceiling
    assign ceiling = {update_ceiling, 13'h0000};
    assign write_entry[t] = {update_margin[t], (update_sum[t] > ceiling) ? ceiling : update_sum[t]};
  end

  // threshold registers, two pairs a step with a clock gate each, loaded from the first stage
  logic threshold_load;

  assign threshold_load = tag_data.valid && !tag_data.update;

  for (genvar j = 0; j < STEPS; j++) begin : g_threshold
    logic [TABLES*ACC_BITS-1:0] value;

    for (genvar t = 0; t < TABLES; t++) begin : g_pair
      logic threshold_clock;

      lbt_clock_gate u_threshold_gate (
        .clk         (clk),
        .enable      (threshold_load && tag_data.step == STEP_BITS'(j)),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (threshold_clock)
      );

      always_ff @(posedge threshold_clock) begin
        value[ACC_BITS*t +: ACC_BITS] <= threshold_next[ACC_BITS*t +: ACC_BITS];
      end

      assign threshold[TABLES*j + t] = value[ACC_BITS*t +: ACC_BITS];
    end
  end

  // AHB access: the request is held here, waits for a free cycle of its macro and is
  // answered three cycles after the grant
  logic                    memory_pending;
  logic                    held_write;
  logic                    held_history;
  logic [1:0]              held_bank;
  logic [7:0]              held_row;
  logic [1:0]              held_word;
  logic [31:0]             held_write_data;
  logic                    grant_floor;
  logic                    grant_history;
  logic                    memory_issued;
  logic                    memory_executed;
  logic [HISTORY_BITS-1:0] history_read_data [N_BEAMS];

  assign grant_floor = memory_pending && !held_history && table_state == TABLE_IDLE;
  assign grant_history = memory_pending && held_history
                         && !(log_store && log_store_beam == held_bank[BEAM_INDEX_BITS-1:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      memory_pending <= 1'b0;
      memory_issued <= 1'b0;
      memory_executed <= 1'b0;
      memory_done <= 1'b0;
    end else begin
      if (memory_request) begin
        memory_pending <= 1'b1;
      end else if (grant_floor || grant_history) begin
        memory_pending <= 1'b0;
      end
      memory_issued <= grant_floor || grant_history;
      memory_executed <= memory_issued;
      memory_done <= memory_executed;
    end
  end

  always_ff @(posedge clk) begin
    if (memory_request) begin
      held_write <= memory_write;
      held_history <= memory_history;
      held_bank <= memory_bank;
      held_row <= memory_row;
      held_word <= memory_word;
      held_write_data <= memory_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (memory_executed) begin
      if (held_history) begin
        memory_read_data <= history_read_data[held_bank[BEAM_INDEX_BITS-1:0]][32*held_word +: 32];
      end else begin
        memory_read_data <= floor_read_data[held_bank[0]];
      end
    end
  end

  // floor tables with their input registers
  for (genvar t = 0; t < TABLES; t++) begin : g_floor
    logic                  table_enable;
    logic                  table_write;
    logic [7:0]            table_address;
    logic [ENTRY_BITS-1:0] table_write_data;

    always_ff @(posedge clk) begin
      if (reset) begin
        table_enable <= 1'b0;
        table_write <= 1'b0;
      end else if (tag_stage.valid && tag_stage.update) begin
        table_enable <= tag_stage.idle[t];
        table_write <= 1'b1;
      end else if (issue_read) begin
        table_enable <= issue_idle[t] || !issue_update;
        table_write <= 1'b0;
      end else if (grant_floor && held_bank[0] == 1'(t)) begin
        table_enable <= 1'b1;
        table_write <= held_write;
      end else begin
        table_enable <= 1'b0;
        table_write <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (tag_stage.valid && tag_stage.update) begin
        table_address <= table_row(tag_stage.step, decision_select);
        table_write_data <= write_entry[t];
      end else if (issue_read) begin
        table_address <= issue_row;
      end else if (grant_floor) begin
        table_address <= held_row;
        table_write_data <= held_write_data;
      end
    end

    lbt_floor_ram u_floor (
      .clk         (clk),
      .reset       (reset),
      .test_enable (test_enable),
      .enable      (table_enable),
      .write       (table_write),
      .address     (table_address),
      .write_data  (table_write_data),
      .read_data   (floor_read_data[t])
    );
  end

  // history banks, one row a window written from the log registers
  for (genvar k = 0; k < N_BEAMS; k++) begin : g_history
    logic       bank_enable;
    logic       bank_write;
    logic [7:0] bank_address;

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_enable <= 1'b0;
        bank_write <= 1'b0;
      end else if (log_store && log_store_beam == BEAM_INDEX_BITS'(k)) begin
        bank_enable <= 1'b1;
        bank_write <= 1'b1;
      end else if (grant_history && held_bank[BEAM_INDEX_BITS-1:0] == BEAM_INDEX_BITS'(k)) begin
        bank_enable <= 1'b1;
        bank_write <= 1'b0;
      end else begin
        bank_enable <= 1'b0;
        bank_write <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (log_store && log_store_beam == BEAM_INDEX_BITS'(k)) begin
        bank_address <= history_row;
      end else if (grant_history) begin
        bank_address <= held_row;
      end
    end

    lbt_history_ram u_history (
      .clk         (clk),
      .reset       (reset),
      .test_enable (test_enable),
      .enable      (bank_enable),
      .write       (bank_write),
      .address     (bank_address),
      .write_data  (g_log_row[k].row),
      .read_data   (history_read_data[k])
    );
  end

endmodule
