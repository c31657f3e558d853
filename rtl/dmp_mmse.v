// ============================================================================
// dmp_mmse.v
// Per-bundle MMSE weights and LLR scales
// ============================================================================

module dmp_mmse (
    input              clk,
    input              rst_n,
    input              scan_en,

    input              in_valid,
    input      [87:0]  in_g,
    input      [15:0]  in_nv,
    input              in_two_layers,
    input      [1:0]   in_mod,
    input      [7:0]   in_gain,
    input      [7:0]   in_bundle,

    output reg         wr_req,
    output     [7:0]   wr_addr,
    output     [191:0] wr_data,
    input              wr_ack
);

// ----------------------------------------------------------------------------
// Schedule
// ----------------------------------------------------------------------------
// A bundle takes a fixed 74 steps after its start cycle. The divider runs
// four reciprocals back to back (qd0, q0, qd1, q1, 16 steps each), and the
// multiplier and normalizer fill in around it. Steps of the second layer's
// scale chain lie LAYER_STEPS after the first layer's.
localparam [6:0] MUL_DEN0      = 7'd1;
localparam [6:0] MUL_DEN1      = 7'd2;
localparam [6:0] MUL_A         = 7'd3;
localparam [6:0] MUL_GR        = 7'd4;
localparam [6:0] MUL_GI        = 7'd5;
localparam [6:0] TAKE_DEN0     = 7'd4;
localparam [6:0] TAKE_DEN1     = 7'd5;
localparam [6:0] TAKE_A        = 7'd6;
localparam [6:0] TAKE_GR       = 7'd7;
localparam [6:0] TAKE_GI       = 7'd8;
localparam [6:0] UNBIAS_0      = 7'd9;
localparam [6:0] UNBIAS_1      = 7'd51;
localparam [6:0] NORM_DEN      = 7'd4;
localparam [6:0] NORM_D        = 7'd20;
localparam [6:0] MUL_QD        = 7'd21;
localparam [6:0] NORM_QD       = 7'd24;
localparam [6:0] MUL_CMOD      = 7'd25;
localparam [6:0] NORM_CMOD     = 7'd28;
localparam [6:0] MUL_GAIN      = 7'd29;
localparam [6:0] NORM_GAIN     = 7'd32;
localparam [6:0] MUL_W0        = 7'd37;
localparam [6:0] MUL_W1        = 7'd69;
localparam [6:0] TAKE_W0       = 7'd40;
localparam [6:0] TAKE_W1       = 7'd72;
localparam [6:0] ITERATE_FIRST = 7'd5;
localparam [6:0] ITERATE_LAST  = 7'd68;
localparam [6:0] LAST          = 7'd74;
localparam [6:0] LAYER_STEPS   = 7'd32;

// ----------------------------------------------------------------------------
// Input queue
// ----------------------------------------------------------------------------
// Two entries besides the bundle in work. Bundles arrive at least 48
// cycles apart, 96 on average, and take 76, so a third never waits; one
// that found both entries full would be dropped.
reg  [1:0] queue_count;
reg        queue_write;
reg        queue_read;
reg        busy;
reg  [6:0] step;

