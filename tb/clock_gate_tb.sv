`timescale 1ns/1ps

// CHECKER STATE
package clock_gate_tb_pkg;

realtime clk_rise_ns = -1.0;               // time of the last rising clk edge
bit      rst_asserted = 1'b0;
event    before_reset;
event    after_reset;
int      gate_count = 0;
int      gates_enabled_at_reset = 0;       // gates whose enable was high when a reset fell on it
int      failures = 0;

function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
        $display("BENCH FAIL: %s", message);
    end
endfunction

endpackage

// Bound to the kit's clock gate cell, so the same checker sits on every gate of the RTL and
// of the flat netlist that mutants are made in, where no hierarchical name survives.
module clock_gate_check (
    input wire GATE,
    input wire GCLK
);

import clock_gate_tb_pkg::*;

bit enable_before = 1'b0;
bit enabled_at_reset = 1'b0;

initial gate_count++;

// GATED CLOCK EDGES
always @(posedge GCLK) begin
    if ($realtime != clk_rise_ns) begin
        fail($sformatf("%m: gated clock rose at %.3f ns, not with clk", $realtime));
    end
    if (rst_asserted) begin
        fail($sformatf("%m: gated clock rose at %.3f ns while rst_n is low", $realtime));
    end
end

// ENABLE AT A RESET
always @(before_reset) begin
    enable_before = GATE === 1'b1;
end

always @(after_reset) begin
    if (GATE !== 1'b0) begin
        fail($sformatf("%m: enable is %b after rst_n fell, before the next clk edge", GATE));
    end
    if (enable_before && !enabled_at_reset) begin
        enabled_at_reset = 1'b1;
        gates_enabled_at_reset++;
    end
end

endmodule

bind sg13g2_slgcp_1 clock_gate_check u_check (
    .GATE (GATE),
    .GCLK (GCLK)
);

module clock_gate_tb;

import clock_gate_tb_pkg::*;

localparam int RST_CYCLES = 4;             // shortest rst_n
localparam int TREADY_LIMIT = 300;         // sweep of 256 cycles and the slot phase
localparam int SLOT = 4;                   // cycles per sample
localparam int SAMPLES_BEFORE_RESET = 600; // every gate's enable pulses by then
localparam real HOLD_NS = 2.0;             // steps of the reset while the clock is held
localparam longint WATCHDOG_CYCLES = 100000;

// CLOCKS
// clk stops in whichever level it has while clock_held is set, for whole half periods.
real period_ns = 7.2727;
logic clk = 1'b0;
logic axil_clk = 1'b0;
bit clock_running = 1'b0;
bit clock_held = 1'b0;
longint edge_count = 0;

initial begin : clocks
    wait (clock_running);
    forever begin
        #(period_ns / 2.0);
        while (clock_held) begin
            #(period_ns / 2.0);
        end
        if (clk == 1'b0) begin
            edge_count++;
            clk_rise_ns = $realtime;
            clk = 1'b1;
            axil_clk = !axil_clk;
        end else begin
            clk = 1'b0;
        end
    end
end

// DUT
logic        rst_n = 1'b1;
logic        axil_rst_n = 1'b1;
logic [31:0] s_axis_tdata = '0;
logic        s_axis_tvalid = 1'b0;
wire         s_axis_tready;
wire  [63:0] m_axis_tdata;
wire         m_axis_tvalid;
wire         s_axil_awready;
wire         s_axil_wready;
wire  [1:0]  s_axil_bresp;
wire         s_axil_bvalid;
wire         s_axil_arready;
wire  [31:0] s_axil_rdata;
wire  [1:0]  s_axil_rresp;
wire         s_axil_rvalid;
wire  [63:0] bist_dout;
wire  [7:0]  scan_out;

bdet dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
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
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (8'd0),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .bist_en        (1'b0),
    .bist_men       (8'd0),
    .bist_wen       (1'b0),
    .bist_ren       (1'b0),
    .bist_addr      (8'd0),
    .bist_din       (64'd0),
    .bist_bm        (64'd0),
    .bist_sel       (3'd0),
    .bist_dout      (bist_dout),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
);

// SAMPLE STREAM
// Every sample is offered at once, so the stream runs at one sample per slot.
int seed = 1;
int accepted = 0;
bit streaming = 1'b0;
longint unsigned noise_state = 64'h9E3779B97F4A7C15;

function automatic logic [31:0] next_word();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return noise_state[63:32];
endfunction

always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        accepted++;
    end
end

always @(negedge clk) begin
    if (!streaming) begin
        s_axis_tvalid = 1'b0;
    end else if (!s_axis_tvalid || s_axis_tready === 1'b1) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = next_word();
    end
end

// RESET BETWEEN CLOCK EDGES
// The clock is stopped in the chosen level before rst_n falls. Every enable must then be low
// at once, since no edge can clear it.
task automatic reset_with_clock_held(bit high_level);
    if (high_level) begin
        @(posedge clk);
    end else begin
        @(negedge clk);
    end
    #(HOLD_NS / 2.0);
    clock_held = 1'b1;
    #(HOLD_NS);
    -> before_reset;
    #(HOLD_NS);
    rst_n = 1'b0;
    rst_asserted = 1'b1;
    #(HOLD_NS);
    -> after_reset;
    #(HOLD_NS);
    clock_held = 1'b0;
    repeat (RST_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    rst_asserted = 1'b0;
endtask

task automatic wait_for_tready(string cause);
    int waited = 0;
    while (s_axis_tready !== 1'b1 && waited < TREADY_LIMIT) begin
        @(posedge clk);
        waited++;
    end
    if (s_axis_tready !== 1'b1) begin
        fail($sformatf("s_axis_tready still low %0d cycles after %s", waited, cause));
    end
endtask

task automatic wait_for_samples(int count);
    int target = accepted + count;
    while (accepted < target) begin
        @(posedge clk);
    end
endtask

// SEQUENCE
initial begin : main
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    noise_state = noise_state ^ (64'h2545F4914F6CDD1D * (seed + 1));

    // first reset, asserted before the clock starts
    #(HOLD_NS);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    rst_asserted = 1'b1;
    #(HOLD_NS);
    clock_running = 1'b1;
    repeat (RST_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    rst_asserted = 1'b0;
    wait_for_tready("the first reset");
    streaming = 1'b1;
    wait_for_samples(SAMPLES_BEFORE_RESET);

    // one reset in each cycle of a slot, in either clock level
    for (int level = 0; level < 2; level++) begin
        for (int cycle = 0; cycle < SLOT; cycle++) begin
            wait_for_samples(1);
            repeat (cycle) @(posedge clk);
            reset_with_clock_held(level == 1);
            wait_for_tready($sformatf("rst_n in cycle %0d of a slot", cycle));
            wait_for_samples(SAMPLES_BEFORE_RESET + int'(next_word() % 64));
        end
    end
    streaming = 1'b0;

    // result
    $display("%0d clock gates checked, %0d with their enable high at a reset, %0d samples, %0d cycles",
             gate_count, gates_enabled_at_reset, accepted, edge_count);
    if (gate_count == 0) begin
        fail("no clock gate cell in the design");
    end
    if (gates_enabled_at_reset != gate_count) begin
        fail($sformatf("only %0d of %0d clock gates had their enable high when rst_n fell",
                       gates_enabled_at_reset, gate_count));
    end
    if (failures == 0) begin
        $display("BENCH PASS");
    end else begin
        $display("BENCH FAIL: %0d failures", failures);
        $error("%0d failures", failures);
    end
    $finish;
end

// WATCHDOG
initial begin : watchdog
    wait (edge_count >= WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog: run still going after %0d cycles", WATCHDOG_CYCLES);
    $error("watchdog");
    $finish;
end

endmodule
