// Datapath restart, clearing sweep and BIST hold sequencing.
module bdet_control (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       bist_en,
    output wire       bist_mode,      // A_BIST_EN of every SRAM
    output reg        restart,
    output reg        clear_enable,   // restart, but low in reset and the cycle after it
    output reg        sweep,
    output reg  [7:0] sweep_address,
    output reg        running,
    output wire       running_next,   // value of running after the coming edge
    output wire       bist_hold_next, // BIST stages, any high after the coming edge
    output reg        hold
);

// BIST STAGES
reg q1;
reg q2;
reg q3;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        q1 <= 1'b0;
        q2 <= 1'b0;
        q3 <= 1'b0;
    end else begin
        q1 <= bist_en;
        q2 <= q1;
        q3 <= q2;
    end
end

assign bist_mode = q2;

assign bist_hold_next = bist_en | q1 | q2 | q3;

// RESTART AND SWEEP
wire sweep_last   = sweep & (sweep_address == 8'd255);
assign running_next = ~bist_hold_next & (running | sweep_last);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        restart       <= 1'b1;
        sweep         <= 1'b0;
        sweep_address <= 8'd0;
        running       <= 1'b0;
    end else begin
        running <= running_next;
        if (bist_hold_next) begin
            restart       <= 1'b1;
            sweep         <= 1'b0;
            sweep_address <= 8'd0;
        end else if (restart) begin
            restart       <= 1'b0;
            sweep         <= 1'b1;
            sweep_address <= 8'd0;
        end else if (sweep) begin
            sweep         <= ~sweep_last;
            sweep_address <= sweep_address + 8'd1;
        end
    end
end

// CLEAR ENABLE
// restart resets to 1 and so cannot enable a clock gate. This copy takes the same next value,
// bist_hold_next, but resets to 0. The cleared banks already hold their reset values in the
// one cycle after reset where the two differ.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        clear_enable <= 1'b0;
    end else begin
        clear_enable <= bist_hold_next;
    end
end

// DATAPATH HOLD
// The fourth BIST stage is folded into this register: hold equals q1 | q2 | q3 | q4 | ~running,
// and its wide fan-out starts at a flop.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        hold <= 1'b1;
    end else begin
        hold <= bist_hold_next | ~running_next;
    end
end

endmodule
