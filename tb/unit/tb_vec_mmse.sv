// ============================================================================
// tb_vec_mmse.sv
// Weight calculation against the unit vectors
// ============================================================================
`timescale 1ns/1ps

module tb_vec_mmse;

localparam MAX_VECTORS = 2048;
localparam LINE_BITS   = 320;
localparam SHOWN       = 10;

// ----------------------------------------------------------------------------
// Clock, reset and device
// ----------------------------------------------------------------------------
reg clk   = 1'b0;
reg rst_n = 1'b0;

always #0.5 clk = ~clk;

reg          in_valid      = 1'b0;
reg  [87:0]  in_g          = 88'd0;
reg  [15:0]  in_nv         = 16'd0;
reg          in_two_layers = 1'b0;
reg  [1:0]   in_mod        = 2'd0;
reg  [7:0]   in_gain       = 8'd0;
reg  [7:0]   in_bundle     = 8'd0;
wire         wr_req;
wire [7:0]   wr_addr;
wire [191:0] wr_data;
reg          wr_ack        = 1'b1;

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
logic [LINE_BITS-1:0] vectors [0:MAX_VECTORS-1];
logic [31:0]          count_line [0:0];
integer               count;
string                folder;

initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
        folder = "tests/cases/unit/mmse";
    end
    $readmemh({folder, "/count.hex"}, count_line);
    count = count_line[0];
    if (count < 1 || count > MAX_VECTORS) begin
        $fatal(1, "tb_vec_mmse: FAIL, bad vector count %0d in %s", count, folder);
    end
    $readmemh({folder, "/vectors.hex"}, vectors, 0, count - 1);
end

// ----------------------------------------------------------------------------
// Field report
// ----------------------------------------------------------------------------
integer failed = 0;

task automatic show_word(input integer vector, input [191:0] got, input [191:0] expected);
    integer index;
    begin
        for (index = 0; index < 8; index = index + 1) begin
            if (got[16*index +: 16] !== expected[16*index +: 16]) begin
                $display("  vector %0d: w%0d%0d %s got %0d expected %0d", vector,
                         index / 4, index / 2 % 2, (index % 2 == 1) ? "imaginary" : "real",
                         $signed(got[16*index +: 16]), $signed(expected[16*index +: 16]));
            end
        end
        if (got[133:128] !== expected[133:128])
            $display("  vector %0d: shift_0 got %0d expected %0d", vector, got[133:128], expected[133:128]);
        if (got[139:134] !== expected[139:134])
            $display("  vector %0d: shift_1 got %0d expected %0d", vector, got[139:134], expected[139:134]);
        if (got[155:140] !== expected[155:140])
            $display("  vector %0d: cm_0 got %h expected %h", vector, got[155:140], expected[155:140]);
        if (got[163:156] !== expected[163:156])
            $display("  vector %0d: ce_0 got %0d expected %0d", vector, $signed(got[163:156]), $signed(expected[163:156]));
        if (got[179:164] !== expected[179:164])
            $display("  vector %0d: cm_1 got %h expected %h", vector, got[179:164], expected[179:164]);
        if (got[187:180] !== expected[187:180])
            $display("  vector %0d: ce_1 got %0d expected %0d", vector, $signed(got[187:180]), $signed(expected[187:180]));
        if (got[191:188] !== expected[191:188])
            $display("  vector %0d: unused bits [191:188] got %h expected %h", vector, got[191:188], expected[191:188]);
    end
endtask

task automatic show_inputs(input integer vector);
    reg [LINE_BITS-1:0] line;
    begin
        line = vectors[vector];
        $display("  vector %0d: G11 %0d G22 %0d G12 (%0d, %0d) nv %0d layers %0d mod %0d gain %0d bundle %0d",
                 vector, $signed(line[21:0]), $signed(line[43:22]), $signed(line[65:44]),
                 $signed(line[87:66]), line[103:88], line[104] + 1, line[109:108],
                 line[119:112], line[127:120]);
    end
endtask

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------
// Bundles of twelve groups arrive at least 96 cycles apart, and bundle 136
// may follow its neighbour after 48, but never twice in a row because it
// ends a symbol. The write port is refused in about one cycle of five, as
// when the equalizer reads.
integer cycle       = 0;
integer sent        = 0;
integer written     = 0;
integer wait_cycles = 8;
reg     short_gap   = 1'b0;
integer sent_cycle [0:MAX_VECTORS-1];
reg     sent_alone [0:MAX_VECTORS-1];

always @(posedge clk) begin
    cycle <= cycle + 1;
    in_valid <= 1'b0;
    in_g     <= 88'({$urandom, $urandom, $urandom});
    in_nv    <= 16'($urandom);
    wr_ack   <= ($urandom_range(4, 0) != 0);

    if (rst_n && sent < count) begin
        if (wait_cycles > 0) begin
            wait_cycles = wait_cycles - 1;
        end else begin
            in_valid      <= 1'b1;
            in_g          <= vectors[sent][87:0];
            in_nv         <= vectors[sent][103:88];
            in_two_layers <= vectors[sent][104];
            in_mod        <= vectors[sent][109:108];
            in_gain       <= vectors[sent][119:112];
            in_bundle     <= vectors[sent][127:120];
            sent_cycle[sent] = cycle + 1;
            sent_alone[sent] = (written == sent) && !wr_req;
            sent = sent + 1;
            if (sent < count && vectors[sent][127:120] == 8'd136 && !short_gap) begin
                wait_cycles = 47;
                short_gap   = 1'b1;
            end else begin
                wait_cycles = $urandom_range(130, 95);
                short_gap   = 1'b0;
            end
        end
    end
end

// ----------------------------------------------------------------------------
// Check
// ----------------------------------------------------------------------------
integer longest    = 0;
integer alone_low  = 1000;
integer alone_high = 0;

always @(posedge clk) begin
    if (rst_n && wr_req && wr_ack) begin
        if (written >= sent) begin
            failed = failed + 1;
            if (failed <= SHOWN)
                $display("cycle %0d: weight write without a bundle", cycle);
        end else begin
            if (wr_addr !== vectors[written][127:120] || wr_data !== vectors[written][319:128]) begin
                failed = failed + 1;
                if (failed <= SHOWN) begin
                    $display("vector %0d differs (cycle %0d)", written, cycle);
                    show_inputs(written);
                    if (wr_addr !== vectors[written][127:120])
                        $display("  vector %0d: wr_addr got %0d expected %0d", written, wr_addr, vectors[written][127:120]);
                    show_word(written, wr_data, vectors[written][319:128]);
                end
            end
            if (cycle - sent_cycle[written] > longest)
                longest = cycle - sent_cycle[written];
            if (sent_alone[written] && cycle - sent_cycle[written] < alone_low)
                alone_low = cycle - sent_cycle[written];
            if (sent_alone[written] && cycle - sent_cycle[written] > alone_high)
                alone_high = cycle - sent_cycle[written];
            written = written + 1;
        end
    end
end

// ----------------------------------------------------------------------------
// End and watchdog
// ----------------------------------------------------------------------------
initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (count > 0 && written == count);
    repeat (20) @(posedge clk);
    $display("tb_vec_mmse: input to write %0d to %0d cycles for a bundle alone, %0d at most behind others",
             alone_low, alone_high, longest);
    if (failed == 0) begin
        $display("tb_vec_mmse: PASS, %0d vectors", count);
        $finish;
    end else begin
        $fatal(1, "tb_vec_mmse: FAIL, %0d of %0d vectors differ", failed, count);
    end
end

initial begin
    #(200.0 * MAX_VECTORS);
    $fatal(1, "tb_vec_mmse: FAIL, watchdog at cycle %0d with %0d of %0d written, %0d differ",
           cycle, written, count, failed);
end

endmodule
