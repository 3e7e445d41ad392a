// Differential correlator with running segment sums and magnitude per subband.
module bdet_correlator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        restart,
    input  wire        clear_enable,      // restart, but low in reset and the cycle after it
    input  wire        scan_en,
    input  wire        hold,

    input  wire        bin_valid,
    input  wire [13:0] bin_re,
    input  wire [13:0] bin_im,
    input  wire [5:0]  bin_subband,
    input  wire [5:0]  bin_position,
    input  wire        bin_frame_start,

    output reg         mag_valid,
    output reg  [11:0] mag,
    output reg  [5:0]  mag_subband,
    output reg  [5:0]  mag_position,
    output reg         mag_frame_start,

    input  wire        sweep,
    input  wire [7:0]  sweep_address,
    input  wire        bist_mode,
    input  wire [1:0]  bist_men,          // [0] correlator history, [1] correlator state
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_address,
    input  wire [63:0] bist_data,
    input  wire [63:0] bist_mask,
    output wire [63:0] history_bist_read_data,
    output wire [63:0] state_bist_read_data
);

// ITEM STAGES
// stage[k] is high k cycles after the item. Reads are at offset 0, the history write at
// offset 10 and the state write at offset 11, so each macro sees distinct offsets modulo 4.
reg [13:1] stage;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage <= 13'd0;
    end else if (restart) begin
        stage <= 13'd0;
    end else begin
        stage <= {stage[12:1], bin_valid};
    end
end

