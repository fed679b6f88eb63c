module ha_keep_ao22 (
  input  logic a1,
  input  logic a2,
  input  logic b1,
  input  logic b2,
  output logic y
);

  // kept for the A1 issue select, so its B term stays a free input
  (* keep *)
  AO22x1_ASAP7_75t_R u_ao22 (
    .A1 (a1),
    .A2 (a2),
    .B1 (b1),
    .B2 (b2),
    .Y  (y)
  );

endmodule
