// ============================================================================
// tb_dmp_egress_fifo.sv
// Egress FIFO traffic, resets and frame close
// ============================================================================
`timescale 1ps/10fs

module tb_dmp_egress_fifo;

localparam CORE_PERIOD = 889;
localparam FH_PERIOD   = 2560;
localparam RESET_MIN   = 20000;
localparam MAX_BEATS   = 262144;
localparam SWEEP_STEPS = 48;
localparam SWEEP_STEP  = 317;

// ============================================================================
// Clocks and device
// ============================================================================

reg core_clk = 1'b0;
reg fh_clk   = 1'b0;

initial begin
    #(($urandom % 2000) + 0.25);
    forever begin
        #444 core_clk = 1'b1;
        #445 core_clk = 1'b0;
    end
end

initial begin
    #(($urandom % 3000) + 0.75);
    forever begin
        #1280 fh_clk = ~fh_clk;
    end
end

reg         core_rst_n_raw = 1'b0;
reg         fh_rst_n_raw   = 1'b0;
reg         wr_valid       = 1'b0;
reg  [73:0] wr_data        = 74'd0;
reg         fh_tready      = 1'b0;
wire [4:0]  wr_used;
wire        wr_open;
wire        fh_reset_seen;
wire [63:0] fh_tdata;
wire [7:0]  fh_tkeep;
wire        fh_tlast;
wire        fh_tuser;
wire        fh_tvalid;

dmp_egress_fifo u_dut (
    .core_clk       (core_clk),
    .core_rst_n_raw (core_rst_n_raw),
    .fh_clk         (fh_clk),
    .fh_rst_n_raw   (fh_rst_n_raw),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data),
    .wr_used        (wr_used),
    .wr_open        (wr_open),
    .fh_reset_seen  (fh_reset_seen),
    .fh_tdata       (fh_tdata),
    .fh_tkeep       (fh_tkeep),
    .fh_tlast       (fh_tlast),
    .fh_tuser       (fh_tuser),
    .fh_tvalid      (fh_tvalid),
    .fh_tready      (fh_tready)
);

// ============================================================================
// Error count and reset record
// ============================================================================

integer errors   = 0;
reg     checking = 1'b0;

task automatic fail(input string message);
    begin
        errors = errors + 1;
        $error("%t: %s", $realtime, message);
    end
endtask

time    last_core_reset = 0;
time    core_release    = 0;
time    core_horizon    = 0;
time    drop_horizon    = 0;
integer core_resets     = 0;
integer fh_resets       = 0;
reg     reopen_pending  = 1'b0;
reg     close_check     = 1'b0;
reg     empty_on_reopen = 1'b0;

// A beat written up to the horizon may be dropped by a reset
always @(negedge core_rst_n_raw) begin
    last_core_reset = $time;
    core_horizon    = $time;
    drop_horizon    = $time;
    core_resets     = core_resets + 1;
    reopen_pending  = 1'b1;
end

always @(posedge core_rst_n_raw) begin
    core_release = $time;
end

// ============================================================================
// Core side writer
// ============================================================================

reg  [73:0] beat_log [0:MAX_BEATS-1];
time        write_time [0:MAX_BEATS-1];
integer     next_seq    = 0;
integer     frame_left  = 0;
integer     write_pct   = 100;
reg         writer_on   = 1'b0;
reg  [73:0] pending;
reg         pending_ok  = 1'b0;

function automatic [73:0] make_beat(input integer seq, input integer left);
    reg [7:0] keep;
    reg       user;
    begin
        keep = 8'hFF;
        user = 1'b0;
        if (left == 1) begin
            keep = 8'hFF >> ($urandom % 8);
            user = $urandom % 2;
        end
        make_beat = {user, (left == 1), keep, $urandom, seq[31:0]};
    end
endfunction

always @(posedge core_clk) begin
    if (!core_rst_n_raw) begin
        core_horizon = $time;
        drop_horizon = $time;
    end

    if (!u_dut.fh_rst_n || fh_reset_seen) begin
        drop_horizon = $time;
    end

    if (wr_valid && wr_open) begin
        beat_log[next_seq]   = wr_data;
        write_time[next_seq] = $time;
        next_seq             = next_seq + 1;
        pending_ok           = 1'b0;
    end

    if (!core_rst_n_raw) begin
        pending_ok = 1'b0;
        frame_left = 0;
    end

    if (!pending_ok && core_rst_n_raw && writer_on) begin
        if (frame_left == 0) begin
            frame_left = ($urandom % 6) + 1;
        end
        pending    = make_beat(next_seq, frame_left);
        frame_left = frame_left - 1;
        pending_ok = 1'b1;
    end

    wr_data  <= pending;
    wr_valid <= pending_ok && core_rst_n_raw && (($urandom % 100) < write_pct);
end

// ============================================================================
// Fronthaul side receiver
// ============================================================================

integer ready_pct      = 100;
reg     ready_hold_low = 1'b0;

reg         prev_valid     = 1'b0;
reg         prev_ready     = 1'b0;
reg  [73:0] prev_beat      = 74'd0;
reg         fh_reset_edge  = 1'b0;
time        prev_edge      = 0;
time        load_time      = 0;
integer     last_id        = -1;
reg         last_tlast     = 1'b1;
reg         stream_closed  = 1'b1;
integer     closing_beats  = 0;
integer     delivered      = 0;
integer     stale_beats    = 0;
integer     held_at_reset  = 0;

always @(negedge fh_rst_n_raw) begin
    drop_horizon    = $time;
    fh_resets       = fh_resets + 1;
    if (fh_tvalid && !fh_tready) begin
        held_at_reset = held_at_reset + 1;
    end
end

always @(negedge core_rst_n_raw) begin
    if (fh_tvalid && !fh_tready) begin
        held_at_reset = held_at_reset + 1;
    end
end

task automatic check_transfer(input [73:0] beat);
    integer id;
    integer skipped;
    begin
        id = beat[31:0];
        if (beat[71:64] == 8'd0) begin
            closing_beats = closing_beats + 1;
            if (beat !== {1'b1, 1'b1, 8'd0, 64'd0}) begin
                fail("closing beat is not {tuser 1, tlast 1, tkeep 0, tdata 0}");
            end
            if (last_tlast) begin
                fail("closing beat after a beat that had tlast");
            end
            if (last_id >= 0 && write_time[last_id] > core_horizon) begin
                fail("closing beat without a core reset");
            end
            last_tlast    = 1'b1;
            stream_closed = 1'b1;
        end else begin
            delivered = delivered + 1;
            if (id >= next_seq || id <= last_id) begin
                fail($sformatf("beat %0d out of order after %0d", id, last_id));
            end else begin
                if (beat !== beat_log[id]) begin
                    fail($sformatf("beat %0d content differs", id));
                end
                skipped = last_id + 1;
                if (skipped < id && write_time[skipped] > drop_horizon) begin
                    fail($sformatf("beats %0d to %0d lost without a reset", skipped, id - 1));
                end
                if (write_time[id] <= core_horizon) begin
                    stale_beats = stale_beats + 1;
                    if (!reopen_pending) begin
                        fail($sformatf("beat %0d from before the core reset sent after the close", id));
                    end
                    if (load_time > last_core_reset + 3 * FH_PERIOD + CORE_PERIOD) begin
                        fail($sformatf("beat %0d loaded after the core reset was seen", id));
                    end
                end
            end
            last_id       = id;
            last_tlast    = beat[72];
            stream_closed = beat[72];
        end
    end
endtask

always @(posedge fh_clk) begin
    if (checking) begin
        if ($isunknown(fh_tvalid) || (fh_tvalid && $isunknown({fh_tuser, fh_tlast, fh_tkeep}))) begin
            fail("unknown fh control output");
        end
        if (fh_reset_edge && fh_tvalid) begin
            fail("fh_tvalid still high after an fh reset edge");
        end

        // fh_tvalid falls as fh_rst_n asserts, so no beat moves at an edge
        // inside the reset, and a held beat may fall untaken only then
        if (!fh_rst_n_raw && fh_tvalid) begin
            fail("fh_tvalid high at an fh_clk edge while fh_rst_n is low");
        end

        if (prev_valid && !prev_ready && !fh_reset_edge && fh_rst_n_raw) begin
            if (!fh_tvalid) begin
                fail("fh_tvalid fell before the transfer");
            end else if ({fh_tuser, fh_tlast, fh_tkeep, fh_tdata} !== prev_beat) begin
                fail("beat changed before the transfer");
            end
        end

        if (fh_tvalid && !(prev_valid && !prev_ready)) begin
            load_time = prev_edge;
        end

        if (fh_tvalid && fh_tready) begin
            check_transfer({fh_tuser, fh_tlast, fh_tkeep, fh_tdata});
        end

        // A beat taken at an fh reset edge still ends the abandoned frame
        if (!fh_rst_n_raw) begin
            stream_closed = 1'b1;
            last_tlast    = 1'b1;
        end
    end

    prev_valid    = fh_tvalid;
    prev_ready    = fh_tready;
    prev_beat     = {fh_tuser, fh_tlast, fh_tkeep, fh_tdata};
    fh_reset_edge = !fh_rst_n_raw;
    prev_edge     = $time;

    fh_tready <= !ready_hold_low && (($urandom % 100) < ready_pct);
end

// ============================================================================
// Core side room checks
// ============================================================================

reg     prev_open       = 1'b0;
reg     core_reset_edge = 1'b0;
integer fh_low_count    = 0;
integer fh_high_count   = 0;
integer epoch_seq       = 0;
integer reopen_checks   = 0;
time    longest_reopen  = 0;
reg     measure_reopen  = 1'b0;

always @(posedge core_clk) begin
    if (checking) begin
        if ($isunknown({wr_open, wr_used, fh_reset_seen})) begin
            fail("unknown core side output");
        end

        if (core_reset_edge && wr_open) begin
            fail("wr_open high after a core reset edge");
        end

        if (fh_reset_seen && wr_open) begin
            fail("wr_open high while fh_reset_seen");
        end

        if (wr_used > 5'd16) begin
            fail("wr_used above 16");
        end

        if (wr_open == (wr_used == 5'd16)) begin
            fail("wr_open and wr_used disagree");
        end

        if (fh_low_count > 3 && !fh_reset_seen) begin
            fail("fh side in reset but fh_reset_seen low");
        end

        if (fh_high_count > 3 && fh_reset_seen) begin
            fail("fh side out of reset but fh_reset_seen high");
        end

        // The next reopen must find the FIFO empty
        if (fh_reset_seen) begin
            empty_on_reopen = 1'b1;
        end

        if (wr_open && !prev_open) begin
            if (empty_on_reopen) begin
                reopen_checks = reopen_checks + 1;
                if (wr_used != 5'd0) begin
                    fail("wr_used not 0 when reopening after a reset");
                end
                empty_on_reopen = 1'b0;
                epoch_seq       = next_seq;
            end
            if (close_check) begin
                if (fh_tvalid) begin
                    fail("core side reopened while the fh side still holds a beat");
                end
                if (!stream_closed) begin
                    fail("core side reopened on an open frame");
                end
                if (measure_reopen && $time - core_release > longest_reopen) begin
                    longest_reopen = $time - core_release;
                end
                reopen_pending = 1'b0;
                close_check    = 1'b0;
            end
        end

        // FIFO plus the output register
        if (!empty_on_reopen) begin
            if (next_seq - ((last_id + 1 > epoch_seq) ? last_id + 1 : epoch_seq) > 17) begin
                fail("more beats in flight than the FIFO holds");
            end
        end
    end

    // A reopen seen from the next edge on follows this reset
    if (!core_rst_n_raw) begin
        close_check     = 1'b1;
        empty_on_reopen = 1'b1;
    end

    prev_open       = wr_open;
    core_reset_edge = !core_rst_n_raw;
    fh_low_count    = u_dut.fh_rst_n ? 0 : fh_low_count + 1;
    fh_high_count   = u_dut.fh_rst_n ? fh_high_count + 1 : 0;
end

// ============================================================================
// Stimulus
// ============================================================================

// Reset edges fall on x.5 ps, clear of both clocks' edges
task automatic wait_off_edge(input integer delay);
    real fraction;
    begin
        #(delay);
        fraction = $realtime - $floor($realtime);
        if (fraction <= 0.5) begin
            #(0.5 - fraction);
        end else begin
            #(1.5 - fraction);
        end
    end
endtask

task automatic pulse_resets(input reg core, input reg fh, input integer stagger);
    begin
        if (core && fh && stagger > 0) begin
            core_rst_n_raw = 1'b0;
            #(stagger);
            fh_rst_n_raw = 1'b0;
            #(RESET_MIN - stagger);
            core_rst_n_raw = 1'b1;
            #(stagger);
            fh_rst_n_raw = 1'b1;
        end else begin
            if (core) begin
                core_rst_n_raw = 1'b0;
            end
            if (fh) begin
                fh_rst_n_raw = 1'b0;
            end
            #(RESET_MIN);
            if (core) begin
                core_rst_n_raw = 1'b1;
            end
            if (fh) begin
                fh_rst_n_raw = 1'b1;
            end
        end
    end
endtask

task automatic wait_reopen(input integer limit_ns);
    integer waited;
    begin
        waited = 0;
        while (!wr_open && waited < limit_ns) begin
            #1000;
            waited = waited + 1;
        end
        if (!wr_open) begin
            fail($sformatf("core side still closed %0d ns after the reset", limit_ns));
        end
    end
endtask

task automatic drain_and_check;
    integer written_after;
    begin
        writer_on      = 1'b0;
        ready_hold_low = 1'b0;
        ready_pct      = 100;
        #(2000 * CORE_PERIOD);
        written_after = 0;
        for (int k = 0; k < next_seq; k = k + 1) begin
            if (write_time[k] > drop_horizon) begin
                written_after = written_after + 1;
            end
        end
        if (written_after > 0 && last_id != next_seq - 1) begin
            fail($sformatf("last beat %0d not delivered, last sent %0d", next_seq - 1, last_id));
        end
        if (fh_tvalid || !wr_open || wr_used != 5'd0) begin
            fail("FIFO not idle and empty after the drain");
        end
    end
endtask

// Hold fh_tready low on a beat in progress, then reset
task automatic held_reset(input reg core, input reg fh, input reg want_tlast);
    integer closes_before;
    integer tries;
    begin
        writer_on = 1'b1;
        write_pct = 100;
        ready_pct = 60;
        #(200 * CORE_PERIOD);
        ready_hold_low = 1'b1;
        tries = 0;
        @(posedge fh_clk);
        @(posedge fh_clk);
        while (!(fh_tvalid && !fh_tready && fh_tlast == want_tlast) && tries < 1000) begin
            ready_hold_low = (fh_tvalid && fh_tlast == want_tlast);
            @(posedge fh_clk);
            tries = tries + 1;
        end
        ready_hold_low = 1'b1;
        @(posedge fh_clk);
        if (!(fh_tvalid && fh_tlast == want_tlast)) begin
            fail("no beat of the wanted kind to hold");
        end

        closes_before = closing_beats;
        wait_off_edge($urandom % CORE_PERIOD);
        pulse_resets(core, fh, 0);

        // Long stall: a core reset alone must keep the core side closed,
        // an fh reset clears the stalled beat and lets it reopen
        if (core && !fh) begin
            for (int k = 0; k < 1500; k = k + 1) begin
                @(posedge core_clk);
                if (wr_open) begin
                    fail("core side open while the closing frame is stalled");
                end
            end
            if (!fh_tvalid) begin
                fail("beat in progress dropped on a core reset");
            end
        end else begin
            if (fh_tvalid) begin
                fail("fh_tvalid high after an fh reset");
            end
            wait_reopen(2000);
        end

        ready_hold_low = 1'b0;
        ready_pct      = 100;
        wait_reopen(2000);

        if (core && !fh && !want_tlast && closing_beats != closes_before + 1) begin
            fail("open frame not closed by exactly one closing beat");
        end
        if ((fh || want_tlast) && closing_beats != closes_before) begin
            fail("closing beat where none was due");
        end
        #(300 * CORE_PERIOD);
    end
endtask

// Reset at a given offset after a write
task automatic sweep_reset(input integer kind, input integer offset);
    begin
        writer_on = 1'b1;
        write_pct = ($urandom % 2) ? 100 : 40;
        ready_pct = ($urandom % 3 == 0) ? 30 : 100;
        #((200 + ($urandom % 200)) * CORE_PERIOD);
        @(posedge core_clk);
        while (!(wr_valid && wr_open)) begin
            @(posedge core_clk);
        end
        wait_off_edge(offset);
        measure_reopen = 1'b1;
        case (kind)
            0: pulse_resets(1'b1, 1'b0, 0);
            1: pulse_resets(1'b0, 1'b1, 0);
            2: pulse_resets(1'b1, 1'b1, 0);
            default: pulse_resets(1'b1, 1'b1, 1 + ($urandom % (RESET_MIN - 1)));
        endcase
        ready_pct = 100;
        wait_reopen(2000);
        measure_reopen = 1'b0;
    end
endtask

initial begin
    $timeformat(-9, 3, " ns", 0);

    // Both resets from time 0 clear the random start state
    #(RESET_MIN + 5000);
    checking = 1'b1;
    wait_off_edge(5000);
    core_rst_n_raw = 1'b1;
    fh_rst_n_raw   = 1'b1;
    wait_reopen(2000);

    // Plain traffic with back-pressure
    writer_on = 1'b1;
    write_pct = 100;
    ready_pct = 50;
    #(4000 * CORE_PERIOD);
    drain_and_check();

    // Close rules with the beat held
    held_reset(1'b1, 1'b0, 1'b0);
    held_reset(1'b1, 1'b0, 1'b1);
    held_reset(1'b0, 1'b1, 1'b0);
    held_reset(1'b1, 1'b1, 1'b0);
    drain_and_check();

    // Every offset across a transfer, each reset kind
    for (int step = 0; step < SWEEP_STEPS; step = step + 1) begin
        for (int kind = 0; kind < 4; kind = kind + 1) begin
            sweep_reset(kind, step * SWEEP_STEP);
        end
    end
    drain_and_check();

    $display("RESULT tb_dmp_egress_fifo beats=%0d delivered=%0d closing=%0d stale=%0d held=%0d core_resets=%0d fh_resets=%0d reopen_checks=%0d longest_reopen_ns=%0d errors=%0d",
             next_seq, delivered, closing_beats, stale_beats, held_at_reset,
             core_resets, fh_resets, reopen_checks, longest_reopen / 1000, errors);
    if (errors == 0) begin
        $display("PASS tb_dmp_egress_fifo");
    end else begin
        $fatal(1, "FAIL tb_dmp_egress_fifo");
    end
    $finish;
end

initial begin
    #(400_000_000);
    $fatal(1, "FAIL tb_dmp_egress_fifo: time limit");
end

endmodule
