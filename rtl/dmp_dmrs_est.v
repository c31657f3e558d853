// ============================================================================
// dmp_dmrs_est.v
// DMRS channel estimate and Gram terms per bundle
// ============================================================================

module dmp_dmrs_est #(
    parameter CARRIER_PRB = 273
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         word_valid,
    input  wire [2:0]   word_antenna,
    input  wire [31:0]  word_sample,
    input  wire         word_lost,
    input  wire [7:0]   word_bundle,
    input  wire [1:0]   word_pilot,
    input  wire         run_break,

    output reg          write_request,
    output reg  [7:0]   write_bundle,
    output wire [383:0] estimate,

    output reg          gram_valid,
    output reg  [79:0]  gram_data,
    output reg          gram_lost,
    input  wire         gram_taken
);

// An odd carrier ends on a bundle of one PRB (bundle 136 of 273 PRBs). Its
// flags are also gated where they are read, so that an even carrier builds
// none of them.
localparam integer HALF_CARRIER = CARRIER_PRB / 2;
localparam         HAS_SHORT    = (CARRIER_PRB % 2) == 1;
localparam [7:0]   SHORT_BUNDLE = HALF_CARRIER[7:0];

// ----------------------------------------------------------------------------
// Bundle run
// ----------------------------------------------------------------------------
// Groups count from the bundle's first DMRS group. Any other command, or a
// group of another bundle, starts the count again, so a bundle cut short
// by a stop never completes.
reg       run_active;
reg [3:0] run_count;
reg [7:0] run_bundle;
reg       group_first;
reg       group_odd;
reg       group_last;
reg       group_short;

