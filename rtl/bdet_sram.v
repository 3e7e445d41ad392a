// Single-port SRAM with registered read data, clearing sweep and test port.
module bdet_sram #(
    parameter DEPTH = 256,
    parameter WIDTH = 64,
    parameter ADDR_BITS = 8,
    parameter GATED_READ = 1       // 0 for a macro that reads in most cycles
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 read,            // read request
    input  wire [ADDR_BITS-1:0] read_address,
    input  wire                 write,           // write request
    input  wire [ADDR_BITS-1:0] write_address,
    input  wire [WIDTH-1:0]     write_data,
    input  wire [WIDTH-1:0]     write_mask,      // 1 writes the bit
    output reg  [WIDTH-1:0]     read_data,       // two cycles after the request

    input  wire                 sweep,           // write zeros at sweep_address
    input  wire [ADDR_BITS-1:0] sweep_address,

    input  wire                 bist_mode,       // drives A_BIST_EN
    input  wire                 bist_men,
    input  wire                 bist_wen,
    input  wire                 bist_ren,
    input  wire [ADDR_BITS-1:0] bist_address,
    input  wire [WIDTH-1:0]     bist_data,
    input  wire [WIDTH-1:0]     bist_mask
);

// FUNCTIONAL PORT
wire                 memory_enable = read | write | sweep;
wire                 write_enable  = write | sweep;
wire [ADDR_BITS-1:0] address       = sweep ? sweep_address : (write ? write_address : read_address);
wire [WIDTH-1:0]     data_in       = sweep ? {WIDTH{1'b0}} : write_data;
wire [WIDTH-1:0]     mask          = sweep ? {WIDTH{1'b1}} : write_mask;
wire [WIDTH-1:0]     data_out;

// READ DATA REGISTER
reg read_pending;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        read_pending <= 1'b0;
    end else begin
        read_pending <= bist_mode ? (bist_men & bist_ren) : read;
    end
end

generate
    if (GATED_READ) begin : g_gated_read
        wire read_clk;

        bdet_clock_gate u_read_gate (
            .clk(clk),
            .enable(read_pending),
            .test_enable(scan_en),
            .gated_clk(read_clk)
        );

        always @(posedge read_clk or negedge rst_n) begin
            if (!rst_n) begin
                read_data <= {WIDTH{1'b0}};
            end else begin
                read_data <= data_out;
            end
        end
    end else begin : g_free_read
        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_data <= {WIDTH{1'b0}};
            end else if (read_pending) begin
                read_data <= data_out;
            end
        end
    end
endgenerate

// MACRO
generate
    if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
        RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
            .A_CLK(clk), .A_MEN(memory_enable), .A_WEN(write_enable), .A_REN(read),
            .A_ADDR(address), .A_DIN(data_in), .A_DLY(1'b1), .A_DOUT(data_out), .A_BM(mask),
            .A_BIST_CLK(clk), .A_BIST_EN(bist_mode), .A_BIST_MEN(bist_men),
            .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_address),
            .A_BIST_DIN(bist_data), .A_BIST_BM(bist_mask)
        );
    end else if (DEPTH == 256 && WIDTH == 48) begin : g_256x48
        RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
            .A_CLK(clk), .A_MEN(memory_enable), .A_WEN(write_enable), .A_REN(read),
            .A_ADDR(address), .A_DIN(data_in), .A_DLY(1'b1), .A_DOUT(data_out), .A_BM(mask),
            .A_BIST_CLK(clk), .A_BIST_EN(bist_mode), .A_BIST_MEN(bist_men),
            .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_address),
            .A_BIST_DIN(bist_data), .A_BIST_BM(bist_mask)
        );
    end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
        RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
            .A_CLK(clk), .A_MEN(memory_enable), .A_WEN(write_enable), .A_REN(read),
            .A_ADDR(address), .A_DIN(data_in), .A_DLY(1'b1), .A_DOUT(data_out), .A_BM(mask),
            .A_BIST_CLK(clk), .A_BIST_EN(bist_mode), .A_BIST_MEN(bist_men),
            .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_address),
            .A_BIST_DIN(bist_data), .A_BIST_BM(bist_mask)
        );
    end else begin : g_64x64
        RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
            .A_CLK(clk), .A_MEN(memory_enable), .A_WEN(write_enable), .A_REN(read),
            .A_ADDR(address), .A_DIN(data_in), .A_DLY(1'b1), .A_DOUT(data_out), .A_BM(mask),
            .A_BIST_CLK(clk), .A_BIST_EN(bist_mode), .A_BIST_MEN(bist_men),
            .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_address),
            .A_BIST_DIN(bist_data), .A_BIST_BM(bist_mask)
        );
    end
endgenerate

// ACCESS RULES
// One request a cycle, no functional access in the cycle before, of and after an A_BIST_EN
// change, and the test memory enable low whenever A_BIST_EN is.
reg bist_mode_last;
reg functional_last;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        bist_mode_last  <= 1'b0;
        functional_last <= 1'b0;
    end else begin
        bist_mode_last  <= bist_mode;
        functional_last <= memory_enable;
    end
end

always @(posedge clk) begin
    if (rst_n) begin
        assert ((read + write + sweep) <= 1)
            else $error("bdet_sram: two requests in one cycle");
        assert (!(bist_mode != bist_mode_last && (memory_enable || functional_last)))
            else $error("bdet_sram: functional access next to an A_BIST_EN change");
        assert (!(bist_mode && memory_enable))
            else $error("bdet_sram: functional access in test mode");
        assert (!(bist_mode != bist_mode_last && bist_men))
            else $error("bdet_sram: test access next to an A_BIST_EN change");
        assert (bist_mode || !bist_men)
            else $error("bdet_sram: test memory enable high outside a session");
    end
end

endmodule
