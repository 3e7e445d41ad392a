// Radix-2 butterfly with its feedback delay line on a gated clock.
module bdet_transform_butterfly #(
    parameter DELAY = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        item,          // one pulse per item
    input  wire        combine,       // second half of the span: add and subtract
    input  wire        rotate,        // take -j times the input before the butterfly
    input  wire [13:0] in_re,
    input  wire [13:0] in_im,
    output reg  [13:0] out_re,
    output reg  [13:0] out_im
);

// ITEM CLOCK
wire item_clk;

bdet_clock_gate u_gate (
    .clk(clk),
    .enable(item),
    .test_enable(scan_en),
    .gated_clk(item_clk)
);

// BUTTERFLY
// Results are cut to 14 bits without saturation. The branch values stay within +-4305, so no
// butterfly or twiddle output can leave the 14-bit range.
reg [13:0] delay_re [0:DELAY-1];
reg [13:0] delay_im [0:DELAY-1];

wire signed [13:0] early_re = delay_re[DELAY-1];
wire signed [13:0] early_im = delay_im[DELAY-1];
wire signed [13:0] late_re = rotate ? in_im : in_re;
wire signed [13:0] late_im = in_im;
wire signed [13:0] late_rotated_im = in_re;

wire signed [15:0] sum_re = early_re + late_re;
wire signed [15:0] sum_im = rotate ? early_im - late_rotated_im : early_im + late_im;
wire signed [15:0] difference_re = early_re - late_re;
wire signed [15:0] difference_im = rotate ? early_im + late_rotated_im : early_im - late_im;

wire signed [15:0] half_sum_re = (sum_re + 16'sd1) >>> 1;
wire signed [15:0] half_sum_im = (sum_im + 16'sd1) >>> 1;
wire signed [15:0] half_difference_re = (difference_re + 16'sd1) >>> 1;
wire signed [15:0] half_difference_im = (difference_im + 16'sd1) >>> 1;

// DELAY LINE AND OUTPUT
integer index;

always @(posedge item_clk or negedge rst_n) begin
    if (!rst_n) begin
        for (index = 0; index < DELAY; index = index + 1) begin
            delay_re[index] <= 14'd0;
            delay_im[index] <= 14'd0;
        end
        out_re <= 14'd0;
        out_im <= 14'd0;
    end else begin
        for (index = 1; index < DELAY; index = index + 1) begin
            delay_re[index] <= delay_re[index-1];
            delay_im[index] <= delay_im[index-1];
        end
        delay_re[0] <= combine ? half_difference_re[13:0] : in_re;
        delay_im[0] <= combine ? half_difference_im[13:0] : in_im;
        out_re      <= combine ? half_sum_re[13:0] : early_re;
        out_im      <= combine ? half_sum_im[13:0] : early_im;
    end
end

endmodule
