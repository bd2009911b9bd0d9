// AHB-Lite slave and its toggle handshake into the core domain. The hclk side holds each
// transfer in the payload registers and flips request_toggle; the core side passes it to the
// register file, keeps the answer in the response registers and flips acknowledge_toggle. The
// hclk side waits with hreadyout low until the toggles are equal again and then answers. The core
// side drops, unissued, an access that hresetn may have cut before its payload was loaded.
module lbt_ahb_bridge (
  // hclk side
  input  logic        hclk,
  input  logic        ahb_reset,
  input  logic        ahb_core_reset,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // core side
  input  logic        clk,
  input  logic        reset,
  input  logic        core_ahb_reset,
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [2:0]  access_size,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  logic        request_toggle;
  logic        acknowledge_toggle;
  logic        request_synchronized;
  logic        acknowledge_synchronized;
  logic [15:0] payload_address;
  logic        payload_write;
  logic [2:0]  payload_size;
  logic [31:0] payload_write_data;
  logic        response_error;
  logic [31:0] response_read_data;

  lbt_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_synchronized)
  );

  lbt_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_synchronized)
  );

  // address phase
  // hresetn reaches the hclk side only through its synchronizer (ahb_reset), which shows it two
  // edges late, so a payload loaded in those two edges may hold what the master drove in reset.
  // The core side sorts such accesses out below.
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  logic        transfer;
  logic [15:0] phase_address;
  logic        phase_write;
  logic [2:0]  phase_size;

  assign transfer = hsel && hready && (htrans == TRANS_NONSEQ || htrans == TRANS_SEQ);

  always_ff @(posedge hclk) begin
    if (transfer) begin
      phase_address <= haddr;
      phase_write <= hwrite;
      phase_size <= hsize;
    end
  end

  // data phase
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_LAUNCH,
    BUS_RESPONSE,
    BUS_ERROR_FIRST,
    BUS_ERROR_LAST,
    BUS_DONE
  } bus_state_t;

  bus_state_t bus_state;
  bus_state_t bus_next;
  logic       handshake_idle;
  logic       launch;
  logic       taken_in_reset;

  assign handshake_idle = acknowledge_synchronized == request_toggle;

  // Used only while ahb_reset is low: the reset branch below sets the state itself.
  always_comb begin
    bus_next = bus_state;
    launch = 1'b0;
    case (bus_state)
      BUS_LAUNCH: begin
        if (ahb_core_reset) begin
          bus_next = BUS_ERROR_FIRST;
        end else if (handshake_idle) begin
          bus_next = BUS_RESPONSE;
          launch = 1'b1;
        end
      end
      BUS_RESPONSE: begin
        if (ahb_core_reset) begin
          bus_next = BUS_ERROR_FIRST;
        end else if (handshake_idle && response_error) begin
          bus_next = BUS_ERROR_FIRST;
        end else if (handshake_idle) begin
          bus_next = BUS_DONE;
        end
      end
      BUS_ERROR_FIRST: begin
        bus_next = BUS_ERROR_LAST;
      end
      default: begin
        if (transfer) begin
          bus_next = BUS_LAUNCH;
        end else begin
          bus_next = BUS_IDLE;
        end
      end
    endcase
  end

  // While ahb_reset shows hresetn low, whatever the bridge held is dropped, and an access already
  // passed to the core is finished or dropped there, unanswered. ahb_reset stays asserted for two
  // edges after hresetn rises, so an address phase taken at this edge or the one before is kept for
  // the states above; one held longer came while hresetn was low and is dropped with the rest.
  always_ff @(posedge hclk) begin
    if (ahb_reset) begin
      taken_in_reset <= transfer;
      hreadyout <= !(transfer || taken_in_reset);
      hresp <= 1'b0;
      hrdata <= '0;
      if (transfer || taken_in_reset) begin
        bus_state <= BUS_LAUNCH;
      end else begin
        bus_state <= BUS_IDLE;
      end
    end else begin
      taken_in_reset <= 1'b0;
      bus_state <= bus_next;
      hreadyout <= bus_next == BUS_IDLE || bus_next == BUS_ERROR_LAST || bus_next == BUS_DONE;
      hresp <= bus_next == BUS_ERROR_FIRST || bus_next == BUS_ERROR_LAST;
      if (bus_next == BUS_DONE) begin
        hrdata <= response_read_data;
      end
    end
  end

  // request toggle and payload, held while the toggles differ
  // The core reset alone clears both toggles, each on its own side, so hresetn may start or end
  // at any time against it. The request clears within three hclk cycles of the core reset and
  // crosses in at most three core cycles, well inside the reset, so the toggles agree at its end.
  always_ff @(posedge hclk) begin
    if (ahb_core_reset) begin
      request_toggle <= 1'b0;
    end else if (launch && !ahb_reset) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge hclk) begin
    if (launch && !ahb_reset) begin
      payload_address <= phase_address;
      payload_write <= phase_write;
      payload_size <= phase_size;
      payload_write_data <= hwdata;
    end
  end

  // core side
  // A core reset clears the acknowledge, so an outstanding access is dropped. The cleared
  // acknowledge reaches the hclk side no earlier than the synchronized core reset, which takes
  // priority there and answers with ERROR.
  // An access is taken when its toggle arrives and issued to the register file one cycle later.
  // core_ahb_reset then shows hresetn as sampled one core cycle after the toggle's first sample,
  // so after the payload edge. If it shows the fall, the payload may hold what the master drove
  // in reset, and the access is acknowledged without being issued.
  logic core_busy;
  logic request_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge_toggle <= 1'b0;
      core_busy <= 1'b0;
      request_taken <= 1'b0;
    end else begin
      request_taken <= 1'b0;
      if (request_taken && core_ahb_reset) begin
        core_busy <= 1'b0;
        acknowledge_toggle <= !acknowledge_toggle;
      end else if (core_busy) begin
        if (access_done) begin
          core_busy <= 1'b0;
          acknowledge_toggle <= !acknowledge_toggle;
          response_error <= access_error;
          response_read_data <= access_read_data;
        end
      end else if (request_synchronized != acknowledge_toggle) begin
        core_busy <= 1'b1;
        request_taken <= 1'b1;
      end
    end
  end

  assign access_request = request_taken && !core_ahb_reset;

  always_ff @(posedge clk) begin
    if (!core_busy && request_synchronized != acknowledge_toggle) begin
      access_write <= payload_write;
      access_address <= payload_address;
      access_size <= payload_size;
      access_write_data <= payload_write_data;
    end
  end

endmodule
