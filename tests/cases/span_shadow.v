
// SHADOW OF ENTRY 0'S SPAN
// The span as it would be without its reset. It must equal the real span wherever the
// table reads it, from any reset on.
initial assume (!rst_n);

reg [7:0] shadow_span;

always @(posedge g_entry[0].count_clk) begin
    if (stage[3]) begin
        shadow_span <= span;
    end else begin
        shadow_span <= shadow_span + 8'd1;
    end
end

always @(*) begin
    if (rst_n && entry_open[0]) begin
        assert (shadow_span == entry_span[0]);
    end
    if (rst_n && touch[0]) begin
        assert (shadow_span == entry_span[0]);
    end
    cover (rst_n && touch[0] && stage[2] && entry_span[0] != 8'd0);
end

endmodule
