// Sample rings of the four channels with one writer and two read ports.
module geode_ring_ctrl (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        sample_valid,
  input  logic [1:0]  sample_channel,
  input  logic [63:0] sample_data,
  output logic [23:0] sample_count0,
  output logic [23:0] sample_count1,
  output logic [23:0] sample_count2,
  output logic [23:0] sample_count3,
  output logic        new_sample_valid,
  output logic [1:0]  new_sample_channel,
  output logic [23:0] new_sample_index,
  output logic [63:0] new_sample_data,
  input  logic        acq_read_request,
  input  logic [1:0]  acq_read_channel,
  input  logic [8:0]  acq_read_address,
  output logic        acq_read_grant,
  output logic        acq_read_valid,
  output logic [63:0] acq_read_data,
  input  logic        fft_read_request,
  input  logic [1:0]  fft_read_channel,
  input  logic [8:0]  fft_read_address,
  output logic        fft_read_grant,
  output logic        fft_read_valid,
  output logic [63:0] fft_read_data
);

  localparam int RINGS = 4;

  // ARBITRATION
  // Per ring the writer wins, then the acquisition port, then the FFT port.
  logic [RINGS-1:0] write_ring;
  logic [RINGS-1:0] acq_ring;
  logic [RINGS-1:0] fft_ring;
  logic [RINGS-1:0] acq_access;
  logic [RINGS-1:0] fft_access;

  always_comb begin
    for (int ring = 0; ring < RINGS; ring++) begin
      write_ring[ring] = sample_valid && sample_channel == 2'(ring);
      acq_ring[ring] = acq_read_request && acq_read_channel == 2'(ring);
      fft_ring[ring] = fft_read_request && fft_read_channel == 2'(ring);
    end
  end

  assign acq_access = acq_ring & ~write_ring;
  assign fft_access = fft_ring & ~write_ring & ~acq_ring;
  assign acq_read_grant = |acq_access;
  assign fft_read_grant = |fft_access;

  // SAMPLE COUNTS
  logic [23:0] sample_count [RINGS];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int ring = 0; ring < RINGS; ring++) begin
        sample_count[ring] <= 24'd0;
      end
    end else begin
      for (int ring = 0; ring < RINGS; ring++) begin
        if (write_ring[ring]) begin
          sample_count[ring] <= sample_count[ring] + 24'd1;
        end
      end
    end
  end

  assign sample_count0 = sample_count[0];
  assign sample_count1 = sample_count[1];
  assign sample_count2 = sample_count[2];
  assign sample_count3 = sample_count[3];

  // FORWARD TO ACQUISITION
  assign new_sample_valid = sample_valid;
  assign new_sample_channel = sample_channel;
  assign new_sample_index = sample_count[sample_channel];
  assign new_sample_data = sample_data;

  // RINGS
  logic [RINGS-1:0] ring_enable;
  logic [RINGS-1:0] ring_enable_last;
  logic [63:0]      ring_read_data [RINGS];

  assign ring_enable = write_ring | acq_access | fft_access;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ring_enable_last <= '0;
    end else begin
      ring_enable_last <= ring_enable;
    end
  end

  // The gate stays open one more cycle so that the wrapper's output register takes the read data.
  logic [RINGS-1:0] ring_clock;
  logic [8:0]       ring_address [RINGS];

  for (genvar ring = 0; ring < RINGS; ring++) begin : g_ring
    geode_clock_gate ring_gate (
      .clock(clock),
      .enable(ring_enable[ring] | ring_enable_last[ring]),
      .test_enable(scan_enable),
      .gated_clock(ring_clock[ring])
    );

    always_comb begin
      if (write_ring[ring]) begin
        ring_address[ring] = sample_count[ring][8:0];
      end else if (acq_ring[ring]) begin
        ring_address[ring] = acq_read_address;
      end else begin
        ring_address[ring] = fft_read_address;
      end
    end
  end

  geode_sram_512x64 ring0 (
    .clock(ring_clock[0]),
    .enable(ring_enable[0]),
    .write(write_ring[0]),
    .address(ring_address[0]),
    .write_data(sample_data),
    .read_data(ring_read_data[0])
  );

  geode_sram_512x64 ring1 (
    .clock(ring_clock[1]),
    .enable(ring_enable[1]),
    .write(write_ring[1]),
    .address(ring_address[1]),
    .write_data(sample_data),
    .read_data(ring_read_data[1])
  );

  geode_sram_512x64 ring2 (
    .clock(ring_clock[2]),
    .enable(ring_enable[2]),
    .write(write_ring[2]),
    .address(ring_address[2]),
    .write_data(sample_data),
    .read_data(ring_read_data[2])
  );

  geode_sram_512x64 ring3 (
    .clock(ring_clock[3]),
    .enable(ring_enable[3]),
    .write(write_ring[3]),
    .address(ring_address[3]),
    .write_data(sample_data),
    .read_data(ring_read_data[3])
  );

  // READ RETURN
  // The ring of each grant travels two cycles as a one-hot select, so each port's data is a
  // single AND-OR level behind the wrappers' output registers.
  logic [RINGS-1:0] acq_select [2];
  logic [RINGS-1:0] fft_select [2];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      acq_select[0] <= '0;
      acq_select[1] <= '0;
      fft_select[0] <= '0;
      fft_select[1] <= '0;
    end else begin
      acq_select[0] <= acq_access;
      acq_select[1] <= acq_select[0];
      fft_select[0] <= fft_access;
      fft_select[1] <= fft_select[0];
    end
  end

  assign acq_read_valid = |acq_select[1];
  assign fft_read_valid = |fft_select[1];

  always_comb begin
    acq_read_data = '0;
    fft_read_data = '0;
    for (int ring = 0; ring < RINGS; ring++) begin
      acq_read_data = acq_read_data | ({64{acq_select[1][ring]}} & ring_read_data[ring]);
      fft_read_data = fft_read_data | ({64{fft_select[1][ring]}} & ring_read_data[ring]);
    end
  end

endmodule
