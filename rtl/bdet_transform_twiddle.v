// Twiddle rotation on one real multiplier shared over the four cycles of a slot.
module bdet_transform_twiddle (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        restart,
    input  wire        scan_en,

    input  wire        in_valid,
    input  wire [5:0]  twiddle_index,
    input  wire [13:0] in_re,
    input  wire [13:0] in_im,
    output reg         out_valid,     // eight cycles after in_valid
    output reg  [13:0] out_re,
    output reg  [13:0] out_im
);

// STEPS
reg [7:1] step;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        step      <= 7'd0;
        out_valid <= 1'b0;
    end else if (restart) begin
        step      <= 7'd0;
        out_valid <= 1'b0;
    end else begin
        step      <= {step[6:1], in_valid};
        out_valid <= step[7];
    end
end

// INPUT CAPTURE
wire signed [15:0] rom_re;
wire signed [15:0] rom_im;

bdet_twiddle_rom u_rom (
    .index(twiddle_index),
    .twiddle_re(rom_re),
    .twiddle_im(rom_im)
);

reg signed [13:0] value_re;
reg signed [13:0] value_im;
reg signed [15:0] weight_re;
reg signed [15:0] weight_im;
wire              input_clk;

bdet_clock_gate u_input_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
);

always @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
        value_re  <= 14'sd0;
        value_im  <= 14'sd0;
        weight_re <= 16'sd0;
        weight_im <= 16'sd0;
    end else begin
        value_re  <= in_re;
        value_im  <= in_im;
        weight_re <= rom_re;
        weight_im <= rom_im;
    end
end

// MULTIPLIER
// Product order over steps 1 to 4: re*wr, im*wi, re*wi, im*wr.
reg signed [13:0] operand_value;
reg signed [15:0] operand_weight;
reg signed [29:0] product;
reg signed [29:0] product_last;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        operand_value  <= 14'sd0;
        operand_weight <= 16'sd0;
        product        <= 30'sd0;
        product_last   <= 30'sd0;
    end else begin
        operand_value  <= (step[2] | step[4]) ? value_im : value_re;
        operand_weight <= (step[2] | step[3]) ? weight_im : weight_re;
        product        <= operand_value * operand_weight;
        product_last   <= product;
    end
end

// SUMS
reg signed [30:0] real_sum;
reg signed [30:0] imaginary_sum;
wire              real_clk;
wire              imaginary_clk;

bdet_clock_gate u_real_gate (
    .clk(clk),
    .enable(step[4]),
    .test_enable(scan_en),
    .gated_clk(real_clk)
);

always @(posedge real_clk or negedge rst_n) begin
    if (!rst_n) begin
        real_sum <= 31'sd0;
    end else begin
        real_sum <= product_last - product;
    end
end

bdet_clock_gate u_imaginary_gate (
    .clk(clk),
    .enable(step[6]),
    .test_enable(scan_en),
    .gated_clk(imaginary_clk)
);

always @(posedge imaginary_clk or negedge rst_n) begin
    if (!rst_n) begin
        imaginary_sum <= 31'sd0;
    end else begin
        imaginary_sum <= product_last + product;
    end
end

// ROUNDING AND SATURATION
wire signed [30:0] rounded_re = real_sum + 31'sd8192;
wire signed [30:0] rounded_im = imaginary_sum + 31'sd8192;
wire signed [16:0] scaled_re = rounded_re[30:14];
wire signed [16:0] scaled_im = rounded_im[30:14];
wire in_range_re = (scaled_re[16:13] == 4'b0000) | (scaled_re[16:13] == 4'b1111);
wire in_range_im = (scaled_im[16:13] == 4'b0000) | (scaled_im[16:13] == 4'b1111);
wire [13:0] limit_re = scaled_re[16] ? 14'h2000 : 14'h1fff;
wire [13:0] limit_im = scaled_im[16] ? 14'h2000 : 14'h1fff;
wire        output_clk;

bdet_clock_gate u_output_gate (
    .clk(clk),
    .enable(step[7]),
    .test_enable(scan_en),
    .gated_clk(output_clk)
);

always @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
        out_re <= 14'd0;
        out_im <= 14'd0;
    end else begin
        out_re <= in_range_re ? scaled_re[13:0] : limit_re;
        out_im <= in_range_im ? scaled_im[13:0] : limit_im;
    end
end

// ITEM SPACING
// The multiplier is busy for four cycles per item.
always @(posedge clk) begin
    if (rst_n) begin
        assert (!(in_valid && (step[1] || step[2] || step[3])))
            else $error("bdet_transform_twiddle: items closer than four cycles");
    end
end

endmodule
