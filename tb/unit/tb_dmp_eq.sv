// ============================================================================
// tb_dmp_eq.sv
// Equalizer against the reference model's vectors
// ============================================================================
`timescale 1ns/1ps

module tb_dmp_eq;

localparam TAG_W   = 16;
localparam SPACING = 11;

// Cycles from in_valid to the last component, for the first and the second
// RE of a burst, and for any RE sent within two spacings of a marker token
localparam LIMIT_FIRST  = 8;
localparam LIMIT_SECOND = 11;
localparam LIMIT_MARKER = 14;

// ----------------------------------------------------------------------------
// Clock, reset and device
// ----------------------------------------------------------------------------
reg clk = 1'b0;
reg rst_n = 1'b0;

always #0.5 clk = ~clk;

reg              in_valid = 1'b0;
reg  [87:0]      in_z = 88'd0;
reg  [7:0]       in_bundle = 8'd0;
reg  [TAG_W-1:0] in_tag = {TAG_W{1'b0}};
wire             rd_ce;
wire [7:0]       rd_addr;
reg  [191:0]     rd_data;
wire             out_valid;
wire [1:0]       out_component;
wire [15:0]      out_u;
wire [47:0]      out_scale;
wire [TAG_W-1:0] out_tag;

dmp_eq #(
    .TAG_W (TAG_W)
) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_z          (in_z),
    .in_bundle     (in_bundle),
    .in_tag        (in_tag),
    .rd_ce         (rd_ce),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .out_valid     (out_valid),
    .out_component (out_component),
    .out_u         (out_u),
    .out_scale     (out_scale),
    .out_tag       (out_tag)
);

// Weight macro: read data only in the cycle after a read
reg [191:0] weight_mem [0:255];

always @(posedge clk) begin
    if (rd_ce) begin
        rd_data <= weight_mem[rd_addr];
    end else begin
`ifdef VERILATOR
        rd_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
`else
        rd_data <= {192{1'bx}};
`endif
    end
end

// ----------------------------------------------------------------------------
// Vectors
// ----------------------------------------------------------------------------
logic [87:0]  vec_z [$];
logic [191:0] vec_word [$];
logic [63:0]  vec_u [$];

initial begin
    string        dir;
    integer       file;
    integer       fields;
    logic [87:0]  z;
    logic [191:0] word;
    logic [63:0]  u;

    if (!$value$plusargs("vectors=%s", dir)) begin
        dir = "vectors";
    end
    file = $fopen({dir, "/eq.vec"}, "r");
    if (file == 0) begin
        $fatal(1, "cannot open %s/eq.vec", dir);
    end
    while (!$feof(file)) begin
        fields = $fscanf(file, "%h %h %h\n", z, word, u);
        if (fields == 3) begin
            vec_z.push_back(z);
            vec_word.push_back(word);
            vec_u.push_back(u);
        end
    end
    $fclose(file);
end

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------
// A burst starts at least SPACING cycles after the last one and holds one
// or two REs in consecutive cycles, as data commands send them. One burst
// in eight also carries a marker token (zero Z) just before or after its
// REs, and never two bursts in a row.
localparam KIND_RE     = 0;
localparam KIND_MARKER = 1;

integer cycle = 0;
integer sent = 0;
integer tokens = 0;
integer passed = 0;
integer failed = 0;
integer wait_cycles = 0;
integer plan [$];
integer marker_cycle = -1000;
bit     last_had_marker = 1'b0;
bit     in_burst_re = 1'b0;

logic [63:0]      expect_u [$];
logic [47:0]      expect_scale [$];
logic [TAG_W-1:0] expect_tag [$];
integer           expect_cycle [$];
integer           expect_class [$];
logic [7:0]       expect_read [$];

task automatic plan_burst();
    integer re_count;
    integer marker;
    re_count = $urandom_range(2, 1);
    marker   = (!last_had_marker && $urandom_range(7, 0) == 0) ? $urandom_range(2, 1) : 0;
    if (marker == 1) plan.push_back(KIND_MARKER);
    repeat (re_count) plan.push_back(KIND_RE);
    if (marker == 2) plan.push_back(KIND_MARKER);
    last_had_marker = marker != 0;
    in_burst_re     = 1'b0;
endtask

