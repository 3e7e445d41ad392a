// Burst detector top level.
module bdet #(
    parameter LANES = 6
) (
    input  wire        clk,
    input  wire        axil_clk,
    input  wire        rst_n,
    input  wire        axil_rst_n,

    // SAMPLE STREAM
    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,

    // REPORT STREAM
    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,

    // REGISTER PORT
    input  wire [7:0]  s_axil_awaddr,
    input  wire [2:0]  s_axil_awprot,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [7:0]  s_axil_araddr,
    input  wire [2:0]  s_axil_arprot,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,

    // MEMORY TEST
    input  wire        bist_en,
    input  wire [7:0]  bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire [63:0] bist_din,
    input  wire [63:0] bist_bm,
    input  wire [2:0]  bist_sel,
    output wire [63:0] bist_dout,

    // SCAN
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

// Chains are stitched in layout.
assign scan_out = 8'd0;

// RESETS
wire clk_reset_n;
wire axil_reset_n;
wire axil_reset_clk_n;                    // axil_clk domain reset seen on clk

bdet_reset_sync u_reset_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (clk_reset_n)
);

bdet_reset_sync u_axil_reset_sync (
    .clk          (axil_clk),
    .reset_n      (axil_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (axil_reset_n)
);

bdet_reset_sync u_axil_reset_clk_sync (
    .clk          (clk),
    .reset_n      (axil_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (axil_reset_clk_n)
);

// CONTROL
wire       bist_mode;
wire       restart;
wire       clear_enable;
wire       sweep;
wire [7:0] sweep_address;
wire       running;
wire       running_next;
wire       bist_hold_next;
wire       hold;

bdet_control u_control (
    .clk            (clk),
    .rst_n          (clk_reset_n),
    .bist_en        (bist_en),
    .bist_mode      (bist_mode),
    .restart        (restart),
    .clear_enable   (clear_enable),
    .sweep          (sweep),
    .sweep_address  (sweep_address),
    .running        (running),
    .running_next   (running_next),
    .bist_hold_next (bist_hold_next),
    .hold           (hold)
);

// SAMPLE INPUT
wire        frame_start;
wire        sample_counted;
wire        frame_counted;
wire        sample_valid;
wire [11:0] sample_i;
wire [11:0] sample_q;

bdet_input u_input (
    .clk            (clk),
    .rst_n          (clk_reset_n),
    .restart        (restart),
    .clear_enable   (clear_enable),
    .scan_en        (scan_en),
    .running_next   (running_next),
    .bist_hold_next (bist_hold_next),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .frame_start    (frame_start),
    .sample_counted (sample_counted),
    .frame_counted  (frame_counted),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q)
);

// MEMORY TEST PORT
wire [7:0]  bist_memory_enable;
wire        bist_write_enable;
wire        bist_read_enable;
wire [7:0]  bist_address;
wire [63:0] bist_data;
wire [63:0] bist_mask;
wire [31:0] channelizer_bist_read_data;
wire [63:0] correlator_history_bist_read_data;
wire [63:0] correlator_state_bist_read_data;
wire [2:0]  bist_read_select;
wire [47:0] magnitude_bist_read_data;
wire [63:0] cfar_bist_read_data;

bdet_bist u_bist (
    .clk                          (clk),
    .rst_n                        (clk_reset_n),
    .scan_en                      (scan_en),
    .bist_hold_next               (bist_hold_next),
    .bist_men                     (bist_men),
    .bist_wen                     (bist_wen),
    .bist_ren                     (bist_ren),
    .bist_addr                    (bist_addr),
    .bist_din                     (bist_din),
    .bist_bm                      (bist_bm),
    .bist_sel                     (bist_sel),
    .bist_dout                    (bist_dout),
    .memory_enable                (bist_memory_enable),
    .write_enable                 (bist_write_enable),
    .read_enable                  (bist_read_enable),
    .address                      (bist_address),
    .data                         (bist_data),
    .mask                         (bist_mask),
    .channelizer_read_data        (channelizer_bist_read_data),
    .correlator_history_read_data (correlator_history_bist_read_data),
    .correlator_state_read_data   (correlator_state_bist_read_data),
    .read_select                  (bist_read_select),
    .magnitude_read_data          (magnitude_bist_read_data),
    .cfar_read_data               (cfar_bist_read_data)
);

// POLYPHASE FILTER
wire        branch_valid;
wire [13:0] branch_re;
wire [13:0] branch_im;

bdet_polyphase u_polyphase (
    .clk                    (clk),
    .rst_n                  (clk_reset_n),
    .restart                (restart),
    .clear_enable           (clear_enable),
    .scan_en                (scan_en),
    .hold                   (hold),
    .sample_valid           (sample_valid),
    .sample_i               (sample_i),
    .sample_q               (sample_q),
    .branch_valid           (branch_valid),
    .branch_re              (branch_re),
    .branch_im              (branch_im),
    .sweep                  (sweep),
    .sweep_address          (sweep_address),
    .bist_mode              (bist_mode),
    .bist_men               (bist_memory_enable[0]),
    .bist_wen               (bist_write_enable),
    .bist_ren               (bist_read_enable),
    .bist_address           (bist_address),
    .bist_data              (bist_data),
    .bist_mask              (bist_mask),
    .history_bist_read_data (channelizer_bist_read_data)
);

// TRANSFORM
wire        bin_valid;
wire [13:0] bin_re;
wire [13:0] bin_im;
wire [5:0]  bin_subband;
wire [5:0]  bin_position;
wire        bin_frame_start;

bdet_transform u_transform (
    .clk             (clk),
    .rst_n           (clk_reset_n),
    .restart         (restart),
    .clear_enable    (clear_enable),
    .scan_en         (scan_en),
    .branch_valid    (branch_valid),
    .branch_re       (branch_re),
    .branch_im       (branch_im),
    .bin_valid       (bin_valid),
    .bin_re          (bin_re),
    .bin_im          (bin_im),
    .bin_subband     (bin_subband),
    .bin_position    (bin_position),
    .bin_frame_start (bin_frame_start)
);

// CORRELATOR
wire        mag_valid;
wire [11:0] mag;
wire [5:0]  mag_subband;
wire [5:0]  mag_position;
wire        mag_frame_start;

bdet_correlator u_correlator (
    .clk                    (clk),
    .rst_n                  (clk_reset_n),
    .restart                (restart),
    .clear_enable           (clear_enable),
    .scan_en                (scan_en),
    .hold                   (hold),
    .bin_valid              (bin_valid),
    .bin_re                 (bin_re),
    .bin_im                 (bin_im),
    .bin_subband            (bin_subband),
    .bin_position           (bin_position),
    .bin_frame_start        (bin_frame_start),
    .mag_valid              (mag_valid),
    .mag                    (mag),
    .mag_subband            (mag_subband),
    .mag_position           (mag_position),
    .mag_frame_start        (mag_frame_start),
    .sweep                  (sweep),
    .sweep_address          (sweep_address),
    .bist_mode              (bist_mode),
    .bist_men               (bist_memory_enable[2:1]),
    .bist_wen               (bist_write_enable),
    .bist_ren               (bist_read_enable),
    .bist_address           (bist_address),
    .bist_data              (bist_data),
    .bist_mask              (bist_mask),
    .history_bist_read_data (correlator_history_bist_read_data),
    .state_bist_read_data   (correlator_state_bist_read_data)
);

// DRIFT COMBINER
wire        metric_valid;
wire [14:0] metric;
wire [5:0]  metric_track;
wire [5:0]  metric_subband;
wire        metric_row_start;

bdet_combiner #(
    .LANES (LANES)
) u_combiner (
    .clk                        (clk),
    .rst_n                      (clk_reset_n),
    .restart                    (restart),
    .clear_enable               (clear_enable),
    .scan_en                    (scan_en),
    .hold                       (hold),
    .mag_valid                  (mag_valid),
    .mag                        (mag),
    .mag_subband                (mag_subband),
    .mag_position               (mag_position),
    .mag_frame_start            (mag_frame_start),
    .metric_valid               (metric_valid),
    .metric                     (metric),
    .metric_track               (metric_track),
    .metric_subband             (metric_subband),
    .metric_row_start           (metric_row_start),
    .sweep                      (sweep),
    .sweep_address              (sweep_address),
    .bist_mode                  (bist_mode),
    .bist_men                   (bist_memory_enable[6:3]),
    .bist_wen                   (bist_write_enable),
    .bist_ren                   (bist_read_enable),
    .bist_address               (bist_address),
    .bist_data                  (bist_data),
    .bist_mask                  (bist_mask),
    .bist_select                (bist_read_select),
    .magnitude_bist_read_data   (magnitude_bist_read_data)
);

