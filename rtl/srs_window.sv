// Window assembly

module srs_window
  import srs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [9:0]   seg0,
  input  logic [9:0]   seg1,

  output logic         read_req,
  output logic [9:0]   read_word,
  input  logic         read_grant,
  input  logic         read_new,
  input  logic [127:0] read_data,

  output logic         load_valid,
  output logic [8:0]   load_index,
  output logic [127:0] load_data,
  input  logic         load_ready
);

  logic       active;
  logic [8:0] issued;
  logic       held;

  // Read the two body segments in order
  assign read_req = active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      issued <= '0;
    end else if (start) begin
      active <= 1'b1;
      issued <= '0;
    end else if (read_grant) begin
      active <= (issued != 9'd511);
      issued <= issued + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_word <= seg0;
    end else if (read_grant) begin
      read_word <= (issued == 9'd255) ? seg1 : read_word + 10'd1;
    end
  end

  // Offer each word from the window read register until the engine takes it
  assign load_valid = read_new | held;
  assign load_data = read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= load_valid & ~load_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      load_index <= '0;
    end else if (load_valid && load_ready) begin
      load_index <= load_index + 9'd1;
    end
  end

  // The checks below start once this module's reset has acted: a netlist
  // run starts every register from a random state, and the reset needs its
  // synchronizer's cycles to arrive. The flag has a start value and drives
  // no logic, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // A new word must never land on one that the engine has not taken
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) read_new |-> !held)
    else $error("window word overwritten before the engine took it");

  // Every load word must reach the engine within its budget
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
                   $past(start, srs_fft_pkg::FFT_LOAD_BUDGET + 1) |-> !active && !held && load_index == 9'd0)
    else $error("window load missed the engine's budget");

endmodule
