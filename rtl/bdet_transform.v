// 64-point radix-2^2 single-path delay feedback transform, one item per slot.
module bdet_transform (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        restart,
    input  wire        clear_enable,      // restart, but low in reset and the cycle after it
    input  wire        scan_en,

    input  wire        branch_valid,
    input  wire [13:0] branch_re,
    input  wire [13:0] branch_im,

    output reg         bin_valid,
    output wire [13:0] bin_re,
    output wire [13:0] bin_im,
    output reg  [5:0]  bin_subband,
    output reg  [5:0]  bin_position,
    output reg         bin_frame_start
);

// STAGE PULSES
// Every stage takes an item a fixed number of cycles after the stage before it, so the stages
// add cycles of latency but no items of delay.
wire pulse_0a = branch_valid;
reg  pulse_0b;
reg  pulse_0t;
wire pulse_1a;
reg  pulse_1b;
reg  pulse_1t;
wire pulse_2a;
reg  pulse_2b;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        pulse_0b <= 1'b0;
        pulse_0t <= 1'b0;
        pulse_1b <= 1'b0;
        pulse_1t <= 1'b0;
        pulse_2b <= 1'b0;
    end else if (restart) begin
        pulse_0b <= 1'b0;
        pulse_0t <= 1'b0;
        pulse_1b <= 1'b0;
        pulse_1t <= 1'b0;
        pulse_2b <= 1'b0;
    end else begin
        pulse_0b <= pulse_0a;
        pulse_0t <= pulse_0b;
        pulse_1b <= pulse_1a;
        pulse_1t <= pulse_1b;
        pulse_2b <= pulse_2a;
    end
end

// STAGE POSITIONS
// Position in the frame of the data entering each stage. Every stage sees the same items, so
// the counters only differ by the delay in items ahead of the stage (32, 48, 56, 60, 62, 63).
// They stay on clk. A gate is closed during reset, and a two-state simulator that starts with
// rst_n low never sees the falling edge that would load their nonzero reset values.
reg [5:0] position_0a;
reg [5:0] position_0b;
reg [5:0] position_0t;
reg [5:0] position_1a;
reg [5:0] position_1b;
reg [5:0] position_1t;
reg [5:0] position_2a;
reg [5:0] position_2b;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        position_0a <= 6'd0;
        position_0b <= 6'd32;
        position_0t <= 6'd16;
        position_1a <= 6'd16;
        position_1b <= 6'd8;
        position_1t <= 6'd4;
        position_2a <= 6'd4;
        position_2b <= 6'd2;
    end else if (restart) begin
        position_0a <= 6'd0;
        position_0b <= 6'd32;
        position_0t <= 6'd16;
        position_1a <= 6'd16;
        position_1b <= 6'd8;
        position_1t <= 6'd4;
        position_2a <= 6'd4;
        position_2b <= 6'd2;
    end else begin
        if (pulse_0a) begin
            position_0a <= position_0a + 6'd1;
        end
        if (pulse_0b) begin
            position_0b <= position_0b + 6'd1;
        end
        if (pulse_0t) begin
            position_0t <= position_0t + 6'd1;
        end
        if (pulse_1a) begin
            position_1a <= position_1a + 6'd1;
        end
        if (pulse_1b) begin
            position_1b <= position_1b + 6'd1;
        end
        if (pulse_1t) begin
            position_1t <= position_1t + 6'd1;
        end
        if (pulse_2a) begin
            position_2a <= position_2a + 6'd1;
        end
        if (pulse_2b) begin
            position_2b <= position_2b + 6'd1;
        end
    end
end

// TWIDDLE EXPONENTS
// Element n + jQ of a block takes W64^(e * 64 / N) with e = 0, 2n, n, 3n for j = 0 to 3.
wire [3:0] row_0 = position_0t[3:0];
wire [1:0] row_1 = position_1t[1:0];
reg  [5:0] exponent_0;
reg  [5:0] exponent_1;

always @(*) begin
    case (position_0t[5:4])
        2'd1: exponent_0 = {1'b0, row_0, 1'b0};
        2'd2: exponent_0 = {2'b00, row_0};
        2'd3: exponent_0 = {2'b00, row_0} + {1'b0, row_0, 1'b0};
        default: exponent_0 = 6'd0;
    endcase
end

always @(*) begin
    case (position_1t[3:2])
        2'd1: exponent_1 = {1'b0, row_1, 3'b000};
        2'd2: exponent_1 = {2'b00, row_1, 2'b00};
        2'd3: exponent_1 = {2'b00, row_1, 2'b00} + {1'b0, row_1, 3'b000};
        default: exponent_1 = 6'd0;
    endcase
end