// CFAR
wire        detect_enable;
wire        report_enable;
wire [7:0]  cfar_scale;
wire [9:0]  min_metric;
wire        shadow_detect_enable;
wire        shadow_report_enable;
wire [7:0]  shadow_cfar_scale;
wire [9:0]  shadow_min_metric;
wire        cell_valid;
wire        cell_hit;
wire [9:0]  cell_metric;
wire [5:0]  cell_track;
wire [5:0]  cell_subband;
wire [31:0] cell_row;
wire        cell_report_enable;
wire        hit_pulse;

bdet_cfar u_cfar (
    .clk                 (clk),
    .rst_n               (clk_reset_n),
    .restart             (restart),
    .clear_enable        (clear_enable),
    .scan_en             (scan_en),
    .hold                (hold),
    .metric_valid        (metric_valid),
    .metric              (metric),
    .metric_track        (metric_track),
    .metric_subband      (metric_subband),
    .metric_row_start    (metric_row_start),
    .detect_enable       (shadow_detect_enable),
    .scale               (shadow_cfar_scale),
    .min_metric          (shadow_min_metric),
    .report_enable       (shadow_report_enable),
    .cell_valid          (cell_valid),
    .cell_hit            (cell_hit),
    .cell_metric         (cell_metric),
    .cell_track          (cell_track),
    .cell_subband        (cell_subband),
    .cell_row            (cell_row),
    .cell_report_enable  (cell_report_enable),
    .hit_pulse           (hit_pulse),
    .sweep               (sweep),
    .sweep_address       (sweep_address),
    .bist_mode           (bist_mode),
    .bist_men            (bist_memory_enable[7]),
    .bist_wen            (bist_write_enable),
    .bist_ren            (bist_read_enable),
    .bist_address        (bist_address),
    .bist_data           (bist_data),
    .bist_mask           (bist_mask),
    .cfar_bist_read_data (cfar_bist_read_data)
);

