// Host side of the register port crossing, in host_clock.
module geode_regs_host (
  input  logic        host_clock,
  input  logic        host_rst_n,
  input  logic        test_mode,
  input  logic        scan_enable,

  input  logic        host_req,
  input  logic        host_we,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  output logic        host_irq,

  input  logic        core_reset_n,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [15:0] request_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data,
  input  logic        core_interrupt
);

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT,
    HOST_ACKNOWLEDGE
  } host_state_t;

  // RESETS
  logic host_reset_n;
  logic acknowledge_reset_n;

  geode_reset_synchronizer host_reset_sync (
    .clock      (host_clock),
    .reset_in_n (host_rst_n),
    .test_mode  (test_mode),
    .reset_out_n(host_reset_n)
  );

  geode_reset_synchronizer acknowledge_reset_sync (
    .clock      (host_clock),
    .reset_in_n (host_rst_n && core_reset_n),
    .test_mode  (test_mode),
    .reset_out_n(acknowledge_reset_n)
  );

  // SYNCHRONIZERS
  // The core reset also clears the acknowledge synchronizer, so that an acknowledge still in it
  // is dropped and the request waits for the end of rst_n. That clear is asynchronous to
  // host_clock, so a second synchronizer, which only host_rst_n resets, takes the output.
  logic acknowledge_cleared;
  logic acknowledge_sync;

  geode_synchronizer acknowledge_synchronizer (
    .clock   (host_clock),
    .reset_n (acknowledge_reset_n),
    .data_in (core_acknowledge),
    .data_out(acknowledge_cleared)
  );

  geode_synchronizer acknowledge_resynchronizer (
    .clock   (host_clock),
    .reset_n (host_reset_n),
    .data_in (acknowledge_cleared),
    .data_out(acknowledge_sync)
  );

  geode_synchronizer interrupt_synchronizer (
    .clock   (host_clock),
    .reset_n (host_reset_n),
    .data_in (core_interrupt),
    .data_out(host_irq)
  );

  // No register holds more than 16 bits.
  logic [15:0] unused_write_data;
  assign unused_write_data = host_wdata[31:16];

  // HANDSHAKE
  host_state_t state;
  logic capture_request;
  logic capture_read;

  assign capture_request = host_reset_n && (state == HOST_IDLE) && host_req && !acknowledge_sync;
  assign capture_read = (state == HOST_WAIT) && acknowledge_sync;

  always_ff @(posedge host_clock or negedge host_reset_n) begin
    if (!host_reset_n) begin
      state <= HOST_IDLE;
      request <= 1'b0;
      host_ack <= 1'b0;
    end else begin
      case (state)
        HOST_IDLE: begin
          if (capture_request) begin
            request <= 1'b1;
            state <= HOST_WAIT;
          end
        end
        HOST_WAIT: begin
          // The core side ends its handshake at once, so a core reset cannot repeat the access.
          if (capture_read) begin
            request <= 1'b0;
            host_ack <= 1'b1;
            state <= HOST_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!host_req && !acknowledge_sync) begin
            host_ack <= 1'b0;
            state <= HOST_IDLE;
          end
        end
      endcase
    end
  end

  // HELD REQUEST
  // The held words have no reset, and their gate opens only to capture a request, never in reset.
  // The core may still sample them for two of its cycles after a host reset has dropped the request.
  logic request_clock;

  geode_clock_gate request_gate (
    .clock      (host_clock),
    .enable     (capture_request),
    .test_enable(scan_enable),
    .gated_clock(request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= host_we;
    request_address <= host_addr;
    request_data <= host_wdata[15:0];
  end

  // READ DATA
  // The gate stays open during reset, so that host_rdata takes its reset value in simulation.
  logic read_clock;

  geode_clock_gate read_gate (
    .clock      (host_clock),
    .enable     (!host_reset_n || capture_read),
    .test_enable(scan_enable),
    .gated_clock(read_clock)
  );

  always_ff @(posedge read_clock or negedge host_reset_n) begin
    if (!host_reset_n) begin
      host_rdata <= 32'd0;
    end else begin
      host_rdata <= core_read_data;
    end
  end

endmodule
