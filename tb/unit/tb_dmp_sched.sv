// ============================================================================
// tb_dmp_sched.sv
// Descriptor table, lockstep commands and result records
// ============================================================================
`timescale 1ns/1ps

module tb_dmp_sched;

parameter  integer MF_LANES     = 2;
parameter  integer CARRIER_PRB  = 273;
localparam integer DATA_GAP     = (32 + MF_LANES - 1) / MF_LANES;
localparam integer GROUPS       = 6 * CARRIER_PRB;
localparam integer SYMBOL_WORDS = 1 + GROUPS * 8;

// The last bundle has one PRB in an odd carrier (bundle 136 of 273). Two
// descriptors are placed from the carrier's end: one that passes it and one
// that ends on its last two bundles.
localparam integer LAST_BUNDLE  = (CARRIER_PRB - 1) / 2;
localparam bit     LAST_SHORT   = (CARRIER_PRB % 2) == 1;
localparam integer PAST_FIRST   = 2 * ((CARRIER_PRB - 2) / 2);
localparam integer END_FIRST    = 2 * (LAST_BUNDLE - 1);
localparam integer REPORT_DELAY = 3;
localparam integer RESULT_DELAY = 30;
localparam integer TIMEOUT      = 400000;

// ----------------------------------------------------------------------------
// Clock, reset and devices
// ----------------------------------------------------------------------------
reg clk   = 1'b0;
reg rst_n = 1'b0;

always #0.5 clk = ~clk;

reg  [63:0] desc_data  = 64'd0;
reg         desc_valid = 1'b0;
wire        desc_ready;

reg  [3:0]  smp_ready   = 4'd0;
reg  [3:0]  smp_head    = 4'd0;
reg  [3:0]  smp_aligned = 4'd0;
reg  [19:0] smp_slot    = 20'd0;
reg  [15:0] smp_symbol  = 16'd0;

reg  [4:0]  egress_used  = 5'd0;
reg         egress_open  = 1'b1;
reg         egress_reset = 1'b0;

reg         sum_valid    = 1'b0;
reg         sum_kind     = 1'b0;
reg         sum_lost     = 1'b0;
reg         sum_mismatch = 1'b0;

reg         reg_req   = 1'b0;
reg         reg_we    = 1'b0;
reg  [7:0]  reg_addr  = 8'd0;
reg  [31:0] reg_wdata = 32'd0;
wire [31:0] reg_rdata;
wire        reg_err;

wire        desc_pending;
wire        desc_malformed;
wire        desc_late;
wire [7:0]  desc_ue_id;
wire [8:0]  desc_first_prb;
wire [8:0]  desc_end_prb;
wire [1:0]  desc_modulation;
wire        desc_two_layers;
wire [4:0]  desc_slot;
wire [3:0]  desc_dmrs_symbol;
wire [3:0]  desc_last_symbol;
wire [30:0] desc_c_init;
wire [15:0] desc_noise_var;
wire [7:0]  desc_llr_gain;
wire        desc_resolve;
wire [4:0]  free_entries;
wire        cur_valid;
wire [4:0]  cur_slot;
wire [3:0]  cur_symbol;

wire        sched_go;
wire [1:0]  sched_mode;
wire [7:0]  sched_bundle;
wire [1:0]  sched_pilot;
wire        mmse_valid;
wire [15:0] mmse_noise_var;
wire        mmse_two_layers;
wire [1:0]  mmse_modulation;
wire [7:0]  mmse_llr_gain;
wire [7:0]  mmse_bundle;
wire        eq_valid;
wire [7:0]  eq_bundle;
wire [53:0] eq_tag;
wire        loss_event;
wire        reject_event;
wire        late_event;
wire [4:0]  entries_in_use;
wire [3:0]  aligned;
wire [8:0]  pkt_prb;

dmp_desc_in #(
    .CARRIER_PRB (CARRIER_PRB)
) u_desc_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .desc_data    (desc_data),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .free_entries (free_entries),
    .cur_valid    (cur_valid),
    .cur_slot     (cur_slot),
    .cur_symbol   (cur_symbol),
    .pending      (desc_pending),
    .malformed    (desc_malformed),
    .late         (desc_late),
    .ue_id        (desc_ue_id),
    .first_prb    (desc_first_prb),
    .end_prb      (desc_end_prb),
    .modulation   (desc_modulation),
    .two_layers   (desc_two_layers),
    .slot         (desc_slot),
    .dmrs_symbol  (desc_dmrs_symbol),
    .last_symbol  (desc_last_symbol),
    .c_init       (desc_c_init),
    .noise_var    (desc_noise_var),
    .llr_gain     (desc_llr_gain),
    .resolve      (desc_resolve)
);

dmp_sched #(
    .CARRIER_PRB (CARRIER_PRB),
    .MF_LANES    (MF_LANES)
) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .desc_pending     (desc_pending),
    .desc_malformed   (desc_malformed),
    .desc_late        (desc_late),
    .desc_ue_id       (desc_ue_id),
    .desc_first_prb   (desc_first_prb),
    .desc_end_prb     (desc_end_prb),
    .desc_modulation  (desc_modulation),
    .desc_two_layers  (desc_two_layers),
    .desc_slot        (desc_slot),
    .desc_dmrs_symbol (desc_dmrs_symbol),
    .desc_last_symbol (desc_last_symbol),
    .desc_c_init      (desc_c_init),
    .desc_noise_var   (desc_noise_var),
    .desc_llr_gain    (desc_llr_gain),
    .desc_resolve     (desc_resolve),
    .free_entries     (free_entries),
    .cur_valid        (cur_valid),
    .cur_slot         (cur_slot),
    .cur_symbol       (cur_symbol),
    .smp_ready        (smp_ready),
    .smp_head         (smp_head),
    .smp_aligned      (smp_aligned),
    .smp_slot         (smp_slot),
    .smp_symbol       (smp_symbol),
    .sched_go         (sched_go),
    .sched_mode       (sched_mode),
    .sched_bundle     (sched_bundle),
    .sched_pilot      (sched_pilot),
    .egress_used      (egress_used),
    .egress_open      (egress_open),
    .egress_reset     (egress_reset),
    .sum_valid        (sum_valid),
    .sum_kind         (sum_kind),
    .sum_lost         (sum_lost),
    .sum_mismatch     (sum_mismatch),
    .mmse_valid       (mmse_valid),
    .mmse_noise_var   (mmse_noise_var),
    .mmse_two_layers  (mmse_two_layers),
    .mmse_modulation  (mmse_modulation),
    .mmse_llr_gain    (mmse_llr_gain),
    .mmse_bundle      (mmse_bundle),
    .eq_valid         (eq_valid),
    .eq_bundle        (eq_bundle),
    .eq_tag           (eq_tag),
    .loss_event       (loss_event),
    .reject_event     (reject_event),
    .late_event       (late_event),
    .entries_in_use   (entries_in_use),
    .aligned          (aligned)
);

dmp_top_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .loss_event     (loss_event),
    .reject_event   (reject_event),
    .late_event     (late_event),
    .aligned        (aligned),
    .egress_reset   (~egress_open),
    .entries_in_use (entries_in_use),
    .pkt_prb        (pkt_prb)
);

int errors = 0;
longint cycle = 0;

always @(posedge clk) begin
    cycle <= cycle + 1;
end

task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
        $display("ERROR at cycle %0d: %s", cycle, text);
    end
endtask

// ----------------------------------------------------------------------------
// Reference allocations, Gold sequence and commands
// ----------------------------------------------------------------------------
typedef struct {
    int ue;
    int first;
    int count;
    int modulation;
    int layers;
    int slot;
    int dmrs;
    int symbols;
    int c_init;
    int noise_var;
    int gain;
    bit dmrs_ok;
} alloc_t;

typedef struct {
    int mode;
    int bundle;
    int pilot;
    int alloc;
    int group;
} command_t;

alloc_t allocs[$];

function automatic bit gold(input int c_init, input int n);
    bit x1 [0:5000];
    bit x2 [0:5000];
    for (int k = 0; k < 31; k++) begin
        x1[k] = (k == 0);
        x2[k] = c_init[k];
    end
    for (int k = 0; k < n + 1600; k++) begin
        x1[k + 31] = x1[k + 3] ^ x1[k];
        x2[k + 31] = x2[k + 3] ^ x2[k + 2] ^ x2[k + 1] ^ x2[k];
    end
    return x1[n + 1600] ^ x2[n + 1600];
endfunction

function automatic bit covers(input int index, input int slot, input int symbol);
    alloc_t a = allocs[index];
    return (a.slot == slot) && (a.dmrs <= symbol) && (symbol < a.dmrs + a.symbols);
endfunction

// The commands of one symbol after its header, ending with discard-to-header
function automatic void symbol_commands(input int slot, input int symbol, ref command_t list[$]);
    list.delete();
    for (int k = 0; k < GROUPS; k++) begin
        int       bundle = k / 12;
        int       prb    = k / 6;
        int       owner  = -1;
        bit       left   = 0;
        command_t c;
        for (int i = 0; i < allocs.size(); i++) begin
            if (covers(i, slot, symbol)) begin
                if ((allocs[i].first + allocs[i].count - 1) / 2 >= bundle) begin
                    left = 1;
                end
                if ((prb >= allocs[i].first) && (prb < allocs[i].first + allocs[i].count)) begin
                    owner = i;
                end
            end
        end
        if (!left) begin
            break;
        end
        c.bundle = bundle;
        c.alloc  = owner;
        c.group  = k;
        c.pilot  = 0;
        if (owner < 0) begin
            c.mode = 0;
        end else if (allocs[owner].dmrs == symbol) begin
            int i = k - 6 * allocs[owner].first;
            c.mode  = 1;
            c.pilot = {gold(allocs[owner].c_init, 2 * i + 1), gold(allocs[owner].c_init, 2 * i)};
        end else begin
            c.mode = 2;
        end
        list.push_back(c);
    end
    list.push_back('{mode: 0, bundle: 255, pilot: 0, alloc: -1, group: -1});
endfunction

// ----------------------------------------------------------------------------
// Sample streams
// ----------------------------------------------------------------------------
// Each partition is modelled by word counts. Words arrive far faster than
// in the block, so that discards end quickly, and at a random rate per
// partition, so that smp_ready drops now and then.
// Slot 3 is missing, as after a TDD gap
int plan_slot [$]   = '{1, 1, 1, 2, 2, 2, 2, 2, 2, 2, 4, 4, 4};
int plan_symbol [$] = '{0, 1, 2, 0, 1, 2, 3, 4, 5, 6, 0, 1, 2};

longint written [4];
longint claimed [4];
longint realign_word [4];
longint realign_cycle [4];
bit     part_lost [4];
bit     part_flagged [4];
bit     part_aligned [4];
bit     streaming = 0;

function automatic longint stream_end();
    return longint'(plan_slot.size()) * SYMBOL_WORDS;
endfunction

function automatic bit head_is_header(input int p);
    longint position = claimed[p];
    return (position % SYMBOL_WORDS == 0) && (written[p] > position) && (position < stream_end());
endfunction

function automatic bit group_held(input int p);
    longint position = claimed[p];
    return (position % SYMBOL_WORDS != 0) && (written[p] - position >= 8);
endfunction

reg [3:0]  ready_pipe   [0:REPORT_DELAY-1];
reg [3:0]  head_pipe    [0:REPORT_DELAY-1];
reg [3:0]  aligned_pipe [0:REPORT_DELAY-1];
reg [19:0] slot_pipe    [0:REPORT_DELAY-1];
reg [15:0] symbol_pipe  [0:REPORT_DELAY-1];

initial begin
    for (int p = 0; p < 4; p++) begin
        written[p]      = 0;
        claimed[p]      = 0;
        part_lost[p]    = 0;
        part_flagged[p] = 0;
        part_aligned[p] = 1;
    end
end

always @(posedge clk) begin
    reg [3:0]  ready_now;
    reg [3:0]  head_now;
    reg [3:0]  aligned_now;
    reg [19:0] slot_now;
    reg [15:0] symbol_now;

    if (streaming) begin
        for (int p = 0; p < 4; p++) begin
            written[p] = written[p] + $urandom_range(0, 12);
            if (written[p] > stream_end()) begin
                written[p] = stream_end();
            end
            if (!part_aligned[p] && (cycle >= realign_cycle[p]) && (written[p] > realign_word[p])) begin
                part_aligned[p] = 1;
            end
        end
    end

    for (int p = 0; p < 4; p++) begin
        longint index;
        index          = claimed[p] / SYMBOL_WORDS;
        ready_now[p]   = head_is_header(p) | group_held(p);
        head_now[p]    = head_is_header(p);
        aligned_now[p] = part_aligned[p];
        slot_now[5*p +: 5]   = (index < plan_slot.size()) ? plan_slot[index] : 0;
        symbol_now[4*p +: 4] = (index < plan_slot.size()) ? plan_symbol[index] : 0;
    end

    ready_pipe[0]   <= ready_now;
    head_pipe[0]    <= head_now;
    aligned_pipe[0] <= aligned_now;
    slot_pipe[0]    <= slot_now;
    symbol_pipe[0]  <= symbol_now;
    for (int d = 1; d < REPORT_DELAY; d++) begin
        ready_pipe[d]   <= ready_pipe[d - 1];
        head_pipe[d]    <= head_pipe[d - 1];
        aligned_pipe[d] <= aligned_pipe[d - 1];
        slot_pipe[d]    <= slot_pipe[d - 1];
        symbol_pipe[d]  <= symbol_pipe[d - 1];
    end
    smp_ready   <= ready_pipe[REPORT_DELAY - 1];
    smp_head    <= head_pipe[REPORT_DELAY - 1];
    smp_aligned <= aligned_pipe[REPORT_DELAY - 1];
    smp_slot    <= slot_pipe[REPORT_DELAY - 1];
    smp_symbol  <= symbol_pipe[REPORT_DELAY - 1];
end

// An overflow. The partition drops its words up to the next header and stays
// unaligned for at least 20 cycles.
task automatic inject_loss(input int p);
    longint next_header = (claimed[p] / SYMBOL_WORDS + 1) * SYMBOL_WORDS;
    claimed[p]       = next_header;
    realign_word[p]  = next_header;
    realign_cycle[p] = cycle + 20;
    part_lost[p]     = 1;
    part_aligned[p]  = 0;
endtask

// Lost samples that keep alignment, seen only as ps_lost on the results
task automatic flag_results(input int p);
    part_flagged[p] = 1;
endtask

// ----------------------------------------------------------------------------
// Partition commands, results and expectations
// ----------------------------------------------------------------------------
typedef struct {
    int  ue;
    int  slot;
    int  symbol;
    int  first;
    int  count;
    int  modulation;
    int  layers;
    bit  dmrs_ok;
    bit  lost;
    bit  marker;
    int  prb;
    int  re;
} tag_t;

typedef struct {
    int bundle;
    int noise_var;
    int layers;
    int modulation;
    int gain;
} gram_t;

typedef struct {
    longint due;
    bit     kind;
    bit     lost;
} result_t;

tag_t     expected_tags [$];
tag_t     early_markers [$];
gram_t    expected_grams [$];
result_t  results [$];
command_t expected [$];

int  symbol_index  = -1;
int  command_count = 0;
int  data_commands = 0;
int  headers_seen  = 0;
bit  stop_armed    = 0;
int  stops_seen    = 0;
bit  symbol_open   = 0;
int  dmrs_groups [0:LAST_BUNDLE];

reg        go_q     = 1'b0;
reg [1:0]  mode_q   = 2'd0;
reg [7:0]  bundle_q = 8'd0;
reg [1:0]  pilot_q  = 2'd0;
longint    last_command = -100;
bit        last_data    = 0;
reg [4:0]  used_seen    = 5'd0;
reg [4:0]  used_before  = 5'd0;
bit        open_seen    = 1'b1;
bit        open_before  = 1'b1;

always @(posedge clk) begin
    used_seen   <= egress_used;
    used_before <= used_seen;
    open_seen   <= egress_open;
    open_before <= open_seen;
    go_q        <= sched_go;
    mode_q      <= sched_mode;
    bundle_q    <= sched_bundle;
    pilot_q     <= sched_pilot;
end

function automatic int groups_in_bundle(input int bundle);
    return (LAST_SHORT && bundle == LAST_BUNDLE) ? 6 : 12;
endfunction

always @(posedge clk) begin
    if (go_q) begin
        bit       any_lost;
        command_t want;

        any_lost = 0;

        // Spacing and egress room
        if (cycle - last_command < 8) begin
            fail($sformatf("commands %0d cycles apart", cycle - last_command));
        end
        if (last_data && (cycle - last_command < DATA_GAP)) begin
            fail($sformatf("data command followed after %0d cycles", cycle - last_command));
        end
        if ((mode_q == 2) && ((used_before > 4) || !open_before)) begin
            fail($sformatf("data command with %0d beats in the egress FIFO", used_before));
        end
        last_command = cycle;
        last_data    = (mode_q == 2);

        if (mode_q == 3) begin
            // Header: starts the next symbol of the plan
            for (int p = 0; p < 4; p++) begin
                if (!head_is_header(p)) begin
                    fail($sformatf("header command while partition %0d holds no header", p));
                end
                claimed[p]      = claimed[p] + 1;
                part_lost[p]    = 0;
                part_flagged[p] = 0;
            end
            if (symbol_open) begin
                fail("header command inside a symbol");
            end
            symbol_index  = int'(claimed[0] / SYMBOL_WORDS);
            headers_seen++;
            command_count = 0;
            stop_armed    = 0;
            symbol_open   = 1;
            for (int b = 0; b <= LAST_BUNDLE; b++) begin
                dmrs_groups[b] = 0;
            end
            symbol_commands(plan_slot[symbol_index], plan_symbol[symbol_index], expected);
        end else begin
            if (!symbol_open) begin
                fail($sformatf("command %0d outside a symbol", mode_q));
            end else if (expected.size() == 0) begin
                fail("command after the end of the symbol");
            end else begin
                want = expected.pop_front();
                command_count++;
            end

            if ((mode_q == 0) && (bundle_q == 255)) begin
                // Discard to header
                for (int p = 0; p < 4; p++) begin
                    if (claimed[p] % SYMBOL_WORDS != 0) begin
                        claimed[p] = (claimed[p] / SYMBOL_WORDS + 1) * SYMBOL_WORDS;
                    end
                end
                if (want.bundle != 255) begin
                    if (!stop_armed) begin
                        fail($sformatf("symbol %0d stopped without a cause", symbol_index));
                    end
                    stops_seen++;
                    if (early_markers.size() != 0) begin
                        tag_t early;
                        early = early_markers.pop_front();
                        if ((early.slot != plan_slot[symbol_index]) || (early.symbol != plan_symbol[symbol_index])) begin
                            fail("stop marker of another symbol");
                        end
                    end else begin
                        expected_tags.push_back('{ue: 0, slot: plan_slot[symbol_index], symbol: plan_symbol[symbol_index],
                                                  first: 0, count: 0, modulation: 0, layers: 0, dmrs_ok: 0,
                                                  lost: 0, marker: 1, prb: 0, re: 0});
                    end
                end else begin
                    for (int i = 0; i < allocs.size(); i++) begin
                        if ((allocs[i].slot == plan_slot[symbol_index]) && (allocs[i].dmrs == plan_symbol[symbol_index])) begin
                            allocs[i].dmrs_ok = 1;
                        end
                    end
                end
                expected.delete();
                symbol_open = 0;
            end else begin
                if ((mode_q != want.mode) || (bundle_q != want.bundle) || (pilot_q != want.pilot)) begin
                    fail($sformatf("symbol %0d group %0d: command %0d bundle %0d pilot %0d, expected %0d %0d %0d",
                                   symbol_index, want.group, mode_q, bundle_q, pilot_q, want.mode, want.bundle, want.pilot));
                end
                for (int p = 0; p < 4; p++) begin
                    if (!part_lost[p]) begin
                        if (!group_held(p)) begin
                            fail($sformatf("group command while partition %0d holds no group", p));
                        end
                        claimed[p] = claimed[p] + 8;
                    end
                    any_lost |= part_lost[p] | part_flagged[p];
                end

                if (mode_q == 2) begin
                    alloc_t a;
                    a = allocs[want.alloc];
                    for (int r = 0; r < 2; r++) begin
                        expected_tags.push_back('{ue: a.ue, slot: a.slot, symbol: plan_symbol[symbol_index],
                                                  first: a.first, count: a.count, modulation: a.modulation,
                                                  layers: a.layers, dmrs_ok: a.dmrs_ok, lost: any_lost, marker: 0,
                                                  prb: want.group / 6, re: 2 * (want.group % 6) + r});
                        results.push_back('{due: cycle + RESULT_DELAY + r, kind: 0, lost: any_lost});
                    end
                    data_commands++;
                end else if (mode_q == 1) begin
                    dmrs_groups[bundle_q]++;
                    if (dmrs_groups[bundle_q] == groups_in_bundle(bundle_q)) begin
                        alloc_t a;
                        a = allocs[want.alloc];
                        expected_grams.push_back('{bundle: bundle_q, noise_var: a.noise_var, layers: a.layers,
                                                   modulation: a.modulation, gain: a.gain});
                        results.push_back('{due: cycle + RESULT_DELAY, kind: 1, lost: any_lost});
                        dmrs_groups[bundle_q] = 0;
                    end
                end
            end
        end
    end
end

// Summed results in command order
always @(posedge clk) begin
    if ((results.size() != 0) && (results[0].due <= cycle)) begin
        result_t r;
        r = results.pop_front();
        sum_valid <= 1'b1;
        sum_kind  <= r.kind;
        sum_lost  <= r.lost;
    end else begin
        sum_valid <= 1'b0;
        sum_kind  <= 1'b0;
        sum_lost  <= 1'b0;
    end
end

// ----------------------------------------------------------------------------
// Equalizer and weight inputs
// ----------------------------------------------------------------------------
int tags_seen  = 0;
int grams_seen = 0;

always @(posedge clk) begin
    if (eq_valid) begin
        tag_t want;
        tag_t got;
        got.modulation = eq_tag[1:0];
        got.layers     = eq_tag[2] ? 2 : 1;
        got.dmrs_ok    = eq_tag[3];
        got.lost       = eq_tag[4];
        got.marker     = eq_tag[5];
        got.re         = eq_tag[9:6];
        got.prb        = eq_tag[18:10];
        got.count      = eq_tag[27:19];
        got.first      = eq_tag[36:28];
        got.symbol     = eq_tag[40:37];
        got.slot       = eq_tag[45:41];
        got.ue         = eq_tag[53:46];
        tags_seen++;
        if ((expected_tags.size() == 0) && got.marker) begin
            // A stop marker may pass before its discard command is seen
            early_markers.push_back(got);
        end else if (expected_tags.size() == 0) begin
            fail("equalizer input without a command");
        end else begin
            want = expected_tags.pop_front();
            if (want.marker) begin
                if (!got.marker || (got.slot != want.slot) || (got.symbol != want.symbol)) begin
                    fail($sformatf("expected the stop marker of slot %0d symbol %0d", want.slot, want.symbol));
                end
            end else if ((got.marker != 0) || (got.ue != want.ue) || (got.slot != want.slot)
                         || (got.symbol != want.symbol) || (got.first != want.first) || (got.count != want.count)
                         || (got.modulation != want.modulation) || (got.layers != want.layers)
                         || (got.dmrs_ok != want.dmrs_ok) || (got.lost != want.lost)
                         || (got.prb != want.prb) || (got.re != want.re) || (eq_bundle != want.prb / 2)) begin
                fail($sformatf("tag ue %0d sym %0d prb %0d re %0d dmrs %0d lost %0d marker %0d, expected ue %0d sym %0d prb %0d re %0d dmrs %0d lost %0d",
                               got.ue, got.symbol, got.prb, got.re, got.dmrs_ok, got.lost, got.marker,
                               want.ue, want.symbol, want.prb, want.re, want.dmrs_ok, want.lost));
            end
        end
    end

    if (mmse_valid) begin
        gram_t want;
        grams_seen++;
        if (expected_grams.size() == 0) begin
            fail("weight request without a closed DMRS bundle");
        end else begin
            want = expected_grams.pop_front();
            if ((mmse_bundle != want.bundle) || (mmse_noise_var != want.noise_var)
                || (mmse_two_layers != (want.layers == 2)) || (mmse_modulation != want.modulation)
                || (mmse_llr_gain != want.gain)) begin
                fail($sformatf("weight request for bundle %0d, expected %0d", mmse_bundle, want.bundle));
            end
        end
    end
end

// ----------------------------------------------------------------------------
// Descriptors and registers
// ----------------------------------------------------------------------------
int rejects_expected = 0;
int lates_expected   = 0;
int reject_pulses    = 0;
int late_pulses      = 0;

always @(posedge clk) begin
    if (reject_event) begin
        reject_pulses++;
    end
    if (late_event) begin
        late_pulses++;
    end
end

longint first_beat_cycle;
bit     ready_watch = 0;

// With free entries, descriptors back to back never see desc_ready low.
always @(posedge clk) begin
    if (ready_watch && !desc_ready) begin
        fail("desc_ready low with free entries");
    end
end

task automatic send_descriptor(input int ue, input int first, input int count, input int modulation,
                               input int layers, input int slot, input int dmrs, input int symbols,
                               input int c_init, input int noise_var, input int gain);
    reg [63:0] beats [0:2];
    int        beat_count;
    beats[0] = 64'd0;
    beats[0][7:0]   = ue;
    beats[0][16:8]  = first;
    beats[0][25:17] = count;
    beats[0][27:26] = modulation;
    beats[0][28]    = (layers == 2);
    beats[0][33:29] = slot;
    beats[0][37:34] = dmrs;
    beats[0][41:38] = symbols;
    beats[0][42]    = (gain != 16);
    beats[1] = {16'd0, noise_var[15:0], 1'b0, c_init[30:0]};
    beats[2] = {56'd0, gain[7:0]};
    beat_count = (gain != 16) ? 3 : 2;
    @(negedge clk);
    for (int b = 0; b < beat_count; b++) begin
        repeat ($urandom_range(0, 2)) @(negedge clk);
        desc_data  = beats[b];
        desc_valid = 1'b1;
        @(posedge clk);
        while (!desc_ready) begin
            @(posedge clk);
        end
        if (b == 0) begin
            first_beat_cycle = cycle;
        end
        @(negedge clk);
        desc_valid = 1'b0;
    end
endtask

// Expected outcome, recorded in the reference when the descriptor enters
task automatic descriptor(input int ue, input int first, input int count, input int modulation,
                          input int layers, input int slot, input int dmrs, input int symbols,
                          input int c_init, input int noise_var, input int gain, input int outcome);
    alloc_t a;
    a.ue = ue;
    a.first = first;
    a.count = count;
    a.modulation = modulation;
    a.layers = layers;
    a.slot = slot;
    a.dmrs = dmrs;
    a.symbols = symbols;
    a.c_init = c_init;
    a.noise_var = noise_var;
    a.gain = gain;
    a.dmrs_ok = 0;
    send_descriptor(ue, first, count, modulation, layers, slot, dmrs, symbols, c_init, noise_var, gain);
    case (outcome)
        0: allocs.push_back(a);
        1: rejects_expected++;
        2: lates_expected++;
        default: ;
    endcase
endtask

localparam integer ENTER  = 0;
localparam integer REJECT = 1;
localparam integer LATE   = 2;

task automatic read_register(input int address, output int value, output bit error);
    @(negedge clk);
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = address;
    #0.1;
    value = reg_rdata;
    error = reg_err;
    @(negedge clk);
    reg_req = 1'b0;
endtask

task automatic write_register(input int address, input int value);
    @(negedge clk);
    reg_req   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = address;
    reg_wdata = value;
    @(negedge clk);
    reg_req = 1'b0;
    reg_we  = 1'b0;
endtask

task automatic expect_register(input int address, input int value);
    int got;
    bit error;
    read_register(address, got, error);
    if (error || (got != value)) begin
        fail($sformatf("register %02h reads %08h (error %0d), expected %08h", address, got, error, value));
    end
endtask

// ----------------------------------------------------------------------------
// Scenario
// ----------------------------------------------------------------------------
task automatic wait_symbol(input int index, input int commands);
    wait ((symbol_index > index) || ((symbol_index == index) && (command_count >= commands)));
endtask

longint header_cycle [0:31];

always @(posedge clk) begin
    if (go_q && (mode_q == 3)) begin
        header_cycle[int'(claimed[0] / SYMBOL_WORDS)] <= cycle;
    end
end

initial begin
    int value;
    bit error;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    if (!desc_ready) begin
        fail("desc_ready low after reset");
    end
    expect_register(8'h00, 32'h444D5032);
    expect_register(8'h08, 64);
    ready_watch = 1;

    // Rule breakers
    descriptor(1, 1, 2, 0, 1, 2, 0, 1, 1, 10, 16, REJECT);
    descriptor(2, 0, 3, 0, 1, 2, 0, 1, 1, 10, 16, REJECT);
    descriptor(3, PAST_FIRST, 4, 0, 1, 2, 0, 1, 1, 10, 16, REJECT);
    descriptor(4, 0, 0, 0, 1, 2, 0, 1, 1, 10, 16, REJECT);
    descriptor(5, 0, 2, 0, 1, 20, 0, 1, 1, 10, 16, REJECT);
    descriptor(6, 0, 2, 0, 1, 2, 0, 0, 1, 10, 16, REJECT);
    descriptor(7, 0, 2, 0, 1, 2, 10, 5, 1, 10, 16, REJECT);

    // Allocations, slot 2 before slot 1
    descriptor(10, 0, 10, 1, 2, 2, 0, 4, 31'h1234567, 100, 20, ENTER);
    descriptor(11, 10, 10, 0, 1, 2, 2, 4, 31'h7ABCDEF, 200, 16, ENTER);
    descriptor(12, END_FIRST, CARRIER_PRB - END_FIRST, 3, 2, 2, 0, 2, 31'h0000001, 300, 40, ENTER);
    descriptor(13, 4, 4, 2, 1, 1, 0, 3, 31'h5555555, 400, 16, ENTER);
    descriptor(14, 8, 4, 0, 1, 2, 3, 1, 31'h0000002, 500, 16, REJECT);
    descriptor(15, 0, 6, 1, 1, 2, 4, 2, 31'h3030303, 600, 24, ENTER);
    descriptor(16, 20, 2, 3, 1, 1, 1, 1, 31'h7FFFFFF, 0, 16, ENTER);
    ready_watch = 0;

    repeat (10) @(posedge clk);
    if (entries_in_use != 6) begin
        fail($sformatf("%0d entries in use, expected 6", entries_in_use));
    end
    streaming = 1;

    // Loss in a data symbol, partition 0
    wait_symbol(4, 20);
    stop_armed = 1;
    inject_loss(0);

    // Loss in the DMRS of UE 11, partition 2
    wait_symbol(5, 70);
    stop_armed = 1;
    inject_loss(2);

    // Late descriptors in slot 2 symbol 3, then lost results whose last
    // ones arrive after the next symbol has started
    wait_symbol(6, 1);
    descriptor(20, 100, 2, 0, 1, 2, 2, 1, 1, 0, 16, LATE);
    descriptor(21, 100, 2, 0, 1, 2, 3, 1, 1, 0, 16, LATE);
    descriptor(22, 100, 2, 0, 1, 2, 9, 1, 1, 0, 16, ENTER);
    wait_symbol(6, 40);
    stop_armed = 1;
    flag_results(1);

    // Fill the table: 3 entries held, 13 more for slot 4. UE 30 reuses an
    // entry whose DMRS had completed.
    wait_symbol(7, 1);
    for (int i = 0; i < 13; i++) begin
        descriptor(30 + i, 2 * i, 2, i % 4, 1 + i % 2, 4, 0, (i == 0) ? 3 : 1, 31'h100 + i, 10 + i, 16, ENTER);
    end
    fork
        begin
            repeat (20) @(posedge clk);
            if (desc_ready) begin
                fail("desc_ready high with a full table");
            end
            descriptor(43, 26, 2, 1, 2, 4, 1, 1, 31'h2222222, 50, 16, ENTER);
            if (first_beat_cycle < header_cycle[9]) begin
                fail("descriptor accepted before an entry was freed");
            end
        end
    join_none

    // Egress reset during the data of UE 11, slot 2 symbol 4
    wait_symbol(7, 80);
    stop_armed = 1;
    @(negedge clk);
    egress_reset = 1'b1;
    repeat (6) @(negedge clk);
    egress_reset = 1'b0;

    // Egress FIFO too full for data, slot 2 symbol 5
    wait_symbol(8, 5);
    @(negedge clk);
    egress_used = 5'd5;
    repeat (300) @(negedge clk);
    egress_used = 5'd4;
    repeat (100) @(negedge clk);
    egress_used = 5'd0;

    // Loss in the DMRS of UE 30, slot 4 symbol 0
    wait_symbol(10, 6);
    stop_armed = 1;
    inject_loss(3);

    // End of the plan
    wait ((symbol_index == 12) && !symbol_open);
    repeat (RESULT_DELAY + 20) @(posedge clk);

    if (headers_seen != 13) begin
        fail($sformatf("%0d symbols started, expected 13", headers_seen));
    end
    if (stops_seen != 5) begin
        fail($sformatf("%0d stopped symbols, expected 5", stops_seen));
    end
    if (expected_tags.size() != 0) begin
        fail($sformatf("%0d equalizer inputs missing", expected_tags.size()));
    end
    if (expected_grams.size() != 0) begin
        fail($sformatf("%0d weight requests missing", expected_grams.size()));
    end
    if ((reject_pulses != rejects_expected) || (late_pulses != lates_expected)) begin
        fail($sformatf("%0d rejects and %0d late, expected %0d and %0d",
                       reject_pulses, late_pulses, rejects_expected, lates_expected));
    end

    expect_register(8'h0C, 5);
    expect_register(8'h10, rejects_expected);
    expect_register(8'h14, lates_expected);
    expect_register(8'h18, 32'h5F);
    write_register(8'h08, 5);
    expect_register(8'h08, 5);
    write_register(8'h1C, 1);
    expect_register(8'h0C, 0);
    expect_register(8'h10, 0);
    expect_register(8'h14, 0);
    expect_register(8'h18, 32'h5E);
    read_register(8'h20, value, error);
    if (!error || (value != 0)) begin
        fail("unknown address answered without the error bit");
    end

    $display("tb_dmp_sched: %0d symbols, %0d data groups, %0d equalizer inputs, %0d weight requests, %0d stops",
             headers_seen, data_commands, tags_seen, grams_seen, stops_seen);
    if (errors != 0) begin
        $error("tb_dmp_sched: FAIL, %0d errors", errors);
    end else begin
        $display("tb_dmp_sched: PASS");
    end
    $finish;
end

initial begin
    #(TIMEOUT);
    $error("tb_dmp_sched: FAIL, timeout in symbol %0d", symbol_index);
    $finish;
end

endmodule
