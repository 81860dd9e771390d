module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk
);

  logic select_n;

  // select is static in every mode, so the and-or form cannot glitch
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk_a),
    .A2 (select_n),
    .B1 (clk_b),
    .B2 (select),
    .Y  (clk)
  );

endmodule
