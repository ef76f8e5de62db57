module geode_listen_channelizer
  import geode_tb_pkg::*;
(
  input  realtime     phase,
  output logic        afe_clk,
  output logic        afe_valid,
  output logic [1:0]  afe_chan,
  output logic [63:0] afe_data
);

  localparam int PERIOD_CYCLES = 24;       // afe_clk cycles in one 750 ns sample period
  localparam int MOST_LINES = 4096;
  localparam real TWO_PI = 6.283185307179586;

  // NOISE FLOOR
  // The cases put their noise at 20 dB below a frame of per-component RMS 2048, so every branch
  // carries complex Gaussian noise of 204.8 per component.
  real sigma = 204.8;
  real spare = 0.0;
  bit spare_ready = 0;

  function automatic real uniform();
    return (real'(random_word() >> 8) + 1.0) / 16777216.0;
  endfunction

  function automatic real gaussian();
    real radius;
    real angle;
    if (spare_ready) begin
      spare_ready = 0;
      return spare;
    end
    radius = $sqrt(-2.0 * $ln(uniform()));
    angle = TWO_PI * uniform();
    spare = radius * $sin(angle);
    spare_ready = 1;
    return radius * $cos(angle);
  endfunction

  function automatic logic [15:0] noise_part();
    real value;
    int part;
    value = sigma * gaussian();
    part = $rtoi(value < 0.0 ? value - 0.5 : value + 0.5);
    if (part > 32767)
      part = 32767;
    if (part < -32768)
      part = -32768;
    return 16'(part);
  endfunction

  // PLACED FRAME
  // One case of tests/cases may replace the noise of one channel from a stream index on.
  logic [63:0] frame_samples [MOST_LINES];
  string frame_name = "";
  int frame_lines = 0;
  int frame_stf = 0;
  int frame_channel = -1;
  int frame_start = 0;

  task automatic load_frame(input string name);
    int file;
    int header [7];
    string path;
    frame_name = name;
    path = {"tests/cases/", name, ".expect.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"channelizer: cannot read ", path});
      return;
    end
    for (int k = 0; k < 7; k++)
      if ($fscanf(file, "%h", header[k]) != 1)
        fail({"channelizer: short header in ", path});
    $fclose(file);
    frame_lines = header[2];
    frame_stf = header[3];
    if (frame_lines < 1 || frame_lines > MOST_LINES) begin
      fail($sformatf("channelizer: %s has %0d lines, beyond the store of %0d", name, frame_lines, MOST_LINES));
      frame_lines = 0;
      return;
    end

    // A sentinel in the last line shows whether the samples file is as long as its header says.
    frame_samples[frame_lines - 1] = 64'hdead_beef_dead_beef;
    $readmemh({"tests/cases/", name, ".samples.hex"}, frame_samples, 0, frame_lines - 1);
    if (frame_samples[frame_lines - 1] === 64'hdead_beef_dead_beef)
      fail({"channelizer: samples of ", name, " are shorter than their header says"});
  endtask

  // Plays the loaded case on a channel with its first STF sample at a stream index.
  task automatic place_frame(input int channel, input int stf_index);
    if (frame_lines == 0)
      fail("channelizer: a frame placed before one was loaded");
    frame_channel = channel;
    frame_start = stf_index - frame_stf;
  endtask

  // STREAM
  // Channel c sends one word a sample period, in slot 6 c, as the channelizer of the locked
  // bench does.
  bit running = 0;
  bit channel_on [4];
  int index = 0;                           // stream index of the current sample period
  int slot = 0;

  // WINDOW MEASURES
  bit counting = 0;
  longint words [4];
  real square_sum [4];

  initial begin
    afe_valid = 1'b0;
    afe_chan = 2'd0;
    afe_data = 64'd0;
    for (int c = 0; c < 4; c++) begin
      channel_on[c] = 0;
      words[c] = 0;
      square_sum[c] = 0.0;
    end
  end

  function automatic logic [63:0] sample_of(int channel);
    int line;
    line = index - frame_start;
    if (channel == frame_channel && line >= 0 && line < frame_lines)
      return frame_samples[line];
    return {noise_part(), noise_part(), noise_part(), noise_part()};
  endfunction

  function automatic void measure(int channel, logic [63:0] word);
    real part;
    words[channel]++;
    for (int k = 0; k < 4; k++) begin
      part = real'(signed'(word[16 * k +: 16]));
      square_sum[channel] += part * part;
    end
  endfunction

  function automatic real measured_rms(int channel);
    if (words[channel] == 0)
      return 0.0;
    return $sqrt(square_sum[channel] / (4.0 * real'(words[channel])));
  endfunction

  function automatic void clear_measures();
    for (int c = 0; c < 4; c++) begin
      words[c] = 0;
      square_sum[c] = 0.0;
    end
  endfunction

  function automatic void drive();
    afe_valid = 1'b0;
    if (running) begin
      if (slot % 6 == 0 && channel_on[slot / 6]) begin
        afe_valid = 1'b1;
        afe_chan = 2'(slot / 6);
        afe_data = sample_of(slot / 6);
        if (counting)
          measure(slot / 6, afe_data);
      end
      slot++;
      if (slot == PERIOD_CYCLES) begin
        slot = 0;
        index++;
      end
    end
  endfunction

  // CLOCK AND BUS
  // afe_clk runs at 31.25 ns, and the bus changes 2 ns after each rising edge.
  initial begin
    afe_clk = 1'b0;
    #5.0;
    #(phase);
    forever begin
      afe_clk = 1'b1;
      #2.0;
      drive();
      #13.625;
      afe_clk = 1'b0;
      #15.625;
    end
  end

endmodule
