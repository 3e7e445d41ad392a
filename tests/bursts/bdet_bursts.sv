module bdet_bursts;

  import bdet_model_pkg::*;

  localparam int FRAME = 64;
  localparam int SEGMENT = 512;
  localparam int BURST_SAMPLES = 4096;
  localparam int FIRST_ROW = 100;
  localparam int SLOT_ROWS = 160;
  localparam int PEAK_DELAY = 65;          // row P of a burst that starts at row S is S + 65
  localparam int TAIL_ROWS = 40;
  localparam real NOISE_RMS = 30.0;
  localparam real TWO_PI = 6.283185307179586;

  // RANDOM NUMBERS
  // Every slot draws its bursts and its noise from streams of its own, so a slot sees the
  // same stimulus whatever range of slots a run covers.
  class random_stream;
    local longint unsigned state;
    local bit spare_ready;
    local real spare;

    function new(longint unsigned seed);
      state = seed;
      spare_ready = 1'b0;
    endfunction

    function longint unsigned next();
      longint unsigned z;
      state += 64'h9E3779B97F4A7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      return z ^ (z >> 31);
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function real between(real low, real high);
      return low + (high - low) * uniform();
    endfunction

    function real gaussian();
      real radius;
      real angle;
      if (spare_ready) begin
        spare_ready = 1'b0;
        return spare;
      end
      radius = $sqrt(-2.0 * $ln(1.0 - uniform()));
      angle = TWO_PI * uniform();
      spare = radius * $sin(angle);
      spare_ready = 1'b1;
      return radius * $cos(angle);
    endfunction
  endclass

  function automatic longint unsigned stream_seed(int seed, int slot, int purpose);
    longint unsigned z;
    z = (64'(seed) << 32) ^ (64'(slot + 2) << 8) ^ 64'(purpose);
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // BURSTS
  typedef struct {
    int slot;
    int start_row;
    real amplitude;
    real first_subband;                    // carrier of segment 0, in subbands
    real rate;                             // subbands per segment
    real phase;                            // in cycles
  } burst_t;

  burst_t bursts[$];
  int slot_first[$];
  int slot_count[$];

  function automatic real carrier(burst_t burst, int segment);
    return burst.first_subband + burst.rate * segment;
  endfunction

  function automatic real burst_cycles(burst_t burst, int offset);
    int segment;
    int remainder;
    segment = offset / SEGMENT;
    remainder = offset % SEGMENT;
    return (SEGMENT * (segment * burst.first_subband + burst.rate * segment * (segment - 1) / 2.0)
            + remainder * (burst.first_subband + burst.rate * segment)) / 64.0 + burst.phase;
  endfunction

  function automatic void add_burst(int slot, real amplitude, real first_subband, real rate, real phase);
    burst_t burst;
    burst.slot = slot;
    burst.start_row = FIRST_ROW + SLOT_ROWS * slot;
    burst.amplitude = amplitude;
    burst.first_subband = first_subband;
    burst.rate = rate;
    burst.phase = phase;
    while (slot_first.size() <= slot) begin
      slot_first.push_back(bursts.size());
      slot_count.push_back(0);
    end
    slot_count[slot]++;
    bursts.push_back(burst);
  endfunction

  // Rate uniform on -1 to +1, and k0 uniform over the places that keep the path in 0.5 to 62.5
  function automatic void draw_path(random_stream stream, output real first_subband, output real rate);
    real low;
    real high;
    rate = stream.between(-1.0, 1.0);
    low = 0.5 - (rate < 0.0 ? 7.0 * rate : 0.0);
    high = 62.5 - (rate > 0.0 ? 7.0 * rate : 0.0);
    first_subband = stream.between(low, high);
  endfunction

  function automatic bit apart(real first_a, real rate_a, real first_b, real rate_b);
    real distance;
    for (int segment = 0; segment < 8; segment++) begin
      distance = (first_a + rate_a * segment) - (first_b + rate_b * segment);
      if (distance < 20.0 && distance > -20.0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // RUN SETTINGS
  string run_kind = "random";
  string label = "current";
  string out_path = "bursts.csv";
  int seed = 1;
  int lanes = 6;
  int slots = 0;
  int first_slot = 0;
  int min_metric = 'h10;

  // TABLE BURSTS
  real table_amplitude[6] = '{51.0, 151.0, 328.0, 513.0, 982.0, 1590.0};
  real table_first[6] = '{51.19, 27.77, 43.65, 61.40, 20.00, 7.71};
  real table_rate[6] = '{-0.364, 0.652, 0.686, -0.652, 0.922, 0.962};

  task automatic make_bursts();
    random_stream stream;
    longint unsigned stream_start;
    real amplitude;
    real first_subband;
    real rate;
    real other_first;
    real other_rate;
    int tries;

    // The seed is taken into a variable before new(), because one simulator gave every slot
    // the same stream when new() took the function call itself.
    for (int slot = first_slot; slot < first_slot + slots; slot++) begin
      stream_start = stream_seed(seed, slot, 1);
      stream = new(stream_start);
      if (run_kind == "table") begin
        add_burst(slot, table_amplitude[slot], table_first[slot], table_rate[slot], stream.uniform());
      end
      else if (run_kind == "low") begin
        amplitude = stream.between(50.0, 130.0);
        draw_path(stream, first_subband, rate);
        add_burst(slot, amplitude, first_subband, rate, stream.uniform());
      end
      else begin
        amplitude = 50.0 * $exp($ln(40.0) * stream.uniform());
        draw_path(stream, first_subband, rate);
        add_burst(slot, amplitude, first_subband, rate, stream.uniform());

        // odd slots hold a second burst
        if (slot % 2 == 1) begin
          amplitude = 50.0 * $exp($ln(40.0) * stream.uniform());
          tries = 0;
          do begin
            draw_path(stream, other_first, other_rate);
            tries++;
            if (tries > 100000)
              $fatal(1, "slot %0d: no second path 20 subbands apart", slot);
          end while (!apart(first_subband, rate, other_first, other_rate));
          add_burst(slot, amplitude, other_first, other_rate, stream.uniform());
        end
      end
    end
  endtask

  // SAMPLES
  function automatic int to_sample(real value);
    real rounded;
    rounded = $floor(value + 0.5);
    if (rounded > 2047.0)
      return 2047;
    if (rounded < -2048.0)
      return -2048;
    return int'(rounded);
  endfunction

  task automatic send_samples(bdet_model model);
    random_stream noise;
    longint unsigned stream_start;
    int region;
    int last_region;
    int total;
    int row;
    int slot;
    int offset;
    real re;
    real im;
    real cycles;
    real angle;
    burst_t burst;

    total = FRAME * (FIRST_ROW + SLOT_ROWS * slots + TAIL_ROWS);
    last_region = -2;
    for (int n = 0; n < total; n++) begin
      row = n / FRAME;
      slot = row < FIRST_ROW ? -1 : first_slot + (row - FIRST_ROW) / SLOT_ROWS;
      region = slot < first_slot + slots ? slot : first_slot + slots;
      if (region != last_region) begin
        stream_start = stream_seed(seed, region, 2);
        noise = new(stream_start);
        last_region = region;
      end

      re = NOISE_RMS * noise.gaussian();
      im = NOISE_RMS * noise.gaussian();
      if (slot >= first_slot && slot < first_slot + slots)
        for (int b = slot_first[slot]; b < slot_first[slot] + slot_count[slot]; b++) begin
          burst = bursts[b];
          offset = n - FRAME * burst.start_row;
          if (offset >= 0 && offset < BURST_SAMPLES) begin
            cycles = burst_cycles(burst, offset);
            angle = TWO_PI * (cycles - $floor(cycles));
            re += burst.amplitude * $cos(angle);
            im += burst.amplitude * $sin(angle);
          end
        end

      model.push_sample(to_sample(re), to_sample(im));
    end
  endtask

  // JUDGING
  function automatic int track_offset(int track, int lag);
    int tracks;
    int numerator;
    int denominator;
    tracks = 4 * lanes;
    numerator = 2 * lag * (tracks - 1 - 2 * track) + (tracks - 1);
    denominator = 2 * (tracks - 1);
    if (numerator >= 0)
      return numerator / denominator;
    return -((-numerator + denominator - 1) / denominator);
  endfunction

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic real path_distance(burst_t burst, int subband, int track);
    real worst;
    real distance;
    worst = 0.0;
    for (int lag = 0; lag < 8; lag++) begin
      distance = magnitude(subband + track_offset(track, lag) - carrier(burst, 7 - lag));
      if (distance > worst)
        worst = distance;
    end
    return worst;
  endfunction

  // Nearest over the eight segments decides between the bursts of one slot
  function automatic int owner_of(int row, int subband);
    int slot;
    int owner;
    real nearest;
    real distance;
    if (row < FIRST_ROW)
      return -1;
    slot = first_slot + (row - FIRST_ROW) / SLOT_ROWS;
    if (slot >= first_slot + slots)
      return -1;
    owner = -1;
    nearest = 1.0e9;
    for (int b = slot_first[slot]; b < slot_first[slot] + slot_count[slot]; b++)
      for (int segment = 0; segment < 8; segment++) begin
        distance = magnitude(subband - carrier(bursts[b], segment));
        if (distance < nearest) begin
          nearest = distance;
          owner = b;
        end
      end
    return owner;
  endfunction

  // OUTPUT
  task automatic write_results(bdet_model model);
    int file;
    int owner[$];
    int count[$];
    int row;
    int subband;
    int track;
    int metric;
    int peak;
    burst_t burst;

    file = $fopen(out_path, "w");
    if (file == 0)
      $fatal(1, "cannot write %s", out_path);

    foreach (bursts[b])
      count.push_back(0);
    foreach (model.reports[r]) begin
      owner.push_back(owner_of(int'(model.reports[r].data[63:32]), int'(model.reports[r].data[29:24])));
      if (owner[r] >= 0)
        count[owner[r]]++;
    end

    $fdisplay(file, "run,%s,%s,%0d,%0d,%0d,%0d,%0d", run_kind, label, lanes, seed, min_metric, first_slot, slots);
    foreach (bursts[b]) begin
      burst = bursts[b];
      $fdisplay(file, "burst,%0d,%0d,%0d,%0d,%.3f,%.4f,%.5f,%.4f,%0d", b, burst.slot, burst.start_row,
                burst.start_row + PEAK_DELAY, burst.amplitude, burst.first_subband, burst.rate, burst.phase,
                count[b]);
    end
    foreach (model.reports[r]) begin
      row = int'(model.reports[r].data[63:32]);
      subband = int'(model.reports[r].data[29:24]);
      track = int'(model.reports[r].data[21:16]);
      metric = int'(model.reports[r].data[9:0]);
      if (owner[r] < 0) begin
        $fdisplay(file, "stray,%0d,%0d,%0d,%0d", row, subband, track, metric);
        continue;
      end
      burst = bursts[owner[r]];
      peak = burst.start_row + PEAK_DELAY;
      $fdisplay(file, "report,%0d,%0d,%0d,%0d,%0d,%.3f,%.3f", owner[r], row - peak, subband, track, metric,
                magnitude(subband - carrier(burst, 7)), path_distance(burst, subband, track));
    end
    $fdisplay(file, "end,%0d,%0d,%0d,%0d", model.samples, model.hits, model.lost_hits, model.reports.size());
    $fclose(file);
  endtask

  initial begin
    bdet_model model;

    void'($value$plusargs("run=%s", run_kind));
    void'($value$plusargs("label=%s", label));
    void'($value$plusargs("out=%s", out_path));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("first_slot=%d", first_slot));
    void'($value$plusargs("min_metric=%d", min_metric));

    if (run_kind != "table" && run_kind != "random" && run_kind != "low")
      $fatal(1, "unknown run %s", run_kind);
    if (run_kind == "table") begin
      first_slot = 0;
      slots = 6;
    end
    if (slots <= 0)
      $fatal(1, "no slots to run");

    model = new(lanes);
    model.set_config(1'b1, 1'b1, 'h20, min_metric);
    model.restart();

    make_bursts();
    send_samples(model);
    write_results(model);
    $display("%s run, seed %0d, %0d lanes, MIN_METRIC %0d: %0d bursts, %0d reports, %0d hits, %0d lost",
             run_kind, seed, lanes, min_metric, bursts.size(), model.reports.size(), model.hits, model.lost_hits);
    $finish;
  end

endmodule
