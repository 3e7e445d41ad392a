// Access and pin transition counter bound to every SRAM macro of a simulation.
`timescale 1ns/1ps

module bdet_sram_count #(
    parameter ADDR_BITS = 8,
    parameter WIDTH = 64
) (
    input wire                 A_CLK,
    input wire                 A_MEN,
    input wire                 A_WEN,
    input wire                 A_REN,
    input wire [ADDR_BITS-1:0] A_ADDR,
    input wire [WIDTH-1:0]     A_DIN,
    input wire [WIDTH-1:0]     A_BM,
    input wire                 A_BIST_CLK,
    input wire                 A_BIST_EN,
    input wire                 A_BIST_MEN,
    input wire                 A_BIST_WEN,
    input wire                 A_BIST_REN,
    input wire [ADDR_BITS-1:0] A_BIST_ADDR,
    input wire [WIDTH-1:0]     A_BIST_DIN,
    input wire [WIDTH-1:0]     A_BIST_BM
);

// SETTLED PIN VALUES
// Every pin is sampled at the falling clock edge, halfway between the edges that change
// it, so that a rising edge counts the state that it clocks and no pin counts twice.
localparam PINS = 8;
localparam BITS = 2 * ADDR_BITS + 4 * WIDTH + 7;

function automatic [BITS-1:0] pin_word();
    return {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM,
            A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};
endfunction

// Bus widths in the order of pin_word, and whether each follows A_MEN or A_BIST_MEN.
int bus_width [0:12];
bit bus_bist [0:12];
string bus_name [0:12];

initial begin
    bus_name = '{"A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM",
                 "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM"};
    bus_width = '{1, 1, 1, ADDR_BITS, WIDTH, WIDTH, 1, 1, 1, 1, ADDR_BITS, WIDTH, WIDTH};
    bus_bist = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1};
end

// COUNTS
// rises and falls of each bus, split by its enable after the change
longint unsigned rises [0:12][0:1];
longint unsigned falls [0:12][0:1];
longint unsigned edges [0:7];           // A_CLK rising, by {A_MEN, A_WEN, A_REN}
longint unsigned bist_edges [0:7];      // A_BIST_CLK rising, by {A_BIST_MEN, A_BIST_WEN, A_BIST_REN}
longint unsigned unknown_edges;
reg [BITS-1:0] settled;
reg [2:0]      bist_state;
reg            sampled;

initial begin
    sampled = 1'b0;
    unknown_edges = 0;
    foreach (edges[i]) begin
        edges[i] = 0;
        bist_edges[i] = 0;
    end
    foreach (rises[i, j]) begin
        rises[i][j] = 0;
        falls[i][j] = 0;
    end
end

always @(negedge A_CLK) begin
    automatic reg [BITS-1:0] now = pin_word();
    automatic int position = BITS;

    if (sampled && !$isunknown(now) && !$isunknown(settled)) begin
        for (int bus = 0; bus < 13; bus++) begin
            automatic int enable = bus_bist[bus] ? int'(A_BIST_MEN) : int'(A_MEN);
            for (int bit_index = 0; bit_index < bus_width[bus]; bit_index++) begin
                position--;
                if (now[position] & ~settled[position]) rises[bus][enable]++;
                if (~now[position] & settled[position]) falls[bus][enable]++;
            end
        end
    end
    settled = now;
    bist_state = {A_BIST_MEN, A_BIST_WEN, A_BIST_REN};
    sampled = 1'b1;
end

always @(posedge A_CLK) begin
    if (!sampled || $isunknown(settled[BITS-1 -: 3])) unknown_edges++;
    else edges[settled[BITS-1 -: 3]]++;
end

always @(posedge A_BIST_CLK) begin
    if (!sampled || $isunknown(bist_state)) unknown_edges++;
    else bist_edges[bist_state]++;
end

// REPORT
final begin
    $write("SRAM_COUNT %m time_ns %.4f unknown_edges %0d edges", $realtime, unknown_edges);
    foreach (edges[i]) $write(" %0d", edges[i]);
    $write(" bist_edges");
    foreach (bist_edges[i]) $write(" %0d", bist_edges[i]);
    for (int bus = 0; bus < 13; bus++)
        $write(" %s %0d %0d %0d %0d", bus_name[bus], rises[bus][0], falls[bus][0], rises[bus][1], falls[bus][1]);
    $write("\n");
end

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist bdet_sram_count #(.ADDR_BITS(8), .WIDTH(32)) sram_count (.*);
bind RM_IHPSG13_1P_256x48_c2_bm_bist bdet_sram_count #(.ADDR_BITS(8), .WIDTH(48)) sram_count (.*);
bind RM_IHPSG13_1P_256x64_c2_bm_bist bdet_sram_count #(.ADDR_BITS(8), .WIDTH(64)) sram_count (.*);
bind RM_IHPSG13_1P_64x64_c2_bm_bist bdet_sram_count #(.ADDR_BITS(6), .WIDTH(64)) sram_count (.*);
