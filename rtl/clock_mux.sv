// Scan clock selection at a clock root, built from NAND cells
module clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;
  logic functional_path_n;
  logic scan_path_n;

  sky130_fd_sc_hd__clkinv_2 select_inverter (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  sky130_fd_sc_hd__nand2_4 functional_nand (
    .A(functional_clk),
    .B(scan_mode_n),
    .Y(functional_path_n)
  );

  sky130_fd_sc_hd__nand2_4 scan_nand (
    .A(scan_clk),
    .B(scan_mode),
    .Y(scan_path_n)
  );

  sky130_fd_sc_hd__nand2_4 output_nand (
    .A(functional_path_n),
    .B(scan_path_n),
    .Y(clk_out)
  );

endmodule
