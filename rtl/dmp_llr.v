// ============================================================================
// dmp_llr.v
// Max-log LLRs and 4-bit quantization, one component per cycle
// ============================================================================

module dmp_llr #(
    parameter TAG_W = 64
) (
    input                  clk,
    input                  rst_n,
    input                  scan_en,

    input                  in_valid,
    input      [1:0]       in_component,
    input      [15:0]      in_u,
    input      [47:0]      in_scale,
    input      [1:0]       in_mod,
    input                  in_two_layers,
    input      [TAG_W-1:0] in_tag,

    output reg             out_valid,
    output     [31:0]      out_llr0,
    output     [31:0]      out_llr1,
    output reg [TAG_W-1:0] out_tag
);

// ----------------------------------------------------------------------------
// Stage valids and clock gates
// ----------------------------------------------------------------------------
reg [3:1] valid;

always @(posedge clk) begin
    if (!rst_n) begin
        valid <= 3'd0;
    end else begin
        valid <= {valid[2:1], in_valid};
    end
end

wire [2:0] stage_en = {valid[2:1], in_valid};
wire [3:1] stage_clk;

genvar stage;
generate
    for (stage = 1; stage <= 3; stage = stage + 1) begin : g_gate
        dmp_icg u_icg (
            .clk     (clk),
            .en      (stage_en[stage-1]),
            .test_en (scan_en),
            .gclk    (stage_clk[stage])
        );
    end
endgenerate

// ----------------------------------------------------------------------------
// Stage 1: first level and quantizer shift
// ----------------------------------------------------------------------------
// Each K is a sum of a few shifted copies of u. |u*K| < 2**27, so
// v = (u*K + 128) >> 8 never reaches the 20-bit limit.
wire        layer    = in_component[1];
wire [15:0] mantissa = layer ? in_scale[39:24] : in_scale[15:0];
wire [7:0]  exponent = layer ? in_scale[47:40] : in_scale[23:16];

wire signed [28:0] u = {{13{in_u[15]}}, in_u};

wire signed [28:0] times_256  = (u <<< 8) + 29'sd128;
wire signed [28:0] times_572  = (u <<< 9) + (u <<< 6) - (u <<< 2) + 29'sd128;
wire signed [28:0] times_1173 = (u <<< 10) + (u <<< 7) + (u <<< 4) + (u <<< 2) + u + 29'sd128;
wire signed [28:0] times_2360 = (u <<< 11) + (u <<< 8) + (u <<< 6) - (u <<< 3) + 29'sd128;

reg [28:0] product;

always @(*) begin
    case (in_mod)
        2'd0:    product = times_256;
        2'd1:    product = times_572;
        2'd2:    product = times_1173;
        default: product = times_2360;
    endcase
end

