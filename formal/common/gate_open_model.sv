// Library clock gate held open. The reset check's cone holds only flip-flops on the
// free clock, and its gate claim follows from the enable's own logic, so no gate needs modelling.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic unused_enable;

  assign unused_enable = ENA | SE;
  assign GCLK = CLK;

endmodule
