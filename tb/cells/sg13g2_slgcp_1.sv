// Behavioural scan clock gate for RTL simulation
`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) enable <= GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
