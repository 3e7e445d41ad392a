// Configuration shadows, counter clear and event counters on clk.
module bdet_counters (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        axil_reset_n,          // axil_clk domain reset, released on clk

    // configuration from axil_clk
    input  wire        detect_enable,
    input  wire        report_enable,
    input  wire [7:0]  cfar_scale,
    input  wire [9:0]  min_metric,
    input  wire        clear_toggle,

    input  wire        running,
    input  wire        frame_start,
    output reg         shadow_detect_enable,
    output reg         shadow_report_enable,
    output reg  [7:0]  shadow_cfar_scale,
    output reg  [9:0]  shadow_min_metric,

    // events
    input  wire        sample_pulse,
    input  wire        time_step_pulse,
    input  wire        hit_pulse,
    input  wire        report_pulse,
    input  wire        dropped_pulse,
    input  wire        lost_hit_pulse,

    output reg  [31:0] sample_count,
    output reg  [31:0] time_step_count,
    output reg  [31:0] hit_count,
    output reg  [31:0] report_count,
    output reg  [31:0] dropped_count,
    output reg  [31:0] lost_hit_count
);

// CONFIGURATION SHADOWS
// These stay on the free-running clock. shadow_load is high whenever running is low, in
// reset as well, so it cannot enable a clock gate.
wire shadow_load = frame_start | ~running;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        shadow_detect_enable <= 1'b1;
        shadow_report_enable <= 1'b1;
        shadow_cfar_scale    <= 8'h20;
        shadow_min_metric    <= 10'h010;
    end else if (shadow_load) begin
        shadow_detect_enable <= detect_enable;
        shadow_report_enable <= report_enable;
        shadow_cfar_scale    <= cfar_scale;
        shadow_min_metric    <= min_metric;
    end
end

// CLEAR REQUEST
// The copy follows the toggle in every cycle, but a difference only becomes a request while the
// axil_clk domain is out of reset, so that reset alone never clears a counter. The request is
// registered and checked against the reset again before it acts, because the toggle and the
// reset both fall asynchronously and may reach this domain in either order.
reg clear_copy;
reg clear_request;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        clear_copy    <= 1'b0;
        clear_request <= 1'b0;
    end else begin
        clear_copy    <= clear_toggle;
        clear_request <= axil_reset_n & (clear_toggle != clear_copy);
    end
end

wire clear = clear_request & axil_reset_n;

// COUNTERS
wire sample_clk;

bdet_clock_gate u_sample_gate (
    .clk(clk),
    .enable(clear | sample_pulse),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
);

always @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
        sample_count <= 32'd0;
    end else if (clear) begin
        sample_count <= 32'd0;
    end else begin
        sample_count <= sample_count + 32'd1;
    end
end

wire time_step_clk;

bdet_clock_gate u_time_step_gate (
    .clk(clk),
    .enable(clear | time_step_pulse),
    .test_enable(scan_en),
    .gated_clk(time_step_clk)
);

always @(posedge time_step_clk or negedge rst_n) begin
    if (!rst_n) begin
        time_step_count <= 32'd0;
    end else if (clear) begin
        time_step_count <= 32'd0;
    end else begin
        time_step_count <= time_step_count + 32'd1;
    end
end

wire hit_clk;

bdet_clock_gate u_hit_gate (
    .clk(clk),
    .enable(clear | hit_pulse),
    .test_enable(scan_en),
    .gated_clk(hit_clk)
);

always @(posedge hit_clk or negedge rst_n) begin
    if (!rst_n) begin
        hit_count <= 32'd0;
    end else if (clear) begin
        hit_count <= 32'd0;
    end else begin
        hit_count <= hit_count + 32'd1;
    end
end

wire report_clk;

bdet_clock_gate u_report_gate (
    .clk(clk),
    .enable(clear | report_pulse),
    .test_enable(scan_en),
    .gated_clk(report_clk)
);

always @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
        report_count <= 32'd0;
    end else if (clear) begin
        report_count <= 32'd0;
    end else begin
        report_count <= report_count + 32'd1;
    end
end

wire dropped_clk;

bdet_clock_gate u_dropped_gate (
    .clk(clk),
    .enable(clear | dropped_pulse),
    .test_enable(scan_en),
    .gated_clk(dropped_clk)
);

always @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
        dropped_count <= 32'd0;
    end else if (clear) begin
        dropped_count <= 32'd0;
    end else begin
        dropped_count <= dropped_count + 32'd1;
    end
end

wire lost_hit_clk;

bdet_clock_gate u_lost_hit_gate (
    .clk(clk),
    .enable(clear | lost_hit_pulse),
    .test_enable(scan_en),
    .gated_clk(lost_hit_clk)
);

always @(posedge lost_hit_clk or negedge rst_n) begin
    if (!rst_n) begin
        lost_hit_count <= 32'd0;
    end else if (clear) begin
        lost_hit_count <= 32'd0;
    end else begin
        lost_hit_count <= lost_hit_count + 32'd1;
    end
end

endmodule
