// Four-entry report FIFO that feeds the m_axis output register.
module bdet_report_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        report_valid,
    input  wire [63:0] report_data,

    output reg         m_axis_tvalid,
    output wire [63:0] m_axis_tdata,
    input  wire        m_axis_tready,

    output reg         report_pulse,
    output reg         dropped_pulse
);

// Only the row, subband, track and metric fields of a report are stored, the other
// bits are always zero.
localparam WIDTH = 54;

function [WIDTH-1:0] pack;
    input [63:0] data;
    begin
        pack = {data[63:32], data[29:24], data[21:16], data[9:0]};
    end
endfunction

// STORAGE
wire [WIDTH-1:0] entry [0:3];
reg  [1:0]       write_pointer;
reg  [1:0]       read_pointer;
reg  [2:0]       count;

wire full = (count == 3'd4);
wire push = report_valid & ~full;
wire pop  = (count != 3'd0) & (~m_axis_tvalid | m_axis_tready);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        write_pointer <= 2'd0;
        read_pointer  <= 2'd0;
        count         <= 3'd0;
        report_pulse  <= 1'b0;
        dropped_pulse <= 1'b0;
    end else begin
        if (push) begin
            write_pointer <= write_pointer + 2'd1;
        end
        if (pop) begin
            read_pointer <= read_pointer + 2'd1;
        end
        count         <= count + {2'd0, push} - {2'd0, pop};
        report_pulse  <= push;
        dropped_pulse <= report_valid & full;
    end
end

genvar index;
generate
    for (index = 0; index < 4; index = index + 1) begin : g_entry
        reg [WIDTH-1:0] data;
        wire            entry_clk;

        assign entry[index] = data;

        bdet_clock_gate u_entry_gate (
            .clk(clk),
            .enable(push & (write_pointer == index)),
            .test_enable(scan_en),
            .gated_clk(entry_clk)
        );

        always @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                data <= {WIDTH{1'b0}};
            end else begin
                data <= pack(report_data);
            end
        end
    end
endgenerate

// OUTPUT REGISTER
reg [WIDTH-1:0] output_fields;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        m_axis_tvalid <= 1'b0;
    end else if (pop) begin
        m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
    end
end

// The enable uses m_axis_tready in its own cycle, so the input delay of the port also
// bounds the enable path of this gate.
wire output_clk;

bdet_clock_gate u_output_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(output_clk)
);

always @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
        output_fields <= {WIDTH{1'b0}};
    end else begin
        output_fields <= entry[read_pointer];
    end
end

assign m_axis_tdata = {output_fields[53:22], 2'd0, output_fields[21:16], 2'd0, output_fields[15:10], 6'd0, output_fields[9:0]};

endmodule
