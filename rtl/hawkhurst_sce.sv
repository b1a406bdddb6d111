// Spur acquisition and cancellation engine for one receive chain.
module hawkhurst_sce #(
  parameter int LANES = 2
) (
  // SOUTH
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,                // transfers start on apb_psel alone
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,                  // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,                    // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  // NORTH
  output logic        cln_valid,
  output logic [31:0] cln_data,
  output logic        irq,

  // WEST
  input  logic        bc_in_valid,
  input  logic [47:0] bc_in_data,

  // EAST
  output logic        bc_out_valid,
  output logic [47:0] bc_out_data
);

  localparam int SLOTS = 8 * LANES;

  // RESETS
  logic rst;
  logic apb_rst;

  sce_reset_sync u_main_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  sce_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .reset_n   (apb_rst_n),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  assign scan_out = '0;

  // INPUT
  logic        round_start;
  logic        round_parity;
  logic [31:0] round_sample;
  logic        overrun;

  sce_input u_input (
    .clk          (clk),
    .rst          (rst),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .round_start  (round_start),
    .round_parity (round_parity),
    .round_sample (round_sample),
    .overrun      (overrun)
  );

  // LANES
  logic [SLOTS-1:0]    active;
  logic [SLOTS-1:0]    auto_release;
  logic [SLOTS-1:0]    release_slots;
  logic [LANES-1:0]    install_valid;
  logic [2:0]          install_slot;
  logic [31:0]         install_freq;
  logic [3:0]          mu_shift;
  logic [4:0]          kp_shift;
  logic [4:0]          ki_shift;
  logic [4:0]          wmin;
  logic [4:0]          rel_level;
  logic [7:0]          rel_time;
  logic                err_valid;
  logic                err_parity;
  logic [31:0]         err_data;
  logic [LANES-1:0]    sum_valid;
  logic [21*LANES-1:0] sum_i;
  logic [21*LANES-1:0] sum_q;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sce_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .round_start   (round_start),
      .round_parity  (round_parity),
      .release_slots (release_slots[8*l +: 8]),
      .install_valid (install_valid[l]),
      .install_slot  (install_slot),
      .install_freq  (install_freq),
      .active        (active[8*l +: 8]),
      .auto_release  (auto_release[8*l +: 8]),
      .mu_shift      (mu_shift),
      .kp_shift      (kp_shift),
      .ki_shift      (ki_shift),
      .wmin          (wmin),
      .rel_level     (rel_level),
      .rel_time      (rel_time),
      .err_valid     (err_valid),
      .err_parity    (err_parity),
      .err_data      (err_data),
      .sum_valid     (sum_valid[l]),
      .sum_i         (sum_i[21*l +: 21]),
      .sum_q         (sum_q[21*l +: 21])
    );
  end

  // OUTPUT
  logic        clean_valid;
  logic [31:0] clean_data;

  sce_output #(.LANES(LANES)) u_output (
    .clk          (clk),
    .rst          (rst),
    .round_start  (round_start),
    .round_parity (round_parity),
    .round_sample (round_sample),
    .sum_valid    (sum_valid),
    .sum_i        (sum_i),
    .sum_q        (sum_q),
    .cln_valid    (cln_valid),
    .cln_data     (cln_data),
    .err_valid    (err_valid),
    .err_parity   (err_parity),
    .err_data     (err_data),
    .clean_valid  (clean_valid),
    .clean_data   (clean_data)
  );

  // SEARCH
  logic            acq_run;
  logic [31:0]     acq_word;
  logic            record_start;
  logic            record_done;
  logic            copy_request;
  logic [8:0]      copy_address;
  logic [63:0]     copy_data;
  logic [1:0]      capture_busy;
  logic            fft_done;
  logic            bin_request;
  logic [9:0]      bin_address;
  logic            bin_valid;
  logic [31:0]     bin_data;
  logic [7:0]      window;
  logic [31:0]     threshold;
  logic            search_busy;
  logic            search_done;
  logic [3:0]      candidate_valid;
  logic [3:0][31:0] candidate_offset;

  sce_acquire u_acquire (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clean_valid  (clean_valid),
    .clean_data   (clean_data),
    .acq_run      (acq_run),
    .acq_word     (acq_word),
    .record_start (record_start),
    .record_done  (record_done),
    .copy_request (copy_request),
    .copy_address (copy_address),
    .copy_data    (copy_data),
    .capture_busy (capture_busy)
  );

  sce_fft u_fft (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .record_done  (record_done),
    .fft_done     (fft_done),
    .copy_request (copy_request),
    .copy_address (copy_address),
    .copy_data    (copy_data),
    .capture_busy (capture_busy),
    .bin_request  (bin_request),
    .bin_address  (bin_address),
    .bin_valid    (bin_valid),
    .bin_data     (bin_data)
  );

  sce_peak u_peak (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .record_done      (record_done),
    .fft_done         (fft_done),
    .window           (window),
    .threshold        (threshold),
    .bin_request      (bin_request),
    .bin_address      (bin_address),
    .bin_valid        (bin_valid),
    .bin_data         (bin_data),
    .search_busy      (search_busy),
    .search_done      (search_done),
    .candidate_valid  (candidate_valid),
    .candidate_offset (candidate_offset)
  );

  // CONTROL AND REGISTERS
  logic        reg_request;
  logic        reg_write;
  logic [11:2] reg_address;
  logic [31:0] reg_write_data;
  logic [3:0]  reg_strobe;
  logic        reg_ack;
  logic [31:0] reg_read_data;
  logic        reg_error;
  logic        irq_level;
  logic        bc_valid;
  logic [47:0] bc_data;

  sce_apb_bridge u_apb_bridge (
    .apb_clk        (apb_clk),
    .apb_rst        (apb_rst),
    .apb_psel       (apb_psel),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr[11:2]),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .clk            (clk),
    .rst            (rst),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_strobe     (reg_strobe),
    .reg_ack        (reg_ack),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error),
    .irq_level      (irq_level)
  );

  sce_broadcast u_broadcast (
    .clk         (clk),
    .bc_in_valid (bc_in_valid),
    .bc_in_data  (bc_in_data),
    .bc_valid    (bc_valid),
    .bc_data     (bc_data)
  );

  assign bc_out_valid = bc_valid;
  assign bc_out_data  = bc_data;

  sce_control #(.LANES(LANES)) u_control (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .reg_request      (reg_request),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_strobe       (reg_strobe),
    .reg_ack          (reg_ack),
    .reg_read_data    (reg_read_data),
    .reg_error        (reg_error),
    .irq_level        (irq_level),
    .bc_valid         (bc_valid),
    .bc_data          (bc_data),
    .round_start      (round_start),
    .overrun          (overrun),
    .clean_valid      (clean_valid),
    .active           (active),
    .auto_release     (auto_release),
    .release_slots    (release_slots),
    .install_valid    (install_valid),
    .install_slot     (install_slot),
    .install_freq     (install_freq),
    .mu_shift         (mu_shift),
    .kp_shift         (kp_shift),
    .ki_shift         (ki_shift),
    .wmin             (wmin),
    .rel_level        (rel_level),
    .rel_time         (rel_time),
    .acq_run          (acq_run),
    .acq_word         (acq_word),
    .record_start     (record_start),
    .record_done      (record_done),
    .search_busy      (search_busy),
    .search_done      (search_done),
    .candidate_valid  (candidate_valid),
    .candidate_offset (candidate_offset),
    .window           (window),
    .threshold        (threshold)
  );

endmodule
