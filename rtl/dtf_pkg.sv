// Sizing parameter shared by the tile and its feeder.
package dtf_pkg;

  // constituent slots of a tile, 8 to 16, since an SRAM buffer holds 16 words
  localparam int SLOTS = 11;

endpackage
