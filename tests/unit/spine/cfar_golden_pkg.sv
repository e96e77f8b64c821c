// CFAR golden model

package cfar_golden_pkg;

  typedef struct {
    bit               found;
    int               edge_lag;
    int               peak_lag;
    longint unsigned  peak_value;
    longint unsigned  noise_sum;
    int               noise_cells;
    bit               second_found;
    int               second_peak;
  } result_t;

  // Search a profile as the specification's Profile sum and CFAR section asks
  function automatic result_t search(ref longint unsigned profile [], input int width, input int guard_cells, input int factor,
                                     input bit gap = 1'b0);
    result_t r;
    bit in_run;
    bit after_run;
    bit in_second;
    longint unsigned second_value;
    int lags;
    lags = profile.size();
    r.found = 0;
    r.edge_lag = 0;
    r.peak_lag = 0;
    r.peak_value = 0;
    r.noise_sum = 0;
    r.noise_cells = 0;
    r.second_found = 0;
    r.second_peak = 0;
    second_value = 0;
    in_run = 0;
    after_run = 0;
    in_second = 0;
    for (int lag = 0; lag < lags; lag++) begin
      longint unsigned z;
      int n;
      bit crosses;
      z = 0;
      n = 0;
      for (int i = lag - guard_cells - width; i <= lag + guard_cells + width; i++) begin
        if (i >= 0 && i < lags && (i < lag - guard_cells || i > lag + guard_cells)) begin
          z += profile[i];
          if (!(gap && i >= 1024 && i <= 1039)) begin
            n++;
          end
        end
      end
      crosses = (n > 0) && (longint'(16) * n * profile[lag] > longint'(factor) * z);
      if (!r.found) begin
        if (crosses) begin
          r.found = 1;
          in_run = 1;
          r.edge_lag = lag;
          r.peak_lag = lag;
          r.peak_value = profile[lag];
          r.noise_sum = z;
          r.noise_cells = n;
        end
      end else if (in_run) begin
        if (!crosses) begin
          in_run = 0;
          after_run = 1;
        end else if (profile[lag] > r.peak_value) begin
          r.peak_value = profile[lag];
          r.peak_lag = lag;
        end
      end else if (after_run) begin
        if (crosses) begin
          r.second_found = 1;
          r.second_peak = lag;
          second_value = profile[lag];
          after_run = 0;
          in_second = 1;
        end
      end else if (in_second) begin
        if (!crosses) begin
          in_second = 0;
        end else if (profile[lag] > second_value) begin
          second_value = profile[lag];
          r.second_peak = lag;
        end
      end
    end
    return r;
  endfunction

endpackage
