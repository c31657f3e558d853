// ============================================================================
// dmp_top_regs.v
// Register file of the top ring node
// ============================================================================

module dmp_top_regs (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    output reg         reg_err,

    input  wire        loss_event,
    input  wire        reject_event,
    input  wire        late_event,
    input  wire [3:0]  aligned,
    input  wire        egress_reset,
    input  wire [4:0]  entries_in_use,

    output reg  [8:0]  pkt_prb
);

localparam [7:0] ADDR_ID           = 8'h00;
localparam [7:0] ADDR_SCRATCH      = 8'h04;
localparam [7:0] ADDR_PKT_PRB      = 8'h08;
localparam [7:0] ADDR_LOSS_COUNT   = 8'h0C;
localparam [7:0] ADDR_REJECT_COUNT = 8'h10;
localparam [7:0] ADDR_LATE_COUNT   = 8'h14;
localparam [7:0] ADDR_STATUS       = 8'h18;
localparam [7:0] ADDR_CLEAR        = 8'h1C;

localparam [31:0] ID_VALUE = 32'h444D5031;

reg [31:0] scratch;
reg [15:0] loss_count;
reg [15:0] reject_count;
reg [15:0] late_count;
reg        loss_seen;

wire write = reg_req & reg_we;
wire clear = write & (reg_addr == ADDR_CLEAR) & reg_wdata[0];

// ----------------------------------------------------------------------------
// Registers
// ----------------------------------------------------------------------------
// A clear from the ring wins over an event of the same cycle.
always @(posedge clk) begin
    if (!rst_n) begin
        scratch      <= 32'd0;
        pkt_prb      <= 9'd64;
        loss_count   <= 16'd0;
        reject_count <= 16'd0;
        late_count   <= 16'd0;
        loss_seen    <= 1'b0;
    end else begin
        if (write & (reg_addr == ADDR_SCRATCH)) begin
            scratch <= reg_wdata;
        end

        if (write & (reg_addr == ADDR_PKT_PRB)) begin
            pkt_prb <= reg_wdata[8:0];
        end

        if (clear) begin
            loss_count   <= 16'd0;
            reject_count <= 16'd0;
            late_count   <= 16'd0;
            loss_seen    <= 1'b0;
        end else begin
            if (loss_event & (loss_count != 16'hFFFF)) begin
                loss_count <= loss_count + 16'd1;
            end

            if (reject_event & (reject_count != 16'hFFFF)) begin
                reject_count <= reject_count + 16'd1;
            end

            if (late_event & (late_count != 16'hFFFF)) begin
                late_count <= late_count + 16'd1;
            end

            if (loss_event) begin
                loss_seen <= 1'b1;
            end
        end
    end
end

// ----------------------------------------------------------------------------
// Read and error
// ----------------------------------------------------------------------------
wire [31:0] status = {21'd0, entries_in_use, egress_reset, aligned, loss_seen};

always @(*) begin
    reg_err = 1'b0;
    case (reg_addr)
        ADDR_ID:           reg_rdata = ID_VALUE;
        ADDR_SCRATCH:      reg_rdata = scratch;
        ADDR_PKT_PRB:      reg_rdata = {23'd0, pkt_prb};
        ADDR_LOSS_COUNT:   reg_rdata = {16'd0, loss_count};
        ADDR_REJECT_COUNT: reg_rdata = {16'd0, reject_count};
        ADDR_LATE_COUNT:   reg_rdata = {16'd0, late_count};
        ADDR_STATUS:       reg_rdata = status;
        ADDR_CLEAR:        reg_rdata = 32'd0;
        default: begin
            reg_rdata = 32'd0;
            reg_err   = 1'b1;
        end
    endcase
end

endmodule
