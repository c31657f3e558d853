// ============================================================================
// dmp_desc_in.v
// Descriptor port, beat assembly and rule checks
// ============================================================================

module dmp_desc_in #(
    parameter CARRIER_PRB = 273
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [63:0] desc_data,
    input  wire        desc_valid,
    output wire        desc_ready,

    input  wire [4:0]  free_entries,
    input  wire        cur_valid,
    input  wire [4:0]  cur_slot,
    input  wire [3:0]  cur_symbol,

    output reg         pending,
    output reg         malformed,
    output wire        late,
    output reg  [7:0]  ue_id,
    output reg  [8:0]  first_prb,
    output reg  [8:0]  end_prb,
    output reg  [1:0]  modulation,
    output reg         two_layers,
    output reg  [4:0]  slot,
    output reg  [3:0]  dmrs_symbol,
    output reg  [3:0]  last_symbol,
    output reg  [30:0] c_init,
    output reg  [15:0] noise_var,
    output reg  [7:0]  llr_gain,
    input  wire        resolve
);

localparam [9:0] CARRIER_END = CARRIER_PRB;
localparam       HAS_SHORT   = (CARRIER_PRB % 2) == 1;

// ----------------------------------------------------------------------------
// Port side
// ----------------------------------------------------------------------------
// A descriptor holds an entry from its first beat until the scheduler
// resolves it. At most two are held, one in assembly and one pending.
reg [1:0] beat;
reg       has_gain;
reg [1:0] in_flight;

wire accept      = desc_valid & desc_ready;
wire accept_head = accept & (beat == 2'd0);
wire accept_last = accept & ((beat == 2'd2) | ((beat == 2'd1) & ~has_gain));

wire [1:0] beat_next = accept_last ? 2'd0 : (accept ? beat + 2'd1 : beat);

