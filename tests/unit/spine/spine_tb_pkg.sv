// Shared state of the spine bench

package spine_tb_pkg;
  import srs_pkg::*;

  // Core cycle count, stepped on the falling edge
  int unsigned      cycle = 0;
  bit               checking = 0;
  int               errors = 0;

  // Reference as the running occasion must see it
  logic [127:0]     reference [REF_WORDS];

  // Occasion under test
  int               occasion = 0;
  int               expected_symbols = 1;
  int               expected_shift = 0;

  // Reference timing, by block of the occasion
  int unsigned      first_read_cycle [$];
  int unsigned      first_operand_cycle [ANTENNAS][$];
  int unsigned      last_operand_cycle = 0;

  function automatic void fail(string text);
    $error("%s", text);
    errors++;
  endfunction

  // Profile of one antenna, with a weak_lag path ahead of a strong_lag one
  function automatic logic [31:0] profile_value(int antenna, int lag, int occasion_index);
    int unsigned hash;
    int unsigned value;
    int weak_lag;
    int strong_lag;
    hash = (lag * 32'd2654435761) ^ (antenna * 32'd40503) ^ (occasion_index * 32'd97);
    hash = hash ^ (hash >> 13);
    hash = hash * 32'd1103515245 + 32'd12345;
    value = 300 + (hash >> 16) % 700;
    weak_lag = 90 + 211 * occasion_index;
    strong_lag = weak_lag + 40;
    if (lag >= weak_lag && lag < weak_lag + 3) begin
      value += 6000 + 100 * (lag - weak_lag);
    end
    if (lag >= strong_lag && lag < strong_lag + 5) begin
      value += 40000 - 2000 * (lag - strong_lag);
    end
    if (lag >= LAGS - 3) begin
      value += 50000;
    end
    if (occasion_index % 2 == 1) begin
      value = value << 16;
    end
    return value;
  endfunction

endpackage
