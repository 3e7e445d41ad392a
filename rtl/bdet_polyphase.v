// Polyphase filter bank front end: one four-tap branch sum per sample.
module bdet_polyphase (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        restart,
    input  wire        clear_enable,      // restart, but low in reset and the cycle after it
    input  wire        scan_en,
    input  wire        hold,

    input  wire        sample_valid,
    input  wire [11:0] sample_i,
    input  wire [11:0] sample_q,

    output reg         branch_valid,
    output reg  [13:0] branch_re,
    output reg  [13:0] branch_im,

    input  wire        sweep,
    input  wire [7:0]  sweep_address,
    input  wire        bist_mode,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_address,
    input  wire [63:0] bist_data,
    input  wire [63:0] bist_mask,
    output wire [31:0] history_bist_read_data
);

// SLOT STAGES
// stage[k] is high k cycles after the sample pulse. Samples are at least four cycles apart,
// so the history macro sees the write at offset 0 and the three reads at offsets 1 to 3.
reg [8:1] stage;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage <= 8'd0;
    end else if (restart) begin
        stage <= 8'd0;
    end else begin
        stage <= {stage[7:1], sample_valid};
    end
end

// SAMPLE NUMBER
reg [7:0] sample_number;     // n mod 256 of the next sample
reg [7:0] slot_address;      // n mod 256 of the sample in flight
reg [11:0] current_i;
reg [11:0] current_q;
wire       number_clk;
wire       sample_clk;

// restart is high in reset, so clear_enable opens the gate for the restart clear instead.
bdet_clock_gate u_number_gate (
    .clk(clk),
    .enable(clear_enable | sample_valid),
    .test_enable(scan_en),
    .gated_clk(number_clk)
);

always @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
        sample_number <= 8'd0;
    end else if (restart) begin
        sample_number <= 8'd0;
    end else begin
        sample_number <= sample_number + 8'd1;
    end
end

bdet_clock_gate u_sample_gate (
    .clk(clk),
    .enable(sample_valid),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
);

always @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
        slot_address <= 8'd0;
        current_i    <= 12'd0;
        current_q    <= 12'd0;
    end else begin
        slot_address <= sample_number;
        current_i    <= sample_i;
        current_q    <= sample_q;
    end
end

// HISTORY ACCESSES
// Offset 0 writes x[n], offsets 1, 2 and 3 read x[n-64], x[n-128] and x[n-192].
wire [1:0] read_back = {stage[3] | stage[2], stage[3] | stage[1]};
wire       history_read = ~hold & (stage[1] | stage[2] | stage[3]);
wire       history_write = ~hold & sample_valid;
wire [7:0] history_read_address = {slot_address[7:6] - read_back, slot_address[5:0]};
wire [31:0] history_read_data;

// Three reads in every four cycles leave nothing to gain from a read data gate.
bdet_sram #(
    .DEPTH(256),
    .WIDTH(32),
    .ADDR_BITS(8),
    .GATED_READ(0)
) u_history (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read(history_read),
    .read_address(history_read_address),
    .write(history_write),
    .write_address(sample_number),
    .write_data({8'd0, sample_q, sample_i}),
    .write_mask(32'hffffffff),
    .read_data(history_read_data),
    .sweep(sweep),
    .sweep_address(sweep_address),
    .bist_mode(bist_mode),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_address(bist_address),
    .bist_data(bist_data[31:0]),
    .bist_mask(bist_mask[31:0])
);

assign history_bist_read_data = history_read_data;

// COEFFICIENT INDEX
// Tap m of branch q uses c[64m + 63 - q], looked up one cycle ahead of its operand register.
reg [7:0] coefficient_index;
wire [1:0] tap = {stage[4] | stage[3], stage[4] | stage[2]};
wire signed [15:0] coefficient_value;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        coefficient_index <= 8'd0;
    end else if (stage[1] | stage[2] | stage[3] | stage[4]) begin
        coefficient_index <= {tap, ~slot_address[5:0]};
    end
end

bdet_coefficient_rom u_coefficients (
    .index(coefficient_index),
    .coefficient(coefficient_value)
);

// MULTIPLIER OPERANDS
// Tap 0 is the new sample itself, taps 1 to 3 come from the history read register.
reg signed [11:0] operand_i;
reg signed [11:0] operand_q;
reg signed [15:0] operand_coefficient;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        operand_i           <= 12'sd0;
        operand_q           <= 12'sd0;
        operand_coefficient <= 16'sd0;
    end else begin
        operand_i           <= stage[2] ? current_i : history_read_data[11:0];
        operand_q           <= stage[2] ? current_q : history_read_data[23:12];
        operand_coefficient <= coefficient_value;
    end
end

// PRODUCTS
reg signed [27:0] product_i;
reg signed [27:0] product_q;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        product_i <= 28'sd0;
        product_q <= 28'sd0;
    end else begin
        product_i <= operand_i * operand_coefficient;
        product_q <= operand_q * operand_coefficient;
    end
end

// ACCUMULATION
reg signed [29:0] sum_i;
reg signed [29:0] sum_q;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sum_i <= 30'sd0;
        sum_q <= 30'sd0;
    end else if (stage[4]) begin
        sum_i <= product_i;
        sum_q <= product_q;
    end else if (stage[5] | stage[6] | stage[7]) begin
        sum_i <= sum_i + product_i;
        sum_q <= sum_q + product_q;
    end
end

// ROUNDING AND SATURATION
wire signed [29:0] rounded_i = sum_i + 30'sd8192;
wire signed [29:0] rounded_q = sum_q + 30'sd8192;
wire signed [15:0] scaled_i = rounded_i[29:14];
wire signed [15:0] scaled_q = rounded_q[29:14];
wire in_range_i = (scaled_i[15:13] == 3'b000) | (scaled_i[15:13] == 3'b111);
wire in_range_q = (scaled_q[15:13] == 3'b000) | (scaled_q[15:13] == 3'b111);
wire [13:0] limit_i = scaled_i[15] ? 14'h2000 : 14'h1fff;
wire [13:0] limit_q = scaled_q[15] ? 14'h2000 : 14'h1fff;
wire        output_clk;

bdet_clock_gate u_output_gate (
    .clk(clk),
    .enable(stage[8]),
    .test_enable(scan_en),
    .gated_clk(output_clk)
);

always @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
        branch_re <= 14'd0;
        branch_im <= 14'd0;
    end else begin
        branch_re <= in_range_i ? scaled_i[13:0] : limit_i;
        branch_im <= in_range_q ? scaled_q[13:0] : limit_q;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        branch_valid <= 1'b0;
    end else if (restart) begin
        branch_valid <= 1'b0;
    end else begin
        branch_valid <= stage[8];
    end
end

// SAMPLE SPACING
always @(posedge clk) begin
    if (rst_n) begin
        assert (!(sample_valid && (stage[1] || stage[2] || stage[3])))
            else $error("bdet_polyphase: samples closer than four cycles");
    end
end

endmodule
