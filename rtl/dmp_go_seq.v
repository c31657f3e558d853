// ============================================================================
// dmp_go_seq.v
// Command sequencer of the partition
// ============================================================================

module dmp_go_seq #(
    parameter MF_LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        sched_go,
    input  wire [1:0]  sched_mode,
    input  wire [7:0]  sched_bundle,
    input  wire [1:0]  sched_pilot,

    output reg         cmd_valid,
    output reg  [1:0]  cmd_mode,
    output reg  [7:0]  cmd_bundle,
    input  wire        cmd_buffer,

    input  wire [63:0] head_word,
    input  wire        head_first,
    input  wire        head_valid,
    input  wire        report_head,
    input  wire        fifo_busy,
    input  wire        fifo_loss,
    output wire        pop,
    output wire [3:0]  claim_add,
    output wire        claim_release,

    output reg         aligned,
    output wire        unaligned_event,

    output wire        dmrs_valid,
    output wire [2:0]  dmrs_antenna,
    output wire [31:0] dmrs_sample,
    output wire        dmrs_lost,
    output wire [7:0]  dmrs_bundle,
    output wire [1:0]  dmrs_pilot,
    output wire        run_break,

    output wire        mf_valid,
    input  wire        mf_ready,
    output wire [63:0] mf_word,
    output wire [2:0]  mf_antenna,
    output wire        mf_buf,
    output wire        mf_lost
);

localparam [1:0] MODE_SKIP   = 2'd0;
localparam [1:0] MODE_DMRS   = 2'd1;
localparam [1:0] MODE_DATA   = 2'd2;
localparam [1:0] MODE_HEADER = 2'd3;
localparam [7:0] TO_HEADER   = 8'd255;

// A command's window opens 8 cycles after it enters the input register,
// which covers the estimate read that a data command may start.
localparam [2:0] LAUNCH_WAIT = 3'd6;

reg  [1:0] cmd_pilot;
reg        stream_ok;
wire       loss;

// ----------------------------------------------------------------------------
// Command input register
// ----------------------------------------------------------------------------
always @(posedge clk) begin
    if (!rst_n) begin
        cmd_valid <= 1'b0;
    end else begin
        cmd_valid <= sched_go;
    end
end

always @(posedge clk) begin
    cmd_mode   <= sched_mode;
    cmd_bundle <= sched_bundle;
    cmd_pilot  <= sched_pilot;
end

// ----------------------------------------------------------------------------
// Claims at receipt
// ----------------------------------------------------------------------------
// A group is claimed only while the stream is known to be aligned since
// the last header command, so commands after a loss never take words.
wire cmd_header  = cmd_valid && (cmd_mode == MODE_HEADER);
wire cmd_discard = cmd_valid && (cmd_mode == MODE_SKIP) && (cmd_bundle == TO_HEADER);
wire cmd_group   = cmd_valid && !cmd_header && !cmd_discard;

wire header_claim = cmd_header && report_head && aligned && !fifo_busy;
wire header_miss  = cmd_header && !header_claim;
wire group_claim  = cmd_group && stream_ok;

assign claim_add     = header_claim ? 4'd1 : (group_claim ? 4'd8 : 4'd0);
assign claim_release = loss;

always @(posedge clk) begin
    if (!rst_n) begin
        stream_ok <= 1'b0;
    end else if (loss || cmd_discard) begin
        stream_ok <= 1'b0;
    end else if (cmd_header) begin
        stream_ok <= 1'b1;
    end
end

// ----------------------------------------------------------------------------
// Pending command
// ----------------------------------------------------------------------------
reg       pending_valid;
reg [2:0] pending_wait;
reg [1:0] pending_mode;
reg       pending_discard;
reg [7:0] pending_bundle;
reg [1:0] pending_pilot;
reg       pending_buffer;
reg       pending_use;

wire launch = pending_valid && (pending_wait == LAUNCH_WAIT);

always @(posedge clk) begin
    if (!rst_n) begin
        pending_valid <= 1'b0;
        pending_wait  <= 3'd0;
    end else if (cmd_valid) begin
        pending_valid <= 1'b1;
        pending_wait  <= 3'd0;
    end else if (launch) begin
        pending_valid <= 1'b0;
    end else if (pending_valid) begin
        pending_wait <= pending_wait + 3'd1;
    end
end

always @(posedge clk) begin
    if (cmd_valid) begin
        pending_mode    <= cmd_mode;
        pending_discard <= cmd_discard;
        pending_bundle  <= cmd_bundle;
        pending_pilot   <= cmd_pilot;
        pending_buffer  <= cmd_buffer;
    end
end

// A loss takes back the words of every command not yet carried out
always @(posedge clk) begin
    if (!rst_n) begin
        pending_use <= 1'b0;
    end else if (cmd_valid) begin
        pending_use <= (header_claim || group_claim) && !loss;
    end else if (loss) begin
        pending_use <= 1'b0;
    end
end

// ----------------------------------------------------------------------------
// Command window
// ----------------------------------------------------------------------------
// A group pops one word per cycle for 8 cycles, a header one word. A word
// that is missing, or a header inside a group, is a loss. A discard runs
// until a header is at the head, and nothing follows it before then.
reg       window_active;
reg [2:0] window_index;
reg [1:0] window_mode;
reg       window_discard;
reg [7:0] window_bundle;
reg [1:0] window_pilot;
reg       window_buffer;
reg       window_use;

wire window_group  = window_active && !window_discard && (window_mode != MODE_HEADER);
wire window_header = window_active && (window_mode == MODE_HEADER);
wire window_drop   = window_active && window_discard;

wire word_ok   = window_use && head_valid && !head_first;
wire header_ok = window_use && head_valid && head_first;
wire drop_word = window_drop && head_valid && !head_first;
wire drop_done = window_drop && head_valid && head_first;

