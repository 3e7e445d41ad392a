// Partial-magnitude store: four 256x48 SRAMs with the combiner's read schedule.
module bdet_magnitude_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         restart,
    input  wire         clear_enable,       // restart, but low in reset and the cycle after it
    input  wire         scan_en,
    input  wire         hold,

    input  wire         mag_valid,
    input  wire [11:0]  mag,
    input  wire [5:0]   mag_subband,
    input  wire [5:0]   mag_position,
    input  wire         mag_frame_start,

    output wire         subband_read,       // first read of the item's subband
    output reg  [5:0]   subband,            // combiner subband k, held until the next item
    output reg          initial_pass,       // time step -1, whose data are all zero
    output reg          entry_shift,        // entries of the current time step
    output reg          entry_prefetch,     // entries of the next time step's diagonal
    output wire [95:0]  entry_data,         // lag L at bits [12L +: 12]

    input  wire         sweep,
    input  wire [7:0]   sweep_address,
    input  wire         bist_mode,
    input  wire [3:0]   bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    input  wire [7:0]   bist_address,
    input  wire [63:0]  bist_data,
    input  wire [63:0]  bist_mask,
    input  wire [2:0]   bist_select,        // read-back select, partial magnitudes 0 to 3 at 3 to 6
    output wire [47:0]  bist_read_data      // the selected SRAM's read data, for the read-back
);

// ITEM REGISTERS
// Items come at least four cycles apart, so these hold through the whole
// access schedule (offsets 1 to 4).
reg [11:0] item_mag;
reg [5:0]  item_subband;
reg [8:0]  frame;                 // frame of the item, modulo 512
reg        first_frame;
reg [4:1]  item_stage;            // item one to four cycles old

wire item_clk;

bdet_clock_gate u_item_gate (
    .clk(clk),
    .enable(mag_valid),
    .test_enable(scan_en),
    .gated_clk(item_clk)
);

always @(posedge item_clk or negedge rst_n) begin
    if (!rst_n) begin
        item_mag <= 12'd0;
        item_subband <= 6'd0;
        subband <= 6'd0;
    end else begin
        item_mag <= mag;
        item_subband <= mag_subband;
        subband <= mag_position;
    end
end

// The first frame after a restart becomes frame 0, whose combiner pass is time step -1.
// The frame registers stay on clk because their reset values are not zero. A simulation
// that starts with rst_n already low resets registers only at clock edges, which a closed
// gate never gives.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        frame <= 9'h1ff;
        first_frame <= 1'b1;
        initial_pass <= 1'b1;
    end else if (restart) begin
        frame <= 9'h1ff;
        first_frame <= 1'b1;
        initial_pass <= 1'b1;
    end else if (mag_valid && mag_frame_start) begin
        frame <= frame + 9'd1;
        first_frame <= 1'b0;
        initial_pass <= first_frame;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        item_stage <= 4'd0;
    end else if (restart) begin
        item_stage <= 4'd0;
    end else begin
        item_stage <= {item_stage[3:1], mag_valid};
    end
end

