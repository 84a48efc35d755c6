// Block-wide sizing
package tridacna_pkg;

  // row lanes of the rotation array, 1 to 3
  localparam int ROW_LANES = 1;

endpackage
