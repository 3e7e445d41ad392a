`timescale 1ns/1ps

// FLOP CHECK STATE
package reset_state_tb_pkg;

event reset_held;
int   flops_checked = 0;
int   flops_failed = 0;

endpackage

// Bound to the kit's storage cells, so that it sees every register of a flat netlist. While
// both resets are held, each cell must have its reset pin asserted and its output at the
// level that the pin forces. A latch without a reset pin fails outright.
module flop_reset_check (
    input wire RESET_B,
    input wire SET_B,
    input wire Q
);

import reset_state_tb_pkg::*;

always @(reset_held) begin
    flops_checked++;
    if (!(RESET_B === 1'b0 && SET_B === 1'b1 && Q === 1'b0) && !(RESET_B === 1'b1 && SET_B === 1'b0 && Q === 1'b1)) begin
        flops_failed++;
        if (flops_failed <= 20) begin
            $display("%.1f ns: not held in reset: %m (RESET_B %b, SET_B %b, Q %b)", $realtime, RESET_B, SET_B, Q);
        end
    end
end

endmodule

bind sg13g2_dfrbp_1   flop_reset_check u_reset_check (.RESET_B(RESET_B), .SET_B(1'b1), .Q(Q));
bind sg13g2_dfrbp_2   flop_reset_check u_reset_check (.RESET_B(RESET_B), .SET_B(1'b1), .Q(Q));
bind sg13g2_dfrbpq_1  flop_reset_check u_reset_check (.RESET_B(RESET_B), .SET_B(1'b1), .Q(Q));
bind sg13g2_dfrbpq_2  flop_reset_check u_reset_check (.RESET_B(RESET_B), .SET_B(1'b1), .Q(Q));
bind sg13g2_sdfrbp_1  flop_reset_check u_reset_check (.RESET_B(RESET_B), .SET_B(1'b1), .Q(Q));
bind sg13g2_sdfrbp_2  flop_reset_check u_reset_check (.RESET_B(RESET_B), .SET_B(1'b1), .Q(Q));
bind sg13g2_sdfrbpq_1 flop_reset_check u_reset_check (.RESET_B(RESET_B), .SET_B(1'b1), .Q(Q));
bind sg13g2_sdfrbpq_2 flop_reset_check u_reset_check (.RESET_B(RESET_B), .SET_B(1'b1), .Q(Q));
bind sg13g2_sdfbbp_1  flop_reset_check u_reset_check (.RESET_B(RESET_B), .SET_B(SET_B), .Q(Q));
bind sg13g2_dlhr_1    flop_reset_check u_reset_check (.RESET_B(RESET_B), .SET_B(1'b1), .Q(Q));
bind sg13g2_dlhrq_1   flop_reset_check u_reset_check (.RESET_B(RESET_B), .SET_B(1'b1), .Q(Q));
bind sg13g2_dllr_1    flop_reset_check u_reset_check (.RESET_B(RESET_B), .SET_B(1'b1), .Q(Q));
bind sg13g2_dllrq_1   flop_reset_check u_reset_check (.RESET_B(RESET_B), .SET_B(1'b1), .Q(Q));
bind sg13g2_dlhq_1    flop_reset_check u_reset_check (.RESET_B(1'b1), .SET_B(1'b1), .Q(Q));

module reset_state_tb;

import reset_state_tb_pkg::*;

localparam real CLOCK_PERIOD = 7.2727;     // clk, 137.5 MHz
localparam int RST_CYCLES = 4;             // shortest rst_n, in clk cycles
localparam int AXIL_RST_CYCLES = 2;        // shortest axil_rst_n, in axil_clk cycles
localparam int IDLE_CYCLES = 6;            // clocks run on the unknown state before reset
localparam int SWEEP_CYCLES = 256;
localparam int TREADY_LIMIT = 300;
localparam int STREAM_CYCLES = 3000;
localparam int BIST_SETTLE = 4;
localparam int BIST_READ_LATENCY = 4;
localparam int AXIL_TIMEOUT = 64;
localparam int REPORTED_ERRORS = 10;
localparam logic [7:0] ID_ADDRESS = 8'h00;
localparam logic [7:0] SCALE_ADDRESS = 8'h08;
localparam logic [31:0] ID_VALUE = 32'h42444554;

// CLOCKS
// Both clocks come from one process, so that their rising edges fall in the same time step.
logic clk = 1'b0;
logic axil_clk = 1'b0;

initial begin
    forever begin
        #(CLOCK_PERIOD / 2) clk = 1'b1;
        axil_clk = ~axil_clk;
        #(CLOCK_PERIOD / 2) clk = 1'b0;
    end
end

// INPUTS
logic        rst_n = 1'b1;
logic        axil_rst_n = 1'b1;
logic [31:0] s_axis_tdata = 32'd0;
logic        s_axis_tvalid = 1'b0;
logic        m_axis_tready = 1'b1;
logic  [7:0] s_axil_awaddr = 8'd0;
logic        s_axil_awvalid = 1'b0;
logic [31:0] s_axil_wdata = 32'd0;
logic        s_axil_wvalid = 1'b0;
logic        s_axil_bready = 1'b1;
logic  [7:0] s_axil_araddr = 8'd0;
logic        s_axil_arvalid = 1'b0;
logic        s_axil_rready = 1'b1;
logic        bist_en = 1'b0;
logic  [7:0] bist_men = 8'd0;
logic        bist_wen = 1'b0;
logic        bist_ren = 1'b0;
logic  [7:0] bist_addr = 8'd0;
logic  [2:0] bist_sel = 3'd0;
logic  [7:0] scan_in = 8'd0;

// OUTPUTS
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
wire  [7:0] scan_out;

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
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (64'd0),
    .bist_bm        (64'd0),
    .bist_sel       (bist_sel),
    .bist_dout      (bist_dout),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
);

// UNKNOWN CONTROL OUTPUTS
// Checked in the middle of every clk cycle from the end of reset on. bist_dout joins the
// set once the first BIST read has reached it.
bit checking = 1'b0;
bit check_bist_dout = 1'b0;
int checked_cycles = 0;
int unknown_cycles = 0;
int failures = 0;
wire [18:0] control = {s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                       s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, scan_out};

always @(negedge clk) begin
    if (checking) begin
        checked_cycles++;
    end
    if (checking && ($isunknown(control) || (check_bist_dout && $isunknown(bist_dout)))) begin
        unknown_cycles++;
        if (unknown_cycles <= REPORTED_ERRORS) begin
            $display("%.1f ns, cycle %0d after reset: unknown output: tready %b tvalid %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b scan_out %b bist_dout %h",
                $realtime, checked_cycles, s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                s_axil_arready, s_axil_rvalid, s_axil_rresp, scan_out, bist_dout);
        end
    end
end

// SAMPLE STREAM
// Samples follow a fixed count once the stream is on, so that every input stays known.
bit streaming = 1'b0;
int accepted = 0;

always @(posedge clk) begin
    if (streaming && s_axis_tvalid && s_axis_tready === 1'b1) begin
        accepted++;
    end
end

always @(negedge clk) begin
    s_axis_tvalid <= streaming;
    s_axis_tdata <= {4'd0, 12'(accepted * 37), 4'd0, 12'(accepted * 11 + 5)};
end

// REGISTER ACCESSES
task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    int waited = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    @(negedge axil_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    while (!(address_done && data_done) && waited < AXIL_TIMEOUT) begin
        @(posedge axil_clk);
        waited++;
        if (s_axil_awready === 1'b1) address_done = 1'b1;
        if (s_axil_wready === 1'b1) data_done = 1'b1;
        #1;
        if (address_done) s_axil_awvalid = 1'b0;
        if (data_done) s_axil_wvalid = 1'b0;
    end
    while (s_axil_bvalid !== 1'b1 && waited < AXIL_TIMEOUT) begin
        @(posedge axil_clk);
        waited++;
    end
    if (waited >= AXIL_TIMEOUT) begin
        $display("write to %h got no response", address);
        failures++;
    end
endtask

task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge axil_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
        @(posedge axil_clk);
        waited++;
    end while (s_axil_arready !== 1'b1 && waited < AXIL_TIMEOUT);
    #1;
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1 && waited < AXIL_TIMEOUT) begin
        @(posedge axil_clk);
        waited++;
    end
    data = s_axil_rdata;
    if (waited >= AXIL_TIMEOUT) begin
        $display("read of %h got no response", address);
        failures++;
    end
endtask

// TREADY AFTER A RESTART
task automatic wait_for_tready(input string cause);
    int waited = 0;
    while (s_axis_tready !== 1'b1 && waited < TREADY_LIMIT) begin
        @(posedge clk);
        waited++;
    end
    if (s_axis_tready === 1'b1 && waited >= SWEEP_CYCLES) begin
        $display("s_axis_tready rose %0d cycles after %s", waited, cause);
    end else if (s_axis_tready === 1'b1) begin
        $display("s_axis_tready rose %0d cycles after %s, before the sweep could end", waited, cause);
        failures++;
    end else begin
        $display("s_axis_tready still %b %0d cycles after %s (%.1f ns)", s_axis_tready, waited, cause, $realtime);
        failures++;
    end
endtask

// BOTH RESETS
// Both resets are asserted together in the middle of a clk cycle and held for their minimum
// lengths, which span the same time. Releasing axil_rst_n on a clk falling edge keeps its
// release off the clk edges that sample it. The storage cells are checked one cycle before
// the release, so that no edge of the release can race the check.
int reset_count = 0;
int flops_per_reset = 0;

task automatic reset_both();
    int checked_before;
    @(negedge clk);
    while (axil_clk !== 1'b1) @(negedge clk);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (RST_CYCLES - 1) @(negedge clk);
    checked_before = flops_checked;
    -> reset_held;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2 * AXIL_RST_CYCLES - RST_CYCLES) @(negedge clk);
    axil_rst_n = 1'b1;
    reset_count++;
    flops_per_reset = flops_checked - checked_before;
    $display("resets released at %.3f ns, %0d storage cells checked in reset", $realtime, flops_per_reset);
endtask

// SEQUENCE
logic [31:0] read_data;

initial begin
    repeat (IDLE_CYCLES) @(negedge clk);

    // Reset
    $display("control outputs before reset: %b", control);
    reset_both();
    checking = 1'b1;

    // Sweep and traffic
    wait_for_tready("rst_n");
    streaming = 1'b1;
    axil_write(SCALE_ADDRESS, 32'h0000_0030);
    axil_read(ID_ADDRESS, read_data);
    if (read_data !== ID_VALUE) begin
        $display("ID register read %h, expected %h", read_data, ID_VALUE);
        failures++;
    end
    repeat (STREAM_CYCLES) @(negedge clk);

    // BIST read
    bist_en = 1'b1;
    repeat (BIST_SETTLE) @(negedge clk);
    bist_men = 8'h01;
    bist_ren = 1'b1;
    bist_addr = 8'd5;
    bist_sel = 3'd0;
    @(negedge clk);
    bist_men = 8'h00;
    bist_ren = 1'b0;
    repeat (BIST_READ_LATENCY) @(negedge clk);
    check_bist_dout = 1'b1;
    $display("BIST read of channelizer history word 5 gave %h", bist_dout);
    repeat (BIST_SETTLE) @(negedge clk);
    bist_en = 1'b0;
    wait_for_tready("the BIST session");
    repeat (STREAM_CYCLES / 4) @(negedge clk);

    // Reset in mid-traffic
    // The gated banks now hold values of the stream, and every gate closes as rst_n falls, so
    // only the asynchronous reset can clear them.
    reset_both();
    wait_for_tready("the resets in mid-traffic");
    repeat (STREAM_CYCLES / 4) @(negedge clk);

    // Result
    $display("%0d cycles checked, %0d samples accepted, %0d cycles with an unknown output", checked_cycles, accepted, unknown_cycles);
    $display("%0d resets, %0d storage cell checks, %0d cells not held in reset", reset_count, flops_checked, flops_failed);
    if (flops_checked == 0) begin
        $display("no storage cell of the kit found in the netlist");
        failures++;
    end
    if (unknown_cycles != 0 || flops_failed != 0 || failures != 0 || accepted == 0) begin
        $display("FAIL: reset state, %0d cycles with unknown outputs, %0d cells not held in reset, %0d other failures",
                 unknown_cycles, flops_failed, failures);
        $fatal(1);
    end
    $display("PASS: reset state, %0d storage cells held in reset at each of %0d resets, no control output unknown after reset",
             flops_per_reset, reset_count);
    $finish;
end

endmodule
