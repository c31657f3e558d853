// ============================================================================
// dmp_normalize.v
// Bit length and left-aligned copy of a word
// ============================================================================

module dmp_normalize (
    input      [43:0] value,
    output reg [5:0]  size,
    output     [43:0] normal
);

integer position;

always @(*) begin
    size = 6'd0;
    for (position = 0; position < 44; position = position + 1) begin
        if (value[position]) begin
            size = position[5:0] + 6'd1;
        end
    end
end

assign normal = value << (6'd44 - size);

endmodule
