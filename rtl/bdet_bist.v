// Memory-test port registers and read-back multiplexer.
module bdet_bist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        bist_hold_next,   // bist_en or a BIST stage high

    input  wire [7:0]  bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire [63:0] bist_din,
    input  wire [63:0] bist_bm,
    input  wire [2:0]  bist_sel,
    output reg  [63:0] bist_dout,

    // broadcast to the SRAM wrappers
    output reg  [7:0]  memory_enable,
    output reg         write_enable,
    output reg         read_enable,
    output reg  [7:0]  address,
    output reg  [63:0] data,
    output reg  [63:0] mask,

    // read data registers of the wrappers, numbered as bist_men
    input  wire [31:0] channelizer_read_data,
    input  wire [63:0] correlator_history_read_data,
    input  wire [63:0] correlator_state_read_data,
    output wire [2:0]  read_select,            // to the magnitude store's own select
    input  wire [47:0] magnitude_read_data,    // partial magnitudes 0 to 3, chosen there
    input  wire [63:0] cfar_read_data
);

// SELECT REGISTER
reg [2:0] select;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        select <= 3'd0;
    end else begin
        select <= bist_sel;
    end
end

// SRAM TEST INPUTS
// Loaded from the edge that samples bist_en high to three edges after the last one, the
// last of them inside the controller's quiet window, so every memory enable is 0 between
// sessions. rst_n closes the gate at once, because bist_en comes from a port.
wire test_input_clk;

bdet_clock_gate u_test_input_gate (
    .clk(clk),
    .enable(bist_hold_next & rst_n),
    .test_enable(scan_en),
    .gated_clk(test_input_clk)
);

always @(posedge test_input_clk or negedge rst_n) begin
    if (!rst_n) begin
        memory_enable <= 8'd0;
        write_enable  <= 1'b0;
        read_enable   <= 1'b0;
        address       <= 8'd0;
        data          <= 64'd0;
        mask          <= 64'd0;
    end else begin
        memory_enable <= bist_men;
        write_enable  <= bist_wen;
        read_enable   <= bist_ren;
        address       <= bist_addr;
        data          <= bist_din;
        mask          <= bist_bm;
    end
end

// READ-BACK MULTIPLEXER
// The magnitude store picks partial magnitudes 0 to 3 by the same select.
assign read_select = select;
reg [63:0] selected_data;

always @(*) begin
    case (select)
        3'd0:    selected_data = {32'd0, channelizer_read_data};
        3'd1:    selected_data = correlator_history_read_data;
        3'd2:    selected_data = correlator_state_read_data;
        3'd3,
        3'd4,
        3'd5,
        3'd6:    selected_data = {16'd0, magnitude_read_data};
        default: selected_data = cfar_read_data;
    endcase
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        bist_dout <= 64'd0;
    end else begin
        bist_dout <= selected_data;
    end
end

endmodule