// FRAME NUMBER
reg [2:0] frame;             // f mod 8, selects the history half and word

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        frame <= 3'd0;
    end else if (restart) begin
        frame <= 3'd0;
    end else if (bin_valid & (bin_position == 6'd63)) begin
        frame <= frame + 3'd1;
    end
end

// ITEM CAPTURE
reg signed [13:0] item_re;
reg signed [13:0] item_im;
reg [5:0]         item_subband;
reg [5:0]         item_position;
reg               item_frame_start;
reg [7:0]         item_history_address;
reg               item_half;
wire              item_clk;

bdet_clock_gate u_item_gate (
    .clk(clk),
    .enable(bin_valid),
    .test_enable(scan_en),
    .gated_clk(item_clk)
);

always @(posedge item_clk or negedge rst_n) begin
    if (!rst_n) begin
        item_re              <= 14'sd0;
        item_im              <= 14'sd0;
        item_subband         <= 6'd0;
        item_position        <= 6'd0;
        item_frame_start     <= 1'b0;
        item_history_address <= 8'd0;
        item_half            <= 1'b0;
    end else begin
        item_re              <= bin_re;
        item_im              <= bin_im;
        item_subband         <= bin_subband;
        item_position        <= bin_position;
        item_frame_start     <= bin_frame_start;
        item_history_address <= {bin_subband, frame[2:1]};
        item_half            <= frame[0];
    end
end

// MEMORIES
reg signed [14:0] product_re;      // d(f), written at offset 10
reg signed [14:0] product_im;
reg signed [17:0] sum_re;          // S(f), written at offset 11
reg signed [17:0] sum_im;
reg [13:0]        final_re;        // y and subband for the state write and output
reg [13:0]        final_im;
reg [5:0]         final_subband;
reg [5:0]         final_position;
reg               final_frame_start;
reg [7:0]         write_history_address;
reg               write_half;
wire [63:0]       history_read_data;
wire [63:0]       state_read_data;

wire history_read = ~hold & bin_valid;
wire history_write = ~hold & stage[10];
wire [29:0] history_entry = {product_im, product_re};

bdet_sram #(
    .DEPTH(256),
    .WIDTH(64),
    .ADDR_BITS(8)
) u_history (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read(history_read),
    .read_address({bin_subband, frame[2:1]}),
    .write(history_write),
    .write_address(write_history_address),
    .write_data({2'b00, history_entry, 2'b00, history_entry}),
    .write_mask(write_half ? 64'h3fffffff00000000 : 64'h000000003fffffff),
    .read_data(history_read_data),
    .sweep(sweep),
    .sweep_address(sweep_address),
    .bist_mode(bist_mode),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_mask(bist_mask)
);

// The 64-word state macro takes the first quarter of the sweep.
wire state_read = ~hold & bin_valid;
wire state_write = ~hold & stage[11];
wire state_sweep = sweep & (sweep_address[7:6] == 2'b00);

bdet_sram #(
    .DEPTH(64),
    .WIDTH(64),
    .ADDR_BITS(6)
) u_state (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read(state_read),
    .read_address(bin_subband),
    .write(state_write),
    .write_address(final_subband),
    .write_data({sum_im, sum_re, final_im, final_re}),
    .write_mask(64'hffffffffffffffff),
    .read_data(state_read_data),
    .sweep(state_sweep),
    .sweep_address(sweep_address[5:0]),
    .bist_mode(bist_mode),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_address(bist_address[5:0]),
    .bist_data(bist_data),
    .bist_mask(bist_mask)
);

assign history_bist_read_data = history_read_data;
assign state_bist_read_data = state_read_data;

// STATE CAPTURE
reg signed [13:0] current_re;
reg signed [13:0] current_im;
reg signed [13:0] previous_re;
reg signed [13:0] previous_im;
reg signed [17:0] partial_re;      // S(f-1) - d(f-8)
reg signed [17:0] partial_im;
reg [5:0]         state_subband;
reg [5:0]         state_position;
reg               state_frame_start;
reg [7:0]         state_history_address;
reg               state_half;

wire signed [17:0] old_sum_re = state_read_data[45:28];
wire signed [17:0] old_sum_im = state_read_data[63:46];
wire [29:0]        old_entry = item_half ? history_read_data[61:32] : history_read_data[29:0];
wire signed [14:0] old_product_re = old_entry[14:0];
wire signed [14:0] old_product_im = old_entry[29:15];
wire               state_clk;

bdet_clock_gate u_state_gate (
    .clk(clk),
    .enable(stage[2]),
    .test_enable(scan_en),
    .gated_clk(state_clk)
);

always @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
        current_re            <= 14'sd0;
        current_im            <= 14'sd0;
        previous_re           <= 14'sd0;
        previous_im           <= 14'sd0;
        partial_re            <= 18'sd0;
        partial_im            <= 18'sd0;
        state_subband         <= 6'd0;
        state_position        <= 6'd0;
        state_frame_start     <= 1'b0;
        state_history_address <= 8'd0;
        state_half            <= 1'b0;
    end else begin
        current_re            <= item_re;
        current_im            <= item_im;
        previous_re           <= state_read_data[13:0];
        previous_im           <= state_read_data[27:14];
        partial_re            <= old_sum_re - old_product_re;
        partial_im            <= old_sum_im - old_product_im;
        state_subband         <= item_subband;
        state_position        <= item_position;
        state_frame_start     <= item_frame_start;
        state_history_address <= item_history_address;
        state_half            <= item_half;
    end
end

// MULTIPLIER
// Product order over offsets 3 to 6: y.re*prev.re, y.im*prev.im, y.im*prev.re, y.re*prev.im.
reg signed [13:0] operand_current;
reg signed [13:0] operand_previous;
reg signed [27:0] product;
reg signed [27:0] product_last;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        operand_current  <= 14'sd0;
        operand_previous <= 14'sd0;
        product          <= 28'sd0;
        product_last     <= 28'sd0;
    end else begin
        operand_current  <= (stage[4] | stage[5]) ? current_im : current_re;
        operand_previous <= (stage[4] | stage[6]) ? previous_im : previous_re;
        product          <= operand_current * operand_previous;
        product_last     <= product;
    end
end

// RAW PRODUCT
reg signed [28:0] raw_re;
reg signed [28:0] raw_im;
wire              write_clk;
wire              raw_clk;

// Offset 6 gate, shared with the write capture
bdet_clock_gate u_write_gate (
    .clk(clk),
    .enable(stage[6]),
    .test_enable(scan_en),
    .gated_clk(write_clk)
);

always @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
        raw_re <= 29'sd0;
    end else begin
        raw_re <= product_last + product;
    end
end

bdet_clock_gate u_raw_gate (
    .clk(clk),
    .enable(stage[8]),
    .test_enable(scan_en),
    .gated_clk(raw_clk)
);

always @(posedge raw_clk or negedge rst_n) begin
    if (!rst_n) begin
        raw_im <= 29'sd0;
    end else begin
        raw_im <= product_last - product;
    end
end

// REQUANTIZED PRODUCT
wire signed [28:0] rounded_re = raw_re + 29'sd32;
wire signed [28:0] rounded_im = raw_im + 29'sd32;
wire signed [22:0] scaled_re = rounded_re[28:6];
wire signed [22:0] scaled_im = rounded_im[28:6];
wire in_range_re = (scaled_re[22:14] == 9'h000) | (scaled_re[22:14] == 9'h1ff);
wire in_range_im = (scaled_im[22:14] == 9'h000) | (scaled_im[22:14] == 9'h1ff);
wire [14:0] limit_re = scaled_re[22] ? 15'h4000 : 15'h3fff;
wire [14:0] limit_im = scaled_im[22] ? 15'h4000 : 15'h3fff;
wire        requantized_clk;

bdet_clock_gate u_requantized_gate (
    .clk(clk),
    .enable(stage[9]),
    .test_enable(scan_en),
    .gated_clk(requantized_clk)
);

always @(posedge requantized_clk or negedge rst_n) begin
    if (!rst_n) begin
        product_re <= 15'sd0;
        product_im <= 15'sd0;
    end else begin
        product_re <= in_range_re ? scaled_re[14:0] : limit_re;
        product_im <= in_range_im ? scaled_im[14:0] : limit_im;
    end
end

// WRITE CAPTURE
// Loaded at offset 6, before the next item's state capture overwrites its source, and again
// at offset 10 for the state write and the magnitude.
reg [13:0]        write_re;
reg [13:0]        write_im;
reg [5:0]         write_subband;
reg [5:0]         write_position;
reg               write_frame_start;
reg signed [17:0] write_partial_re;
reg signed [17:0] write_partial_im;

always @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
        write_re              <= 14'd0;
        write_im              <= 14'd0;
        write_subband         <= 6'd0;
        write_position        <= 6'd0;
        write_frame_start     <= 1'b0;
        write_history_address <= 8'd0;
        write_half            <= 1'b0;
        write_partial_re      <= 18'sd0;
        write_partial_im      <= 18'sd0;
    end else begin
        write_re              <= current_re;
        write_im              <= current_im;
        write_subband         <= state_subband;
        write_position        <= state_position;
        write_frame_start     <= state_frame_start;
        write_history_address <= state_history_address;
        write_half            <= state_half;
        write_partial_re      <= partial_re;
        write_partial_im      <= partial_im;
    end
end

wire final_clk;

bdet_clock_gate u_final_gate (
    .clk(clk),
    .enable(stage[10]),
    .test_enable(scan_en),
    .gated_clk(final_clk)
);

always @(posedge final_clk or negedge rst_n) begin
    if (!rst_n) begin
        final_re          <= 14'd0;
        final_im          <= 14'd0;
        final_subband     <= 6'd0;
        final_position    <= 6'd0;
        final_frame_start <= 1'b0;
    end else begin
        final_re          <= write_re;
        final_im          <= write_im;
        final_subband     <= write_subband;
        final_position    <= write_position;
        final_frame_start <= write_frame_start;
    end
end

// RUNNING SUM
always @(posedge final_clk or negedge rst_n) begin
    if (!rst_n) begin
        sum_re <= 18'sd0;
        sum_im <= 18'sd0;
    end else begin
        sum_re <= write_partial_re + product_re;
        sum_im <= write_partial_im + product_im;
    end
end

// MAGNITUDE
reg [17:0] absolute_re;
reg [17:0] absolute_im;
reg [17:0] larger;
reg [17:0] smaller;
wire       absolute_clk;
wire       compare_clk;
wire       magnitude_clk;

bdet_clock_gate u_absolute_gate (
    .clk(clk),
    .enable(stage[11]),
    .test_enable(scan_en),
    .gated_clk(absolute_clk)
);

always @(posedge absolute_clk or negedge rst_n) begin
    if (!rst_n) begin
        absolute_re <= 18'd0;
        absolute_im <= 18'd0;
    end else begin
        absolute_re <= sum_re[17] ? -sum_re : sum_re;
        absolute_im <= sum_im[17] ? -sum_im : sum_im;
    end
end

bdet_clock_gate u_compare_gate (
    .clk(clk),
    .enable(stage[12]),
    .test_enable(scan_en),
    .gated_clk(compare_clk)
);

always @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
        larger  <= 18'd0;
        smaller <= 18'd0;
    end else begin
        larger  <= (absolute_re > absolute_im) ? absolute_re : absolute_im;
        smaller <= (absolute_re > absolute_im) ? absolute_im : absolute_re;
    end
end

wire [19:0] magnitude_sum = {1'b0, larger, 1'b0} + {2'b00, smaller} + 20'd8;

bdet_clock_gate u_magnitude_gate (
    .clk(clk),
    .enable(stage[13]),
    .test_enable(scan_en),
    .gated_clk(magnitude_clk)
);

always @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
        mag             <= 12'd0;
        mag_subband     <= 6'd0;
        mag_position    <= 6'd0;
        mag_frame_start <= 1'b0;
    end else begin
        mag             <= (magnitude_sum[19:16] == 4'd0) ? magnitude_sum[15:4] : 12'hfff;
        mag_subband     <= final_subband;
        mag_position    <= final_position;
        mag_frame_start <= final_frame_start;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        mag_valid <= 1'b0;
    end else if (restart) begin
        mag_valid <= 1'b0;
    end else begin
        mag_valid <= stage[13];
    end
end

// ITEM SPACING
always @(posedge clk) begin
    if (rst_n) begin
        assert (!(bin_valid && (stage[1] || stage[2] || stage[3])))
            else $error("bdet_correlator: items closer than four cycles");
    end
end

endmodule