// Quantizer shift k - 1 with k = 12 - ce, clipped to 0..35. A product
// below 2**35 rounds to 0 at any larger shift.
wire signed [7:0] ce       = exponent;
wire signed [8:0] reduced  = 9'sd11 - ce;
wire              saturate = ce >= 8'sd12;
wire        [5:0] amount   = saturate          ? 6'd0  :
                             (reduced > 9'sd35) ? 6'd35 :
                                                  reduced[5:0];

// Levels past Qm/2, and the second layer of a one-layer RE, are sent as 0
wire [3:0] used = {in_mod == 2'd3, in_mod[1], |in_mod, 1'b1} & {4{~layer | in_two_layers}};

reg [1:0]  component_1;
reg [19:0] level_1;
reg [15:0] mantissa_1;
reg [5:0]  amount_1;
reg        saturate_1;
reg [1:0]  mod_1;
reg [3:0]  used_1;

always @(posedge stage_clk[1]) begin
    component_1 <= in_component;
    level_1     <= product[27:8];
    mantissa_1  <= mantissa;
    amount_1    <= amount;
    saturate_1  <= saturate;
    mod_1       <= in_mod;
    used_1      <= used;
end

// ----------------------------------------------------------------------------
// Stage 2: first scaled level
// ----------------------------------------------------------------------------
wire signed [19:0] level_value = level_1;
wire signed [35:0] scaled_0    = level_value * $signed({1'b0, mantissa_1});

reg [1:0]  component_2;
reg [35:0] scaled_2;
reg [15:0] mantissa_2;
reg [5:0]  amount_2;
reg        saturate_2;
reg [1:0]  mod_2;
reg [3:0]  used_2;

always @(posedge stage_clk[2]) begin
    component_2 <= component_1;
    scaled_2    <= scaled_0;
    mantissa_2  <= mantissa_1;
    amount_2    <= amount_1;
    saturate_2  <= saturate_1;
    mod_2       <= mod_1;
    used_2      <= used_1;
end

// ----------------------------------------------------------------------------
// Stage 3: second and third levels, first two quantized
// ----------------------------------------------------------------------------
// With cm >= 0, L(i+1) * cm = A(i+1) * cm - |L(i) * cm|, so each further
// level is one sum on the scaled values, and A1 * cm = cm << (12 + mod).
// A(i+1) - |L(i)| stays inside 20 bits, so the level's saturation never
// acts.
wire signed [35:0] p0     = scaled_2;
wire signed [35:0] step_1 = {4'd0, mantissa_2, 16'd0} >> (4'd4 - {2'd0, mod_2});
wire signed [35:0] step_2 = {4'd0, mantissa_2, 16'd0} >> (4'd5 - {2'd0, mod_2});
wire signed [35:0] p1     = p0[35] ? step_1 + p0 : step_1 - p0;
wire signed [35:0] p2     = p1[35] ? step_2 + p1 : step_2 - p1;

wire [3:0] llr_0;
wire [3:0] llr_1;

dmp_llr_quant u_quant_0 (
    .product  (p0),
    .amount   (amount_2),
    .saturate (saturate_2),
    .llr      (llr_0)
);

dmp_llr_quant u_quant_1 (
    .product  (p1),
    .amount   (amount_2),
    .saturate (saturate_2),
    .llr      (llr_1)
);

reg [1:0]  component_3;
reg [35:0] scaled_3;
reg [15:0] mantissa_3;
reg [5:0]  amount_3;
reg        saturate_3;
reg [1:0]  mod_3;
reg [3:0]  used_3;
reg [7:0]  first_llr_3;

always @(posedge stage_clk[3]) begin
    component_3 <= component_2;
    scaled_3    <= p2;
    mantissa_3  <= mantissa_2;
    amount_3    <= amount_2;
    saturate_3  <= saturate_2;
    mod_3       <= mod_2;
    used_3      <= used_2;
    first_llr_3 <= {llr_1, llr_0};
end

// ----------------------------------------------------------------------------
// Stage 4: last level, last two quantized
// ----------------------------------------------------------------------------
wire signed [35:0] p2_held = scaled_3;
wire signed [35:0] step_3  = {4'd0, mantissa_3, 16'd0} >> (4'd6 - {2'd0, mod_3});
wire signed [35:0] p3      = p2_held[35] ? step_3 + p2_held : step_3 - p2_held;

wire [3:0] llr_2;
wire [3:0] llr_3;

dmp_llr_quant u_quant_2 (
    .product  (p2_held),
    .amount   (amount_3),
    .saturate (saturate_3),
    .llr      (llr_2)
);

dmp_llr_quant u_quant_3 (
    .product  (p3),
    .amount   (amount_3),
    .saturate (saturate_3),
    .llr      (llr_3)
);

wire [15:0] used_mask = {{4{used_3[3]}}, {4{used_3[2]}}, {4{used_3[1]}}, {4{used_3[0]}}};
wire [15:0] levels    = {llr_3, llr_2, first_llr_3} & used_mask;

// ----------------------------------------------------------------------------
// Outputs
// ----------------------------------------------------------------------------
// LLR j = 2*level + imaginary of a layer sits at [4j+3:4j]
wire [63:0] component_llr;

genvar index;
genvar level;
generate
    for (index = 0; index < 4; index = index + 1) begin : g_component
        wire component_clk;

        dmp_icg u_icg (
            .clk     (clk),
            .en      (valid[3] & (component_3 == index)),
            .test_en (scan_en),
            .gclk    (component_clk)
        );

        reg [15:0] llr;

        always @(posedge component_clk) begin
            llr <= levels;
        end

        assign component_llr[16*index +: 16] = llr;
    end

    for (level = 0; level < 4; level = level + 1) begin : g_level
        assign out_llr0[8*level +: 8] = {component_llr[16*1 + 4*level +: 4], component_llr[16*0 + 4*level +: 4]};
        assign out_llr1[8*level +: 8] = {component_llr[16*3 + 4*level +: 4], component_llr[16*2 + 4*level +: 4]};
    end
endgenerate

always @(posedge clk) begin
    if (!rst_n) begin
        out_valid <= 1'b0;
    end else begin
        out_valid <= valid[3] & (component_3 == 2'd3);
    end
end

// The tag is taken with the last component and needs no pipeline, because
// the next RE's last component comes four cycles later at the earliest,
// which is when out_valid rises.
wire tag_clk;

dmp_icg u_icg_tag (
    .clk     (clk),
    .en      (in_valid & (in_component == 2'd3)),
    .test_en (scan_en),
    .gclk    (tag_clk)
);

always @(posedge tag_clk) begin
    out_tag <= in_tag;
end

endmodule
