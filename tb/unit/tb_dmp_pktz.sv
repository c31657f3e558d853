// ============================================================================
// tb_dmp_pktz.sv
// Packet framing, LLR packing and cut packets
// ============================================================================
`timescale 1ns/1ps

module tb_dmp_pktz;

localparam integer TIMEOUT = 2000000;

// ----------------------------------------------------------------------------
// Clock, reset and device
// ----------------------------------------------------------------------------
reg clk   = 1'b0;
reg rst_n = 1'b0;

always #0.5 clk = ~clk;

reg         in_valid      = 1'b0;
reg  [31:0] in_llr0       = 32'd0;
reg  [31:0] in_llr1       = 32'd0;
reg  [53:0] in_tag        = 54'd0;
reg  [8:0]  pkt_prb       = 9'd64;
reg         wr_open       = 1'b1;
reg         fh_reset_seen = 1'b0;
wire        wr_valid;
wire [73:0] wr_data;

dmp_pktz dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_llr0       (in_llr0),
    .in_llr1       (in_llr1),
    .in_tag        (in_tag),
    .pkt_prb       (pkt_prb),
    .wr_open       (wr_open),
    .fh_reset_seen (fh_reset_seen),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data)
);

int errors = 0;

task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
        $display("ERROR at %0t: %s", $time, text);
    end
endtask

// ----------------------------------------------------------------------------
// Expected beats
// ----------------------------------------------------------------------------
typedef struct {
    bit [63:0] data;
    bit [7:0]  keep;
    bit        last;
    bit        user;
} beat_t;

beat_t expected [$];
int    beats_seen   = 0;
int    packets_seen = 0;

always @(posedge clk) begin
    if (wr_valid) begin
        beat_t want;
        beats_seen++;
        if (wr_data[72]) begin
            packets_seen++;
        end
        if (expected.size() == 0) begin
            fail($sformatf("unexpected beat %h", wr_data[63:0]));
        end else begin
            want = expected.pop_front();
            if ((wr_data[63:0] != want.data) || (wr_data[71:64] != want.keep)
                || (wr_data[72] != want.last) || (wr_data[73] != want.user)) begin
                fail($sformatf("beat %h keep %h last %0d user %0d, expected %h %h %0d %0d",
                               wr_data[63:0], wr_data[71:64], wr_data[72], wr_data[73],
                               want.data, want.keep, want.last, want.user));
            end
        end
    end
end

// ----------------------------------------------------------------------------
// Allocation symbol
// ----------------------------------------------------------------------------
localparam integer CUT_NONE   = 0;
localparam integer CUT_MARKER = 1;
localparam integer CUT_RESET  = 2;

function automatic bit [53:0] tag(input int ue, input int slot, input int symbol, input int first,
                                  input int count, input int modulation, input int layers,
                                  input bit dmrs_ok, input bit lost, input bit marker,
                                  input int prb, input int re);
    bit [53:0] t;
    t[1:0]   = modulation;
    t[2]     = (layers == 2);
    t[3]     = dmrs_ok;
    t[4]     = lost;
    t[5]     = marker;
    t[9:6]   = re;
    t[18:10] = prb;
    t[27:19] = count;
    t[36:28] = first;
    t[40:37] = symbol;
    t[45:41] = slot;
    t[53:46] = ue;
    return t;
endfunction

task automatic push_beats(ref byte unsigned bytes[$], input bit close_last, input bit user);
    int total = bytes.size();
    for (int start = 0; start < total; start += 8) begin
        beat_t b;
        int    n;
        n      = (total - start < 8) ? total - start : 8;
        b.data = 64'd0;
        b.keep = 8'd0;
        for (int k = 0; k < n; k++) begin
            b.data[8*k +: 8] = bytes[start + k];
            b.keep[k]        = 1'b1;
        end
        b.last = close_last && (start + 8 >= total);
        b.user = b.last && user;
        expected.push_back(b);
    end
endtask

// Sends the REs of one allocation in one symbol and records the beats that
// the packetizer must write. The two REs of a group come on consecutive
// cycles, closer than the equalizer delivers them. A cut after RE cut_re ends
// the packet with a closing beat (marker) or abandons it (egress reset).
task automatic allocation(input int ue, input int slot, input int symbol, input int first, input int count,
                          input int modulation, input int layers, input int packet_prbs, input bit dmrs_ok,
                          input int lost_re, input int cut_kind, input int cut_re, input int gap);
    int              qm        = 2 * (modulation + 1);
    int              re_bytes  = qm * layers / 2;
    int              per       = (packet_prbs == 0) ? 1 : packet_prbs;
    int              res       = 12 * count;
    int              last_re   = (cut_kind == CUT_NONE) ? res - 1 : cut_re;
    bit [31:0]       llr0 [];
    bit [31:0]       llr1 [];
    byte unsigned    bytes [$];

    llr0 = new[res];
    llr1 = new[res];
    for (int j = 0; j < res; j++) begin
        bit [31:0] mask;
        mask    = (qm == 8) ? 32'hFFFFFFFF : ((32'd1 << (4 * qm)) - 1);
        llr0[j] = $urandom() & mask;
        llr1[j] = (layers == 2) ? ($urandom() & mask) : 32'd0;
    end

    // Expected packets
    for (int start = first, number = 0; start < first + count; start += per, number++) begin
        int        prbs      = (first + count - start < per) ? first + count - start : per;
        int        re_first  = 12 * (start - first);
        int        re_last   = re_first + 12 * prbs - 1;
        bit        flag      = !dmrs_ok;
        bit [63:0] header    = 64'd0;
        beat_t     head_beat;
        if (re_first > last_re) begin
            break;
        end
        header[7:0]   = ue;
        header[12:8]  = slot;
        header[16:13] = symbol;
        header[25:17] = start;
        header[34:26] = prbs;
        header[36:35] = modulation;
        header[37]    = (layers == 2);
        header[38]    = !dmrs_ok || (re_first == lost_re);
        header[47:40] = number;
        header[63:56] = 8'hA5;
        head_beat = '{data: header, keep: 8'hFF, last: 0, user: 0};
        expected.push_back(head_beat);
        bytes.delete();
        for (int j = re_first; (j <= re_last) && (j <= last_re); j++) begin
            bit [63:0] word;
            word = {32'd0, llr0[j]} | ({32'd0, llr1[j]} << (4 * qm));
            for (int k = 0; k < re_bytes; k++) begin
                bytes.push_back(word[8*k +: 8]);
            end
            if (j == lost_re) begin
                flag = 1;
            end
        end
        if (last_re < re_last) begin
            // Cut inside this packet: only whole beats leave
            while (bytes.size() % 8 != 0) begin
                void'(bytes.pop_back());
            end
            push_beats(bytes, 0, 0);
            if (cut_kind == CUT_MARKER) begin
                expected.push_back('{data: 64'd0, keep: 8'h00, last: 1, user: 1});
            end
            break;
        end
        push_beats(bytes, 1, flag);
    end

    // Stimulus
    pkt_prb = packet_prbs;
    for (int j = 0; j <= last_re; j++) begin
        @(negedge clk);
        in_valid = 1'b1;
        in_llr0  = llr0[j];
        in_llr1  = llr1[j];
        in_tag   = tag(ue, slot, symbol, first, count, modulation, layers, dmrs_ok, j == lost_re, 0,
                       first + j / 12, j % 12);
        if (j % 2 == 1) begin
            @(negedge clk);
            in_valid = 1'b0;
            repeat (gap) @(negedge clk);
        end
    end
    @(negedge clk);
    in_valid = 1'b0;

    if (cut_kind == CUT_MARKER) begin
        in_valid = 1'b1;
        in_tag   = tag(0, slot, symbol, 0, 0, 0, 1, 0, 0, 1, 0, 0);
        @(negedge clk);
        in_valid = 1'b0;
    end else if (cut_kind == CUT_RESET) begin
        repeat (6) @(negedge clk);
        fh_reset_seen = 1'b1;
        repeat (5) @(negedge clk);
        fh_reset_seen = 1'b0;
    end

    // The rest of a cut symbol, then a later allocation of it, is dropped
    if (cut_kind != CUT_NONE) begin
        for (int j = last_re + 1; (j < res) && (j < last_re + 5); j++) begin
            repeat (gap) @(negedge clk);
            in_valid = 1'b1;
            in_tag   = tag(ue, slot, symbol, first, count, modulation, layers, dmrs_ok, 0, 0, first + j / 12, j % 12);
            @(negedge clk);
            in_valid = 1'b0;
        end
        for (int j = 0; j < 4; j++) begin
            repeat (gap) @(negedge clk);
            in_valid = 1'b1;
            in_tag   = tag(ue + 1, slot, symbol, 200, 2, 0, 1, 1, 0, 0, 200, j);
            @(negedge clk);
            in_valid = 1'b0;
        end
    end
    repeat (gap + 4) @(negedge clk);
endtask

// ----------------------------------------------------------------------------
// Cases
// ----------------------------------------------------------------------------
initial begin
    int symbol;

    symbol = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Every modulation and layer count, PKT_PRB 64 and 1
    for (int layers = 1; layers <= 2; layers++) begin
        for (int modulation = 0; modulation < 4; modulation++) begin
            allocation(16 * layers + modulation, 3, symbol % 14, 10, 20, modulation, layers, 64, 1, -1, CUT_NONE, 0, 9);
            symbol++;
            allocation(64 + 16 * layers + modulation, 3, symbol % 14, 10, 20, modulation, layers, 1, 1, -1, CUT_NONE, 0, 9);
            symbol++;
        end
    end

    // Packet sizes that do not divide the allocation, 0 taken as 1
    allocation(100, 4, 1, 6, 20, 1, 2, 7, 1, -1, CUT_NONE, 0, 14);
    allocation(101, 4, 2, 270, 3, 2, 1, 2, 1, -1, CUT_NONE, 0, 9);
    allocation(102, 4, 3, 40, 4, 0, 2, 0, 1, -1, CUT_NONE, 0, 9);

    // Loss flags: a lost RE inside the second packet, a missing DMRS, then
    // a lost first RE of the second packet
    allocation(110, 5, 1, 0, 6, 3, 2, 2, 1, 30, CUT_NONE, 0, 9);
    allocation(111, 5, 2, 0, 6, 0, 1, 2, 0, -1, CUT_NONE, 0, 9);
    allocation(112, 5, 3, 0, 6, 1, 1, 2, 1, 24, CUT_NONE, 0, 9);

    // Whole carrier at 256QAM on two layers: five packets
    allocation(120, 6, 1, 0, 273, 3, 2, 64, 1, -1, CUT_NONE, 0, 9);

    // Cut packets: closing beat, then egress reset
    allocation(130, 7, 1, 10, 10, 0, 1, 4, 1, -1, CUT_MARKER, 53, 9);
    allocation(132, 7, 2, 10, 10, 3, 2, 64, 1, -1, CUT_MARKER, 27, 9);
    allocation(134, 7, 3, 10, 10, 1, 2, 3, 1, -1, CUT_RESET, 41, 9);
    allocation(136, 7, 4, 10, 4, 2, 2, 64, 1, -1, CUT_NONE, 0, 9);

    repeat (20) @(negedge clk);
    if (expected.size() != 0) begin
        fail($sformatf("%0d beats missing", expected.size()));
    end

    $display("tb_dmp_pktz: %0d beats, %0d packets", beats_seen, packets_seen);
    if (errors != 0) begin
        $error("tb_dmp_pktz: FAIL, %0d errors", errors);
    end else begin
        $display("tb_dmp_pktz: PASS");
    end
    $finish;
end

initial begin
    #(TIMEOUT);
    $error("tb_dmp_pktz: FAIL, timeout");
    $finish;
end

endmodule
