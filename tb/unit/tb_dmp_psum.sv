// ============================================================================
// tb_dmp_psum.sv
// Partition sum and its flags
// ============================================================================
`timescale 1ns/1ps

module tb_dmp_psum;

localparam TAG_W   = 16;
localparam LATENCY = 3;
localparam COUNT   = 20000;

// ----------------------------------------------------------------------------
// Clock, reset and device
// ----------------------------------------------------------------------------
reg clk = 1'b0;
reg rst_n = 1'b0;

always #0.5 clk = ~clk;

reg  [79:0]      ps_data [0:3];
reg  [3:0]       ps_valid = 4'd0;
reg  [3:0]       ps_kind = 4'd0;
reg  [3:0]       ps_lost = 4'd0;
reg  [TAG_W-1:0] in_tag = {TAG_W{1'b0}};
wire             sum_valid;
wire             sum_kind;
wire             sum_lost;
wire             sum_mismatch;
wire [87:0]      sum_data;
wire [TAG_W-1:0] sum_tag;

dmp_psum #(
    .TAG_W (TAG_W)
) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .ps_data0     (ps_data[0]),
    .ps_data1     (ps_data[1]),
    .ps_data2     (ps_data[2]),
    .ps_data3     (ps_data[3]),
    .ps_valid0    (ps_valid[0]),
    .ps_valid1    (ps_valid[1]),
    .ps_valid2    (ps_valid[2]),
    .ps_valid3    (ps_valid[3]),
    .ps_kind0     (ps_kind[0]),
    .ps_kind1     (ps_kind[1]),
    .ps_kind2     (ps_kind[2]),
    .ps_kind3     (ps_kind[3]),
    .ps_lost0     (ps_lost[0]),
    .ps_lost1     (ps_lost[1]),
    .ps_lost2     (ps_lost[2]),
    .ps_lost3     (ps_lost[3]),
    .in_tag       (in_tag),
    .sum_valid    (sum_valid),
    .sum_kind     (sum_kind),
    .sum_lost     (sum_lost),
    .sum_mismatch (sum_mismatch),
    .sum_data     (sum_data),
    .sum_tag      (sum_tag)
);

// ----------------------------------------------------------------------------
// Reference
// ----------------------------------------------------------------------------
function automatic logic [19:0] field_value();
    case ($urandom_range(7, 0))
        0:       field_value = 20'h80000;
        1:       field_value = 20'h7ffff;
        2:       field_value = 20'hfffff;
        default: field_value = $urandom();
    endcase
endfunction

function automatic logic [87:0] field_sums(input logic [79:0] data [0:3]);
    logic signed [21:0] total;
    for (int field = 0; field < 4; field++) begin
        total = 22'sd0;
        for (int part = 0; part < 4; part++) begin
            total = total + {{2{data[part][20*field+19]}}, data[part][20*field +: 20]};
        end
        field_sums[22*field +: 22] = total;
    end
endfunction

// ----------------------------------------------------------------------------
// Stimulus and check
// ----------------------------------------------------------------------------
// Most cycles carry four equal flags, as lockstep gives. Others break it
// in one way each, so that every flag and the mismatch rule are exercised.
integer cycle = 0;
integer sent = 0;
integer passed = 0;
integer failed = 0;

logic [3:0]       expect_flags [$];
logic [87:0]      expect_data [$];
logic             expect_whole [$];
logic [TAG_W-1:0] expect_tag [$];

always @(posedge clk) begin
    logic [79:0] data [0:3];
    logic [3:0]  valid;
    logic [3:0]  kind;
    logic [3:0]  lost;
    logic        mismatch;
    integer      draw;

    cycle <= cycle + 1;

    if (rst_n && expect_flags.size() > LATENCY) begin
        if ({sum_valid, sum_kind, sum_lost, sum_mismatch} !== expect_flags[0] ||
            (expect_whole[0] && (sum_data !== expect_data[0] || sum_tag !== expect_tag[0]))) begin
            failed = failed + 1;
            $error("cycle %0d: flags %b data %h, expected %b %h", cycle,
                   {sum_valid, sum_kind, sum_lost, sum_mismatch}, sum_data,
                   expect_flags[0], expect_data[0]);
        end else begin
            passed = passed + 1;
        end
        void'(expect_flags.pop_front());
        void'(expect_data.pop_front());
        void'(expect_whole.pop_front());
        void'(expect_tag.pop_front());
    end

    for (int part = 0; part < 4; part++) begin
        data[part] = {field_value(), field_value(), field_value(), field_value()};
    end
    draw = $urandom_range(15, 0);
    kind = {4{draw[0]}};
    valid = (draw < 6) ? 4'hf : 4'h0;
    lost = 4'h0;
    if (draw == 6) begin
        valid = $urandom();
    end else if (draw == 7) begin
        valid = 4'hf;
        kind = $urandom();
    end else if (draw == 8) begin
        valid = 4'hf;
        lost = $urandom();
    end else if (draw == 10) begin
        lost = $urandom();
    end else if (draw == 9) begin
        valid = 4'h0;
        kind = $urandom();
    end
    if (!rst_n || sent >= COUNT) begin
        valid = 4'h0;
        lost = 4'h0;
    end

    mismatch = (|valid & ~&valid) | (&valid & |kind & ~&kind);
    for (int part = 0; part < 4; part++) begin
        ps_data[part] <= data[part];
    end
    ps_valid <= valid;
    ps_kind  <= kind;
    ps_lost  <= lost;
    in_tag   <= sent[TAG_W-1:0];
    if (rst_n) begin
        expect_flags.push_back({|valid, kind[0], |lost, mismatch});
        expect_data.push_back(field_sums(data));
        expect_whole.push_back(&valid);
        expect_tag.push_back(sent[TAG_W-1:0]);
        sent = sent + 1;
    end
end

initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (sent >= COUNT + LATENCY + 2);
    $display("dmp_psum: %0d cycles", sent);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
end

endmodule
