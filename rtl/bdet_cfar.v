// Two-dimensional cell-averaging CFAR over sixteen rows of combiner metrics.
module bdet_cfar (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        restart,
    input  wire        clear_enable,      // restart, but low in reset and the cycle after it
    input  wire        hold,
    input  wire        scan_en,

    input  wire        metric_valid,
    input  wire [14:0] metric,
    input  wire [5:0]  metric_track,
    input  wire [5:0]  metric_subband,
    input  wire        metric_row_start,

    input  wire        detect_enable,
    input  wire        report_enable,
    input  wire [7:0]  scale,
    input  wire [9:0]  min_metric,

    input  wire        sweep,
    input  wire [7:0]  sweep_address,
    input  wire        bist_mode,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_address,
    input  wire [63:0] bist_data,
    input  wire [63:0] bist_mask,
    output wire [63:0] cfar_bist_read_data,

    output reg         cell_valid,
    output reg         cell_hit,
    output reg  [9:0]  cell_metric,
    output reg  [5:0]  cell_track,
    output reg  [5:0]  cell_subband,
    output reg  [31:0] cell_row,
    output reg         cell_report_enable,
    output reg         hit_pulse
);

// Decisions trail the input stream by this many items, the earliest at which the
// column sums twelve subbands above the cell are complete.
localparam [5:0] LAG = 6'd19;

// ENTRY OF THE INPUT ITEM
wire [10:0] metric_scaled  = {1'b0, metric[14:5]} + {10'd0, metric[4]};
wire [9:0]  entry_metric   = metric_scaled[10] ? 10'h3ff : metric_scaled[9:0];
wire [15:0] entry          = {entry_metric, metric_track};

// ITEM STAGES
reg [12:1] stage;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage <= 12'd0;
    end else if (restart) begin
        stage <= 12'd0;
    end else begin
        stage <= {stage[11:1], metric_valid};
    end
end

// ROW POSITION AND DECISION START
reg [3:0] row_low;                      // newest row modulo 16
reg       group_ready;                  // a whole group arrived since restart
reg       decision_armed;               // first cell decision has been made

