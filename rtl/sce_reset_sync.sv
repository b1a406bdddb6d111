// Reset synchronizer that asserts at once and releases on the clock, then two plain flops.
module sce_reset_sync (
  input  logic clk,
  input  logic reset_n,    // raw port, asynchronous
  input  logic test_mode,
  output logic rst         // internal reset, active high, synchronous both edges
);

  logic [1:0] release_q;
  logic [1:0] hold_q;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_q <= 2'b00;
    end else begin
      release_q <= {release_q[0], 1'b1};
    end
  end

  // The plain flops make the assertion synchronous as well, so no register
  // or clock-gate enable sees the raw edge inside its setup window.
  always_ff @(posedge clk) begin
    hold_q <= {hold_q[0], ~release_q[1]};
  end

  // In test the port asserts the reset directly, besides the scanned flops.
  // An OR rather than a multiplexer, so that test_mode held at 0 closes the
  // port's path in a form that synthesis cannot blend into the logic.
  assign rst = hold_q[1] | (test_mode & ~reset_n);

endmodule
