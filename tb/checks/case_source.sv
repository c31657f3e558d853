// ============================================================================
// case_source.sv
// Descriptors and sample streams of a generated case
// ============================================================================

`timescale 1ns / 1ps

module case_source #(
    parameter int MAX_WORDS      = 16 * 13105,
    parameter int MAX_DESC_BEATS = 64
) (
    input  logic         core_clk,
    input  logic [3:0]   rx_clk,
    input  logic         start,
    output logic [63:0]  desc_data,
    output logic         desc_valid,
    input  logic         desc_ready,
    output logic [255:0] rx_data,
    output logic [3:0]   rx_valid,
    output logic [3:0]   rx_first,
    output logic         done
);

`ifdef DMP_C60
  localparam int RX_PACE = 2;
`else
  localparam int RX_PACE = 1;
`endif

  logic [31:0] counts      [0:5];
  logic [63:0] desc_memory [0:MAX_DESC_BEATS-1];
  logic [64:0] rx_memory   [4][0:MAX_WORDS-1];

  string folder;
  int    words;
  int    desc_beats;
  int    symbols;
  logic  streaming;
  logic [3:0] stream_done;

  // ==========================================================================
  // Case files
  // ==========================================================================
  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "case_source: +case=FOLDER is missing");
    end
    $readmemh({folder, "/counts.hex"}, counts);
    if ($isunknown(counts[0]) || counts[0] == 0 || counts[0] > MAX_WORDS) begin
      $fatal(1, "case_source: %s/counts.hex unreadable or too large", folder);
    end
    words      = counts[0];
    desc_beats = counts[1];
    if ($value$plusargs("symbols=%d", symbols)) begin
      words = symbols * (counts[0] / counts[3]);
    end
    $readmemh({folder, "/desc.hex"}, desc_memory, 0, desc_beats - 1);
    $readmemh({folder, "/rx0.hex"}, rx_memory[0], 0, counts[0] - 1);
    $readmemh({folder, "/rx1.hex"}, rx_memory[1], 0, counts[0] - 1);
    $readmemh({folder, "/rx2.hex"}, rx_memory[2], 0, counts[0] - 1);
    $readmemh({folder, "/rx3.hex"}, rx_memory[3], 0, counts[0] - 1);
  end

  // ==========================================================================
  // Descriptors, all before the first sample
  // ==========================================================================
  initial begin
    desc_data  = '0;
    desc_valid = 1'b0;
    streaming  = 1'b0;
    wait (start === 1'b1);
    for (int beat = 0; beat < desc_beats; beat++) begin
      @(negedge core_clk);
      desc_data  = desc_memory[beat];
      desc_valid = 1'b1;
      @(posedge core_clk);
      while (desc_ready !== 1'b1) begin
        @(posedge core_clk);
      end
    end
    @(negedge core_clk);
    desc_valid = 1'b0;
    streaming  = 1'b1;
  end

  // ==========================================================================
  // Sample streams at the peak rate
  // ==========================================================================
  // A 60 MHz carrier's FFT cluster leaves an idle cycle after every word.
  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    initial begin
      rx_data[64*stream +: 64] = '0;
      rx_valid[stream]         = 1'b0;
      rx_first[stream]         = 1'b0;
      stream_done[stream]      = 1'b0;
      wait (streaming === 1'b1);
      for (int word = 0; word < words; word++) begin
        @(negedge rx_clk[stream]);
        rx_data[64*stream +: 64] = rx_memory[stream][word][63:0];
        rx_first[stream]         = rx_memory[stream][word][64];
        rx_valid[stream]         = 1'b1;
        for (int idle = 1; idle < RX_PACE; idle++) begin
          @(negedge rx_clk[stream]);
          rx_valid[stream] = 1'b0;
        end
      end
      @(negedge rx_clk[stream]);
      rx_valid[stream]    = 1'b0;
      rx_first[stream]    = 1'b0;
      stream_done[stream] = 1'b1;
    end
  end

  assign done = &stream_done;

endmodule
