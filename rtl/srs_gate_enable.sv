// Partition clock-gate enables

module srs_gate_enable
  import srs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   occasion_window,
  input  logic                   bist_active,
  input  logic                   ref_pending,
  input  logic                   boundary_idle,

  output logic [ANTENNAS-1:0]    part_cg_en
);

  // Keep the gates open after reset until the release has passed the
  // partition rst_n register, the partition input register, its two-level
  // reset tree and one more cycle (5 cycles), with 3 cycles of margin
  localparam logic [3:0] HOLD_CYCLES = 4'd8;

  logic [3:0]   hold_count;
  logic         reset_hold;
  logic         open_request;

  assign reset_hold = (hold_count != HOLD_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (reset_hold) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  assign open_request = occasion_window | reset_hold | bist_active | ref_pending;

  // Close a gate only after a cycle with idle boundary signals
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_cg_en <= '1;
    end else begin
      for (int a = 0; a < ANTENNAS; a++) begin
        part_cg_en[a] <= open_request | (part_cg_en[a] & ~boundary_idle);
      end
    end
  end

endmodule
