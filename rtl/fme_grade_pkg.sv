// Speed grade of the engine: the 1.06 GHz grade.
package fme_grade_pkg;

  localparam bit CAPTURE_CANDIDATES = 1'b0;  // hub register on the lanes' SATDs

endpackage
