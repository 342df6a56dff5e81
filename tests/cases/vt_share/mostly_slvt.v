// Bad input for the SLVT-share script: two SLVT cells of three (67%)
module mostly_slvt (a, y);
  input a;
  output y;
  wire first;
  wire second;

  INVx1_ASAP7_75t_SL first_inverter (.A(a), .Y(first));
  INVx1_ASAP7_75t_SL second_inverter (.A(first), .Y(second));
  BUFx2_ASAP7_75t_R output_buffer (.A(second), .Y(y));
endmodule
