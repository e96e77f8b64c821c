// FFT engine schedule

package srs_fft_pkg;

  import srs_pkg::*;

  // Store words moved per issue, one group of two words or two groups at four units
  localparam int FFT_GROUPS = (BFLY_UNITS == 4) ? 2 : 1;
  localparam int FFT_SLOTS = 2 * FFT_GROUPS;
  localparam int FFT_SLOT_POINTS = 2 * FFT_SLOTS;
  localparam int FFT_GROUP_BITS = (BFLY_UNITS == 4) ? 8 : 9;

  // Cycles that the units spend on one issue
  localparam int FFT_STAGE_PASSES = 2 * FFT_GROUPS / BFLY_UNITS;
  localparam int FFT_MUL_PASSES = 4 * FFT_GROUPS / BFLY_UNITS;
  localparam int FFT_PASS_BITS = (FFT_MUL_PASSES == 4) ? 2 : 1;
  localparam int FFT_UNIT_BITS = (BFLY_UNITS == 4) ? 2 : (BFLY_UNITS == 2) ? 1 : 0;

  // Step lengths
  localparam int FFT_LAST_STEP_NUMBER = 22;
  localparam int FFT_STAGE_CYCLES = 1024 / BFLY_UNITS;
  localparam int FFT_MUL_CYCLES = 2048 / BFLY_UNITS;

  // A step waits this long for the last write of the step before it
  localparam int FFT_DRAIN = 6;

  // Schedule in cycles after start (start is cycle 0)
  // The load allows 16 cycles more than one ring word a cycle needs, for the
  // window assembly's stalls behind ring writes
  localparam int FFT_LOAD_WORDS = 512;
  localparam int FFT_LOAD_BUDGET = FFT_LOAD_WORDS + 16;
  localparam int FFT_FIRST_STEP = FFT_LOAD_BUDGET + 1;
  localparam int FFT_MUL_STEP = FFT_FIRST_STEP + 11 * (FFT_STAGE_CYCLES + FFT_DRAIN);
  localparam int FFT_INV_STEP = FFT_MUL_STEP + FFT_MUL_CYCLES + FFT_DRAIN;
  localparam int FFT_LAST_STEP = FFT_INV_STEP + 10 * (FFT_STAGE_CYCLES + FFT_DRAIN);

  // The multiplier operand register takes the first reference beat three
  // cycles into the multiply step, and the first lag leaves seven cycles into
  // the last step
  localparam int FFT_REF_LEAD = FFT_MUL_STEP + 3;
  localparam int FFT_LAG_FIRST = FFT_LAST_STEP + 7;
  localparam int FFT_LAG_LAST = FFT_LAG_FIRST + FFT_STAGE_CYCLES - 1;

  typedef enum logic [1:0] {
    KIND_FORWARD  = 2'd0,
    KIND_MULTIPLY = 2'd1,
    KIND_INVERSE  = 2'd2
  } step_kind_e;

  // One issue of the sequencer, as it moves down the pipeline beside its valid bit
  typedef struct packed {
    logic [FFT_PASS_BITS-1:0]  pass;
    logic [4:0]                step;
    logic [FFT_GROUP_BITS-1:0] group;
  } issue_t;

  // Twiddle request of one unit, as octant table row and mapping
  typedef struct packed {
    logic [8:0] row;
    logic       swap;
    logic       negate;
  } twiddle_request_t;

  // Steps 0 to 10 are forward stages, 11 the multiply, 12 to 22 inverse stages
  function automatic step_kind_e step_kind(logic [4:0] step);
    if (step < 5'd11) begin
      return KIND_FORWARD;
    end
    if (step == 5'd11) begin
      return KIND_MULTIPLY;
    end
    return KIND_INVERSE;
  endfunction

  // Stages whose butterflies span one point keep both points in one word
  function automatic logic step_in_word(logic [4:0] step);
    return (step == 5'd10) || (step == 5'd12);
  endfunction

  // Word address bit between the two words of a group
  function automatic logic [3:0] step_pair_bit(logic [4:0] step);
    if (step < 5'd10) begin
      return 4'(5'd9 - step);
    end
    if (step > 5'd12) begin
      return 4'(step - 5'd13);
    end
    return 4'd0;
  endfunction

  // Twiddle index of point i is i shifted left by this, modulo 1,024
  function automatic logic [3:0] step_twiddle_shift(logic [4:0] step);
    if (step < 5'd11) begin
      return 4'(step);
    end
    return 4'(5'd22 - step);
  endfunction

  // Last pass of an issue
  function automatic logic [FFT_PASS_BITS-1:0] step_last_pass(logic [4:0] step);
    return (step == 5'd11) ? FFT_PASS_BITS'(FFT_MUL_PASSES - 1) : FFT_PASS_BITS'(FFT_STAGE_PASSES - 1);
  endfunction

  function automatic logic [11:0] step_active_cycles(logic [4:0] step);
    return (step == 5'd11) ? 12'(FFT_MUL_CYCLES) : 12'(FFT_STAGE_CYCLES);
  endfunction

  // Open a zero at bit position, moving the bits from there up by one
  function automatic logic [9:0] insert_zero(logic [9:0] value, logic [3:0] position);
    logic [9:0] low_mask;
    low_mask = (10'd1 << position) - 10'd1;
    return ((value & ~low_mask) << 1) | (value & low_mask);
  endfunction

  // Store word of one slot of an issue
  function automatic logic [9:0] slot_word(logic [4:0] step, logic [FFT_GROUP_BITS-1:0] group, int slot);
    logic [3:0] pair_bit;
    logic [3:0] second_bit;
    logic [9:0] base;
    pair_bit = step_pair_bit(step);
    if (FFT_GROUPS == 1) begin
      base = insert_zero(10'(group), pair_bit);
      return base | (10'(slot % 2) << pair_bit);
    end
    second_bit = (pair_bit == 4'd0) ? 4'd1 : 4'd0;
    if (pair_bit == 4'd0) begin
      base = insert_zero(insert_zero(10'(group), 4'd0), 4'd1);
    end else begin
      base = insert_zero(insert_zero(10'(group), 4'd0), pair_bit);
    end
    return base | (10'(slot % 2) << pair_bit) | (10'(slot / 2) << second_bit);
  endfunction

  // Bank of a store word. Flipping any one address bit changes the bank, and
  // only bit 0 changes it by 001, so the two or four words of an issue differ.
  function automatic logic [2:0] word_bank(logic [9:0] word);
    logic [2:0] bank;
    bank[0] = word[0] ^ word[6] ^ word[7] ^ word[8];
    bank[1] = word[1] ^ word[3] ^ word[5] ^ word[6] ^ word[8] ^ word[9];
    bank[2] = word[2] ^ word[4] ^ word[5] ^ word[7] ^ word[8] ^ word[9];
    return bank;
  endfunction

  function automatic logic [6:0] word_address(logic [9:0] word);
    return word[9:3];
  endfunction

  // Flat point positions inside the slots of an issue (point 2s and 2s+1 in slot s)
  function automatic int pair_a_point(int butterfly);
    return 4 * (butterfly / 2) + butterfly % 2;
  endfunction

  function automatic int pair_b_point(int butterfly);
    return 4 * (butterfly / 2) + 2 + butterfly % 2;
  endfunction

endpackage
