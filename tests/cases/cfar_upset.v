
// UPSET AND SHADOW STORE
// One bit of group 0's running sum is flipped at store move UPSET_MOVE. The shadow store
// takes the same inputs without the flip, so it holds the true sums. The real store must
// equal it again within 32 rows (512 moves) and stay equal.
localparam integer UPSET_MOVE = 1600;
localparam integer RECOVERY_MOVES = 512;

integer store_moves = 0;
integer last_differing_move = -1;
wire    upset_now = (store_moves == UPSET_MOVE) & store_move & ~sweep;

reg  [55:0] shadow_head;
reg  [55:0] shadow_body [1:15];
wire [55:0] shadow_running;

generate
    for (part = 0; part < 4; part = part + 1) begin : g_shadow_sum
        assign shadow_running[14 * part +: 14] = shadow_body[15][14 * part +: 14]
                                               + {4'd0, group_word[16 * part + 6 +: 10]}
                                               - {4'd0, read_data[16 * part + 6 +: 10]};
    end
endgenerate

always @(posedge store_head_clk or negedge rst_n) begin
    if (!rst_n) begin
        shadow_head <= 56'd0;
    end else if (sweep) begin
        shadow_head <= 56'd0;
    end else if (rebuild_load) begin
        shadow_head <= rebuilt_sum;
    end else begin
        shadow_head <= shadow_running;
    end
end

always @(posedge store_body_clk or negedge rst_n) begin : shadow_shift
    integer index;
    if (!rst_n) begin
        for (index = 1; index < 16; index = index + 1) begin
            shadow_body[index] <= 56'd0;
        end
    end else begin
        shadow_body[1] <= shadow_head;
        for (index = 2; index < 16; index = index + 1) begin
            shadow_body[index] <= shadow_body[index - 1];
        end
    end
end

// The bench may stop at its end without running final blocks, so each event is printed
// when it happens.
reg store_differs = 1'b0;

always @(posedge clk) begin : upset_check
    integer index;
    bit differs;
    if (store_move & ~sweep) begin
        store_moves <= store_moves + 1;
    end
    differs = store_head != shadow_head;
    for (index = 1; index < 16; index = index + 1) begin
        differs = differs | (store_body[index] != shadow_body[index]);
    end
    store_differs <= differs;
    if (differs && !store_differs) begin
        $display("UPSET store differs from the shadow at move %0d", store_moves);
    end
    if (!differs && store_differs) begin
        $display("UPSET at move %0d, store equal to the shadow again at move %0d, %0d moves later",
                 UPSET_MOVE, store_moves, store_moves - UPSET_MOVE);
    end
end

endmodule
