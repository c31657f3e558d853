// ============================================================================
// tb_dmp_llr.sv
// LLR unit against the reference model's vectors
// ============================================================================
`timescale 1ns/1ps

module tb_dmp_llr;

localparam TAG_W   = 16;
localparam LATENCY = 4;

// ----------------------------------------------------------------------------
// Clock, reset and device
// ----------------------------------------------------------------------------
reg clk = 1'b0;
reg rst_n = 1'b0;

always #0.5 clk = ~clk;

reg              in_valid = 1'b0;
reg  [1:0]       in_component = 2'd0;
reg  [15:0]      in_u = 16'd0;
reg  [47:0]      in_scale = 48'd0;
reg  [1:0]       in_mod = 2'd0;
reg              in_two_layers = 1'b0;
reg  [TAG_W-1:0] in_tag = {TAG_W{1'b0}};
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
logic [63:0] vec_u [$];
logic [47:0] vec_scale [$];
logic [1:0]  vec_mod [$];
logic        vec_two [$];
logic [63:0] vec_llr [$];

initial begin
    string       dir;
    integer      file;
    integer      fields;
    logic [63:0] u;
    logic [47:0] scale;
    logic [1:0]  modulation;
    logic        two_layers;
    logic [31:0] llr0;
    logic [31:0] llr1;

    if (!$value$plusargs("vectors=%s", dir)) begin
        dir = "vectors";
    end
    file = $fopen({dir, "/llr.vec"}, "r");
    if (file == 0) begin
        $fatal(1, "cannot open %s/llr.vec", dir);
    end
    while (!$feof(file)) begin
        fields = $fscanf(file, "%h %h %h %h %h %h\n", u, scale, modulation, two_layers, llr0, llr1);
        if (fields == 6) begin
            vec_u.push_back(u);
            vec_scale.push_back(scale);
            vec_mod.push_back(modulation);
            vec_two.push_back(two_layers);
            vec_llr.push_back({llr1, llr0});
        end
    end
    $fclose(file);
end

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------
// Each RE comes as four beats in consecutive cycles, components 0 to 3,
// with scale, modulation, layers and tag held over them. REs follow each
// other directly or after a gap of random length.
integer cycle = 0;
integer sent = 0;
integer passed = 0;
integer failed = 0;
integer gap = 0;
integer beat = 0;

logic [63:0]      expect_llr [$];
logic [TAG_W-1:0] expect_tag [$];
integer           expect_cycle [$];

always @(posedge clk) begin
    cycle <= cycle + 1;
    in_valid      <= 1'b0;
    in_component  <= 2'($urandom);
    in_u          <= 16'($urandom);
    in_scale      <= 48'({$urandom, $urandom});
    in_mod        <= 2'($urandom);
    in_two_layers <= 1'($urandom);
    in_tag        <= TAG_W'($urandom);

    if (!rst_n) begin
        expect_llr.delete();
        expect_tag.delete();
        expect_cycle.delete();
        beat = 0;
        gap  = 0;
    end else if (beat > 0 || (gap == 0 && sent < vec_u.size())) begin
        in_valid      <= 1'b1;
        in_component  <= beat[1:0];
        in_u          <= vec_u[sent][16*beat +: 16];
        in_scale      <= vec_scale[sent];
        in_mod        <= vec_mod[sent];
        in_two_layers <= vec_two[sent];
        in_tag        <= TAG_W'(sent);
        if (beat == 3) begin
            expect_llr.push_back(vec_llr[sent]);
            expect_tag.push_back(TAG_W'(sent));
            expect_cycle.push_back(cycle + 1 + LATENCY);
            sent = sent + 1;
            gap  = ($urandom_range(2, 0) == 0) ? $urandom_range(10, 1) : 0;
        end
        beat = (beat + 1) % 4;
    end else if (gap > 0) begin
        gap = gap - 1;
    end
end

// ----------------------------------------------------------------------------
// Check
// ----------------------------------------------------------------------------
always @(posedge clk) begin
    if (rst_n && out_valid) begin
        if (expect_llr.size() == 0) begin
            failed = failed + 1;
            $error("cycle %0d: out_valid without an input", cycle);
        end else begin
            if ({out_llr1, out_llr0} !== expect_llr[0] || out_tag !== expect_tag[0] ||
                cycle != expect_cycle[0]) begin
                failed = failed + 1;
                $error("cycle %0d tag %0d: llr %h %h, expected %h at cycle %0d",
                       cycle, expect_tag[0], out_llr1, out_llr0, expect_llr[0],
                       expect_cycle[0]);
            end else begin
                passed = passed + 1;
            end
            void'(expect_llr.pop_front());
            void'(expect_tag.pop_front());
            void'(expect_cycle.pop_front());
        end
    end
end

// ----------------------------------------------------------------------------
// Sequence
// ----------------------------------------------------------------------------
// One reset lands in mid-traffic, and an RE starts in the first cycle
// after it.
integer dropped = 0;

initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (vec_u.size() > 0 && sent >= vec_u.size() / 2);
    repeat ($urandom_range(3, 0)) @(negedge clk);
    dropped = expect_llr.size();
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    wait (sent == vec_u.size());
    repeat (LATENCY + 4) @(posedge clk);
    if (expect_llr.size() != 0) begin
        failed = failed + expect_llr.size();
        $error("%0d results never came out", expect_llr.size());
    end
    $display("dmp_llr: %0d vectors, %0d dropped by the reset", vec_u.size(), dropped);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
end

endmodule
