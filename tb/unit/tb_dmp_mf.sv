// ============================================================================
// tb_dmp_mf.sv
// Unit testbench of the matched filter
// ============================================================================

module tb_dmp_mf;

parameter MF_LANES = 2;

localparam GROUP_CYCLES = (32 + MF_LANES - 1) / MF_LANES;

// Cycles from the one in which antenna 7's word is accepted to RE 1's
// out_valid, with words offered in every cycle
localparam LATENCY = (MF_LANES == 1) ? 8 : (MF_LANES == 2) ? 6 : 7;

// ----------------------------------------------------------------------------
// Clock, reset and devices
// ----------------------------------------------------------------------------
logic clk = 1'b0;
always #1 clk = ~clk;

logic         rst_n      = 1'b0;
logic         in_valid   = 1'b0;
logic [63:0]  in_word    = '0;
logic [2:0]   in_antenna = '0;
logic         in_buf     = 1'b0;
logic         in_lost    = 1'b0;
logic [383:0] est0       = '0;
logic [383:0] est1       = '0;

wire        in_ready;
wire        out_valid;
wire [79:0] out_z;
wire        out_lost;

dmp_mf #(
    .MF_LANES (MF_LANES)
) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_word    (in_word),
    .in_antenna (in_antenna),
    .in_buf     (in_buf),
    .in_lost    (in_lost),
    .est0       (est0),
    .est1       (est1),
    .out_valid  (out_valid),
    .out_z      (out_z),
    .out_lost   (out_lost)
);

// A second unit sees the same handshakes with other data. Its timing must
// match cycle for cycle, as the partitions' lockstep needs.
logic [63:0]  shadow_word_mask;
logic [383:0] shadow_est_mask;

wire shadow_ready;
wire shadow_valid;

dmp_mf #(
    .MF_LANES (MF_LANES)
) shadow (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_ready   (shadow_ready),
    .in_word    (in_word ^ shadow_word_mask),
    .in_antenna (in_antenna),
    .in_buf     (~in_buf),
    .in_lost    (~in_lost),
    .est0       (est0 ^ shadow_est_mask),
    .est1       (est1 ^ shadow_est_mask),
    .out_valid  (shadow_valid),
    .out_z      (),
    .out_lost   ()
);

int cycle = 0;
always @(posedge clk) cycle <= cycle + 1;

// Reset as the last rising edge saw it
logic reset_seen = 1'b1;
always @(posedge clk) reset_seen <= ~rst_n;

int errors = 0;

// ----------------------------------------------------------------------------
// Reference
// ----------------------------------------------------------------------------
longint  real_sum [0:3];
longint  imag_sum [0:3];
bit      group_lost;
logic [80:0] expected [$];
int          expected_accept [$];

function automatic longint field12(input logic [383:0] bank, input int position);
    logic [11:0] value;
    value = bank[position +: 12];
    return longint'($signed(value));
endfunction

function automatic longint field16(input logic [63:0] word, input int position);
    logic [15:0] value;
    value = word[position +: 16];
    return longint'($signed(value));
endfunction

function automatic logic [19:0] round_saturate(input longint total);
    longint scaled;
    scaled = (total + 1024) >>> 11;
    if (scaled > 524287) begin
        scaled = 524287;
    end
    if (scaled < -524288) begin
        scaled = -524288;
    end
    return scaled[19:0];
endfunction

// Called in the cycle whose clock edge takes the word
task automatic reference_take();
    logic [383:0] bank;
    int           index;
    longint       h_i;
    longint       h_q;
    longint       y_i;
    longint       y_q;

    bank = in_buf ? est1 : est0;

    for (int element = 0; element < 2; element++) begin
        for (int layer = 0; layer < 2; layer++) begin
            index = 2 * element + layer;
            h_i   = field12(bank, 24 * (2 * in_antenna + layer));
            h_q   = field12(bank, 24 * (2 * in_antenna + layer) + 12);
            y_i   = field16(in_word, 32 * element);
            y_q   = field16(in_word, 32 * element + 16);

            if (in_antenna == 0) begin
                real_sum[index] = 0;
                imag_sum[index] = 0;
            end
            real_sum[index] += h_i * y_i + h_q * y_q;
            imag_sum[index] += h_i * y_q - h_q * y_i;
        end
    end

    group_lost = (in_antenna == 0) ? in_lost : (group_lost | in_lost);

    if (in_antenna == 7) begin
        for (int element = 0; element < 2; element++) begin
            expected.push_back({group_lost,
                                round_saturate(imag_sum[2*element+1]), round_saturate(real_sum[2*element+1]),
                                round_saturate(imag_sum[2*element]), round_saturate(real_sum[2*element])});
            expected_accept.push_back((element == 1) ? cycle : -1);
        end
    end
