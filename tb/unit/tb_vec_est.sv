// ============================================================================
// tb_vec_est.sv
// DMRS estimator against the unit vectors
// ============================================================================
`timescale 1ns/1ps

module tb_vec_est;

localparam MAX_VECTORS = 1024;
localparam LINE_BITS   = 3664;
localparam SHOWN       = 10;

// ----------------------------------------------------------------------------
// Clock, reset and device
// ----------------------------------------------------------------------------
reg clk   = 1'b0;
reg rst_n = 1'b0;

always #0.5 clk = ~clk;

reg          word_valid   = 1'b0;
reg  [2:0]   word_antenna = 3'd0;
reg  [31:0]  word_sample  = 32'd0;
reg          word_lost    = 1'b0;
reg  [7:0]   word_bundle  = 8'd0;
reg  [1:0]   word_pilot   = 2'd0;
reg          run_break    = 1'b0;
wire         write_request;
wire [7:0]   write_bundle;
wire [383:0] estimate;
wire         gram_valid;
wire [79:0]  gram_data;
wire         gram_lost;
reg          gram_taken   = 1'b0;

dmp_dmrs_est dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .word_valid    (word_valid),
    .word_antenna  (word_antenna),
    .word_sample   (word_sample),
    .word_lost     (word_lost),
    .word_bundle   (word_bundle),
    .word_pilot    (word_pilot),
    .run_break     (run_break),
    .write_request (write_request),
    .write_bundle  (write_bundle),
    .estimate      (estimate),
    .gram_valid    (gram_valid),
    .gram_data     (gram_data),
    .gram_lost     (gram_lost),
    .gram_taken    (gram_taken)
);

// ----------------------------------------------------------------------------
// Vectors
// ----------------------------------------------------------------------------
logic [LINE_BITS-1:0] vectors [0:MAX_VECTORS-1];
logic [31:0]          count_line [0:0];
integer               count;
string                folder;

initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
        folder = "tests/cases/unit/est";
    end
    $readmemh({folder, "/count.hex"}, count_line);
    count = count_line[0];
    if (count < 1 || count > MAX_VECTORS) begin
        $fatal(1, "tb_vec_est: FAIL, bad vector count %0d in %s", count, folder);
    end
    $readmemh({folder, "/vectors.hex"}, vectors, 0, count - 1);
end

function automatic integer group_count(input integer vector);
    group_count = (vectors[vector][3103:3096] == 8'd136) ? 6 : 12;
endfunction

// ----------------------------------------------------------------------------
// Field report
// ----------------------------------------------------------------------------
integer failed = 0;

task automatic show_estimate(input integer vector, input [383:0] got);
    reg [383:0] expected;
    integer     index;
    begin
        expected = vectors[vector][3583:3200];
        for (index = 0; index < 16; index = index + 1) begin
            if (got[24*index +: 24] !== expected[24*index +: 24]) begin
                $display("  vector %0d: antenna %0d layer %0d h got (%0d, %0d) expected (%0d, %0d)",
                         vector, index / 2, index % 2,
                         $signed(got[24*index +: 12]), $signed(got[24*index+12 +: 12]),
                         $signed(expected[24*index +: 12]), $signed(expected[24*index+12 +: 12]));
            end
        end
    end
endtask

task automatic show_gram(input integer vector, input [79:0] got);
    reg [79:0] expected;
    integer    index;
    begin
        expected = vectors[vector][3663:3584];
        for (index = 0; index < 4; index = index + 1) begin
            if (got[20*index +: 20] !== expected[20*index +: 20]) begin
                $display("  vector %0d: %s got %0d expected %0d", vector,
                         (index == 0) ? "G11" : (index == 1) ? "G22" : (index == 2) ? "G12r" : "G12i",
                         $signed(got[20*index +: 20]), $signed(expected[20*index +: 20]));
            end
        end
    end
endtask

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------
// A group is eight words on consecutive cycles, as a DMRS command pops
// them. Groups and bundles are separated by gaps of random length, and
// run_break pulses only between bundles.
integer cycle   = 0;
integer vector  = 0;
integer group   = 0;
integer antenna = 0;
integer gap     = 0;
integer index;

always @(posedge clk) begin
    cycle <= cycle + 1;
    word_valid   <= 1'b0;
    word_antenna <= 3'($urandom);
    word_sample  <= $urandom;
    word_lost    <= 1'($urandom);
    word_bundle  <= 8'($urandom);
    word_pilot   <= 2'($urandom);
    run_break    <= 1'b0;
    gram_taken   <= ($urandom_range(9, 0) < 7);

    if (rst_n && vector < count) begin
        if (gap > 0) begin
            gap = gap - 1;
            run_break <= (group == 0 && $urandom_range(7, 0) == 0);
        end else begin
            index = 8 * group + antenna;
            word_valid   <= 1'b1;
            word_antenna <= 3'(antenna);
            word_sample  <= vectors[vector][32*index +: 32];
            word_lost    <= vectors[vector][3104+index];
            word_bundle  <= vectors[vector][3103:3096];
            word_pilot   <= vectors[vector][3072+2*group +: 2];
            if (antenna < 7) begin
                antenna = antenna + 1;
            end else if (group < group_count(vector) - 1) begin
                antenna = 0;
                group   = group + 1;
                gap     = ($urandom_range(3, 0) == 0) ? $urandom_range(6, 1) : 0;
            end else begin
                antenna = 0;
                group   = 0;
                vector  = vector + 1;
                gap     = ($urandom_range(3, 0) == 0) ? $urandom_range(20, 1) : 0;
            end
        end
    end
end

// ----------------------------------------------------------------------------
// Check
// ----------------------------------------------------------------------------
integer written = 0;
integer grams   = 0;

always @(posedge clk) begin
    if (rst_n && write_request) begin
        if (written >= vector) begin
            failed = failed + 1;
            if (failed <= SHOWN)
                $display("cycle %0d: estimate write without a bundle", cycle);
        end else begin
            if (estimate !== vectors[written][3583:3200] || write_bundle !== vectors[written][3103:3096]) begin
                failed = failed + 1;
                if (failed <= SHOWN) begin
                    $display("vector %0d estimate differs (cycle %0d, bundle %0d)", written, cycle,
                             vectors[written][3103:3096]);
                    if (write_bundle !== vectors[written][3103:3096])
                        $display("  vector %0d: write_bundle got %0d", written, write_bundle);
                    show_estimate(written, estimate);
                end
            end
            written = written + 1;
        end
    end

    if (rst_n && gram_valid && gram_taken) begin
        if (grams >= written) begin
            failed = failed + 1;
            if (failed <= SHOWN)
                $display("cycle %0d: Gram terms without an estimate", cycle);
        end else begin
            if (gram_data !== vectors[grams][3663:3584] || gram_lost !== (vectors[grams][3199:3104] != 96'd0)) begin
                failed = failed + 1;
                if (failed <= SHOWN) begin
                    $display("vector %0d Gram terms differ (cycle %0d)", grams, cycle);
                    if (gram_lost !== (vectors[grams][3199:3104] != 96'd0))
                        $display("  vector %0d: gram_lost got %0d", grams, gram_lost);
                    show_gram(grams, gram_data);
                end
            end
            grams = grams + 1;
        end
    end
end

// ----------------------------------------------------------------------------
// End and watchdog
// ----------------------------------------------------------------------------
initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (count > 0 && vector == count);
    repeat (100) @(posedge clk);
    if (written != count || grams != count) begin
        failed = failed + 1;
        $display("tb_vec_est: %0d estimates and %0d Gram results of %0d bundles", written, grams, count);
    end
    if (failed == 0) begin
        $display("tb_vec_est: PASS, %0d vectors", count);
        $finish;
    end else begin
        $fatal(1, "tb_vec_est: FAIL, %0d mismatches in %0d vectors", failed, count);
    end
end

initial begin
    #(200.0 * MAX_VECTORS);
    $fatal(1, "tb_vec_est: FAIL, watchdog at cycle %0d with %0d of %0d estimates, %0d mismatches",
           cycle, written, count, failed);
end

endmodule
