// Register file. Each AHB access from the bridge is decoded into one operation: a register
// read or write, the weight staging write, a weight bank access through the beamformer's
// weight port, or a floor table or history access through the decision unit. It also holds
// the four configuration sets (shadow, active, holding, decision) and the window counters.
module lbt_regfile
  import lbt_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,

  // access from the bridge, stable until access_done
  input  logic                         access_request,
  input  logic                         access_write,
  input  logic [15:0]                  access_address,
  input  logic [2:0]                   access_size,
  input  logic [31:0]                  access_write_data,
  output logic                         access_done,
  output logic                         access_error,
  output logic [31:0]                  access_read_data,

  // window events
  input  logic                         window_start,
  input  logic                         window_close_ok,
  input  logic                         snapshot_valid,
  input  logic                         malformed_close,
  input  logic [15:0]                  drop_count,

  // configuration
  output logic [12:0]                  window_length,
  output logic [3:0]                   floor_shift,
  output logic [10:0]                  floor_ceiling,
  output logic [N_BEAMS*4-1:0]         active_select,
  output logic [N_BEAMS*4-1:0]         decision_select,
  output logic [N_BEAMS*TX_BEAMS-1:0]  decision_coverage,

  // weight banks, through the beamformer
  output logic                         weight_request,
  output logic                         weight_write,
  output logic [1:0]                   weight_bank,
  output logic [6:0]                   weight_address,
  output logic [63:0]                  weight_write_data,
  input  logic                         weight_done,
  input  logic [63:0]                  weight_read_data,

  // floor tables and history banks, through the decision unit
  output logic                         memory_request,
  output logic                         memory_write,
  output logic                         memory_history,
  output logic [1:0]                   memory_bank,
  output logic [7:0]                   memory_row,
  output logic [1:0]                   memory_word,
  output logic [31:0]                  memory_write_data,
  input  logic                         memory_done,
  input  logic [31:0]                  memory_read_data
);

  localparam logic [31:0] ID_VALUE = {24'h4c4254, 8'(N_BEAMS)};
  localparam int FLOOR_ENTRIES = N_SUBBANDS * CODEBOOK_BEAMS;
  localparam int COVERAGE_WORDS = 2 * N_BEAMS;

  // address decode
  logic        aligned;
  logic        register_page;
  logic [7:0]  offset;
  logic        hit_id;
  logic        hit_length;
  logic        hit_floor_control;
  logic        hit_commit;
  logic        hit_status;
  logic        hit_window_count;
  logic        hit_malformed_count;
  logic        hit_drop_count;
  logic        hit_select;
  logic        hit_coverage;
  logic        hit_register;
  logic        read_only;
  logic        hit_weight;
  logic        hit_floor;
  logic        hit_history;

  assign aligned = access_size == 3'd2 && access_address[1:0] == 2'b00;
  assign register_page = access_address[15:8] == 8'h00;
  assign offset = access_address[7:0];

  assign hit_id = register_page && offset == 8'h00;
  assign hit_length = register_page && offset == 8'h04;
  assign hit_floor_control = register_page && offset == 8'h08;
  assign hit_commit = register_page && offset == 8'h0c;
  assign hit_status = register_page && offset == 8'h10;
  assign hit_window_count = register_page && offset == 8'h14;
  assign hit_malformed_count = register_page && offset == 8'h18;
  assign hit_drop_count = register_page && offset == 8'h1c;
  assign hit_select = register_page && offset[7:6] == 2'b01 && 32'(offset[5:2]) < N_BEAMS;
  assign hit_coverage = register_page && offset[7:6] == 2'b10 && 32'(offset[5:3]) < N_BEAMS;

  assign hit_register = hit_id || hit_length || hit_floor_control || hit_commit || hit_status
                        || hit_window_count || hit_malformed_count || hit_drop_count
                        || hit_select || hit_coverage;
  assign read_only = hit_id || hit_status || hit_window_count || hit_malformed_count || hit_drop_count;

  assign hit_weight = access_address[15:12] == 4'h1 && 32'(access_address[11:10]) < N_BEAMS;
  assign hit_floor = access_address[15:11] == 5'b00100 && 32'(access_address[10:2]) < FLOOR_ENTRIES;
  assign hit_history = access_address[15:14] == 2'b01 && 32'(access_address[13:12]) < N_BEAMS;

  // operation of an access
  typedef enum logic [2:0] {
    OPERATION_ERROR,
    OPERATION_READ,
    OPERATION_WRITE,
    OPERATION_STAGE,
    OPERATION_WEIGHT,
    OPERATION_MEMORY
  } operation_t;

  operation_t operation_next;
  operation_t operation;

  always_comb begin
    operation_next = OPERATION_ERROR;
    if (aligned) begin
      if (hit_register) begin
        if (!access_write) begin
          operation_next = OPERATION_READ;
        end else if (!read_only) begin
          operation_next = OPERATION_WRITE;
        end
      end else if (hit_weight) begin
        if (access_write && !access_address[2]) begin
          operation_next = OPERATION_STAGE;
        end else begin
          operation_next = OPERATION_WEIGHT;
        end
      end else if (hit_floor) begin
        operation_next = OPERATION_MEMORY;
      end else if (hit_history && !access_write) begin
        operation_next = OPERATION_MEMORY;
      end
    end
  end

  // write checks: field ranges and the pending commit
  logic        commit_pending;
  logic        write_rejected;
  logic        write_accepted;
  logic        stage_write;

  always_comb begin
    write_rejected = 1'b0;
    if (hit_length && (access_write_data[12:0] < 13'(WINDOW_MIN) || access_write_data[12:0] > 13'(WINDOW_MAX))) begin
      write_rejected = 1'b1;
    end
    if (hit_floor_control && access_write_data[3:0] > 4'd13) begin
      write_rejected = 1'b1;
    end
    if (hit_commit && access_write_data[0] && commit_pending) begin
      write_rejected = 1'b1;
    end
    if ((hit_select || hit_coverage) && commit_pending) begin
      write_rejected = 1'b1;
    end
  end

  // access sequence
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_WEIGHT,
    ACCESS_MEMORY
  } access_state_t;

  access_state_t access_state;
  logic [31:0]   register_value;

  assign write_accepted = access_state == ACCESS_EXECUTE && operation == OPERATION_WRITE && !write_rejected;
  assign stage_write = access_state == ACCESS_EXECUTE && operation == OPERATION_STAGE;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_state <= ACCESS_IDLE;
      operation <= OPERATION_ERROR;
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_read_data <= '0;
      weight_request <= 1'b0;
      memory_request <= 1'b0;
    end else begin
      access_done <= 1'b0;
      weight_request <= 1'b0;
      memory_request <= 1'b0;

      case (access_state)
        ACCESS_IDLE: begin
          if (access_request) begin
            access_state <= ACCESS_EXECUTE;
            operation <= operation_next;
          end
        end
        ACCESS_EXECUTE: begin
          access_state <= ACCESS_IDLE;
          access_read_data <= '0;
          access_error <= 1'b0;
          case (operation)
            OPERATION_READ: begin
              access_done <= 1'b1;
              access_read_data <= register_value;
            end
            OPERATION_WRITE: begin
              access_done <= 1'b1;
              access_error <= write_rejected;
            end
            OPERATION_STAGE: begin
              access_done <= 1'b1;
            end
            OPERATION_WEIGHT: begin
              weight_request <= 1'b1;
              access_state <= ACCESS_WEIGHT;
            end
            OPERATION_MEMORY: begin
              memory_request <= 1'b1;
              access_state <= ACCESS_MEMORY;
            end
            default: begin
              access_done <= 1'b1;
              access_error <= 1'b1;
            end
          endcase
        end
        ACCESS_WEIGHT: begin
          if (weight_done) begin
            access_state <= ACCESS_IDLE;
            access_done <= 1'b1;
            access_read_data <= access_address[2] ? weight_read_data[63:32] : weight_read_data[31:0];
          end
        end
        ACCESS_MEMORY: begin
          if (memory_done) begin
            access_state <= ACCESS_IDLE;
            access_done <= 1'b1;
            access_read_data <= memory_read_data;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // memory ports, fields taken from the held access
  assign weight_write = access_write;
  assign weight_bank = access_address[11:10];
  assign weight_address = access_address[9:3];

  assign memory_write = access_write;
  assign memory_history = access_address[14];
  assign memory_bank = access_address[14] ? access_address[13:12] : {1'b0, access_address[2]};
  assign memory_row = access_address[14] ? access_address[11:4] : access_address[10:3];
  assign memory_word = access_address[3:2];
  assign memory_write_data = access_write_data;

  // A weight word is written whole: the low half waits in the staging register, shared by
  // all banks, and the high-half write carries both halves into the bank.
  logic [31:0] weight_staging;

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_staging <= '0;
    end else if (stage_write) begin
      weight_staging <= access_write_data;
    end
  end

  assign weight_write_data = {access_write_data, weight_staging};

  // control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      window_length <= 13'(WINDOW_DEFAULT);
      floor_shift <= 4'd10;
      floor_ceiling <= 11'h7ff;
    end else if (write_accepted) begin
      if (hit_length) begin
        window_length <= access_write_data[12:0];
      end
      if (hit_floor_control) begin
        floor_shift <= access_write_data[3:0];
        floor_ceiling <= access_write_data[26:16];
      end
    end
  end

  // commit: pending from the request until the next start flag leaves the FIFO
  logic commit_apply;

  assign commit_apply = window_start && commit_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_pending <= 1'b0;
    end else if (commit_apply) begin
      commit_pending <= 1'b0;
    end else if (write_accepted && hit_commit && access_write_data[0]) begin
      commit_pending <= 1'b1;
    end
  end

  // counters
  logic [31:0] window_count;
  logic [31:0] malformed_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_count <= '0;
      malformed_count <= '0;
    end else begin
      if (snapshot_valid) begin
        window_count <= window_count + 32'd1;
      end
      if (malformed_close) begin
        malformed_count <= malformed_count + 32'd1;
      end
    end
  end

  // shadow set, written by software
  logic [N_BEAMS*4-1:0]        shadow_select;
  logic [N_BEAMS*TX_BEAMS-1:0] shadow_coverage;

  // Each select field is written under its own decoded enable. Yosys writes a part-select
  // write at a variable offset as a part-select with a negative base, which Verilator reads as
  // if the base were zero, so the netlist of the mutant check would lose the write.
  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_select <= '0;
    end else if (write_accepted && hit_select) begin
      for (int beam = 0; beam < N_BEAMS; beam++) begin
        if (offset[5:2] == 4'(beam)) begin
          shadow_select[4*beam +: 4] <= access_write_data[3:0];
        end
      end
    end
  end

  for (genvar w = 0; w < COVERAGE_WORDS; w++) begin : g_shadow_coverage
    logic coverage_clock;

    lbt_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_accepted && hit_coverage && offset[5:2] == 4'(w)),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (coverage_clock)
    );

    logic [31:0] word;

    always_ff @(posedge coverage_clock) begin
      if (reset) begin
        word <= '0;
      end else begin
        word <= access_write_data;
      end
    end

    assign shadow_coverage[32*w +: 32] = word;
  end

  // active, holding and decision sets, each loaded whole
  logic [N_BEAMS*TX_BEAMS-1:0] active_coverage;
  logic [N_BEAMS*4-1:0]        holding_select;
  logic [N_BEAMS*TX_BEAMS-1:0] holding_coverage;

  // A set has one clock gate for each beam's select and coverage, 68 registers, so that
  // the gates can be placed by their registers.
  for (genvar k = 0; k < N_BEAMS; k++) begin : g_set
    logic active_clock;
    logic holding_clock;
    logic decision_clock;

    lbt_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (commit_apply),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (active_clock)
    );

    always_ff @(posedge active_clock) begin
      if (reset) begin
        active_select[4*k +: 4] <= '0;
        active_coverage[TX_BEAMS*k +: TX_BEAMS] <= '0;
      end else begin
        active_select[4*k +: 4] <= shadow_select[4*k +: 4];
        active_coverage[TX_BEAMS*k +: TX_BEAMS] <= shadow_coverage[TX_BEAMS*k +: TX_BEAMS];
      end
    end

    lbt_clock_gate u_holding_gate (
      .clk         (clk),
      .enable      (window_close_ok),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (holding_clock)
    );

    always_ff @(posedge holding_clock) begin
      if (reset) begin
        holding_select[4*k +: 4] <= '0;
        holding_coverage[TX_BEAMS*k +: TX_BEAMS] <= '0;
      end else begin
        holding_select[4*k +: 4] <= active_select[4*k +: 4];
        holding_coverage[TX_BEAMS*k +: TX_BEAMS] <= active_coverage[TX_BEAMS*k +: TX_BEAMS];
      end
    end

    lbt_clock_gate u_decision_gate (
      .clk         (clk),
      .enable      (snapshot_valid),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (decision_clock)
    );

    always_ff @(posedge decision_clock) begin
      if (reset) begin
        decision_select[4*k +: 4] <= '0;
        decision_coverage[TX_BEAMS*k +: TX_BEAMS] <= '0;
      end else begin
        decision_select[4*k +: 4] <= holding_select[4*k +: 4];
        decision_coverage[TX_BEAMS*k +: TX_BEAMS] <= holding_coverage[TX_BEAMS*k +: TX_BEAMS];
      end
    end
  end

  // register read data
  always_comb begin
    register_value = '0;
    if (hit_id) begin
      register_value = ID_VALUE;
    end
    if (hit_length) begin
      register_value = 32'(window_length);
    end
    if (hit_floor_control) begin
      register_value = {5'd0, floor_ceiling, 12'd0, floor_shift};
    end
    if (hit_commit || hit_status) begin
      register_value = 32'(commit_pending);
    end
    if (hit_window_count) begin
      register_value = window_count;
    end
    if (hit_malformed_count) begin
      register_value = malformed_count;
    end
    if (hit_drop_count) begin
      register_value = 32'(drop_count);
    end
    if (hit_select) begin
      register_value = 32'(shadow_select[4*offset[5:2] +: 4]);
    end
    if (hit_coverage) begin
      register_value = shadow_coverage[32*offset[5:2] +: 32];
    end
  end

endmodule
