// ============================================================================
// dmp_sched.v
// Allocation table, lockstep commands and result records
// ============================================================================

module dmp_sched #(
    parameter CARRIER_PRB = 273,
    parameter MF_LANES    = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        desc_pending,
    input  wire        desc_malformed,
    input  wire        desc_late,
    input  wire [7:0]  desc_ue_id,
    input  wire [8:0]  desc_first_prb,
    input  wire [8:0]  desc_end_prb,
    input  wire [1:0]  desc_modulation,
    input  wire        desc_two_layers,
    input  wire [4:0]  desc_slot,
    input  wire [3:0]  desc_dmrs_symbol,
    input  wire [3:0]  desc_last_symbol,
    input  wire [30:0] desc_c_init,
    input  wire [15:0] desc_noise_var,
    input  wire [7:0]  desc_llr_gain,
    output wire        desc_resolve,
    output wire [4:0]  free_entries,
    output reg         cur_valid,
    output reg  [4:0]  cur_slot,
    output reg  [3:0]  cur_symbol,

    input  wire [3:0]  smp_ready,
    input  wire [3:0]  smp_head,
    input  wire [3:0]  smp_aligned,
    input  wire [19:0] smp_slot,
    input  wire [15:0] smp_symbol,

    output reg         sched_go,
    output reg  [1:0]  sched_mode,
    output reg  [7:0]  sched_bundle,
    output reg  [1:0]  sched_pilot,

    input  wire [4:0]  egress_used,
    input  wire        egress_open,
    input  wire        egress_reset,

    input  wire        sum_valid,
    input  wire        sum_kind,
    input  wire        sum_lost,
    input  wire        sum_mismatch,

    output wire        mmse_valid,
    output wire [15:0] mmse_noise_var,
    output wire        mmse_two_layers,
    output wire [1:0]  mmse_modulation,
    output wire [7:0]  mmse_llr_gain,
    output wire [7:0]  mmse_bundle,

    output wire        eq_valid,
    output wire [7:0]  eq_bundle,
    output wire [53:0] eq_tag,

    output reg         loss_event,
    output reg         reject_event,
    output reg         late_event,
    output wire [4:0]  entries_in_use,
    output wire [3:0]  aligned
);

localparam integer ENTRIES    = 16;
localparam integer DATA_DEPTH = 4;
localparam integer GRAM_DEPTH = 2;

localparam [5:0] DATA_GAP  = (32 + MF_LANES - 1) / MF_LANES;
localparam [2:0] DATA_FULL = DATA_DEPTH[2:0];
localparam [1:0] GRAM_FULL = GRAM_DEPTH[1:0];

// An odd carrier ends on a bundle of one PRB and six groups
localparam integer HALF_CARRIER = CARRIER_PRB / 2;
localparam         HAS_SHORT    = (CARRIER_PRB % 2) == 1;
localparam [7:0]   SHORT_BUNDLE = HALF_CARRIER[7:0];

localparam [1:0] MODE_SKIP   = 2'd0;
localparam [1:0] MODE_DMRS   = 2'd1;
localparam [1:0] MODE_DATA   = 2'd2;
localparam [1:0] MODE_HEADER = 2'd3;

// ----------------------------------------------------------------------------
// Head reports
// ----------------------------------------------------------------------------
reg [3:0]  ready_q;
reg [3:0]  head_q;
reg [3:0]  aligned_q;
reg [19:0] slot_q;
reg [15:0] symbol_q;

always @(posedge clk) begin
    if (!rst_n) begin
        ready_q   <= 4'd0;
        head_q    <= 4'd0;
        aligned_q <= 4'd0;
    end else begin
        ready_q   <= smp_ready;
        head_q    <= smp_head;
        aligned_q <= smp_aligned;
    end
end

