// Sample input register, strobe acceptance and round start.
module sce_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  output logic        round_start,
  output logic        round_parity,
  output logic [31:0] round_sample,
  output logic        overrun
);

  logic        valid_q;
  logic [31:0] data_q;
  logic [2:0]  holdoff_q;      // cycles until a strobe can be accepted again
  logic        accept;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      data_q <= rx_data;
    end
  end

  // ACCEPTANCE
  assign accept = valid_q && holdoff_q == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff_q <= 3'd0;
    end else if (accept) begin
      holdoff_q <= 3'd7;
    end else if (holdoff_q != 3'd0) begin
      holdoff_q <= holdoff_q - 3'd1;
    end
  end

  // ROUND START
  // The parity resets to 1 so that the first round after reset is round 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      round_start  <= 1'b0;
      round_parity <= 1'b1;
      overrun      <= 1'b0;
    end else begin
      round_start  <= accept;
      round_parity <= round_parity ^ accept;
      overrun      <= valid_q && !accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      round_sample <= data_q;
    end
  end

endmodule