task automatic send_token(input integer kind);
    logic [191:0] word;
    logic [7:0]   address;
    integer       pick;
    address = tokens[7:0];
    if (kind == KIND_RE) begin
        word = vec_word[sent];
        in_z <= vec_z[sent];
        expect_u.push_back(vec_u[sent]);
        expect_class.push_back((cycle - marker_cycle <= 2 * SPACING) ? 2 : (in_burst_re ? 1 : 0));
        in_burst_re = 1'b1;
        sent = sent + 1;
    end else begin
        pick = $urandom_range(vec_word.size() - 1, 0);
        word = vec_word[pick];
        in_z <= 88'd0;
        expect_u.push_back(64'd0);
        expect_class.push_back(3);
        marker_cycle = cycle;
    end
    weight_mem[address] = word;
    in_valid  <= 1'b1;
    in_bundle <= address;
    in_tag    <= tokens[TAG_W-1:0];
    expect_scale.push_back(word[187:140]);
    expect_tag.push_back(tokens[TAG_W-1:0]);
    expect_cycle.push_back(cycle + 1);
    expect_read.push_back(address);
    tokens = tokens + 1;
endtask

task automatic flush();
    expect_u.delete();
    expect_scale.delete();
    expect_tag.delete();
    expect_cycle.delete();
    expect_class.delete();
    expect_read.delete();
    plan.delete();
endtask

always @(posedge clk) begin
    cycle <= cycle + 1;
    in_valid  <= 1'b0;
    in_z      <= 88'({$urandom, $urandom, $urandom});
    in_bundle <= 8'($urandom);
    in_tag    <= TAG_W'($urandom);

    if (!rst_n) begin
        flush();
        wait_cycles  = 0;
        marker_cycle = -1000;
    end else if (sent < vec_z.size()) begin
        if (plan.size() == 0 && wait_cycles == 0) begin
            plan_burst();
            wait_cycles = SPACING + (($urandom_range(3, 0) == 0) ? $urandom_range(12, 0) : 0);
        end
        if (plan.size() > 0) begin
            if (plan[0] == KIND_RE && sent >= vec_z.size()) begin
                plan.delete();
            end else begin
                send_token(plan.pop_front());
            end
        end
        if (wait_cycles > 0) begin
            wait_cycles = wait_cycles - 1;
        end
    end
end

// ----------------------------------------------------------------------------
// Check
// ----------------------------------------------------------------------------
integer beat = 0;
bit     token_bad = 1'b0;
integer worst [0:3] = '{0, 0, 0, 0};
integer limit [0:3] = '{LIMIT_FIRST, LIMIT_SECOND, LIMIT_MARKER, LIMIT_MARKER};

always @(posedge clk) begin
    if (!rst_n) begin
        beat      = 0;
        token_bad = 1'b0;
    end else begin
        if (rd_ce) begin
            if (expect_read.size() == 0) begin
                failed = failed + 1;
                $error("cycle %0d: weight read with no RE waiting", cycle);
            end else begin
                if (rd_addr !== expect_read[0]) begin
                    failed = failed + 1;
                    $error("cycle %0d: weight read at %0d, expected %0d", cycle, rd_addr,
                           expect_read[0]);
                end
                void'(expect_read.pop_front());
            end
        end

        if (out_valid && expect_u.size() == 0) begin
            failed = failed + 1;
            $error("cycle %0d: out_valid without an input", cycle);
        end else if (out_valid) begin
            if (out_component !== beat[1:0] || out_u !== expect_u[0][16*beat +: 16] ||
                out_scale !== expect_scale[0] || out_tag !== expect_tag[0]) begin
                token_bad = 1'b1;
                $error("cycle %0d tag %0d component %0d: u %h scale %h tag %0d, expected component %0d u %h scale %h",
                       cycle, expect_tag[0], out_component, out_u, out_scale, out_tag, beat,
                       expect_u[0][16*beat +: 16], expect_scale[0]);
            end
            if (beat == 3) begin
                if (cycle - expect_cycle[0] > worst[expect_class[0]]) begin
                    worst[expect_class[0]] = cycle - expect_cycle[0];
                end
                if (cycle - expect_cycle[0] > limit[expect_class[0]]) begin
                    token_bad = 1'b1;
                    $error("cycle %0d tag %0d: latency %0d over %0d", cycle, expect_tag[0],
                           cycle - expect_cycle[0], limit[expect_class[0]]);
                end
                if (token_bad) begin
                    failed = failed + 1;
                end else begin
                    passed = passed + 1;
                end
                token_bad = 1'b0;
                void'(expect_u.pop_front());
                void'(expect_scale.pop_front());
                void'(expect_tag.pop_front());
                void'(expect_cycle.pop_front());
                void'(expect_class.pop_front());
            end
            beat = (beat + 1) % 4;
        end else if (beat != 0) begin
            failed = failed + 1;
            $error("cycle %0d: gap after component %0d", cycle, beat - 1);
            beat      = 0;
            token_bad = 1'b0;
        end
    end
end

// ----------------------------------------------------------------------------
// Sequence
// ----------------------------------------------------------------------------
// One reset lands in mid-traffic. What was in flight is dropped, and an RE
// follows in the first cycle after it.
integer dropped = 0;

initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (vec_z.size() > 0 && sent >= vec_z.size() / 2);
    repeat ($urandom_range(5, 0)) @(negedge clk);
    dropped = expect_u.size();
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    wait (sent == vec_z.size());
    repeat (40) @(posedge clk);
    if (expect_u.size() != 0) begin
        failed = failed + expect_u.size();
        $error("%0d results never came out", expect_u.size());
    end
    $display("dmp_eq: %0d vectors, %0d tokens, %0d dropped by the reset", vec_z.size(), tokens,
             dropped);
    $display("dmp_eq: worst latency %0d first, %0d second, %0d behind a marker, %0d marker",
             worst[0], worst[1], worst[2], worst[3]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
end

endmodule
