// Idle and full-load windows of the workload run

`timescale 1ns/1ps

module power_windows;

  import "DPI-C" function void power_window(input int window, input int open);

  localparam int IDLE = 0;
  localparam int FULL = 1;
  localparam int SETTLE_CYCLES = 1000;
  localparam int IDLE_CYCLES = 20000;
  localparam logic [1:0] OP_BLOCK = 2'd2;
  localparam logic [1:0] OP_READ = 2'd3;

  // The partitions' ports keep their names in the RTL and in the netlists
  wire clk = srs_tb.clk;
  wire core_up = srs_tb.rst_n;
  wire [3:0] gates_open = {srs_tb.dut.u_part_se.cg_en, srs_tb.dut.u_part_sw.cg_en,
                           srs_tb.dut.u_part_ne.cg_en, srs_tb.dut.u_part_nw.cg_en};
  wire command = srs_tb.dut.u_part_nw.cmd_valid;
  wire [1:0] operation = srs_tb.dut.u_part_nw.cmd_op;

  int up_cycles = 0;
  int closed_cycles = 0;
  int idle_cycles = 0;
  bit idle_open = 1'b0;
  bit idle_done = 1'b0;
  bit full_open = 1'b0;
  bit full_done = 1'b0;

  // Judge nothing before the reset has acted: the netlists start at random
  always @(posedge clk) begin
    if (core_up === 1'b1) begin
      up_cycles <= up_cycles + 1;
    end else begin
      up_cycles <= 0;
    end
  end

  // Idle: once every partition gate has been closed a while after the
  // reset, until IDLE_CYCLES have passed or a gate opens
  always @(posedge clk) begin
    if (up_cycles > SETTLE_CYCLES && gates_open === 4'b0000) begin
      closed_cycles <= closed_cycles + 1;
    end else begin
      closed_cycles <= 0;
    end
    if (!idle_done && !idle_open && closed_cycles == SETTLE_CYCLES) begin
      power_window(IDLE, 1);
      idle_open <= 1'b1;
      idle_cycles <= 0;
      $display("power windows: idle window opens at %0t", $realtime);
    end
    if (idle_open) begin
      idle_cycles <= idle_cycles + 1;
      if (idle_cycles + 1 == IDLE_CYCLES || gates_open !== 4'b0000) begin
        power_window(IDLE, 0);
        idle_open <= 1'b0;
        idle_done <= 1'b1;
        $display("power windows: idle window closes at %0t after %0d cycles", $realtime, idle_cycles + 1);
      end
    end
  end

  // Full load: from the first block command of the search to its profile read
  always @(posedge clk) begin
    if (up_cycles > SETTLE_CYCLES && command === 1'b1 && operation === OP_BLOCK && !full_open && !full_done) begin
      power_window(FULL, 1);
      full_open <= 1'b1;
      $display("power windows: full-load window opens at %0t", $realtime);
    end
    if (command === 1'b1 && operation === OP_READ && full_open) begin
      power_window(FULL, 0);
      full_open <= 1'b0;
      full_done <= 1'b1;
      $display("power windows: full-load window closes at %0t", $realtime);
    end
  end

endmodule

// Watch the bench from inside, so that the bench stays the only top
bind srs_tb power_windows u_power_windows ();
