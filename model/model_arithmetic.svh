// ============================================================================
// model_arithmetic.svh  Rounding and saturation of the reference model
// ============================================================================

class model_arithmetic;

  static function int saturate(int value, int bits);
    int high;
    int low;
    high = (1 <<< (bits - 1)) - 1;
    low  = -(1 <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // symmetric range, so that the most negative code is never given
  static function int saturate_symmetric(int value, int bits);
    int high;
    high = (1 <<< (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high)
      return -high;
    return value;
  endfunction

  // nearest, ties away from zero
  static function int round_shift(int value, int shift);
    int magnitude;
    if (shift == 0)
      return value;
    magnitude = (value < 0) ? -value : value;
    magnitude = (magnitude + (1 <<< (shift - 1))) >>> shift;
    return (value < 0) ? -magnitude : magnitude;
  endfunction

  static function int sign_of(int value);
    if (value > 0)
      return 1;
    if (value < 0)
      return -1;
    return 0;
  endfunction

  static function int signed_field(logic [255:0] word, int low, int bits);
    int value;
    value = int'((word >> low) & ((256'd1 << bits) - 1));
    if (value >= (1 <<< (bits - 1)))
      value = value - (1 <<< bits);
    return value;
  endfunction

endclass