// A bundle starts in the cycle after its predecessor's write, so that the
// work clock gate never waits for the acknowledge, which the top forms from
// the equalizer's read in the same cycle.
wire start      = ~busy & ~wr_req & (queue_count != 2'd0);
wire queue_push = in_valid & ((queue_count != 2'd2) | start);

wire [122:0] in_entry   = {in_bundle, in_gain, in_mod, in_two_layers, in_nv, in_g};
wire [1:0]   entry_load = {queue_push & queue_write, queue_push & ~queue_write};

genvar slot;
generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : g_queue
        wire       entry_clk;
        reg [122:0] entry;

        dmp_icg u_icg (
            .clk     (clk),
            .en      (entry_load[slot]),
            .test_en (scan_en),
            .gclk    (entry_clk)
        );

        always @(posedge entry_clk) begin
            entry <= in_entry;
        end
    end
endgenerate

wire [122:0] head = queue_read ? g_queue[1].entry : g_queue[0].entry;

// ----------------------------------------------------------------------------
// Sequencer
// ----------------------------------------------------------------------------
wire last_step = step == LAST;

always @(posedge clk) begin
    if (!rst_n) begin
        queue_count <= 2'd0;
        queue_write <= 1'b0;
        queue_read  <= 1'b0;
        busy        <= 1'b0;
        step        <= 7'd0;
        wr_req      <= 1'b0;
    end else begin
        if (queue_push) begin
            queue_write <= ~queue_write;
        end
        if (start) begin
            queue_read <= ~queue_read;
        end
        if (queue_push & ~start) begin
            queue_count <= queue_count + 2'd1;
        end else if (start & ~queue_push) begin
            queue_count <= queue_count - 2'd1;
        end

        if (start) begin
            busy <= 1'b1;
            step <= 7'd1;
        end else if (last_step) begin
            busy <= 1'b0;
            step <= 7'd0;
        end else if (busy) begin
            step <= step + 7'd1;
        end

        if (last_step) begin
            wr_req <= 1'b1;
        end else if (wr_ack) begin
            wr_req <= 1'b0;
        end
    end
end

// Every register below sits behind this gate, which is open only while a
// bundle is in work.
wire work_clk;

dmp_icg u_icg_work (
    .clk     (clk),
    .en      (start | busy),
    .test_en (scan_en),
    .gclk    (work_clk)
);

// Step decode
wire layer_second  = step > NORM_GAIN;
wire weight_second = step > TAKE_W0 + 7'd2;

wire norm_den  = (step == NORM_DEN)  | (step == NORM_DEN + LAYER_STEPS);
wire norm_d    = (step == NORM_D)    | (step == NORM_D + LAYER_STEPS);
wire norm_qd   = (step == NORM_QD)   | (step == NORM_QD + LAYER_STEPS);
wire norm_cmod = (step == NORM_CMOD) | (step == NORM_CMOD + LAYER_STEPS);
wire norm_gain = (step == NORM_GAIN) | (step == NORM_GAIN + LAYER_STEPS);
wire mul_qd    = (step == MUL_QD)    | (step == MUL_QD + LAYER_STEPS);
wire mul_cmod  = (step == MUL_CMOD)  | (step == MUL_CMOD + LAYER_STEPS);
wire mul_gain  = (step == MUL_GAIN)  | (step == MUL_GAIN + LAYER_STEPS);

wire [6:0] weight_base  = weight_second ? MUL_W1 : MUL_W0;
wire [6:0] weight_index = step - weight_base;
wire [6:0] take_index   = step - (weight_second ? TAKE_W1 : TAKE_W0);
wire       mul_w        = weight_index < 7'd3;
wire       take_w       = take_index < 7'd3;

wire recip_load    = norm_den | norm_d;
wire recip_iterate = (step >= ITERATE_FIRST) & (step <= ITERATE_LAST);
// A division ends where the next one loads, and at the last iteration
wire recip_finish  = (recip_load & (step != NORM_DEN)) | (step == ITERATE_LAST);

// ----------------------------------------------------------------------------
// Bundle registers
// ----------------------------------------------------------------------------
wire signed [21:0] head_g11  = head[21:0];
wire signed [21:0] head_g22  = head[43:22];
wire signed [21:0] head_g12r = head[65:44];
wire signed [21:0] head_g12i = head[87:66];
wire        [15:0] head_nv   = head[103:88];
wire               head_two  = head[104];

wire [15:0] nv_used  = (head_nv == 16'd0) ? 16'd1 : head_nv;
wire [21:0] g11_pos  = head_g11[21] ? 22'd0 : head_g11;
wire [21:0] g22_pos  = head_g22[21] ? 22'd0 : head_g22;

reg        [15:0] nv;
reg        [21:0] a11;
reg        [21:0] a22;
reg signed [21:0] gr;
reg signed [21:0] gi;
reg        [1:0]  mod;
reg        [7:0]  gain;
reg        [7:0]  bundle;

// One layer drops G12 and sets a22 = 1
always @(posedge work_clk) begin
    if (start) begin
        nv     <= nv_used;
        a11    <= g11_pos + {6'd0, nv_used};
        a22    <= head_two ? g22_pos + {6'd0, nv_used} : 22'd1;
        gr     <= head_two ? head_g12r : 22'sd0;
        gi     <= head_two ? head_g12i : 22'sd0;
        mod    <= head[106:105];
        gain   <= head[114:107];
        bundle <= head[122:115];
    end
end

// Numerator size t of each row, 1 to 22
function [4:0] bit_length;
    input [21:0] value;
    integer position;
    begin
        bit_length = 5'd0;
        for (position = 0; position < 22; position = position + 1) begin
            if (value[position]) begin
                bit_length = position[4:0] + 5'd1;
            end
        end
    end
endfunction

wire [21:0] gr_abs = gr[21] ? -gr : gr;
wire [21:0] gi_abs = gi[21] ? -gi : gi;

reg [4:0] top_0;
reg [4:0] top_1;

always @(posedge work_clk) begin
    if (step == MUL_DEN0) begin
        top_0 <= bit_length(a22 | gr_abs | gi_abs);
        top_1 <= bit_length(a11 | gr_abs | gi_abs);
    end
end

// ----------------------------------------------------------------------------
// Multiplier
// ----------------------------------------------------------------------------
// Row numerators are shifted left by 22 - t before the product, so the
// weight (N*q + 2**t) >> (t+1) becomes (N'*q + 2**22) >> 23 for every row.
reg [15:0] cmod;

always @(*) begin
    case (mod)
        2'd0:    cmod = 16'd32768;
        2'd1:    cmod = 16'd6554;
        2'd2:    cmod = 16'd1560;
        default: cmod = 16'd386;
    endcase
end

wire        [15:0] result;
reg         [15:0] mantissa;
wire        [4:0]  align = 5'd22 - (weight_second ? top_1 : top_0);
reg  signed [22:0] numerator;

always @(*) begin
    case ({weight_second, weight_index[1:0]})
        3'b000:  numerator = {1'b0, a22};
        3'b001:  numerator = -{gr[21], gr};
        3'b010:  numerator = -{gi[21], gi};
        3'b100:  numerator = -{gr[21], gr};
        3'b101:  numerator = {gi[21], gi};
        default: numerator = {1'b0, a11};
    endcase
end

wire signed [22:0] numerator_shifted = numerator <<< align;

reg signed [22:0] operand_a;
reg signed [22:0] operand_b;

always @(posedge work_clk) begin
    if (step == MUL_DEN0) begin
        operand_a <= {7'd0, nv};
        operand_b <= {1'b0, a22};
    end else if (step == MUL_DEN1) begin
        operand_a <= {7'd0, nv};
        operand_b <= {1'b0, a11};
    end else if (step == MUL_A) begin
        operand_a <= {1'b0, a11};
        operand_b <= {1'b0, a22};
    end else if (step == MUL_GR) begin
        operand_a <= {gr[21], gr};
        operand_b <= {gr[21], gr};
    end else if (step == MUL_GI) begin
        operand_a <= {gi[21], gi};
        operand_b <= {gi[21], gi};
    end else if (mul_qd) begin
        operand_a <= {7'd0, mantissa};
        operand_b <= {7'd0, result};
    end else if (mul_cmod) begin
        operand_a <= {7'd0, mantissa};
        operand_b <= {7'd0, cmod};
    end else if (mul_gain) begin
        operand_a <= {7'd0, mantissa};
        operand_b <= {15'd0, gain};
    end else if (mul_w) begin
        operand_a <= numerator_shifted;
        operand_b <= {7'd0, result};
    end else begin
        operand_a <= 23'sd0;
        operand_b <= 23'sd0;
    end
end

wire signed [45:0] product;

dmp_mmse_mul u_mul (
    .clk     (work_clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
);

// ----------------------------------------------------------------------------
// Determinant and unbiased determinants
// ----------------------------------------------------------------------------
reg        [37:0] den_0;
reg        [37:0] den_1;
reg signed [45:0] det;
reg        [43:0] unbiased;

wire signed [45:0] less_den  = det - {8'd0, (step == UNBIAS_0) ? den_0 : den_1};
wire               not_above = less_den[45] | (less_den == 46'sd0);

always @(posedge work_clk) begin
    if (step == TAKE_DEN0) begin
        den_0 <= product[37:0];
    end
    if (step == TAKE_DEN1) begin
        den_1 <= product[37:0];
    end
end

always @(posedge work_clk) begin
    if (step == TAKE_A) begin
        det <= product;
    end else if ((step == TAKE_GR) | (step == TAKE_GI)) begin
        det <= det - product;
    end
end

always @(posedge work_clk) begin
    if ((step == UNBIAS_0) | (step == UNBIAS_1)) begin
        unbiased <= not_above ? 44'd1 : less_den[43:0];
    end
end

// ----------------------------------------------------------------------------
// Normalizer and divider
// ----------------------------------------------------------------------------
wire [43:0] norm_in = norm_d             ? unbiased :
                      (step == NORM_DEN + LAYER_STEPS) ? {6'd0, den_1} :
                                           product[43:0];
wire [5:0]  size;
wire [43:0] normal;

dmp_normalize u_normalize (
    .value  (norm_in),
    .size   (size),
    .normal (normal)
);

dmp_recip u_recip (
    .clk     (work_clk),
    .load    (recip_load),
    .iterate (recip_iterate),
    .finish  (recip_finish),
    .normal  (normal),
    .result  (result)
);

// ----------------------------------------------------------------------------
// Scale chain
// ----------------------------------------------------------------------------
// The exponent follows fnorm through D, qd, Cmod and llr_gain. Its range
// over every input stays well inside 8 bits.
reg  signed [7:0] exponent;
reg         [5:0] size_d;

wire signed [7:0] size_signed = {2'b00, size};
wire signed [7:0] exponent_next = norm_den  ? -size_signed - 8'sd15 :
                                  norm_cmod ? exponent + size_signed - 8'sd30 :
                                  norm_gain ? exponent + size_signed - 8'sd20 :
                                              exponent + size_signed - 8'sd16;

always @(posedge work_clk) begin
    if (norm_den | norm_d | norm_qd | norm_cmod) begin
        exponent <= exponent_next;
    end
    if (norm_d | norm_qd | norm_cmod) begin
        mantissa <= normal[43:28];
    end
    if (norm_d) begin
        size_d <= size;
    end
end

// ----------------------------------------------------------------------------
// Weight word
// ----------------------------------------------------------------------------
// Fields arrive in a fixed order and shift in: shift_0 then shift_1,
// {ce_0, cm_0} then {ce_1, cm_1}, and w00r, w01r, w01i, w10r, w10i, w11r.
// w00i and w11i are always 0.
wire signed [6:0]  shift_raw   = {1'b0, size_d} - {2'b00, layer_second ? top_1 : top_0} + 7'sd1;
wire        [5:0]  shift_next  = (shift_raw < 7'sd1)  ? 6'd1 :
                                 (shift_raw > 7'sd47) ? 6'd47 :
                                                        shift_raw[5:0];
wire        [15:0] weight_next = product[38:23] + {15'd0, product[22]};
wire               gain_zero   = gain == 8'd0;

reg [11:0] shifts;
reg [47:0] scales;
reg [95:0] weights;

always @(posedge work_clk) begin
    if (mul_qd) begin
        shifts <= {shift_next, shifts[11:6]};
    end
    if (norm_gain) begin
        scales <= gain_zero ? {24'd0, scales[47:24]} : {exponent_next, normal[43:28], scales[47:24]};
    end
    if (take_w) begin
        weights <= {weight_next, weights[95:16]};
    end
end

assign wr_addr = bundle;
assign wr_data = {
    4'd0, scales, shifts,
    16'd0, weights[95:48],
    weights[47:16], 16'd0, weights[15:0]
};

endmodule
