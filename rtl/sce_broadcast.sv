// Harmonic-plan broadcast register between the west and east neighbours.
module sce_broadcast (
  input  logic        clk,
  input  logic        bc_in_valid,
  input  logic [47:0] bc_in_data,
  output logic        bc_valid,
  output logic [47:0] bc_data
);

  // No reset, so an instance in reset still forwards the plan
  always_ff @(posedge clk) begin
    bc_valid <= bc_in_valid;
    bc_data  <= bc_in_data;
  end

endmodule
