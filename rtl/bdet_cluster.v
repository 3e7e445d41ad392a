// Table of open clusters that merges connected CFAR hits and reports the best hit of each.
module bdet_cluster (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        restart,
    input  wire        clear_enable,      // restart, but low in reset and the cycle after it
    input  wire        scan_en,

    input  wire        cell_valid,
    input  wire        cell_hit,
    input  wire [9:0]  cell_metric,
    input  wire [5:0]  cell_track,
    input  wire [5:0]  cell_subband,
    input  wire [31:0] cell_row,
    input  wire        cell_report_enable,

    output reg         report_valid,
    output reg  [63:0] report_data,
    output reg         lost_hit_pulse
);

// CELL STAGES
// A cell takes stages 1 to 3 to update the table and stage 4 to close the row, which
// ends before the next cell reaches stage 1.
reg [4:1]  stage;
reg        hit;
reg [9:0]  hit_metric;
reg [5:0]  hit_track;
reg [5:0]  hit_subband;
reg [31:0] close_row;
reg        close_report_enable;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage <= 4'd0;
    end else if (restart) begin
        stage <= 4'd0;
    end else begin
        stage <= {stage[3:1], cell_valid};
    end
end

wire cell_clk;

bdet_clock_gate u_cell_gate (
    .clk(clk),
    .enable(cell_valid),
    .test_enable(scan_en),
    .gated_clk(cell_clk)
);

always @(posedge cell_clk or negedge rst_n) begin
    if (!rst_n) begin
        hit         <= 1'b0;
        hit_metric  <= 10'd0;
        hit_track   <= 6'd0;
        hit_subband <= 6'd0;
    end else begin
        hit         <= cell_hit;
        hit_metric  <= cell_metric;
        hit_track   <= cell_track;
        hit_subband <= cell_subband;
    end
end

// ROW OF THE LAST CELL
wire close_clk;

