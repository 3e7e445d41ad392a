// Drift combiner: sums eight segment magnitudes along every track and keeps the best.
module bdet_combiner #(
    parameter LANES = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         restart,
    input  wire         clear_enable,      // restart, but low in reset and the cycle after it
    input  wire         hold,
    input  wire         scan_en,

    input  wire         mag_valid,
    input  wire [11:0]  mag,
    input  wire [5:0]   mag_subband,
    input  wire [5:0]   mag_position,
    input  wire         mag_frame_start,

    output reg          metric_valid,
    output reg  [14:0]  metric,
    output reg  [5:0]   metric_track,
    output reg  [5:0]   metric_subband,
    output reg          metric_row_start,

    input  wire         sweep,
    input  wire [7:0]   sweep_address,
    input  wire         bist_mode,
    input  wire [3:0]   bist_men,           // partial magnitudes 0 to 3
    input  wire         bist_wen,
    input  wire         bist_ren,
    input  wire [7:0]   bist_address,
    input  wire [63:0]  bist_data,
    input  wire [63:0]  bist_mask,
    input  wire [2:0]   bist_select,
    output wire [47:0]  magnitude_bist_read_data   // partial magnitudes 0 to 3, by bist_select
);

// Cycles from the first read request of a subband to its registered maximum.
localparam DRIFT_LATENCY = 11;

function integer level_size;
    input integer level;
    integer size;
    integer step;
    begin
        size = LANES;
        for (step = 0; step < level; step = step + 1) begin
            size = (size + 1) / 2;
        end
        level_size = size;
    end
endfunction

function integer level_count;
    input integer lanes;
    integer count;
    begin
        count = 0;
        while ((1 << count) < lanes) begin
            count = count + 1;
        end
        level_count = count;
    end
endfunction

localparam LEVELS = level_count(LANES);

// STORE
wire        subband_read;
wire [5:0]  subband;
wire        initial_pass;
wire        entry_shift;
wire        entry_prefetch;
wire [95:0] entry_data;

bdet_magnitude_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .restart(restart),
    .clear_enable(clear_enable),
    .scan_en(scan_en),
    .hold(hold),
    .mag_valid(mag_valid),
    .mag(mag),
    .mag_subband(mag_subband),
    .mag_position(mag_position),
    .mag_frame_start(mag_frame_start),
    .subband_read(subband_read),
    .subband(subband),
    .initial_pass(initial_pass),
    .entry_shift(entry_shift),
    .entry_prefetch(entry_prefetch),
    .entry_data(entry_data),
    .sweep(sweep),
    .sweep_address(sweep_address),
    .bist_mode(bist_mode),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_mask(bist_mask),
    .bist_select(bist_select),
    .bist_read_data(magnitude_bist_read_data)
);

// WINDOW
// Lag L holds subbands k-L..k+L of time step n-8L, oldest subband in the low bits.
// The body shifts on a gated clock once per item. The head (subband k+L) also
// takes the prefetched entry one cycle later when k+L is beyond 63; the current
// pass never selects it, and it becomes subband k+L-64 of the next pass.
wire window_clk;

bdet_clock_gate u_window_gate (
    .clk(clk),
    .enable(entry_shift),
    .test_enable(scan_en),
    .gated_clk(window_clk)
);

reg  [5:0]   window_subband;
reg  [14:0]  offset_valid;        // bit o+7: subband k+o lies in 0..63
wire [767:0] window;

// The window can still hold entries from before a restart, so every select is
// off in the pass of time step -1, whose data are zero.
genvar bit_index;
generate
    for (bit_index = 0; bit_index < 15; bit_index = bit_index + 1) begin : g_offset_valid
        localparam integer OFFSET = bit_index - 7;
        localparam [5:0] LOWEST = OFFSET < 0 ? -OFFSET : 0;
        localparam [5:0] HIGHEST = OFFSET > 0 ? 63 - OFFSET : 63;
        wire in_range = (subband >= LOWEST) && (subband <= HIGHEST);

        always @(posedge window_clk or negedge rst_n) begin
            if (!rst_n) begin
                offset_valid[bit_index] <= 1'b0;
            end else begin
                offset_valid[bit_index] <= in_range & ~initial_pass;
            end
        end
    end
endgenerate

always @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
        window_subband <= 6'd0;
    end else begin
        window_subband <= subband;
    end
end