`ifdef DMP_LP
// Slot and symbol are read only while every partition reports a header
wire head_clk;

dmp_icg u_icg_head (
    .clk     (clk),
    .en      (&smp_head),
    .test_en (scan_en),
    .gclk    (head_clk)
);

always @(posedge head_clk) begin
`else
always @(posedge clk) begin
`endif
    slot_q   <= smp_slot;
    symbol_q <= smp_symbol;
end

wire [4:0] head_slot   = slot_q[4:0];
wire [3:0] head_symbol = symbol_q[3:0];

wire all_ready   = &ready_q;
wire all_head    = &head_q;
wire all_aligned = &aligned_q;
wire same_slot   = (slot_q[9:5] == head_slot) & (slot_q[14:10] == head_slot) & (slot_q[19:15] == head_slot);
wire same_symbol = (symbol_q[7:4] == head_symbol) & (symbol_q[11:8] == head_symbol) & (symbol_q[15:12] == head_symbol);

assign aligned = aligned_q;

// ----------------------------------------------------------------------------
// Command spacing
// ----------------------------------------------------------------------------
reg [5:0] since_command;
reg [5:0] gap_needed;

wire spaced = since_command >= gap_needed;

// ----------------------------------------------------------------------------
// Allocation table
// ----------------------------------------------------------------------------
reg [ENTRIES-1:0] valid;
reg [ENTRIES-1:0] active;
reg [ENTRIES-1:0] dmrs_done;
reg [ENTRIES-1:0] match;
reg [ENTRIES-1:0] dmrs_here;

wire [ENTRIES-1:0] insert_onehot;
wire [ENTRIES-1:0] overlap;
wire [ENTRIES-1:0] release_at_start;
wire [ENTRIES-1:0] slot_at_start;
wire [ENTRIES-1:0] match_now;
wire [ENTRIES-1:0] dmrs_now;
wire [ENTRIES-1:0] look_hit_now;
wire [ENTRIES-1:0] look_left_now;
wire [ENTRIES-1:0] look_first_now;

wire [30:0] c_init_jumped;

wire [8*ENTRIES-1:0]  entry_ue_id;
wire [9*ENTRIES-1:0]  entry_first_prb;
wire [9*ENTRIES-1:0]  entry_end_prb;
wire [2*ENTRIES-1:0]  entry_modulation;
wire [ENTRIES-1:0]    entry_two_layers;
wire [31*ENTRIES-1:0] entry_x2;
wire [16*ENTRIES-1:0] entry_noise_var;
wire [8*ENTRIES-1:0]  entry_llr_gain;

reg [7:0] look_bundle;

genvar e;
generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
        wire entry_clk;

        dmp_icg u_icg (
            .clk     (clk),
            .en      (insert_onehot[e]),
            .test_en (scan_en),
            .gclk    (entry_clk)
        );

        reg [7:0]  ue_id;
        reg [8:0]  first_prb;
        reg [8:0]  end_prb;
        reg [1:0]  modulation;
        reg        two_layers;
        reg [4:0]  slot;
        reg [3:0]  dmrs_symbol;
        reg [3:0]  last_symbol;
        reg [30:0] x2;
        reg [15:0] noise_var;
        reg [7:0]  llr_gain;

        always @(posedge entry_clk) begin
            ue_id       <= desc_ue_id;
            first_prb   <= desc_first_prb;
            end_prb     <= desc_end_prb;
            modulation  <= desc_modulation;
            two_layers  <= desc_two_layers;
            slot        <= desc_slot;
            dmrs_symbol <= desc_dmrs_symbol;
            last_symbol <= desc_last_symbol;
            x2          <= c_init_jumped;
            noise_var   <= desc_noise_var;
            llr_gain    <= desc_llr_gain;
        end

        assign entry_ue_id[8*e +: 8]        = ue_id;
        assign entry_first_prb[9*e +: 9]    = first_prb;
        assign entry_end_prb[9*e +: 9]      = end_prb;
        assign entry_modulation[2*e +: 2]   = modulation;
        assign entry_two_layers[e]          = two_layers;
        assign entry_x2[31*e +: 31]         = x2;
        assign entry_noise_var[16*e +: 16]  = noise_var;
        assign entry_llr_gain[8*e +: 8]     = llr_gain;

        // New descriptor against this entry
        assign overlap[e] = valid[e]
                          & (slot == desc_slot)
                          & (desc_first_prb < end_prb)
                          & (first_prb < desc_end_prb)
                          & (desc_dmrs_symbol <= last_symbol)
                          & (dmrs_symbol <= desc_last_symbol);

        // Symbol start
        assign slot_at_start[e]    = slot == head_slot;
        assign release_at_start[e] = valid[e] & ((slot_at_start[e] & (head_symbol > last_symbol)) | (~slot_at_start[e] & active[e]));

        // Symbol map
        assign match_now[e] = valid[e] & (slot == cur_slot) & (dmrs_symbol <= cur_symbol) & (cur_symbol <= last_symbol);
        assign dmrs_now[e]  = dmrs_symbol == cur_symbol;

        // Bundle lookup
        assign look_left_now[e]  = match[e] & ({look_bundle, 1'b0} < end_prb);
        assign look_hit_now[e]   = look_left_now[e] & (first_prb[8:1] <= look_bundle);
        assign look_first_now[e] = first_prb[8:1] == look_bundle;
    end
endgenerate

function [4:0] count_ones;
    input [ENTRIES-1:0] bits;
    integer             k;
    begin
        count_ones = 5'd0;
        for (k = 0; k < ENTRIES; k = k + 1) begin
            count_ones = count_ones + {4'd0, bits[k]};
        end
    end
endfunction

wire [4:0] used_count = count_ones(valid);

assign entries_in_use = used_count;
assign free_entries   = 5'd16 - used_count;

// ----------------------------------------------------------------------------
// Descriptor check
// ----------------------------------------------------------------------------
// A pending descriptor is compared, and entered or rejected, in one cycle.
// No symbol starts in that cycle, so the late rule and the table agree.
wire [ENTRIES-1:0] free_vector = ~valid;
wire [ENTRIES-1:0] first_free  = free_vector & (~free_vector + 1'b1);

wire overlap_any = |overlap;
wire check_pass  = ~desc_malformed & ~desc_late & ~overlap_any & (|free_vector);

assign insert_onehot = {ENTRIES{desc_pending & check_pass}} & first_free;
assign desc_resolve  = desc_pending;

// ----------------------------------------------------------------------------
// Symbol state
// ----------------------------------------------------------------------------
reg        run;
reg        epoch;
reg        discard_pending;
reg        marker_pending;
reg        match_pending;
reg [3:0]  group_in_bundle;

reg        look_stage_0;
reg        look_stage_1;
reg [7:0]  look_bundle_1;
reg [15:0] look_hit;
reg        look_left;
reg        look_first;
reg        look_dmrs;

reg        next_valid;
reg [7:0]  next_bundle;
reg        next_hit;
reg [3:0]  next_index;
reg        next_dmrs;
reg        next_first;
reg        next_left;

reg        cx_valid;
reg [7:0]  cx_bundle;
reg        cx_hit;
reg [3:0]  cx_index;
reg        cx_dmrs;
reg        cx_left;
reg [7:0]  cx_ue_id;
reg [8:0]  cx_first_prb;
reg [8:0]  cx_end_prb;
reg [1:0]  cx_modulation;
reg        cx_two_layers;
reg [15:0] cx_noise_var;
reg [7:0]  cx_llr_gain;

wire [1:0] pilot_bits;

reg  [2:0] data_count;
reg  [1:0] gram_count;

wire data_room = egress_open & (egress_used <= 5'd4) & (data_count != DATA_FULL);
wire gram_room = gram_count != GRAM_FULL;

wire cx_last_group = group_in_bundle == ((HAS_SHORT && (cx_bundle == SHORT_BUNDLE)) ? 4'd5 : 4'd11);
wire cx_is_dmrs    = cx_hit & cx_dmrs;
wire cx_is_data    = cx_hit & ~cx_dmrs;

wire result_lost;
wire stop_now = run & (~all_aligned | result_lost | egress_reset);

wire start_fire = ~run & ~discard_pending & ~marker_pending & ~desc_pending & spaced
                & all_head & all_aligned & same_slot & same_symbol;

wire end_now     = run & ~stop_now & cx_valid & ~cx_left;
wire discard_now = discard_pending & spaced;
wire group_now   = run & ~stop_now & cx_valid & cx_left & spaced & all_ready
                 & (~cx_is_data | data_room)
                 & (~(cx_is_dmrs & cx_last_group) | gram_room);

wire cx_load = run & ~cx_valid & next_valid;

wire pilot_load = cx_load & next_hit & next_dmrs & next_first;
wire pilot_step = group_now & cx_is_dmrs;

wire data_push   = group_now & cx_is_data;
wire marker_push = marker_pending & (data_count != DATA_FULL);
wire gram_push   = group_now & cx_is_dmrs & cx_last_group;

`ifdef DMP_LP
wire pilot_clk;

