// ============================================================================
// dmp_ring_node.v
// Register ring node with a core_clk register port
// ============================================================================

module dmp_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n_raw,
    input  wire        core_clk,
    input  wire        core_rst_n_raw,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [2:0]  node_id,

    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_valid,
    output reg  [7:0]  ring_out_data,
    output reg         ring_out_valid,

    output reg         reg_req,
    output reg         reg_we,
    output reg  [7:0]  reg_addr,
    output reg  [31:0] reg_wdata,
    input  wire [31:0] reg_rdata,
    input  wire        reg_err
);

localparam [2:0] ST_IDLE    = 3'd0;
localparam [2:0] ST_CAPTURE = 3'd1;
localparam [2:0] ST_WAIT    = 3'd2;
localparam [2:0] ST_REQUEST = 3'd3;
localparam [2:0] ST_SEND    = 3'd4;

// ============================================================================
// Resets and crossings
// ============================================================================

wire ring_rst_n;
wire core_rst_n;

dmp_sync_reset u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n_raw),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n)
);

dmp_sync_reset u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n_raw),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
);

reg  access_req;
reg  access_ack;
wire core_running_ring;
wire access_req_core;
wire access_ack_ring;

dmp_sync_bit u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_running_ring)
);

dmp_sync_bit u_req_sync (
    .clk (core_clk),
    .d   (access_req),
    .q   (access_req_core)
);

dmp_sync_bit u_ack_sync (
    .clk (ring_clk),
    .d   (access_ack),
    .q   (access_ack_ring)
);

// ============================================================================
// Ring side
// ============================================================================

reg  [2:0]  state;
reg  [2:0]  byte_count;
reg         valid_prev;
reg         frame_write;
reg  [4:0]  frame_node_field;
reg  [7:0]  frame_addr;
reg  [31:0] frame_data;
reg         frame_err;
reg  [31:0] resp_rdata;
reg         resp_err;

wire frame_start = ring_in_valid & ~valid_prev;
wire own_frame   = frame_start & (ring_in_data[2:0] == node_id) & ~ring_in_data[6];
wire take_frame  = own_frame & (state == ST_IDLE);
wire last_byte   = (byte_count == 3'd5);
wire is_read     = ~frame_write;

// Left out of reset so that a frame already running when the ring reset
// ends is not taken for a new one.
always @(posedge ring_clk) begin
    valid_prev <= ring_in_valid;
end

// Frame sequence
always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
        state      <= ST_IDLE;
        byte_count <= 3'd0;
        access_req <= 1'b0;
    end else begin
        case (state)
            ST_IDLE: begin
                byte_count <= 3'd1;
                if (take_frame) begin
                    state <= ST_CAPTURE;
                end
            end

            ST_CAPTURE: begin
                byte_count <= last_byte ? 3'd0 : byte_count + 3'd1;
                if (!ring_in_valid) begin
                    state <= ST_IDLE;
                end else if (last_byte) begin
                    state <= core_running_ring ? ST_WAIT : ST_SEND;
                end
            end

            ST_WAIT: begin
                byte_count <= 3'd0;
                if (!core_running_ring) begin
                    state <= ST_SEND;
                end else if (!access_ack_ring) begin
                    state      <= ST_REQUEST;
                    access_req <= 1'b1;
                end
            end

            ST_REQUEST: begin
                byte_count <= 3'd0;
                if (access_ack_ring || !core_running_ring) begin
                    state      <= ST_SEND;
                    access_req <= 1'b0;
                end
            end

            default: begin
                byte_count <= byte_count + 3'd1;
                if (last_byte) begin
                    state <= ST_IDLE;
                end
            end
        endcase
    end
end

// Frame fields
always @(posedge ring_clk) begin
    if (take_frame) begin
        frame_write      <= ring_in_data[7];
        frame_node_field <= ring_in_data[4:0];
    end

    if (state == ST_CAPTURE && byte_count == 3'd1) begin
        frame_addr <= ring_in_data;
    end

    if (state == ST_CAPTURE && byte_count == 3'd2) begin
        frame_data[7:0] <= ring_in_data;
    end

    if (state == ST_CAPTURE && byte_count == 3'd3) begin
        frame_data[15:8] <= ring_in_data;
    end

    if (state == ST_CAPTURE && byte_count == 3'd4) begin
        frame_data[23:16] <= ring_in_data;
    end

    if (state == ST_CAPTURE && byte_count == 3'd5) begin
        frame_data[31:24] <= ring_in_data;
    end

    if (state == ST_REQUEST && access_ack_ring && is_read) begin
        frame_data <= resp_rdata;
    end
end

// Error bit. The acknowledge wins over a core reset seen in the same cycle,
// because the access has then been made.
always @(posedge ring_clk) begin
    if (state == ST_CAPTURE || state == ST_WAIT) begin
        frame_err <= ~core_running_ring;
    end else if (state == ST_REQUEST) begin
        frame_err <= access_ack_ring ? resp_err : 1'b1;
    end
end

// Outgoing byte
reg [7:0] send_byte;

always @(*) begin
    case (byte_count)
        3'd0:    send_byte = {frame_write, 1'b1, frame_err, frame_node_field};
        3'd1:    send_byte = frame_addr;
        3'd2:    send_byte = frame_data[7:0];
        3'd3:    send_byte = frame_data[15:8];
        3'd4:    send_byte = frame_data[23:16];
        default: send_byte = frame_data[31:24];
    endcase
end

// Only frames whose first byte was seen are passed, so that the tail of a
// frame cut by a ring reset never reaches the next node as a new frame.
reg  passing;
wire pass_byte = ring_in_valid & ((frame_start & ~take_frame) | passing);

always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
        passing <= 1'b0;
    end else begin
        passing <= pass_byte;
    end
end

// Ring output
always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
        ring_out_valid <= 1'b0;
        ring_out_data  <= 8'd0;
    end else if (state == ST_SEND) begin
        ring_out_valid <= 1'b1;
        ring_out_data  <= send_byte;
    end else if (pass_byte) begin
        ring_out_valid <= 1'b1;
        ring_out_data  <= ring_in_data;
    end else begin
        ring_out_valid <= 1'b0;
        ring_out_data  <= 8'd0;
    end
end

// ============================================================================
// Core side
// ============================================================================

reg armed;

wire access_start = armed & access_req_core & ~access_ack & ~reg_req;

// A request still raised from before a core reset is never served. The
// ring side sees the reset and answers it with the error bit instead.
always @(posedge core_clk) begin
    if (!core_rst_n) begin
        armed <= 1'b0;
    end else if (!access_req_core) begin
        armed <= 1'b1;
    end
end

always @(posedge core_clk) begin
    if (!core_rst_n) begin
        reg_req    <= 1'b0;
        access_ack <= 1'b0;
    end else begin
        reg_req <= access_start;
        if (reg_req) begin
            access_ack <= 1'b1;
        end else if (!access_req_core) begin
            access_ack <= 1'b0;
        end
    end
end

// Request and response banks
wire request_clk;
wire response_clk;

dmp_icg u_request_icg (
    .clk     (core_clk),
    .en      (access_start),
    .test_en (scan_en),
    .gclk    (request_clk)
);

dmp_icg u_response_icg (
    .clk     (core_clk),
    .en      (reg_req),
    .test_en (scan_en),
    .gclk    (response_clk)
);

always @(posedge request_clk) begin
    reg_we    <= frame_write;
    reg_addr  <= frame_addr;
    reg_wdata <= frame_data;
end

always @(posedge response_clk) begin
    resp_rdata <= reg_rdata;
    resp_err   <= reg_err;
end

endmodule