// ADDRESSES
// Time step n = f - 1 is read and time step f is written.
wire [8:0] step = frame - 9'd1;
wire [7:0] normal_address = {step[2:1], subband + step[8:3]};
wire [7:0] prefetch_address = {frame[2:1], subband + frame[8:3]};
wire [7:0] write_address_next = {frame[2:1], item_subband + frame[8:3]};
wire       prefetch_slot = (subband >= 6'd57);

// READ AND WRITE SCHEDULE
// Offset 2 reads the two words of time step n, offset 3 the next time step's
// words in slots 57 to 63, offset 4 writes the new magnitude. The offsets are
// distinct modulo 4, so no two items meet on a macro at any spacing.
reg        read_even;
reg        read_odd;
reg [7:0]  read_address_even;
reg [7:0]  read_address_odd;
reg [3:0]  write_select;
reg [7:0]  write_address;
reg [1:0]  write_position;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        read_even <= 1'b0;
        read_odd <= 1'b0;
        write_select <= 4'd0;
        entry_shift <= 1'b0;
        entry_prefetch <= 1'b0;
    end else if (restart) begin
        read_even <= 1'b0;
        read_odd <= 1'b0;
        write_select <= 4'd0;
        entry_shift <= 1'b0;
        entry_prefetch <= 1'b0;
    end else begin
        read_even <= (item_stage[1] & ~step[0]) | (item_stage[2] & prefetch_slot & ~frame[0]);
        read_odd <= (item_stage[1] & step[0]) | (item_stage[2] & prefetch_slot & frame[0]);
        write_select[0] <= item_stage[3] & ~frame[0] & ~frame[5];
        write_select[1] <= item_stage[3] & frame[0] & ~frame[5];
        write_select[2] <= item_stage[3] & ~frame[0] & frame[5];
        write_select[3] <= item_stage[3] & frame[0] & frame[5];
        entry_shift <= item_stage[3];
        entry_prefetch <= item_stage[4] & prefetch_slot;
    end
end

// Each address register loads for the normal read of its parity or, one cycle
// later, for the prefetch read.
wire read_address_odd_load = item_stage[1] ? step[0] : (item_stage[2] & frame[0]);
wire read_address_even_load = item_stage[1] ? ~step[0] : (item_stage[2] & ~frame[0]);
wire read_address_odd_clk;
wire read_address_even_clk;

bdet_clock_gate u_read_address_odd_gate (
    .clk(clk),
    .enable(read_address_odd_load),
    .test_enable(scan_en),
    .gated_clk(read_address_odd_clk)
);

bdet_clock_gate u_read_address_even_gate (
    .clk(clk),
    .enable(read_address_even_load),
    .test_enable(scan_en),
    .gated_clk(read_address_even_clk)
);

always @(posedge read_address_odd_clk or negedge rst_n) begin
    if (!rst_n) begin
        read_address_odd <= 8'd0;
    end else if (item_stage[1]) begin
        read_address_odd <= normal_address;
    end else begin
        read_address_odd <= prefetch_address;
    end
end

always @(posedge read_address_even_clk or negedge rst_n) begin
    if (!rst_n) begin
        read_address_even <= 8'd0;
    end else if (item_stage[1]) begin
        read_address_even <= normal_address;
    end else begin
        read_address_even <= prefetch_address;
    end
end

wire write_clk;

bdet_clock_gate u_write_gate (
    .clk(clk),
    .enable(item_stage[3]),
    .test_enable(scan_en),
    .gated_clk(write_clk)
);

always @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
        write_address <= 8'd0;
        write_position <= 2'd0;
    end else begin
        write_address <= write_address_next;
        write_position <= frame[4:3];
    end
end

assign subband_read = item_stage[2] & ~hold;

wire [47:0] write_data = {4{item_mag}};
wire [47:0] write_mask = {
    {12{write_position == 2'd3}},
    {12{write_position == 2'd2}},
    {12{write_position == 2'd1}},
    {12{write_position == 2'd0}}
};

// SRAMS
// Macros 0 and 2 hold even time steps, 1 and 3 odd ones; 2 and 3 hold q = 4..7.
wire [191:0] read_data;

genvar macro;
generate
    for (macro = 0; macro < 4; macro = macro + 1) begin : g_macro
        wire       read_request = (macro % 2 == 1 ? read_odd : read_even) & ~hold;
        wire [7:0] read_address = macro % 2 == 1 ? read_address_odd : read_address_even;

        bdet_sram #(
            .DEPTH(256),
            .WIDTH(48),
            .ADDR_BITS(8)
        ) u_sram (
            .clk(clk),
            .rst_n(rst_n),
            .scan_en(scan_en),
            .read(read_request),
            .read_address(read_address),
            .write(write_select[macro] & ~hold),
            .write_address(write_address),
            .write_data(write_data),
            .write_mask(write_mask),
            .read_data(read_data[48*macro +: 48]),
            .sweep(sweep),
            .sweep_address(sweep_address),
            .bist_mode(bist_mode),
            .bist_men(bist_men[macro]),
            .bist_wen(bist_wen),
            .bist_ren(bist_ren),
            .bist_address(bist_address),
            .bist_data(bist_data[47:0]),
            .bist_mask(bist_mask[47:0])
        );
    end
endgenerate

// BIST READ-BACK SELECT
// The read-back chooses among the four SRAMs here, beside their pins, so that one bus of
// 48 wires leaves the combiner band for the BIST unit in place of four. The select keeps
// its own module border in synthesis, so that its cells stay in this unit.
bdet_bist_select u_bist_select (
    .select(bist_select),
    .read_data(read_data),
    .selected(bist_read_data)
);

// ENTRY ROTATION
// One rotator serves both reads: time step n in the cycle of entry_shift,
// time step n+1 in the cycle of entry_prefetch. Lag L sits at q = (q(t) - L) mod 8.
reg       rotate_parity;
reg [2:0] rotate_segment;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        rotate_parity <= 1'b0;
        rotate_segment <= 3'd0;
    end else if (item_stage[3]) begin
        rotate_parity <= step[0];
        rotate_segment <= step[5:3];
    end else if (item_stage[4]) begin
        rotate_parity <= frame[0];
        rotate_segment <= frame[5:3];
    end
end

wire [95:0] segment_entries = rotate_parity ?
    {read_data[191:144], read_data[95:48]} :
    {read_data[143:96], read_data[47:0]};

genvar lag;
generate
    for (lag = 0; lag < 8; lag = lag + 1) begin : g_rotate
        wire [2:0] segment = rotate_segment - lag;
        assign entry_data[12*lag +: 12] = segment_entries[12*segment +: 12];
    end
endgenerate

endmodule
