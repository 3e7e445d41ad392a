// Reset synchronizer: asserts at once, releases after two clock edges.
module bdet_reset_sync (
    input  wire clk,
    input  wire reset_n,       // asynchronous, active low
    input  wire test_mode,     // the tester drives reset_n straight through
    output wire sync_reset_n
);

reg [1:0] stages;

always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
        stages <= 2'b00;
    end else begin
        stages <= {stages[0], 1'b1};
    end
end

assign sync_reset_n = test_mode ? reset_n : stages[1];

endmodule