wire       group_start  = word_valid && (word_antenna == 3'd0);
wire       run_continue = run_active && (run_bundle == word_bundle);
wire [3:0] group_number = run_continue ? run_count : 4'd0;
wire [3:0] group_total  = (HAS_SHORT && (word_bundle == SHORT_BUNDLE)) ? 4'd6 : 4'd12;
wire       completes    = (group_number + 4'd1) == group_total;

always @(posedge clk) begin
    if (!rst_n) begin
        run_active <= 1'b0;
        run_count  <= 4'd0;
    end else if (group_start) begin
        run_active <= !completes;
        run_count  <= group_number + 4'd1;
    end else if (run_break) begin
        run_active <= 1'b0;
    end
end

always @(posedge clk) begin
    if (group_start) begin
        run_bundle   <= word_bundle;
        group_first  <= (group_number == 4'd0);
        group_odd    <= group_number[0];
        group_last   <= completes;
        group_short  <= HAS_SHORT && (word_bundle == SHORT_BUNDLE);
    end
end

// ----------------------------------------------------------------------------
// Despread by pilot
// ----------------------------------------------------------------------------
// e reaches 2**16 when both parts are -32768 and both pilot bits are set,
// so it is kept to 18 bits.
wire signed [17:0] sample_i = {{2{word_sample[15]}}, word_sample[15:0]};
wire signed [17:0] sample_q = {{2{word_sample[31]}}, word_sample[31:16]};

wire signed [17:0] pilot_i_of_i = word_pilot[0] ? -sample_i : sample_i;
wire signed [17:0] pilot_q_of_q = word_pilot[1] ? -sample_q : sample_q;
wire signed [17:0] pilot_i_of_q = word_pilot[0] ? -sample_q : sample_q;
wire signed [17:0] pilot_q_of_i = word_pilot[1] ? -sample_i : sample_i;

reg               despread_valid;
reg        [2:0]  despread_antenna;
reg               despread_lost;
reg signed [17:0] despread_i;
reg signed [17:0] despread_q;

always @(posedge clk) begin
    if (!rst_n) begin
        despread_valid <= 1'b0;
    end else begin
        despread_valid <= word_valid;
    end
end

always @(posedge clk) begin
    if (word_valid) begin
        despread_antenna <= word_antenna;
        despread_lost    <= word_lost;
        despread_i       <= pilot_i_of_i + pilot_q_of_q;
        despread_q       <= pilot_i_of_q - pilot_q_of_i;
    end
end

// ----------------------------------------------------------------------------
// Bundle sums
// ----------------------------------------------------------------------------
// One bank per antenna holds {S1Q, S1I, S0Q, S0I}, 21 bits each. Layer 1
// takes the sample with the sign of the cover code.
wire [83:0] sums_q [0:7];
wire [83:0] sums_now = sums_q[despread_antenna];

wire signed [20:0] base_0i = group_first ? 21'sd0 : $signed(sums_now[20:0]);
wire signed [20:0] base_0q = group_first ? 21'sd0 : $signed(sums_now[41:21]);
wire signed [20:0] base_1i = group_first ? 21'sd0 : $signed(sums_now[62:42]);
wire signed [20:0] base_1q = group_first ? 21'sd0 : $signed(sums_now[83:63]);

wire signed [20:0] term_i = {{3{despread_i[17]}}, despread_i};
wire signed [20:0] term_q = {{3{despread_q[17]}}, despread_q};

wire signed [20:0] sum_0i = base_0i + term_i;
wire signed [20:0] sum_0q = base_0q + term_q;
wire signed [20:0] sum_1i = group_odd ? base_1i - term_i : base_1i + term_i;
wire signed [20:0] sum_1q = group_odd ? base_1q - term_q : base_1q + term_q;

wire [83:0] sums_next = {sum_1q, sum_1i, sum_0q, sum_0i};

genvar antenna;
generate
    for (antenna = 0; antenna < 8; antenna = antenna + 1) begin : g_sums
        reg  [83:0] bank;
        wire        bank_clk;

        dmp_icg u_icg (
            .clk     (clk),
            .en      (despread_valid && (despread_antenna == antenna)),
            .test_en (scan_en),
            .gclk    (bank_clk)
        );

        always @(posedge bank_clk) begin
            bank <= sums_next;
        end

        assign sums_q[antenna] = bank;
    end
endgenerate

// Loss over the bundle
reg  bundle_lost;
wire bundle_lost_next = despread_lost || (bundle_lost && !(group_first && (despread_antenna == 3'd0)));

always @(posedge clk) begin
    if (!rst_n) begin
        bundle_lost <= 1'b0;
    end else if (despread_valid) begin
        bundle_lost <= bundle_lost_next;
    end
end

// Final sums of the bundle's last group, one antenna per cycle. The bundle
// and its loss travel with them, because the next bundle's first group can
// already be changing the group registers.
reg        final_valid;
reg  [2:0] final_antenna;
reg        final_short;
reg  [7:0] final_bundle;
reg        final_lost;
reg [83:0] final_sums;

always @(posedge clk) begin
    if (!rst_n) begin
        final_valid <= 1'b0;
    end else begin
        final_valid <= despread_valid && group_last;
    end
end

always @(posedge clk) begin
    if (despread_valid && group_last) begin
        final_antenna <= despread_antenna;
        final_short   <= group_short;
        final_bundle  <= run_bundle;
        final_lost    <= bundle_lost_next;
        final_sums    <= sums_next;
    end
end

// ----------------------------------------------------------------------------
// Average and round
// ----------------------------------------------------------------------------
// h = sat_12((S * R + 2**15) >> 16), with R = 171 for six pairs and 341
// for the three pairs of the short bundle. R is split as 171 = 21*8 + 3 and
// 341 = 21*16 + 5, so the first stage forms S*21 and 3S or 5S, and the
// second adds them with the rounding constant.
reg               scaled_valid;
reg        [2:0]  scaled_antenna;
reg        [7:0]  scaled_bundle;
reg               scaled_lost;
reg               scaled_short;
reg signed [25:0] scaled_high [0:3];
reg signed [23:0] scaled_low [0:3];

integer part;

always @(posedge clk) begin
    if (!rst_n) begin
        scaled_valid <= 1'b0;
    end else begin
        scaled_valid <= final_valid;
    end
end

always @(posedge clk) begin
    if (final_valid) begin
        scaled_antenna <= final_antenna;
        scaled_bundle  <= final_bundle;
        scaled_lost    <= final_lost;
        scaled_short   <= final_short;
        for (part = 0; part < 4; part = part + 1) begin
            scaled_high[part] <= $signed(final_sums[21*part +: 21]) * 26'sd21;
            scaled_low[part]  <= ((HAS_SHORT && final_short) ? $signed({final_sums[21*part+20], final_sums[21*part +: 21], 2'd0})
                                                             : $signed({{2{final_sums[21*part+20]}}, final_sums[21*part +: 21], 1'd0}))
                                 + $signed({{3{final_sums[21*part+20]}}, final_sums[21*part +: 21]});
        end
    end
end

function [11:0] round_estimate;
    input signed [25:0] high;
    input signed [23:0] low;
    input               three_pairs;
    reg signed [30:0] rounded;
    begin
        rounded = ((HAS_SHORT && three_pairs) ? {high[25], high, 4'd0} : {{2{high[25]}}, high, 3'd0}) + {{7{low[23]}}, low} + 31'sd32768;
        if ($signed(rounded[30:16]) > 15'sd2047) begin
            round_estimate = 12'h7FF;
        end else if ($signed(rounded[30:16]) < -15'sd2048) begin
            round_estimate = 12'h800;
        end else begin
            round_estimate = rounded[27:16];
        end
    end
endfunction

// ----------------------------------------------------------------------------
// Estimate register
// ----------------------------------------------------------------------------
// Antenna a holds estimates 2a and 2a+1, {h1Q, h1I, h0Q, h0I}.
reg estimate_lost;

genvar slice;
generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : g_estimate
        reg  [47:0] bits;
        wire        bits_clk;

        dmp_icg u_icg (
            .clk     (clk),
            .en      (scaled_valid && (scaled_antenna == slice)),
            .test_en (scan_en),
            .gclk    (bits_clk)
        );

        always @(posedge bits_clk) begin
            bits <= {round_estimate(scaled_high[3], scaled_low[3], scaled_short),
                     round_estimate(scaled_high[2], scaled_low[2], scaled_short),
                     round_estimate(scaled_high[1], scaled_low[1], scaled_short),
                     round_estimate(scaled_high[0], scaled_low[0], scaled_short)};
        end

        assign estimate[48*slice +: 48] = bits;
    end
endgenerate

always @(posedge clk) begin
    if (!rst_n) begin
        write_request <= 1'b0;
    end else begin
        write_request <= scaled_valid && (scaled_antenna == 3'd7);
    end
end

always @(posedge clk) begin
    if (scaled_valid && (scaled_antenna == 3'd7)) begin
        write_bundle  <= scaled_bundle;
        estimate_lost <= scaled_lost;
    end
end

// ----------------------------------------------------------------------------
// Gram terms
// ----------------------------------------------------------------------------
// Two multipliers walk the eight antennas in 32 steps. Step term t of
// antenna a adds x0*y0 + x1*y1 (minus for G12i) into accumulator t:
//   t = 0  G11   h0I*h0I + h0Q*h0Q
//   t = 1  G22   h1I*h1I + h1Q*h1Q
//   t = 2  G12r  h0I*h1I + h0Q*h1Q
//   t = 3  G12i  h0I*h1Q - h0Q*h1I
reg        walk_active;
reg  [4:0] walk_step;
reg        walk_lost;

always @(posedge clk) begin
    if (!rst_n) begin
        walk_active <= 1'b0;
        walk_step   <= 5'd0;
    end else if (write_request) begin
        walk_active <= 1'b1;
        walk_step   <= 5'd0;
    end else if (walk_active) begin
        walk_active <= (walk_step != 5'd31);
        walk_step   <= walk_step + 5'd1;
    end
end

always @(posedge clk) begin
    if (write_request) begin
        walk_lost <= estimate_lost;
    end
end

wire [47:0] walk_antenna = estimate[48*walk_step[4:2] +: 48];
wire [11:0] h0_i = walk_antenna[11:0];
wire [11:0] h0_q = walk_antenna[23:12];
wire [11:0] h1_i = walk_antenna[35:24];
wire [11:0] h1_q = walk_antenna[47:36];

reg  [11:0] pick_x0;
reg  [11:0] pick_y0;
reg  [11:0] pick_x1;
reg  [11:0] pick_y1;

always @(*) begin
    case (walk_step[1:0])
        2'd0: begin
            pick_x0 = h0_i;
            pick_y0 = h0_i;
            pick_x1 = h0_q;
            pick_y1 = h0_q;
        end
        2'd1: begin
            pick_x0 = h1_i;
            pick_y0 = h1_i;
            pick_x1 = h1_q;
            pick_y1 = h1_q;
        end
        2'd2: begin
            pick_x0 = h0_i;
            pick_y0 = h1_i;
            pick_x1 = h0_q;
            pick_y1 = h1_q;
        end
        default: begin
            pick_x0 = h0_i;
            pick_y0 = h1_q;
            pick_x1 = h0_q;
            pick_y1 = h1_i;
        end
    endcase
end

// Operands
reg               operand_valid;
reg        [1:0]  operand_term;
reg               operand_first;
reg               operand_final;
reg signed [11:0] operand_x0;
reg signed [11:0] operand_y0;
reg signed [11:0] operand_x1;
reg signed [11:0] operand_y1;

always @(posedge clk) begin
    if (!rst_n) begin
        operand_valid <= 1'b0;
    end else begin
        operand_valid <= walk_active;
    end
end

always @(posedge clk) begin
    if (walk_active) begin
        operand_term  <= walk_step[1:0];
        operand_first <= (walk_step[4:2] == 3'd0);
        operand_final <= (walk_step == 5'd31);
        operand_x0    <= pick_x0;
        operand_y0    <= pick_y0;
        operand_x1    <= pick_x1;
        operand_y1    <= pick_y1;
    end
end

// Products, each split at bit 6 of the second operand, so that the
// multiply and the accumulate share their depth evenly
reg               product_valid;
reg        [1:0]  product_term;
reg               product_first;
reg               product_final;
reg signed [18:0] product_0_low;
reg signed [17:0] product_0_high;
reg signed [18:0] product_1_low;
reg signed [17:0] product_1_high;

always @(posedge clk) begin
    if (!rst_n) begin
        product_valid <= 1'b0;
    end else begin
        product_valid <= operand_valid;
    end
end

always @(posedge clk) begin
    if (operand_valid) begin
        product_term   <= operand_term;
        product_first  <= operand_first;
        product_final  <= operand_final;
        product_0_low  <= operand_x0 * $signed({1'b0, operand_y0[5:0]});
        product_0_high <= operand_x0 * $signed(operand_y0[11:6]);
        product_1_low  <= operand_x1 * $signed({1'b0, operand_y1[5:0]});
        product_1_high <= operand_x1 * $signed(operand_y1[11:6]);
    end
end

// Accumulate
reg signed [27:0] gram_sum [0:3];
reg               sums_ready;

wire signed [27:0] product_0 = {{4{product_0_high[17]}}, product_0_high, 6'd0} + {{9{product_0_low[18]}}, product_0_low};
wire signed [27:0] product_1 = {{4{product_1_high[17]}}, product_1_high, 6'd0} + {{9{product_1_low[18]}}, product_1_low};
wire signed [27:0] gram_base = product_first ? 28'sd0 : gram_sum[product_term];
wire signed [27:0] gram_term = (product_term == 2'd3) ? product_0 - product_1 : product_0 + product_1;

always @(posedge clk) begin
    if (product_valid) begin
        gram_sum[product_term] <= gram_base + gram_term;
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        sums_ready <= 1'b0;
    end else begin
        sums_ready <= product_valid && product_final;
    end
end

// ----------------------------------------------------------------------------
// Gram output
// ----------------------------------------------------------------------------
// g = sat_20((sum + 32) >> 6). The result waits for a cycle in which the
// matched filter leaves the partial-sum port free.
function [19:0] round_gram;
    input signed [27:0] sum;
    reg signed [27:0] rounded;
    begin
        rounded = sum + 28'sd32;
        if ($signed(rounded[27:6]) > 22'sd524287) begin
            round_gram = 20'h7FFFF;
        end else if ($signed(rounded[27:6]) < -22'sd524288) begin
            round_gram = 20'h80000;
        end else begin
            round_gram = rounded[25:6];
        end
    end
endfunction

always @(posedge clk) begin
    if (!rst_n) begin
        gram_valid <= 1'b0;
    end else if (sums_ready) begin
        gram_valid <= 1'b1;
    end else if (gram_taken) begin
        gram_valid <= 1'b0;
    end
end

always @(posedge clk) begin
    if (sums_ready) begin
        gram_data <= {round_gram(gram_sum[3]), round_gram(gram_sum[2]),
                      round_gram(gram_sum[1]), round_gram(gram_sum[0])};
        gram_lost <= walk_lost;
    end
end

endmodule
