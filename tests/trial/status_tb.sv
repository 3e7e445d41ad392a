`timescale 1ns/1ps

module status_tb;

// REGISTER MAP
localparam logic [7:0] ID_ADDRESS = 8'h00;
localparam logic [7:0] CONTROL_ADDRESS = 8'h04;
localparam logic [7:0] SCALE_ADDRESS = 8'h08;
localparam logic [7:0] MIN_METRIC_ADDRESS = 8'h0C;
localparam logic [7:0] CLEAR_ADDRESS = 8'h10;
localparam logic [7:0] LANES_ADDRESS = 8'h14;
localparam logic [7:0] SAMPLES_ADDRESS = 8'h20;
localparam logic [7:0] TIME_STEPS_ADDRESS = 8'h24;
localparam logic [7:0] HITS_ADDRESS = 8'h28;
localparam logic [7:0] REPORTS_ADDRESS = 8'h2C;
localparam logic [7:0] DROPPED_ADDRESS = 8'h30;
localparam logic [7:0] LOST_HITS_ADDRESS = 8'h34;
localparam logic [7:0] STATUS_ADDRESS = 8'h38;
localparam logic [7:0] UNMAPPED_ADDRESS = 8'h3C;
localparam logic [31:0] ID_VALUE = 32'h42444554;
localparam logic [31:0] LANES_VALUE = 32'h186;     // 6 lanes, 24 tracks

// FIFO FILL
// The output register takes the first report and the FIFO the next four, so every later
// cycle of the fill is a dropped report.
localparam int PARTIAL_CYCLES = 4;                  // leaves three reports in the FIFO
localparam int FILL_CYCLES = 8;
localparam int ACCEPTED = 5;
localparam int DROPPED_REPORTS = PARTIAL_CYCLES + FILL_CYCLES - ACCEPTED;
localparam int CLEAR_BOUND_EDGES = 12;              // clk edges from the CLEAR handshake
localparam int WATCHDOG_EDGES = 20000;

// CLOCKS AND RESETS
// axil_clk toggles in the step of every rising clk edge, as a synchronous divide-by-two.
localparam real PERIOD_NS = 7.2727;
logic clk = 1'b0;
logic axil_clk = 1'b0;
logic rst_n = 1'b0;
logic axil_rst_n = 1'b0;
longint edge_count = 0;

initial begin : clocks
    forever begin
        #(PERIOD_NS / 2.0);
        if (clk == 1'b0) begin
            edge_count = edge_count + 1;
            clk = 1'b1;
            axil_clk = !axil_clk;
        end else begin
            clk = 1'b0;
        end
    end
end

// DUT
logic [7:0]  s_axil_awaddr = '0;
logic        s_axil_awvalid = 1'b0;
wire         s_axil_awready;
logic [31:0] s_axil_wdata = '0;
logic        s_axil_wvalid = 1'b0;
wire         s_axil_wready;
wire  [1:0]  s_axil_bresp;
wire         s_axil_bvalid;
logic        s_axil_bready = 1'b0;
logic [7:0]  s_axil_araddr = '0;
logic        s_axil_arvalid = 1'b0;
wire         s_axil_arready;
wire  [31:0] s_axil_rdata;
wire  [1:0]  s_axil_rresp;
wire         s_axil_rvalid;
logic        s_axil_rready = 1'b0;
wire  [63:0] m_axis_tdata;
wire         m_axis_tvalid;
logic        m_axis_tready = 1'b0;
wire         s_axis_tready;
wire  [63:0] bist_dout;
wire  [7:0]  scan_out;

bdet dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (32'd0),
    .s_axis_tvalid  (1'b0),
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

// MESSAGES
int error_count = 0;

function automatic void fail(string message);
    error_count++;
    $display("FAIL: %s (clk edge %0d)", message, edge_count);
endfunction

// REGISTER ACCESS
// Inputs change at the falling clk edge in the high half of axil_clk. Ready and valid are
// read at the rising axil_clk edge, before the design's registers take it.
longint handshake_edge = -1;

task automatic axil_drive_point();
    @(posedge axil_clk);
    @(negedge clk);
endtask

task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    int waited = 0;
    axil_drive_point();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    do begin
        @(posedge axil_clk);
        waited++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < 64);
    handshake_edge = edge_count;
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (waited >= 64) begin
        fail($sformatf("write to %h not accepted in 64 cycles", address));
    end else begin
        @(posedge axil_clk);
        if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== 2'b00) begin
            fail($sformatf("write to %h: no OKAY response in the cycle after the handshake", address));
        end
        @(negedge clk);
    end
    s_axil_bready = 1'b0;
endtask

task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    int waited = 0;
    data = 'x;
    axil_drive_point();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do begin
        @(posedge axil_clk);
        waited++;
    end while (s_axil_arready !== 1'b1 && waited < 64);
    handshake_edge = edge_count;
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    if (waited >= 64) begin
        fail($sformatf("read of %h not accepted in 64 cycles", address));
    end else begin
        @(posedge axil_clk);
        if (s_axil_rvalid !== 1'b1 || s_axil_rresp !== 2'b00) begin
            fail($sformatf("read of %h: no OKAY response in the cycle after the handshake", address));
        end
        data = s_axil_rdata;
        @(negedge clk);
    end
    s_axil_rready = 1'b0;
endtask

task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    axil_read(address, data);
    if (data !== expected) begin
        fail($sformatf("%s: register %h reads %h, expected %h", label, address, data, expected));
    end
endtask

// REPORT FIFO INPUT
// Reports only come from detections, which take thousands of samples, so the FIFO's input
// valid is forced from here for a set number of clk edges and m_axis_tready is held low.
// The force ends with a cycle forced to 0, because Verilator keeps a released net at its
// forced value until its driver changes, and the cluster's valid stays 0 here.
task automatic force_reports(input int cycles);
    @(negedge clk);
    force dut.u_report_fifo.report_valid = 1'b1;
    repeat (cycles) @(negedge clk);
    force dut.u_report_fifo.report_valid = 1'b0;
    @(negedge clk);
    release dut.u_report_fifo.report_valid;
endtask

int transfers = 0;

always @(posedge clk) begin
    if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        transfers <= transfers + 1;
    end
end

// TEST
initial begin : main
    logic [31:0] data;
    longint clear_edge;
    int reads;

    // reset
    repeat (8) @(negedge clk);
    while (axil_clk !== 1'b1) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // registers at reset
    check_register(ID_ADDRESS, ID_VALUE, "ID at reset");
    check_register(CONTROL_ADDRESS, 32'h3, "CONTROL at reset");
    check_register(SCALE_ADDRESS, 32'h20, "CFAR_SCALE at reset");
    check_register(MIN_METRIC_ADDRESS, 32'h010, "MIN_METRIC at reset");
    check_register(CLEAR_ADDRESS, 32'd0, "CLEAR at reset");
    check_register(LANES_ADDRESS, LANES_VALUE, "LANES at reset");
    check_register(SAMPLES_ADDRESS, 32'd0, "SAMPLES at reset");
    check_register(TIME_STEPS_ADDRESS, 32'd0, "TIME_STEPS at reset");
    check_register(HITS_ADDRESS, 32'd0, "HITS at reset");
    check_register(REPORTS_ADDRESS, 32'd0, "REPORTS at reset");
    check_register(DROPPED_ADDRESS, 32'd0, "DROPPED at reset");
    check_register(LOST_HITS_ADDRESS, 32'd0, "LOST_HITS at reset");
    check_register(STATUS_ADDRESS, 32'd0, "STATUS at reset");

    // three reports in the FIFO
    force_reports(PARTIAL_CYCLES);
    repeat (4) @(negedge clk);
    check_register(STATUS_ADDRESS, 32'd0, "STATUS with three reports in the FIFO");

    // FIFO full
    force_reports(FILL_CYCLES);
    repeat (4) @(negedge clk);
    check_register(STATUS_ADDRESS, 32'd1, "STATUS with the FIFO full");
    check_register(REPORTS_ADDRESS, ACCEPTED, "REPORTS after the fill");
    check_register(DROPPED_ADDRESS, DROPPED_REPORTS, "DROPPED after the fill");
    if (transfers != 0) begin
        fail($sformatf("%0d reports left while m_axis_tready was low", transfers));
    end

    // drained
    m_axis_tready = 1'b1;
    repeat (16) @(negedge clk);
    if (transfers != ACCEPTED || m_axis_tvalid !== 1'b0) begin
        fail($sformatf("%0d reports drained, expected %0d (tvalid %b)", transfers, ACCEPTED, m_axis_tvalid));
    end
    check_register(STATUS_ADDRESS, 32'd1, "STATUS after the FIFO drained");
    check_register(UNMAPPED_ADDRESS, 32'd0, "unmapped address");
    check_register(ID_ADDRESS, ID_VALUE, "ID after the fill");

    // clear
    axil_write(CLEAR_ADDRESS, 32'h1);
    clear_edge = handshake_edge;
    reads = 0;
    do begin
        axil_read(STATUS_ADDRESS, data);
        reads++;
    end while (data !== 32'd0 && handshake_edge - clear_edge < CLEAR_BOUND_EDGES);
    if (data !== 32'd0) begin
        fail($sformatf("STATUS reads %h %0d clk edges after the CLEAR handshake, expected 0",
                       data, handshake_edge - clear_edge));
    end else begin
        $display("STATUS read 0 at clk edge %0d after the CLEAR handshake, read %0d",
                 handshake_edge - clear_edge, reads);
    end
    check_register(DROPPED_ADDRESS, 32'd0, "DROPPED after CLEAR");
    check_register(REPORTS_ADDRESS, 32'd0, "REPORTS after CLEAR");
    repeat (20) @(negedge clk);
    check_register(STATUS_ADDRESS, 32'd0, "STATUS well after CLEAR");
    check_register(ID_ADDRESS, ID_VALUE, "ID at the end");

    if (error_count == 0) begin
        $display("PASS: status register");
    end else begin
        $display("FAIL: status register, %0d errors", error_count);
        $fatal(1, "status register");
    end
    $finish;
end

// WATCHDOG
initial begin : watchdog
    wait (edge_count >= WATCHDOG_EDGES);
    $display("FAIL: status register, watchdog after %0d clk edges", WATCHDOG_EDGES);
    $fatal(1, "watchdog");
end

endmodule