// A group moves one word a cycle, but a data group under one lane moves
// only as the lane takes its words (matched filter feed, below).
wire window_step;

wire slot_loss = (window_step && window_use && !word_ok) || (window_header && window_use && !header_ok);

assign pop  = (window_step && word_ok) || (window_header && header_ok) || drop_word;
assign loss = fifo_loss || header_miss || slot_loss;

always @(posedge clk) begin
    if (!rst_n) begin
        window_active <= 1'b0;
        window_index  <= 3'd0;
    end else if (launch) begin
        window_active <= 1'b1;
        window_index  <= 3'd0;
    end else if (window_step) begin
        window_active <= (window_index != 3'd7);
        window_index  <= window_index + 3'd1;
    end else if (window_header || drop_done) begin
        window_active <= 1'b0;
    end
end

always @(posedge clk) begin
    if (launch) begin
        window_mode    <= pending_mode;
        window_discard <= pending_discard;
        window_bundle  <= pending_bundle;
        window_pilot   <= pending_pilot;
        window_buffer  <= pending_buffer;
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        window_use <= 1'b0;
    end else if (launch) begin
        window_use <= pending_use && !loss;
    end else if (loss) begin
        window_use <= 1'b0;
    end
end

// ----------------------------------------------------------------------------
// Alignment
// ----------------------------------------------------------------------------
// The head report lags a claim release by two cycles, so recovery waits
// until the report reflects the pointers after the loss.
reg loss_q;

wire recover = !aligned && report_head && !fifo_busy && !loss && !loss_q;

always @(posedge clk) begin
    if (!rst_n) begin
        aligned <= 1'b0;
        loss_q  <= 1'b0;
    end else begin
        loss_q <= loss;
        if (loss) begin
            aligned <= 1'b0;
        end else if (recover) begin
            aligned <= 1'b1;
        end
    end
end

assign unaligned_event = aligned && loss;

// ----------------------------------------------------------------------------
// DMRS words
// ----------------------------------------------------------------------------
assign dmrs_valid   = window_group && (window_mode == MODE_DMRS);
assign dmrs_antenna = window_index;
assign dmrs_sample  = head_word[31:0] & {32{word_ok}};
assign dmrs_lost    = !word_ok;
assign dmrs_bundle  = window_bundle;
assign dmrs_pilot   = window_pilot;
assign run_break    = launch && (pending_discard || (pending_mode != MODE_DMRS));

// ----------------------------------------------------------------------------
// Data word staging
// ----------------------------------------------------------------------------
// With two lanes or more, data words leave the FIFO at one per cycle, like
// every other group, and wait here for the matched filter. A command 8
// cycles after a data group then finds its words at the head and keeps its
// fixed window. One lane has no stage and takes each word from the head.
localparam STAGE_WORDS = (MF_LANES == 1) ? 0 : 8;

wire        stage_write = window_group && (window_mode == MODE_DATA);
wire [64:0] stage_q [0:7];

genvar slot;
generate
    for (slot = 0; slot < STAGE_WORDS; slot = slot + 1) begin : g_stage
        reg  [64:0] word;
        wire        word_clk;

        dmp_icg u_icg (
            .clk     (clk),
            .en      (stage_write && (window_index == slot)),
            .test_en (scan_en),
            .gclk    (word_clk)
        );

        always @(posedge word_clk) begin
            word <= {!word_ok, head_word & {64{word_ok}}};
        end

        assign stage_q[slot] = word;
    end
endgenerate

// ----------------------------------------------------------------------------
// Matched filter feed
// ----------------------------------------------------------------------------
// One lane takes each data word from the FIFO head, once every 4 cycles, so
// its window lasts 30 cycles within the data spacing of 32. It takes the
// first word a cycle after the window opens, as the staged feed does, to
// keep the window's margin over the estimate read.
//
// The staged feed's registers are declared outside its branch, so that they
// keep their names in the two-lane netlist.
reg       feed_active;
reg [2:0] feed_index;
reg       feed_buffer;

generate
    if (MF_LANES == 1) begin : g_direct_feed
        reg window_opening;

        always @(posedge clk) begin
            if (!rst_n) begin
                window_opening <= 1'b0;
            end else begin
                window_opening <= launch;
            end
        end

        wire data_window = window_group && (window_mode == MODE_DATA);

        assign window_step = data_window ? (mf_valid && mf_ready) : window_group;

        assign mf_valid   = data_window && !window_opening;
        assign mf_word    = head_word & {64{word_ok}};
        assign mf_lost    = !word_ok;
        assign mf_antenna = window_index;
        assign mf_buf     = window_buffer;
    end else begin : g_staged_feed
        assign window_step = window_group;

        wire feed_start = stage_write && (window_index == 3'd0);
        wire feed_take  = feed_active && mf_ready;

        always @(posedge clk) begin
            if (!rst_n) begin
                feed_active <= 1'b0;
                feed_index  <= 3'd0;
            end else if (feed_start) begin
                feed_active <= 1'b1;
                feed_index  <= 3'd0;
            end else if (feed_take) begin
                feed_active <= (feed_index != 3'd7);
                feed_index  <= feed_index + 3'd1;
            end
        end

        always @(posedge clk) begin
            if (feed_start) begin
                feed_buffer <= window_buffer;
            end
        end

        wire [64:0] feed_entry = stage_q[feed_index];

        assign mf_valid   = feed_active;
        assign mf_word    = feed_entry[63:0];
        assign mf_lost    = feed_entry[64];
        assign mf_antenna = feed_index;
        assign mf_buf     = feed_buffer;
    end
endgenerate

endmodule
