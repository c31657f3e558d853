// ============================================================================
// dmp_pilot_gen.v
// Gold sequence pilot bits for DMRS groups
// ============================================================================

module dmp_pilot_gen (
    input  wire        clk,

    input  wire [30:0] c_init,
    output wire [30:0] c_init_jumped,

    input  wire        load,
    input  wire [30:0] load_x2,
    input  wire        step,
    output wire [1:0]  pilot
);

// ----------------------------------------------------------------------------
// Sequence constants
// ----------------------------------------------------------------------------
localparam integer NC = 1600;

function [30:0] x1_advance;
    input [30:0]  state;
    input integer steps;
    integer       n;
    begin
        x1_advance = state;
        for (n = 0; n < steps; n = n + 1) begin
            x1_advance = {x1_advance[3] ^ x1_advance[0], x1_advance[30:1]};
        end
    end
endfunction

function [30:0] x2_advance;
    input [30:0]  state;
    input integer steps;
    integer       n;
    begin
        x2_advance = state;
        for (n = 0; n < steps; n = n + 1) begin
            x2_advance = {x2_advance[3] ^ x2_advance[2] ^ x2_advance[1] ^ x2_advance[0], x2_advance[30:1]};
        end
    end
endfunction

// Row i holds the c_init bits whose parity gives bit i of x2 after NC steps.
function [31*31-1:0] x2_jump_rows;
    input integer unused;
    integer       row;
    integer       column;
    reg [30:0]    image;
    begin
        x2_jump_rows = {31*31{1'b0}};
        for (column = 0; column < 31; column = column + 1) begin
            image = x2_advance(31'd1 << column, NC);
            for (row = 0; row < 31; row = row + 1) begin
                x2_jump_rows[31*row + column] = image[row];
            end
        end
    end
endfunction

localparam [30:0]       X1_START = x1_advance(31'd1, NC);
localparam [31*31-1:0]  X2_JUMP  = x2_jump_rows(0);

// ----------------------------------------------------------------------------
// Jump of a descriptor's c_init by NC steps
// ----------------------------------------------------------------------------
genvar row;
generate
    for (row = 0; row < 31; row = row + 1) begin : g_jump
        assign c_init_jumped[row] = ^(c_init & X2_JUMP[31*row +: 31]);
    end
endgenerate

// ----------------------------------------------------------------------------
// Two steps per DMRS group
// ----------------------------------------------------------------------------
reg [30:0] x1;
reg [30:0] x2;

wire x1_next_0 = x1[3] ^ x1[0];
wire x1_next_1 = x1[4] ^ x1[1];
wire x2_next_0 = x2[3] ^ x2[2] ^ x2[1] ^ x2[0];
wire x2_next_1 = x2[4] ^ x2[3] ^ x2[2] ^ x2[1];

always @(posedge clk) begin
    if (load) begin
        x1 <= X1_START;
        x2 <= load_x2;
    end else if (step) begin
        x1 <= {x1_next_1, x1_next_0, x1[30:2]};
        x2 <= {x2_next_1, x2_next_0, x2[30:2]};
    end
end

assign pilot = {x1[1] ^ x2[1], x1[0] ^ x2[0]};

endmodule
