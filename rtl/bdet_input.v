// Sample stream slave on the four-cycle slot grid.
module bdet_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        restart,
    input  wire        clear_enable,      // restart, but low in reset and the cycle after it
    input  wire        scan_en,
    input  wire        running_next,
    input  wire        bist_hold_next,

    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output reg         s_axis_tready,

    output wire        frame_start,       // handshake of a frame's first sample
    output reg         sample_counted,    // one cycle after each handshake
    output reg         frame_counted,     // one cycle after each frame's last handshake
    output reg         sample_valid,
    output reg  [11:0] sample_i,
    output reg  [11:0] sample_q
);

// SLOT PHASE
reg [1:0] phase;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        phase <= 2'd0;
    end else begin
        phase <= phase + 2'd1;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        s_axis_tready <= 1'b0;
    end else begin
        s_axis_tready <= running_next & (phase == 2'd3);
    end
end

// HANDSHAKE
reg [5:0] position;

wire accept = s_axis_tvalid & s_axis_tready;

assign frame_start = accept & (position == 6'd0);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        position <= 6'd0;
    end else if (restart) begin
        position <= 6'd0;
    end else if (accept) begin
        position <= position + 6'd1;
    end
end

// COUNTER EVENTS
// Registered, to keep the counters off the late s_axis_tvalid input.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sample_counted <= 1'b0;
        frame_counted  <= 1'b0;
    end else begin
        sample_counted <= accept;
        frame_counted  <= accept & (position == 6'd63);
    end
end

// SAMPLE REGISTER
// A sample taken in the cycle before a BIST hold starts is not passed on, because the
// datapath is cleared from the next cycle.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sample_valid <= 1'b0;
    end else begin
        sample_valid <= accept & ~bist_hold_next;
    end
end

// The enable uses s_axis_tvalid in its own cycle, so the input delay of the port also
// bounds the enable path of this gate.
wire sample_clk;

bdet_clock_gate u_sample_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
);

always @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
        sample_i <= 12'd0;
        sample_q <= 12'd0;
    end else begin
        sample_i <= s_axis_tdata[11:0];
        sample_q <= s_axis_tdata[27:16];
    end
end

endmodule
