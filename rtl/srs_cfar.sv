// Cell-averaging CFAR on the summed profile

module srs_cfar
  import srs_pkg::*;
#(
  parameter int LAG_BITS = (LAGS > 1024) ? 11 : 10
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic                   start,
  input  logic [1:0]             window_code,
  input  logic [2:0]             guard,
  input  logic [7:0]             scale,
  input  logic                   gap,

  input  logic                   in_valid,
  input  logic [33:0]            in_data,

  output logic                   done,
  output logic                   found,
  output logic [LAG_BITS-1:0]    edge_lag,
  output logic [LAG_BITS-1:0]    peak_lag,
  output logic [33:0]            peak_value,
  output logic [39:0]            noise_sum,
  output logic [5:0]             noise_cells,
  output logic                   second_found,
  output logic [LAG_BITS-1:0]    second_peak
);

  localparam int WINDOW_STAGES = 16;
  localparam int GUARD_STAGES = 7;
  localparam logic [LAG_BITS-1:0] LAST_LAG = LAG_BITS'(LAGS - 1);
  localparam int GAP_FIRST = 1024;
  localparam int GAP_LAST = 1039;

  typedef enum logic [2:0] {
    SEARCH,
    IN_RUN,
    SECOND_SEARCH,
    SECOND_RUN,
    FINISHED
  } phase_e;

  logic [4:0]                   width;
  logic [WINDOW_STAGES:0]       window_inject;
  logic [GUARD_STAGES:0]        ahead_inject;
  logic [GUARD_STAGES+1:0]      behind_inject;

  logic [34:0]                  lead_out;
  logic [34:0]                  cut;
  logic [33:0]                  behind_out;
  logic [33:0]                  lag_out;
  logic [37:0]                  lead_sum;
  logic [37:0]                  lag_sum;

  logic                         c0_valid;
  logic [33:0]                  c0_value;
  logic [LAG_BITS-1:0]          lag_count;
  logic [LAG_BITS:0]            behind_room;
  logic [LAG_BITS:0]            ahead_room;
  logic [4:0]                   behind_cells;
  logic [4:0]                   ahead_cells;
  logic [4:0]                   behind_gap;
  logic [4:0]                   ahead_gap;

  logic                         c1_valid;
  logic                         c1_last;
  logic [33:0]                  c1_value;
  logic [LAG_BITS-1:0]          c1_lag;
  logic [38:0]                  c1_noise;
  logic [5:0]                   c1_cells;

  logic                         c2_valid;
  logic                         c2_last;
  logic [33:0]                  c2_value;
  logic [LAG_BITS-1:0]          c2_lag;
  logic [38:0]                  c2_noise;
  logic [5:0]                   c2_cells;
  logic [3:0][40:0]             scaled_part;
  logic [2:0][35:0]             weighted_part;

  logic                         c3_valid;
  logic                         c3_last;
  logic [33:0]                  c3_value;
  logic [LAG_BITS-1:0]          c3_lag;
  logic [38:0]                  c3_noise;
  logic [5:0]                   c3_cells;
  logic [46:0]                  scaled;
  logic [38:0]                  weighted;

  logic                         c4_valid;
  logic                         c4_last;
  logic [33:0]                  c4_value;
  logic [LAG_BITS-1:0]          c4_lag;
  logic [38:0]                  c4_noise;
  logic [5:0]                   c4_cells;
  logic                         c4_cross;
  logic                         c4_above_peak;
  logic                         c4_above_last;
  logic                         c4_above_second;
  logic                         peak_is_last;
  logic                         second_is_last;
  logic                         above;
  logic                         second_above;
  logic [33:0]                  second_value;

  logic                         running;
  phase_e                       phase;

  logic [6:0]                   flush_count;
  logic                         clock_enable;
  logic                         gclk;

  // Run the CFAR's clock only from a profile's start until its lines have
  // taken zeros again: the last lag leaves the window 48 cycles after it
  // enters, and the gate stays open 127 cycles after the stream and the
  // search end. After reset the gate opens as long, to flush the lines.
  // Between occasions the registers hold, which saves their clock power.
  localparam logic [6:0] FLUSH_CYCLES = 7'd127;

  always_ff @(posedge clk) begin
    if (!rst_n || start || in_valid || running) begin
      flush_count <= FLUSH_CYCLES;
    end else if (flush_count != 7'd0) begin
      flush_count <= flush_count - 7'd1;
    end
  end

  assign clock_enable = !rst_n || start || in_valid || running || (flush_count != 7'd0);

  srs_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (gclk)
  );

  // Decode the segment lengths
  assign width = 5'd2 << window_code;

  always_comb begin
    window_inject = '0;
    window_inject[WINDOW_STAGES - int'(width)] = 1'b1;
    ahead_inject = '0;
    ahead_inject[GUARD_STAGES - int'(guard)] = 1'b1;
    behind_inject = '0;
    behind_inject[GUARD_STAGES - int'(guard)] = 1'b1;
  end

  // Delay the stream through the lead window, the guard ahead, the cell under
  // test, the guard behind and the lag window. The line shifts every cycle
  // and takes zeros between profiles, so cells beyond either end of the
  // profile add nothing to Z. A guard of zero selects the bypass.
  srs_delay_line #(.WIDTH(35), .STAGES(WINDOW_STAGES)) u_lead (
    .clk      (gclk),
    .inject   (window_inject),
    .data_in  ({in_valid, in_data}),
    .data_out (lead_out)
  );

  srs_delay_line #(.WIDTH(35), .STAGES(GUARD_STAGES)) u_ahead (
    .clk      (gclk),
    .inject   (ahead_inject),
    .data_in  (lead_out),
    .data_out (cut)
  );

  srs_delay_line #(.WIDTH(34), .STAGES(GUARD_STAGES + 1)) u_behind (
    .clk      (gclk),
    .inject   (behind_inject),
    .data_in  (cut[33:0]),
    .data_out (behind_out)
  );

  srs_delay_line #(.WIDTH(34), .STAGES(WINDOW_STAGES)) u_lag (
    .clk      (gclk),
    .inject   (window_inject),
    .data_in  (behind_out),
    .data_out (lag_out)
  );

  // Keep running sums of both windows. Clearing them at the start is right
  // only while the line holds zeros, which takes 47 idle cycles after the
  // last profile. A block time always lies between two profiles.
  always_ff @(posedge gclk) begin
    if (start) begin
      lead_sum <= '0;
      lag_sum <= '0;
    end else begin
      lead_sum <= lead_sum + 38'(in_data) - 38'(lead_out[33:0]);
      lag_sum <= lag_sum + 38'(behind_out) - 38'(lag_out);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
    end else begin
      c0_valid <= cut[34];
    end
  end

  always_ff @(posedge gclk) begin
    c0_value <= cut[33:0];
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      lag_count <= '0;
    end else if (c0_valid) begin
      lag_count <= lag_count + 1'b1;
    end
  end

  // Count the noise cells inside the profile
  assign behind_room = {1'b0, lag_count} - (LAG_BITS+1)'(guard);
  assign ahead_room = {1'b0, ~lag_count} - (LAG_BITS+1)'(guard);

  always_comb begin
    if (behind_room[LAG_BITS]) begin
      behind_cells = 5'd0;
    end else if (behind_room >= (LAG_BITS+1)'(width)) begin
      behind_cells = width;
    end else begin
      behind_cells = behind_room[4:0];
    end
    if (ahead_room[LAG_BITS]) begin
      ahead_cells = 5'd0;
    end else if (ahead_room >= (LAG_BITS+1)'(width)) begin
      ahead_cells = width;
    end else begin
      ahead_cells = ahead_room[4:0];
    end
  end

  // Count the cells of the gap that no symbol covers. Its lags hold zeros,
  // so Z needs no change, only n.
  always_comb begin
    int low;
    int high;
    behind_gap = 5'd0;
    ahead_gap = 5'd0;
    low = 0;
    high = 0;
    if (gap && LAGS > GAP_LAST) begin
      low = int'(lag_count) - int'(guard) - int'(width);
      high = int'(lag_count) - int'(guard) - 1;
      if (low < GAP_FIRST) begin
        low = GAP_FIRST;
      end
      if (high > GAP_LAST) begin
        high = GAP_LAST;
      end
      if (high >= low) begin
        behind_gap = 5'(high - low + 1);
      end
      low = int'(lag_count) + int'(guard) + 1;
      high = int'(lag_count) + int'(guard) + int'(width);
      if (low < GAP_FIRST) begin
        low = GAP_FIRST;
      end
      if (high > GAP_LAST) begin
        high = GAP_LAST;
      end
      if (high >= low) begin
        ahead_gap = 5'(high - low + 1);
      end
    end
  end

  // Stage 1: noise sum and cell count
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= c0_valid;
    end
  end

  always_ff @(posedge gclk) begin
    c1_last <= (lag_count == LAST_LAG);
    c1_value <= c0_value;
    c1_lag <= lag_count;
    c1_noise <= {1'b0, lead_sum} + {1'b0, lag_sum};
    c1_cells <= {1'b0, behind_cells} + {1'b0, ahead_cells} - {1'b0, behind_gap} - {1'b0, ahead_gap};
  end

  // Stage 2: products by 2-bit groups of A and n
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    c2_last <= c1_last;
    c2_value <= c1_value;
    c2_lag <= c1_lag;
    c2_noise <= c1_noise;
    c2_cells <= c1_cells;
    for (int k = 0; k < 4; k++) begin
      scaled_part[k] <= 41'(c1_noise) * 41'(scale[2*k +: 2]);
    end
    for (int k = 0; k < 3; k++) begin
      weighted_part[k] <= 36'(c1_value) * 36'(c1_cells[2*k +: 2]);
    end
  end

  // Stage 3: whole products
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    c3_last <= c2_last;
    c3_value <= c2_value;
    c3_lag <= c2_lag;
    c3_noise <= c2_noise;
    c3_cells <= c2_cells;
    scaled <= 47'(scaled_part[0]) + {4'd0, scaled_part[1], 2'd0} + {2'd0, scaled_part[2], 4'd0} + {scaled_part[3], 6'd0};
    weighted <= 39'(weighted_part[0]) + 39'({weighted_part[1], 2'd0}) + 39'({weighted_part[2], 4'd0});
  end

  // Stage 4: threshold, 16 n S[L] > A Z
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
    end
  end

  always_ff @(posedge gclk) begin
    c4_last <= c3_last;
    c4_value <= c3_value;
    c4_lag <= c3_lag;
    c4_noise <= c3_noise;
    c4_cells <= c3_cells;
    c4_cross <= (c3_cells != 6'd0) && ({4'b0000, weighted, 4'b0000} > scaled);
    c4_above_peak <= (c3_value > peak_value);
    c4_above_last <= (c3_value > c4_value);
    c4_above_second <= (c3_value > second_value);
  end

  // Compare with the peak one stage early: against the lag ahead when that
  // lag becomes the peak at this edge, else against the peak as it stands
  assign above = peak_is_last ? c4_above_last : c4_above_peak;
  assign second_above = second_is_last ? c4_above_last : c4_above_second;

  // Find the leading edge and the peak of its run, then the peak of the
  // next run, which the leading-edge rules may judge too
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= running & c4_valid & c4_last;
      if (start) begin
        running <= 1'b1;
      end else if (c4_valid && c4_last) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    peak_is_last <= c4_valid & (((phase == SEARCH) & c4_cross) | ((phase == IN_RUN) & c4_cross & above));
    second_is_last <= c4_valid & (((phase == SECOND_SEARCH) & c4_cross) | ((phase == SECOND_RUN) & c4_cross & second_above));
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      phase <= SEARCH;
      found <= 1'b0;
      edge_lag <= '0;
      peak_lag <= '0;
      peak_value <= '0;
      noise_sum <= '0;
      noise_cells <= '0;
      second_found <= 1'b0;
      second_peak <= '0;
      second_value <= '0;
    end else if (c4_valid) begin
      case (phase)
        SEARCH: begin
          if (c4_cross) begin
            phase <= IN_RUN;
            found <= 1'b1;
            edge_lag <= c4_lag;
            peak_lag <= c4_lag;
            peak_value <= c4_value;
            noise_sum <= {1'b0, c4_noise};
            noise_cells <= c4_cells;
          end
        end
        IN_RUN: begin
          if (!c4_cross) begin
            phase <= SECOND_SEARCH;
          end else if (above) begin
            peak_lag <= c4_lag;
            peak_value <= c4_value;
          end
        end
        SECOND_SEARCH: begin
          if (c4_cross) begin
            phase <= SECOND_RUN;
            second_found <= 1'b1;
            second_peak <= c4_lag;
            second_value <= c4_value;
          end
        end
        SECOND_RUN: begin
          if (!c4_cross) begin
            phase <= FINISHED;
          end else if (second_above) begin
            second_peak <= c4_lag;
            second_value <= c4_value;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
