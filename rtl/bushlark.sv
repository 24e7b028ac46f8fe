// Bushlark chip top

module bushlark #(
  parameter int ROWS = 8
) (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         ifc_clk,
  input  wire         ifc_rst_n,
  input  wire [15:0]  pix_data,
  input  wire         pix_valid,
  output wire         pix_ready,
  output wire [7:0]   res_data,
  output wire         res_valid,
  input  wire         res_ready,
  output wire         irq,
  input  wire         test_mode,
  input  wire         scan_en
);

  // Core side of the pads
  logic        core_clk_p2c;
  logic        core_rst_n_p2c;
  logic        ifc_clk_p2c;
  logic        ifc_rst_n_p2c;
  logic [15:0] pix_data_p2c;
  logic        pix_valid_p2c;
  logic        pix_ready_c2p;
  logic        res_valid_c2p;
  logic        res_ready_p2c;
  logic        irq_c2p;
  logic        test_mode_p2c;
  logic        scan_en_p2c;
  logic [7:0]  res_data_core;
  logic [7:0]  res_data_c2p;
  logic [7:0]  scan_out;

  // Input pads
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_p2c));
  sg13g2_IOPadIn u_pad_core_rst_n (.pad(core_rst_n), .p2c(core_rst_n_p2c));
  sg13g2_IOPadIn u_pad_ifc_clk (.pad(ifc_clk), .p2c(ifc_clk_p2c));
  sg13g2_IOPadIn u_pad_ifc_rst_n (.pad(ifc_rst_n), .p2c(ifc_rst_n_p2c));
  sg13g2_IOPadIn u_pad_pix_data_0 (.pad(pix_data[0]), .p2c(pix_data_p2c[0]));
  sg13g2_IOPadIn u_pad_pix_data_1 (.pad(pix_data[1]), .p2c(pix_data_p2c[1]));
  sg13g2_IOPadIn u_pad_pix_data_2 (.pad(pix_data[2]), .p2c(pix_data_p2c[2]));
  sg13g2_IOPadIn u_pad_pix_data_3 (.pad(pix_data[3]), .p2c(pix_data_p2c[3]));
  sg13g2_IOPadIn u_pad_pix_data_4 (.pad(pix_data[4]), .p2c(pix_data_p2c[4]));
  sg13g2_IOPadIn u_pad_pix_data_5 (.pad(pix_data[5]), .p2c(pix_data_p2c[5]));
  sg13g2_IOPadIn u_pad_pix_data_6 (.pad(pix_data[6]), .p2c(pix_data_p2c[6]));
  sg13g2_IOPadIn u_pad_pix_data_7 (.pad(pix_data[7]), .p2c(pix_data_p2c[7]));
  sg13g2_IOPadIn u_pad_pix_data_8 (.pad(pix_data[8]), .p2c(pix_data_p2c[8]));
  sg13g2_IOPadIn u_pad_pix_data_9 (.pad(pix_data[9]), .p2c(pix_data_p2c[9]));
  sg13g2_IOPadIn u_pad_pix_data_10 (.pad(pix_data[10]), .p2c(pix_data_p2c[10]));
  sg13g2_IOPadIn u_pad_pix_data_11 (.pad(pix_data[11]), .p2c(pix_data_p2c[11]));
  sg13g2_IOPadIn u_pad_pix_data_12 (.pad(pix_data[12]), .p2c(pix_data_p2c[12]));
  sg13g2_IOPadIn u_pad_pix_data_13 (.pad(pix_data[13]), .p2c(pix_data_p2c[13]));
  sg13g2_IOPadIn u_pad_pix_data_14 (.pad(pix_data[14]), .p2c(pix_data_p2c[14]));
  sg13g2_IOPadIn u_pad_pix_data_15 (.pad(pix_data[15]), .p2c(pix_data_p2c[15]));
  sg13g2_IOPadIn u_pad_pix_valid (.pad(pix_valid), .p2c(pix_valid_p2c));
  sg13g2_IOPadIn u_pad_res_ready (.pad(res_ready), .p2c(res_ready_p2c));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_p2c));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_p2c));

  // Output pads
  sg13g2_IOPadOut16mA u_pad_pix_ready (.pad(pix_ready), .c2p(pix_ready_c2p));
  sg13g2_IOPadOut16mA u_pad_res_data_0 (.pad(res_data[0]), .c2p(res_data_c2p[0]));
  sg13g2_IOPadOut16mA u_pad_res_data_1 (.pad(res_data[1]), .c2p(res_data_c2p[1]));
  sg13g2_IOPadOut16mA u_pad_res_data_2 (.pad(res_data[2]), .c2p(res_data_c2p[2]));
  sg13g2_IOPadOut16mA u_pad_res_data_3 (.pad(res_data[3]), .c2p(res_data_c2p[3]));
  sg13g2_IOPadOut16mA u_pad_res_data_4 (.pad(res_data[4]), .c2p(res_data_c2p[4]));
  sg13g2_IOPadOut16mA u_pad_res_data_5 (.pad(res_data[5]), .c2p(res_data_c2p[5]));
  sg13g2_IOPadOut16mA u_pad_res_data_6 (.pad(res_data[6]), .c2p(res_data_c2p[6]));
  sg13g2_IOPadOut16mA u_pad_res_data_7 (.pad(res_data[7]), .c2p(res_data_c2p[7]));
  sg13g2_IOPadOut16mA u_pad_res_valid (.pad(res_valid), .c2p(res_valid_c2p));
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(irq_c2p));

  // Supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  // Scan chain ends, reconnected to the last flop of each chain by the scan stage
  (* keep *) sg13g2_buf_1 u_scan_out_0 (.A(1'b0), .X(scan_out[0]));
  (* keep *) sg13g2_buf_1 u_scan_out_1 (.A(1'b0), .X(scan_out[1]));
  (* keep *) sg13g2_buf_1 u_scan_out_2 (.A(1'b0), .X(scan_out[2]));
  (* keep *) sg13g2_buf_1 u_scan_out_3 (.A(1'b0), .X(scan_out[3]));
  (* keep *) sg13g2_buf_1 u_scan_out_4 (.A(1'b0), .X(scan_out[4]));
  (* keep *) sg13g2_buf_1 u_scan_out_5 (.A(1'b0), .X(scan_out[5]));
  (* keep *) sg13g2_buf_1 u_scan_out_6 (.A(1'b0), .X(scan_out[6]));
  (* keep *) sg13g2_buf_1 u_scan_out_7 (.A(1'b0), .X(scan_out[7]));

  // Select scan outputs in test mode
  assign res_data_c2p = test_mode_p2c ? scan_out : res_data_core;

  bushlark_core #(
    .ROWS(ROWS)
  ) u_core (
    .core_clk(core_clk_p2c),
    .core_rst_n(core_rst_n_p2c),
    .ifc_clk(ifc_clk_p2c),
    .ifc_rst_n(ifc_rst_n_p2c),
    .pix_data(pix_data_p2c),
    .pix_valid(pix_valid_p2c),
    .pix_ready(pix_ready_c2p),
    .res_data(res_data_core),
    .res_valid(res_valid_c2p),
    .res_ready(res_ready_p2c),
    .irq(irq_c2p),
    .test_mode(test_mode_p2c),
    .scan_en(scan_en_p2c)
  );

endmodule
