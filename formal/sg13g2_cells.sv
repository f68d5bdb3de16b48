// ------------------------------------------------------------------------------
// sg13g2_cells.sv    Kit cells as the formal proofs see them
// ------------------------------------------------------------------------------

// The kit's model latches GATE or SCE while CLK is low and ANDs the latch with
// CLK. Its UDP and notifier cannot be read for formal, so the same function is
// written out here.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