// STAGE 0
wire [13:0] data_0a_re;
wire [13:0] data_0a_im;
wire [13:0] data_0b_re;
wire [13:0] data_0b_im;
wire [13:0] data_0t_re;
wire [13:0] data_0t_im;

bdet_transform_butterfly #(.DELAY(32)) u_butterfly_0a (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .item(pulse_0a),
    .combine(position_0a[5]),
    .rotate(1'b0),
    .in_re(branch_re),
    .in_im(branch_im),
    .out_re(data_0a_re),
    .out_im(data_0a_im)
);

bdet_transform_butterfly #(.DELAY(16)) u_butterfly_0b (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .item(pulse_0b),
    .combine(position_0b[4]),
    .rotate(position_0b[5] & position_0b[4]),
    .in_re(data_0a_re),
    .in_im(data_0a_im),
    .out_re(data_0b_re),
    .out_im(data_0b_im)
);

bdet_transform_twiddle u_twiddle_0 (
    .clk(clk),
    .rst_n(rst_n),
    .restart(restart),
    .scan_en(scan_en),
    .in_valid(pulse_0t),
    .twiddle_index(exponent_0),
    .in_re(data_0b_re),
    .in_im(data_0b_im),
    .out_valid(pulse_1a),
    .out_re(data_0t_re),
    .out_im(data_0t_im)
);

// STAGE 1
wire [13:0] data_1a_re;
wire [13:0] data_1a_im;
wire [13:0] data_1b_re;
wire [13:0] data_1b_im;
wire [13:0] data_1t_re;
wire [13:0] data_1t_im;

bdet_transform_butterfly #(.DELAY(8)) u_butterfly_1a (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .item(pulse_1a),
    .combine(position_1a[3]),
    .rotate(1'b0),
    .in_re(data_0t_re),
    .in_im(data_0t_im),
    .out_re(data_1a_re),
    .out_im(data_1a_im)
);

bdet_transform_butterfly #(.DELAY(4)) u_butterfly_1b (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .item(pulse_1b),
    .combine(position_1b[2]),
    .rotate(position_1b[3] & position_1b[2]),
    .in_re(data_1a_re),
    .in_im(data_1a_im),
    .out_re(data_1b_re),
    .out_im(data_1b_im)
);

bdet_transform_twiddle u_twiddle_1 (
    .clk(clk),
    .rst_n(rst_n),
    .restart(restart),
    .scan_en(scan_en),
    .in_valid(pulse_1t),
    .twiddle_index(exponent_1),
    .in_re(data_1b_re),
    .in_im(data_1b_im),
    .out_valid(pulse_2a),
    .out_re(data_1t_re),
    .out_im(data_1t_im)
);

// STAGE 2
wire [13:0] data_2a_re;
wire [13:0] data_2a_im;

bdet_transform_butterfly #(.DELAY(2)) u_butterfly_2a (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .item(pulse_2a),
    .combine(position_2a[1]),
    .rotate(1'b0),
    .in_re(data_1t_re),
    .in_im(data_1t_im),
    .out_re(data_2a_re),
    .out_im(data_2a_im)
);

bdet_transform_butterfly #(.DELAY(1)) u_butterfly_2b (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .item(pulse_2b),
    .combine(position_2b[0]),
    .rotate(position_2b[1] & position_2b[0]),
    .in_re(data_2a_re),
    .in_im(data_2a_im),
    .out_re(bin_re),
    .out_im(bin_im)
);

// OUTPUT ITEM
// Items before position 0 of the first frame carry what the delay lines held before the
// restart and are not emitted.
reg [5:0] output_position;
reg       output_started;
wire      bin_clk;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        output_position <= 6'd1;
        output_started  <= 1'b0;
        bin_valid       <= 1'b0;
    end else if (restart) begin
        output_position <= 6'd1;
        output_started  <= 1'b0;
        bin_valid       <= 1'b0;
    end else begin
        bin_valid <= pulse_2b & (output_started | (output_position == 6'd0));
        if (pulse_2b) begin
            output_position <= output_position + 6'd1;
        end
        if (pulse_2b & (output_position == 6'd0)) begin
            output_started <= 1'b1;
        end
    end
end

bdet_clock_gate u_bin_gate (
    .clk(clk),
    .enable(pulse_2b),
    .test_enable(scan_en),
    .gated_clk(bin_clk)
);

always @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
        bin_subband     <= 6'd0;
        bin_position    <= 6'd0;
        bin_frame_start <= 1'b0;
    end else begin
        bin_subband     <= {output_position[0], output_position[1], output_position[2],
                            output_position[3], output_position[4], output_position[5]};
        bin_position    <= output_position;
        bin_frame_start <= (output_position == 6'd0);
    end
end

endmodule