wire [3:0] row_now        = metric_row_start ? row_low + 4'd1 : row_low;
wire       decision_start = (metric_subband == LAG);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        row_low        <= 4'd14;
        group_ready    <= 1'b0;
        decision_armed <= 1'b0;
    end else if (restart) begin
        row_low        <= 4'd14;
        group_ready    <= 1'b0;
        decision_armed <= 1'b0;
    end else if (metric_valid) begin
        row_low <= row_now;
        if (metric_subband[1:0] == 2'd3) begin
            group_ready <= 1'b1;
        end
        if (decision_start) begin
            decision_armed <= 1'b1;
        end
    end
end

// GROUP ASSEMBLY
// Each 16-bit part and the full word load under their own subband decode.
wire assembly_0_load = metric_valid & (metric_subband[1:0] == 2'd0);
wire assembly_1_load = metric_valid & (metric_subband[1:0] == 2'd1);
wire assembly_2_load = metric_valid & (metric_subband[1:0] == 2'd2);
wire group_word_load = metric_valid & (metric_subband[1:0] == 2'd3);

wire assembly_0_clk;
wire assembly_1_clk;
wire assembly_2_clk;
wire group_word_clk;

bdet_clock_gate u_assembly_0_gate (
    .clk(clk),
    .enable(assembly_0_load),
    .test_enable(scan_en),
    .gated_clk(assembly_0_clk)
);

bdet_clock_gate u_assembly_1_gate (
    .clk(clk),
    .enable(assembly_1_load),
    .test_enable(scan_en),
    .gated_clk(assembly_1_clk)
);

bdet_clock_gate u_assembly_2_gate (
    .clk(clk),
    .enable(assembly_2_load),
    .test_enable(scan_en),
    .gated_clk(assembly_2_clk)
);

bdet_clock_gate u_group_word_gate (
    .clk(clk),
    .enable(group_word_load),
    .test_enable(scan_en),
    .gated_clk(group_word_clk)
);

reg [15:0] assembly_0;
reg [15:0] assembly_1;
reg [15:0] assembly_2;
reg [63:0] group_word;

always @(posedge assembly_0_clk or negedge rst_n) begin
    if (!rst_n) begin
        assembly_0 <= 16'd0;
    end else begin
        assembly_0 <= entry;
    end
end

always @(posedge assembly_1_clk or negedge rst_n) begin
    if (!rst_n) begin
        assembly_1 <= 16'd0;
    end else begin
        assembly_1 <= entry;
    end
end

always @(posedge assembly_2_clk or negedge rst_n) begin
    if (!rst_n) begin
        assembly_2 <= 16'd0;
    end else begin
        assembly_2 <= entry;
    end
end

always @(posedge group_word_clk or negedge rst_n) begin
    if (!rst_n) begin
        group_word <= 64'd0;
    end else begin
        group_word <= {entry, assembly_2, assembly_1, assembly_0};
    end
end

// ITEM CONTEXT
// Each context register is reloaded every fourth stage, which the minimum item
// spacing of four cycles allows.
reg       access_enable;
reg [1:0] access_position;
reg [3:0] access_group;
reg [3:0] access_row;
reg [5:0] first_subband;
reg       first_valid;
reg [5:0] middle_subband;
reg       middle_valid;
reg [5:0] last_subband;
reg       last_valid;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        access_enable  <= 1'b0;
        first_valid    <= 1'b0;
        middle_subband <= 6'd0;
        middle_valid   <= 1'b0;
        last_subband   <= 6'd0;
        last_valid     <= 1'b0;
    end else if (restart) begin
        access_enable <= 1'b0;
        first_valid   <= 1'b0;
        middle_valid  <= 1'b0;
        last_valid    <= 1'b0;
    end else begin
        if (metric_valid) begin
            access_enable <= group_ready;
            first_valid   <= decision_armed | decision_start;
        end
        if (stage[4]) begin
            middle_subband <= first_subband;
            middle_valid   <= first_valid;
        end
        if (stage[8]) begin
            last_subband <= middle_subband;
            last_valid   <= middle_valid;
        end
    end
end

// A restart blocks this load without clearing the bank. clear_enable stands in for
// restart here, as the two differ only while metric_valid is still low after reset.
wire context_load = metric_valid & ~clear_enable;
wire context_clk;

bdet_clock_gate u_context_gate (
    .clk(clk),
    .enable(context_load),
    .test_enable(scan_en),
    .gated_clk(context_clk)
);

always @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
        access_position <= 2'd0;
        access_group    <= 4'd0;
        access_row      <= 4'd0;
        first_subband   <= 6'd0;
    end else begin
        access_position <= metric_subband[1:0];
        access_group    <= metric_subband[5:2] - 4'd1;
        access_row      <= (metric_subband[5:2] == 4'd0) ? row_now - 4'd1 : row_now;
        first_subband   <= metric_subband - LAG;
    end
end

// SRAM ACCESSES
// Group g is written once per row and row n - 16 is read before the write for its running
// sums. Group n mod 16 is rebuilt from all fifteen older rows instead, using all sixteen
// steps, so that an upset of a sum or a stored word lasts at most 32 rows.
reg  [1:0] access_slot;

always @(*) begin
    case (1'b1)
        stage[1]: access_slot = 2'd0;
        stage[2]: access_slot = 2'd1;
        stage[3]: access_slot = 2'd2;
        default:  access_slot = 2'd3;
    endcase
end

// Row n - 8 is read last, so the cell under test arrives with the finished sums.
wire       access_active  = access_enable & (|stage[4:1]) & ~hold;
wire [3:0] access_step    = {access_position, access_slot};
wire       access_first   = (access_step == 4'd0);
wire       access_last    = (access_step == 4'd15);
wire       access_rebuild = (access_group == access_row);
wire [3:0] access_age     = access_last ? 4'd8
                          : (access_step == 4'd8) ? 4'd15
                          : (access_step[3:1] == 3'd0) ? {3'd0, access_first & access_rebuild}
                          : access_step;
wire       access_write   = access_active & (access_step == 4'd1);
wire       access_read    = access_active & (access_step != 4'd1) & (access_first | access_last | access_rebuild);
wire [7:0] access_address = {access_row - access_age, access_group};

wire [63:0] read_data;

bdet_sram #(
    .DEPTH(256),
    .WIDTH(64),
    .ADDR_BITS(8),
    .GATED_READ(1)
) u_rows (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read(access_read),
    .read_address(access_address),
    .write(access_write),
    .write_address(access_address),
    .write_data(group_word),
    .write_mask({64{1'b1}}),
    .read_data(read_data),
    .sweep(sweep),
    .sweep_address(sweep_address),
    .bist_mode(bist_mode),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_mask(bist_mask)
);

assign cfar_bist_read_data = read_data;

// RETURN TAGS
reg [1:0] return_read;
reg [1:0] return_first;
reg [1:0] return_last;
reg [1:0] return_rebuild;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        return_read    <= 2'd0;
        return_first   <= 2'd0;
        return_last    <= 2'd0;
        return_rebuild <= 2'd0;
    end else if (restart) begin
        return_read    <= 2'd0;
        return_first   <= 2'd0;
        return_last    <= 2'd0;
        return_rebuild <= 2'd0;
    end else begin
        return_read    <= {return_read[0], access_read};
        return_first   <= {return_first[0], access_active & access_first};
        return_last    <= {return_last[0], access_active & access_last};
        return_rebuild <= {return_rebuild[0], access_rebuild};
    end
end

wire store_move   = return_first[1];
wire rebuild_load = return_last[1] & return_rebuild[1];
wire rebuild_add  = return_read[1] & return_rebuild[1] & ~return_last[1];

// COLUMN STORE
// Stage 15 holds the group being updated and stage 0 the group last finished. The sweep
// moves the store with zeros, which clears it within its first 16 cycles.
reg  [55:0] store_head;                  // stage 0
reg  [55:0] store_body [1:15];
reg  [13:0] accumulator [0:3];
wire [55:0] running_sum;
wire [55:0] rebuilt_sum;

genvar part;
generate
    for (part = 0; part < 4; part = part + 1) begin : g_sum
        assign running_sum[14 * part +: 14] = store_body[15][14 * part +: 14]
                                            + {4'd0, group_word[16 * part + 6 +: 10]}
                                            - {4'd0, read_data[16 * part + 6 +: 10]};
        assign rebuilt_sum[14 * part +: 14] = accumulator[part] + {4'd0, read_data[16 * part + 6 +: 10]};
    end
endgenerate

wire store_body_clk;
wire store_head_clk;
wire accumulator_clk;

bdet_clock_gate u_store_body_gate (
    .clk(clk),
    .enable(store_move | sweep),
    .test_enable(scan_en),
    .gated_clk(store_body_clk)
);

bdet_clock_gate u_store_head_gate (
    .clk(clk),
    .enable(store_move | rebuild_load | sweep),
    .test_enable(scan_en),
    .gated_clk(store_head_clk)
);

bdet_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(rebuild_add),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
);

always @(posedge store_head_clk or negedge rst_n) begin
    if (!rst_n) begin
        store_head <= 56'd0;
    end else if (sweep) begin
        store_head <= 56'd0;
    end else if (rebuild_load) begin
        store_head <= rebuilt_sum;
    end else begin
        store_head <= running_sum;
    end
end

always @(posedge store_body_clk or negedge rst_n) begin : store_shift
    integer index;
    if (!rst_n) begin
        for (index = 1; index < 16; index = index + 1) begin
            store_body[index] <= 56'd0;
        end
    end else begin
        store_body[1] <= store_head;
        for (index = 2; index < 16; index = index + 1) begin
            store_body[index] <= store_body[index - 1];
        end
    end
end

// The first rebuilt read starts from the new group word.
always @(posedge accumulator_clk or negedge rst_n) begin : rebuild_sum
    integer index;
    if (!rst_n) begin
        for (index = 0; index < 4; index = index + 1) begin
            accumulator[index] <= 14'd0;
        end
    end else begin
        for (index = 0; index < 4; index = index + 1) begin
            accumulator[index] <= (return_first[1] ? {4'd0, group_word[16 * index + 6 +: 10]} : accumulator[index])
                                + {4'd0, read_data[16 * index + 6 +: 10]};
        end
    end
end

// CELL GROUP
reg [63:0] cell_group;
wire       cell_group_clk;

bdet_clock_gate u_cell_group_gate (
    .clk(clk),
    .enable(return_last[1]),
    .test_enable(scan_en),
    .gated_clk(cell_group_clk)
);

always @(posedge cell_group_clk or negedge rst_n) begin
    if (!rst_n) begin
        cell_group <= 64'd0;
    end else begin
        cell_group <= read_data;
    end
end

// SLIDING WINDOW
// Position 0 holds the column twelve subbands above the cell under test, position 24
// the one twelve below. The cell line delays the entry of the centre column. The first
// column of a group is taken before the store moves on and the other three after, so
// they come from stages 0 and 1.
wire shift_clk;

bdet_clock_gate u_shift_gate (
    .clk(clk),
    .enable(stage[7]),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
);

reg [13:0] window [0:24];
reg [15:0] cell_line [0:12];

always @(posedge shift_clk or negedge rst_n) begin : window_shift
    integer index;
    if (!rst_n) begin
        for (index = 0; index < 25; index = index + 1) begin
            window[index] <= 14'd0;
        end
        for (index = 0; index < 13; index = index + 1) begin
            cell_line[index] <= 16'd0;
        end
    end else begin
        window[0]    <= (middle_subband[1:0] == 2'd0) ? store_head[13:0] : store_body[1][14 * middle_subband[1:0] +: 14];
        cell_line[0] <= cell_group[16 * middle_subband[1:0] +: 16];
        for (index = 1; index < 25; index = index + 1) begin
            window[index] <= window[index - 1];
        end
        for (index = 1; index < 13; index = index + 1) begin
            cell_line[index] <= cell_line[index - 1];
        end
    end
end

// REFERENCE SUM
// Columns outside 0 to 63 belong to the neighbouring rows of the stream and are
// masked by position.
reg [13:0] reference_column [0:15];
reg [15:0] quarter_sum [0:3];
reg [17:0] reference_sum;

genvar column;
generate
    for (column = 0; column < 8; column = column + 1) begin : g_mask
        localparam [5:0] UPPER_LIMIT = 51 + column;
        localparam [5:0] LOWER_LIMIT = 5 + column;
        always @(*) begin
            reference_column[column]     = (middle_subband <= UPPER_LIMIT) ? window[column] : 14'd0;
            reference_column[column + 8] = (middle_subband >= LOWER_LIMIT) ? window[column + 17] : 14'd0;
        end
    end
endgenerate

wire quarter_clk;
wire reference_clk;

bdet_clock_gate u_quarter_gate (
    .clk(clk),
    .enable(stage[8]),
    .test_enable(scan_en),
    .gated_clk(quarter_clk)
);

bdet_clock_gate u_reference_gate (
    .clk(clk),
    .enable(stage[9]),
    .test_enable(scan_en),
    .gated_clk(reference_clk)
);

always @(posedge quarter_clk or negedge rst_n) begin : quarter_add
    integer index;
    if (!rst_n) begin
        for (index = 0; index < 4; index = index + 1) begin
            quarter_sum[index] <= 16'd0;
        end
    end else begin
        for (index = 0; index < 4; index = index + 1) begin
            quarter_sum[index] <= {2'd0, reference_column[4 * index]}
                                + {2'd0, reference_column[4 * index + 1]}
                                + {2'd0, reference_column[4 * index + 2]}
                                + {2'd0, reference_column[4 * index + 3]};
        end
    end
end

always @(posedge reference_clk or negedge rst_n) begin
    if (!rst_n) begin
        reference_sum <= 18'd0;
    end else begin
        reference_sum <= {2'd0, quarter_sum[0]} + {2'd0, quarter_sum[1]}
                       + {2'd0, quarter_sum[2]} + {2'd0, quarter_sum[3]};
    end
end

// ROW CONFIGURATION
// The shadow values are taken at the decision of cell 0 and held for the row.
reg        row_detect_enable;
reg        row_report_enable;
reg [7:0]  row_scale;
reg [9:0]  row_min_metric;

wire       row_first             = (last_subband == 6'd0);
wire       current_detect_enable = row_first ? detect_enable : row_detect_enable;
wire       current_report_enable = row_first ? report_enable : row_report_enable;
wire [7:0] current_scale         = row_first ? scale : row_scale;
wire [9:0] current_min_metric    = row_first ? min_metric : row_min_metric;

wire row_load = stage[10] & last_valid & row_first;
wire row_clk;

bdet_clock_gate u_row_gate (
    .clk(clk),
    .enable(row_load),
    .test_enable(scan_en),
    .gated_clk(row_clk)
);

always @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
        row_detect_enable <= 1'b0;
        row_report_enable <= 1'b0;
        row_scale         <= 8'd0;
        row_min_metric    <= 10'd0;
    end else begin
        row_detect_enable <= detect_enable;
        row_report_enable <= report_enable;
        row_scale         <= scale;
        row_min_metric    <= min_metric;
    end
end

// THRESHOLD TEST
// 16 * m * N >= scale * R with N = 16 * count, so both sides drop a factor of 16.
wire [15:0] cell_entry = cell_line[12];
wire [3:0]  left_count  = (last_subband >= 6'd12) ? 4'd8 : ((last_subband >= 6'd4) ? last_subband[3:0] - 4'd4 : 4'd0);
wire [3:0]  right_count = (last_subband <= 6'd51) ? 4'd8 : ((last_subband <= 6'd59) ? 4'd11 - last_subband[3:0] : 4'd0);

reg [21:0] product_low;
reg [21:0] product_high;
reg [9:0]  test_metric;
reg [4:0]  test_count;
reg [5:0]  test_track;
reg        test_minimum;
reg        test_detect;
reg        test_report;
reg [25:0] threshold;
reg [14:0] level;
reg [9:0]  final_metric;
reg [5:0]  final_track;
reg        final_minimum;
reg        final_detect;
reg        final_report;

wire test_clk;
wire final_clk;

bdet_clock_gate u_test_gate (
    .clk(clk),
    .enable(stage[10]),
    .test_enable(scan_en),
    .gated_clk(test_clk)
);

bdet_clock_gate u_final_gate (
    .clk(clk),
    .enable(stage[11]),
    .test_enable(scan_en),
    .gated_clk(final_clk)
);

always @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
        product_low  <= 22'd0;
        product_high <= 22'd0;
        test_metric  <= 10'd0;
        test_count   <= 5'd0;
        test_track   <= 6'd0;
        test_minimum <= 1'b0;
        test_detect  <= 1'b0;
        test_report  <= 1'b0;
    end else begin
        product_low  <= reference_sum * current_scale[3:0];
        product_high <= reference_sum * current_scale[7:4];
        test_metric  <= cell_entry[15:6];
        test_track   <= cell_entry[5:0];
        test_count   <= {1'b0, left_count} + {1'b0, right_count};
        test_minimum <= (cell_entry[15:6] >= current_min_metric);
        test_detect  <= current_detect_enable;
        test_report  <= current_report_enable;
    end
end

always @(posedge final_clk or negedge rst_n) begin
    if (!rst_n) begin
        threshold     <= 26'd0;
        level         <= 15'd0;
        final_metric  <= 10'd0;
        final_track   <= 6'd0;
        final_minimum <= 1'b0;
        final_detect  <= 1'b0;
        final_report  <= 1'b0;
    end else begin
        threshold     <= {4'd0, product_low} + {product_high, 4'd0};
        level         <= test_metric * test_count;
        final_metric  <= test_metric;
        final_track   <= test_track;
        final_minimum <= test_minimum;
        final_detect  <= test_detect;
        final_report  <= test_report;
    end
end

// DECISION OUTPUT
// Hits stay off until the newest row reaches 84, which is cell row 76.
reg         warm;
wire [31:0] next_row  = cell_row + 32'd1;
wire        next_warm = warm | (row_first & (next_row == 32'd76));
wire        decision  = stage[12] & last_valid;
wire        hit       = final_detect & final_minimum & next_warm & ({4'd0, level, 8'd0} >= {1'b0, threshold});

// cell_row stays on clk because its reset value is not zero. A simulation that starts
// with rst_n already low resets registers only at clock edges, which a closed gate never gives.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        cell_valid <= 1'b0;
        hit_pulse  <= 1'b0;
        cell_row   <= 32'hffff_fff6;
        warm       <= 1'b0;
    end else if (restart) begin
        cell_valid <= 1'b0;
        hit_pulse  <= 1'b0;
        cell_row   <= 32'hffff_fff6;
        warm       <= 1'b0;
    end else begin
        cell_valid <= decision;
        hit_pulse  <= decision & hit;
        if (decision) begin
            warm <= next_warm;
            if (row_first) begin
                cell_row <= next_row;
            end
        end
    end
end

// CELL OUTPUT
wire cell_clk;

bdet_clock_gate u_cell_gate (
    .clk(clk),
    .enable(decision),
    .test_enable(scan_en),
    .gated_clk(cell_clk)
);

always @(posedge cell_clk or negedge rst_n) begin
    if (!rst_n) begin
        cell_hit           <= 1'b0;
        cell_metric        <= 10'd0;
        cell_track         <= 6'd0;
        cell_subband       <= 6'd0;
        cell_report_enable <= 1'b0;
    end else begin
        cell_hit           <= hit;
        cell_metric        <= final_metric;
        cell_track         <= final_track;
        cell_subband       <= last_subband;
        cell_report_enable <= final_report;
    end
end

endmodule