// A reject releases its entry one cycle late, which only delays ready.
wire [2:0] reserved     = {1'b0, in_flight} + {2'b00, accept_head};
wire [1:0] flight_next  = in_flight + {1'b0, accept_head} - {1'b0, resolve};
wire       entry_left   = free_entries > {2'b00, reserved};
wire       holder_left  = flight_next != 2'd2;

reg ready_q;

// desc_ready falls as the reset asserts, so that no beat is taken at the
// edge before the register's synchronous clear. The register is 0 by the
// release, so the gate adds no pulse, and in test mode it passes the
// register through.
assign desc_ready = ready_q & rst_n;

always @(posedge clk) begin
    if (!rst_n) begin
        ready_q    <= 1'b0;
        beat       <= 2'd0;
        has_gain   <= 1'b0;
        in_flight  <= 2'd0;
    end else begin
        ready_q    <= (beat_next != 2'd0) | (entry_left & holder_left);
        beat       <= beat_next;
        in_flight  <= flight_next;

        if (accept_head) begin
            has_gain <= desc_data[42];
        end
    end
end

// ----------------------------------------------------------------------------
// Input register
// ----------------------------------------------------------------------------
reg [47:0] beat_data;
reg        beat_valid;
reg [1:0]  beat_index;
reg        beat_last;

`ifdef DMP_LP
wire beat_clk;

dmp_icg u_icg_beat (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (beat_clk)
);

always @(posedge beat_clk) begin
`else
always @(posedge clk) begin
`endif
    beat_data <= desc_data[47:0];
end

always @(posedge clk) begin
    if (!rst_n) begin
        beat_valid <= 1'b0;
        beat_index <= 2'd0;
        beat_last  <= 1'b0;
    end else begin
        beat_valid <= accept;
        beat_index <= beat;
        beat_last  <= accept_last;
    end
end

// ----------------------------------------------------------------------------
// Assembly
// ----------------------------------------------------------------------------
// The last beat goes straight to the pending register when that is free. A
// descriptor every two cycles then keeps desc_ready high.
reg [41:0] word_0;
reg [46:0] word_1;
reg [7:0]  word_2;
reg        assembled;

wire last_here = beat_valid & beat_last;
wire move      = (last_here | assembled) & (~pending | resolve);

wire [46:0] view_1 = (beat_valid & (beat_index == 2'd1)) ? {beat_data[47:32], beat_data[30:0]} : word_1;
wire [7:0]  view_2 = (beat_valid & (beat_index == 2'd2)) ? beat_data[7:0] : word_2;

wire word_0_load = beat_valid & (beat_index == 2'd0);
wire word_1_load = beat_valid & (beat_index == 2'd1);
wire word_2_load = beat_valid & (beat_index != 2'd1);
wire word_0_clk;
wire word_1_clk;
wire word_2_clk;

dmp_icg u_icg_word_0 (
    .clk     (clk),
    .en      (word_0_load),
    .test_en (scan_en),
    .gclk    (word_0_clk)
);

dmp_icg u_icg_word_1 (
    .clk     (clk),
    .en      (word_1_load),
    .test_en (scan_en),
    .gclk    (word_1_clk)
);

dmp_icg u_icg_word_2 (
    .clk     (clk),
    .en      (word_2_load),
    .test_en (scan_en),
    .gclk    (word_2_clk)
);

always @(posedge word_0_clk) begin
    word_0 <= beat_data[41:0];
end

always @(posedge word_1_clk) begin
    word_1 <= {beat_data[47:32], beat_data[30:0]};
end

// Without a gain beat the gain stays at 1.0.
always @(posedge word_2_clk) begin
    word_2 <= (beat_index == 2'd0) ? 8'd16 : beat_data[7:0];
end

always @(posedge clk) begin
    if (!rst_n) begin
        assembled <= 1'b0;
    end else begin
        assembled <= (last_here | assembled) & ~move;
    end
end

// ----------------------------------------------------------------------------
// Rules
// ----------------------------------------------------------------------------
wire [8:0] asm_first_prb   = word_0[16:8];
wire [8:0] asm_num_prb     = word_0[25:17];
wire [4:0] asm_slot        = word_0[33:29];
wire [3:0] asm_dmrs_symbol = word_0[37:34];
wire [3:0] asm_num_symbols = word_0[41:38];

wire [9:0] prb_sum    = {1'b0, asm_first_prb} + {1'b0, asm_num_prb};
wire [4:0] symbol_sum = {1'b0, asm_dmrs_symbol} + {1'b0, asm_num_symbols};

// An odd count must end at the carrier's last PRB, which forms a bundle on
// its own only in an odd carrier (PRB 272 of 273). An even carrier has no
// such bundle, so there every odd count is rejected.
wire odd_start    = asm_first_prb[0];
wire odd_end      = asm_num_prb[0] & (!HAS_SHORT | (prb_sum != CARRIER_END));
wire past_carrier = prb_sum > CARRIER_END;
wire no_prbs      = asm_num_prb == 9'd0;
wire bad_slot     = asm_slot > 5'd19;
wire bad_symbols  = (asm_num_symbols == 4'd0) | (symbol_sum > 5'd14);

// ----------------------------------------------------------------------------
// Pending descriptor
// ----------------------------------------------------------------------------
always @(posedge clk) begin
    if (!rst_n) begin
        pending <= 1'b0;
    end else if (move) begin
        pending <= 1'b1;
    end else if (resolve) begin
        pending <= 1'b0;
    end
end

wire pending_clk;

dmp_icg u_icg_pending (
    .clk     (clk),
    .en      (move),
    .test_en (scan_en),
    .gclk    (pending_clk)
);

always @(posedge pending_clk) begin
    malformed   <= odd_start | odd_end | past_carrier | no_prbs | bad_slot | bad_symbols;
    ue_id       <= word_0[7:0];
    first_prb   <= asm_first_prb;
    end_prb     <= prb_sum[8:0];
    modulation  <= word_0[27:26];
    two_layers  <= word_0[28];
    slot        <= asm_slot;
    dmrs_symbol <= asm_dmrs_symbol;
    last_symbol <= symbol_sum[3:0] - 4'd1;
    c_init      <= view_1[30:0];
    noise_var   <= view_1[46:31];
    llr_gain    <= view_2;
end

assign late = cur_valid & (slot == cur_slot) & (dmrs_symbol <= cur_symbol);

endmodule
