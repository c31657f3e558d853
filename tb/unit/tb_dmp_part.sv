// ============================================================================
// tb_dmp_part.sv
// Self-checking unit testbench of the partition
// ============================================================================

`timescale 1ps/1ps

module tb_dmp_part;

parameter MF_LANES    = 2;
parameter CARRIER_PRB = 273;

localparam int DATA_GAP   = (32 + MF_LANES - 1) / MF_LANES;

// The carrier's last bundle, of one PRB and six DMRS groups in an odd
// carrier (bundle 136 of 273 PRBs)
localparam int LAST_BUNDLE = (CARRIER_PRB - 1) / 2;
localparam bit LAST_SHORT  = (CARRIER_PRB % 2) == 1;
localparam int LAST_GROUPS = LAST_SHORT ? 6 : 12;
localparam int PART_ID    = 2;
localparam int SYMBOLS    = 15;
localparam int MAX_GROUPS = 88;
localparam int WATCHDOG   = 400000;

localparam logic [1:0] SKIP   = 2'd0;
localparam logic [1:0] DMRS   = 2'd1;
localparam logic [1:0] DATA   = 2'd2;
localparam logic [1:0] HEADER = 2'd3;

// Expectation flags of partial sums
localparam int CLEAN     = 0;
localparam int MUST_LOST = 1;

// ----------------------------------------------------------------------------
// Clocks
// ----------------------------------------------------------------------------
logic core_clk = 1'b0;
logic rx_clk   = 1'b0;
logic ring_clk = 1'b0;

always begin
    #445;
    core_clk = 1'b1;
    #444;
    core_clk = 1'b0;
end

always begin
    #1017;
    rx_clk = ~rx_clk;
end

always begin
    #5000;
    ring_clk = ~ring_clk;
end

int cycle = 0;

always @(posedge core_clk) begin
    cycle <= cycle + 1;
end

// ----------------------------------------------------------------------------
// Partition
// ----------------------------------------------------------------------------
logic         core_rst_n    = 1'b0;
logic         rx_rst_n      = 1'b0;
logic         ring_rst_n    = 1'b0;
logic [63:0]  rx_data       = '0;
logic         rx_valid      = 1'b0;
logic         rx_first      = 1'b0;
logic         sched_go      = 1'b0;
logic [1:0]   sched_mode    = '0;
logic [7:0]   sched_bundle  = '0;
logic [1:0]   sched_pilot   = '0;
logic [7:0]   ring_in_data  = '0;
logic         ring_in_valid = 1'b0;
logic         test_mode     = 1'b0;
logic         scan_en       = 1'b0;
logic [7:0]   scan_in       = '0;

wire          smp_ready;
wire          smp_head;
wire  [4:0]   smp_slot;
wire  [3:0]   smp_symbol;
wire          smp_aligned;
wire  [79:0]  ps_data;
wire          ps_valid;
wire          ps_kind;
wire          ps_lost;
wire  [7:0]   est_addr;
wire  [2:0]   est_ce;
wire          est_we;
wire  [127:0] est_wdata;
logic [127:0] est_rdata;
wire  [7:0]   ring_out_data;
wire          ring_out_valid;
wire  [7:0]   scan_out;

dmp_part #(
    .CARRIER_PRB (CARRIER_PRB),
    .MF_LANES    (MF_LANES)
) dut (
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .rx_first       (rx_first),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .part_id        (PART_ID[1:0]),
    .sched_go       (sched_go),
    .sched_mode     (sched_mode),
    .sched_bundle   (sched_bundle),
    .sched_pilot    (sched_pilot),
    .smp_ready      (smp_ready),
    .smp_head       (smp_head),
    .smp_slot       (smp_slot),
    .smp_symbol     (smp_symbol),
    .smp_aligned    (smp_aligned),
    .ps_data        (ps_data),
    .ps_valid       (ps_valid),
    .ps_kind        (ps_kind),
    .ps_lost        (ps_lost),
    .est_addr       (est_addr),
    .est_ce         (est_ce),
    .est_we         (est_we),
    .est_wdata      (est_wdata),
    .est_rdata      (est_rdata),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
);

// ----------------------------------------------------------------------------
// Estimate macros of the top
// ----------------------------------------------------------------------------
// Three macros share address, write enable and data. The read mux selects
// by the chip enables registered in the cycle of the read.
wire [127:0] macro_rdata [0:2];
logic [2:0]  ce_q = '0;

genvar macro;
generate
    for (macro = 0; macro < 3; macro = macro + 1) begin : g_macro
        dmp_sram_256x128 u_mem (
            .clk   (core_clk),
            .ce    (est_ce[macro]),
            .we    (est_we),
            .addr  (est_addr),
            .wdata (est_wdata),
            .rdata (macro_rdata[macro])
        );
    end
endgenerate

always @(posedge core_clk) begin
    ce_q <= est_ce;
end

always_comb begin
    case (ce_q)
        3'b001:  est_rdata = macro_rdata[0];
        3'b010:  est_rdata = macro_rdata[1];
        3'b100:  est_rdata = macro_rdata[2];
        default: est_rdata = 'x;
    endcase
end

// ----------------------------------------------------------------------------
// Error count
// ----------------------------------------------------------------------------
int errors = 0;

task automatic fail(input string text);
    errors++;
    $display("ERROR %0t ps cycle %0d: %s", $time, cycle, text);
endtask

// ----------------------------------------------------------------------------
// Sample streams
// ----------------------------------------------------------------------------
logic [63:0] words [SYMBOLS][MAX_GROUPS*8];
logic [1:0]  pilots [SYMBOLS][MAX_GROUPS];
int          slot_of [SYMBOLS];
int          symbol_of [SYMBOLS];
int          group_done [SYMBOLS][MAX_GROUPS];

logic [64:0] rx_queue [$];
int          rx_spacing   = 0;
int          rx_idle      = 0;
bit          rx_jitter    = 1'b1;
int          drive_symbol = -1;
int          drive_word   = 0;

always @(negedge rx_clk) begin
    if (rx_idle > 0) begin
        rx_valid = 1'b0;
        rx_idle--;
    end else if (rx_queue.size() > 0) begin
        {rx_first, rx_data} = rx_queue.pop_front();
        if (rx_first) begin
            drive_symbol = (int'(rx_data[4:0]) - 3) * 14 + int'(rx_data[11:8]);
            drive_word   = 0;
        end else begin
            if (drive_word % 8 == 7) begin
                group_done[drive_symbol][drive_word / 8] = cycle;
            end
            drive_word++;
        end
        rx_valid = 1'b1;
        rx_idle  = rx_spacing + ((rx_jitter && $urandom_range(0, 9) == 0) ? 1 : 0);
    end else begin
        rx_valid = 1'b0;
    end
end

function automatic logic [15:0] extreme_part();
    return $urandom_range(0, 1) ? 16'h8000 : 16'h7FFF;
endfunction

// Pilot RE of a coherent extreme group. Antennas 1 to 5 despread to the
// same full-scale e in every group of the bundle, on layer 0 or layer 1 and
// on I or Q, so that their estimates clip; antenna 0 is the -32768 corner.
function automatic logic [31:0] coherent_pilot(input int antenna, input logic [1:0] pilot, input int group);
    logic signed [15:0] pilot_i     = pilot[0] ? -16'sd32767 : 16'sd32767;
    logic signed [15:0] pilot_q     = pilot[1] ? -16'sd32767 : 16'sd32767;
    logic signed [15:0] parity_sign = (group % 2 == 0) ? 16'sd1 : -16'sd1;
    case (antenna)
        0:       return {16'h8000, 16'h8000};
        1:       return {pilot_q, pilot_i};
        2:       return {-pilot_q, -pilot_i};
        3:       return {16'(parity_sign * pilot_q), 16'(parity_sign * pilot_i)};
        4:       return {pilot_i, -pilot_q};
        5:       return {16'(parity_sign * pilot_i), 16'(-parity_sign * pilot_q)};
        default: return {extreme_part(), extreme_part()};
    endcase
endfunction

task automatic make_symbol(input int symbol, input int groups, input bit extreme_groups);
    slot_of[symbol]   = 3 + symbol / 14;
    symbol_of[symbol] = symbol % 14;
    for (int group = 0; group < groups; group++) begin
        bit extreme = extreme_groups && (group < 12 || $urandom_range(0, 1) == 1);
        pilots[symbol][group] = 2'($urandom_range(0, 3));
        for (int antenna = 0; antenna < 8; antenna++) begin
            if (extreme && group < 12) begin
                words[symbol][8*group+antenna] = {extreme_part(), extreme_part(), coherent_pilot(antenna, pilots[symbol][group], group)};
            end else if (extreme) begin
                words[symbol][8*group+antenna] = {extreme_part(), extreme_part(), extreme_part(), extreme_part()};
            end else begin
                words[symbol][8*group+antenna] = {$urandom(), $urandom()};
            end
        end
    end
    rx_queue.push_back({1'b1, 52'd0, symbol_of[symbol][3:0], 3'd0, slot_of[symbol][4:0]});
    for (int index = 0; index < groups * 8; index++) begin
        rx_queue.push_back({1'b0, words[symbol][index]});
    end
endtask

// ----------------------------------------------------------------------------
// Reference arithmetic
// ----------------------------------------------------------------------------
int clipped_12 = 0;
int clipped_20 = 0;

function automatic logic [11:0] saturate_12(input longint value);
    if (value > 2047 || value < -2048) begin
        clipped_12++;
    end
    if (value > 2047) begin
        return 12'h7FF;
    end
    if (value < -2048) begin
        return 12'h800;
    end
    return value[11:0];
endfunction

function automatic logic [19:0] saturate_20(input longint value);
    if (value > 524287 || value < -524288) begin
        clipped_20++;
    end
    if (value > 524287) begin
        return 20'h7FFFF;
    end
    if (value < -524288) begin
        return 20'h80000;
    end
    return value[19:0];
endfunction

// Top stand-in and model state
int           lag          = 0;
int           last_command = -100;
int           last_data    = -100;
int           symbol_now   = 0;
int           group_now    = 0;
logic [63:0]  group_words [8];
logic [383:0] macro_model [256];
longint       run_sums [8][4];
int           run_bundle = -1;
int           run_count  = 0;
bit           run_active = 1'b0;
bit           run_lost   = 1'b0;

// Expected results, in order, one queue per kind
logic [79:0]  data_expect [$];
int           data_flag [$];
logic [79:0]  gram_expect [$];
bit           gram_lost_expect [$];
logic [383:0] write_expect [$];
int           write_bundle_expect [$];
int           data_command_cycle [$];
int           gram_command_cycle [$];

function automatic logic [79:0] gram_of(input logic [383:0] estimate);
    longint g11  = 0;
    longint g22  = 0;
    longint g12r = 0;
    longint g12i = 0;
    for (int antenna = 0; antenna < 8; antenna++) begin
        longint h0i = $signed(estimate[48*antenna +: 12]);
        longint h0q = $signed(estimate[48*antenna+12 +: 12]);
        longint h1i = $signed(estimate[48*antenna+24 +: 12]);
        longint h1q = $signed(estimate[48*antenna+36 +: 12]);
        g11  += h0i*h0i + h0q*h0q;
        g22  += h1i*h1i + h1q*h1q;
        g12r += h0i*h1i + h0q*h1q;
        g12i += h0i*h1q - h0q*h1i;
    end
    return {saturate_20((g12i + 32) >>> 6), saturate_20((g12r + 32) >>> 6),
            saturate_20((g22 + 32) >>> 6), saturate_20((g11 + 32) >>> 6)};
endfunction

function automatic logic [79:0] matched_filter_of(input logic [383:0] estimate, input int element);
    logic [79:0] result;
    for (int layer = 0; layer < 2; layer++) begin
        longint real_sum = 0;
        longint imag_sum = 0;
        for (int antenna = 0; antenna < 8; antenna++) begin
            longint hi = $signed(estimate[24*(2*antenna+layer) +: 12]);
            longint hq = $signed(estimate[24*(2*antenna+layer)+12 +: 12]);
            longint yi = $signed(group_words[antenna][32*element +: 16]);
            longint yq = $signed(group_words[antenna][32*element+16 +: 16]);
            real_sum += hi*yi + hq*yq;
            imag_sum += hi*yq - hq*yi;
        end
        result[40*layer +: 20]    = saturate_20((real_sum + 1024) >>> 11);
        result[40*layer+20 +: 20] = saturate_20((imag_sum + 1024) >>> 11);
    end
    return result;
endfunction

task automatic model_break();
    run_active = 1'b0;
endtask

task automatic model_dmrs(input int bundle, input logic [1:0] pilot, input bit lost);
    longint pilot_i = pilot[0] ? -1 : 1;
    longint pilot_q = pilot[1] ? -1 : 1;
    bit     one_prb = LAST_SHORT && (bundle == LAST_BUNDLE);
    int     total   = one_prb ? 6 : 12;
    longint ratio   = one_prb ? 341 : 171;
    logic [383:0] estimate;

    if (!(run_active && run_bundle == bundle)) begin
        run_count = 0;
        run_lost  = 1'b0;
        for (int antenna = 0; antenna < 8; antenna++) begin
            for (int part = 0; part < 4; part++) begin
                run_sums[antenna][part] = 0;
            end
        end
    end

    for (int antenna = 0; antenna < 8; antenna++) begin
        longint yi   = $signed(group_words[antenna][15:0]);
        longint yq   = $signed(group_words[antenna][31:16]);
        longint ei   = pilot_i*yi + pilot_q*yq;
        longint eq   = pilot_i*yq - pilot_q*yi;
        longint sign = (run_count % 2 == 0) ? 1 : -1;
        run_sums[antenna][0] += ei;
        run_sums[antenna][1] += eq;
        run_sums[antenna][2] += sign*ei;
        run_sums[antenna][3] += sign*eq;
    end

    run_count++;
    run_bundle = bundle;
    run_lost   = run_lost || lost;
    run_active = (run_count != total);

    if (run_count == total) begin
        for (int antenna = 0; antenna < 8; antenna++) begin
            for (int part = 0; part < 4; part++) begin
                estimate[48*antenna+12*part +: 12] = saturate_12((run_sums[antenna][part]*ratio + 32768) >>> 16);
            end
        end
        if (run_lost) begin
            estimate = 'x;
        end
        macro_model[bundle] = estimate;
        write_expect.push_back(estimate);
        write_bundle_expect.push_back(bundle);
        gram_expect.push_back(run_lost ? 80'bx : gram_of(estimate));
        gram_lost_expect.push_back(run_lost);
        gram_command_cycle.push_back(last_command);
    end
endtask

// ----------------------------------------------------------------------------
// Top stand-in: commands
// ----------------------------------------------------------------------------
task automatic send(input logic [1:0] mode, input logic [7:0] bundle, input logic [1:0] pilot,
                    input bit wait_ready, input int extra_gap);
    int waited = 0;
    forever begin
        @(negedge core_clk);
        waited++;
        if (waited > 20000) begin
            fail($sformatf("no smp_ready for a command of symbol %0d group %0d", symbol_now, group_now));
            $finish;
        end
        if (cycle - last_command < 8 + ((extra_gap > 0) ? extra_gap : 0)) begin
            continue;
        end
        // One lane takes a data group's words from the FIFO head over 30
        // cycles, so there every command after a data group waits the data
        // spacing, as the scheduler's commands do.
        if ((mode == DATA || MF_LANES == 1) && cycle - last_data < DATA_GAP) begin
            continue;
        end
        if (wait_ready && !smp_ready) begin
            continue;
        end
        if (lag > 0 && (group_done[symbol_now][group_now] == 0 || cycle - group_done[symbol_now][group_now] < lag)) begin
            continue;
        end
        break;
    end
    sched_go     = 1'b1;
    sched_mode   = mode;
    sched_bundle = bundle;
    sched_pilot  = pilot;
    last_command = cycle;
    if (mode == DATA) begin
        last_data = cycle;
    end
    @(negedge core_clk);
    sched_go = 1'b0;
endtask

task automatic load_group();
    for (int antenna = 0; antenna < 8; antenna++) begin
        group_words[antenna] = words[symbol_now][8*group_now + antenna];
    end
endtask

task automatic dmrs_group(input int bundle, input bit lost = 1'b0);
    logic [1:0] pilot = pilots[symbol_now][group_now];
    load_group();
    send(DMRS, bundle[7:0], pilot, !lost, 0);
    model_dmrs(bundle, pilot, lost);
    group_now++;
endtask

task automatic data_group(input int bundle, input int flag, input bit wait_ready, input int extra_gap);
    load_group();
    send(DATA, bundle[7:0], 2'd0, wait_ready, extra_gap);
    data_command_cycle.push_back(last_command);
    for (int element = 0; element < 2; element++) begin
        data_expect.push_back(matched_filter_of(macro_model[bundle], element));
        data_flag.push_back(flag);
    end
    model_break();
    group_now++;
endtask

task automatic skip_group(input int bundle);
    send(SKIP, bundle[7:0], 2'd0, 1'b1, 0);
    model_break();
    group_now++;
endtask

task automatic discard();
    send(SKIP, 8'd255, 2'd0, 1'b0, 0);
    model_break();
endtask

task automatic start_symbol(input int symbol);
    int waited = 0;
    forever begin
        @(negedge core_clk);
        waited++;
        if (waited > 20000) begin
            fail($sformatf("header of symbol %0d never reached the head", symbol));
            $finish;
        end
        if (cycle - last_command < 8) begin
            continue;
        end
        if (smp_head && smp_aligned && smp_slot == slot_of[symbol][4:0] && smp_symbol == symbol_of[symbol][3:0]) begin
            break;
        end
    end
    sched_go     = 1'b1;
    sched_mode   = HEADER;
    sched_bundle = 8'd0;
    last_command = cycle;
    @(negedge core_clk);
    sched_go = 1'b0;
    model_break();
    symbol_now = symbol;
    group_now  = 0;
endtask

task automatic dmrs_bundle(input int bundle);
    for (int group = 0; group < ((bundle == LAST_BUNDLE) ? LAST_GROUPS : 12); group++) begin
        dmrs_group(bundle);
    end
endtask

task automatic data_bundle(input int bundle, input int groups);
    for (int group = 0; group < groups; group++) begin
        data_group(bundle, CLEAN, 1'b1, 0);
    end
endtask

task automatic wait_cycles(input int count);
    repeat (count) begin
        @(negedge core_clk);
    end
endtask

// Words held with every claim popped, read from inside so that a test can
// time its commands against the macro port and the partial-sum port
task automatic wait_held(input int count);
    int waited = 0;
    while (dut.u_fifo.held_count < count || dut.u_fifo.held_count > 32 || dut.u_fifo.claim_ptr != dut.u_fifo.rd_ptr) begin
        @(negedge core_clk);
        waited++;
        if (waited > 2000) begin
            fail("the FIFO never filled");
            return;
        end
    end
endtask

task automatic wait_unaligned(input string cause);
    int waited = 0;
    while (smp_aligned) begin
        @(negedge core_clk);
        waited++;
        if (waited > 2000) begin
            fail($sformatf("smp_aligned stayed 1 after %s", cause));
            return;
        end
    end
endtask

// ----------------------------------------------------------------------------
// Top stand-in: ring
// ----------------------------------------------------------------------------
task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                           output logic [31:0] result, output bit error);
    logic [7:0] frame_out [6];
    logic [7:0] frame_in [6];
    int         count  = 0;
    int         waited = 0;

    frame_out[0] = {write, 2'b00, 2'b00, 3'(PART_ID + 1)};
    frame_out[1] = address;
    frame_out[2] = value[7:0];
    frame_out[3] = value[15:8];
    frame_out[4] = value[23:16];
    frame_out[5] = value[31:24];

    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
    for (int index = 0; index < 6; index++) begin
        ring_in_valid = 1'b1;
        ring_in_data  = frame_out[index];
        @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;

    while (count < 6) begin
        @(posedge ring_clk);
        waited++;
        if (waited > 200) begin
            fail("ring frame did not come back");
            result = '0;
            error  = 1'b1;
            return;
        end
        if (ring_out_valid) begin
            frame_in[count] = ring_out_data;
            count++;
        end
    end
    if (!frame_in[0][6]) begin
        fail("ring frame came back without the response bit");
    end
    error  = frame_in[0][5];
    result = {frame_in[5], frame_in[4], frame_in[3], frame_in[2]};
endtask

task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] result;
    bit          error;
    ring_access(1'b0, address, 32'd0, result, error);
    if (error || result !== expected) begin
        fail($sformatf("%s read %08h error %0d, expected %08h", name, result, error, expected));
    end
endtask

// Counters seen from inside, where a ring access would stall the top
task automatic check_count(input int overflows, input int losses, input string cause);
    if (dut.u_regs.overflow_count != overflows || dut.u_regs.loss_count != losses) begin
        fail($sformatf("after %s OVF_COUNT %0d LOSS_COUNT %0d, expected %0d and %0d", cause,
                       dut.u_regs.overflow_count, dut.u_regs.loss_count, overflows, losses));
    end
endtask

// ----------------------------------------------------------------------------
// Monitors
// ----------------------------------------------------------------------------
int          data_latency     = -1;
int          gram_latency_min = 1 << 30;
int          gram_latency_max = -1;
bit          second_element   = 1'b0;
int          data_results     = 0;
int          gram_results     = 0;
int          lost_results     = 0;
int          seen_latency;
int          last_word_cycle [$];
int          word_to_sum      = -1;
int          seen_flag;
logic [79:0] seen_expected;

always @(posedge core_clk) begin
    if (core_rst_n && ps_valid === 1'b1) begin
        if (ps_kind === 1'b0) begin
            if (!second_element) begin
                if (data_command_cycle.size() == 0) begin
                    fail("partial sums without a data command");
                end else begin
                    seen_latency = cycle - data_command_cycle.pop_front();
                    if (data_latency < 0) begin
                        data_latency = seen_latency;
                    end else if (seen_latency != data_latency) begin
                        fail($sformatf("data latency %0d, earlier %0d", seen_latency, data_latency));
                    end
                end
            end
            if (second_element) begin
                seen_latency = cycle - last_word_cycle.pop_front();
                if (word_to_sum < 0) begin
                    word_to_sum = seen_latency;
                end else if (seen_latency != word_to_sum) begin
                    fail($sformatf("last word to partial sums %0d, earlier %0d", seen_latency, word_to_sum));
                end
            end
            second_element <= !second_element;
            if (data_expect.size() == 0) begin
                fail("unexpected partial sums");
            end else begin
                seen_expected = data_expect.pop_front();
                seen_flag     = data_flag.pop_front();
                data_results++;
                if (ps_lost) begin
                    lost_results++;
                end
                if (seen_flag == MUST_LOST && !ps_lost) begin
                    fail("partial sums after a loss without ps_lost");
                end else if (seen_flag == CLEAN && ps_lost) begin
                    fail("clean partial sums flagged lost");
                end else if (!ps_lost && ps_data !== seen_expected) begin
                    fail($sformatf("partial sums %020h, expected %020h", ps_data, seen_expected));
                end
            end
        end else begin
            if (gram_expect.size() == 0) begin
                fail("unexpected Gram terms");
            end else begin
                seen_expected = gram_expect.pop_front();
                seen_latency  = cycle - gram_command_cycle.pop_front();
                gram_results++;
                gram_latency_min = (seen_latency < gram_latency_min) ? seen_latency : gram_latency_min;
                gram_latency_max = (seen_latency > gram_latency_max) ? seen_latency : gram_latency_max;
                if (gram_lost_expect.pop_front()) begin
                    if (!ps_lost) begin
                        fail("Gram terms of a bundle with lost groups not flagged");
                    end
                end else if (ps_lost) begin
                    fail("Gram terms of a clean bundle flagged lost");
                end else if (ps_data !== seen_expected) begin
                    fail($sformatf("Gram terms %020h, expected %020h", ps_data, seen_expected));
                end
            end
        end
    end
end

// The cycle in which antenna 7's word of a data group leaves the FIFO
always @(posedge core_clk) begin
    if (core_rst_n && dut.u_seq.window_step && dut.u_seq.window_mode == DATA && dut.u_seq.window_index == 3'd7) begin
        last_word_cycle.push_back(cycle);
    end
end

// Estimate writes, three words per bundle
logic [383:0] write_words;
int           write_count = 0;
int           read_count  = 0;
int           write_clash = 0;
int           port_clash  = 0;
bit           read_open   = 1'b0;
int           write_word;
int           write_bundle;
logic [383:0] write_reference;

// Coverage of the two meeting points
always @(posedge core_clk) begin
    if (est_ce != 3'b000 && !est_we) begin
        read_open <= (est_ce != 3'b100);
    end
    if (est_we && read_open) begin
        write_clash <= write_clash + 1;
    end
    if (dut.u_ps_port.gram_valid && dut.u_ps_port.mf_valid) begin
        port_clash <= port_clash + 1;
    end
end

always @(posedge core_clk) begin
    if (core_rst_n) begin
        if (!(est_ce == 3'b000 || est_ce == 3'b001 || est_ce == 3'b010 || est_ce == 3'b100)) begin
            fail($sformatf("est_ce %b is not one-hot", est_ce));
        end
        if (est_ce != 3'b000 && !est_we) begin
            read_count++;
        end
        if (est_ce != 3'b000 && est_we) begin
            write_word = (est_ce == 3'b001) ? 0 : ((est_ce == 3'b010) ? 1 : 2);
            if (write_word != write_count) begin
                fail("estimate words written out of order");
            end
            write_words[128*write_word +: 128] = est_wdata;
            write_count = write_count + 1;
            if (write_count == 3) begin
                write_count = 0;
                if (write_expect.size() == 0) begin
                    fail("unexpected estimate write");
                end else begin
                    write_reference = write_expect.pop_front();
                    write_bundle    = write_bundle_expect.pop_front();
                    if (est_addr != write_bundle[7:0]) begin
                        fail($sformatf("estimate written to %0d, expected bundle %0d", est_addr, write_bundle));
                    end
                    if (!$isunknown(write_reference) && write_words !== write_reference) begin
                        fail($sformatf("estimate of bundle %0d differs: %096h expected %096h", write_bundle, write_words, write_reference));
                    end
                end
            end
        end
    end
end

// Peak occupancy as the write side sees it
int occupancy_peak = 0;

always @(posedge rx_clk) begin
    if (rx_rst_n && core_rst_n && 6'(dut.u_fifo.wr_ptr - dut.u_fifo.rd_seen) > occupancy_peak) begin
        occupancy_peak <= 6'(dut.u_fifo.wr_ptr - dut.u_fifo.rd_seen);
    end
end

// The matched filter takes a word only from a complete estimate buffer,
// and the partition never shows itself aligned while its FIFO is flushed
bit busy_q = 1'b0;

always @(posedge core_clk) begin
    if (core_rst_n && dut.mf_in_valid && dut.mf_in_ready) begin
        if ((dut.u_est_port.read_pending && dut.u_est_port.read_target == dut.mf_in_buf)
            || (dut.u_est_port.slot_read && dut.u_est_port.slot_target == dut.mf_in_buf)
            || (dut.u_est_port.arrive && dut.u_est_port.arrive_target == dut.mf_in_buf)
            || (dut.u_est_port.store && dut.u_est_port.store_target == dut.mf_in_buf)) begin
            fail("matched filter took a word while its estimate buffer was loading");
        end
    end
    busy_q <= dut.u_fifo.busy;
    if (core_rst_n && smp_aligned && dut.u_fifo.busy && busy_q) begin
        fail("smp_aligned high during a flush or an rx reset");
    end
end

// Control outputs are never unknown once the core reset has been released
int settled = 0;

always @(posedge core_clk) begin
    settled <= core_rst_n ? settled + 1 : 0;
    if (settled > 4) begin
        if ($isunknown({smp_ready, smp_head, smp_slot, smp_symbol, smp_aligned, ps_valid, ps_kind, ps_lost, est_ce, est_we, est_addr, ring_out_valid, scan_out})) begin
            fail("unknown value on a control output");
        end
    end
end

// Watchdog
always @(posedge core_clk) begin
    if (cycle > WATCHDOG) begin
        fail("watchdog expired");
        $finish;
    end
end

// ----------------------------------------------------------------------------
// Test sequence
// ----------------------------------------------------------------------------
logic [31:0] ring_value;
bit          ring_error;

initial begin
    rx_spacing = (MF_LANES == 1) ? 1 : 0;

    // Resets
    repeat (30) begin
        @(negedge core_clk);
    end
    ring_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    core_rst_n = 1'b1;
    repeat (10) begin
        @(negedge core_clk);
    end

    // Registers
    check_register(8'h00, 32'h5041_0000 | PART_ID, "ID");
    ring_access(1'b1, 8'h04, 32'hA5C3_0F1E, ring_value, ring_error);
    check_register(8'h04, 32'hA5C3_0F1E, "SCRATCH");
    ring_access(1'b0, 8'h40, 32'd0, ring_value, ring_error);
    if (!ring_error || ring_value !== 32'd0) begin
        fail("unknown address did not answer 0 with the error bit");
    end

    // Streams, back to back. Symbol 8 is cut after 5 groups, so the sixth
    // group commanded for it holds the header of symbol 9.
    make_symbol(0, 34 + LAST_GROUPS, 1'b0);
    make_symbol(1, 48, 1'b0);
    make_symbol(2, 64 + 2 * LAST_GROUPS, 1'b1);
    make_symbol(3, 40, 1'b0);
    make_symbol(13, 12, 1'b0);
    make_symbol(14, 20, 1'b0);
    make_symbol(4, 40, 1'b0);
    make_symbol(5, 30, 1'b0);
    make_symbol(6, 40, 1'b0);
    make_symbol(7, 30, 1'b0);
    make_symbol(8, 5, 1'b0);
    make_symbol(9, 20, 1'b0);

    // Symbol 0: a DMRS bundle cut after 5 groups, then bundles 0, 1 and the last
    start_symbol(0);
    for (int group = 0; group < 5; group++) begin
        dmrs_group(20);
    end
    dmrs_bundle(0);
    dmrs_bundle(1);
    dmrs_bundle(LAST_BUNDLE);
    discard();

    // Symbol 1: data with a skipped bundle between
    start_symbol(1);
    data_bundle(0, 12);
    for (int group = 0; group < 12; group++) begin
        skip_group(2);
    end
    data_bundle(1, 12);
    data_bundle(LAST_BUNDLE, 6);
    discard();

    // Symbol 2: DMRS on extreme samples (every group of the first bundle,
    // half of the others), each bundle followed by a data
    // group at 17 to 20 cycles, where the estimate write meets the read.
    // Then the last bundle twice, with a data group whose partial sums
    // leave just as the Gram terms are due. Bundle 20 is cut at the end.
    start_symbol(2);
    for (int pair = 0; pair < 4; pair++) begin
        for (int group = 0; group < 11; group++) begin
            dmrs_group(5 + pair);
        end
        wait_held(16);
        dmrs_group(5 + pair);
        data_group(pair % 2, CLEAN, 1'b1, 9 + pair);
    end
    for (int pair = 0; pair < 2; pair++) begin
        dmrs_bundle(LAST_BUNDLE);
        data_group(0, CLEAN, 1'b1, gram_latency_min - data_latency - 8 - pair);
    end
    for (int group = 0; group < 5; group++) begin
        dmrs_group(20);
    end
    discard();

    // Symbol 3: DMRS at the shortest spacing after data, for bundle 20,
    // whose cut run of symbol 0 must not carry over
    start_symbol(3);
    data_bundle(0, 6);
    dmrs_bundle(20);
    data_bundle(5, 6);
    discard();

    // Symbols 13 and 14: bundle 5 gets a new estimate, which the data of
    // the next symbol must read although it follows data of bundle 5.
    // Symbol 13 holds no more groups than commanded, so its discard finds
    // the next header already at the head.
    start_symbol(13);
    dmrs_bundle(5);
    discard();
    start_symbol(14);
    data_bundle(5, 6);
    data_bundle(20, 6);
    discard();

    // Symbol 4: ingress overflow while the top holds back, then a whole
    // DMRS bundle and two data groups answered as lost
    start_symbol(4);
    data_bundle(6, 3);
    wait_unaligned("an overflow");
    for (int group = 0; group < 12; group++) begin
        dmrs_group(30, 1'b1);
    end
    data_group(6, MUST_LOST, 1'b0, 0);
    data_group(7, MUST_LOST, 1'b0, 0);
    discard();

    // Symbol 5: recovery
    start_symbol(5);
    data_bundle(7, 6);
    data_bundle(8, 6);
    discard();

    check_count(1, 1, "the overflow");

    // Symbol 6: rx reset alone in mid-symbol. One lane still takes the
    // fourth group's words from the FIFO when the reset comes, so there
    // that group is lost as well.
    start_symbol(6);
    data_bundle(0, 3);
    data_group(0, (MF_LANES == 1) ? MUST_LOST : CLEAN, 1'b1, 0);
    wait_cycles(20);
    rx_rst_n = 1'b0;
    data_group(0, MUST_LOST, 1'b0, 0);
    wait_cycles(24);
    rx_rst_n = 1'b1;
    data_group(0, MUST_LOST, 1'b0, 0);
    wait_unaligned("an rx reset");
    data_group(1, MUST_LOST, 1'b0, 0);
    data_group(1, MUST_LOST, 1'b0, 0);
    discard();

    // Symbol 7: recovery
    start_symbol(7);
    data_bundle(1, 12);
    data_bundle(LAST_BUNDLE, 6);
    discard();

    check_count(1, 2, "the rx reset");

    // Symbol 8: a group that holds the next header
    start_symbol(8);
    data_bundle(5, 5);
    data_group(5, MUST_LOST, 1'b1, 0);
    discard();

    // Symbol 9: resumes at the header kept at the head
    start_symbol(9);
    data_bundle(20, 12);
    discard();

    check_count(1, 3, "a short symbol");

    // Counters over the ring, with the stream idle so that the top may wait
    wait_cycles(200);
    check_register(8'h08, 32'd1, "OVF_COUNT");
    check_register(8'h0C, 32'd3, "LOSS_COUNT");
    ring_access(1'b1, 8'h1C, 32'd1, ring_value, ring_error);
    check_register(8'h08, 32'd0, "OVF_COUNT after CLEAR");
    check_register(8'h0C, 32'd0, "LOSS_COUNT after CLEAR");

    // Symbol 10: core reset alone in mid-symbol, once every result is out
    make_symbol(10, 20, 1'b0);
    make_symbol(11, 20, 1'b0);
    start_symbol(10);
    data_bundle(LAST_BUNDLE, 3);
    wait_cycles(data_latency + 10);
    core_rst_n = 1'b0;
    wait_cycles(24);
    core_rst_n = 1'b1;
    model_break();
    wait_cycles(4);
    if (smp_aligned || smp_head) begin
        fail("partition aligned straight after a core reset");
    end

    // Symbol 11: the partition resumes at the next header
    start_symbol(11);
    data_bundle(0, 6);
    discard();

    // Symbol 12: peak ingress rate with each group command held back as if
    // another partition started the symbol 8 rx_clk cycles later. The lag
    // counts from the group's last word at the rx pins: 18 cycles of skew,
    // 7 to see the word and report it, 2 for the top's registers.
    wait_cycles(200);
    rx_jitter = 1'b0;
    make_symbol(12, 40, 1'b0);
    start_symbol(12);
    occupancy_peak = 0;
    lag = 18 + 7 + 2;
    data_bundle(0, 12);
    data_bundle(1, 12);
    data_bundle(LAST_BUNDLE, 6);
    lag = 0;
    discard();
    check_count(0, 0, "8 rx_clk cycles of start skew");

    wait_cycles(200);
    check_register(8'h04, 32'd0, "SCRATCH after a core reset");

    // Every command answered
    if (data_expect.size() != 0 || gram_expect.size() != 0 || write_expect.size() != 0) begin
        fail($sformatf("results missing: %0d partial sums, %0d Gram terms, %0d estimate writes",
                       data_expect.size(), gram_expect.size(), write_expect.size()));
    end

    $display("RESULT MF_LANES=%0d CARRIER_PRB=%0d data_results=%0d lost=%0d gram_results=%0d estimate_reads=%0d",
             MF_LANES, CARRIER_PRB, data_results, lost_results, gram_results, read_count);
    $display("RESULT data_latency=%0d gram_latency=%0d..%0d (sched_go cycle to ps_valid cycle)",
             data_latency, gram_latency_min, gram_latency_max);
    $display("RESULT last antenna word out of the FIFO to the second ps_valid: %0d cycles", word_to_sum);
    $display("RESULT writes_inside_reads=%0d gram_waits=%0d", write_clash, port_clash);
    $display("RESULT fifo_peak_words=%0d at 8 rx_clk cycles of start skew", occupancy_peak);
    $display("RESULT saturated reference values: %0d estimates, %0d sums", clipped_12, clipped_20);
    if (errors == 0) begin
        $display("PASS tb_dmp_part");
    end else begin
        $display("FAIL tb_dmp_part: %0d errors", errors);
        $fatal(1, "tb_dmp_part failed");
    end
    $finish;
end

endmodule
