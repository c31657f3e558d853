// ============================================================================
// dmp_est_port.v
// Estimate macro port and matched-filter estimate buffers
// ============================================================================

module dmp_est_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         cmd_valid,
    input  wire [1:0]   cmd_mode,
    input  wire [7:0]   cmd_bundle,
    output wire         cmd_buffer,

    input  wire         write_request,
    input  wire [7:0]   write_bundle,
    input  wire [383:0] write_data,

    output reg  [7:0]   est_addr,
    output reg  [2:0]   est_ce,
    output reg          est_we,
    output reg  [127:0] est_wdata,
    input  wire [127:0] est_rdata,

    output wire [383:0] est0,
    output wire [383:0] est1
);

localparam [1:0] MODE_SKIP   = 2'd0;
localparam [1:0] MODE_DATA   = 2'd2;
localparam [1:0] MODE_HEADER = 2'd3;
localparam [7:0] TO_HEADER   = 8'd255;

// ----------------------------------------------------------------------------
// Buffer choice at receipt
// ----------------------------------------------------------------------------
// A data group keeps the buffer of the group before it when that was a
// data group of the same bundle. Any other group in between may have been
// a DMRS group that rewrote the macros, so the bundle is read again.
reg       last_data;
reg [7:0] last_bundle;
reg       last_buffer;

wire cmd_group = cmd_valid && (cmd_mode != MODE_HEADER) && !((cmd_mode == MODE_SKIP) && (cmd_bundle == TO_HEADER));
wire cmd_data  = cmd_group && (cmd_mode == MODE_DATA);
wire held      = last_data && (last_bundle == cmd_bundle);
wire need_read = cmd_data && !held;

assign cmd_buffer = held ? last_buffer : !last_buffer;

always @(posedge clk) begin
    if (!rst_n) begin
        last_data   <= 1'b0;
        last_buffer <= 1'b0;
    end else if (cmd_group) begin
        last_data   <= cmd_data;
        last_buffer <= cmd_data ? cmd_buffer : last_buffer;
    end
end

always @(posedge clk) begin
    if (cmd_group) begin
        last_bundle <= cmd_bundle;
    end
end

// ----------------------------------------------------------------------------
// Requests
// ----------------------------------------------------------------------------
reg       write_pending;
reg [1:0] write_word;
reg [7:0] write_address;
reg       read_pending;
reg [1:0] read_word;
reg [7:0] read_address;
reg       read_target;

wire write_go = write_pending || write_request;
wire read_go  = !write_go && (read_pending || need_read);

wire [1:0] write_index = write_pending ? write_word : 2'd0;
wire [1:0] read_index  = read_pending ? read_word : 2'd0;
wire       write_done  = write_go && (write_index == 2'd2);
wire       read_done   = read_go && (read_index == 2'd2);

always @(posedge clk) begin
    if (!rst_n) begin
        write_pending <= 1'b0;
        write_word    <= 2'd0;
    end else if (write_go) begin
        write_pending <= !write_done;
        write_word    <= write_index + 2'd1;
    end
end

always @(posedge clk) begin
    if (write_request) begin
        write_address <= write_bundle;
    end
end

// A data command cannot arrive while a read is pending, because data
// groups are at least 11 cycles apart and a read ends within 6.
always @(posedge clk) begin
    if (!rst_n) begin
        read_pending <= 1'b0;
        read_word    <= 2'd0;
    end else if (read_go) begin
        read_pending <= !read_done;
        read_word    <= read_index + 2'd1;
    end else if (need_read) begin
        read_pending <= 1'b1;
        read_word    <= 2'd0;
    end
end

always @(posedge clk) begin
    if (need_read) begin
        read_address <= cmd_bundle;
        read_target  <= !last_buffer;
    end
end

wire [7:0] write_address_now = write_pending ? write_address : write_bundle;
wire [7:0] read_address_now  = read_pending ? read_address : cmd_bundle;
wire       read_target_now   = read_pending ? read_target : !last_buffer;

// ----------------------------------------------------------------------------
// Macro port registers
// ----------------------------------------------------------------------------
always @(posedge clk) begin
    if (!rst_n) begin
        est_ce   <= 3'd0;
        est_we   <= 1'b0;
        est_addr <= 8'd0;
    end else if (write_go) begin
        est_ce   <= 3'd1 << write_index;
        est_we   <= 1'b1;
        est_addr <= write_address_now;
    end else if (read_go) begin
        est_ce   <= 3'd1 << read_index;
        est_we   <= 1'b0;
        est_addr <= read_address_now;
    end else begin
        est_ce <= 3'd0;
        est_we <= 1'b0;
    end
end

always @(posedge clk) begin
    if (write_go) begin
        case (write_index)
            2'd0:    est_wdata <= write_data[127:0];
            2'd1:    est_wdata <= write_data[255:128];
            default: est_wdata <= write_data[383:256];
        endcase
    end
end

// ----------------------------------------------------------------------------
// Read data
// ----------------------------------------------------------------------------
// A read slot r puts the word on est_rdata in r+1, where the input register
// takes it, and the buffer takes it from there in r+2. The input register
// is loaded in r+1 alone, because the read data is unknown otherwise.
reg       slot_read;
reg [1:0] slot_word;
reg       slot_target;
reg       arrive;
reg [1:0] arrive_word;
reg       arrive_target;
reg       store;
reg [1:0] store_word;
reg       store_target;

always @(posedge clk) begin
    if (!rst_n) begin
        slot_read <= 1'b0;
        arrive    <= 1'b0;
        store     <= 1'b0;
    end else begin
        slot_read <= read_go;
        arrive    <= slot_read;
        store     <= arrive;
    end
end

always @(posedge clk) begin
    slot_word     <= read_index;
    slot_target   <= read_target_now;
    arrive_word   <= slot_word;
    arrive_target <= slot_target;
    store_word    <= arrive_word;
    store_target  <= arrive_target;
end

reg  [127:0] rdata_q;
wire         rdata_clk;

dmp_icg u_icg_rdata (
    .clk     (clk),
    .en      (arrive),
    .test_en (scan_en),
    .gclk    (rdata_clk)
);

always @(posedge rdata_clk) begin
    rdata_q <= est_rdata;
end

// ----------------------------------------------------------------------------
// Estimate buffers
// ----------------------------------------------------------------------------
wire [767:0] buffers;

genvar word;
generate
    for (word = 0; word < 6; word = word + 1) begin : g_buffer
        localparam TARGET = word / 3;
        localparam INDEX  = word % 3;

        reg  [127:0] bits;
        wire         bits_clk;

        dmp_icg u_icg (
            .clk     (clk),
            .en      (store && (store_target == TARGET[0]) && (store_word == INDEX[1:0])),
            .test_en (scan_en),
            .gclk    (bits_clk)
        );

        always @(posedge bits_clk) begin
            bits <= rdata_q;
        end

        assign buffers[128*word +: 128] = bits;
    end
endgenerate

assign est0 = buffers[383:0];
assign est1 = buffers[767:384];

endmodule
