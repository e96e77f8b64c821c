// Memory BIST controller

module srs_mbist_ctrl #(
  parameter int MACROS = 14
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              mbist_mode,
  input  logic              start,
  output srs_pkg::bist_op_t op,
  output logic              clear,
  input  logic [MACROS-1:0] fail_in,
  output logic              done,
  output logic [MACROS-1:0] fail
);

  import srs_pkg::*;

  // March C- elements, in order of the sweep
  localparam int ELEMENTS = 6;

  // A read in the last cycle of the sweep reaches a collar's byte-miss
  // register two cycles later, its fail bit three and the fail register here
  // four. Done follows one cycle later still, so the fail bits are settled
  // the cycle before done rises.
  localparam int DRAIN_CYCLES = 4;

  logic       running;
  logic       draining;
  logic [1:0] drain_count;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;
  logic       checkerboard;
  logic       accept;
  logic       op_read;
  logic       op_write;
  logic       op_background;

  logic       element_descends;
  logic       element_has_two;
  logic       last_address;
  logic       last_element;

  logic [2:0] next_element;
  logic       next_second_op;
  logic [7:0] next_address;
  logic       next_checkerboard;
  logic       next_running;

  assign accept = start & mbist_mode & ~running & ~draining;

  // Describe the current element
  assign element_descends = (element == 3'd3) | (element == 3'd4);
  assign element_has_two = (element != 3'd0) & (element != 3'd5);
  assign last_address = element_descends ? (address == 8'd0) : (address == 8'd255);
  assign last_element = (element == 3'(ELEMENTS - 1));

  // Step to the next operation
  always_comb begin
    next_element = element;
    next_second_op = 1'b0;
    next_address = address;
    next_checkerboard = checkerboard;
    next_running = running;
    if (element_has_two & ~second_op) begin
      next_second_op = 1'b1;
    end else if (!last_address) begin
      next_address = element_descends ? address - 8'd1 : address + 8'd1;
    end else if (!last_element) begin
      next_element = element + 3'd1;
      next_address = (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
    end else if (!checkerboard) begin
      next_element = 3'd0;
      next_address = 8'd0;
      next_checkerboard = 1'b1;
    end else begin
      next_running = 1'b0;
    end
  end

  // Sequence the sweep; the state registers are the broadcast operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      drain_count <= '0;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
      checkerboard <= 1'b0;
      op_read <= 1'b0;
      op_write <= 1'b0;
      op_background <= 1'b0;
    end else if (accept) begin
      running <= 1'b1;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
      checkerboard <= 1'b0;
      op_read <= 1'b0;
      op_write <= 1'b1;
      op_background <= 1'b0;
    end else if (running) begin
      running <= next_running;
      draining <= ~next_running;
      drain_count <= '0;
      element <= next_running ? next_element : 3'd0;
      second_op <= next_second_op;
      address <= next_running ? next_address : 8'd0;
      checkerboard <= next_running & next_checkerboard;
      op_read <= next_running & reads(next_element, next_second_op);
      op_write <= next_running & writes(next_element, next_second_op);
      op_background <= next_running & (background(next_element, next_second_op) ^ (next_checkerboard & next_address[0]));
    end else if (draining) begin
      drain_count <= drain_count + 2'd1;
      draining <= (drain_count != 2'(DRAIN_CYCLES - 1));
    end
  end

  // Broadcast the pattern as two registered bits: background is the bit of
  // the even data columns at this address, and checkerboard inverts the odd
  // ones. The collars then never decode the address into their data.
  assign op.rd = op_read;
  assign op.wr = op_write;
  assign op.addr = address;
  assign op.background = op_background;
  assign op.checkerboard = checkerboard;

  // Decode the elements: w0 | r0 w1 | r1 w0 | r0 w1 | r1 w0 | r0
  function automatic logic reads(logic [2:0] step, logic write_half);
    return (step == 3'd5) | ((step != 3'd0) & ~write_half);
  endfunction

  function automatic logic writes(logic [2:0] step, logic write_half);
    return (step == 3'd0) | ((step != 3'd5) & write_half);
  endfunction

  function automatic logic background(logic [2:0] step, logic write_half);
    return (step == 3'd2 || step == 3'd4) ^ (write_half & (step != 3'd0) & (step != 3'd5));
  endfunction

  // Clear the collars in reset and at the start of a run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b1;
    end else begin
      clear <= accept;
    end
  end

  // Raise done once the drain is over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (accept) begin
      done <= 1'b0;
    end else if (draining && drain_count == 2'(DRAIN_CYCLES - 1)) begin
      done <= 1'b1;
    end
  end

  // Copy the sticky collar bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      fail <= fail_in;
    end
  end

endmodule
