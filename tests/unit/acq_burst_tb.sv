`timescale 1ps / 1ps

module acq_burst_tb;

  localparam int AFE_PERIOD = 31250;
  localparam int HIGH_PERIOD = 8333;
  localparam int LOW_PERIOD = 16667;
  localparam int CHANNELS = 4;
  localparam int SLOTS = 24;              // afe cycles in which each channel sends one word
  localparam int LINES = 1200;            // lines of the case in one set, past its fall
  localparam int MOST_LINES = 4096;
  localparam int SETS = 2;
  localparam int JITTER = 5;
  localparam string CASE_NAME = "mcs3_pad2";

  typedef enum int {
    REGULAR,
    EIGHT_WORDS,
    SIX_WORDS,
    JITTERED,
    SCATTERED
  } placement_t;

  // CLOCKS
  // afe_clk and the core clock start at random phases and drift against each other.
  logic afe_clock = 1'b0;
  logic clock = 1'b0;
  int   core_period = HIGH_PERIOD;

  initial begin
    #($urandom_range(AFE_PERIOD - 1));
    forever begin
      #(AFE_PERIOD / 2) afe_clock = 1'b1;
      #(AFE_PERIOD - AFE_PERIOD / 2) afe_clock = 1'b0;
    end
  end

  initial begin
    #($urandom_range(HIGH_PERIOD - 1));
    forever begin
      #(core_period / 2) clock = 1'b1;
      #(core_period - core_period / 2) clock = 1'b0;
    end
  end

  // DEVICE
  // The input FIFO, the rings and the engine, as they stand in the block.
  logic        rst_n = 1'b0;
  logic        reset_n = 1'b0;
  logic        afe_valid = 1'b0;
  logic [1:0]  afe_chan = 2'd0;
  logic [63:0] afe_data = 64'd0;
  logic        sample_valid;
  logic [1:0]  sample_channel;
  logic [63:0] sample_data;
  logic        overflow_event;
  logic [16:0] overflow_drops;
  logic        sample_gap;
  logic [23:0] sample_count [CHANNELS];
  logic        new_sample_valid;
  logic [1:0]  new_sample_channel;
  logic [23:0] new_sample_index;
  logic [63:0] new_sample_data;
  logic        acq_read_request;
  logic [1:0]  acq_read_channel;
  logic [8:0]  acq_read_address;
  logic        acq_read_grant;
  logic        acq_read_valid;
  logic [63:0] acq_read_data;
  logic        fft_read_grant;
  logic        fft_read_valid;
  logic [63:0] fft_read_data;
  logic [3:0]  channel_search = 4'd0;
  logic        detect_valid;
  logic [1:0]  detect_channel;
  logic [23:0] detect_ltf_start;
  logic [20:0] detect_increment;

  geode_afe_fifo fifo (
    .afe_clock(afe_clock),
    .afe_rst_n(rst_n),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .afe_valid(afe_valid),
    .afe_chan(afe_chan),
    .afe_data(afe_data),
    .clock(clock),
    .reset_n(reset_n),
    .scan_enable(1'b0),
    .sample_valid(sample_valid),
    .sample_channel(sample_channel),
    .sample_data(sample_data),
    .overflow_event(overflow_event),
    .overflow_drops(overflow_drops),
    .sample_gap(sample_gap)
  );

  geode_ring_ctrl rings (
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
    .fft_read_request(1'b0),
    .fft_read_channel(2'd0),
    .fft_read_address(9'd0),
    .fft_read_grant(fft_read_grant),
    .fft_read_valid(fft_read_valid),
    .fft_read_data(fft_read_data)
  );

  geode_acq dut (
    .clock(clock),
    .reset_n(reset_n),
    .scan_enable(1'b0),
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
    .channel_search(channel_search),
    .energy_floor(16'd2048),
    .detect_valid(detect_valid),
    .detect_channel(detect_channel),
    .detect_ltf_start(detect_ltf_start),
    .detect_increment(detect_increment)
  );

  int errors = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= 40) $display("ERROR %0t: %s", $time, message);
  endtask

  // CASE
  // One line of the model's vector file gives T and the increment with the search from line 0.
  logic [63:0] case_words [MOST_LINES];
  int          model_t = -1;
  int          model_increment;

  task automatic read_case();
    int    file;
    string text;
    string name;
    int    t;
    int    increment;
    int    armed;
    int    fall;
    file = $fopen("tests/cases/unit/acq.txt", "r");
    if (file == 0) begin
      error("cannot read tests/cases/unit/acq.txt");
      return;
    end
    while (!$feof(file)) begin
      if ($fgets(text, file) == 0) break;
      if (text.len() == 0 || text[0] == "#") continue;
      if ($sscanf(text, "%s %d %d %d %d", name, t, increment, armed, fall) != 5) begin
        error({"unparsed line in acq.txt: ", text});
        continue;
      end
      if (name == CASE_NAME) begin
        model_t = t;
        model_increment = increment;
      end
    end
    $fclose(file);
    if (model_t < 0) error({CASE_NAME, " is not in acq.txt"});
    if (model_t >= LINES - 100) error("the set ends too soon after the fall");

    case_words[LINES - 1] = 64'hdead_beef_dead_beef;
    $readmemh({"tests/cases/", CASE_NAME, ".samples.hex"}, case_words);
    if (case_words[LINES - 1] === 64'hdead_beef_dead_beef) error({"cannot read ", CASE_NAME, ".samples.hex"});
  endtask

  // WORD PLACEMENT
  // Each channel sends one word in every period of 24 afe cycles, at the cycle position[c].
  int          position [CHANNELS];
  int unsigned jitter_state = 1;

  function automatic int jitter_draw(input int range);
    jitter_state ^= jitter_state << 13;
    jitter_state ^= jitter_state >> 17;
    jitter_state ^= jitter_state << 5;
    return int'(jitter_state % range);
  endfunction

  function automatic bit taken(input int c, input int cycle);
    for (int other = 0; other < c; other++) if (position[other] == cycle) return 1;
    return 0;
  endfunction

  task automatic place_words(input placement_t placement, input int period);
    for (int c = 0; c < CHANNELS; c++) begin
      case (placement)
        REGULAR: position[c] = 3 + 6 * c;
        EIGHT_WORDS: position[c] = period % 2 == 0 ? 20 + c : c;
        SIX_WORDS: position[c] = period % 2 == 1 ? c : (c < 2 ? 8 + c : 20 + c);
        JITTERED: begin
          do position[c] = (3 + 6 * c + jitter_draw(2 * JITTER + 1) - JITTER + SLOTS) % SLOTS;
          while (taken(c, position[c]));
        end
        default: begin
          do position[c] = jitter_draw(SLOTS);
          while (taken(c, position[c]));
        end
      endcase
    end
  endtask

  // DRIVER
  // Words change on the falling edge of afe_clk, half a cycle before the edge that takes them.
  int line [CHANNELS];
  int sent [CHANNELS];

  task automatic send(input placement_t placement, input int periods);
    for (int period = 0; period < periods; period++) begin
      place_words(placement, period);
      for (int cycle = 0; cycle < SLOTS; cycle++) begin
        @(negedge afe_clock);
        afe_valid = 1'b0;
        for (int c = 0; c < CHANNELS; c++) begin
          if (position[c] == cycle) begin
            afe_valid = 1'b1;
            afe_chan = 2'(c);
            afe_data = case_words[line[c] % LINES];
            line[c]++;
            sent[c]++;
          end
        end
      end
    end
    @(negedge afe_clock);
    afe_valid = 1'b0;
  endtask

  // MONITOR
  // Set k of a channel is detected at T = n(line 0) + k LINES + the model's T.
  int written [CHANNELS];
  int first_index [CHANNELS];
  int detections [CHANNELS];
  bit detected [CHANNELS][SETS];
  int drops = 0;
  string scenario_name;

  always @(posedge clock) begin
    if (reset_n) begin
      if (new_sample_valid) begin
        int c;
        c = int'(new_sample_channel);
        if (written[c] == 0) first_index[c] = int'(new_sample_index);
        written[c]++;
      end
      if (overflow_event) drops += int'(overflow_drops);
      if (detect_valid) begin
        int c;
        int offset;
        int set;
        c = int'(detect_channel);
        offset = (int'(detect_ltf_start) - first_index[c] - model_t + (1 << 24)) % (1 << 24);
        set = offset / LINES;
        detections[c]++;
        if (offset % LINES != 0 || set >= SETS) begin
          error($sformatf("%0s: channel %0d detected T %0d, at no set's T", scenario_name, c, detect_ltf_start));
        end else begin
          if (detected[c][set]) error($sformatf("%0s: channel %0d detected set %0d twice", scenario_name, c, set));
          detected[c][set] = 1;
          if (int'(signed'(detect_increment)) != model_increment)
            error($sformatf("%0s: channel %0d set %0d increment %0d, expected %0d", scenario_name, c, set,
                            signed'(detect_increment), model_increment));
        end
      end
    end
  end

  // The scheduler's part: a detected channel has its search bit cleared and set again.
  int rearm [CHANNELS];

  always @(negedge clock) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rearm[c] > 0) begin
        rearm[c]--;
        if (rearm[c] == 0) channel_search[c] = 1'b1;
      end
    end
    if (detect_valid) begin
      channel_search[detect_channel] = 1'b0;
      rearm[detect_channel] = 2;
    end
  end

  // SCENARIOS
  function automatic string placement_name(input placement_t placement);
    case (placement)
      REGULAR: return "regular slots";
      EIGHT_WORDS: return "eight-word bursts";
      SIX_WORDS: return "six-word bursts";
      JITTERED: return "jittered slots";
      default: return "scattered words";
    endcase
  endfunction

  task automatic scenario(input placement_t placement, input int period, input logic [3:0] searching);
    string missed;
    string found;
    scenario_name = $sformatf("%0s at %0d MHz", placement_name(placement), (1000000 + period / 2) / period);

    // Reset at the new core period
    @(negedge clock);
    rst_n = 1'b0;
    reset_n = 1'b0;
    channel_search = 4'd0;
    repeat (4) @(negedge clock);
    core_period = period;
    repeat (4) @(negedge clock);
    rst_n = 1'b1;
    reset_n = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      line[c] = 0;
      sent[c] = 0;
      written[c] = 0;
      detections[c] = 0;
      rearm[c] = 0;
      for (int set = 0; set < SETS; set++) detected[c][set] = 0;
    end
    drops = 0;

    // Both FIFO sides are released within 8 afe cycles, and every search starts before line 0.
    repeat (16) @(negedge afe_clock);
    @(negedge clock);
    channel_search = searching;
    send(placement, SETS * LINES);
    repeat (200) @(negedge afe_clock);

    missed = "";
    found = "";
    for (int c = 0; c < CHANNELS; c++) begin
      string sets;
      int    count;
      sets = "";
      count = 0;
      for (int set = 0; set < SETS; set++) begin
        count += detected[c][set];
        if (searching[c] && !detected[c][set]) sets = {sets, $sformatf(" %0d", set)};
      end
      if (sets != "") missed = {missed, missed == "" ? "" : ",", $sformatf(" %0d (set%0s)", c, sets)};
      if (detections[c] != count || (!searching[c] && count != 0))
        error($sformatf("%0s: channel %0d reported %0d detections, %0d at a set's T", scenario_name, c,
                        detections[c], count));
      if (written[c] != sent[c])
        error($sformatf("%0s: channel %0d wrote %0d of %0d words", scenario_name, c, written[c], sent[c]));
      found = {found, $sformatf(" %0d", count)};
    end
    if (drops != 0) error($sformatf("%0s: %0d words dropped by the FIFO", scenario_name, drops));
    if (missed != "") error($sformatf("%0s: frames missed on channel%0s", scenario_name, missed));
    $display("acq burst: %-34s frames found%0s", scenario_name, found);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) jitter_state = seed == 0 ? 1 : seed;
    read_case();

    scenario(REGULAR, HIGH_PERIOD, 4'b1111);
    scenario(EIGHT_WORDS, HIGH_PERIOD, 4'b1111);
    scenario(SIX_WORDS, HIGH_PERIOD, 4'b1111);
    scenario(JITTERED, HIGH_PERIOD, 4'b1111);
    scenario(SCATTERED, HIGH_PERIOD, 4'b1111);
    scenario(REGULAR, LOW_PERIOD, 4'b0011);
    scenario(EIGHT_WORDS, LOW_PERIOD, 4'b0011);
    scenario(SCATTERED, LOW_PERIOD, 4'b0011);

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    repeat (40) #1_000_000_000;
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
