// Sample stream source

module srs_tb_source
  import srs_tb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  longint unsigned cycle,
  output logic [127:0]    smp_tdata,
  output logic            smp_tvalid,
  input  logic            smp_tready,
  output logic [1:0]      smp_tuser
);

  // Playback of a case, and filler once it runs out
  srs_case playing = null;
  int play_index = 0;
  bit filler_marks = 1'b0;

  // Beat timing
  int phase = 0;
  int shift_cycles = 0;
  int shift_mark = -1;
  int shift_countdown = -1;
  int extra_mark = -1;
  int extra_countdown = -1;
  int since_rise = 0;
  int since_fall = 0;
  bit was_up = 1'b0;

  // Marks sent, with the cycle of each and of the last beat before it
  int mark_total = 0;
  longint unsigned mark_cycle [$];
  longint unsigned body_end_cycle [$];
  longint unsigned beat_cycle = 0;
  int beats_since_mark = 1 << 20;
  int symbol_beats = SHORT_SYMBOL_BEATS;
  int beat_total = 0;
  int lost_beats = 0;

  initial begin
    smp_tdata = '0;
    smp_tvalid = 1'b0;
    smp_tuser = 2'b00;
  end

  // Start playback at a beat of a case
  task automatic play(input srs_case source, input int first);
    playing = source;
    play_index = first;
  endtask

  // Stop playback and marks, so that nothing marks a symbol until the next play
  task automatic stop();
    playing = null;
    filler_marks = 1'b0;
  endtask

  function automatic bit core_up();
    return rst_n === 1'b1 && since_rise >= CORE_UP_CYCLES;
  endfunction

  // Choose the next beat: the case while it lasts, then zero samples
  function automatic void next_beat(output logic [1:0] user, output logic [127:0] data);
    if (playing != null && play_index < playing.tdata.size()) begin
      user = playing.tuser[play_index];
      data = playing.tdata[play_index];
      play_index++;
      return;
    end
    playing = null;
    data = '0;
    user = 2'b00;
    if (filler_marks && beats_since_mark + 1 >= symbol_beats) begin
      user = 2'b01;
    end
  endfunction

  always @(posedge clk) begin
    logic [1:0] user;
    logic [127:0] data;

    // Check the ready, high once the core is up and low from the third edge of a reset
    if (rst_n === 1'b1) begin
      since_fall = 0;
      was_up = 1'b1;
      if (since_rise >= CORE_UP_CYCLES && smp_tready !== 1'b1) begin
        fail($sformatf("smp_tready is %b %0d cycles after the core reset", smp_tready, since_rise));
      end
      since_rise++;
    end else begin
      since_rise = 0;
      since_fall++;
      if (was_up && since_fall >= CORE_DOWN_EDGES && smp_tready !== 1'b0) begin
        fail($sformatf("smp_tready is %b %0d cycles into the core reset", smp_tready, since_fall));
      end
    end

    // Count a mark taken at this edge
    if (smp_tvalid === 1'b1 && smp_tready === 1'b1) begin
      beat_total++;
      if (smp_tuser[0]) begin
        mark_total++;
        mark_cycle.push_back(cycle);
        body_end_cycle.push_back(beat_cycle);
        if (mark_total - 1 == shift_mark) begin
          shift_countdown = 100;
        end
        if (mark_total - 1 == extra_mark) begin
          extra_countdown = 100;
        end
      end
      beat_cycle = cycle;
    end

    // Send one beat every 36 cycles, with noise on the bus between beats
    if (phase == 0) begin
      next_beat(user, data);

      // Mark one beat early, some beats after the chosen mark
      if (extra_countdown > 0) begin
        extra_countdown--;
      end else if (extra_countdown == 0) begin
        user = 2'b01;
        extra_countdown = -1;
      end
      beats_since_mark++;
      if (user[0]) begin
        beats_since_mark = 0;
        symbol_beats = user[1] ? LONG_SYMBOL_BEATS : SHORT_SYMBOL_BEATS;
      end
      if (core_up()) begin
        smp_tvalid <= 1'b1;
        smp_tdata <= data;
        smp_tuser <= user;
      end else begin
        lost_beats++;
        smp_tvalid <= 1'b0;
      end
      phase = BEAT_CYCLES - 1;

      // Delay the stream once, some beats after the chosen mark
      if (shift_countdown > 0) begin
        shift_countdown--;
      end else if (shift_countdown == 0) begin
        phase += shift_cycles;
        shift_countdown = -1;
      end
    end else begin
      smp_tvalid <= 1'b0;
      smp_tdata <= {random_next(), random_next(), random_next(), random_next()};
      smp_tuser <= 2'(random_next());
      phase--;
    end
  end

endmodule