endtask

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------
// Kinds of data
localparam RANDOM     = 0;
localparam FULL_SCALE = 1;
localparam CORNER     = 2;

int  gap_percent  = 0;
bit  churn        = 1'b0;
bit  steady       = 1'b0;
int  kind         = RANDOM;
int  corner_skew  = 0;
int  groups_done  = 0;

function automatic logic [15:0] sample_value(input int data_kind);
    logic [15:0] extremes [0:5];
    extremes = '{16'h8000, 16'h8001, 16'h7fff, 16'h0000, 16'hffff, 16'h0001};
    if (data_kind == RANDOM) begin
        return 16'($urandom);
    end
    if (data_kind == CORNER) begin
        return 16'h8000;
    end
    return extremes[$urandom_range(0, 5)];
endfunction

function automatic logic [11:0] estimate_value(input int data_kind);
    logic [11:0] extremes [0:5];
    extremes = '{12'h800, 12'h801, 12'h7ff, 12'h000, 12'hfff, 12'h001};
    if (data_kind == RANDOM) begin
        return 12'($urandom);
    end
    if (data_kind == CORNER) begin
        return 12'h800;
    end
    return extremes[$urandom_range(0, 5)];
endfunction

task automatic new_estimates(input int data_kind);
    for (int position = 0; position < 384; position += 12) begin
        est0[position +: 12] = estimate_value(data_kind);
        est1[position +: 12] = estimate_value(data_kind);
    end
endtask

function automatic logic [63:0] new_word(input int data_kind);
    logic [63:0] word;
    for (int position = 0; position < 64; position += 16) begin
        word[position +: 16] = sample_value(data_kind);
    end
    return word;
endfunction

// Every task starts and ends at a falling edge. A word is driven there and
// stays until a rising edge takes it. in_ready depends only on the unit's
// registers, so its value at the falling edge is the one that the rising
// edge sees.
task automatic offer(input logic [63:0] word, input int antenna, input bit buffer, input bit lost, input bit refresh);
    bit taken;
    taken = 1'b0;
    if (refresh) begin
        new_estimates(kind);
    end
    while (!taken) begin
        if (churn) begin
            new_estimates(kind);
        end
        if ($urandom_range(0, 99) < gap_percent) begin
            in_valid = 1'b0;
        end else begin
            in_valid   = 1'b1;
            in_word    = word;
            in_antenna = 3'(antenna);
            in_buf     = buffer;
            in_lost    = lost;
            if (in_ready) begin
                reference_take();
                taken = 1'b1;
            end
        end
        @(negedge clk);
    end
endtask

task automatic send_group();
    bit          buffer;
    logic [63:0] word;
    buffer = 1'($urandom);
    for (int antenna = 0; antenna < 8; antenna++) begin
        word = new_word(kind);
        if (kind == CORNER && antenna == corner_skew) begin
            word[15:0] = 16'h8001;
        end
        offer(word, antenna, buffer, $urandom_range(0, 9) == 0, antenna == 0);
    end
    groups_done++;
endtask

task automatic idle(input int cycles);
    in_valid = 1'b0;
    repeat (cycles) @(negedge clk);
endtask

task automatic reset_unit(input int cycles);
    rst_n    = 1'b0;
    in_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    expected.delete();
    expected_accept.delete();
    rst_n = 1'b1;
endtask

// ----------------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------------
bit checking      = 1'b0;
bit second_due    = 1'b0;
int last_re1      = -1;
int outputs       = 0;
int saturated     = 0;
int latency_low   = 1000;
int latency_high  = 0;

