// ============================================================================
// tb_vec_mf.sv
// Matched filter against the unit vectors
// ============================================================================
`timescale 1ns/1ps

module tb_vec_mf #(
    parameter MF_LANES = 2
);

localparam MAX_VECTORS = 2048;
localparam LINE_BITS   = 1064;
localparam SHOWN       = 10;

// ----------------------------------------------------------------------------
// Clock, reset and device
// ----------------------------------------------------------------------------
reg clk   = 1'b0;
reg rst_n = 1'b0;

always #0.5 clk = ~clk;

reg          in_valid   = 1'b0;
wire         in_ready;
reg  [63:0]  in_word    = 64'd0;
reg  [2:0]   in_antenna = 3'd0;
reg          in_buf     = 1'b0;
reg          in_lost    = 1'b0;
reg  [383:0] est0       = 384'd0;
reg  [383:0] est1       = 384'd0;
wire         out_valid;
wire [79:0]  out_z;
wire         out_lost;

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

// ----------------------------------------------------------------------------
// Vectors
// ----------------------------------------------------------------------------
logic [LINE_BITS-1:0] vectors [0:MAX_VECTORS-1];
logic [31:0]          count_line [0:0];
integer               count;
string                folder;

initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
        folder = "tests/cases/unit/mf";
    end
    $readmemh({folder, "/count.hex"}, count_line);
    count = count_line[0];
    if (count < 1 || count > MAX_VECTORS) begin
        $fatal(1, "tb_vec_mf: FAIL, bad vector count %0d in %s", count, folder);
    end
    $readmemh({folder, "/vectors.hex"}, vectors, 0, count - 1);
end

// ----------------------------------------------------------------------------
// Field report
// ----------------------------------------------------------------------------
integer failed = 0;

task automatic show_vector(input integer vector, input integer element, input [79:0] z);
    reg [LINE_BITS-1:0] line;
    reg [79:0]          expected;
    integer             part;
    integer             antenna;
    begin
        line     = vectors[vector];
        expected = line[896+80*element +: 80];
        for (antenna = 0; antenna < 8; antenna = antenna + 1) begin
            $display("  vector %0d: antenna %0d y (%0d, %0d) h0 (%0d, %0d) h1 (%0d, %0d)", vector, antenna,
                     $signed(line[64*antenna+32*element +: 16]), $signed(line[64*antenna+32*element+16 +: 16]),
                     $signed(line[512+48*antenna +: 12]), $signed(line[512+48*antenna+12 +: 12]),
                     $signed(line[512+48*antenna+24 +: 12]), $signed(line[512+48*antenna+36 +: 12]));
        end
        for (part = 0; part < 4; part = part + 1) begin
            if (z[20*part +: 20] !== expected[20*part +: 20]) begin
                $display("  vector %0d: RE %0d z%0d%s got %0d expected %0d", vector, element,
                         part / 2, (part % 2 == 1) ? "i" : "r", $signed(z[20*part +: 20]),
                         $signed(expected[20*part +: 20]));
            end
        end
    end
endtask

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------
// The words of a group are offered back to back, as a data command pops
// them, with gaps between groups. With +inner_gaps they also pause inside a
// group, and the latency is then not checked. The buffers alternate by
// vector, and a buffer is loaded with the first word of its vector, after
// every word that used it has been taken.
integer cycle   = 0;
integer vector  = 0;
integer antenna = 0;
integer taken_cycle [0:MAX_VECTORS-1];
reg     inner_gaps;

initial begin
    inner_gaps = $test$plusargs("inner_gaps");
end

always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst_n && in_valid && in_ready) begin
        if (antenna == 7) begin
            taken_cycle[vector] = cycle;
            vector  = vector + 1;
            antenna = 0;
        end else begin
            antenna = antenna + 1;
        end
    end

    if (!(in_valid && !in_ready)) begin
        in_valid <= 1'b0;
        in_word  <= {$urandom, $urandom};
        in_lost  <= 1'($urandom);
        if (rst_n && vector < count && ((antenna != 0 && !inner_gaps) || $urandom_range(5, 0) != 0)) begin
            in_valid   <= 1'b1;
            in_word    <= vectors[vector][64*antenna +: 64];
            in_antenna <= 3'(antenna);
            in_buf     <= vector[0];
            in_lost    <= vectors[vector][1056+antenna];
            if (antenna == 0 && vector[0]) begin
                est1 <= vectors[vector][895:512];
            end
            if (antenna == 0 && !vector[0]) begin
                est0 <= vectors[vector][895:512];
            end
        end
    end
end

// ----------------------------------------------------------------------------
// Check
// ----------------------------------------------------------------------------
// Element 0 and element 1 of a group leave on two cycles in a row.
integer received      = 0;
integer element       = 0;
integer element_cycle = 0;
integer latency_low   = 1000;
integer latency_high  = 0;

always @(posedge clk) begin
    if (rst_n && out_valid) begin
        if (received >= vector) begin
            failed = failed + 1;
            if (failed <= SHOWN)
                $display("cycle %0d: out_valid without a group", cycle);
        end else begin
            if (out_z !== vectors[received][896+80*element +: 80] ||
                out_lost !== (vectors[received][1063:1056] != 8'd0) ||
                (element == 1 && cycle != element_cycle + 1)) begin
                failed = failed + 1;
                if (failed <= SHOWN) begin
                    $display("vector %0d RE %0d differs (cycle %0d)", received, element, cycle);
                    show_vector(received, element, out_z);
                    if (out_lost !== (vectors[received][1063:1056] != 8'd0))
                        $display("  vector %0d: out_lost got %0d", received, out_lost);
                    if (element == 1 && cycle != element_cycle + 1)
                        $display("  vector %0d: RE 1 came %0d cycles after RE 0", received, cycle - element_cycle);
                end
            end
            if (element == 1) begin
                if (cycle - taken_cycle[received] < latency_low)
                    latency_low = cycle - taken_cycle[received];
                if (cycle - taken_cycle[received] > latency_high)
                    latency_high = cycle - taken_cycle[received];
                received = received + 1;
            end
            element_cycle = cycle;
            element       = 1 - element;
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
    repeat (40) @(posedge clk);
    if (received != count) begin
        failed = failed + 1;
        $display("tb_vec_mf: %0d of %0d groups came out", received, count);
    end
    $display("tb_vec_mf: MF_LANES %0d, latency from antenna 7 taken to RE 1 out %0d to %0d cycles",
             MF_LANES, latency_low, latency_high);
    if (latency_low != latency_high && !inner_gaps) begin
        failed = failed + 1;
        $display("tb_vec_mf: latency is not fixed");
    end
    if (failed == 0) begin
        $display("tb_vec_mf: PASS, %0d vectors", count);
        $finish;
    end else begin
        $fatal(1, "tb_vec_mf: FAIL, %0d mismatches in %0d vectors", failed, count);
    end
end

initial begin
    #(80.0 * MAX_VECTORS);
    $fatal(1, "tb_vec_mf: FAIL, watchdog at cycle %0d with %0d of %0d out, %0d mismatches",
           cycle, received, count, failed);
end

endmodule