dmp_icg u_icg_pilot (
    .clk     (clk),
    .en      (pilot_load | pilot_step),
    .test_en (scan_en),
    .gclk    (pilot_clk)
);

`endif
dmp_pilot_gen u_pilot_gen (
`ifdef DMP_LP
    .clk           (pilot_clk),
`else
    .clk           (clk),
`endif
    .c_init        (desc_c_init),
    .c_init_jumped (c_init_jumped),
    .load          (pilot_load),
    .load_x2       (entry_x2[31*next_index +: 31]),
    .step          (pilot_step),
    .pilot         (pilot_bits)
);

always @(posedge clk) begin
    if (!rst_n) begin
        run             <= 1'b0;
        epoch           <= 1'b0;
        discard_pending <= 1'b0;
        marker_pending  <= 1'b0;
        match_pending   <= 1'b0;
        cur_valid       <= 1'b0;
        cur_slot        <= 5'd0;
        cur_symbol      <= 4'd0;
        group_in_bundle <= 4'd0;
        look_stage_0    <= 1'b0;
        look_stage_1    <= 1'b0;
        next_valid      <= 1'b0;
        cx_valid        <= 1'b0;
    end else begin
        match_pending <= start_fire;
        look_stage_1  <= look_stage_0 & ~start_fire;

        if (start_fire) begin
            run             <= 1'b1;
            epoch           <= ~epoch;
            cur_valid       <= 1'b1;
            cur_slot        <= head_slot;
            cur_symbol      <= head_symbol;
            group_in_bundle <= 4'd0;
            look_stage_0    <= 1'b0;
            next_valid      <= 1'b0;
            cx_valid        <= 1'b0;
        end else begin
            look_stage_0 <= match_pending | cx_load;

            if (stop_now) begin
                run             <= 1'b0;
                discard_pending <= 1'b1;
                marker_pending  <= 1'b1;
            end else if (end_now) begin
                run             <= 1'b0;
                discard_pending <= 1'b1;
            end else if (discard_now) begin
                discard_pending <= 1'b0;
            end

            if (marker_push) begin
                marker_pending <= 1'b0;
            end

            if (look_stage_1) begin
                next_valid <= 1'b1;
            end else if (cx_load) begin
                next_valid <= 1'b0;
            end

            if (cx_load) begin
                cx_valid <= 1'b1;
            end else if (group_now & cx_last_group) begin
                cx_valid <= 1'b0;
            end

            if (group_now) begin
                if (cx_last_group) begin
                    group_in_bundle <= 4'd0;
                end else begin
                    group_in_bundle <= group_in_bundle + 4'd1;
                end
            end
        end
    end