genvar lag;
generate
    for (lag = 0; lag < 8; lag = lag + 1) begin : g_window
        localparam [6:0] FIRST_BEYOND = 64 - lag;
        reg [11:0] head;
        wire       beyond = ({1'b0, window_subband} >= FIRST_BEYOND);
        wire       head_clk;

        // Lag 0 is never beyond subband 63, so its head takes the window clock.
        if (lag == 0) begin : g_head_on_window
            assign head_clk = window_clk;
        end else begin : g_head_gate
            bdet_clock_gate u_head_gate (
                .clk(clk),
                .enable(entry_shift || (entry_prefetch && beyond)),
                .test_enable(scan_en),
                .gated_clk(head_clk)
            );
        end

        always @(posedge head_clk or negedge rst_n) begin
            if (!rst_n) begin
                head <= 12'd0;
            end else begin
                head <= entry_data[12*lag +: 12];
            end
        end

        if (lag == 0) begin : g_head_only
            assign window[11:0] = head;
        end else begin : g_body
            reg [24*lag-1:0] body;

            always @(posedge window_clk or negedge rst_n) begin
                if (!rst_n) begin
                    body <= {24*lag{1'b0}};
                end else begin
                    body <= {head, body[24*lag-1:12]};
                end
            end

            assign window[12*lag*lag +: 12*(2*lag+1)] = {head, body};
        end
    end
endgenerate

// STAGE VALIDS
// Bit i marks cycle i+1 after the window shift: selects in bits 0..3, sums in 3..6.
reg  [7:0] stage_valid;
wire [1:0] sum_track = {stage_valid[5] | stage_valid[6], stage_valid[4] | stage_valid[6]};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage_valid <= 8'd0;
    end else if (restart) begin
        stage_valid <= 8'd0;
    end else begin
        stage_valid <= {stage_valid[6:0], entry_shift};
    end
end

// LANES
wire [21*LANES-1:0] lane_result;

genvar lane;
generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
        localparam [3:0] LANE_INDEX = lane;
        wire [14:0] lane_maximum;
        wire [1:0]  lane_track;

        bdet_combiner_lane #(
            .LANES(LANES),
            .LANE(lane)
        ) u_lane (
            .clk(clk),
            .rst_n(rst_n),
            .window(window),
            .offset_valid(offset_valid),
            .track_phase(stage_valid[3:0]),
            .first_sum(stage_valid[3]),
            .sum_track(sum_track),
            .lane_maximum(lane_maximum),
            .lane_track(lane_track)
        );

        assign lane_result[21*lane +: 21] = {lane_maximum, LANE_INDEX, lane_track};
    end
endgenerate

// LANE COMPARISON
// Pairs keep lane order, so the right side wins only when strictly larger.
wire [21*LANES-1:0] level_result [0:LEVELS];

assign level_result[0] = lane_result;

genvar level;
genvar node;
generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
        for (node = 0; node < LANES; node = node + 1) begin : g_node
            if (node >= level_size(level + 1)) begin : g_unused
                assign level_result[level+1][21*node +: 21] = 21'd0;
            end else if (2 * node + 1 < level_size(level)) begin : g_pair
                wire [20:0] left = level_result[level][42*node +: 21];
                wire [20:0] right = level_result[level][42*node+21 +: 21];
                assign level_result[level+1][21*node +: 21] = (right[20:6] > left[20:6]) ? right : left;
            end else begin : g_pass
                assign level_result[level+1][21*node +: 21] = level_result[level][42*node +: 21];
            end
        end
    end
endgenerate

wire [20:0] best = level_result[LEVELS][20:0];

// OUTPUT
reg [5:0] result_subband;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        result_subband <= 6'd0;
    end else if (stage_valid[3]) begin
        result_subband <= window_subband;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        metric_valid <= 1'b0;
    end else if (restart) begin
        metric_valid <= 1'b0;
    end else begin
        metric_valid <= stage_valid[7];
    end
end

wire result_clk;

bdet_clock_gate u_result_gate (
    .clk(clk),
    .enable(stage_valid[7]),
    .test_enable(scan_en),
    .gated_clk(result_clk)
);

always @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
        metric <= 15'd0;
        metric_track <= 6'd0;
        metric_subband <= 6'd0;
        metric_row_start <= 1'b0;
    end else begin
        metric <= best[20:6];
        metric_track <= best[5:0];
        metric_subband <= result_subband;
        metric_row_start <= (result_subband == 6'd0);
    end
end

// DRIFT LATENCY CHECK
// Every registered maximum must follow the first read of its subband by
// DRIFT_LATENCY cycles, which must stay within 12.
always @(posedge clk) begin
    if (rst_n && metric_valid) begin
        assert (DRIFT_LATENCY <= 12 && $past(subband_read, DRIFT_LATENCY) && $past(subband, DRIFT_LATENCY) == metric_subband)
            else $error("bdet_combiner: maximum of subband %0d not %0d cycles after its read", metric_subband, DRIFT_LATENCY);
    end
end

endmodule