always @(negedge clk) begin
    if (checking) begin
        if ($isunknown({in_ready, out_valid, out_lost})) begin
            $error("control output unknown at cycle %0d", cycle);
            errors++;
        end

        if (in_ready !== shadow_ready || out_valid !== shadow_valid) begin
            $error("timing depends on data at cycle %0d", cycle);
            errors++;
        end

        if (second_due && !out_valid && !reset_seen) begin
            $error("RE 1 does not follow RE 0 at cycle %0d", cycle);
            errors++;
        end
        second_due = 1'b0;

        if (out_valid) begin
            if (expected.size() == 0) begin
                $error("unexpected output at cycle %0d", cycle);
                errors++;
            end else begin
                logic [80:0] want;
                int          taken_at;
                want     = expected.pop_front();
                taken_at = expected_accept.pop_front();
                if ({out_lost, out_z} !== want) begin
                    $error("cycle %0d: got lost %b z %h, expected lost %b z %h", cycle, out_lost, out_z, want[80], want[79:0]);
                    errors++;
                end
                if (out_z[19:0] == 20'h7ffff || out_z[59:40] == 20'h7ffff) begin
                    saturated++;
                end
                outputs++;
                if (taken_at < 0) begin
                    second_due = 1'b1;
                end else begin
                    latency_low  = (cycle - taken_at < latency_low) ? cycle - taken_at : latency_low;
                    latency_high = (cycle - taken_at > latency_high) ? cycle - taken_at : latency_high;
                    if (steady && cycle - taken_at != LATENCY) begin
                        $error("latency %0d, expected %0d", cycle - taken_at, LATENCY);
                        errors++;
                    end
                    if (steady && last_re1 >= 0 && cycle - last_re1 != GROUP_CYCLES) begin
                        $error("group spacing %0d, expected %0d", cycle - last_re1, GROUP_CYCLES);
                        errors++;
                    end
                    last_re1 = cycle;
                end
            end
        end
    end
end

// ----------------------------------------------------------------------------
// Sequence
// ----------------------------------------------------------------------------
initial begin
    shadow_word_mask = {$urandom, $urandom};
    for (int position = 0; position < 384; position += 32) begin
        shadow_est_mask[position +: 32] = $urandom;
    end

    repeat (4) @(negedge clk);
    rst_n    = 1'b1;
    checking = 1'b1;

    // Random data, one word offered in every cycle, estimates new per group
    steady = 1'b1;
    for (int group = 0; group < 300; group++) begin
        send_group();
    end
    idle(12);
    steady   = 1'b0;
    last_re1 = -1;

    // Gaps, and estimates that change in every cycle
    gap_percent = 30;
    churn       = 1'b1;
    for (int group = 0; group < 300; group++) begin
        send_group();
    end
    gap_percent = 0;
    churn       = 1'b0;

    // Full-scale samples and estimates
    kind = FULL_SCALE;
    for (int group = 0; group < 200; group++) begin
        send_group();
    end

    // The saturating corner, then one antenna a step inside it
    kind = CORNER;
    for (int skew = 8; skew >= 0; skew--) begin
        corner_skew = skew;
        send_group();
    end
    corner_skew = 8;
    kind        = RANDOM;

    // Resets in mid-traffic, each followed by a word in the first cycle
    for (int round = 0; round < 40; round++) begin
        int partial;
        partial     = $urandom_range(0, 7);
        gap_percent = $urandom_range(0, 40);
        repeat ($urandom_range(0, 2)) begin
            send_group();
        end
        for (int antenna = 0; antenna < partial; antenna++) begin
            offer(new_word(RANDOM), antenna, 1'b0, 1'b0, antenna == 0);
        end
        idle($urandom_range(0, 8));
        reset_unit($urandom_range(1, 4));
        gap_percent = 0;
        send_group();
    end

    idle(40);
    checking = 1'b0;

    if (expected.size() != 0) begin
        $error("%0d results never left", expected.size());
        errors++;
    end
    if (saturated == 0) begin
        $error("no saturated result seen");
        errors++;
    end

    $display("MF_LANES %0d: %0d groups, %0d results, %0d saturated, latency %0d to %0d cycles",
             MF_LANES, groups_done, outputs, saturated, latency_low, latency_high);
    if (errors != 0) begin
        $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
end

endmodule
