// a cell of another library among ASAP7 cells
module vt_unknown_cell (a, b, y);
  input a;
  input b;
  output y;

  wire n1;

  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  sky130_fd_sc_hd__inv_2 u_inv (.A(n1), .Y(y));
endmodule