bdet_clock_gate u_close_gate (
    .clk(clk),
    .enable(cell_valid & (cell_subband == 6'd63)),
    .test_enable(scan_en),
    .gated_clk(close_clk)
);

always @(posedge close_clk or negedge rst_n) begin
    if (!rst_n) begin
        close_row           <= 32'd0;
        close_report_enable <= 1'b0;
    end else begin
        close_row           <= cell_row;
        close_report_enable <= cell_report_enable;
    end
end

// TABLE
// The line of an entry holds its hit bits of the previous row from subband s - 1
// upward at the bottom and those of the current row below s at the top. It shifts
// down by one for every cell, so the touch test reads fixed positions.
reg  [7:0]  entry_open;
reg  [7:0]  entry_added;             // a hit joined in this row
wire [7:0]  entry_span    [0:7];     // row minus start row
reg  [64:0] entry_line    [0:7];
wire [9:0]  entry_metric  [0:7];
wire [7:0]  entry_age     [0:7];     // row minus row of the best hit
wire [5:0]  entry_subband [0:7];
wire [5:0]  entry_track   [0:7];

// TOUCH TEST
wire       first_cell = (hit_subband == 6'd0);
wire       last_cell  = (hit_subband == 6'd63);
reg  [7:0] touch_now;
reg  [7:0] free_now;

always @(*) begin : touch_test
    integer index;
    for (index = 0; index < 8; index = index + 1) begin
        touch_now[index] = hit & entry_open[index]
                         & ((entry_line[index][0] & ~first_cell)
                          | entry_line[index][1]
                          | (entry_line[index][2] & ~last_cell)
                          | (entry_line[index][64] & ~first_cell));
        free_now[index]  = ~entry_open[index];
    end
end

reg [7:0] touch;
reg [7:0] free;
wire      touch_clk;

bdet_clock_gate u_touch_gate (
    .clk(clk),
    .enable(stage[1]),
    .test_enable(scan_en),
    .gated_clk(touch_clk)
);

always @(posedge touch_clk or negedge rst_n) begin
    if (!rst_n) begin
        touch <= 8'd0;
        free  <= 8'd0;
    end else begin
        touch <= touch_now;
        free  <= free_now;
    end
end

// BEST OF THE TOUCHED ENTRIES
// Keys order by metric, then earlier row (larger age), then lower subband.
wire [23:0] entry_key [0:7];
reg  [23:0] pair_key [0:3];
reg  [5:0]  pair_track [0:3];
reg  [3:0]  pair_present;

genvar entry;
generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_key
        assign entry_key[entry] = {entry_metric[entry], entry_age[entry], ~entry_subband[entry]};
    end
endgenerate

always @(*) begin : pair_select
    integer index;
    for (index = 0; index < 4; index = index + 1) begin
        pair_present[index] = touch[2 * index] | touch[2 * index + 1];
        if (touch[2 * index] && (!touch[2 * index + 1] || entry_key[2 * index] > entry_key[2 * index + 1])) begin
            pair_key[index]   = entry_key[2 * index];
            pair_track[index] = entry_track[2 * index];
        end else begin
            pair_key[index]   = entry_key[2 * index + 1];
            pair_track[index] = entry_track[2 * index + 1];
        end
    end
end

reg  [23:0] half_key_now [0:1];
reg  [5:0]  half_track_now [0:1];
reg  [1:0]  half_present_now;

always @(*) begin : half_select
    integer index;
    for (index = 0; index < 2; index = index + 1) begin
        half_present_now[index] = pair_present[2 * index] | pair_present[2 * index + 1];
        if (pair_present[2 * index] && (!pair_present[2 * index + 1] || pair_key[2 * index] > pair_key[2 * index + 1])) begin
            half_key_now[index]   = pair_key[2 * index];
            half_track_now[index] = pair_track[2 * index];
        end else begin
            half_key_now[index]   = pair_key[2 * index + 1];
            half_track_now[index] = pair_track[2 * index + 1];
        end
    end
end

// TARGET ENTRY
// The lowest touched entry takes the hit and the others merge into it. With no
// touched entry the lowest free one opens, and with none free the hit is lost.
reg [7:0] target_now;
reg [7:0] span_now;

always @(*) begin : target_select
    integer index;
    target_now = 8'd0;
    span_now   = 8'd0;
    for (index = 7; index >= 0; index = index - 1) begin
        if ((touch != 8'd0) ? touch[index] : free[index]) begin
            target_now        = 8'd0;
            target_now[index] = hit;
        end
        if (touch[index] && entry_span[index] > span_now) begin
            span_now = entry_span[index];
        end
    end
end

reg [23:0] half_key [0:1];
reg [5:0]  half_track [0:1];
reg [1:0]  half_present;
reg [7:0]  target;
reg [7:0]  merged;
reg        joined;
reg [7:0]  span;
wire       select_clk;

bdet_clock_gate u_select_gate (
    .clk(clk),
    .enable(stage[2]),
    .test_enable(scan_en),
    .gated_clk(select_clk)
);

always @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
        half_key[0]   <= 24'd0;
        half_key[1]   <= 24'd0;
        half_track[0] <= 6'd0;
        half_track[1] <= 6'd0;
        half_present  <= 2'd0;
        target        <= 8'd0;
        merged        <= 8'd0;
        joined        <= 1'b0;
        span          <= 8'd0;
    end else begin
        half_key[0]   <= half_key_now[0];
        half_key[1]   <= half_key_now[1];
        half_track[0] <= half_track_now[0];
        half_track[1] <= half_track_now[1];
        half_present  <= half_present_now;
        target        <= target_now;
        merged        <= touch & ~target_now;
        joined        <= (touch != 8'd0);
        span          <= span_now;
    end
end

// NEW BEST AND LINE
wire [23:0] hit_key = {hit_metric, 8'd0, ~hit_subband};
reg  [23:0] table_key;
reg  [5:0]  table_track;
reg  [23:0] best_key;
reg  [5:0]  best_track;
reg  [64:0] merged_line;

always @(*) begin : best_select
    integer index;
    if (half_present[0] && (!half_present[1] || half_key[0] > half_key[1])) begin
        table_key   = half_key[0];
        table_track = half_track[0];
    end else begin
        table_key   = half_key[1];
        table_track = half_track[1];
    end
    if (joined && table_key > hit_key) begin
        best_key   = table_key;
        best_track = table_track;
    end else begin
        best_key   = hit_key;
        best_track = hit_track;
    end
    merged_line = 65'd0;
    for (index = 0; index < 8; index = index + 1) begin
        if (merged[index] | (target[index] & joined)) begin
            merged_line = merged_line | entry_line[index];
        end
    end
end

// TABLE UPDATE AND ROW CLOSE
wire       row_end = stage[4] & last_cell;
wire [7:0] closing;

generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_closing
        assign closing[entry] = entry_open[entry] & (~entry_added[entry] | (entry_span[entry] == 8'd255));
    end
endgenerate

always @(posedge clk or negedge rst_n) begin : table_control
    integer index;
    if (!rst_n) begin
        for (index = 0; index < 8; index = index + 1) begin
            entry_open[index]  <= 1'b0;
            entry_added[index] <= 1'b0;
        end
    end else if (restart) begin
        for (index = 0; index < 8; index = index + 1) begin
            entry_open[index] <= 1'b0;
        end
    end else if (stage[3]) begin
        for (index = 0; index < 8; index = index + 1) begin
            if (target[index]) begin
                entry_open[index]  <= 1'b1;
                entry_added[index] <= 1'b1;
            end else if (merged[index]) begin
                entry_open[index] <= 1'b0;
            end
        end
    end else if (row_end) begin
        for (index = 0; index < 8; index = index + 1) begin
            if (closing[index]) begin
                entry_open[index] <= 1'b0;
            end
            entry_added[index] <= 1'b0;
        end
    end
end

// ENTRY LINES
// Every line shifts for every cell, so the lines of all entries share one gate.
wire line_clk;

bdet_clock_gate u_line_gate (
    .clk(clk),
    .enable(stage[3]),
    .test_enable(scan_en),
    .gated_clk(line_clk)
);

always @(posedge line_clk or negedge rst_n) begin : line_shift
    integer index;
    if (!rst_n) begin
        for (index = 0; index < 8; index = index + 1) begin
            entry_line[index] <= 65'd0;
        end
    end else begin
        for (index = 0; index < 8; index = index + 1) begin
            if (target[index]) begin
                entry_line[index] <= {1'b1, merged_line[64:1]};
            end else begin
                entry_line[index] <= {1'b0, entry_line[index][64:1]};
            end
        end
    end
end

// ENTRY BEST HITS, SPANS AND AGES
// Spans and ages also count at the row end, so they have a gate of their own.
generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
        reg [9:0] metric;
        reg [5:0] subband;
        reg [5:0] track;
        reg [7:0] row_span;
        reg [7:0] age;
        wire      best_clk;
        wire      count_clk;

        assign entry_metric[entry]  = metric;
        assign entry_subband[entry] = subband;
        assign entry_track[entry]   = track;
        assign entry_span[entry]    = row_span;
        assign entry_age[entry]     = age;

        bdet_clock_gate u_best_gate (
            .clk(clk),
            .enable(stage[3] & target[entry]),
            .test_enable(scan_en),
            .gated_clk(best_clk)
        );

        bdet_clock_gate u_count_gate (
            .clk(clk),
            .enable((stage[3] & target[entry]) | (~stage[3] & row_end)),
            .test_enable(scan_en),
            .gated_clk(count_clk)
        );

        always @(posedge best_clk or negedge rst_n) begin
            if (!rst_n) begin
                metric  <= 10'd0;
                subband <= 6'd0;
                track   <= 6'd0;
            end else begin
                metric  <= best_key[23:14];
                subband <= ~best_key[5:0];
                track   <= best_track;
            end
        end

        always @(posedge count_clk or negedge rst_n) begin
            if (!rst_n) begin
                row_span <= 8'd0;
                age      <= 8'd0;
            end else if (stage[3]) begin
                row_span <= span;
                age      <= best_key[13:6];
            end else begin
                row_span <= row_span + 8'd1;
                age      <= age + 8'd1;
            end
        end
    end
endgenerate

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        lost_hit_pulse <= 1'b0;
    end else if (restart) begin
        lost_hit_pulse <= 1'b0;
    end else begin
        lost_hit_pulse <= stage[3] & hit & ~joined & (target == 8'd0);
    end
end

// CLOSED BUFFER
reg [7:0] closed;
reg [9:0] closed_metric  [0:7];
reg [7:0] closed_age     [0:7];
reg [5:0] closed_subband [0:7];
reg [5:0] closed_track   [0:7];

wire closed_clk;

bdet_clock_gate u_closed_gate (
    .clk(clk),
    .enable(row_end),
    .test_enable(scan_en),
    .gated_clk(closed_clk)
);

always @(posedge closed_clk or negedge rst_n) begin : closed_data
    integer index;
    if (!rst_n) begin
        for (index = 0; index < 8; index = index + 1) begin
            closed_metric[index]  <= 10'd0;
            closed_age[index]     <= 8'd0;
            closed_subband[index] <= 6'd0;
            closed_track[index]   <= 6'd0;
        end
    end else begin
        for (index = 0; index < 8; index = index + 1) begin
            closed_metric[index]  <= entry_metric[index];
            closed_age[index]     <= entry_age[index];
            closed_subband[index] <= entry_subband[index];
            closed_track[index]   <= entry_track[index];
        end
    end
end

// REPORT OUTPUT
reg [2:0] emit_index;

always @(*) begin : emit_select
    integer index;
    emit_index = 3'd0;
    for (index = 7; index >= 0; index = index - 1) begin
        if (closed[index]) begin
            emit_index = index[2:0];
        end
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        closed       <= 8'd0;
        report_valid <= 1'b0;
    end else if (restart) begin
        closed       <= 8'd0;
        report_valid <= 1'b0;
    end else if (row_end) begin
        closed       <= close_report_enable ? closing : 8'd0;
        report_valid <= 1'b0;
    end else begin
        closed[emit_index] <= 1'b0;
        report_valid       <= (closed != 8'd0);
    end
end

wire report_clk;

bdet_clock_gate u_report_gate (
    .clk(clk),
    .enable(closed != 8'd0),
    .test_enable(scan_en),
    .gated_clk(report_clk)
);

always @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
        report_data <= 64'd0;
    end else begin
        report_data <= {close_row - {24'd0, closed_age[emit_index]}, 2'd0, closed_subband[emit_index],
                        2'd0, closed_track[emit_index], 6'd0, closed_metric[emit_index]};
    end
end

endmodule