end

// ----------------------------------------------------------------------------
// Symbol map and bundle lookup
// ----------------------------------------------------------------------------
// The lookup of bundle b + 1 runs while bundle b is sent. The bundle past
// the carrier's last finds nothing left and ends the symbol.
`ifdef DMP_LP
wire lookup_load = match_pending | cx_load | look_stage_0 | look_stage_1;
wire lookup_clk;

dmp_icg u_icg_lookup (
    .clk     (clk),
    .en      (lookup_load),
    .test_en (scan_en),
    .gclk    (lookup_clk)
);

always @(posedge lookup_clk) begin
`else
always @(posedge clk) begin
`endif
    if (match_pending) begin
        match     <= match_now;
        dmrs_here <= match_now & dmrs_now;
    end
end

`ifdef DMP_LP
always @(posedge lookup_clk) begin
`else
always @(posedge clk) begin
`endif
    if (match_pending) begin
        look_bundle <= 8'd0;
    end else if (cx_load) begin
        look_bundle <= next_bundle + 8'd1;
    end
end

`ifdef DMP_LP
always @(posedge lookup_clk) begin
`else
always @(posedge clk) begin
`endif
    if (look_stage_0) begin
        look_bundle_1 <= look_bundle;
        look_hit      <= look_hit_now;
        look_left     <= |look_left_now;
        look_first    <= |(look_hit_now & look_first_now);
        look_dmrs     <= |(look_hit_now & dmrs_here);
    end
end

wire [3:0] hit_index;

assign hit_index[0] = |(look_hit & 16'hAAAA);
assign hit_index[1] = |(look_hit & 16'hCCCC);
assign hit_index[2] = |(look_hit & 16'hF0F0);
assign hit_index[3] = |(look_hit & 16'hFF00);

`ifdef DMP_LP
always @(posedge lookup_clk) begin
`else
always @(posedge clk) begin
`endif
    if (look_stage_1) begin
        next_bundle <= look_bundle_1;
        next_hit    <= |look_hit;
        next_index  <= hit_index;
        next_dmrs   <= look_dmrs;
        next_first  <= look_first;
        next_left   <= look_left;
    end
