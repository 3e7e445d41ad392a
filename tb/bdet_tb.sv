`timescale 1ns/1ps

module bdet_tb;

import bdet_model_pkg::*;

// SPECIFICATION FIGURES
localparam int DECISION_LAG = 18;          // CFAR decision lag E, in samples
localparam int FIRST_HIT_ROW = 76;         // rows below this never hit after a restart
localparam int SYNC_EDGES = 2;
localparam int FIRST_SAMPLE_EDGE = 262;     // after the edge that first samples rst_n high
localparam int FIRST_AXIL_EDGE = 4;        // likewise for axil_rst_n and the first handshake
localparam int SWEEP_CYCLES = 256;
localparam int BIST_STAGES = 4;
localparam int BIST_READ_LATENCY = 4;
localparam int RST_CYCLES = 4;             // shortest rst_n, and two axil_clk cycles for axil_rst_n
localparam int IDLE_CYCLES = 100;
localparam int FRAME = 64;
localparam int SEGMENT = 512;              // samples in one preamble segment
localparam int PREAMBLE = 4096;            // samples in the 64 time steps of a preamble

// REGISTER MAP
localparam logic [7:0] ID_ADDRESS = 8'h00;
localparam logic [7:0] CONTROL_ADDRESS = 8'h04;
localparam logic [7:0] SCALE_ADDRESS = 8'h08;
localparam logic [7:0] MIN_METRIC_ADDRESS = 8'h0C;
localparam logic [7:0] CLEAR_ADDRESS = 8'h10;
localparam logic [7:0] LANES_ADDRESS = 8'h14;
localparam logic [7:0] SAMPLES_ADDRESS = 8'h20;
localparam logic [7:0] TIME_STEPS_ADDRESS = 8'h24;
localparam logic [7:0] HITS_ADDRESS = 8'h28;
localparam logic [7:0] REPORTS_ADDRESS = 8'h2C;
localparam logic [7:0] DROPPED_ADDRESS = 8'h30;
localparam logic [7:0] LOST_HITS_ADDRESS = 8'h34;
localparam logic [31:0] ID_VALUE = 32'h42444554;
localparam logic [31:0] CONTROL_RESET = 32'h3;
localparam logic [31:0] SCALE_RESET = 32'h20;
localparam logic [31:0] MIN_METRIC_RESET = 32'h10;

// SRAMS BEHIND THE TEST PORT
localparam int MEMORIES = 8;
localparam int MEMORY_WIDTH [MEMORIES] = '{32, 64, 64, 48, 48, 48, 48, 64};
localparam int MEMORY_DEPTH [MEMORIES] = '{256, 256, 64, 256, 256, 256, 256, 256};

// CLOCKS AND RESETS
real period_ns = 7.2727;
logic clk = 1'b0;
logic axil_clk = 1'b0;
logic rst_n = 1'b0;
logic axil_rst_n = 1'b0;
longint edge_count = 0;                    // rising clk edges so far
longint axil_edge_count = 0;               // rising axil_clk edges so far

// The divided clock is toggled in the same step as clk, so both domains see
// each other's registers before the edge, as a synchronous pair does.
initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
        period_ns = 7.2727;
    end
    forever begin
        #(period_ns / 2.0);
        if (clk == 1'b0) begin
            edge_count = edge_count + 1;
            if (axil_clk == 1'b0) begin
                axil_edge_count = axil_edge_count + 1;
            end
            clk = 1'b1;
            axil_clk = !axil_clk;
        end else begin
            clk = 1'b0;
        end
    end
end

// DUT
logic [31:0] s_axis_tdata = '0;
logic        s_axis_tvalid = 1'b0;
wire         s_axis_tready;
wire  [63:0] m_axis_tdata;
wire         m_axis_tvalid;
logic        m_axis_tready = 1'b1;
logic [7:0]  s_axil_awaddr = '0;
logic [2:0]  s_axil_awprot = '0;
logic        s_axil_awvalid = 1'b0;
wire         s_axil_awready;
logic [31:0] s_axil_wdata = '0;
logic [3:0]  s_axil_wstrb = '0;
logic        s_axil_wvalid = 1'b0;
wire         s_axil_wready;
wire  [1:0]  s_axil_bresp;
wire         s_axil_bvalid;
logic        s_axil_bready = 1'b0;
logic [7:0]  s_axil_araddr = '0;
logic [2:0]  s_axil_arprot = '0;
logic        s_axil_arvalid = 1'b0;
wire         s_axil_arready;
wire  [31:0] s_axil_rdata;
wire  [1:0]  s_axil_rresp;
wire         s_axil_rvalid;
logic        s_axil_rready = 1'b0;
logic        bist_en = 1'b0;
logic [7:0]  bist_men = '0;
logic        bist_wen = 1'b0;
logic        bist_ren = 1'b0;
logic [7:0]  bist_addr = '0;
logic [63:0] bist_din = '0;
logic [63:0] bist_bm = '0;
logic [2:0]  bist_sel = '0;
wire  [63:0] bist_dout;
logic        scan_en = 1'b0;
logic        test_mode = 1'b0;
logic [7:0]  scan_in = '0;
wire  [7:0]  scan_out;

bdet dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_bm        (bist_bm),
    .bist_sel       (bist_sel),
    .bist_dout      (bist_dout),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
);

// MESSAGES
string test_name = "workload";
int error_count = 0;
bit reset_seen = 1'b0;                     // outputs are judged only after the first reset
bit verbose = 1'b0;

function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
        $display("BENCH FAIL: test=%s edge=%0d %s", test_name, edge_count, message);
    end else if (error_count == 41) begin
        $display("BENCH FAIL: test=%s further mismatches not printed", test_name);
    end
endfunction

function automatic void note(string message);
    $display("[edge %0d] %s", edge_count, message);
endfunction

function automatic string describe(logic [63:0] data);
    return $sformatf("row %0d subband %0d track %0d metric %0d (%h)",
                     data[63:32], data[29:24], data[21:16], data[15:0], data);
endfunction

// RANDOM NUMBERS
// Own generators keep the stimulus the same in every simulator.
longint unsigned control_state = 64'h9E3779B97F4A7C15;
longint unsigned noise_state = 64'hD1B54A32D192ED03;

function automatic int unsigned random32();
    control_state = control_state ^ (control_state << 13);
    control_state = control_state ^ (control_state >> 7);
    control_state = control_state ^ (control_state << 17);
    return control_state[63:32];
endfunction

function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
endfunction

function automatic logic [63:0] random64();
    return {random32(), random32()};
endfunction

// Sum of twelve uniforms on -64..63, about 128 LSB rms
function automatic int noise_component();
    int sum = 0;
    for (int term = 0; term < 12; term++) begin
        noise_state = noise_state ^ (noise_state << 13);
        noise_state = noise_state ^ (noise_state >> 7);
        noise_state = noise_state ^ (noise_state << 17);
        sum += int'(noise_state[63:57]) - 64;
    end
    return sum;
endfunction

// Each term has a mean of -0.5, so 6 is added back before the sum is scaled to the asked rms.
function automatic real scaled_noise(real sigma);
    return (noise_component() + 6) * sigma / 128.0;
endfunction

// SIGNALS
typedef struct {
    int  start;                            // first sample, counted from the restart
    int  length;
    real amplitude;
    real subband;                          // carrier of the first segment (tone at subband/64 of the sample rate)
    real drift;                            // subbands per segment
    bit  staircase;                        // carrier held within each segment
    real phase;                            // in cycles
} burst_t;

burst_t bursts[$];
bit noise_on = 1'b1;
real noise_sigma = 0.0;                    // 0 keeps the plain sum of about 128 LSB rms

function automatic real burst_cycles(burst_t burst, int offset);
    real position = offset;
    real cycles;
    if (burst.staircase) begin
        real segment = offset / SEGMENT;
        real remainder = offset % SEGMENT;
        cycles = SEGMENT * (segment * burst.subband + burst.drift * segment * (segment - 1.0) / 2.0)
               + remainder * (burst.subband + burst.drift * segment);
    end else begin
        cycles = burst.subband * position
               + burst.drift * (position * (position - 1.0) / 2.0 - 255.5 * position) / SEGMENT;
    end
    return cycles / 64.0 + burst.phase;
endfunction

function automatic int saturate12(real value);
    real rounded = $floor(value + 0.5);
    if (rounded > 2047.0) return 2047;
    if (rounded < -2048.0) return -2048;
    return int'(rounded);
endfunction

function automatic logic [31:0] make_sample(int index);
    real re = 0.0;
    real im = 0.0;
    logic [31:0] word;
    int i_value;
    int q_value;
    if (noise_on && noise_sigma > 0.0) begin
        re = scaled_noise(noise_sigma);
        im = scaled_noise(noise_sigma);
    end else if (noise_on) begin
        re = noise_component();
        im = noise_component();
    end
    foreach (bursts[b]) begin
        int offset = index - bursts[b].start;
        if (offset >= 0 && offset < bursts[b].length) begin
            real cycles = burst_cycles(bursts[b], offset);
            real angle = 6.283185307179586 * (cycles - $floor(cycles));
            re += bursts[b].amplitude * $cos(angle);
            im += bursts[b].amplitude * $sin(angle);
        end
    end
    i_value = saturate12(re);
    q_value = saturate12(im);
    word = random32();                     // bits outside I and Q are ignored
    word[11:0] = i_value[11:0];
    word[27:16] = q_value[11:0];
    return word;
endfunction

// Staircase burst whose last segment sits at end_subband + offset
function automatic void add_burst(int start, int end_subband, int drift, real amplitude, real offset);
    burst_t burst;
    burst.start = start;
    burst.length = PREAMBLE;
    burst.amplitude = amplitude;
    burst.subband = end_subband + offset - 7.0 * drift;
    burst.drift = drift;
    burst.staircase = 1'b1;
    burst.phase = (random32() % 1000) / 1000.0;
    bursts.push_back(burst);
endfunction

function automatic void add_chirp(int start, real subband, real drift, real amplitude);
    burst_t burst;
    burst.start = start;
    burst.length = PREAMBLE;
    burst.amplitude = amplitude;
    burst.subband = subband;
    burst.drift = drift;
    burst.staircase = 1'b0;
    burst.phase = (random32() % 1000) / 1000.0;
    bursts.push_back(burst);
endfunction

function automatic void add_carrier(int start, int length, real subband, real amplitude, real phase);
    burst_t burst;
    burst.start = start;
    burst.length = length;
    burst.amplitude = amplitude;
    burst.subband = subband;
    burst.drift = 0.0;
    burst.staircase = 1'b1;
    burst.phase = phase;
    bursts.push_back(burst);
endfunction

// EXPECTATIONS INDEPENDENT OF THE MODEL
int epoch = 0;                             // restarts so far
typedef struct {
    int    epoch;
    int    subband_low;
    int    subband_high;
    int    row_low;
    int    row_high;
    int    fewest;
    int    most;
    string label;
} expectation_t;

typedef struct {
    int          epoch;
    logic [63:0] data;
} seen_report_t;

expectation_t expectations[$];
seen_report_t seen_reports[$];

function automatic void expect_reports(int subband_low, int subband_high, int row_low, int row_high,
                                       int fewest, int most, string label);
    expectation_t item;
    item.epoch = epoch;
    item.subband_low = subband_low;
    item.subband_high = subband_high;
    item.row_low = row_low;
    item.row_high = row_high;
    item.fewest = fewest;
    item.most = most;
    item.label = label;
    expectations.push_back(item);
endfunction

// A planted burst must give a report near the end of its track
function automatic void expect_burst(int start, int end_subband, string label);
    int first_row = start / FRAME + 40;
    int last_row = start / FRAME + 80;
    expect_reports(end_subband - 1, end_subband + 1, first_row, last_row, 1, 1000, label);
endfunction

// A track cut by the band edge is matched as well by tracks ending up to seven subbands away, so
// such a burst is only expected somewhere along the part of its path that lies in the band.
function automatic void expect_cut_burst(int start, int end_subband, string label);
    int low = end_subband - 7 < 0 ? 0 : end_subband - 7;
    int high = end_subband + 7 > 63 ? 63 : end_subband + 7;
    expect_reports(low, high, start / FRAME + 8, start / FRAME + 130, 1, 1000, label);
endfunction

function automatic void check_expectations();
    foreach (expectations[e]) begin
        int count = 0;
        foreach (seen_reports[r]) begin
            int row = seen_reports[r].data[63:32];
            int subband = seen_reports[r].data[29:24];
            if (seen_reports[r].epoch == expectations[e].epoch
                && subband >= expectations[e].subband_low && subband <= expectations[e].subband_high
                && row >= expectations[e].row_low && row <= expectations[e].row_high) begin
                count++;
            end
        end
        if (count < expectations[e].fewest || count > expectations[e].most) begin
            fail($sformatf("%s: %0d reports in subbands %0d to %0d, rows %0d to %0d, expected %0d to %0d",
                           expectations[e].label, count, expectations[e].subband_low,
                           expectations[e].subband_high, expectations[e].row_low, expectations[e].row_high,
                           expectations[e].fewest, expectations[e].most));
        end
    end
endfunction

// REFERENCE MODEL
bdet_model model;
model_report_t expected_reports[$];
int unsigned model_consumed = 0;
int unsigned model_hits_seen = 0;
int unsigned model_lost_seen = 0;
int stream_index = 0;                      // samples accepted since the last restart
bit model_blocked = 1'b0;                  // samples swallowed by a BIST entry

// expected counters, since the last rst_n or clear
int unsigned expect_samples = 0;
int unsigned expect_time_steps = 0;
int unsigned expect_hits = 0;
int unsigned expect_offered = 0;
int unsigned expect_lost = 0;
int unsigned delivered_count = 0;

function automatic void collect_model();
    if (model == null) return;
    while (model_consumed < model.reports.size()) begin
        expected_reports.push_back(model.reports[model_consumed]);
        model_consumed++;
        expect_offered++;
    end
    expect_hits += model.hits - model_hits_seen;
    model_hits_seen = model.hits;
    expect_lost += model.lost_hits - model_lost_seen;
    model_lost_seen = model.lost_hits;
endfunction

function automatic void restart_model();
    collect_model();
    if (model != null) begin
        model.restart();
        model_consumed = model.reports.size();
        model_hits_seen = model.hits;
        model_lost_seen = model.lost_hits;
    end
    stream_index = 0;
    epoch++;
endfunction

function automatic void zero_counters();
    expect_samples = 0;
    expect_time_steps = 0;
    expect_hits = 0;
    expect_offered = 0;
    expect_lost = 0;
    delivered_count = 0;
endfunction

// CONFIGURATION MIRROR
logic [31:0] control_value = CONTROL_RESET;
logic [31:0] scale_value = SCALE_RESET;
logic [31:0] min_metric_value = MIN_METRIC_RESET;

function automatic void model_config();
    if (model != null) begin
        model.set_config(control_value[0], control_value[1], int'(scale_value[7:0]), int'(min_metric_value[9:0]));
    end
endfunction

// SAMPLE SOURCE
bit source_on = 1'b0;
int source_limit = 0;                      // offered while stream_index is below it
bit gap_random = 1'b0;
int gap_left = 0;
int gap_order [16];
int gap_position = 16;
bit gap_seen [16];
bit accepted_now = 1'b0;
bit need_sample = 1'b1;
logic [31:0] held_word = '0;

function automatic int next_gap();
    int gap;
    if (!gap_random || random32() % 2 == 0) begin
        return 0;
    end
    if (gap_position == 16) begin
        for (int slot = 0; slot < 16; slot++) begin
            gap_order[slot] = slot;
        end
        for (int slot = 15; slot > 0; slot--) begin
            int other = random_range(0, slot);
            int swap = gap_order[slot];
            gap_order[slot] = gap_order[other];
            gap_order[other] = swap;
        end
        gap_position = 0;
    end
    gap = gap_order[gap_position];
    gap_position++;
    return gap;
endfunction

initial begin : sample_source
    bit offer;
    forever begin
        @(negedge clk);
        if (accepted_now) begin
            accepted_now = 1'b0;
            need_sample = 1'b1;
            gap_left = next_gap();
            gap_seen[gap_left] = 1'b1;
        end
        if (gap_left > 0) begin
            gap_left--;
            offer = 1'b0;
        end else begin
            offer = source_on && stream_index < source_limit;
        end
        if (offer) begin
            if (need_sample) begin
                held_word = make_sample(stream_index);
                need_sample = 1'b0;
            end
            s_axis_tdata = held_word;
            s_axis_tvalid = 1'b1;
        end else begin
            s_axis_tvalid = 1'b0;
            s_axis_tdata = random32();
        end
    end
end

// SAMPLE PORT CHECKS
longint reset_block_until = 0;             // no sample accepted before this edge
longint bist_block_from = -1;              // nor from this edge until bist_block_until
longint bist_block_until = -1;
longint accept_deadline = -1;              // a sample offered since a restart must be taken by then
longint last_accept_edge = -1;
longint first_accept_edge = -1;
int accepted_total = 0;

function automatic void take_sample();
    int i_value = int'(signed'(s_axis_tdata[11:0]));
    int q_value = int'(signed'(s_axis_tdata[27:16]));
    if (rst_n !== 1'b1) begin
        fail("sample accepted while rst_n is low");
    end
    if (edge_count < reset_block_until) begin
        fail($sformatf("sample accepted %0d cycles before the clearing sweep can have ended",
                       reset_block_until - edge_count));
    end
    if (bist_block_from >= 0 && edge_count >= bist_block_from
        && (bist_block_until < 0 || edge_count < bist_block_until)) begin
        fail("sample accepted while the datapath is held by BIST or sweeping after it");
    end
    if (last_accept_edge >= 0 && (edge_count - last_accept_edge) % 4 != 0) begin
        fail($sformatf("samples accepted %0d cycles apart", edge_count - last_accept_edge));
    end
    if (accept_deadline >= 0) begin
        accept_deadline = -1;
    end
    last_accept_edge = edge_count;
    if (first_accept_edge < 0) begin
        first_accept_edge = edge_count;
    end
    accepted_total++;
    accepted_now = 1'b1;
    expect_samples++;
    if (stream_index % FRAME == FRAME - 1) begin
        expect_time_steps++;
    end
    stream_index++;
    if (!model_blocked && model != null) begin
        model.push_sample(i_value, q_value);
        collect_model();
    end
endfunction

always @(posedge clk) begin
    if (reset_seen) begin
        if (rst_n !== 1'b1 && s_axis_tready !== 1'b0) begin
            fail("s_axis_tready not low during rst_n");
        end
        if (rst_n === 1'b1 && $isunknown(s_axis_tready)) begin
            fail("s_axis_tready unknown");
        end
        if (s_axis_tvalid && s_axis_tready === 1'b1) begin
            take_sample();
        end
        if (accept_deadline >= 0 && edge_count > accept_deadline) begin
            fail("sample offered since the end of a reset or BIST session not accepted at the specified edge");
            accept_deadline = -1;
        end
    end
end

// REPORT PORT
bit subsequence_mode = 1'b0;               // drops allowed, delivered reports in model order
bit stall_last = 1'b0;
logic [63:0] stall_data = '0;

function automatic void take_report(logic [63:0] data);
    seen_report_t seen;
    seen.epoch = epoch;
    seen.data = data;
    seen_reports.push_back(seen);
    delivered_count++;
    if (verbose) note($sformatf("report %s", describe(data)));
    if (subsequence_mode) begin
        int position = -1;
        foreach (expected_reports[index]) begin
            if (position < 0 && expected_reports[index].data === data) begin
                position = index;
            end
        end
        if (position < 0) begin
            fail($sformatf("report %s is not among the model's %0d outstanding reports",
                           describe(data), expected_reports.size()));
        end else begin
            repeat (position + 1) void'(expected_reports.pop_front());
        end
    end else if (expected_reports.size() == 0) begin
        fail($sformatf("report %s delivered, model has none outstanding", describe(data)));
    end else if (expected_reports[0].data !== data) begin
        int position = -1;
        for (int index = 1; index < expected_reports.size() && index < 8; index++) begin
            if (position < 0 && expected_reports[index].data === data) begin
                position = index;
            end
        end
        if (position > 0) begin
            fail($sformatf("report %s delivered after %0d missing reports, the first %s",
                           describe(data), position, describe(expected_reports[0].data)));
            repeat (position + 1) void'(expected_reports.pop_front());
        end else begin
            fail($sformatf("report %s, model expects %s", describe(data), describe(expected_reports[0].data)));
            void'(expected_reports.pop_front());
        end
    end else begin
        void'(expected_reports.pop_front());
    end
endfunction

always @(posedge clk) begin
    if (reset_seen) begin
        if (rst_n !== 1'b1) begin
            if (m_axis_tvalid !== 1'b0) begin
                fail("m_axis_tvalid not low during rst_n");
            end
            stall_last = 1'b0;
        end else begin
            if ($isunknown(m_axis_tvalid)) begin
                fail("m_axis_tvalid unknown");
            end
            if (stall_last && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== stall_data)) begin
                fail($sformatf("report changed while m_axis_tready was low: %s then %s (valid %b)",
                               describe(stall_data), describe(m_axis_tdata), m_axis_tvalid));
            end
            if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
                take_report(m_axis_tdata);
            end
            stall_last = m_axis_tvalid === 1'b1 && !m_axis_tready;
            stall_data = m_axis_tdata;
        end
    end
end

// REGISTER PORT CHECKS
longint axil_release_edge = 0;
bit write_seen = 1'b0;                     // slave saw a write it must take at the next edge
bit read_seen = 1'b0;

always @(posedge axil_clk) begin
    bit write_address;
    bit write_data;
    bit read_address;
    bit write_waiting;
    bit read_waiting;
    write_address = s_axil_awvalid && s_axil_awready === 1'b1;
    write_data = s_axil_wvalid && s_axil_wready === 1'b1;
    read_address = s_axil_arvalid && s_axil_arready === 1'b1;
    write_waiting = s_axil_bvalid === 1'b1 && !s_axil_bready;
    read_waiting = s_axil_rvalid === 1'b1 && !s_axil_rready;
    if (reset_seen) begin
        if (axil_rst_n !== 1'b1 || axil_edge_count - axil_release_edge < FIRST_AXIL_EDGE) begin
            if (write_address || write_data || read_address) begin
                fail("AXI4-Lite transfer accepted while axil_rst_n or its synchronizer holds the port in reset");
            end
            write_seen = 1'b0;
            read_seen = 1'b0;
        end else begin
            if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
                fail("AXI4-Lite ready or valid unknown");
            end
            if (s_axil_awready !== s_axil_wready) begin
                fail("awready and wready differ");
            end
            if (write_address && !s_axil_wvalid) begin
                fail("write address accepted without write data");
            end
            if (write_address && write_waiting) begin
                fail("write accepted while its previous response waits for bready");
            end
            if (read_address && read_waiting) begin
                fail("read accepted while its previous response waits for rready");
            end
            if (write_seen && s_axil_awvalid && s_axil_wvalid && !write_address) begin
                fail("write not accepted at the edge after the slave saw it");
            end
            if (read_seen && s_axil_arvalid && !read_address) begin
                fail("read not accepted at the edge after the slave saw it");
            end
            if (s_axil_bvalid === 1'b1 && s_axil_bresp !== 2'b00) begin
                fail($sformatf("bresp %b, expected OKAY", s_axil_bresp));
            end
            if (s_axil_rvalid === 1'b1 && s_axil_rresp !== 2'b00) begin
                fail($sformatf("rresp %b, expected OKAY", s_axil_rresp));
            end
            write_seen = s_axil_awvalid && s_axil_wvalid && !write_waiting && !write_address
                         && axil_edge_count - axil_release_edge >= FIRST_AXIL_EDGE - 1;
            read_seen = s_axil_arvalid && !read_waiting && !read_address
                        && axil_edge_count - axil_release_edge >= FIRST_AXIL_EDGE - 1;
        end
    end
end

// REGISTER ACCESS
// Inputs change at the falling clk edge in the high half of axil_clk.
task automatic axil_drive_point();
    @(posedge axil_clk);
    @(negedge clk);
endtask

task automatic axil_write_cycles(input logic [7:0] address, input logic [31:0] data, output bit done);
    int waited = 0;
    done = 1'b0;
    axil_drive_point();
    s_axil_awaddr = address;
    s_axil_awprot = random32();
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = random32();             // whole-word writes whatever the strobes
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    do begin
        @(posedge axil_clk);
        waited++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && axil_rst_n === 1'b1 && waited < 64);
    if (axil_rst_n !== 1'b1 || waited >= 64) begin
        if (waited >= 64) begin
            fail($sformatf("write to %h not accepted in 64 cycles", address));
        end
        @(negedge clk);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        return;
    end
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    @(posedge axil_clk);
    if (s_axil_bvalid !== 1'b1) begin
        fail($sformatf("no write response in the cycle after the write to %h", address));
        waited = 0;
        while (s_axil_bvalid !== 1'b1 && waited < 64) begin
            @(posedge axil_clk);
            waited++;
        end
    end
    done = s_axil_bvalid === 1'b1;
    @(negedge clk);
    s_axil_bready = 1'b0;
endtask

task automatic axil_read_cycles(input logic [7:0] address, output logic [31:0] data, output bit done);
    int waited = 0;
    done = 1'b0;
    data = '0;
    axil_drive_point();
    s_axil_araddr = address;
    s_axil_arprot = random32();
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do begin
        @(posedge axil_clk);
        waited++;
    end while (s_axil_arready !== 1'b1 && axil_rst_n === 1'b1 && waited < 64);
    if (axil_rst_n !== 1'b1 || waited >= 64) begin
        if (waited >= 64) begin
            fail($sformatf("read of %h not accepted in 64 cycles", address));
        end
        @(negedge clk);
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        return;
    end
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    @(posedge axil_clk);
    if (s_axil_rvalid !== 1'b1) begin
        fail($sformatf("no read response in the cycle after the read of %h", address));
        waited = 0;
        while (s_axil_rvalid !== 1'b1 && waited < 64) begin
            @(posedge axil_clk);
            waited++;
        end
    end
    data = s_axil_rdata;
    done = s_axil_rvalid === 1'b1;
    @(negedge clk);
    s_axil_rready = 1'b0;
endtask

// One master process runs every plain transfer, so its code exists once.
bit axil_request = 1'b0;
bit axil_request_write = 1'b0;
logic [7:0] axil_request_address = '0;
logic [31:0] axil_request_data = '0;
logic [31:0] axil_result = '0;
bit axil_result_done = 1'b0;

initial begin : axil_master
    forever begin
        wait (axil_request);
        if (axil_request_write) begin
            axil_write_cycles(axil_request_address, axil_request_data, axil_result_done);
        end else begin
            axil_read_cycles(axil_request_address, axil_result, axil_result_done);
        end
        axil_request = 1'b0;
    end
end

task automatic axil_write(input logic [7:0] address, input logic [31:0] data, output bit done);
    axil_request_write = 1'b1;
    axil_request_address = address;
    axil_request_data = data;
    axil_request = 1'b1;
    wait (!axil_request);
    done = axil_result_done;
endtask

task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output bit done);
    axil_request_write = 1'b0;
    axil_request_address = address;
    axil_request = 1'b1;
    wait (!axil_request);
    data = axil_result;
    done = axil_result_done;
endtask

task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    bit done;
    axil_write(address, data, done);
    if (!done) begin
        fail($sformatf("write of %h to %h did not complete", data, address));
    end
    case (address)
        CONTROL_ADDRESS: control_value = data & 32'h3;
        SCALE_ADDRESS: scale_value = data & 32'hFF;
        MIN_METRIC_ADDRESS: min_metric_value = data & 32'h3FF;
        default: ;
    endcase
endtask

task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    bit done;
    axil_read(address, data, done);
    if (!done) begin
        fail($sformatf("%s: read of %h did not complete", label, address));
    end else if (data !== expected) begin
        fail($sformatf("%s: register %h reads %h, expected %h", label, address, data, expected));
    end
endtask

// Written only in an input gap at a frame boundary, so the shadows and the model take it with the same frame
task automatic write_config(bit detect_enable, bit report_enable, int scale, int min_metric);
    write_register(CONTROL_ADDRESS, {30'd0, report_enable, detect_enable});
    write_register(SCALE_ADDRESS, scale);
    write_register(MIN_METRIC_ADDRESS, min_metric);
    model_config();
endtask

// COUNTERS
task automatic check_counters(string label);
    int unsigned expect_dropped = expect_offered - delivered_count;
    logic [31:0] expected [6];
    logic [31:0] values [6];
    string names [6] = '{"SAMPLES", "TIME_STEPS", "HITS", "REPORTS", "DROPPED", "LOST_HITS"};
    expected[0] = expect_samples;
    expected[1] = expect_time_steps;
    expected[2] = expect_hits;
    expected[3] = expect_offered - expect_dropped;
    expected[4] = expect_dropped;
    expected[5] = expect_lost;
    read_counters(values);
    for (int index = 0; index < 6; index++) begin
        if (values[index] !== expected[index]) begin
            fail($sformatf("%s: %s reads %0d, expected %0d", label, names[index], values[index], expected[index]));
        end
    end
endtask

task automatic read_counters(output logic [31:0] values [6]);
    logic [7:0] addresses [6] = '{SAMPLES_ADDRESS, TIME_STEPS_ADDRESS, HITS_ADDRESS, REPORTS_ADDRESS,
                                  DROPPED_ADDRESS, LOST_HITS_ADDRESS};
    bit done;
    for (int index = 0; index < 6; index++) begin
        axil_read(addresses[index], values[index], done);
        if (!done) begin
            fail($sformatf("counter read of %h did not complete", addresses[index]));
        end
    end
endtask

task automatic clear_counters();
    write_register(CLEAR_ADDRESS, 32'h1);
    repeat (8) @(negedge clk);
    zero_counters();
endtask

// RESETS
longint core_release_edge = -1;

task automatic clk_phase(bit first_half);
    do begin
        @(negedge clk);
    end while (axil_clk !== first_half);
endtask

function automatic void assert_core_reset();
    rst_n = 1'b0;
    restart_model();
    expected_reports.delete();
    zero_counters();
    last_accept_edge = -1;
    bist_block_from = -1;
    bist_block_until = -1;
endfunction

function automatic void release_core_reset();
    rst_n = 1'b1;
    core_release_edge = edge_count;
    reset_block_until = edge_count + FIRST_SAMPLE_EDGE;
    if (source_on && stream_index < source_limit) begin
        accept_deadline = reset_block_until;
    end
endfunction

function automatic void assert_axil_reset();
    axil_rst_n = 1'b0;
    control_value = CONTROL_RESET;
    scale_value = SCALE_RESET;
    min_metric_value = MIN_METRIC_RESET;
    model_config();
endfunction

function automatic void release_axil_reset();
    axil_rst_n = 1'b1;
    axil_release_edge = axil_edge_count;
endfunction

// Both lengths are four clk cycles, the shortest that the specification allows for either reset.
task automatic pulse_resets(bit core, bit axil, bit first_half);
    clk_phase(first_half);
    if (core) assert_core_reset();
    if (axil) assert_axil_reset();
    repeat (RST_CYCLES) @(negedge clk);
    if (core) release_core_reset();
    if (axil) release_axil_reset();
endtask

// BIST
typedef struct {
    longint      due_edge;
    int          memory;
    int          address;
    logic [63:0] data;
} bist_read_t;

bist_read_t bist_reads[$];
logic [63:0] memory_image [MEMORIES][256];
logic [63:0] last_read [MEMORIES] = '{default: '0};   // word that each read-data register holds

function automatic logic [63:0] width_mask(int memory);
    return MEMORY_WIDTH[memory] == 64 ? '1 : (64'd1 << MEMORY_WIDTH[memory]) - 64'd1;
endfunction

always @(posedge clk) begin
    bist_read_t read;
    if (reset_seen && rst_n !== 1'b1 && bist_dout !== 64'd0) begin
        fail("bist_dout not 0 during rst_n");
    end
    while (bist_reads.size() > 0 && bist_reads[0].due_edge <= edge_count) begin
        read = bist_reads.pop_front();
        if (read.due_edge == edge_count && bist_dout !== read.data) begin
            fail($sformatf("BIST read of SRAM %0d address %0d: bist_dout %h, expected %h",
                           read.memory, read.address, bist_dout, read.data));
        end
    end
end

// One access per cycle, starting and ending at a falling edge
task automatic bist_access(int memory, bit write, int address, logic [63:0] data, logic [63:0] mask);
    int word = address % MEMORY_DEPTH[memory];
    bist_men = 8'd1 << memory;
    bist_wen = write;
    bist_ren = !write;
    bist_addr = address;
    bist_din = data;
    bist_bm = mask;
    bist_sel = memory;
    if (write) begin
        memory_image[memory][word] = ((memory_image[memory][word] & ~mask) | (data & mask)) & width_mask(memory);
    end else begin
        bist_read_t read;
        read.due_edge = edge_count + 1 + BIST_READ_LATENCY;
        read.memory = memory;
        read.address = address;
        read.data = memory_image[memory][word];
        bist_reads.push_back(read);
        last_read[memory] = read.data;
    end
    @(negedge clk);
    bist_men = '0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_din = random64();
    bist_bm = random64();
    bist_addr = random32();
endtask

task automatic bist_idle(int cycles);
    repeat (cycles) @(negedge clk);
endtask

task automatic bist_enter();
    @(negedge clk);
    bist_men = '0;
    bist_en = 1'b1;
    model_blocked = 1'b1;
    bist_block_from = edge_count + 2;
    bist_block_until = -1;
    bist_idle(BIST_STAGES);
endtask

task automatic bist_exit();
    bist_idle(BIST_STAGES);
    bist_en = 1'b0;
    bist_block_until = edge_count + 1 + 259 + 1;
    restart_model();
    model_blocked = 1'b0;
    last_accept_edge = -1;
    if (source_on && stream_index < source_limit) begin
        accept_deadline = bist_block_until + 3;
    end
    bist_idle(BIST_STAGES);
endtask

// Every word of every SRAM: a pattern, its read-back, a masked overwrite and its read-back
task automatic bist_memory_test(bit every_word);
    for (int memory = 0; memory < MEMORIES; memory++) begin
        int depth = every_word ? MEMORY_DEPTH[memory] : 4;
        bist_sel = memory;
        for (int address = 0; address < depth; address++) begin
            bist_access(memory, 1'b1, address, random64(), '1);
        end
        for (int address = 0; address < depth; address++) begin
            bist_access(memory, 1'b0, address, '0, '0);
        end
        for (int address = 0; address < depth; address++) begin
            bist_access(memory, 1'b1, address, random64(), random64());
        end
        for (int address = 0; address < depth; address++) begin
            bist_access(memory, 1'b0, address, '0, '0);
        end
        // the 64x64 decodes bist_addr[5:0] only
        if (MEMORY_DEPTH[memory] < 256) begin
            bist_access(memory, 1'b0, depth - 1, '0, '0);
            bist_access(memory, 1'b0, MEMORY_DEPTH[memory] + depth - 1, '0, '0);
            if (depth > 5) bist_access(memory, 1'b0, MEMORY_DEPTH[memory] + 5, '0, '0);
            bist_access(memory, 1'b1, 3 * MEMORY_DEPTH[memory] + 2, random64(), '1);
            bist_access(memory, 1'b0, 2, '0, '0);
        end
        bist_idle(BIST_READ_LATENCY + 2);
    end
endtask

// Every read-data register still holds its last test read, and the sweep has left every word zero.
// Only valid when no sample has been taken since the restart, because any slot reads the SRAMs.
task automatic bist_sweep_check(string label);
    for (int memory = 0; memory < MEMORIES; memory++) begin
        bist_sel = memory;
        bist_idle(BIST_READ_LATENCY);
        if (bist_dout !== last_read[memory]) begin
            fail($sformatf("%s: bist_dout of SRAM %0d reads %h before any test read, expected the last word read %h",
                           label, memory, bist_dout, last_read[memory]));
        end
    end
    for (int memory = 0; memory < MEMORIES; memory++) begin
        bist_sel = memory;
        for (int address = 0; address < MEMORY_DEPTH[memory]; address++) begin
            memory_image[memory][address] = '0;
            bist_access(memory, 1'b0, address, '0, '0);
        end
        bist_idle(BIST_READ_LATENCY + 2);
    end
endtask

// STREAM CONTROL
int stall_limit = 20000;

task automatic send_to(int last);
    longint waiting = 0;
    int previous = stream_index;
    int start_epoch = epoch;
    source_limit = last;
    source_on = 1'b1;
    while (stream_index < last && epoch == start_epoch) begin
        @(negedge clk);
        if (stream_index != previous) begin
            previous = stream_index;
            waiting = 0;
        end else begin
            waiting++;
        end
        if (waiting > stall_limit) begin
            fail($sformatf("input stalled at sample %0d for %0d cycles", stream_index, stall_limit));
            finish_run();
        end
    end
endtask

task automatic send_frames(int frames);
    send_to(stream_index + frames * FRAME);
endtask

task automatic pause();
    source_limit = stream_index;
    @(negedge clk);
    source_limit = stream_index;
    repeat (IDLE_CYCLES) @(negedge clk);
endtask

task automatic pause_at_frame();
    int boundary = (stream_index + FRAME - 1) / FRAME * FRAME;
    send_to(boundary);
    pause();
endtask

// Idle with every report drained
task automatic settle();
    int waited = 0;
    pause();
    m_axis_tready = 1'b1;
    while (m_axis_tvalid === 1'b1 && waited < 1000) begin
        @(negedge clk);
        waited++;
    end
    repeat (IDLE_CYCLES) @(negedge clk);
endtask

task automatic check_idle(string label);
    settle();
    if (!subsequence_mode && expected_reports.size() != 0) begin
        fail($sformatf("%s: %0d reports of the model not delivered, the first %s", label,
                       expected_reports.size(), describe(expected_reports[0].data)));
        expected_reports.delete();
    end
    if (subsequence_mode) begin
        expected_reports.delete();
    end
    check_counters(label);
endtask

// RUN FRAME
int lanes_seen = 8;
int seed = 1;

task automatic start_run();
    logic [31:0] lanes_word;
    bit done;
    control_state = control_state ^ (64'h2545F4914F6CDD1D * (seed + 1));
    noise_state = noise_state ^ (64'h94D049BB133111EB * (seed + 7));
    void'(random32());
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    reset_seen = 1'b1;
    repeat (6) @(negedge clk);
    clk_phase(1'b1);
    release_core_reset();
    release_axil_reset();
    axil_read(LANES_ADDRESS, lanes_word, done);
    if (done && lanes_word[3:0] >= 6 && lanes_word[3:0] <= 10) begin
        lanes_seen = lanes_word[3:0];
    end else begin
        fail($sformatf("LANES reads %h", lanes_word));
    end
    model = new(lanes_seen, DECISION_LAG);
    model_config();
    note($sformatf("test %s seed %0d lanes %0d period %.4f ns", test_name, seed, lanes_seen, period_ns));
endtask

task automatic finish_run();
    source_on = 1'b0;
    check_idle("end of run");
    check_expectations();
    note($sformatf("%0d samples, %0d reports delivered, %0d errors", accepted_total, seen_reports.size(), error_count));
    if (error_count == 0) begin
        $display("BENCH PASS");
    end else begin
        $display("BENCH FAIL: test=%s %0d errors", test_name, error_count);
        $error("%0d mismatches", error_count);
    end
    $finish;
endtask

// TRAFFIC HELPERS
task automatic traffic_cycles(int cycles);
    source_limit = 32'h7FFFFFFF;
    source_on = 1'b1;
    repeat (cycles) @(negedge clk);
endtask

// Entry late in a frame's first half keeps frame ends and decisions away from the hold
task automatic wait_mid_frame();
    int waited = 0;
    while (!(stream_index % FRAME >= 8 && stream_index % FRAME < 40) && waited < 4000) begin
        @(negedge clk);
        waited++;
    end
    repeat (random_range(0, 7)) @(negedge clk);
endtask

// Access in the first cycle after a reset ends, from the falling edge at which it ended
task automatic read_at_once(input logic [7:0] address, input logic [31:0] expected, input int handshake_edge,
                            input string label);
    int waited = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do begin
        @(posedge axil_clk);
        waited++;
    end while (s_axil_arready !== 1'b1 && waited < 64);
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    @(posedge axil_clk);
    if (waited >= 64 || s_axil_rvalid !== 1'b1) begin
        fail($sformatf("%s: read of %h offered in the first cycle after the reset did not complete", label, address));
    end else if (s_axil_rdata !== expected) begin
        fail($sformatf("%s: register %h reads %h, expected %h", label, address, s_axil_rdata, expected));
    end
    if (waited != handshake_edge) begin
        fail($sformatf("%s: read offered in the first cycle after the reset taken at axil_clk edge %0d, expected %0d",
                       label, waited, handshake_edge));
    end
    @(negedge clk);
    s_axil_rready = 1'b0;
endtask

// WORKLOAD
task automatic run_workload();
    real cycles_per_subband;
    add_burst(20 * FRAME + 17, 12, 0, 80.0, 0.3);
    expect_burst(20 * FRAME + 17, 12, "burst at subband 12");
    add_burst(36 * FRAME + 5, 40, 1, 64.0, -0.2);
    expect_burst(36 * FRAME + 5, 40, "burst rising to subband 40");
    add_burst(52 * FRAME + 40, 20, -1, 72.0, 0.1);
    expect_burst(52 * FRAME + 40, 20, "burst falling to subband 20");
    add_chirp(90 * FRAME, 2.0, 0.25, 96.0);
    add_burst(100 * FRAME + 3, 55, 0, 100.0, 0.45);
    expect_burst(100 * FRAME + 3, 55, "burst at subband 55");
    add_chirp(120 * FRAME + 11, 48.0, -0.5, 120.0);
    add_burst(140 * FRAME, 32, 1, 56.0, 0.0);
    expect_burst(140 * FRAME, 32, "burst rising to subband 32");
    send_frames(230);
    cycles_per_subband = real'(last_accept_edge - first_accept_edge) / real'(accepted_total - 1);
    $display("FIGURE cycles_per_subband %.3f", cycles_per_subband);
    if (cycles_per_subband > 4.0) begin
        fail($sformatf("sustained input took %.3f cycles a sample", cycles_per_subband));
    end
endtask

// DRIFT
task automatic plant(int frame, int end_subband, int drift);
    int start = frame * FRAME + random_range(0, FRAME - 1);
    int first_subband = end_subband - 7 * drift;
    add_burst(start, end_subband, drift, random_range(56, 96), random_range(-30, 30) / 100.0);
    if (verbose) note($sformatf("burst from sample %0d (frame %0d), drift %0d, ending at subband %0d",
                                start, start / FRAME, drift, end_subband));
    if (first_subband < 0 || first_subband > 63) begin
        expect_cut_burst(start, end_subband, $sformatf("burst of drift %0d ending at subband %0d, cut by the band edge",
                                                       drift, end_subband));
    end else begin
        expect_burst(start, end_subband, $sformatf("burst of drift %0d ending at subband %0d", drift, end_subband));
    end
endtask

task automatic run_drift();
    int pair_low [5] = '{0, 2, 3, 5, 6};
    int pair_low_drift [5] = '{-1, 0, -1, 0, -1};
    int pair_high [5] = '{57, 59, 60, 62, 63};
    int pair_high_drift [5] = '{1, 0, 1, 0, 1};
    int crossing [4] = '{1, 58, 4, 61};
    int crossing_drift [4] = '{1, -1, 1, -1};
    int spacing = 128;
    int frame = 20;
    for (int slot = 0; slot < 9; slot++) begin
        if (slot % 2 == 0) begin
            plant(frame, pair_low[slot / 2], pair_low_drift[slot / 2]);
            plant(frame, pair_high[slot / 2], pair_high_drift[slot / 2]);
        end else begin
            plant(frame, crossing[slot / 2], crossing_drift[slot / 2]);
            plant(frame, random_range(29, 35), random_range(-1, 1));
        end
        frame += spacing;
    end
    send_frames(frame - spacing + 64 + 96);
endtask

// GAPS
task automatic run_gaps();
    write_config(1'b1, 1'b1, 8'h13, 0);
    gap_random = 1'b1;
    add_burst(16 * FRAME + 9, 45, 0, 72.0, 0.2);
    expect_burst(16 * FRAME + 9, 45, "burst at subband 45");
    add_burst(20 * FRAME, 14, 1, 64.0, -0.1);
    expect_burst(20 * FRAME, 14, "burst rising to subband 14");
    send_frames(165);
    for (int gap = 0; gap < 16; gap++) begin
        if (!gap_seen[gap]) begin
            fail($sformatf("no input gap of %0d cycles was applied", gap));
        end
    end
endtask

// BIST
task automatic run_bist();
    int waited;

    // sweep after rst_n, before any sample
    bist_idle(FIRST_SAMPLE_EDGE);
    bist_enter();
    bist_sweep_check("after rst_n");
    bist_exit();

    // entry in the first cycle after rst_n ends, with the full memory test
    clk_phase(1'b1);
    assert_core_reset();
    repeat (RST_CYCLES) @(negedge clk);
    release_core_reset();
    bist_en = 1'b1;
    model_blocked = 1'b1;
    bist_block_from = edge_count + 2;
    bist_idle(SYNC_EDGES + BIST_STAGES);
    bist_memory_test(1'b1);
    bist_exit();
    note("memory test done");

    // sweep after the session, with no sample in between
    bist_idle(FIRST_SAMPLE_EDGE);
    bist_enter();
    bist_sweep_check("after BIST");
    bist_exit();

    // entry and exit at the full input rate
    send_frames(10);
    traffic_cycles(0);
    wait_mid_frame();
    bist_enter();
    bist_memory_test(1'b0);
    bist_exit();
    send_frames(12);

    // entry during the clearing sweep
    pulse_resets(1'b1, 1'b0, random32() % 2);
    repeat (random_range(10, 240)) @(negedge clk);
    bist_enter();
    bist_idle(20);
    bist_exit();

    // a report waiting on m_axis_tready stays valid through a session
    write_config(1'b1, 1'b1, 8'h20, 125);
    add_burst(40 * FRAME, 30, 0, 110.0, 0.0);
    m_axis_tready = 1'b0;
    waited = 0;
    while (expect_offered == 0 && waited < 400) begin
        send_frames(1);
        waited++;
    end
    send_frames(1);
    pause();
    if (m_axis_tvalid !== 1'b1) begin
        fail("no report waiting before the BIST session");
    end
    bist_enter();
    bist_memory_test(1'b0);
    bist_idle(40);
    bist_exit();
    repeat (SWEEP_CYCLES + 40) @(negedge clk);
    if (m_axis_tvalid !== 1'b1) begin
        fail("waiting report lost during the BIST session");
    end
    m_axis_tready = 1'b1;
    repeat (20) @(negedge clk);
    if (expected_reports.size() != 0) begin
        fail("waiting report not delivered after the BIST session");
    end

    // reports after the session against the restarted model
    write_config(1'b1, 1'b1, 8'h20, 16);
    add_burst(16 * FRAME, 18, -1, 80.0, 0.2);
    expect_burst(16 * FRAME, 18, "burst falling to subband 18 after BIST");
    send_frames(160);
endtask

// CLUSTER
real strong_amplitude = 90.0;
real weak_amplitude = 110.0;
real long_amplitude = 70.0;
real weak_offset = 0.51;

task automatic run_cluster();
    void'($value$plusargs("strong=%f", strong_amplitude));
    void'($value$plusargs("weak=%f", weak_amplitude));
    void'($value$plusargs("long=%f", long_amplitude));
    void'($value$plusargs("offset=%f", weak_offset));

    // lone hit at 20 beside a non-hit at 21 whose reference holds the carrier at 33
    add_carrier(0, 140 * FRAME, 33.0, strong_amplitude, 0.0);
    add_burst(60 * FRAME, 20, 0, weak_amplitude, weak_offset);
    expect_reports(20, 20, 60 + 40, 60 + 90, 1, 1000, "lone hit at subband 20");
    expect_reports(21, 21, 60, 60 + 130, 0, 0, "no report at subband 21");
    expect_reports(29, 37, 76, 260, 1, 1, "one report for the carrier at subband 33, a hit on every row");

    // a burst between subbands 50 and 51
    add_burst(60 * FRAME, 50, 0, long_amplitude, 0.5);
    expect_reports(43, 57, 40, 230, 1, 1000, "burst between subbands 50 and 51");
    send_frames(230);
    if (verbose) begin
        for (int row = 90; row < 200; row++) begin
            string line = $sformatf("row %0d:", row);
            for (int subband = 18; subband <= 53; subband++) begin
                if (subband <= 23 || (subband >= 31 && subband <= 34) || subband >= 48) begin
                    line = {line, $sformatf(" %0d:%0d%s", subband, model.entry_metric_of(subband, row),
                                            model.hit_of(subband, row) ? "*" : "")};
                end
            end
            note(line);
        end
    end

    // Carriers longer than the 256-row limit, each closed at the limit and reopened. There is one
    // for every table entry, so that every entry holds a cluster that reaches the limit. Noise is
    // off because a single missed row would close a cluster early.
    check_idle("before the long carriers");
    pulse_resets(1'b1, 1'b0, random32() % 2);
    bursts.delete();
    noise_on = 1'b0;
    for (int carrier = 0; carrier < 8; carrier++) begin
        int subband = 4 + 8 * carrier;
        add_carrier(0, 360 * FRAME, subband, strong_amplitude, (random32() % 1000) / 1000.0);
        expect_reports(subband - 3, subband + 3, FIRST_HIT_ROW, FIRST_HIT_ROW + 255, 1, 1,
                       $sformatf("carrier at subband %0d up to the 256-row limit", subband));
        expect_reports(subband - 3, subband + 3, FIRST_HIT_ROW + 256, 440, 1, 1,
                       $sformatf("carrier at subband %0d after the 256-row limit", subband));
    end
    send_frames(440);
endtask

// RESETS
task automatic clear_with_reset(bit core, bit axil, int delay);
    logic [31:0] counts_before [6];
    logic [31:0] counts_after [6];
    int waited = 0;
    bit cleared;
    bit kept;
    settle();
    read_counters(counts_before);
    axil_drive_point();
    s_axil_awaddr = CLEAR_ADDRESS;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    do begin
        @(posedge axil_clk);
        waited++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < 64);
    repeat (delay + 1) @(negedge clk);
    if (core) assert_core_reset();
    if (axil) assert_axil_reset();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    repeat (RST_CYCLES) @(negedge clk);
    if (core) release_core_reset();
    if (axil) release_axil_reset();
    s_axil_bready = 1'b0;
    repeat (20) @(negedge clk);
    read_counters(counts_after);
    if (core) begin
        zero_counters();
        foreach (counts_after[index]) begin
            if (counts_after[index] !== 32'd0) begin
                fail($sformatf("counter %0d reads %0d after rst_n in the cycle of a clear write", index,
                               counts_after[index]));
            end
        end
    end else begin
        // Asserted before the second clk edge after the handshake, the clear is lost.
        cleared = 1'b1;
        kept = 1'b1;
        foreach (counts_after[index]) begin
            cleared &= counts_after[index] === 32'd0;
            kept &= counts_after[index] === counts_before[index];
        end
        if (delay < 2 && !kept) begin
            fail($sformatf("axil_rst_n %0d clk edges after a clear write: counters %p, expected them kept at %p",
                           delay + 1, counts_after, counts_before));
        end
        if (delay >= 2 && !cleared) begin
            fail($sformatf("axil_rst_n %0d clk edges after a clear write: counters %p, expected them cleared",
                           delay + 1, counts_after));
        end
        if (cleared) begin
            zero_counters();
        end
    end
    send_frames(2);
    check_idle("traffic after a reset in the cycle of a clear write");
endtask

task automatic run_resets();
    write_config(1'b1, 1'b1, 8'h1C, 8'h14);
    send_frames(6);

    // each reset alone and both together, mid-traffic, in both clk cycles of an axil_clk cycle
    for (int phase = 0; phase < 2; phase++) begin
        traffic_cycles(random_range(0, 300));
        pulse_resets(1'b1, 1'b0, phase);
        read_at_once(SAMPLES_ADDRESS, 32'd0, 2, "rst_n alone");
        send_frames(3);
        check_register(SCALE_ADDRESS, 32'h1C, "CFAR_SCALE after rst_n alone");

        traffic_cycles(random_range(0, 300));
        pulse_resets(1'b0, 1'b1, phase);
        read_at_once(CONTROL_ADDRESS, CONTROL_RESET, FIRST_AXIL_EDGE, "axil_rst_n alone");
        send_frames(3);
        check_idle($sformatf("axil_rst_n alone in clk cycle %0d", phase));
        pause_at_frame();
        write_config(1'b1, 1'b1, 8'h1C, 8'h14);

        traffic_cycles(random_range(0, 300));
        pulse_resets(1'b1, 1'b1, phase);
        read_at_once(ID_ADDRESS, ID_VALUE, FIRST_AXIL_EDGE, "both resets");
        send_frames(3);
        check_idle($sformatf("both resets in clk cycle %0d", phase));
        pause_at_frame();
        write_config(1'b1, 1'b1, 8'h1C, 8'h14);
    end

    // overlapping resets, released in the other order
    traffic_cycles(random_range(0, 300));
    clk_phase(1'b0);
    assert_core_reset();
    @(negedge clk);
    assert_axil_reset();
    repeat (RST_CYCLES) @(negedge clk);
    release_axil_reset();
    @(negedge clk);
    release_core_reset();
    send_frames(3);
    check_idle("overlapping resets");

    // clear writes followed by axil_rst_n alone never clear a counter
    for (int clears = 1; clears <= 3; clears++) begin
        send_frames(2);
        settle();
        repeat (clears) clear_counters();
        check_counters($sformatf("after %0d clear writes", clears));
        send_frames(2);
        settle();
        pulse_resets(1'b0, 1'b1, clears % 2);
        repeat (20) @(negedge clk);
        check_counters($sformatf("%0d clear writes then axil_rst_n alone", clears));
        send_frames(1);
        check_idle($sformatf("traffic after %0d clear writes and axil_rst_n", clears));
    end

    // a clear write followed by rst_n alone
    clear_counters();
    send_frames(2);
    settle();
    pulse_resets(1'b1, 1'b0, random32() % 2);
    send_frames(3);
    check_idle("clear write then rst_n alone");

    // resets in the cycle of a clear write
    clear_with_reset(1'b0, 1'b1, 0);
    clear_with_reset(1'b0, 1'b1, 1);
    clear_with_reset(1'b0, 1'b1, 2);
    clear_with_reset(1'b1, 1'b0, 0);
    clear_with_reset(1'b1, 1'b1, 1);

    // a full warm-up and a burst after the last reset
    pulse_resets(1'b1, 1'b1, random32() % 2);
    add_burst(16 * FRAME, 37, 1, 72.0, 0.0);
    expect_burst(16 * FRAME, 37, "burst rising to subband 37 after the resets");
    send_frames(160);
endtask

// FULLSCALE
task automatic run_fullscale();
    add_carrier(20 * FRAME, 60 * FRAME, 10.0, 2047.0, 0.0);
    expect_reports(3, 17, 20, 200, 1, 1000, "full-scale carrier at subband 10");
    add_carrier(100 * FRAME, 40 * FRAME, 0.0, 3000.0, 0.625);
    expect_reports(0, 7, 100, 250, 1, 1000, "full-scale negative constant");
    send_frames(230);
endtask

// SCALE
task automatic run_scale();
    logic [31:0] hits_before;
    int reports_before;
    bit done;
    write_config(1'b1, 1'b1, 8'h10, 0);
    send_frames(88);

    // CFAR scale from 1.0 to 2.0 in steps of 1/16
    for (int scale = 16; scale <= 32; scale++) begin
        pause_at_frame();
        check_register(HITS_ADDRESS, expect_hits, $sformatf("HITS before scale %0d/16", scale));
        write_config(1'b1, 1'b1, scale, 0);
        send_frames(3);
    end
    pause_at_frame();
    check_register(HITS_ADDRESS, expect_hits, "HITS after the scale sweep");

    // minimum metric
    write_config(1'b1, 1'b1, 8'h10, 20);
    send_frames(4);
    pause_at_frame();
    check_register(HITS_ADDRESS, expect_hits, "HITS with a minimum metric of 20");

    // detect_enable low: no hit once the rows decided use it
    write_config(1'b0, 1'b1, 8'h10, 0);
    send_frames(11);
    pause();
    axil_read(HITS_ADDRESS, hits_before, done);
    send_frames(5);
    pause();
    check_register(HITS_ADDRESS, hits_before, "HITS with detect_enable low");
    check_register(HITS_ADDRESS, expect_hits, "HITS with detect_enable low, model");

    // report_enable low: hits counted, nothing reported
    write_config(1'b1, 1'b0, 8'h10, 0);
    send_frames(11);
    pause();
    reports_before = seen_reports.size();
    send_frames(5);
    pause();
    if (seen_reports.size() != reports_before) begin
        fail($sformatf("%0d reports delivered with report_enable low", seen_reports.size() - reports_before));
    end
    check_idle("report_enable low");

    // a clean strong burst at the reset scale of 2.0
    write_config(1'b1, 1'b1, 8'h20, 16);
    noise_on = 1'b0;
    add_burst(stream_index + 4 * FRAME, 40, 0, 100.0, 0.0);
    expect_burst(stream_index + 4 * FRAME, 40, "clean burst at scale 2.0");
    send_frames(150);
endtask

// WARMUP
task automatic warmup_window(string label);
    int unsigned hits_before = expect_hits;
    int reports_before = seen_reports.size();
    send_to((FIRST_HIT_ROW + 10) * FRAME);
    pause();
    check_register(HITS_ADDRESS, hits_before, {label, ": HITS before the first row that may hit"});
    if (seen_reports.size() != reports_before) begin
        fail($sformatf("%s: %0d reports before the warm-up ended", label, seen_reports.size() - reports_before));
    end
    send_to(100 * FRAME);
    pause();
    check_register(HITS_ADDRESS, expect_hits, {label, ": HITS after 100 time steps"});
    if (expect_hits == hits_before) begin
        fail($sformatf("%s: the model has no hit in the first 100 time steps, so the run proves nothing", label));
    end
endtask

task automatic run_warmup();
    write_config(1'b1, 1'b1, 8'h10, 0);
    warmup_window("after rst_n");
    check_idle("after rst_n");
    bist_enter();
    bist_memory_test(1'b0);
    bist_exit();
    warmup_window("after BIST");
endtask

// BACKPRESSURE
bit backpressure_on = 1'b0;

initial begin : report_stalls
    forever begin
        @(negedge clk);
        if (backpressure_on) begin
            m_axis_tready = 1'b0;
            repeat (random_range(200, 2000)) @(negedge clk);
            m_axis_tready = 1'b1;
            repeat (random_range(1, 200)) @(negedge clk);
        end
    end
end

task automatic run_backpressure();
    write_config(1'b1, 1'b1, 8'h12, 0);
    subsequence_mode = 1'b1;
    backpressure_on = 1'b1;
    send_frames(120);
    backpressure_on = 1'b0;
    repeat (2100) @(negedge clk);
    m_axis_tready = 1'b1;
    check_idle("after backpressure");
    if (expect_offered == delivered_count) begin
        fail("the report FIFO never overflowed");
    end
    note($sformatf("%0d reports offered, %0d delivered", expect_offered, delivered_count));
endtask

// LEVELS
// Frame n's filter is centred on sample 64n - 64.5 and its sum of eight products on 64(n - 5) - 0.5,
// which is the centre of the preamble's last segment for n = S + 65 when the burst starts at row S.
localparam int PEAK_DELAY = 65;
localparam int LEVEL_SPACING = 136;        // rows between burst starts, so that every cluster closes
localparam int LEVEL_FIRST_ROW = 100;
localparam int LEVEL_TAIL = 140;           // rows after the last start, to the decision of its last cluster

typedef struct {
    int  burst;                            // index into bursts
    bit  below_full_scale;                 // partial magnitudes stay below 4095 around the peak
} judged_burst_t;

judged_burst_t judged_bursts[$];

function automatic real track_rate(int track);
    return -1.0 + 2.0 * track / (4 * lanes_seen - 1);
endfunction

function automatic int track_offset(int track, int lag);
    int tracks = 4 * lanes_seen;
    int numerator = 2 * lag * (tracks - 1 - 2 * track) + (tracks - 1);
    int denominator = 2 * (tracks - 1);
    if (numerator >= 0) return numerator / denominator;
    return -((-numerator + denominator - 1) / denominator);
endfunction

// Staircase burst of 64 rows from the first sample of its slot's row, given by its last segment
function automatic void add_level_burst(int slot, real end_subband, real drift, real amplitude);
    burst_t burst;
    judged_burst_t item;
    burst.start = (LEVEL_FIRST_ROW + slot * LEVEL_SPACING) * FRAME;
    burst.length = PREAMBLE;
    burst.amplitude = amplitude;
    burst.subband = end_subband - 7.0 * drift;
    burst.drift = drift;
    burst.staircase = 1'b1;
    burst.phase = (random32() % 1000) / 1000.0;
    item.burst = bursts.size();
    item.below_full_scale = drift == 0.0 && end_subband == $floor(end_subband) && amplitude <= 250.0;
    bursts.push_back(burst);
    judged_bursts.push_back(item);
endfunction

function automatic real carrier_subband(burst_t burst, int segment);
    return burst.subband + burst.drift * segment;
endfunction

// A report belongs to the burst of its slot whose last segment lies nearest to it.
function automatic int owner_of(logic [63:0] data);
    int row = data[63:32];
    int subband = data[29:24];
    int owner = -1;
    real nearest = 1000.0;
    foreach (judged_bursts[j]) begin
        burst_t burst = bursts[judged_bursts[j].burst];
        int start_row = burst.start / FRAME;
        real distance = subband - carrier_subband(burst, 7);
        if (distance < 0.0) distance = -distance;
        if (row >= start_row && row < start_row + LEVEL_SPACING && distance < nearest) begin
            owner = j;
            nearest = distance;
        end
    end
    return owner;
endfunction

function automatic void judge_burst(int index);
    logic [63:0] reports [$];
    burst_t burst = bursts[judged_bursts[index].burst];
    int start_row = burst.start / FRAME;
    int peak_row = start_row + PEAK_DELAY;
    real last_subband = carrier_subband(burst, 7);
    string label = $sformatf("burst %0d (A %0.0f, drift %.3f, row %0d, last segment at subband %.2f)",
                             index, burst.amplitude, burst.drift, start_row, last_subband);
    int row;
    int subband;
    int track;
    int metric;
    int low_row = judged_bursts[index].below_full_scale ? peak_row - 1 : peak_row - 7;
    real worst = 0.0;
    int worst_lag = 0;

    foreach (seen_reports[r]) begin
        if (owner_of(seen_reports[r].data) == index) reports.push_back(seen_reports[r].data);
    end
    if (reports.size() != 1) begin
        fail($sformatf("%s: %0d reports, expected exactly 1", label, reports.size()));
        foreach (reports[r]) note($sformatf("  report %s", describe(reports[r])));
        if (reports.size() == 0) return;
    end
    row = reports[0][63:32];
    subband = reports[0][29:24];
    track = reports[0][21:16];
    metric = reports[0][9:0];
    note($sformatf("LEVEL burst %0d: A %0.0f drift %.3f start row %0d report row %0d (P%s%0d) subband %0d track %0d metric %0d",
                   index, burst.amplitude, burst.drift, start_row, row, row < peak_row ? "" : "+", row - peak_row,
                   subband, track, metric));

    if (row < low_row || row > peak_row + 1) begin
        fail($sformatf("%s: report row %0d, expected %0d to %0d (P = %0d)", label, row, low_row, peak_row + 1,
                       peak_row));
    end
    if (subband - last_subband > 1.0 || last_subband - subband > 1.0) begin
        fail($sformatf("%s: report subband %0d, expected within 1 of %.2f", label, subband, last_subband));
    end
    for (int lag = 0; lag < 8; lag++) begin
        real distance = subband + track_offset(track, lag) - carrier_subband(burst, 7 - lag);
        if (distance < 0.0) distance = -distance;
        if (distance > worst) begin
            worst = distance;
            worst_lag = lag;
        end
    end
    if (worst > 1.5) begin
        fail($sformatf("%s: track %0d (rate %.3f) from subband %0d is %.2f subbands from the carrier at lag %0d, expected within 1.5",
                       label, track, track_rate(track), subband, worst, worst_lag));
    end
endfunction

task automatic run_levels();
    real amplitudes [5] = '{80.0, 160.0, 250.0, 400.0, 1000.0};
    int tracks = 4 * lanes_seen;
    int drift_tracks [5] = '{tracks / 2 + 2, 2, -1, 3 * tracks / 4, tracks / 4};
    real drift_ends [5] = '{57.0, 51.0, 53.5, 55.0, 51.0};
    noise_sigma = 30.0;

    // A carrier spreads over seven subbands on each side through the drift tracks, and the CFAR
    // reference reaches twelve further, so bursts that share rows keep 20 subbands apart.
    // A track of -1 stands for no drift.
    for (int slot = 0; slot < 5; slot++) begin
        add_level_burst(slot, 30.0, 0.0, amplitudes[slot]);
        add_level_burst(slot, drift_ends[slot], drift_tracks[slot] < 0 ? 0.0 : track_rate(drift_tracks[slot]),
                        250.0 + 50.0 * slot);
    end
    add_level_burst(5, 20.0, track_rate(tracks - 1), 300.0);
    add_level_burst(5, 44.0, track_rate(tracks / 2 - 3), 400.0);
    send_to((LEVEL_FIRST_ROW + 5 * LEVEL_SPACING + LEVEL_TAIL) * FRAME);
    settle();

    foreach (seen_reports[r]) begin
        if (owner_of(seen_reports[r].data) < 0) begin
            fail($sformatf("report %s belongs to no burst", describe(seen_reports[r].data)));
        end
    end
    foreach (judged_bursts[j]) judge_burst(j);
endtask

// REGISTERS
task automatic write_and_read(input logic [7:0] address, input logic [31:0] data, input logic [31:0] old_value,
                              input string label);
    longint write_edge = -1;
    longint read_edge = -1;
    int waited = 0;
    axil_drive_point();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while ((write_edge < 0 || read_edge < 0) && waited < 64) begin
        @(posedge axil_clk);
        waited++;
        if (write_edge < 0 && s_axil_awready === 1'b1 && s_axil_wready === 1'b1) write_edge = axil_edge_count;
        if (read_edge < 0 && s_axil_arready === 1'b1) read_edge = axil_edge_count;
        @(negedge clk);
        if (write_edge >= 0) begin
            s_axil_awvalid = 1'b0;
            s_axil_wvalid = 1'b0;
        end
        if (read_edge >= 0) s_axil_arvalid = 1'b0;
    end
    if (write_edge != read_edge) begin
        fail($sformatf("%s: write and read offered together accepted at axil edges %0d and %0d",
                       label, write_edge, read_edge));
    end
    @(posedge axil_clk);
    if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== old_value) begin
        fail($sformatf("%s: read beside a write returned %h (valid %b), expected the old %h",
                       label, s_axil_rdata, s_axil_rvalid, old_value));
    end
    @(negedge clk);
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
endtask

task automatic write_burst(input logic [7:0] addresses [$], input logic [31:0] values [$]);
    int sent = 0;
    int responses = 0;
    int waited = 0;
    axil_drive_point();
    s_axil_bready = 1'b1;
    while ((sent < addresses.size() || responses < addresses.size()) && waited < 400) begin
        if (sent < addresses.size()) begin
            s_axil_awaddr = addresses[sent];
            s_axil_wdata = values[sent];
            s_axil_awvalid = 1'b1;
            s_axil_wvalid = 1'b1;
        end
        @(posedge axil_clk);
        waited++;
        if (s_axil_bvalid === 1'b1) responses++;
        if (s_axil_awvalid && s_axil_awready === 1'b1 && s_axil_wready === 1'b1) sent++;
        @(negedge clk);
        if (sent >= addresses.size()) begin
            s_axil_awvalid = 1'b0;
            s_axil_wvalid = 1'b0;
        end
    end
    if (responses != addresses.size()) begin
        fail($sformatf("back-to-back writes: %0d responses for %0d writes", responses, addresses.size()));
    end
    s_axil_bready = 1'b0;
endtask

task automatic read_burst(input logic [7:0] addresses [$], input logic [31:0] values [$], input string label);
    int sent = 0;
    int responses = 0;
    int waited = 0;
    axil_drive_point();
    s_axil_rready = 1'b1;
    while ((sent < addresses.size() || responses < addresses.size()) && waited < 400) begin
        if (sent < addresses.size()) begin
            s_axil_araddr = addresses[sent];
            s_axil_arvalid = 1'b1;
        end
        @(posedge axil_clk);
        waited++;
        if (s_axil_rvalid === 1'b1) begin
            if (responses < values.size() && s_axil_rdata !== values[responses]) begin
                fail($sformatf("%s: read %0d of %h returned %h, expected %h", label, responses,
                               addresses[responses], s_axil_rdata, values[responses]));
            end
            responses++;
        end
        if (s_axil_arvalid && s_axil_arready === 1'b1) sent++;
        @(negedge clk);
        if (sent >= addresses.size()) s_axil_arvalid = 1'b0;
    end
    if (responses != addresses.size()) begin
        fail($sformatf("%s: %0d responses for %0d reads", label, responses, addresses.size()));
    end
    s_axil_rready = 1'b0;
endtask

task automatic run_registers();
    logic [7:0] unmapped [8] = '{8'h18, 8'h1C, 8'h38, 8'h3C, 8'h40, 8'h7C, 8'h80, 8'hFC};
    logic [7:0] read_only [8] = '{ID_ADDRESS, LANES_ADDRESS, SAMPLES_ADDRESS, TIME_STEPS_ADDRESS,
                                  HITS_ADDRESS, REPORTS_ADDRESS, DROPPED_ADDRESS, LOST_HITS_ADDRESS};
    logic [31:0] lanes_word = {22'd0, 6'(4 * lanes_seen), 4'(lanes_seen)};
    logic [7:0] addresses [$];
    logic [31:0] values [$];
    logic [31:0] data;
    bit done;
    bit write_done;
    bit read_done;
    int waited;

    // reset values
    check_register(ID_ADDRESS, ID_VALUE, "ID reset value");
    check_register(CONTROL_ADDRESS, CONTROL_RESET, "CONTROL reset value");
    check_register(SCALE_ADDRESS, SCALE_RESET, "CFAR_SCALE reset value");
    check_register(MIN_METRIC_ADDRESS, MIN_METRIC_RESET, "MIN_METRIC reset value");
    check_register(CLEAR_ADDRESS, 32'd0, "CLEAR reads 0");
    check_register(LANES_ADDRESS, lanes_word, "LANES");
    check_counters("counter reset values");
    foreach (unmapped[index]) check_register(unmapped[index], 32'd0, "unmapped address");

    // write and read back
    for (int pattern = 0; pattern < 6; pattern++) begin
        logic [31:0] value = pattern == 0 ? 32'h0 : pattern == 1 ? 32'hFFFFFFFF : pattern == 2 ? 32'hAAAAAAAA
                           : pattern == 3 ? 32'h55555555 : random32();
        write_register(CONTROL_ADDRESS, value);
        check_register(CONTROL_ADDRESS, value & 32'h3, "CONTROL read back");
        write_register(SCALE_ADDRESS, value);
        check_register(SCALE_ADDRESS, value & 32'hFF, "CFAR_SCALE read back");
        write_register(MIN_METRIC_ADDRESS, value);
        check_register(MIN_METRIC_ADDRESS, value & 32'h3FF, "MIN_METRIC read back");
    end
    write_register(CONTROL_ADDRESS, 32'h3);
    write_register(SCALE_ADDRESS, 32'h1B);
    write_register(MIN_METRIC_ADDRESS, 32'h2C5);
    model_config();

    // read-only and unmapped writes are ignored
    send_to(200);
    settle();
    foreach (read_only[index]) write_register(read_only[index], 32'hFFFFFFFF);
    foreach (unmapped[index]) write_register(unmapped[index], 32'hFFFFFFFF);
    write_register(CLEAR_ADDRESS, 32'hFFFFFFFE);
    check_register(ID_ADDRESS, ID_VALUE, "ID after writes");
    check_register(LANES_ADDRESS, lanes_word, "LANES after writes");
    check_register(CONTROL_ADDRESS, 32'h3, "CONTROL after other writes");
    check_register(SCALE_ADDRESS, 32'h1B, "CFAR_SCALE after other writes");
    check_register(MIN_METRIC_ADDRESS, 32'h2C5, "MIN_METRIC after other writes");
    check_register(CLEAR_ADDRESS, 32'd0, "CLEAR after writes");
    foreach (unmapped[index]) check_register(unmapped[index], 32'd0, "unmapped address after writes");
    check_counters("after writes to read-only registers and a clear write of 0");
    clear_counters();
    check_counters("after a clear write");

    // a read and a write of one register in the same cycle
    write_and_read(CONTROL_ADDRESS, 32'h1, 32'h3, "CONTROL");
    check_register(CONTROL_ADDRESS, 32'h1, "CONTROL after the write beside a read");
    write_and_read(SCALE_ADDRESS, 32'h24, 32'h1B, "CFAR_SCALE");
    write_and_read(MIN_METRIC_ADDRESS, 32'h011, 32'h2C5, "MIN_METRIC");
    write_and_read(CLEAR_ADDRESS, 32'h1, 32'h0, "CLEAR");
    control_value = 32'h1;
    scale_value = 32'h24;
    min_metric_value = 32'h011;

    // back-to-back transfers
    addresses = '{CONTROL_ADDRESS, SCALE_ADDRESS, MIN_METRIC_ADDRESS, CONTROL_ADDRESS, SCALE_ADDRESS,
                  MIN_METRIC_ADDRESS, 8'h18, SCALE_ADDRESS};
    values = '{32'h2, 32'h31, 32'h0F0, 32'h3, 32'h42, 32'h1FF, 32'h5, 32'h20};
    write_burst(addresses, values);
    addresses = '{ID_ADDRESS, CONTROL_ADDRESS, SCALE_ADDRESS, MIN_METRIC_ADDRESS, LANES_ADDRESS, 8'h18,
                  CLEAR_ADDRESS, ID_ADDRESS, MIN_METRIC_ADDRESS, SCALE_ADDRESS, CONTROL_ADDRESS, LANES_ADDRESS};
    values = '{ID_VALUE, 32'h3, 32'h20, 32'h1FF, lanes_word, 32'h0, 32'h0, ID_VALUE, 32'h1FF, 32'h20, 32'h3,
               lanes_word};
    read_burst(addresses, values, "back-to-back reads");

    // responses held by bready and rready, with the next transfers waiting behind them
    axil_drive_point();
    s_axil_awaddr = SCALE_ADDRESS;
    s_axil_wdata = 32'h2A;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = ID_ADDRESS;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
        @(posedge axil_clk);
        waited++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1 && s_axil_arready === 1'b1) && waited < 64);
    @(negedge clk);
    s_axil_wdata = 32'h2B;
    s_axil_araddr = LANES_ADDRESS;
    repeat (12) @(negedge clk);
    if (s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1 || s_axil_rdata !== ID_VALUE) begin
        fail("responses not held while bready and rready are low");
    end
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    write_done = 1'b0;
    read_done = 1'b0;
    waited = 0;
    while ((!write_done || !read_done) && waited < 64) begin
        @(posedge axil_clk);
        waited++;
        if (s_axil_rvalid === 1'b1 && read_done && s_axil_rdata !== lanes_word) begin
            fail($sformatf("read waiting behind a held response returned %h", s_axil_rdata));
        end
        if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1) write_done = 1'b1;
        if (s_axil_arready === 1'b1) read_done = 1'b1;
        @(negedge clk);
        if (write_done) begin
            s_axil_awvalid = 1'b0;
            s_axil_wvalid = 1'b0;
        end
        if (read_done) s_axil_arvalid = 1'b0;
    end
    @(posedge axil_clk);
    if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== lanes_word) begin
        fail($sformatf("read waiting behind a held response returned %h (valid %b)", s_axil_rdata, s_axil_rvalid));
    end
    repeat (4) @(negedge clk);
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    check_register(SCALE_ADDRESS, 32'h2B, "CFAR_SCALE after a held write response");
    scale_value = 32'h2B;
    model_config();
endtask

bit run_started = 1'b0;

initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    start_run();
    run_started = 1'b1;
    if (!(test_name inside {"workload", "drift", "gaps", "bist", "cluster", "resets", "fullscale", "scale",
                            "warmup", "backpressure", "registers", "levels"})) begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
    end
end

// Each run is a process of its own, which keeps the simulators' compiled code small.
initial begin : workload_run
    wait (run_started);
    if (test_name == "workload") begin run_workload(); finish_run(); end
end
initial begin : drift_run
    wait (run_started);
    if (test_name == "drift") begin run_drift(); finish_run(); end
end
initial begin : gaps_run
    wait (run_started);
    if (test_name == "gaps") begin run_gaps(); finish_run(); end
end
initial begin : bist_run
    wait (run_started);
    if (test_name == "bist") begin run_bist(); finish_run(); end
end
initial begin : cluster_run
    wait (run_started);
    if (test_name == "cluster") begin run_cluster(); finish_run(); end
end
initial begin : resets_run
    wait (run_started);
    if (test_name == "resets") begin run_resets(); finish_run(); end
end
initial begin : fullscale_run
    wait (run_started);
    if (test_name == "fullscale") begin run_fullscale(); finish_run(); end
end
initial begin : scale_run
    wait (run_started);
    if (test_name == "scale") begin run_scale(); finish_run(); end
end
initial begin : warmup_run
    wait (run_started);
    if (test_name == "warmup") begin run_warmup(); finish_run(); end
end
initial begin : backpressure_run
    wait (run_started);
    if (test_name == "backpressure") begin run_backpressure(); finish_run(); end
end
initial begin : registers_run
    wait (run_started);
    if (test_name == "registers") begin run_registers(); finish_run(); end
end
initial begin : levels_run
    wait (run_started);
    if (test_name == "levels") begin run_levels(); finish_run(); end
end

// WATCHDOG
longint watchdog_cycles = 2000000;

initial begin : watchdog
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (edge_count >= watchdog_cycles);
    fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL: test=%s watchdog", test_name);
    $error("watchdog");
    $finish;
end

endmodule
