// ============================================================================
// dmp_eq.v
// Two-layer equalizer, one component per cycle
// ============================================================================

module dmp_eq #(
    parameter TAG_W = 64
) (
    input                  clk,
    input                  rst_n,
    input                  scan_en,

    input                  in_valid,
    input      [87:0]      in_z,
    input      [7:0]       in_bundle,
    input      [TAG_W-1:0] in_tag,

    output reg             rd_ce,
    output reg [7:0]       rd_addr,
    input      [191:0]     rd_data,

    output reg             out_valid,
    output reg [1:0]       out_component,
    output reg [15:0]      out_u,
    output reg [47:0]      out_scale,
    output reg [TAG_W-1:0] out_tag
);

localparam DEPTH = 4;

// ----------------------------------------------------------------------------
// Input queue
// ----------------------------------------------------------------------------
// The head entry is the RE in work and is freed after its last component.
// A full queue still takes an RE in the cycle that frees the head, since
// the head is last read before that edge.
reg  [2:0] count;
reg  [1:0] write_index;
reg  [1:0] head_index;
reg  [1:0] started;
reg        select_valid;
reg  [1:0] component;

wire last_select = select_valid & (component == 2'd3);
wire accept      = in_valid & ((count != DEPTH) | last_select);

wire [88*DEPTH-1:0]    queue_z;
wire [8*DEPTH-1:0]     queue_bundle;
wire [TAG_W*DEPTH-1:0] queue_tag;

genvar entry;
generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
        wire entry_clk;

        dmp_icg u_icg (
            .clk     (clk),
            .en      (accept & (write_index == entry)),
            .test_en (scan_en),
            .gclk    (entry_clk)
        );

        reg [87:0]      z;
        reg [7:0]       bundle;
        reg [TAG_W-1:0] tag;

        always @(posedge entry_clk) begin
            z      <= in_z;
            bundle <= in_bundle;
            tag    <= in_tag;
        end

        assign queue_z[88*entry +: 88]         = z;
        assign queue_bundle[8*entry +: 8]      = bundle;
        assign queue_tag[TAG_W*entry +: TAG_W] = tag;
    end
endgenerate

// ----------------------------------------------------------------------------
// Weight read
// ----------------------------------------------------------------------------
// An RE starts with its weight read, which may fall in the cycle of the
// previous RE's last component, so components follow without a gap.
wire [2:0] waiting      = count - {1'b0, started};
wire [1:0] next_index   = head_index + started;
wire       may_start    = ~rd_ce & (~select_valid | component[1]);
wire       start        = may_start & ((waiting != 3'd0) | accept);
wire [7:0] start_bundle = (waiting != 3'd0) ? queue_bundle[8*next_index +: 8] : in_bundle;

always @(posedge clk) begin
    if (!rst_n) begin
        count        <= 3'd0;
        write_index  <= 2'd0;
        head_index   <= 2'd0;
        started      <= 2'd0;
        rd_ce        <= 1'b0;
        select_valid <= 1'b0;
        component    <= 2'd0;
    end else begin
        count        <= count + {2'd0, accept} - {2'd0, last_select};
        write_index  <= write_index + {1'b0, accept};
        head_index   <= head_index + {1'b0, last_select};
        started      <= started + {1'b0, start} - {1'b0, last_select};
        rd_ce        <= start;
        select_valid <= rd_ce | (select_valid & ~last_select);
        component    <= rd_ce ? 2'd0 : component + {1'b0, select_valid};
    end
end

always @(posedge clk) begin
    if (start) begin
        rd_addr <= start_bundle;
    end
end

// ----------------------------------------------------------------------------
// Weight registers
// ----------------------------------------------------------------------------
// Read data is valid only in the cycle after rd_ce, the cycle of component
// 0, which takes its weights straight from the macro. w00i and w11i are not
// kept, because the weight calculation writes them as 0.
wire read_cycle = select_valid & (component == 2'd0);
wire weight_clk;

dmp_icg u_icg_weight (
    .clk     (clk),
    .en      (read_cycle),
    .test_en (scan_en),
    .gclk    (weight_clk)
);

// {w11r, w10i, w10r, w01i, w01r, w00r}
reg [95:0] weight;
reg [11:0] shift;
reg [47:0] scale;

always @(posedge weight_clk) begin
    weight <= {rd_data[111:64], rd_data[63:32], rd_data[15:0]};
    shift  <= rd_data[139:128];
    scale  <= rd_data[187:140];
end

// ----------------------------------------------------------------------------
// Operand selection
// ----------------------------------------------------------------------------
// For layer l and other layer o, a component of u is
//   w_diag * Z_l + w_off_r * Z_o -/+ w_off_i * Z_o'
// where Z_o' is the other part of Z_o, subtracted for the real component.
wire layer     = component[1];
wire imaginary = component[0];

wire [47:0] layer0_weight = read_cycle ? {rd_data[63:32], rd_data[15:0]} : weight[47:0];
wire [5:0]  layer0_shift  = read_cycle ? rd_data[133:128] : shift[5:0];
wire [47:0] layer1_weight = {weight[79:48], weight[95:80]};
wire [47:0] layer_weight  = layer ? layer1_weight : layer0_weight;
wire [5:0]  layer_shift   = layer ? shift[11:6] : layer0_shift;

wire signed [15:0] diagonal  = layer_weight[15:0];
wire signed [15:0] cross_re  = layer_weight[31:16];
wire signed [15:0] cross_im  = layer_weight[47:32];
wire signed [16:0] cross_neg = -{cross_im[15], cross_im};

wire [87:0] head_z   = queue_z[88*head_index +: 88];
wire [21:0] own_re   = layer ? head_z[65:44] : head_z[21:0];
wire [21:0] own_im   = layer ? head_z[87:66] : head_z[43:22];
wire [21:0] other_re = layer ? head_z[21:0] : head_z[65:44];
wire [21:0] other_im = layer ? head_z[43:22] : head_z[87:66];

reg        operand_valid;
reg [1:0]  operand_component;
reg [15:0] operand_w_a;
reg [15:0] operand_w_b;
reg [16:0] operand_w_c;
reg [21:0] operand_z_a;
reg [21:0] operand_z_b;
reg [21:0] operand_z_c;
reg [5:0]  operand_shift;

wire operand_clk;

dmp_icg u_icg_operand (
    .clk     (clk),
    .en      (select_valid),
    .test_en (scan_en),
    .gclk    (operand_clk)
);

always @(posedge clk) begin
    if (!rst_n) begin
        operand_valid <= 1'b0;
    end else begin
        operand_valid <= select_valid;
    end
end

always @(posedge operand_clk) begin
    operand_component <= component;
    operand_w_a       <= diagonal;
    operand_w_b       <= cross_re;
    operand_w_c       <= imaginary ? {cross_im[15], cross_im} : cross_neg;
    operand_z_a       <= imaginary ? own_im : own_re;
    operand_z_b       <= imaginary ? other_im : other_re;
    operand_z_c       <= imaginary ? other_re : other_im;
    operand_shift     <= layer_shift;
end

// ----------------------------------------------------------------------------
// Products
// ----------------------------------------------------------------------------
// Each Z part is cut into four slices at bits 6, 11 and 16, all but the top
// one unsigned, and the three products of each slice are summed apart. A
// tree of three full 16 x 22 products does not fit the cycle.
wire signed [15:0] w_a = operand_w_a;
wire signed [15:0] w_b = operand_w_b;
wire signed [16:0] w_c = operand_w_c;

wire signed [23:0] slice_0 = w_a * $signed({1'b0, operand_z_a[5:0]}) +
                             w_b * $signed({1'b0, operand_z_b[5:0]}) +
                             w_c * $signed({1'b0, operand_z_c[5:0]});
wire signed [23:0] slice_1 = w_a * $signed({1'b0, operand_z_a[10:6]}) +
                             w_b * $signed({1'b0, operand_z_b[10:6]}) +
                             w_c * $signed({1'b0, operand_z_c[10:6]});
wire signed [23:0] slice_2 = w_a * $signed({1'b0, operand_z_a[15:11]}) +
                             w_b * $signed({1'b0, operand_z_b[15:11]}) +
                             w_c * $signed({1'b0, operand_z_c[15:11]});
wire signed [23:0] slice_3 = w_a * $signed(operand_z_a[21:16]) +
                             w_b * $signed(operand_z_b[21:16]) +
                             w_c * $signed(operand_z_c[21:16]);

reg        product_valid;
reg [1:0]  product_component;
reg [95:0] product_slice;
reg [5:0]  product_shift;

wire product_clk;

dmp_icg u_icg_product (
    .clk     (clk),
    .en      (operand_valid),
    .test_en (scan_en),
    .gclk    (product_clk)
);

always @(posedge clk) begin
    if (!rst_n) begin
        product_valid <= 1'b0;
    end else begin
        product_valid <= operand_valid;
    end
end

always @(posedge product_clk) begin
    product_component <= operand_component;
    product_slice     <= {slice_3, slice_2, slice_1, slice_0};
    product_shift     <= operand_shift;
end

// ----------------------------------------------------------------------------
// Rounding shift and saturation
// ----------------------------------------------------------------------------
// The shifted value fits in 16 bits when every bit of acc from shift+15 up
// equals the sign. Shifts of 40 and more give 0, since |acc| < 2**38.
wire signed [39:0] part_0 = {{16{product_slice[23]}}, product_slice[23:0]};
wire signed [39:0] part_1 = {{16{product_slice[47]}}, product_slice[47:24]};
wire signed [39:0] part_2 = {{16{product_slice[71]}}, product_slice[71:48]};
wire signed [39:0] part_3 = {{16{product_slice[95]}}, product_slice[95:72]};

wire        [5:0]  half_bit = product_shift - 6'd1;
wire        [39:0] half     = (product_shift < 6'd40) ? (40'd1 << half_bit) : 40'd0;
wire signed [39:0] acc      = part_0 + (part_1 <<< 6) + (part_2 <<< 11) + (part_3 <<< 16) + $signed(half);
wire signed [39:0] scaled   = acc >>> product_shift;
wire               sign     = acc[39];
wire        [6:0]  lowest   = {1'b0, product_shift} + 7'd15;
wire               to_zero  = product_shift > 6'd39;

reg [39:0] upper;
integer    position;

always @(*) begin
    for (position = 0; position < 40; position = position + 1) begin
        upper[position] = position[6:0] >= lowest;
    end
end

wire        outside = |((acc ^ {40{sign}}) & upper);
wire [15:0] u       = to_zero ? 16'd0 :
                      outside ? {sign, {15{~sign}}} :
                                scaled[15:0];

// ----------------------------------------------------------------------------
// Outputs
// ----------------------------------------------------------------------------
// Scale and tag load with component 0 and hold for the four beats. The head
// entry and the weight registers still hold this RE at that edge.
wire first_beat = product_valid & (product_component == 2'd0);
wire beat_clk;
wire first_clk;

dmp_icg u_icg_beat (
    .clk     (clk),
    .en      (product_valid),
    .test_en (scan_en),
    .gclk    (beat_clk)
);

dmp_icg u_icg_first (
    .clk     (clk),
    .en      (first_beat),
    .test_en (scan_en),
    .gclk    (first_clk)
);

always @(posedge clk) begin
    if (!rst_n) begin
        out_valid <= 1'b0;
    end else begin
        out_valid <= product_valid;
    end
end

always @(posedge beat_clk) begin
    out_component <= product_component;
    out_u         <= u;
end

always @(posedge first_clk) begin
    out_scale <= scale;
    out_tag   <= queue_tag[TAG_W*head_index +: TAG_W];
end

endmodule
