`timescale 1ns/1ps

module revision_tb;

localparam int RST_CYCLES = 4;             // shortest rst_n
localparam int AXIL_RST_CYCLES = 4;        // shortest axil_rst_n, two axil_clk cycles
localparam int MISMATCHES_SHOWN = 20;
localparam int AXIL_WAIT_LIMIT = 64;       // axil_clk cycles for a handshake

// REGISTER ADDRESSES
localparam logic [7:0] CONTROL_ADDRESS = 8'h04;
localparam logic [7:0] SCALE_ADDRESS = 8'h08;
localparam logic [7:0] MIN_METRIC_ADDRESS = 8'h0C;
localparam logic [7:0] CLEAR_ADDRESS = 8'h10;
localparam logic [7:0] SAMPLES_ADDRESS = 8'h20;
localparam logic [7:0] LOST_HITS_ADDRESS = 8'h34;

// CLOCKS
real period_ns = 7.2727;
logic clk = 1'b0;
logic axil_clk = 1'b0;
longint cycle = 0;

initial begin : clocks
    forever begin
        #(period_ns / 2.0);
        cycle++;
        clk = 1'b1;
        axil_clk = !axil_clk;
        #(period_ns / 2.0);
        clk = 1'b0;
    end
end

// INPUTS
logic        rst_n = 1'b0;
logic        axil_rst_n = 1'b0;
logic [31:0] s_axis_tdata = '0;
logic        s_axis_tvalid = 1'b0;
logic        m_axis_tready = 1'b0;
logic [7:0]  s_axil_awaddr = '0;
logic [2:0]  s_axil_awprot = '0;
logic        s_axil_awvalid = 1'b0;
logic [31:0] s_axil_wdata = '0;
logic [3:0]  s_axil_wstrb = '0;
logic        s_axil_wvalid = 1'b0;
logic        s_axil_bready = 1'b0;
logic [7:0]  s_axil_araddr = '0;
logic [2:0]  s_axil_arprot = '0;
logic        s_axil_arvalid = 1'b0;
logic        s_axil_rready = 1'b0;
logic        bist_en = 1'b0;
logic [7:0]  bist_men = '0;
logic        bist_wen = 1'b0;
logic        bist_ren = 1'b0;
logic [7:0]  bist_addr = '0;
logic [63:0] bist_din = '0;
logic [63:0] bist_bm = '0;
logic [2:0]  bist_sel = '0;

// NEW RTL
wire         new_s_axis_tready;
wire  [63:0] new_m_axis_tdata;
wire         new_m_axis_tvalid;
wire         new_s_axil_awready;
wire         new_s_axil_wready;
wire  [1:0]  new_s_axil_bresp;
wire         new_s_axil_bvalid;
wire         new_s_axil_arready;
wire  [31:0] new_s_axil_rdata;
wire  [1:0]  new_s_axil_rresp;
wire         new_s_axil_rvalid;
wire  [63:0] new_bist_dout;
wire  [7:0]  new_scan_out;

bdet dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (new_s_axis_tready),
    .m_axis_tdata   (new_m_axis_tdata),
    .m_axis_tvalid  (new_m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (new_s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (new_s_axil_wready),
    .s_axil_bresp   (new_s_axil_bresp),
    .s_axil_bvalid  (new_s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (new_s_axil_arready),
    .s_axil_rdata   (new_s_axil_rdata),
    .s_axil_rresp   (new_s_axil_rresp),
    .s_axil_rvalid  (new_s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_bm        (bist_bm),
    .bist_sel       (bist_sel),
    .bist_dout      (new_bist_dout),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (new_scan_out)
);

// LAST RELEASE RTL
wire         old_s_axis_tready;
wire  [63:0] old_m_axis_tdata;
wire         old_m_axis_tvalid;
wire         old_s_axil_awready;
wire         old_s_axil_wready;
wire  [1:0]  old_s_axil_bresp;
wire         old_s_axil_bvalid;
wire         old_s_axil_arready;
wire  [31:0] old_s_axil_rdata;
wire  [1:0]  old_s_axil_rresp;
wire         old_s_axil_rvalid;
wire  [63:0] old_bist_dout;
wire  [7:0]  old_scan_out;

base_bdet release_dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (old_s_axis_tready),
    .m_axis_tdata   (old_m_axis_tdata),
    .m_axis_tvalid  (old_m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (old_s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (old_s_axil_wready),
    .s_axil_bresp   (old_s_axil_bresp),
    .s_axil_bvalid  (old_s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (old_s_axil_arready),
    .s_axil_rdata   (old_s_axil_rdata),
    .s_axil_rresp   (old_s_axil_rresp),
    .s_axil_rvalid  (old_s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_bm        (bist_bm),
    .bist_sel       (bist_sel),
    .bist_dout      (old_bist_dout),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (old_scan_out)
);

// RANDOM NUMBERS
// Each process draws from its own generator, so that the stream of one does not depend on
// the order in which the simulator runs the others.
int seed = 1;
bit started = 1'b0;                        // set once the plusargs are read

function automatic logic [31:0] next_random(ref longint unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32];
endfunction

function automatic longint unsigned seed_state(int stream);
    longint unsigned state = 64'h9E3779B97F4A7C15 ^ (64'h2545F4914F6CDD1D * (seed + 1)) ^ (64'hD1B54A32D192ED03 * stream);
    for (int i = 0; i < 8; i++) begin
        void'(next_random(state));
    end
    return state;
endfunction

function automatic int random_range(ref longint unsigned state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
endfunction

// One in `odds` draws is true.
function automatic bit chance(ref longint unsigned state, input int odds);
    return next_random(state) % odds == 0;
endfunction

// PORT COMPARE
// Every output is compared a quarter period after each rising clk edge, when both designs
// have settled and no input is changing.
int mismatches = 0;
int failures = 0;                          // handshakes that never came

task automatic compare(string port, logic [63:0] new_value, logic [63:0] old_value);
    if (new_value !== old_value) begin
        mismatches++;
        if (mismatches <= MISMATCHES_SHOWN) begin
            $display("MISMATCH at %.3f ns (cycle %0d): %s is %h, the last release gives %h",
                     $realtime, cycle, port, new_value, old_value);
        end
    end
endtask

// MEMORY TEST PORT VIEW
// bist_dout may differ from the last release only while it shows the CFAR rows' read data
// register (bist_sel 7 at the edge before) and that register may hold a functional read.
// The datapath can load it at edge X when no bist_en stage was high after edge X - 2, and
// a test read of the rows sampled at X - 2 with the first stage high loads it at X.
logic [4:1] bist_stage = '0;
logic [1:0] session_seen = '0;             // a stage high after the edge, then one edge later
logic [1:0] rows_test_read = '0;           // sampled one and two edges ago
logic       rows_functional = 1'b0;        // the rows' register may hold a functional read
logic [2:0] select_sampled = '0;
logic       dout_free = 1'b0;              // bist_dout may differ after this edge
longint dout_allowed_outside = 0;
longint dout_allowed_session = 0;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        bist_stage <= '0;
        session_seen <= '0;
        rows_test_read <= '0;
        rows_functional <= 1'b0;
        select_sampled <= '0;
        dout_free <= 1'b0;
    end else begin
        bist_stage <= {bist_stage[3:1], bist_en};
        session_seen <= {session_seen[0], bist_en | (|bist_stage[3:1])};
        rows_test_read <= {rows_test_read[0], bist_men[7] & bist_ren & bist_stage[1]};
        if (rows_test_read[1]) begin
            rows_functional <= 1'b0;
        end else if (!session_seen[1]) begin
            rows_functional <= 1'b1;
        end
        select_sampled <= bist_sel;
        dout_free <= select_sampled == 3'd7 && rows_functional;
    end
end

task automatic compare_bist_dout();
    if (new_bist_dout !== old_bist_dout && dout_free) begin
        if (|bist_stage) begin
            dout_allowed_session++;
        end else begin
            dout_allowed_outside++;
        end
    end else begin
        compare("bist_dout", new_bist_dout, old_bist_dout);
    end
endtask

always @(posedge clk) begin
    #(period_ns / 4.0);
    compare("s_axis_tready", new_s_axis_tready, old_s_axis_tready);
    compare("m_axis_tdata", new_m_axis_tdata, old_m_axis_tdata);
    compare("m_axis_tvalid", new_m_axis_tvalid, old_m_axis_tvalid);
    compare("s_axil_awready", new_s_axil_awready, old_s_axil_awready);
    compare("s_axil_wready", new_s_axil_wready, old_s_axil_wready);
    compare("s_axil_bresp", new_s_axil_bresp, old_s_axil_bresp);
    compare("s_axil_bvalid", new_s_axil_bvalid, old_s_axil_bvalid);
    compare("s_axil_arready", new_s_axil_arready, old_s_axil_arready);
    compare("s_axil_rdata", new_s_axil_rdata, old_s_axil_rdata);
    compare("s_axil_rresp", new_s_axil_rresp, old_s_axil_rresp);
    compare("s_axil_rvalid", new_s_axil_rvalid, old_s_axil_rvalid);
    compare_bist_dout();
    compare("scan_out", new_scan_out, old_scan_out);
end

// HANDSHAKE COUNTS
// Sampled with nonblocking assignments, so they take the values from before each edge.
longint samples = 0;
longint reports = 0;
longint write_handshakes = 0;
longint read_handshakes = 0;
logic [7:0] read_address_taken = '0;

always @(posedge clk) begin
    if (s_axis_tvalid && new_s_axis_tready === 1'b1) begin
        samples <= samples + 1;
    end
    if (new_m_axis_tvalid === 1'b1 && m_axis_tready) begin
        reports <= reports + 1;
    end
end

always @(posedge axil_clk) begin
    if (s_axil_awvalid && s_axil_wvalid && new_s_axil_awready === 1'b1) begin
        write_handshakes <= write_handshakes + 1;
    end
    if (s_axil_arvalid && new_s_axil_arready === 1'b1) begin
        read_handshakes <= read_handshakes + 1;
        read_address_taken <= s_axil_araddr;
    end
end

// SAMPLE STREAM
// Segments of full rate, short gaps and long gaps, each with its own noise amplitude. Full
// scale saturates the metrics and quieter noise gives scattered hits at a low CFAR scale.
// tvalid stays high until its handshake, and the ignored bits carry noise too.
initial begin : sample_source
    longint unsigned state;
    longint segment_end = 0;
    int gap_mode = 0;
    int sample_bits = 12;
    int gap = 0;
    longint seen = 0;
    logic [31:0] word;

    wait (started);
    state = seed_state(1);

    forever begin
        @(negedge clk);
        if (cycle >= segment_end) begin
            segment_end = cycle + random_range(state, 2000, 40000);
            gap_mode = random_range(state, 0, 3);
            sample_bits = random_range(state, 9, 12);
        end
        if (s_axis_tvalid && samples == seen) begin
            continue;
        end
        seen = samples;
        if (gap > 0) begin
            gap--;
            s_axis_tvalid = 1'b0;
            s_axis_tdata = next_random(state);
            continue;
        end
        word = next_random(state);
        word[11:0] = 12'($signed(word[11:0]) >>> (12 - sample_bits));
        word[27:16] = 12'($signed(word[27:16]) >>> (12 - sample_bits));
        s_axis_tdata = word;
        s_axis_tvalid = 1'b1;
        case (gap_mode)
            0: gap = 0;
            1: gap = random_range(state, 0, 7);
            2: gap = chance(state, 4) ? random_range(state, 8, 200) : 0;
            default: gap = chance(state, 2) ? random_range(state, 0, 3) : 0;
        endcase
    end
end

// REPORT SINK
// Random stretches of m_axis_tready, now and then a long low one that fills the FIFO.
initial begin : report_sink
    longint unsigned state;
    int length;

    wait (started);
    state = seed_state(2);

    forever begin
        @(negedge clk);
        if (chance(state, 10)) begin
            m_axis_tready = 1'b0;
            length = random_range(state, 200, 4000);
        end else if (chance(state, 3)) begin
            m_axis_tready = 1'b1;
            length = random_range(state, 100, 2000);
        end else begin
            m_axis_tready = next_random(state) % 2 == 0;
            length = random_range(state, 1, 16);
        end
        repeat (length - 1) @(negedge clk);
    end
end

// REGISTER TRAFFIC
// A low CFAR scale and metric floor make hits of the noise. Unmapped addresses and writes to
// read-only registers are included, and every data bit is random where the register
// ignores it.
function automatic logic [7:0] random_address(ref longint unsigned state);
    case (random_range(state, 0, 5))
        0: return {random_range(state, 0, 5), 2'b00};
        1: return {random_range(state, 8, 13), 2'b00};
        2: return next_random(state);
        default: return chance(state, 2) ? {random_range(state, 8, 13), 2'b00} : {random_range(state, 1, 4), 2'b00};
    endcase
endfunction

function automatic logic [31:0] random_write_data(ref longint unsigned state, input logic [7:0] address);
    logic [31:0] data = next_random(state);
    if (chance(state, 4)) begin
        return data;
    end
    case (address)
        CONTROL_ADDRESS: data[1:0] = chance(state, 4) ? data[1:0] : 2'b11;
        SCALE_ADDRESS: data[7:0] = chance(state, 3) ? data[7:0] : 8'h0E + random_range(state, 0, 6);
        MIN_METRIC_ADDRESS: data[9:0] = chance(state, 3) ? data[9:0] : random_range(state, 0, 24);
        CLEAR_ADDRESS: data[0] = !chance(state, 4);
        default: ;
    endcase
    return data;
endfunction

int axil_resets = 0;
longint writes_done = 0;
longint reads_done = 0;
int counters_seen_nonzero = 0;             // bit per counter that read nonzero

// Waits at falling clk edges for the handshake count to pass `count`, and gives up at an
// axil_rst_n, which drops the request.
task automatic wait_for_handshake(ref longint handshakes, input longint count, input int resets, output bit done);
    int waited = 0;
    done = 1'b0;
    while (!done && axil_resets == resets && waited < 2 * AXIL_WAIT_LIMIT) begin
        @(negedge clk);
        done = handshakes > count && axil_resets == resets;
        waited++;
    end
endtask

task automatic wait_for_axil_reset_release(ref longint unsigned state);
    while (axil_rst_n !== 1'b1) begin
        @(negedge clk);
    end
    // a request may start in the first cycle after the release
    repeat (chance(state, 3) ? 0 : random_range(state, 1, 20)) @(negedge clk);
endtask

initial begin : register_writer
    longint unsigned state;
    longint count;
    int resets;
    bit done;
    logic [7:0] address;

    wait (started);
    state = seed_state(3);

    forever begin
        wait_for_axil_reset_release(state);
        repeat (random_range(state, 0, chance(state, 8) ? 3000 : 60)) @(negedge clk);
        if (axil_rst_n !== 1'b1) begin
            continue;
        end
        address = random_address(state);
        if (chance(state, 3)) begin
            address = chance(state, 2) ? SCALE_ADDRESS : CLEAR_ADDRESS;
        end
        count = write_handshakes;
        resets = axil_resets;
        s_axil_awaddr = address;
        s_axil_awprot = next_random(state);
        s_axil_wdata = random_write_data(state, address);
        s_axil_wstrb = next_random(state);
        // address and data may come in either order
        case (random_range(state, 0, 2))
            0: begin
                s_axil_awvalid = 1'b1;
                s_axil_wvalid = 1'b1;
            end
            1: begin
                s_axil_awvalid = 1'b1;
                repeat (random_range(state, 1, 4)) @(negedge clk);
                s_axil_wvalid = axil_resets == resets;
            end
            default: begin
                s_axil_wvalid = 1'b1;
                repeat (random_range(state, 1, 4)) @(negedge clk);
                s_axil_awvalid = axil_resets == resets;
            end
        endcase
        wait_for_handshake(write_handshakes, count, resets, done);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        if (done) begin
            writes_done++;
        end else if (axil_resets == resets) begin
            $display("BENCH FAIL: write to %h not accepted in %0d axil_clk cycles", address, AXIL_WAIT_LIMIT);
            failures++;
        end
    end
end

initial begin : register_reader
    longint unsigned state;
    longint count;
    int resets;
    bit done;
    logic [7:0] address;

    wait (started);
    state = seed_state(4);

    forever begin
        wait_for_axil_reset_release(state);
        repeat (random_range(state, 0, chance(state, 8) ? 3000 : 60)) @(negedge clk);
        if (axil_rst_n !== 1'b1) begin
            continue;
        end
        address = random_address(state);
        count = read_handshakes;
        resets = axil_resets;
        s_axil_araddr = address;
        s_axil_arprot = next_random(state);
        s_axil_arvalid = 1'b1;
        wait_for_handshake(read_handshakes, count, resets, done);
        s_axil_arvalid = 1'b0;
        if (done) begin
            reads_done++;
        end else if (axil_resets == resets) begin
            $display("BENCH FAIL: read of %h not accepted in %0d axil_clk cycles", address, AXIL_WAIT_LIMIT);
            failures++;
        end
    end
end

// Responses are taken at random, so that a waiting response holds the next request off.
initial begin : response_ready
    longint unsigned state;

    wait (started);
    state = seed_state(5);

    forever begin
        @(negedge clk);
        s_axil_bready = !chance(state, 3);
        s_axil_rready = !chance(state, 3);
        if (chance(state, 200)) begin
            s_axil_bready = 1'b0;
            s_axil_rready = 1'b0;
            repeat (random_range(state, 2, 40)) @(negedge clk);
        end
    end
end

// Counters that read nonzero, to show that the traffic reached them.
always @(posedge axil_clk) begin
    if (new_s_axil_rvalid === 1'b1 && s_axil_rready && read_address_taken >= SAMPLES_ADDRESS
        && read_address_taken <= LOST_HITS_ADDRESS && read_address_taken[1:0] == 2'b00 && new_s_axil_rdata != 0) begin
        counters_seen_nonzero <= counters_seen_nonzero | (1 << ((read_address_taken - SAMPLES_ADDRESS) >> 2));
    end
end

// RESETS
// rst_n alone, axil_rst_n alone, or both with a random offset and either release first,
// each mostly at its minimum length. Each reset falls and rises at the same point after a
// falling clk edge, so that it lasts whole clk cycles.
int resets_done [3] = '{0, 0, 0};
bit reset_busy = 1'b0;

task automatic pulse_reset(bit axil, int delay, int length, real offset_ns);
    repeat (delay) @(negedge clk);
    @(negedge clk);
    #(offset_ns);
    if (axil) begin
        // the register master shares axil_rst_n and drops its requests
        axil_rst_n = 1'b0;
        axil_resets++;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
    end else begin
        rst_n = 1'b0;
    end
    repeat (length) @(negedge clk);
    #(offset_ns);
    if (axil) begin
        axil_rst_n = 1'b1;
    end else begin
        rst_n = 1'b1;
    end
endtask

task automatic apply_reset(ref longint unsigned state, input int kind);
    real offset_ns = period_ns / 4.0 * random_range(state, 0, 99) / 100.0;
    int rst_length = chance(state, 4) ? random_range(state, RST_CYCLES, 40) : RST_CYCLES;
    int axil_length = chance(state, 4) ? random_range(state, AXIL_RST_CYCLES, 40) : AXIL_RST_CYCLES;
    int rst_delay = random_range(state, 0, 3);
    int axil_delay = random_range(state, 0, 3);

    if (reset_busy) begin
        return;
    end
    reset_busy = 1'b1;
    case (kind)
        0: pulse_reset(1'b0, 0, rst_length, offset_ns);
        1: pulse_reset(1'b1, 0, axil_length, offset_ns);
        default: begin
            fork
                pulse_reset(1'b0, rst_delay, rst_length, offset_ns);
                pulse_reset(1'b1, axil_delay, axil_length, offset_ns);
            join
        end
    endcase
    resets_done[kind]++;
    reset_busy = 1'b0;
endtask

initial begin : reset_source
    longint unsigned state;

    wait (started);
    state = seed_state(6);

    forever begin
        if (chance(state, 4)) begin
            repeat (random_range(state, 50, 5000)) @(negedge clk);
        end else begin
            repeat (random_range(state, 20000, 150000)) @(negedge clk);
        end
        apply_reset(state, random_range(state, 0, 2));
    end
end

// MEMORY TEST
// Sessions at random times, each with writes and reads on every SRAM, some reads on
// several SRAMs at once. bist_men is low from two edges before to two edges after each
// change of bist_en, and no access is sampled before B0 + 3. A read keeps bist_sel until its
// data is on bist_dout. Some sessions are cut by rst_n, and bist_en then drops while the
// port is in reset, or stays high, so that edge 3 after the release starts a new session
// that repeats the accesses from edge 6. Between sessions bist_sel and the other test
// inputs, bist_men included, move at random, so bist_dout shows the functional reads too
// and each SRAM wrapper sees a test memory enable that reaches it outside a session.
int bist_sessions = 0;
int bist_sessions_cut = 0;
int bist_sessions_held = 0;
longint unsigned cut_state;

task automatic bist_step(input int cycles, inout bit cut, input bit hold = 1'b0);
    repeat (cycles) begin
        if (!cut) begin
            @(negedge clk);
            cut = rst_n !== 1'b1;
        end
    end
    if (cut) begin
        bist_men = '0;
        bist_en = hold;
    end
endtask

// Edges 1 to 5 after the release of rst_n keep every bist_men bit low.
task automatic bist_restart();
    int quiet = 0;
    bist_men = '0;
    while (quiet < 5) begin
        @(posedge clk);
        quiet = rst_n === 1'b1 ? quiet + 1 : 0;
    end
    @(negedge clk);
endtask

task automatic bist_access(ref longint unsigned state, input int memory, inout bit cut, input bit hold);
    bit read = chance(state, 2);
    bist_addr = next_random(state);
    bist_din = {next_random(state), next_random(state)};
    bist_bm = chance(state, 2) ? '1 : {next_random(state), next_random(state)};
    bist_wen = !read;
    bist_ren = read;
    bist_men = 8'd1 << memory;
    if (chance(state, 8)) begin
        bist_men = next_random(state) | (8'd1 << memory);
    end
    if (read) begin
        bist_sel = memory;
    end
    bist_step(1, cut, hold);
    bist_men = '0;
    bist_wen = next_random(state);
    bist_ren = next_random(state);
    bist_step(read ? 4 : random_range(state, 0, 2), cut, hold);
    // the other SRAMs of a read of several are shown one by one
    if (read && chance(state, 2)) begin
        for (int shown = random_range(state, 1, 3); shown > 0 && !cut; shown--) begin
            bist_sel = next_random(state);
            bist_step(random_range(state, 2, 4), cut, hold);
        end
    end
endtask

task automatic bist_session(ref longint unsigned state);
    bit cut = 1'b0;
    bit cut_planned = chance(state, 2);
    int cut_cycle = random_range(state, 1, 120);
    int cut_kind = chance(state, 2) ? 0 : 2;
    bit hold = cut_planned && chance(state, 2);

    bist_sessions++;
    bist_en = 1'b1;
    if (cut_planned) begin
        fork
            begin
                repeat (cut_cycle) @(negedge clk);
                apply_reset(cut_state, cut_kind);
            end
        join_none
    end
    bist_step(random_range(state, 3, 6), cut, hold);
    for (int memory = 0; memory < 8 && !cut; memory++) begin
        for (int access = random_range(state, 2, 6); access > 0 && !cut; access--) begin
            bist_access(state, memory, cut, hold);
        end
    end
    if (cut && hold) begin
        bist_sessions_cut++;
        bist_sessions_held++;
        bist_restart();
        cut = 1'b0;
        for (int memory = 0; memory < 8 && !cut; memory++) begin
            for (int access = random_range(state, 2, 6); access > 0 && !cut; access--) begin
                bist_access(state, memory, cut, 1'b0);
            end
        end
    end
    if (!cut) begin
        bist_men = '0;
        bist_step(3, cut);
    end
    if (!cut) begin
        bist_en = 1'b0;
        bist_step(3, cut);
    end
    if (cut && !hold) begin
        bist_sessions_cut++;
    end
endtask

initial begin : bist_source
    longint unsigned state;

    wait (started);
    state = seed_state(7);

    forever begin
        @(negedge clk);
        bist_addr = next_random(state);
        bist_din = {next_random(state), next_random(state)};
        bist_bm = {next_random(state), next_random(state)};
        bist_wen = next_random(state);
        bist_ren = next_random(state);
        if (chance(state, 16)) begin
            bist_sel = next_random(state);
        end
        if (chance(state, 32)) begin
            bist_men = chance(state, 2) ? next_random(state) : '0;
        end
        if (rst_n === 1'b1 && chance(state, 100000)) begin
            bist_men = '0;
            repeat (2) @(negedge clk);
            bist_session(state);
        end
    end
end

// SEQUENCE
longint run_cycles = 1000000;

initial begin : main
    bit active;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    cut_state = seed_state(8);
    started = 1'b1;

    // both resets from the start, released in a random order
    repeat (RST_CYCLES + seed % 3) @(negedge clk);
    rst_n = 1'b1;
    repeat (seed % 2) @(negedge clk);
    axil_rst_n = 1'b1;

    wait (cycle >= run_cycles);
    @(negedge clk);

    // result
    $display("%0d cycles, %0d samples, %0d reports, %0d register writes, %0d reads, counters read nonzero %06b",
             cycle, samples, reports, writes_done, reads_done, counters_seen_nonzero);
    $display("%0d BIST sessions (%0d cut by a reset, %0d of them held through it), resets: %0d rst_n, %0d axil_rst_n, %0d both",
             bist_sessions, bist_sessions_cut, bist_sessions_held, resets_done[0], resets_done[1], resets_done[2]);
    active = samples > 0 && reports > 0 && writes_done > 0 && reads_done > 0 && bist_sessions > bist_sessions_cut
             && bist_sessions_held > 0
             && resets_done[0] > 0 && resets_done[1] > 0 && resets_done[2] > 0;
    if (!active) begin
        $display("BENCH FAIL: the stimulus left a port or a reset unexercised");
    end
    $display("allowed by the rule on bist_dout outside a session: %0d cycles", dout_allowed_outside);
    $display("allowed by the rule on bist_dout in a session before its first read of the CFAR rows: %0d cycles",
             dout_allowed_session);
    if (mismatches > 0) begin
        $display("%0d mismatches", mismatches);
    end
    if (mismatches == 0 && failures == 0 && active) begin
        $display("BENCH PASS");
    end else begin
        $display("BENCH FAIL");
        $error("%0d mismatches, %0d handshakes missing", mismatches, failures);
    end
    $finish;
end

endmodule
