// ============================================================================
// maggiore_tr_model_pkg.sv  Unit classes of the reference model
// ============================================================================

package maggiore_tr_model_pkg;

  `include "model_arithmetic.svh"
  `include "model_timing_recovery.svh"
  `include "model_aligner.svh"
  `include "model_equalizer.svh"
  `include "model_control.svh"

endpackage