// CLUSTERING
wire        report_valid;
wire [63:0] report_data;
wire        lost_hit_pulse;

bdet_cluster u_cluster (
    .clk                (clk),
    .rst_n              (clk_reset_n),
    .restart            (restart),
    .clear_enable       (clear_enable),
    .scan_en            (scan_en),
    .cell_valid         (cell_valid),
    .cell_hit           (cell_hit),
    .cell_metric        (cell_metric),
    .cell_track         (cell_track),
    .cell_subband       (cell_subband),
    .cell_row           (cell_row),
    .cell_report_enable (cell_report_enable),
    .report_valid       (report_valid),
    .report_data        (report_data),
    .lost_hit_pulse     (lost_hit_pulse)
);

// REPORT FIFO
wire report_pulse;
wire dropped_pulse;

bdet_report_fifo u_report_fifo (
    .clk           (clk),
    .rst_n         (clk_reset_n),
    .scan_en       (scan_en),
    .report_valid  (report_valid),
    .report_data   (report_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .report_pulse  (report_pulse),
    .dropped_pulse (dropped_pulse)
);

// REGISTERS
wire        clear_toggle;
wire [31:0] sample_count;
wire [31:0] time_step_count;
wire [31:0] hit_count;
wire [31:0] report_count;
wire [31:0] dropped_count;
wire [31:0] lost_hit_count;

bdet_registers #(
    .LANES (LANES)
) u_registers (
    .axil_clk        (axil_clk),
    .axil_rst_n      (axil_reset_n),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awprot   (s_axil_awprot),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arprot   (s_axil_arprot),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .detect_enable   (detect_enable),
    .report_enable   (report_enable),
    .cfar_scale      (cfar_scale),
    .min_metric      (min_metric),
    .clear_toggle    (clear_toggle),
    .sample_count    (sample_count),
    .time_step_count (time_step_count),
    .hit_count       (hit_count),
    .report_count    (report_count),
    .dropped_count   (dropped_count),
    .lost_hit_count  (lost_hit_count)
);

// COUNTERS AND SHADOWS
bdet_counters u_counters (
    .clk                  (clk),
    .rst_n                (clk_reset_n),
    .scan_en              (scan_en),
    .axil_reset_n         (axil_reset_clk_n),
    .detect_enable        (detect_enable),
    .report_enable        (report_enable),
    .cfar_scale           (cfar_scale),
    .min_metric           (min_metric),
    .clear_toggle         (clear_toggle),
    .running              (running),
    .frame_start          (frame_start),
    .shadow_detect_enable (shadow_detect_enable),
    .shadow_report_enable (shadow_report_enable),
    .shadow_cfar_scale    (shadow_cfar_scale),
    .shadow_min_metric    (shadow_min_metric),
    .sample_pulse         (sample_counted),
    .time_step_pulse      (frame_counted),
    .hit_pulse            (hit_pulse),
    .report_pulse         (report_pulse),
    .dropped_pulse        (dropped_pulse),
    .lost_hit_pulse       (lost_hit_pulse),
    .sample_count         (sample_count),
    .time_step_count      (time_step_count),
    .hit_count            (hit_count),
    .report_count         (report_count),
    .dropped_count        (dropped_count),
    .lost_hit_count       (lost_hit_count)
);

endmodule
