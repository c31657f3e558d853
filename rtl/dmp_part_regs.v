// ============================================================================
// dmp_part_regs.v
// Partition register file on the ring port
// ============================================================================

module dmp_part_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  part_id,

    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    output reg         reg_err,

    input  wire        overflow_event,
    input  wire        unaligned_event
);

localparam [7:0] ADDR_ID         = 8'h00;
localparam [7:0] ADDR_SCRATCH    = 8'h04;
localparam [7:0] ADDR_OVF_COUNT  = 8'h08;
localparam [7:0] ADDR_LOSS_COUNT = 8'h0C;
localparam [7:0] ADDR_CLEAR      = 8'h1C;

localparam [31:0] ID_BASE = 32'h5041_0000;

reg [31:0] scratch;
reg [15:0] overflow_count;
reg [15:0] loss_count;

// ----------------------------------------------------------------------------
// Read
// ----------------------------------------------------------------------------
always @(*) begin
    reg_err = 1'b0;
    case (reg_addr)
        ADDR_ID: begin
            reg_rdata = ID_BASE | {30'd0, part_id};
        end
        ADDR_SCRATCH: begin
            reg_rdata = scratch;
        end
        ADDR_OVF_COUNT: begin
            reg_rdata = {16'd0, overflow_count};
        end
        ADDR_LOSS_COUNT: begin
            reg_rdata = {16'd0, loss_count};
        end
        ADDR_CLEAR: begin
            reg_rdata = 32'd0;
        end
        default: begin
            reg_rdata = 32'd0;
            reg_err   = reg_req;
        end
    endcase
end

// ----------------------------------------------------------------------------
// Write
// ----------------------------------------------------------------------------
wire write_scratch = reg_req && reg_we && (reg_addr == ADDR_SCRATCH);
wire clear         = reg_req && reg_we && (reg_addr == ADDR_CLEAR) && reg_wdata[0];

always @(posedge clk) begin
    if (!rst_n) begin
        scratch <= 32'd0;
    end else if (write_scratch) begin
        scratch <= reg_wdata;
    end
end

// ----------------------------------------------------------------------------
// Counters
// ----------------------------------------------------------------------------
// A clear from the ring wins over an event in the same cycle.
always @(posedge clk) begin
    if (!rst_n || clear) begin
        overflow_count <= 16'd0;
    end else if (overflow_event && (overflow_count != 16'hFFFF)) begin
        overflow_count <= overflow_count + 16'd1;
    end
end

always @(posedge clk) begin
    if (!rst_n || clear) begin
        loss_count <= 16'd0;
    end else if (unaligned_event && (loss_count != 16'hFFFF)) begin
        loss_count <= loss_count + 16'd1;
    end
end

endmodule
