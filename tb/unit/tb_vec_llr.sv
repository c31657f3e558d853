// ============================================================================
// tb_vec_llr.sv
// LLR unit against the unit vectors
// ============================================================================
`timescale 1ns/1ps

module tb_vec_llr;

localparam MAX_VECTORS = 4096;
localparam LINE_BITS   = 184;
localparam TAG_W       = 16;
localparam SHOWN       = 10;

// ----------------------------------------------------------------------------
// Clock, reset and device
// ----------------------------------------------------------------------------
reg clk   = 1'b0;
reg rst_n = 1'b0;

always #0.5 clk = ~clk;

reg              in_valid      = 1'b0;
reg  [1:0]       in_component  = 2'd0;
reg  [15:0]      in_u          = 16'd0;
reg  [47:0]      in_scale      = 48'd0;
reg  [1:0]       in_mod        = 2'd0;
reg              in_two_layers = 1'b0;
reg  [TAG_W-1:0] in_tag        = {TAG_W{1'b0}};
wire             out_valid;
wire [31:0]      out_llr0;
wire [31:0]      out_llr1;
wire [TAG_W-1:0] out_tag;

dmp_llr #(
    .TAG_W (TAG_W)
) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_component  (in_component),
    .in_u          (in_u),
    .in_scale      (in_scale),
    .in_mod        (in_mod),
    .in_two_layers (in_two_layers),
    .in_tag        (in_tag),
    .out_valid     (out_valid),
    .out_llr0      (out_llr0),
    .out_llr1      (out_llr1),
    .out_tag       (out_tag)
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
        folder = "tests/cases/unit/llr";
    end
    $readmemh({folder, "/count.hex"}, count_line);
    count = count_line[0];
    if (count < 1 || count > MAX_VECTORS) begin
        $fatal(1, "tb_vec_llr: FAIL, bad vector count %0d in %s", count, folder);
    end
    $readmemh({folder, "/vectors.hex"}, vectors, 0, count - 1);
end

// ----------------------------------------------------------------------------
// Field report
// ----------------------------------------------------------------------------
integer failed = 0;

task automatic show_vector(input integer vector, input [31:0] llr0, input [31:0] llr1);
    reg [LINE_BITS-1:0] line;
    reg [31:0]          expected;
    reg [31:0]          got;
    integer             layer;
    integer             index;
    begin
        line = vectors[vector];
        $display("  vector %0d: u0 (%0d, %0d) u1 (%0d, %0d) mod %0d layers %0d", vector,
                 $signed(line[15:0]), $signed(line[31:16]), $signed(line[47:32]),
                 $signed(line[63:48]), line[113:112], line[116] + 1);
        $display("  vector %0d: cm0 %0d ce0 %0d cm1 %0d ce1 %0d", vector, line[79:64],
                 $signed(line[87:80]), line[103:88], $signed(line[111:104]));
        for (layer = 0; layer < 2; layer = layer + 1) begin
            expected = line[120+32*layer +: 32];
            got      = (layer == 1) ? llr1 : llr0;
            for (index = 0; index < 8; index = index + 1) begin
                if (got[4*index +: 4] !== expected[4*index +: 4]) begin
                    $display("  vector %0d: layer %0d LLR %0d got %0d expected %0d", vector,
                             layer, index, $signed(got[4*index +: 4]),
                             $signed(expected[4*index +: 4]));
                end
            end
        end
    end
endtask

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------
// Each RE comes as four beats on consecutive cycles, components 0 to 3
// (u0r, u0i, u1r, u1i), with scale, modulation, layers and tag held over
// them, as the equalizer sends it. REs follow each other with random gaps.
integer cycle     = 0;
integer sent      = 0;
integer component = 0;
integer gap       = 0;
integer sent_cycle [0:MAX_VECTORS-1];

always @(posedge clk) begin
    cycle <= cycle + 1;
    in_valid      <= 1'b0;
    in_component  <= 2'($urandom);
    in_u          <= 16'($urandom);
    in_scale      <= 48'({$urandom, $urandom});
    in_mod        <= 2'($urandom);
    in_two_layers <= 1'($urandom);
    in_tag        <= TAG_W'($urandom);

    if (rst_n && sent < count) begin
        if (gap > 0) begin
            gap = gap - 1;
        end else begin
            in_valid      <= 1'b1;
            in_component  <= 2'(component);
            in_u          <= vectors[sent][16*component +: 16];
            in_scale      <= vectors[sent][111:64];
            in_mod        <= vectors[sent][113:112];
            in_two_layers <= vectors[sent][116];
            in_tag        <= TAG_W'(sent);
            if (component < 3) begin
                component = component + 1;
            end else begin
                sent_cycle[sent] = cycle + 1;
                sent      = sent + 1;
                component = 0;
                gap       = ($urandom_range(1, 0) == 0) ? $urandom_range(12, 1) : 0;
            end
        end
    end
end

// ----------------------------------------------------------------------------
// Check
// ----------------------------------------------------------------------------
integer received     = 0;
integer latency_low  = 1000;
integer latency_high = 0;

always @(posedge clk) begin
    if (rst_n && out_valid) begin
        if (received >= sent) begin
            failed = failed + 1;
            if (failed <= SHOWN)
                $display("cycle %0d: out_valid without an input", cycle);
        end else begin
            if (out_llr0 !== vectors[received][151:120] || out_llr1 !== vectors[received][183:152] ||
                out_tag !== TAG_W'(received)) begin
                failed = failed + 1;
                if (failed <= SHOWN) begin
                    $display("vector %0d differs (cycle %0d)", received, cycle);
                    show_vector(received, out_llr0, out_llr1);
                    if (out_tag !== TAG_W'(received))
                        $display("  vector %0d: tag got %0d", received, out_tag);
                end
            end
            if (cycle - sent_cycle[received] < latency_low)
                latency_low = cycle - sent_cycle[received];
            if (cycle - sent_cycle[received] > latency_high)
                latency_high = cycle - sent_cycle[received];
            received = received + 1;
        end
    end
end

// ----------------------------------------------------------------------------
// End and watchdog
// ----------------------------------------------------------------------------
initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (count > 0 && sent == count);
    repeat (40) @(posedge clk);
    if (received != count) begin
        failed = failed + 1;
        $display("tb_vec_llr: %0d of %0d results came out", received, count);
    end
    $display("tb_vec_llr: last component to out_valid %0d to %0d cycles", latency_low, latency_high);
    if (failed == 0) begin
        $display("tb_vec_llr: PASS, %0d vectors", count);
        $finish;
    end else begin
        $fatal(1, "tb_vec_llr: FAIL, %0d mismatches in %0d vectors", failed, count);
    end
end

initial begin
    #(40.0 * MAX_VECTORS);
    $fatal(1, "tb_vec_llr: FAIL, watchdog at cycle %0d with %0d of %0d out, %0d mismatches",
           cycle, received, count, failed);
end

endmodule
