`timescale 1ps / 1ps

module ring_ctrl_tb;

  localparam int PERIOD = 8333;
  localparam int CYCLES = 120000;
  localparam int PHASE_CYCLES = 4000;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic [1:0]  sample_channel = 2'd0;
  logic [63:0] sample_data = 64'd0;
  logic [23:0] sample_count [4];
  logic        new_sample_valid;
  logic [1:0]  new_sample_channel;
  logic [23:0] new_sample_index;
  logic [63:0] new_sample_data;
  logic        acq_read_request = 1'b0;
  logic [1:0]  acq_read_channel = 2'd0;
  logic [8:0]  acq_read_address = 9'd0;
  logic        acq_read_grant;
  logic        acq_read_valid;
  logic [63:0] acq_read_data;
  logic        fft_read_request = 1'b0;
  logic [1:0]  fft_read_channel = 2'd0;
  logic [8:0]  fft_read_address = 9'd0;
  logic        fft_read_grant;
  logic        fft_read_valid;
  logic [63:0] fft_read_data;

  always #(PERIOD / 2) clock = ~clock;

  geode_ring_ctrl dut (
    .clock(clock),
    .reset_n(reset_n),
    .scan_enable(1'b0),
    .sample_valid(sample_valid),
    .sample_channel(sample_channel),
    .sample_data(sample_data),
    .sample_count0(sample_count[0]),
    .sample_count1(sample_count[1]),
    .sample_count2(sample_count[2]),
    .sample_count3(sample_count[3]),
    .new_sample_valid(new_sample_valid),
    .new_sample_channel(new_sample_channel),
    .new_sample_index(new_sample_index),
    .new_sample_data(new_sample_data),
    .acq_read_request(acq_read_request),
    .acq_read_channel(acq_read_channel),
    .acq_read_address(acq_read_address),
    .acq_read_grant(acq_read_grant),
    .acq_read_valid(acq_read_valid),
    .acq_read_data(acq_read_data),
    .fft_read_request(fft_read_request),
    .fft_read_channel(fft_read_channel),
    .fft_read_address(fft_read_address),
    .fft_read_grant(fft_read_grant),
    .fft_read_valid(fft_read_valid),
    .fft_read_data(fft_read_data)
  );

  // REFERENCE
  logic [63:0] memory [4][512];
  bit          written [4][512];
  int unsigned count [4];
  bit          acq_pending [2];
  bit          acq_known [2];
  logic [63:0] acq_expected [2];
  bit          fft_pending [2];
  bit          fft_known [2];
  logic [63:0] fft_expected [2];
  int          errors = 0;
  int          checked_reads = 0;
  int          acq_grants = 0;
  int          fft_grants = 0;
  int          acq_blocked = 0;
  int          fft_blocked = 0;
  bit          in_reset = 1'b1;

  task automatic error(input string message);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $time, message);
  endtask

  initial begin
    for (int r = 0; r < 4; r++) begin
      count[r] = 0;
      for (int a = 0; a < 512; a++) written[r][a] = 0;
    end
    for (int k = 0; k < 2; k++) begin
      acq_pending[k] = 0;
      fft_pending[k] = 0;
    end
  end

  // Checks use the values just before each rising edge.
  always @(posedge clock) begin
    bit write_acq_ring;
    bit write_fft_ring;
    bit acq_expect_grant;
    bit fft_expect_grant;

    if (!in_reset) begin
      for (int r = 0; r < 4; r++) begin
        if (sample_count[r] != 24'(count[r])) error($sformatf("sample_count%0d %0d, expected %0d", r, sample_count[r], count[r]));
      end
      if (new_sample_valid !== sample_valid) error("new_sample_valid differs from sample_valid");
      if (sample_valid) begin
        if (new_sample_channel !== sample_channel || new_sample_data !== sample_data)
          error("forwarded sample differs from the written one");
        if (new_sample_index !== 24'(count[sample_channel]))
          error($sformatf("new_sample_index %0d, expected %0d", new_sample_index, count[sample_channel]));
      end

      // read returns
      if (acq_read_valid !== acq_pending[1]) error("acq_read_valid not two cycles after a grant");
      if (acq_pending[1] && acq_known[1]) begin
        checked_reads++;
        if (acq_read_data !== acq_expected[1]) error($sformatf("acq read data %h, expected %h", acq_read_data, acq_expected[1]));
      end
      if (fft_read_valid !== fft_pending[1]) error("fft_read_valid not two cycles after a grant");
      if (fft_pending[1] && fft_known[1]) begin
        checked_reads++;
        if (fft_read_data !== fft_expected[1]) error($sformatf("fft read data %h, expected %h", fft_read_data, fft_expected[1]));
      end

      // arbitration: writer, then acquisition, then FFT, per ring
      write_acq_ring = sample_valid && sample_channel == acq_read_channel;
      write_fft_ring = sample_valid && sample_channel == fft_read_channel;
      acq_expect_grant = acq_read_request && !write_acq_ring;
      fft_expect_grant = fft_read_request && !write_fft_ring && !(acq_read_request && acq_read_channel == fft_read_channel);
      if (acq_read_grant !== acq_expect_grant) error("acq_read_grant wrong");
      if (fft_read_grant !== fft_expect_grant) error("fft_read_grant wrong");
      if (acq_read_request && !acq_expect_grant) acq_blocked++;
      if (fft_read_request && !fft_expect_grant) fft_blocked++;

      acq_pending[1] = acq_pending[0];
      acq_known[1] = acq_known[0];
      acq_expected[1] = acq_expected[0];
      fft_pending[1] = fft_pending[0];
      fft_known[1] = fft_known[0];
      fft_expected[1] = fft_expected[0];
      acq_pending[0] = acq_expect_grant;
      acq_known[0] = written[acq_read_channel][acq_read_address];
      acq_expected[0] = memory[acq_read_channel][acq_read_address];
      fft_pending[0] = fft_expect_grant;
      fft_known[0] = written[fft_read_channel][fft_read_address];
      fft_expected[0] = memory[fft_read_channel][fft_read_address];
      if (acq_expect_grant) acq_grants++;
      if (fft_expect_grant) fft_grants++;

      if (sample_valid) begin
        memory[sample_channel][count[sample_channel] % 512] = sample_data;
        written[sample_channel][count[sample_channel] % 512] = 1;
        count[sample_channel]++;
      end
    end
  end

  // STIMULUS
  // Each phase draws new densities for the writer and both read ports, and sometimes points the
  // reads at the ring being written.
  int write_percent = 50;
  int acq_percent = 50;
  int fft_percent = 50;
  bit same_ring = 0;

  task automatic drive_cycle();
    @(negedge clock);
    if (acq_read_request && acq_read_grant) acq_read_request = 0;
    if (fft_read_request && fft_read_grant) fft_read_request = 0;

    sample_valid = ($urandom_range(99) < write_percent);
    sample_channel = 2'($urandom_range(3));
    sample_data = {$urandom, $urandom};
    if (!acq_read_request && $urandom_range(99) < acq_percent) begin
      acq_read_request = 1;
      acq_read_channel = same_ring ? sample_channel : 2'($urandom_range(3));
      acq_read_address = 9'($urandom_range(511));
    end
    if (!fft_read_request && $urandom_range(99) < fft_percent) begin
      fft_read_request = 1;
      fft_read_channel = same_ring ? acq_read_channel : 2'($urandom_range(3));
      fft_read_address = 9'($urandom_range(511));
    end
  endtask

  initial begin
    repeat (3) @(negedge clock);
    reset_n = 1;
    in_reset = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle % PHASE_CYCLES == 0) begin
        write_percent = $urandom_range(100);
        acq_percent = $urandom_range(100);
        fft_percent = $urandom_range(100);
        same_ring = $urandom_range(2) == 0;
      end

      // A core reset in mid-traffic clears the counts and keeps the ring contents.
      if (cycle == CYCLES / 2) begin
        @(negedge clock);
        sample_valid = 0;
        acq_read_request = 0;
        fft_read_request = 0;
        in_reset = 1;
        reset_n = 0;
        repeat (3) @(negedge clock);
        reset_n = 1;
        for (int r = 0; r < 4; r++) count[r] = 0;
        for (int k = 0; k < 2; k++) begin
          acq_pending[k] = 0;
          fft_pending[k] = 0;
        end
        in_reset = 0;
      end

      drive_cycle();
    end

    repeat (4) @(negedge clock);
    $display("ring_ctrl: %0d reads checked, grants acq %0d fft %0d, blocked cycles acq %0d fft %0d",
             checked_reads, acq_grants, fft_grants, acq_blocked, fft_blocked);
    if (checked_reads < 10000 || acq_blocked == 0 || fft_blocked == 0) error("traffic too thin to cover the arbitration");
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
