// ============================================================================
// droop_sensor_stim_pkg.sv
// Bench-settable code source for the droop sensor model
// ============================================================================

package droop_sensor_stim_pkg;

  localparam int MAX_CODES = 64;

  // --------------------------------------------------------------------------
  // Code source
  // --------------------------------------------------------------------------
  // With use_sequence = 0 every conversion returns fixed_code. Otherwise the
  // model steps through code_sequence[0 .. sequence_length-1] and wraps.
  bit         use_sequence    = 1'b0;
  logic [9:0] fixed_code      = 10'd512;
  int         sequence_length = 8;
  logic [9:0] code_sequence [MAX_CODES] = '{
    0:       10'd512,
    1:       10'd640,
    2:       10'd384,
    3:       10'd1023,
    4:       10'd0,
    5:       10'd256,
    6:       10'd768,
    7:       10'd128,
    default: 10'd512
  };

  // --------------------------------------------------------------------------
  // Observation
  // --------------------------------------------------------------------------
  // Written by the model only, so the bench can tell how many conversions
  // have been presented without looking inside the design.
  int unsigned codes_presented;

endpackage
