module tie_low_keep (
  output logic low
);

  (* keep *)
  sg13g2_tielo u_tie (
    .L_LO (low)
  );

endmodule
