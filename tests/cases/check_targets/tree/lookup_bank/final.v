module lookup_bank ();
  fakeram_256x64 u_memory ();
  SDFHx1_ASAP7_75t_L cell_0 ();
  SDFHx1_ASAP7_75t_L cell_1 ();
  SDFHx1_ASAP7_75t_L cell_2 ();
  SDFHx1_ASAP7_75t_L cell_3 ();
  SDFHx1_ASAP7_75t_L cell_4 ();
  SDFHx1_ASAP7_75t_L cell_5 ();
  NAND2x1_ASAP7_75t_L cell_6 ();
  NAND2x1_ASAP7_75t_L cell_7 ();
  NAND2x1_ASAP7_75t_SL cell_8 ();
  NAND2x1_ASAP7_75t_SL cell_9 ();
  NAND2x1_ASAP7_75t_SL cell_10 ();
  NAND2x1_ASAP7_75t_SL cell_11 ();
endmodule
