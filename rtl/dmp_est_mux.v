// ============================================================================
// dmp_est_mux.v
// Read data select for one partition's estimate macros
// ============================================================================

module dmp_est_mux (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [2:0]   est_ce,
    input  wire         est_we,
    input  wire [127:0] macro_rdata_0,
    input  wire [127:0] macro_rdata_1,
    input  wire [127:0] macro_rdata_2,
    output wire [127:0] est_rdata
);

reg [2:0] read_select;

always @(posedge clk) begin
    if (!rst_n) begin
        read_select <= 3'd0;
    end else begin
        read_select <= est_ce & {3{~est_we}};
    end
end

// An AND-OR select keeps the unknown read data of a macro that was not read
// in the last cycle away from est_rdata.
assign est_rdata = ({128{read_select[0]}} & macro_rdata_0)
                 | ({128{read_select[1]}} & macro_rdata_1)
                 | ({128{read_select[2]}} & macro_rdata_2);

endmodule
