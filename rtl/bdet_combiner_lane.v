// One combiner lane: four drift tracks summed in turn, largest kept.
module bdet_combiner_lane #(
    parameter LANES = 6,
    parameter LANE  = 0
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [767:0] window,          // 64 entries, lag L at entries L*L to L*L+2L
    input  wire [14:0]  offset_valid,    // bit o+7: subband k+o lies in 0..63
    input  wire [3:0]   track_phase,     // one-hot track selected in this cycle
    input  wire         first_sum,       // sum of track 0 in the stage 3 register
    input  wire [1:0]   sum_track,       // track of the sum in the stage 3 register

    output reg  [14:0]  lane_maximum,
    output reg  [1:0]   lane_track
);

localparam TRACKS = 4 * LANES;

// Offset of track t at lag L in subbands. The numerator is negative for the
// upper half of the tracks and Verilog division truncates, so the floor is taken by hand.
function integer track_offset;
    input integer tracks;
    input integer track;
    input integer lag;
    integer numerator;
    integer denominator;
    begin
        numerator = 2 * lag * (tracks - 1 - 2 * track) + (tracks - 1);
        denominator = 2 * (tracks - 1);
        if (numerator >= 0) begin
            track_offset = numerator / denominator;
        end else begin
            track_offset = -((denominator - 1 - numerator) / denominator);
        end
    end
endfunction

// ENTRY SELECT
// Only the window positions that this lane's four tracks reach get a term,
// and a position outside subbands 0..63 is never selected.
wire [95:0] selected;

genvar lag;
genvar position;
generate
    for (lag = 0; lag < 8; lag = lag + 1) begin : g_lag
        wire [12*(2*lag+1)-1:0] terms;
        wire [12*(2*lag+2)-1:0] merged;

        assign merged[11:0] = 12'd0;

        for (position = 0; position < 2 * lag + 1; position = position + 1) begin : g_position
            localparam integer OFFSET = position - lag;
            localparam [3:0] USES = {
                track_offset(TRACKS, 4 * LANE + 3, lag) == OFFSET,
                track_offset(TRACKS, 4 * LANE + 2, lag) == OFFSET,
                track_offset(TRACKS, 4 * LANE + 1, lag) == OFFSET,
                track_offset(TRACKS, 4 * LANE + 0, lag) == OFFSET
            };

            if (USES != 4'd0) begin : g_term
                wire select = offset_valid[OFFSET + 7] & (|(track_phase & USES));
                assign terms[12*position +: 12] = {12{select}} & window[12*(lag*lag+position) +: 12];
            end else begin : g_none
                assign terms[12*position +: 12] = 12'd0;
            end

            assign merged[12*(position+1) +: 12] = merged[12*position +: 12] | terms[12*position +: 12];
        end

        assign selected[12*lag +: 12] = merged[12*(2*lag+1) +: 12];
    end
endgenerate

// ADDER TREE
reg [12:0] pair_sum [0:3];
reg [13:0] quad_sum [0:1];
reg [14:0] track_sum;

integer index;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        for (index = 0; index < 4; index = index + 1) begin
            pair_sum[index] <= 13'd0;
        end
    end else begin
        for (index = 0; index < 4; index = index + 1) begin
            pair_sum[index] <= selected[24*index +: 12] + selected[24*index+12 +: 12];
        end
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        quad_sum[0] <= 14'd0;
        quad_sum[1] <= 14'd0;
    end else begin
        quad_sum[0] <= pair_sum[0] + pair_sum[1];
        quad_sum[1] <= pair_sum[2] + pair_sum[3];
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        track_sum <= 15'd0;
    end else begin
        track_sum <= quad_sum[0] + quad_sum[1];
    end
end

// LANE MAXIMUM
// Tracks arrive in rising order, so a strict comparison keeps the lowest on a tie.
// Between items the sums are zero and leave the maximum alone.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        lane_maximum <= 15'd0;
        lane_track <= 2'd0;
    end else if (first_sum || track_sum > lane_maximum) begin
        lane_maximum <= track_sum;
        lane_track <= sum_track;
    end
end

endmodule
