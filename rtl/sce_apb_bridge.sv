// APB4 completer on apb_clk with a four-phase crossing into clk.
module sce_apb_bridge (
  // APB SIDE
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // CLK SIDE
  input  logic        clk,
  input  logic        rst,
  output logic        reg_request,
  output logic        reg_write,
  output logic [11:2] reg_address,
  output logic [31:0] reg_write_data,
  output logic [3:0]  reg_strobe,
  input  logic        reg_ack,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error,
  input  logic        irq_level
);

  // APB SIDE
  logic        request_q;
  logic        ack_seen;
  logic        reset_seen;                        // main reset seen in apb_clk
  logic        irq_seen;
  logic        start;
  logic        write_q;
  logic [11:2] address_q;
  logic [31:0] write_data_q;
  logic [3:0]  strobe_q;
  logic [31:0] read_data_q;
  logic        error_q;

  // CLK SIDE
  logic        request_seen;
  logic        request_last_q;
  logic        ack_wait_q;
  logic        ack_q;

  // SYNCHRONIZERS
  sce_sync #(.WIDTH(1), .STAGES(2)) u_ack_sync (
    .clk (apb_clk),
    .d   (ack_q),
    .q   (ack_seen)
  );

  sce_sync #(.WIDTH(1), .STAGES(2)) u_reset_sync (
    .clk (apb_clk),
    .d   (rst),
    .q   (reset_seen)
  );

  sce_sync #(.WIDTH(1), .STAGES(2)) u_irq_sync (
    .clk (apb_clk),
    .d   (irq_level),
    .q   (irq_seen)
  );

  sce_sync #(.WIDTH(1), .STAGES(2)) u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_seen)
  );

  // APB TRANSFER
  // No request is raised while the last acknowledge is still seen high.
  assign start = ~apb_rst & apb_psel & ~apb_pready & ~request_q & ~reset_seen & ~ack_seen;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      request_q   <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      irq         <= 1'b0;
    end else begin
      irq <= irq_seen;

      if (apb_pready) begin
        apb_pready  <= 1'b0;
        apb_pslverr <= 1'b0;
      end else if (request_q) begin
        // An acknowledge that has crossed wins over a main reset seen in the same cycle
        if (ack_seen) begin
          request_q   <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= error_q;
          apb_prdata  <= read_data_q;
        end else if (reset_seen) begin
          request_q   <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= '0;
        end
      end else if (start) begin
        request_q <= 1'b1;
      end else if (apb_psel && reset_seen) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= '0;
      end
    end
  end

  // Held without reset from the request until the next one, so they are stable while they cross
  always_ff @(posedge apb_clk) begin
    if (start) begin
      write_q      <= apb_pwrite;
      address_q    <= apb_paddr;
      write_data_q <= apb_pwdata;
      strobe_q     <= apb_pstrb;
    end
  end

  assign reg_write      = write_q;
  assign reg_address    = address_q;
  assign reg_write_data = write_data_q;
  assign reg_strobe     = strobe_q;

  // CLK SIDE
  // The last request level is followed in reset too, so a request still high when the main
  // reset ends is stale and starts nothing.
  always_ff @(posedge clk) begin
    request_last_q <= request_seen;
  end

  assign reg_request = request_seen & ~request_last_q;

  // The acknowledge rises one cycle after irq_level has taken in the access, so irq
  // crosses no later than the acknowledge.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_wait_q <= 1'b0;
      ack_q      <= 1'b0;
    end else begin
      ack_wait_q <= reg_ack;
      ack_q      <= request_seen & (ack_q | ack_wait_q);
    end
  end

  always_ff @(posedge clk) begin
    if (reg_ack) begin
      read_data_q <= reg_read_data;
      error_q     <= reg_error;
    end
  end

endmodule
