// Library clock gate, kept as a black box until the script turns it into enables.
(* blackbox *)
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
