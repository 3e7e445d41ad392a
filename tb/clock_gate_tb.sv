`timescale 1ns/1ps

// CHECKER STATE
package clock_gate_tb_pkg;

realtime clk_rise_ns = -1.0;               // time of the last rising clk edge
bit      rst_asserted = 1'b0;
event    before_reset;
event    after_reset;
int      gate_count = 0;
int      gates_enabled_at_reset = 0;       // gates whose enable was high when a reset fell on it
event    count_ready;
int      gates_ready = 0;                  // of those counted, enable high and not yet at a reset
event    list_uncovered;
int      uncovered_listed = 0;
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

// READY FOR A TARGETED RESET
always @(count_ready) begin
    if (GATE === 1'b1 && !enabled_at_reset) begin
        gates_ready++;
    end
end

always @(list_uncovered) begin
    if (!enabled_at_reset) begin
        uncovered_listed++;
        if (uncovered_listed <= 20) begin
            $display("enable never high at a reset: %m");
        end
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
localparam int SAMPLES_BEFORE_RESET = 600; // most enables pulse by then
localparam real HOLD_NS = 2.0;             // steps of the reset while the clock is held
localparam int ENABLE_WAIT_LIMIT = 60000;  // warm-up of 84 time steps, then the rare events
localparam longint TARGETED_CYCLE_LIMIT = 1500000;
localparam longint WATCHDOG_CYCLES = 2000000;

// REGISTER ADDRESSES
localparam logic [7:0] SCALE_ADDRESS = 8'h08;
localparam logic [7:0] MIN_METRIC_ADDRESS = 8'h0C;
localparam logic [7:0] CLEAR_ADDRESS = 8'h10;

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
logic        m_axis_tready = 1'b1;
logic [7:0]  s_axil_awaddr = '0;
logic        s_axil_awvalid = 1'b0;
wire         s_axil_awready;
logic [31:0] s_axil_wdata = '0;
logic        s_axil_wvalid = 1'b0;
wire         s_axil_wready;
wire  [1:0]  s_axil_bresp;
wire         s_axil_bvalid;
wire         s_axil_arready;
wire  [31:0] s_axil_rdata;
wire  [1:0]  s_axil_rresp;
wire         s_axil_rvalid;
logic        bist_en = 1'b0;
logic [7:0]  bist_men = '0;
logic        bist_wen = 1'b0;
logic        bist_ren = 1'b0;
logic [7:0]  bist_addr = '0;
logic [63:0] bist_din = '0;
logic [63:0] bist_bm = '0;
logic [2:0]  bist_sel = '0;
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
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_wvalid  (s_axil_wvalid),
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
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_bm        (bist_bm),
    .bist_sel       (bist_sel),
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

function automatic int random_range(int low, int high);
    return low + int'(next_word() % (high - low + 1));
endfunction

always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        accepted++;
    end
end

// Full-scale noise saturates every metric, so the targeted resets run on quieter noise of
// sample_bits bits, in which some cells stand out from their reference columns.
int sample_bits = 12;

function automatic logic [31:0] next_sample();
    logic [31:0] word = next_word();
    logic [11:0] i = 12'($signed(word[11:0]) >>> (12 - sample_bits));
    logic [11:0] q = 12'($signed(word[27:16]) >>> (12 - sample_bits));
    return {4'd0, q, 4'd0, i};
endfunction

always @(negedge clk) begin
    if (!streaming) begin
        s_axis_tvalid = 1'b0;
    end else if (!s_axis_tvalid || s_axis_tready === 1'b1) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = sample_bits == 12 ? next_word() : next_sample();
    end
end

// REPORT BACKPRESSURE
// Short random stretches of m_axis_tready, and now and then a long low one that fills the
// FIFO, so that reports are dropped.
bit backpressure = 1'b0;

initial begin : report_sink
    int length;
    wait (backpressure);
    forever begin
        @(negedge clk);
        if (next_word() % 8 == 0) begin
            m_axis_tready = 1'b0;
            length = random_range(500, 3000);
        end else begin
            m_axis_tready = next_word() % 2 == 0;
            length = random_range(1, 32);
        end
        repeat (length - 1) @(negedge clk);
    end
end

// REGISTER WRITES
// Inputs change at falling clk edges. A ready seen at a falling clk edge means that the next
// rising axil_clk edge is the handshake.
task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (s_axil_awready !== 1'b1 && waited < 64) begin
        @(negedge clk);
        waited++;
    end
    if (s_axil_awready !== 1'b1) begin
        fail($sformatf("write to %h not accepted in 64 cycles", address));
    end else begin
        @(posedge axil_clk);
        @(negedge clk);
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
endtask

// A CFAR scale near 1.0 and no metric floor turn the noise into scattered hits, enough to
// keep all eight clusters open and lose hits. The clears reach every counter whatever its
// events.
localparam int SCALES = 4;
localparam logic [7:0] HIT_SCALES [SCALES] = '{8'h10, 8'h11, 8'h12, 8'h13};
bit register_traffic = 1'b0;

initial begin : register_writer
    wait (register_traffic);
    axil_write(MIN_METRIC_ADDRESS, 32'd0);
    forever begin
        axil_write(SCALE_ADDRESS, {24'd0, HIT_SCALES[random_range(0, SCALES - 1)]});
        repeat (random_range(2000, 8000)) @(negedge clk);
        axil_write(CLEAR_ADDRESS, 32'd1);
        repeat (random_range(2000, 8000)) @(negedge clk);
    end
end

// MEMORY TEST SESSION
// One write and one read on every SRAM. The session is cut short when rst_n falls, and
// bist_en then drops while the port is still in reset.
task automatic bist_idle();
    bist_men = '0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
endtask

task automatic bist_step(input int cycles, inout bit cut);
    repeat (cycles) begin
        if (!cut) begin
            @(negedge clk);
            cut = rst_n !== 1'b1;
        end
    end
    if (cut) begin
        bist_idle();
        bist_en = 1'b0;
    end
endtask

task automatic bist_session();
    bit cut = 1'b0;
    @(negedge clk);
    bist_en = 1'b1;
    // B0 + 3 is the first edge that may sample an access
    bist_step(4, cut);
    for (int memory = 0; memory < 8 && !cut; memory++) begin
        bist_addr = next_word();
        bist_din = {next_word(), next_word()};
        bist_bm = '1;
        bist_men = 8'd1 << memory;
        bist_wen = 1'b1;
        bist_step(1, cut);
        bist_idle();
        bist_step(1, cut);
        bist_sel = memory;
        bist_men = 8'd1 << memory;
        bist_ren = 1'b1;
        bist_step(1, cut);
        bist_idle();
        bist_step(4, cut);
    end
    bist_idle();
    bist_step(3, cut);
    bist_en = 1'b0;
    bist_step(3, cut);
endtask

// RESET BETWEEN CLOCK EDGES
// The clock is stopped in the chosen level before rst_n falls. Every enable must then be low
// at once, since no edge can clear it.
task automatic wait_for_level(bit high_level);
    if (high_level) begin
        @(posedge clk);
    end else begin
        @(negedge clk);
    end
    #(HOLD_NS / 2.0);
endtask

task automatic reset_in_held_clock();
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

task automatic reset_with_clock_held(bit high_level);
    wait_for_level(high_level);
    reset_in_held_clock();
endtask

// The clock level is held where a gate not yet covered has its enable high.
task automatic wait_for_ready_gate(bit high_level, output bit found);
    int waited = 0;
    found = 1'b0;
    while (!found && waited < ENABLE_WAIT_LIMIT) begin
        if (high_level) begin
            @(posedge clk);
        end else begin
            @(negedge clk);
        end
        #(HOLD_NS / 4.0);
        gates_ready = 0;
        -> count_ready;
        #(HOLD_NS / 4.0);
        found = gates_ready > 0;
        waited++;
    end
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
int targeted_resets = 0;

initial begin : main
    longint targeted_start;
    bit found;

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

    // targeted resets, each where an enable not yet covered is high
    sample_bits = 10;
    register_traffic = 1'b1;
    backpressure = 1'b1;
    targeted_start = edge_count;
    found = 1'b1;
    while (found && gates_enabled_at_reset < gate_count && edge_count - targeted_start < TARGETED_CYCLE_LIMIT) begin
        fork
            bist_session();
        join_none
        wait_for_ready_gate(targeted_resets % 2 == 1, found);
        if (found) begin
            reset_in_held_clock();
            targeted_resets++;
            wait_for_tready($sformatf("targeted reset %0d", targeted_resets));
        end
    end
    streaming = 1'b0;

    // result
    -> list_uncovered;
    #(HOLD_NS);
    $display("%0d clock gates checked, %0d with their enable high at a reset, %0d targeted resets, %0d samples, %0d cycles",
             gate_count, gates_enabled_at_reset, targeted_resets, accepted, edge_count);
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
