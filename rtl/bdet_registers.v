// AXI4-Lite register slave and configuration registers on axil_clk.
module bdet_registers #(
    parameter LANES = 8
) (
    input  wire        axil_clk,
    input  wire        axil_rst_n,

    input  wire [7:0]  s_axil_awaddr,
    input  wire [2:0]  s_axil_awprot,
    input  wire        s_axil_awvalid,
    output reg         s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output reg         s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [7:0]  s_axil_araddr,
    input  wire [2:0]  s_axil_arprot,
    input  wire        s_axil_arvalid,
    output reg         s_axil_arready,
    output reg  [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output reg         s_axil_rvalid,
    input  wire        s_axil_rready,

    output reg         detect_enable,
    output reg         report_enable,
    output reg  [7:0]  cfar_scale,
    output reg  [9:0]  min_metric,
    output reg         clear_toggle,     // flips on every clear write

    input  wire [31:0] sample_count,     // counters on clk
    input  wire [31:0] time_step_count,
    input  wire [31:0] hit_count,
    input  wire [31:0] report_count,
    input  wire [31:0] dropped_count,
    input  wire [31:0] lost_hit_count
);

// ADDRESS MAP
localparam [7:0] ADDRESS_ID         = 8'h00;
localparam [7:0] ADDRESS_CONTROL    = 8'h04;
localparam [7:0] ADDRESS_CFAR_SCALE = 8'h08;
localparam [7:0] ADDRESS_MIN_METRIC = 8'h0C;
localparam [7:0] ADDRESS_CLEAR      = 8'h10;
localparam [7:0] ADDRESS_LANES      = 8'h14;
localparam [7:0] ADDRESS_SAMPLES    = 8'h20;
localparam [7:0] ADDRESS_TIME_STEPS = 8'h24;
localparam [7:0] ADDRESS_HITS       = 8'h28;
localparam [7:0] ADDRESS_REPORTS    = 8'h2C;
localparam [7:0] ADDRESS_DROPPED    = 8'h30;
localparam [7:0] ADDRESS_LOST_HITS  = 8'h34;

localparam [31:0] IDENTIFIER = 32'h42444554;
localparam [3:0]  LANE_COUNT = LANES;
localparam [5:0]  TRACKS     = 4 * LANES;

assign s_axil_bresp = 2'b00;
assign s_axil_rresp = 2'b00;

// WRITE CHANNEL
// The ready outputs come from flops because the port budgets on both sides of the bus leave
// no time for a path from a valid input to a ready output.
assign s_axil_wready = s_axil_awready;

wire write_accept   = s_axil_awready & s_axil_awvalid & s_axil_wvalid;
wire write_response = s_axil_bvalid & ~s_axil_bready;

always @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
        s_axil_awready <= 1'b0;
    end else begin
        s_axil_awready <= s_axil_awvalid & s_axil_wvalid & ~s_axil_awready & ~write_response;
    end
end

always @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
        s_axil_bvalid <= 1'b0;
    end else if (write_accept) begin
        s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
    end
end

// CONFIGURATION REGISTERS
always @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
        detect_enable <= 1'b1;
        report_enable <= 1'b1;
        cfar_scale    <= 8'h20;
        min_metric    <= 10'h010;
        clear_toggle  <= 1'b0;
    end else if (write_accept) begin
        case (s_axil_awaddr)
            ADDRESS_CONTROL: begin
                detect_enable <= s_axil_wdata[0];
                report_enable <= s_axil_wdata[1];
            end
            ADDRESS_CFAR_SCALE: begin
                cfar_scale <= s_axil_wdata[7:0];
            end
            ADDRESS_MIN_METRIC: begin
                min_metric <= s_axil_wdata[9:0];
            end
            ADDRESS_CLEAR: begin
                clear_toggle <= clear_toggle ^ s_axil_wdata[0];
            end
            default: begin
            end
        endcase
    end
end

// READ CHANNEL
wire read_accept   = s_axil_arready & s_axil_arvalid;
wire read_response = s_axil_rvalid & ~s_axil_rready;

always @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
        s_axil_arready <= 1'b0;
    end else begin
        s_axil_arready <= s_axil_arvalid & ~s_axil_arready & ~read_response;
    end
end

always @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
        s_axil_rvalid <= 1'b0;
    end else if (read_accept) begin
        s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
    end
end

// READ DATA
reg [31:0] read_value;

always @(*) begin
    case (s_axil_araddr)
        ADDRESS_ID:         read_value = IDENTIFIER;
        ADDRESS_CONTROL:    read_value = {30'd0, report_enable, detect_enable};
        ADDRESS_CFAR_SCALE: read_value = {24'd0, cfar_scale};
        ADDRESS_MIN_METRIC: read_value = {22'd0, min_metric};
        ADDRESS_LANES:      read_value = {22'd0, TRACKS, LANE_COUNT};
        ADDRESS_SAMPLES:    read_value = sample_count;
        ADDRESS_TIME_STEPS: read_value = time_step_count;
        ADDRESS_HITS:       read_value = hit_count;
        ADDRESS_REPORTS:    read_value = report_count;
        ADDRESS_DROPPED:    read_value = dropped_count;
        ADDRESS_LOST_HITS:  read_value = lost_hit_count;
        default:            read_value = 32'd0;
    endcase
end

always @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
        s_axil_rdata <= 32'd0;
    end else if (read_accept) begin
        s_axil_rdata <= read_value;
    end
end

endmodule
