// Two macros abutted west to east, with the broadcast passed across the seam.
module hawkhurst_sce_pair (
  input         clk,
  input         rst_n,
  input         rx_valid,
  input  [31:0] rx_data,
  input         apb_clk,
  input         apb_rst_n,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  input  [3:0]  apb_pstrb,
  input  [2:0]  apb_pprot,
  input         scan_en,
  input         test_mode,
  input  [15:0] scan_in,
  input         bc_in_valid,
  input  [47:0] bc_in_data,
  output        bc_out_valid,
  output [47:0] bc_out_data
);

  // SEAM
  wire        seam_valid;
  wire [47:0] seam_data;

  // OUTPUTS LEFT OPEN
  wire [31:0] west_apb_prdata, east_apb_prdata;
  wire        west_apb_pready, east_apb_pready;
  wire        west_apb_pslverr, east_apb_pslverr;
  wire [15:0] west_scan_out, east_scan_out;
  wire        west_cln_valid, east_cln_valid;
  wire [31:0] west_cln_data, east_cln_data;
  wire        west_irq, east_irq;

  hawkhurst_sce u_west (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_pprot    (apb_pprot),
    .apb_prdata   (west_apb_prdata),
    .apb_pready   (west_apb_pready),
    .apb_pslverr  (west_apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (west_scan_out),
    .cln_valid    (west_cln_valid),
    .cln_data     (west_cln_data),
    .irq          (west_irq),
    .bc_in_valid  (bc_in_valid),
    .bc_in_data   (bc_in_data),
    .bc_out_valid (seam_valid),
    .bc_out_data  (seam_data)
  );

  hawkhurst_sce u_east (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_pprot    (apb_pprot),
    .apb_prdata   (east_apb_prdata),
    .apb_pready   (east_apb_pready),
    .apb_pslverr  (east_apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (east_scan_out),
    .cln_valid    (east_cln_valid),
    .cln_data     (east_cln_data),
    .irq          (east_irq),
    .bc_in_valid  (seam_valid),
    .bc_in_data   (seam_data),
    .bc_out_valid (bc_out_valid),
    .bc_out_data  (bc_out_data)
  );

endmodule
