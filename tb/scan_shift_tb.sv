`timescale 1ns/1ps

module scan_shift_tb;

localparam int CHAINS = 8;
localparam real HALF_PERIOD = 10.0;        // 50 MHz shift clock
localparam int PAD = 64;                   // extra cycles in every pattern beyond the longest chain
localparam int REPORTED_ERRORS = 10;

typedef enum int {ZEROS, MARKER, ONES, ALTERNATING, RANDOM, TAIL} pattern_t;

// CLOCKS AND PORTS
logic clk = 1'b0;
logic axil_clk = 1'b0;

always #(HALF_PERIOD) clk = ~clk;
always #(HALF_PERIOD) axil_clk = ~axil_clk;

logic [7:0] scan_in = 8'd0;
wire  [7:0] scan_out;

wire        s_axis_tready;
wire [63:0] m_axis_tdata;
wire        m_axis_tvalid;
wire        s_axil_awready;
wire        s_axil_wready;
wire  [1:0] s_axil_bresp;
wire        s_axil_bvalid;
wire        s_axil_arready;
wire [31:0] s_axil_rdata;
wire  [1:0] s_axil_rresp;
wire        s_axil_rvalid;
wire [63:0] bist_dout;

bdet dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (1'b1),
    .axil_rst_n     (1'b1),
    .s_axis_tdata   (32'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  (8'd0),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .bist_en        (1'b0),
    .bist_men       (8'd0),
    .bist_wen       (1'b0),
    .bist_ren       (1'b0),
    .bist_addr      (8'd0),
    .bist_din       (64'd0),
    .bist_bm        (64'd0),
    .bist_sel       (3'd0),
    .bist_dout      (bist_dout),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
);

// PATTERN STREAM
// Every pattern is longer than the longest chain, so each one passes through every flop.
// The tail of zeros pushes the last random bits out to scan_out.
int pattern_length;
int total_cycles;
logic [CHAINS-1:0] driven [];
bit [30:0] prbs [CHAINS];

function automatic pattern_t pattern_at(int cycle);
    return pattern_t'(cycle / pattern_length);
endfunction

function automatic logic [CHAINS-1:0] next_bits(int cycle);
    logic [CHAINS-1:0] bits;
    int offset;
    offset = cycle % pattern_length;
    for (int chain = 0; chain < CHAINS; chain++) begin
        case (pattern_at(cycle))
            ZEROS:       bits[chain] = 1'b0;
            MARKER:      bits[chain] = (offset == 0);
            ONES:        bits[chain] = 1'b1;
            ALTERNATING: bits[chain] = offset[0] ^ chain[0];
            RANDOM: begin
                bits[chain] = prbs[chain][30];
                prbs[chain] = {prbs[chain][29:0], prbs[chain][30] ^ prbs[chain][27]};
            end
            default:     bits[chain] = 1'b0;
        endcase
    end
    return bits;
endfunction

// SHIFT AND COMPARE
int length [CHAINS];
bit inverted [CHAINS];
int longest;
int value_length;
int value_inverted;
int checked [CHAINS];
int mismatches [CHAINS];
int measured [CHAINS];
int marker_cycle;
int failures;
logic expected;

initial begin
    // Chain lengths from the netlist
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
        if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), value_length)
            || !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), value_inverted)) begin
            $display("FAIL: no netlist length for chain %0d", chain);
            $fatal(1);
        end
        length[chain] = value_length;
        inverted[chain] = value_inverted[0];
        if (length[chain] > longest) begin
            longest = length[chain];
        end
    end

    // Stream
    pattern_length = longest + PAD;
    total_cycles = (TAIL + 1) * pattern_length;
    marker_cycle = MARKER * pattern_length;
    driven = new[total_cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
        prbs[chain] = 31'(32'h2A5F_0C31 + 32'h0101_0101 * chain);
        checked[chain] = 0;
        mismatches[chain] = 0;
        measured[chain] = -1;
    end
    $display("shifting %0d cycles, patterns of %0d bits, longest chain %0d", total_cycles, pattern_length, longest);

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
        if (cycle > 0) begin
            @(negedge clk);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (cycle > marker_cycle && measured[chain] < 0 && scan_out[chain] === (1'b1 ^ inverted[chain])) begin
                measured[chain] = cycle - marker_cycle;
            end
            if (cycle >= length[chain]) begin
                expected = driven[cycle - length[chain]][chain] ^ inverted[chain];
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    mismatches[chain]++;
                    if (mismatches[chain] <= REPORTED_ERRORS) begin
                        $display("chain %0d cycle %0d (%s pattern): scan_out %b, expected %b", chain, cycle,
                            pattern_at(cycle - length[chain]).name(), scan_out[chain], expected);
                    end
                end
            end
        end

        driven[cycle] = next_bits(cycle);
        scan_in = driven[cycle];
    end

    // Results
    failures = 0;
    $display("chain  netlist  measured  bits checked  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
        $display("%5d  %7d  %8d  %12d  %10d", chain, length[chain], measured[chain], checked[chain], mismatches[chain]);
        if (mismatches[chain] != 0 || measured[chain] != length[chain] || checked[chain] < TAIL * pattern_length) begin
            failures++;
        end
    end
    if (failures != 0) begin
        $display("FAIL: scan shift, %0d of %0d chains wrong", failures, CHAINS);
        $fatal(1);
    end
    $display("PASS: scan shift, %0d chains flushed with zeros, ones, alternating and random bits", CHAINS);
    $finish;
end

endmodule
