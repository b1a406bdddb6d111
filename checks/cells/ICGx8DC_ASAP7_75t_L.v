// Simulation model of the kit's x8 ICG cell, which the ECO's edit puts in front of SRAM clock pins and leaf buffers.
module ICGx8DC_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
