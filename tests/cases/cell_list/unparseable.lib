library (broken_RVT_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell AND2x2_ASAP7_75t_R {
    area : 0.087;
  }
  cell : INVxp33_ASAP7_75t_R;
  cells (DHLx1_ASAP7_75t_R, FAx1_ASAP7_75t_R);
}
