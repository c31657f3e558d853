// ============================================================================
// tb_dmp_ring_node.sv
// Ring node frames, register accesses and resets
// ============================================================================
`timescale 1ps/10fs

module tb_dmp_ring_node;

localparam CORE_PERIOD = 889;
localparam RING_PERIOD = 10000;
localparam RESET_MIN   = 20000;
localparam NODE        = 3'd3;
localparam SWEEP_STEPS = 160;
localparam SWEEP_STEP  = 1100;
localparam MAX_ACCESS  = 65536;

// ============================================================================
// Clocks and device
// ============================================================================

reg core_clk = 1'b0;
reg ring_clk = 1'b0;

initial begin
    #(($urandom % 2000) + 0.25);
    forever begin
        #444 core_clk = 1'b1;
        #445 core_clk = 1'b0;
    end
end

initial begin
    #(($urandom % 10000) + 0.75);
    forever begin
        #5000 ring_clk = ~ring_clk;
    end
end

reg         core_rst_n_raw = 1'b0;
reg         ring_rst_n_raw = 1'b0;
reg  [7:0]  ring_in_data   = 8'd0;
reg         ring_in_valid  = 1'b0;
wire [7:0]  ring_out_data;
wire        ring_out_valid;
wire        reg_req;
wire        reg_we;
wire [7:0]  reg_addr;
wire [31:0] reg_wdata;
reg  [31:0] reg_rdata;
reg         reg_err;

dmp_ring_node u_dut (
    .ring_clk       (ring_clk),
    .ring_rst_n_raw (ring_rst_n_raw),
    .core_clk       (core_clk),
    .core_rst_n_raw (core_rst_n_raw),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .node_id        (NODE),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err)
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
time    last_ring_reset = 0;
integer core_resets     = 0;
integer ring_resets     = 0;

always @(negedge core_rst_n_raw) begin
    last_core_reset = $time;
    core_resets     = core_resets + 1;
end

always @(posedge core_rst_n_raw) begin
    core_release = $time;
end

always @(negedge ring_rst_n_raw) begin
    last_ring_reset = $time;
    ring_resets     = ring_resets + 1;
end

// ============================================================================
// Register file of the owner
// ============================================================================

reg  [31:0] regs [0:7];
wire        known = (reg_addr[7:5] == 3'd0) && (reg_addr[1:0] == 2'd0);

integer     access_count = 0;
time        access_time  [0:MAX_ACCESS-1];
reg         access_we    [0:MAX_ACCESS-1];
reg  [7:0]  access_addr  [0:MAX_ACCESS-1];
reg  [31:0] access_wdata [0:MAX_ACCESS-1];
reg  [31:0] access_rdata [0:MAX_ACCESS-1];
reg         access_err   [0:MAX_ACCESS-1];

always @(*) begin
    reg_rdata = 32'd0;
    reg_err   = 1'b1;
    if (known) begin
        reg_rdata = regs[reg_addr[4:2]];
        reg_err   = 1'b0;
    end
end

reg prev_req        = 1'b0;
reg core_reset_edge = 1'b0;

always @(posedge core_clk) begin
    if (checking) begin
        if ($isunknown(reg_req)) begin
            fail("reg_req unknown");
        end
        if (reg_req && prev_req) begin
            fail("reg_req longer than one cycle");
        end
        if (reg_req && core_reset_edge) begin
            fail("reg_req after a core reset edge");
        end
    end

    if (!u_dut.core_rst_n) begin
        for (int k = 0; k < 8; k = k + 1) begin
            regs[k] <= 32'h5200_0000 + k;
        end
    end else if (reg_req) begin
        access_time[access_count]  = $time;
        access_we[access_count]    = reg_we;
        access_addr[access_count]  = reg_addr;
        access_wdata[access_count] = reg_wdata;
        access_rdata[access_count] = reg_rdata;
        access_err[access_count]   = reg_err;
        access_count               = access_count + 1;
        if (reg_we && known) begin
            regs[reg_addr[4:2]] <= reg_wdata;
        end
    end

    prev_req        = reg_req;
    core_reset_edge = !core_rst_n_raw;
end

// ============================================================================
// Ring output monitor
// ============================================================================

reg         prev_in_valid = 1'b0;
reg  [7:0]  prev_in_data  = 8'd0;
reg         prev_in_pass  = 1'b0;
reg         ring_in_pass  = 1'b0;
reg         ring_reset_edge = 1'b0;
reg  [7:0]  collect [0:5];
integer     collected   = 0;
reg  [47:0] response;
reg         response_ready = 1'b0;
integer     passed_bytes   = 0;
integer     cut_frames     = 0;
reg         out_idle_seen  = 1'b1;

always @(posedge ring_clk) begin
    if (checking) begin
        if ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data))) begin
            fail("unknown ring output");
        end

        if (prev_in_pass && !ring_reset_edge) begin
            if (ring_out_valid !== prev_in_valid || (prev_in_valid && ring_out_data !== prev_in_data)) begin
                fail("passed byte not repeated one cycle later");
            end
            if (prev_in_valid) begin
                passed_bytes = passed_bytes + 1;
            end
        end else if (ring_out_valid) begin
            if (collected == 0 && !out_idle_seen) begin
                fail("response frame not preceded by an idle cycle");
            end
            if (collected < 6) begin
                collect[collected] = ring_out_data;
            end
            collected = collected + 1;
        end

        if (!ring_out_valid && collected > 0) begin
            if (collected == 6) begin
                response = {collect[5], collect[4], collect[3], collect[2], collect[1], collect[0]};
                response_ready = 1'b1;
            end else if (ring_reset_edge || $time - last_ring_reset < 3 * RING_PERIOD) begin
                cut_frames = cut_frames + 1;
            end else begin
                fail($sformatf("response frame of %0d bytes", collected));
            end
            collected = 0;
        end
    end

    out_idle_seen   = !ring_out_valid;
    prev_in_valid   = ring_in_valid;
    prev_in_data    = ring_in_data;
    prev_in_pass    = ring_in_pass;
    ring_reset_edge = !ring_rst_n_raw;
end

// ============================================================================
// Host
// ============================================================================

reg  [31:0] shadow       [0:7];
reg         shadow_valid [0:7];
integer     frames_ok    = 0;
integer     frames_err   = 0;
integer     frames_lost  = 0;
integer     reset_errors = 0;
integer     shadow_hits  = 0;
integer     longest_turn = 0;

always @(negedge core_rst_n_raw) begin
    for (int k = 0; k < 8; k = k + 1) begin
        shadow_valid[k] = 1'b0;
    end
end

// Inputs change 1 ps after a ring edge, clear of the sampling edge
task automatic ring_cycles(input integer count);
    begin
        repeat (count) @(posedge ring_clk);
        #1;
    end
endtask

task automatic send_frame(input [7:0] head, input [7:0] addr, input [31:0] data, input pass);
    reg [47:0] frame;
    begin
        frame = {data, addr, head};
        for (int k = 0; k < 6; k = k + 1) begin
            ring_in_valid = 1'b1;
            ring_in_data  = frame[8*k +: 8];
            ring_in_pass  = pass;
            ring_cycles(1);
        end
        ring_in_valid = 1'b0;
        ring_in_data  = 8'd0;
        ring_cycles(1);
        ring_in_pass  = 1'b0;
    end
endtask

// A frame for another node, or a response, passes unchanged
task automatic pass_frame;
    reg [7:0] head;
    begin
        head = $urandom;
        if (head[2:0] == NODE) begin
            head[6] = 1'b1;
        end
        send_frame(head, $urandom, $urandom, 1'b1);
        ring_cycles(2);
    end
endtask

// One access from the host, checked against the owner's log
task automatic own_access(input reg we, input [7:0] addr, input [31:0] data, input reg expect_ok, output reg ok);
    reg  [7:0]  head;
    integer     first_access;
    integer     waited;
    integer     index;
    time        sent_at;
    reg  [31:0] want;
    begin
        ok           = 1'b0;
        head         = {we, 2'b00, 2'($urandom), NODE};
        first_access = access_count;
        sent_at      = $time;
        response_ready = 1'b0;
        send_frame(head, addr, data, 1'b0);
        waited = 0;
        while (!response_ready && waited < 100) begin
            ring_cycles(1);
            waited = waited + 1;
        end

        if (!response_ready) begin
            frames_lost = frames_lost + 1;
            if (last_ring_reset < sent_at) begin
                fail("frame lost without a ring reset");
            end
            if (we) begin
                shadow_valid[addr[4:2]] = 1'b0;
            end
        end else begin
            response_ready = 1'b0;
            if (waited > longest_turn) begin
                longest_turn = waited;
            end
            if (response[7] !== we || response[6] !== 1'b1 || response[4:0] !== head[4:0]) begin
                fail("response head wrong");
            end
            if (response[15:8] !== addr) begin
                fail("response address changed");
            end
            if (access_count - first_access > 1) begin
                fail("more than one access for one frame");
            end

            if (!response[5]) begin
                frames_ok = frames_ok + 1;
                ok        = 1'b1;
                index     = first_access;
                want      = we ? data : access_rdata[index];
                if (access_count - first_access != 1) begin
                    fail("response without an access");
                end else if (access_we[index] !== we || access_addr[index] !== addr || (we && access_wdata[index] !== data)) begin
                    fail("access differs from the frame");
                end else if (access_err[index]) begin
                    fail("error bit lost");
                end
                if (response[47:16] !== want) begin
                    fail("response data wrong");
                end
                // A core reset after the write has cleared the register again
                if (we) begin
                    shadow[addr[4:2]]       = data;
                    shadow_valid[addr[4:2]] = core_rst_n_raw && (last_core_reset < access_time[index]);
                end else if (shadow_valid[addr[4:2]]) begin
                    shadow_hits = shadow_hits + 1;
                    if (response[47:16] !== shadow[addr[4:2]]) begin
                        fail("register lost its value");
                    end
                end
            end else begin
                frames_err = frames_err + 1;
                index      = first_access;
                if (access_count - first_access == 1 && access_err[index]) begin
                    // A core reset after the access may leave the data as sent
                    if (response[47:16] !== (we ? data : 32'd0) &&
                        !(response[47:16] === data && last_core_reset > access_time[index])) begin
                        fail("unknown address answered with wrong data");
                    end
                end else begin
                    reset_errors = reset_errors + 1;
                    if (response[47:16] !== data) begin
                        fail("data changed on a core reset answer");
                    end
                    if (access_count - first_access == 1 && access_time[index] > last_core_reset) begin
                        fail("access made but answered with the error bit");
                    end
                    if (access_count == first_access && core_rst_n_raw && last_core_reset < sent_at - RING_PERIOD && core_release < sent_at - RING_PERIOD) begin
                        fail("error bit without a core reset");
                    end
                    if (we) begin
                        shadow_valid[addr[4:2]] = 1'b0;
                    end
                end
            end
        end

        if (expect_ok && !ok) begin
            fail("access right after a reset failed");
        end
        ring_cycles(2);
    end
endtask

function automatic [7:0] random_addr(input reg known_only);
    reg [7:0] addr;
    begin
        addr = {3'd0, 3'($urandom), 2'd0};
        if (!known_only && $urandom % 4 == 0) begin
            addr = $urandom;
            if (addr[7:5] == 3'd0 && addr[1:0] == 2'd0) begin
                addr[7] = 1'b1;
            end
        end
        random_addr = addr;
    end
endfunction

task automatic random_access(input reg known_only, input reg expect_ok);
    reg ok;
    begin
        own_access($urandom % 2, random_addr(known_only), $urandom, expect_ok, ok);
    end
endtask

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

task automatic pulse_resets(input reg core, input reg ring, input integer stagger);
    begin
        if (core && ring && stagger > 0) begin
            core_rst_n_raw = 1'b0;
            #(stagger);
            ring_rst_n_raw = 1'b0;
            #(RESET_MIN - stagger);
            core_rst_n_raw = 1'b1;
            #(stagger);
            ring_rst_n_raw = 1'b1;
        end else begin
            if (core) begin
                core_rst_n_raw = 1'b0;
            end
            if (ring) begin
                ring_rst_n_raw = 1'b0;
            end
            #(RESET_MIN);
            if (core) begin
                core_rst_n_raw = 1'b1;
            end
            if (ring) begin
                ring_rst_n_raw = 1'b1;
            end
        end
    end
endtask

// Access in the first cycle that the reset allows
task automatic first_access_after(input reg core, input reg ring);
    reg ok;
    reg [7:0] addr;
    begin
        addr = random_addr(1'b1);
        pulse_resets(core, ring, 0);
        if (ring) begin
            ring_cycles(2);
        end
        own_access(1'b1, addr, $urandom, 1'b1, ok);
        own_access(1'b0, addr, 32'd0, 1'b1, ok);
    end
endtask

task automatic sweep_reset(input integer kind, input integer offset);
    reg ok;
    begin
        fork
            random_access(1'b0, 1'b0);
            begin
                wait_off_edge(offset);
                case (kind)
                    0: pulse_resets(1'b1, 1'b0, 0);
                    1: pulse_resets(1'b0, 1'b1, 0);
                    2: pulse_resets(1'b1, 1'b1, 0);
                    default: pulse_resets(1'b1, 1'b1, 1 + ($urandom % (RESET_MIN - 1)));
                endcase
            end
        join
        ring_cycles(8);
        random_access(1'b1, 1'b1);
    end
endtask

initial begin
    $timeformat(-9, 3, " ns", 0);

    for (int k = 0; k < 8; k = k + 1) begin
        shadow_valid[k] = 1'b0;
    end

    // Both resets from time 0 clear the random start state
    #(RESET_MIN + 20000);
    checking = 1'b1;
    wait_off_edge(5000);
    core_rst_n_raw = 1'b1;
    ring_rst_n_raw = 1'b1;
    ring_cycles(4);

    // Plain accesses and passing frames
    for (int k = 0; k < 300; k = k + 1) begin
        if ($urandom % 3 == 0) begin
            pass_frame();
        end else begin
            random_access(1'b0, 1'b0);
        end
    end

    // Frames while the core side is held in reset
    core_rst_n_raw = 1'b0;
    for (int k = 0; k < 20; k = k + 1) begin
        begin : held
            reg ok;
            own_access($urandom % 2, random_addr(1'b0), $urandom, 1'b0, ok);
            if (ok) begin
                fail("access answered while the core side is in reset");
            end
        end
        pass_frame();
    end
    wait_off_edge(0);
    core_rst_n_raw = 1'b1;
    ring_cycles(4);

    // First access after each reset
    for (int k = 0; k < 8; k = k + 1) begin
        @(posedge ring_clk);
        wait_off_edge($urandom % RING_PERIOD);
        first_access_after(1'b1, 1'b0);
        wait_off_edge($urandom % RING_PERIOD);
        first_access_after(1'b0, 1'b1);
        wait_off_edge($urandom % RING_PERIOD);
        first_access_after(1'b1, 1'b1);
    end

    // Every offset across an access, each reset kind
    for (int step = 0; step < SWEEP_STEPS; step = step + 1) begin
        for (int kind = 0; kind < 4; kind = kind + 1) begin
            ring_cycles(1);
            sweep_reset(kind, step * SWEEP_STEP);
        end
    end

    for (int k = 0; k < 50; k = k + 1) begin
        random_access(1'b1, 1'b1);
    end

    $display("RESULT tb_dmp_ring_node ok=%0d err=%0d reset_err=%0d lost=%0d cut=%0d passed_bytes=%0d shadow_hits=%0d accesses=%0d core_resets=%0d ring_resets=%0d longest_turn_cycles=%0d errors=%0d",
             frames_ok, frames_err, reset_errors, frames_lost, cut_frames, passed_bytes,
             shadow_hits, access_count, core_resets, ring_resets, longest_turn, errors);
    if (errors == 0) begin
        $display("PASS tb_dmp_ring_node");
    end else begin
        $fatal(1, "FAIL tb_dmp_ring_node");
    end
    $finish;
end

initial begin
    #(2_000_000_000);
    $fatal(1, "FAIL tb_dmp_ring_node: time limit");
end

endmodule