end

wire cx_clk;

dmp_icg u_icg_cx (
    .clk     (clk),
    .en      (cx_load),
    .test_en (scan_en),
    .gclk    (cx_clk)
);

always @(posedge cx_clk) begin
    cx_bundle     <= next_bundle;
    cx_hit        <= next_hit;
    cx_index      <= next_index;
    cx_dmrs       <= next_dmrs;
    cx_left       <= next_left;
    cx_ue_id      <= entry_ue_id[8*next_index +: 8];
    cx_first_prb  <= entry_first_prb[9*next_index +: 9];
    cx_end_prb    <= entry_end_prb[9*next_index +: 9];
    cx_modulation <= entry_modulation[2*next_index +: 2];
    cx_two_layers <= entry_two_layers[next_index];
    cx_noise_var  <= entry_noise_var[16*next_index +: 16];
    cx_llr_gain   <= entry_llr_gain[8*next_index +: 8];
end

// ----------------------------------------------------------------------------
// Table updates
// ----------------------------------------------------------------------------
wire [ENTRIES-1:0] gram_clear;
wire [ENTRIES-1:0] released = start_fire ? release_at_start : {ENTRIES{1'b0}};

`ifdef DMP_LP
// The gate opens in reset, because the reset of these flags is synchronous.
wire table_load = ~rst_n | desc_pending | start_fire | end_now | (|gram_clear);
wire table_clk;

dmp_icg u_icg_table (
    .clk     (clk),
    .en      (table_load),
    .test_en (scan_en),
    .gclk    (table_clk)
);

always @(posedge table_clk) begin
`else
always @(posedge clk) begin
`endif
    if (!rst_n) begin
        valid     <= {ENTRIES{1'b0}};
        active    <= {ENTRIES{1'b0}};
        dmrs_done <= {ENTRIES{1'b0}};
    end else begin
        valid <= (valid & ~released) | insert_onehot;

        if (start_fire) begin
            active <= (active | slot_at_start) & ~released;
        end else begin
            active <= active & ~insert_onehot;
        end

        dmrs_done <= (dmrs_done | (end_now ? dmrs_here : {ENTRIES{1'b0}})) & ~insert_onehot & ~gram_clear;
    end
end

// ----------------------------------------------------------------------------
// Commands
// ----------------------------------------------------------------------------
always @(posedge clk) begin
    if (!rst_n) begin
        sched_go      <= 1'b0;
        sched_mode    <= MODE_SKIP;
        sched_bundle  <= 8'd0;
        sched_pilot   <= 2'd0;
        since_command <= 6'd63;
        gap_needed    <= 6'd8;
    end else begin
        sched_go <= start_fire | discard_now | group_now;

        if (start_fire) begin
            sched_mode   <= MODE_HEADER;
            sched_bundle <= 8'd0;
            sched_pilot  <= 2'd0;
        end else if (discard_now) begin
            sched_mode   <= MODE_SKIP;
            sched_bundle <= 8'd255;
            sched_pilot  <= 2'd0;
        end else if (group_now) begin
            sched_bundle <= cx_bundle;
            if (cx_is_dmrs) begin
                sched_mode  <= MODE_DMRS;
                sched_pilot <= pilot_bits;
            end else if (cx_is_data) begin
                sched_mode  <= MODE_DATA;
                sched_pilot <= 2'd0;
            end else begin
                sched_mode  <= MODE_SKIP;
                sched_pilot <= 2'd0;
            end
        end

        // Every command after a data group waits the data spacing. A
        // partition then never holds two commands that wait on its lanes.
        if (start_fire | discard_now | group_now) begin
            since_command <= 6'd1;
            if (group_now & cx_is_data) begin
                gap_needed <= DATA_GAP;
            end else begin
                gap_needed <= 6'd8;
            end
        end else if (since_command != 6'd63) begin
            since_command <= since_command + 6'd1;
        end
    end
end

// ----------------------------------------------------------------------------
// Result records
// ----------------------------------------------------------------------------
// Data records: {marker, epoch, ue_id, slot, symbol, first PRB, PRB count,
// modulation, two_layers, dmrs_complete, PRB, group in PRB}
localparam integer DATA_W = 53;
localparam integer GRAM_W = 40;

wire       cx_upper_prb  = group_in_bundle >= 4'd6;
wire [8:0] cx_num_prb    = cx_end_prb - cx_first_prb;
wire [8:0] cx_prb        = {cx_bundle, cx_upper_prb};
wire [2:0] cx_group_prb  = cx_upper_prb ? group_in_bundle[2:0] - 3'd6 : group_in_bundle[2:0];

wire [DATA_W-1:0] data_in = marker_push
                          ? {1'b1, epoch, 8'd0, cur_slot, cur_symbol, 34'd0}
                          : {1'b0, epoch, cx_ue_id, cur_slot, cur_symbol, cx_first_prb, cx_num_prb,
                             cx_modulation, cx_two_layers, dmrs_done[cx_index], cx_prb, cx_group_prb};

wire [GRAM_W-1:0] gram_in = {epoch, cx_index, cx_bundle, cx_noise_var, cx_modulation, cx_two_layers, cx_llr_gain};

reg [DATA_W-1:0] data_record [0:DATA_DEPTH-1];
reg [GRAM_W-1:0] gram_record [0:GRAM_DEPTH-1];
reg              re_odd;

wire [DATA_W-1:0] data_head = data_record[0];
wire [GRAM_W-1:0] gram_head = gram_record[0];

wire head_marker = data_head[52];
wire head_epoch  = data_head[51];
wire gram_epoch  = gram_head[39];

wire data_result = sum_valid & ~sum_kind;
wire gram_result = sum_valid & sum_kind;
wire has_data    = data_count != 3'd0;
wire has_gram    = gram_count != 2'd0;

wire data_take = data_result & has_data & ~head_marker;
wire inject    = has_data & head_marker & ~data_result;
wire data_pop  = (data_take & re_odd) | inject;
wire gram_pop  = gram_result & has_gram;

// The queues shift, which keeps the head that feeds the weight read in flops.
wire data_load = data_push | marker_push | data_pop;
wire gram_load = gram_push | gram_pop;
wire data_clk;
wire gram_clk;

dmp_icg u_icg_data (
    .clk     (clk),
    .en      (data_load),
    .test_en (scan_en),
    .gclk    (data_clk)
);

dmp_icg u_icg_gram (
    .clk     (clk),
    .en      (gram_load),
    .test_en (scan_en),
    .gclk    (gram_clk)
);

integer slot_index;

always @(posedge data_clk) begin
    for (slot_index = 0; slot_index < DATA_DEPTH; slot_index = slot_index + 1) begin
        if (data_pop) begin
            if ((data_push | marker_push) & (slot_index[2:0] == data_count - 3'd1)) begin
                data_record[slot_index] <= data_in;
            end else if (slot_index < DATA_DEPTH - 1) begin
                data_record[slot_index] <= data_record[slot_index + 1];
            end
        end else if ((data_push | marker_push) & (slot_index[2:0] == data_count)) begin
            data_record[slot_index] <= data_in;
        end
    end
end

always @(posedge gram_clk) begin
    for (slot_index = 0; slot_index < GRAM_DEPTH; slot_index = slot_index + 1) begin
        if (gram_pop) begin
            if (gram_push & (slot_index[1:0] == gram_count - 2'd1)) begin
                gram_record[slot_index] <= gram_in;
            end else if (slot_index < GRAM_DEPTH - 1) begin
                gram_record[slot_index] <= gram_record[slot_index + 1];
            end
        end else if (gram_push & (slot_index[1:0] == gram_count)) begin
            gram_record[slot_index] <= gram_in;
        end
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        data_count <= 3'd0;
        gram_count <= 2'd0;
        re_odd     <= 1'b0;
    end else begin
        data_count <= data_count + {2'b00, data_push | marker_push} - {2'b00, data_pop};
        gram_count <= gram_count + {1'b0, gram_push} - {1'b0, gram_pop};

        if (data_take) begin
            re_odd <= ~re_odd;
        end
    end
end

// A lost result stops the symbol only when it belongs to the symbol in
// progress. Results of an ended symbol carry the flag in their tag.
wire result_epoch = sum_kind ? gram_epoch : head_epoch;
wire result_known = sum_kind ? has_gram : has_data;

assign result_lost = sum_valid & (sum_lost | sum_mismatch) & (~result_known | (result_epoch == epoch));

// A lost result that returns after its symbol's last command, or after the
// next symbol has started, stops nothing but still counts its symbol as a
// loss. Each epoch's flag makes a symbol count once, and is cleared when the
// epoch is taken by a new symbol.
reg  [1:0] loss_counted;
reg        loss_extra;
wire       late_lost = sum_valid & (sum_lost | sum_mismatch) & result_known
                     & ~(run & (result_epoch == epoch)) & ~loss_counted[result_epoch];

always @(posedge clk) begin
    if (!rst_n) begin
        loss_counted <= 2'b00;
    end else begin
        if (start_fire) begin
            loss_counted[~epoch] <= 1'b0;
        end
        if (stop_now) begin
            loss_counted[epoch] <= 1'b1;
        end
        if (late_lost) begin
            loss_counted[result_epoch] <= 1'b1;
        end
    end
end

assign gram_clear = (gram_pop & (sum_lost | sum_mismatch)) ? (16'd1 << gram_head[38:35]) : {ENTRIES{1'b0}};

assign mmse_valid      = gram_pop;
assign mmse_bundle     = gram_head[34:27];
assign mmse_noise_var  = gram_head[26:11];
assign mmse_modulation = gram_head[10:9];
assign mmse_two_layers = gram_head[8];
assign mmse_llr_gain   = gram_head[7:0];

// ----------------------------------------------------------------------------
// Equalizer input and tag
// ----------------------------------------------------------------------------
// Tag, low bits first: modulation, two_layers, dmrs_complete, lost, marker,
// RE in PRB, PRB, PRB count, first PRB, symbol, slot, ue_id
wire       tag_lost = data_take & (sum_lost | sum_mismatch);
wire [3:0] tag_re   = {data_head[2:0], re_odd};

assign eq_valid  = data_take | inject;
assign eq_bundle = data_head[11:4];
assign eq_tag    = {data_head[50:43],
                    data_head[42:38],
                    data_head[37:34],
                    data_head[33:25],
                    data_head[24:16],
                    data_head[11:3],
                    tag_re,
                    head_marker,
                    tag_lost,
                    data_head[12],
                    data_head[13],
                    data_head[15:14]};

// ----------------------------------------------------------------------------
// Events
// ----------------------------------------------------------------------------
always @(posedge clk) begin
    if (!rst_n) begin
        loss_event   <= 1'b0;
        loss_extra   <= 1'b0;
        reject_event <= 1'b0;
        late_event   <= 1'b0;
    end else begin
        loss_event   <= stop_now | late_lost | loss_extra;
        loss_extra   <= stop_now & late_lost;
        reject_event <= desc_pending & (desc_malformed | overlap_any | (~desc_late & ~check_pass));
        late_event   <= desc_pending & ~desc_malformed & ~overlap_any & desc_late;
    end
end

endmodule
