// Read-back select among the four partial-magnitude SRAMs.
// Selects 3 to 6 name partial magnitudes 0 to 3 and differ in their two low bits; for the
// other selects the BIST unit takes another SRAM and ignores this bus.
(* keep_hierarchy *)
module bdet_bist_select (
    input  wire [2:0]   select,
    input  wire [191:0] read_data,
    output reg  [47:0]  selected
);

always @(*) begin
    case (select[1:0])
        2'd3:    selected = read_data[47:0];
        2'd0:    selected = read_data[95:48];
        2'd1:    selected = read_data[143:96];
        default: selected = read_data[191:144];
    endcase
end

endmodule
