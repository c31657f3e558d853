// ============================================================================
// tb_dmp_mmse.sv
// Weight calculation against the reference model's vectors
// ============================================================================
`timescale 1ns/1ps

module tb_dmp_mmse;

localparam SERVICE_LIMIT = 90;

// ----------------------------------------------------------------------------
// Clock, reset and device
// ----------------------------------------------------------------------------
reg clk = 1'b0;
reg rst_n = 1'b0;

always #0.5 clk = ~clk;

reg          in_valid = 1'b0;
reg  [87:0]  in_g = 88'd0;
reg  [15:0]  in_nv = 16'd0;
reg          in_two_layers = 1'b0;
reg  [1:0]   in_mod = 2'd0;
reg  [7:0]   in_gain = 8'd0;
reg  [7:0]   in_bundle = 8'd0;
wire         wr_req;
wire [7:0]   wr_addr;
wire [191:0] wr_data;
reg          wr_ack = 1'b1;

dmp_mmse dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_g          (in_g),
    .in_nv         (in_nv),
    .in_two_layers (in_two_layers),
    .in_mod        (in_mod),
    .in_gain       (in_gain),
    .in_bundle     (in_bundle),
    .wr_req        (wr_req),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_ack        (wr_ack)
);

// ----------------------------------------------------------------------------
// Vectors
// ----------------------------------------------------------------------------
logic [87:0]  vec_g [$];
logic [15:0]  vec_nv [$];
logic         vec_two [$];
logic [1:0]   vec_mod [$];
logic [7:0]   vec_gain [$];
logic [7:0]   vec_bundle [$];
logic [191:0] vec_word [$];

initial begin
    string        dir;
    integer       file;
    integer       fields;
    logic [87:0]  g;
    logic [15:0]  nv;
    logic         two_layers;
    logic [1:0]   modulation;
    logic [7:0]   gain;
    logic [7:0]   bundle;
    logic [191:0] word;

    if (!$value$plusargs("vectors=%s", dir)) begin
        dir = "vectors";
    end
    file = $fopen({dir, "/mmse.vec"}, "r");
    if (file == 0) begin
        $fatal(1, "cannot open %s/mmse.vec", dir);
    end
    while (!$feof(file)) begin
        fields = $fscanf(file, "%h %h %h %h %h %h %h\n", g, nv, two_layers, modulation, gain,
                         bundle, word);
        if (fields == 7) begin
            vec_g.push_back(g);
            vec_nv.push_back(nv);
            vec_two.push_back(two_layers);
            vec_mod.push_back(modulation);
            vec_gain.push_back(gain);
            vec_bundle.push_back(bundle);
            vec_word.push_back(word);
        end
    end
    $fclose(file);
end

// ----------------------------------------------------------------------------
// Bundle arrivals
// ----------------------------------------------------------------------------
// A bundle of 12 DMRS groups follows the last one by 96 cycles or more, and
// bundle 136 (6 groups) by 48 or more. A gap of 48 therefore never follows
// another one, except in the last five bundles, which come 48 apart to fill
// both queue entries.
integer cycle = 0;
integer sent = 0;
integer gap = 0;
logic   short_gap = 1'b0;

integer arrival [$];

always @(posedge clk) begin
    cycle <= cycle + 1;
    in_valid <= 1'b0;
    if (rst_n && sent < vec_g.size()) begin
        if (gap > 0) begin
            gap = gap - 1;
        end else begin
            in_valid      <= 1'b1;
            in_g          <= vec_g[sent];
            in_nv         <= vec_nv[sent];
            in_two_layers <= vec_two[sent];
            in_mod        <= vec_mod[sent];
            in_gain       <= vec_gain[sent];
            in_bundle     <= vec_bundle[sent];
            arrival.push_back(cycle + 1);
            sent = sent + 1;
            if (sent + 5 >= vec_g.size()) begin
                gap = 47;
            end else if (!short_gap && $urandom_range(3, 0) == 0) begin
                short_gap = 1'b1;
                gap = 47;
            end else begin
                short_gap = 1'b0;
                gap = (sent % 16 == 0) ? 400 : $urandom_range(110, 95);
            end
        end
    end
end

// ----------------------------------------------------------------------------
// Weight port
// ----------------------------------------------------------------------------
// The equalizer's reads come in runs of one to three cycles, and a write
// waits while one is under way.
integer read_run = 0;

always @(posedge clk) begin
    if (read_run > 0) begin
        read_run = read_run - 1;
    end else if ($urandom_range(3, 0) == 0) begin
        read_run = $urandom_range(3, 1);
    end
    wr_ack <= (read_run == 0);
end

// ----------------------------------------------------------------------------
// Check
// ----------------------------------------------------------------------------
integer passed = 0;
integer failed = 0;
integer written = 0;
integer last_write = 0;
integer service = 0;
integer service_max = 0;
integer service_idle_min = 1000000;
integer service_idle_max = 0;
logic   held = 1'b0;
logic [200:0] held_value;

always @(posedge clk) begin
    if (rst_n) begin
        if (held && {wr_req, wr_addr, wr_data} !== held_value) begin
            failed = failed + 1;
            $error("cycle %0d: write request changed before its acknowledge", cycle);
        end
        held = wr_req & ~wr_ack;
        held_value = {wr_req, wr_addr, wr_data};

        if (wr_req && wr_ack) begin
            if (written >= vec_word.size() || arrival.size() == 0) begin
                failed = failed + 1;
                $error("cycle %0d: write without a bundle", cycle);
            end else begin
                if (wr_addr !== vec_bundle[written] || wr_data !== vec_word[written]) begin
                    failed = failed + 1;
                    $error("bundle %0d: word %h at %h, expected %h at %h", written, wr_data,
                           wr_addr, vec_word[written], vec_bundle[written]);
                end else begin
                    passed = passed + 1;
                end
                if (arrival[0] >= last_write) begin
                    service = cycle - arrival[0];
                    service_idle_min = (service < service_idle_min) ? service : service_idle_min;
                    service_idle_max = (service > service_idle_max) ? service : service_idle_max;
                end else begin
                    service = cycle - last_write;
                end
                if (service > service_max) begin
                    service_max = service;
                end
                void'(arrival.pop_front());
                last_write = cycle;
                written = written + 1;
            end
        end
    end
end

initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (vec_g.size() > 0 && sent == vec_g.size());
    repeat (400) @(posedge clk);
    if (written != vec_g.size()) begin
        failed = failed + vec_g.size() - written;
        $error("%0d bundles never written", vec_g.size() - written);
    end
    if (service_max > SERVICE_LIMIT) begin
        failed = failed + 1;
        $error("a bundle took %0d cycles, more than %0d", service_max, SERVICE_LIMIT);
    end
    $display("dmp_mmse: %0d bundles, arrival to write on an idle unit %0d to %0d cycles",
             vec_g.size(), service_idle_min, service_idle_max);
    $display("dmp_mmse: longest service %0d cycles, write waits included", service_max);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
end

endmodule
