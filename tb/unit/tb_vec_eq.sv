// ============================================================================
// tb_vec_eq.sv
// Equalizer against the unit vectors
// ============================================================================
`timescale 1ns/1ps

module tb_vec_eq;

localparam MAX_VECTORS = 4096;
localparam LINE_BITS   = 400;
localparam TAG_W       = 16;
localparam SHOWN       = 10;

// ----------------------------------------------------------------------------
// Clock, reset and device
// ----------------------------------------------------------------------------
reg clk   = 1'b0;
reg rst_n = 1'b0;

always #0.5 clk = ~clk;

reg              in_valid  = 1'b0;
reg  [87:0]      in_z      = 88'd0;
reg  [7:0]       in_bundle = 8'd0;
reg  [TAG_W-1:0] in_tag    = {TAG_W{1'b0}};
wire             rd_ce;
wire [7:0]       rd_addr;
reg  [191:0]     rd_data   = 192'd0;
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

// ----------------------------------------------------------------------------
// Vectors
// ----------------------------------------------------------------------------
logic [LINE_BITS-1:0] vectors [0:MAX_VECTORS-1];
logic [31:0]          count_line [0:0];
integer               count;
string                folder;

initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
        folder = "tests/cases/unit/eq";
    end
    $readmemh({folder, "/count.hex"}, count_line);
    count = count_line[0];
    if (count < 1 || count > MAX_VECTORS) begin
        $fatal(1, "tb_vec_eq: FAIL, bad vector count %0d in %s", count, folder);
    end
    $readmemh({folder, "/vectors.hex"}, vectors, 0, count - 1);
end

// ----------------------------------------------------------------------------
// Field report
// ----------------------------------------------------------------------------
integer failed = 0;

task automatic show_vector(input integer vector);
    reg [LINE_BITS-1:0] line;
    begin
        line = vectors[vector];
        $display("  vector %0d: Z0 (%0d, %0d) Z1 (%0d, %0d) shift_0 %0d shift_1 %0d", vector,
                 $signed(line[21:0]), $signed(line[43:22]), $signed(line[65:44]),
                 $signed(line[87:66]), line[229:224], line[235:230]);
        $display("  vector %0d: w00 (%0d, %0d) w01 (%0d, %0d) w10 (%0d, %0d) w11 (%0d, %0d)", vector,
                 $signed(line[111:96]), $signed(line[127:112]), $signed(line[143:128]),
                 $signed(line[159:144]), $signed(line[175:160]), $signed(line[191:176]),
                 $signed(line[207:192]), $signed(line[223:208]));
    end
endtask

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------
// REs come alone or as the two REs of a data group on consecutive cycles,
// and groups start at least 11 cycles apart, the spacing of three lanes.
integer cycle = 0;
integer sent  = 0;
integer gap   = 0;
integer pair  = 0;
integer sent_cycle [0:MAX_VECTORS-1];

always @(posedge clk) begin
    cycle <= cycle + 1;
    in_valid  <= 1'b0;
    in_z      <= 88'({$urandom, $urandom, $urandom});
    in_bundle <= 8'($urandom);
    in_tag    <= TAG_W'($urandom);

    if (rst_n && sent < count) begin
        if (gap > 0) begin
            gap = gap - 1;
        end else begin
            in_valid  <= 1'b1;
            in_z      <= vectors[sent][87:0];
            in_bundle <= vectors[sent][95:88];
            in_tag    <= TAG_W'(sent);
            sent_cycle[sent] = cycle + 1;
            sent = sent + 1;
            if (pair == 0 && $urandom_range(4, 0) != 0) begin
                pair = 1;
            end else begin
                gap  = (pair == 1) ? $urandom_range(16, 9) : $urandom_range(16, 10);
                pair = 0;
            end
        end
    end
end

// ----------------------------------------------------------------------------
// Weight macro
// ----------------------------------------------------------------------------
// Reads follow the order of the REs, one per RE. Read data is valid only
// in the cycle after a read, and garbage otherwise.
integer reads = 0;

always @(posedge clk) begin
    rd_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (rst_n && rd_ce) begin
        if (reads >= sent || rd_addr !== vectors[reads][95:88]) begin
            failed = failed + 1;
            if (failed <= SHOWN)
                $display("cycle %0d: weight read %0d at address %0d, expected %0d", cycle, reads,
                         rd_addr, (reads < sent) ? vectors[reads][95:88] : 8'd0);
        end
        if (reads < count) begin
            rd_data <= vectors[reads][287:96];
        end
        reads = reads + 1;
    end
end

// ----------------------------------------------------------------------------
// Check
// ----------------------------------------------------------------------------
// Each RE leaves as four beats, components 0 to 3 (u0r, u0i, u1r, u1i), in
// the order of the inputs. Scale and tag go with every beat.
integer received     = 0;
integer component    = 0;
integer latency_low  = 1000;
integer latency_high = 0;
reg     differs      = 1'b0;

always @(posedge clk) begin
    if (rst_n && out_valid) begin
        if (received >= sent) begin
            failed = failed + 1;
            if (failed <= SHOWN)
                $display("cycle %0d: output beat without an input", cycle);
        end else begin
            if (out_component !== 2'(component) || out_u !== vectors[received][288+16*component +: 16] ||
                out_scale !== vectors[received][399:352] || out_tag !== TAG_W'(received)) begin
                if (!differs) begin
                    failed = failed + 1;
                    if (failed <= SHOWN) begin
                        $display("vector %0d differs (cycle %0d)", received, cycle);
                        show_vector(received);
                    end
                end
                differs = 1'b1;
                if (failed <= SHOWN) begin
                    if (out_component !== 2'(component))
                        $display("  vector %0d: component got %0d expected %0d", received, out_component, component);
                    if (out_u !== vectors[received][288+16*component +: 16])
                        $display("  vector %0d: u%0d%s got %0d expected %0d", received, component / 2,
                                 (component % 2 == 1) ? "i" : "r", $signed(out_u),
                                 $signed(vectors[received][288+16*component +: 16]));
                    if (out_scale !== vectors[received][399:352])
                        $display("  vector %0d: scale got %h expected %h", received, out_scale,
                                 vectors[received][399:352]);
                    if (out_tag !== TAG_W'(received))
                        $display("  vector %0d: tag got %0d", received, out_tag);
                end
            end
            if (component == 3) begin
                if (cycle - sent_cycle[received] < latency_low)
                    latency_low = cycle - sent_cycle[received];
                if (cycle - sent_cycle[received] > latency_high)
                    latency_high = cycle - sent_cycle[received];
                received  = received + 1;
                component = 0;
                differs   = 1'b0;
            end else begin
                component = component + 1;
            end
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
    if (received != count || reads != count) begin
        failed = failed + 1;
        $display("tb_vec_eq: %0d weight reads and %0d results for %0d inputs", reads, received, count);
    end
    $display("tb_vec_eq: input to last component %0d to %0d cycles", latency_low, latency_high);
    if (failed == 0) begin
        $display("tb_vec_eq: PASS, %0d vectors", count);
        $finish;
    end else begin
        $fatal(1, "tb_vec_eq: FAIL, %0d mismatches in %0d vectors", failed, count);
    end
end

initial begin
    #(40.0 * MAX_VECTORS);
    $fatal(1, "tb_vec_eq: FAIL, watchdog at cycle %0d with %0d of %0d out, %0d mismatches",
           cycle, received, count, failed);
end

endmodule
