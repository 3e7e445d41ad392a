package bdet_model_pkg;

  `include "bdet_tables.svh"

  localparam int MODEL_HISTORY = 1024;  // time steps kept for metrics, hits and queries
  localparam int MAX_TRACKS = 40;
  localparam int CLUSTER_ENTRIES = 8;
  localparam int WARM_UP_ROWS = 84;

  typedef struct packed {
    logic [63:0] data;
    int unsigned close_row;
    int unsigned due_sample;
  } model_report_t;

  // ARITHMETIC HELPERS

  function automatic int round_half_up(int value, int shift);
    return (value + (1 << (shift - 1))) >>> shift;
  endfunction

  function automatic int saturate_signed(int value, int width);
    int high;
    int low;
    high = (1 << (width - 1)) - 1;
    low = -(1 << (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int saturate_unsigned(int value, int width);
    int high;
    high = (1 << width) - 1;
    if (value > high)
      return high;
    if (value < 0)
      return 0;
    return value;
  endfunction

  function automatic int floor_divide(int numerator, int denominator);
    if (numerator >= 0)
      return numerator / denominator;
    return -((-numerator + denominator - 1) / denominator);
  endfunction

  function automatic int floor_modulo(int value, int modulus);
    return value - modulus * floor_divide(value, modulus);
  endfunction

  function automatic int bit_reverse6(int value);
    int result;
    result = 0;
    for (int b = 0; b < 6; b++)
      result = (result << 1) | ((value >> b) & 1);
    return result;
  endfunction

  function automatic int track_offset_formula(int tracks, int track, int lag);
    return floor_divide(2 * lag * (tracks - 1 - 2 * track) + (tracks - 1), 2 * (tracks - 1));
  endfunction

  class bdet_model;

    model_report_t reports[$];
    int unsigned hits;
    int unsigned lost_hits;
    int unsigned samples;

    int lanes;
    int tracks;
    int decision_lag;

    // TABLES
    local int coefficient[256];
    local int twiddle_re[64];
    local int twiddle_im[64];
    local int offset[MAX_TRACKS][8];

    // CONFIGURATION
    local bit pending_detect_enable;
    local bit pending_report_enable;
    local int pending_scale;
    local int pending_min_metric;
    local bit shadow_detect_enable;
    local bit shadow_report_enable;
    local int shadow_scale;
    local int shadow_min_metric;
    local bit row_detect_enable;
    local bit row_report_enable;
    local int row_scale;
    local int row_min_metric;

    // CHANNELIZER STATE
    local int history_re[256];
    local int history_im[256];
    local int branch_re[64];
    local int branch_im[64];
    local int bin_re[64][64];              // [frame mod 64][subband]
    local int bin_im[64][64];

    // CORRELATOR STATE
    local int previous_re[64];
    local int previous_im[64];
    local int segment_re[64];
    local int segment_im[64];
    local int product_re[8][64];           // [frame mod 8][subband]
    local int product_im[8][64];
    local int magnitude[64][64];           // [time step mod 64][subband]

    // COMBINER AND CFAR ROWS
    local int metric[MODEL_HISTORY][64];
    local int track[MODEL_HISTORY][64];
    local int entry_metric[MODEL_HISTORY][64];
    local int column_sum[MODEL_HISTORY][64];
    local bit [63:0] hit_row[MODEL_HISTORY];

    // CLUSTER TABLE
    local bit cluster_open[CLUSTER_ENTRIES];
    local bit [63:0] cluster_previous[CLUSTER_ENTRIES];
    local bit [63:0] cluster_current[CLUSTER_ENTRIES];
    local int cluster_metric[CLUSTER_ENTRIES];
    local int cluster_row[CLUSTER_ENTRIES];
    local int cluster_subband[CLUSTER_ENTRIES];
    local int cluster_track[CLUSTER_ENTRIES];
    local int cluster_start_row[CLUSTER_ENTRIES];

    function new(int lanes = 6, int decision_lag = 18);
      if (lanes < 6 || lanes > 10)
        $fatal(1, "bdet_model: %0d lanes, legal range is 6 to 10", lanes);
      if (decision_lag < 0 || decision_lag > 63)
        $fatal(1, "bdet_model: decision lag %0d, legal range is 0 to 63", decision_lag);
      if (lanes != MODEL_LANES)
        $fatal(1, "bdet_model: tables were generated for %0d lanes, not %0d (make tables LANES=%0d)",
               MODEL_LANES, lanes, lanes);
      this.lanes = lanes;
      this.tracks = 4 * lanes;
      this.decision_lag = decision_lag;

      for (int i = 0; i < 256; i++)
        coefficient[i] = coefficient_table(i);
      for (int m = 0; m < 64; m++) begin
        twiddle_re[m] = twiddle_re_table(m);
        twiddle_im[m] = twiddle_im_table(m);
      end

      // drift tracks, checked against the rounding rule
      for (int t = 0; t < tracks; t++)
        for (int lag = 0; lag < 8; lag++) begin
          offset[t][lag] = track_offset_table(t * 8 + lag);
          if (offset[t][lag] != track_offset_formula(tracks, t, lag))
            $fatal(1, "bdet_model: track %0d lag %0d offset %0d, expected %0d",
                   t, lag, offset[t][lag], track_offset_formula(tracks, t, lag));
        end

      hits = 0;
      lost_hits = 0;
      pending_detect_enable = 1'b1;
      pending_report_enable = 1'b1;
      pending_scale = 'h20;
      pending_min_metric = 'h10;
      restart();
    endfunction

    function void restart();
      samples = 0;

      shadow_detect_enable = pending_detect_enable;
      shadow_report_enable = pending_report_enable;
      shadow_scale = pending_scale;
      shadow_min_metric = pending_min_metric;
      capture_row_config();

      // The sweep zeroes every SRAM word; older entries of the rings are masked by index.
      for (int s = 0; s < 64; s++) begin
        previous_re[s] = 0;
        previous_im[s] = 0;
        segment_re[s] = 0;
        segment_im[s] = 0;
        for (int p = 0; p < 8; p++) begin
          product_re[p][s] = 0;
          product_im[p][s] = 0;
        end
      end

      for (int i = 0; i < CLUSTER_ENTRIES; i++) begin
        cluster_open[i] = 1'b0;
        cluster_previous[i] = '0;
        cluster_current[i] = '0;
      end
    endfunction

    function void set_config(bit detect_enable, bit report_enable, int scale, int min_metric);
      pending_detect_enable = detect_enable;
      pending_report_enable = report_enable;
      pending_scale = scale & 'hff;
      pending_min_metric = min_metric & 'h3ff;
    endfunction

    function void push_sample(int i, int q);
      int n;
      int position;
      int acc_re;
      int acc_im;

      n = int'(samples);
      position = n % 64;
      if (position == 0) begin
        shadow_detect_enable = pending_detect_enable;
        shadow_report_enable = pending_report_enable;
        shadow_scale = pending_scale;
        shadow_min_metric = pending_min_metric;
      end

      history_re[n % 256] = (i << 20) >>> 20;
      history_im[n % 256] = (q << 20) >>> 20;

      // polyphase branch
      acc_re = 0;
      acc_im = 0;
      for (int m = 0; m < 4; m++)
        if (n - 64 * m >= 0) begin
          acc_re += coefficient[64 * m + 63 - position] * history_re[(n - 64 * m) % 256];
          acc_im += coefficient[64 * m + 63 - position] * history_im[(n - 64 * m) % 256];
        end
      branch_re[position] = saturate_signed(round_half_up(acc_re, 14), 14);
      branch_im[position] = saturate_signed(round_half_up(acc_im, 14), 14);

      // A time step is computed as soon as its frame is complete, well ahead of the hardware.
      // Only the CFAR decisions and row closes are tied to the sample count.
      samples++;
      if (position == 63)
        process_frame(n / 64);

      decide(n - decision_lag);
    endfunction

    // TRANSFORM

    local function void twiddle(inout int value_re, inout int value_im, input int index);
      int product_real;
      int product_imag;
      product_real = value_re * twiddle_re[index] - value_im * twiddle_im[index];
      product_imag = value_re * twiddle_im[index] + value_im * twiddle_re[index];
      value_re = saturate_signed(round_half_up(product_real, 14), 14);
      value_im = saturate_signed(round_half_up(product_imag, 14), 14);
    endfunction

    // Results are in subband order.
    function void transform_frame(input int in_re[64], input int in_im[64],
                                  output int out_re[64], output int out_im[64]);
      int x_re[64];
      int x_im[64];
      int size;
      int quarter;
      int stride;
      int a0_re, a0_im, a1_re, a1_im, a2_re, a2_im, a3_re, a3_im;
      int b0_re, b0_im, b1_re, b1_im, b2_re, b2_im, b3_re, b3_im;
      int c0_re, c0_im, c1_re, c1_im, c2_re, c2_im, c3_re, c3_im;

      x_re = in_re;
      x_im = in_im;
      for (int stage = 0; stage < 3; stage++) begin
        size = 64 >> (2 * stage);
        quarter = size / 4;
        stride = 64 / size;
        for (int base = 0; base < 64; base += size)
          for (int n = 0; n < quarter; n++) begin
            a0_re = x_re[base + n];
            a0_im = x_im[base + n];
            a1_re = x_re[base + n + quarter];
            a1_im = x_im[base + n + quarter];
            a2_re = x_re[base + n + 2 * quarter];
            a2_im = x_im[base + n + 2 * quarter];
            a3_re = x_re[base + n + 3 * quarter];
            a3_im = x_im[base + n + 3 * quarter];

            b0_re = (a0_re + a2_re + 1) >>> 1;
            b0_im = (a0_im + a2_im + 1) >>> 1;
            b1_re = (a1_re + a3_re + 1) >>> 1;
            b1_im = (a1_im + a3_im + 1) >>> 1;
            b2_re = (a0_re - a2_re + 1) >>> 1;
            b2_im = (a0_im - a2_im + 1) >>> 1;
            b3_re = (a1_re - a3_re + 1) >>> 1;
            b3_im = (a1_im - a3_im + 1) >>> 1;

            c0_re = (b0_re + b1_re + 1) >>> 1;
            c0_im = (b0_im + b1_im + 1) >>> 1;
            c1_re = (b0_re - b1_re + 1) >>> 1;
            c1_im = (b0_im - b1_im + 1) >>> 1;
            c2_re = (b2_re + b3_im + 1) >>> 1;
            c2_im = (b2_im - b3_re + 1) >>> 1;
            c3_re = (b2_re - b3_im + 1) >>> 1;
            c3_im = (b2_im + b3_re + 1) >>> 1;

            if (stage < 2) begin
              twiddle(c1_re, c1_im, 2 * n * stride);
              twiddle(c2_re, c2_im, n * stride);
              twiddle(c3_re, c3_im, 3 * n * stride);
            end

            x_re[base + n] = c0_re;
            x_im[base + n] = c0_im;
            x_re[base + n + quarter] = c1_re;
            x_im[base + n + quarter] = c1_im;
            x_re[base + n + 2 * quarter] = c2_re;
            x_im[base + n + 2 * quarter] = c2_im;
            x_re[base + n + 3 * quarter] = c3_re;
            x_im[base + n + 3 * quarter] = c3_im;
          end
      end

      for (int p = 0; p < 64; p++) begin
        out_re[bit_reverse6(p)] = x_re[p];
        out_im[bit_reverse6(p)] = x_im[p];
      end
    endfunction

    // FRAME PROCESSING

    local function void process_frame(int frame);
      int spectrum_re[64];
      int spectrum_im[64];
      int slot;

      transform_frame(branch_re, branch_im, spectrum_re, spectrum_im);
      slot = frame % 64;
      for (int k = 0; k < 64; k++) begin
        bin_re[slot][k] = spectrum_re[k];
        bin_im[slot][k] = spectrum_im[k];
      end

      correlate(frame);
      combine(frame);
      update_columns(frame);
    endfunction

    local function void correlate(int frame);
      int y_re;
      int y_im;
      int raw_re;
      int raw_im;
      int d_re;
      int d_im;
      int a;
      int b;
      int larger;
      int smaller;
      int slot;

      slot = frame % 64;
      for (int k = 0; k < 64; k++) begin
        y_re = bin_re[slot][k];
        y_im = bin_im[slot][k];
        raw_re = y_re * previous_re[k] + y_im * previous_im[k];
        raw_im = y_im * previous_re[k] - y_re * previous_im[k];
        d_re = saturate_signed(round_half_up(raw_re, 6), 15);
        d_im = saturate_signed(round_half_up(raw_im, 6), 15);

        segment_re[k] = segment_re[k] + d_re - product_re[frame % 8][k];
        segment_im[k] = segment_im[k] + d_im - product_im[frame % 8][k];
        product_re[frame % 8][k] = d_re;
        product_im[frame % 8][k] = d_im;
        previous_re[k] = y_re;
        previous_im[k] = y_im;

        a = segment_re[k] < 0 ? -segment_re[k] : segment_re[k];
        b = segment_im[k] < 0 ? -segment_im[k] : segment_im[k];
        larger = a > b ? a : b;
        smaller = a > b ? b : a;
        magnitude[slot][k] = saturate_unsigned((2 * larger + smaller + 8) >> 4, 12);
      end
    endfunction

    local function int magnitude_at(int subband, int time_step);
      if (subband < 0 || subband > 63 || time_step < 0)
        return 0;
      return magnitude[time_step % 64][subband];
    endfunction

    local function void combine(int time_step);
      int window[8][15];                   // [lag][offset + 7]
      int sum;
      int best;
      int best_track;
      int slot;

      slot = time_step % MODEL_HISTORY;
      for (int k = 0; k < 64; k++) begin
        for (int lag = 0; lag < 8; lag++)
          for (int o = -lag; o <= lag; o++)
            window[lag][o + 7] = magnitude_at(k + o, time_step - 8 * lag);

        best = -1;
        best_track = 0;
        for (int t = 0; t < tracks; t++) begin
          sum = 0;
          for (int lag = 0; lag < 8; lag++)
            sum += window[lag][offset[t][lag] + 7];
          if (sum > best) begin
            best = sum;
            best_track = t;
          end
        end

        metric[slot][k] = best;
        track[slot][k] = best_track;
        entry_metric[slot][k] = saturate_unsigned((best + 16) >> 5, 10);
      end
    endfunction

    // CFAR

    local function int entry_metric_at(int subband, int row);
      if (row < 0)
        return 0;
      return entry_metric[row % MODEL_HISTORY][subband];
    endfunction

    local function int column_sum_at(int subband, int row);
      if (row < 0)
        return 0;
      return column_sum[row % MODEL_HISTORY][subband];
    endfunction

    local function void update_columns(int row);
      int sum;
      for (int s = 0; s < 64; s++) begin
        sum = 0;
        for (int i = 0; i < 16; i++)
          sum += entry_metric_at(s, row - i);
        column_sum[row % MODEL_HISTORY][s] = sum;
      end
    endfunction

    local function void capture_row_config();
      row_detect_enable = shadow_detect_enable;
      row_report_enable = shadow_report_enable;
      row_scale = shadow_scale;
      row_min_metric = shadow_min_metric;
    endfunction

    // Cell index 64 (c + 10) + k is decided at sample cell_index + decision_lag. The first samples
    // after a restart decide cells of rows -11 and -10, which never hit.
    local function void decide(int cell_index);
      int row;
      int k;
      int newest;
      int m;
      int reference_sum;
      int columns;
      bit hit;

      row = floor_divide(cell_index, 64) - 10;
      k = floor_modulo(cell_index, 64);
      newest = row + 8;
      if (k == 0)
        capture_row_config();

      m = entry_metric_at(k, row);
      reference_sum = 0;
      columns = 0;
      for (int s = k - 12; s <= k + 12; s++)
        if (s >= 0 && s <= 63 && (s - k >= 5 || k - s >= 5)) begin
          reference_sum += column_sum_at(s, newest);
          columns++;
        end

      hit = row_detect_enable
            && (16 * m * 16 * columns >= row_scale * reference_sum)
            && (m >= row_min_metric)
            && (newest >= WARM_UP_ROWS);
      hit_row[floor_modulo(row, MODEL_HISTORY)][k] = hit;

      if (hit) begin
        hits++;
        cluster_hit(row, k, m, track[row % MODEL_HISTORY][k]);
      end
      if (k == 63)
        close_row(row);
    endfunction

    // CLUSTERING

    local function bit better(int metric_a, int row_a, int subband_a,
                              int metric_b, int row_b, int subband_b);
      if (metric_a != metric_b)
        return metric_a > metric_b;
      if (row_a != row_b)
        return row_a < row_b;
      return subband_a < subband_b;
    endfunction

    local function void cluster_hit(int row, int subband, int m, int hit_track);
      bit [65:0] spread;
      bit [63:0] near_previous;
      bit [63:0] near_current;
      bit [CLUSTER_ENTRIES-1:0] touching;
      int target;

      spread = 66'h7 << subband;
      near_previous = spread[64:1];
      near_current = subband > 0 ? (64'h1 << (subband - 1)) : 64'h0;
      for (int i = 0; i < CLUSTER_ENTRIES; i++)
        touching[i] = cluster_open[i]
                      && ((cluster_previous[i] & near_previous) != 0
                          || (cluster_current[i] & near_current) != 0);

      // new cluster
      if (touching == 0) begin
        for (int i = 0; i < CLUSTER_ENTRIES; i++)
          if (!cluster_open[i]) begin
            cluster_open[i] = 1'b1;
            cluster_previous[i] = '0;
            cluster_current[i] = 64'h1 << subband;
            cluster_metric[i] = m;
            cluster_row[i] = row;
            cluster_subband[i] = subband;
            cluster_track[i] = hit_track;
            cluster_start_row[i] = row;
            return;
          end
        lost_hits++;
        return;
      end

      // merge into the lowest touching entry
      target = 0;
      while (!touching[target])
        target++;
      for (int j = target + 1; j < CLUSTER_ENTRIES; j++)
        if (touching[j]) begin
          cluster_previous[target] |= cluster_previous[j];
          cluster_current[target] |= cluster_current[j];
          if (better(cluster_metric[j], cluster_row[j], cluster_subband[j],
                     cluster_metric[target], cluster_row[target], cluster_subband[target])) begin
            cluster_metric[target] = cluster_metric[j];
            cluster_row[target] = cluster_row[j];
            cluster_subband[target] = cluster_subband[j];
            cluster_track[target] = cluster_track[j];
          end
          if (cluster_start_row[j] < cluster_start_row[target])
            cluster_start_row[target] = cluster_start_row[j];
          cluster_open[j] = 1'b0;
        end

      cluster_current[target][subband] = 1'b1;
      if (better(m, row, subband,
                 cluster_metric[target], cluster_row[target], cluster_subband[target])) begin
        cluster_metric[target] = m;
        cluster_row[target] = row;
        cluster_subband[target] = subband;
        cluster_track[target] = hit_track;
      end
    endfunction

    local function void close_row(int row);
      model_report_t report;
      for (int i = 0; i < CLUSTER_ENTRIES; i++) begin
        if (!cluster_open[i])
          continue;
        if (cluster_current[i] == 0 || row - cluster_start_row[i] + 1 >= 256) begin
          if (row_report_enable) begin
            report.data = {cluster_row[i][31:0], 2'b00, cluster_subband[i][5:0], 2'b00,
                           cluster_track[i][5:0], 6'b000000, cluster_metric[i][9:0]};
            report.close_row = row;
            report.due_sample = 64 * (row + 10) + 63 + decision_lag;
            reports.push_back(report);
          end
          cluster_open[i] = 1'b0;
        end
        else begin
          cluster_previous[i] = cluster_current[i];
          cluster_current[i] = '0;
        end
      end
    endfunction

    // DEBUG QUERIES
    // Time steps before the restart read as zero. Steps not yet computed, or older than
    // the kept history, return -1.

    local function bit step_known(int time_step);
      int newest;
      newest = int'(samples / 64) - 1;
      return time_step <= newest && time_step > newest - MODEL_HISTORY;
    endfunction

    function int metric_of(int subband, int time_step);
      if (time_step < 0)
        return 0;
      if (!step_known(time_step))
        return -1;
      return metric[time_step % MODEL_HISTORY][subband];
    endfunction

    function int track_of(int subband, int time_step);
      if (time_step < 0)
        return 0;
      if (!step_known(time_step))
        return -1;
      return track[time_step % MODEL_HISTORY][subband];
    endfunction

    function int entry_metric_of(int subband, int row);
      if (row < 0)
        return 0;
      if (!step_known(row))
        return -1;
      return entry_metric[row % MODEL_HISTORY][subband];
    endfunction

    function int column_sum_of(int subband, int row);
      if (row < 0)
        return 0;
      if (!step_known(row))
        return -1;
      return column_sum[row % MODEL_HISTORY][subband];
    endfunction

    function int magnitude_of(int subband, int time_step);
      if (time_step < 0)
        return 0;
      if (!step_known(time_step) || time_step <= int'(samples / 64) - 1 - 64)
        return -1;
      return magnitude[time_step % 64][subband];
    endfunction

    // Transform outputs are kept for the last 64 frames and read as 0 outside them.
    function int bin_re_of(int subband, int frame);
      if (frame < 0 || !step_known(frame) || frame <= int'(samples / 64) - 1 - 64)
        return 0;
      return bin_re[frame % 64][subband];
    endfunction

    function int bin_im_of(int subband, int frame);
      if (frame < 0 || !step_known(frame) || frame <= int'(samples / 64) - 1 - 64)
        return 0;
      return bin_im[frame % 64][subband];
    endfunction

    // Cells not yet decided, or decided before the last restart, read as 0.
    function bit hit_of(int subband, int row);
      int cell_index;
      int last;
      cell_index = 64 * (row + 10) + subband;
      last = int'(samples) - 1 - decision_lag;
      if (cell_index > last || cell_index < -decision_lag || cell_index <= last - 64 * MODEL_HISTORY)
        return 1'b0;
      return hit_row[floor_modulo(row, MODEL_HISTORY)][subband];
    endfunction

  endclass

endpackage
