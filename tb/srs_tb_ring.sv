// Register ring driver and checker

module srs_tb_ring
  import srs_tb_pkg::*;
(
  input  logic        ring_clk,
  output logic [35:0] ring_in,
  input  logic [35:0] ring_out
);

  // Beats to send, beats on their way round and beats back
  logic [35:0] send_queue [$];
  logic [35:0] flight_beat [$];
  longint unsigned flight_edge [$];
  realtime flight_time [$];
  logic [35:0] back_beat [$];
  logic [35:0] back_sent [$];
  realtime back_time [$];
  event returned;

  longint unsigned edge_count = 0;
  logic [35:0] in_history [2];
  bit checking = 1'b0;
  bit in_use = 1'b0;
  int unsigned accepted_count = 0;
  int unsigned refused_count = 0;

  initial begin
    ring_in = '0;
    in_history[0] = '0;
    in_history[1] = '0;
  end

  // Make traffic for other nodes, never a request to this one
  function automatic logic [35:0] filler();
    logic [35:0] beat;
    beat = {4'(random_next()), 32'(random_next())};
    case (random_next() % 4)
      0: beat[RING_VALID] = 1'b0;
      1: begin
        beat[RING_VALID] = 1'b1;
        if (beat[31:26] == NODE) begin
          beat[26] = ~beat[26];
        end
      end
      2: begin
        beat[RING_VALID] = 1'b1;
        beat[RING_ACCEPT] = 1'b1;
        beat[31:26] = NODE;
      end
      default: beat = '0;
    endcase
    return beat;
  endfunction

  // Check one beat against the one that entered two cycles earlier
  function automatic void check_forward(logic [35:0] entered, logic [35:0] left);
    bit same_head;
    if ($isunknown(left)) begin
      fail($sformatf("ring_out %09h is unknown", left));
    end
    if (!is_request(entered)) begin
      if (left !== entered) begin
        fail($sformatf("beat %09h for another node left as %09h", entered, left));
      end
      return;
    end
    if (left === entered) begin
      refused_count++;
      return;
    end
    same_head = left[35:34] === entered[35:34] && left[32:16] === entered[32:16];
    if (!same_head || left[RING_ACCEPT] !== 1'b1) begin
      fail($sformatf("request %09h left as %09h", entered, left));
    end
    if (entered[RING_WRITE] && left[15:0] !== entered[15:0]) begin
      fail($sformatf("accepted write %09h changed its data to %04h", entered, left[15:0]));
    end
    accepted_count++;
  endfunction

  // Drive one beat a cycle and collect the tracked ones three edges later
  always @(posedge ring_clk) begin
    logic [35:0] seen_in;
    logic [35:0] seen_out;
    edge_count++;
    seen_in = ring_in;
    seen_out = ring_out;

    if (checking) begin
      check_forward(in_history[1], seen_out);
    end

    if (flight_edge.size() > 0 && flight_edge[0] + 3 == edge_count) begin
      back_beat.push_back(seen_out);
      back_sent.push_back(flight_beat.pop_front());
      back_time.push_back(flight_time.pop_front());
      void'(flight_edge.pop_front());
      -> returned;
    end

    in_history[1] = in_history[0];
    in_history[0] = seen_in;

    if (send_queue.size() > 0) begin
      ring_in <= send_queue[0];
      flight_beat.push_back(send_queue.pop_front());
      flight_edge.push_back(edge_count);
      flight_time.push_back($realtime);
    end else begin
      ring_in <= filler();
    end
  end

  task automatic lock();
    if (in_use) begin
      fail("two threads use the ring driver at once");
    end
    in_use = 1'b1;
  endtask

  task automatic unlock();
    in_use = 1'b0;
  endtask

  // Queue beats for consecutive edges
  task automatic post(input logic [35:0] beat);
    send_queue.push_back(beat);
  endtask

  // Wait for the next returned beat, with the time at which it was driven
  task automatic take(output logic [35:0] sent, output logic [35:0] back, output realtime driven);
    while (back_beat.size() == 0) begin
      @(returned);
    end
    back = back_beat.pop_front();
    sent = back_sent.pop_front();
    driven = back_time.pop_front();
  endtask

  // Send one beat and wait for it to come round
  task automatic exchange(input logic [35:0] beat, output logic [35:0] back);
    logic [35:0] sent;
    realtime driven;
    post(beat);
    take(sent, back, driven);
  endtask

  // Repeat a request until it comes back accepted
  task automatic access(input bit write, input logic [9:0] index, input logic [15:0] data,
                        output logic [15:0] value, input int limit = 400);
    logic [35:0] beat;
    logic [35:0] back;
    beat = request(write, index, data);
    lock();
    for (int tries = 1; ; tries++) begin
      exchange(beat, back);
      if (back[RING_ACCEPT] === 1'b1) begin
        value = back[15:0];
        break;
      end
      if (tries >= limit) begin
        fail($sformatf("%s of index %03h refused %0d times", write ? "write" : "read", index, tries));
      end
    end
    unlock();
  endtask

  task automatic write(input logic [9:0] index, input logic [15:0] data, input int limit = 400);
    logic [15:0] value;
    access(1'b1, index, data, value, limit);
  endtask

  task automatic read(input logic [9:0] index, output logic [15:0] value, input int limit = 400);
    access(1'b0, index, 16'h0000, value, limit);
  endtask

  // Write REF_DATA0 to REF_DATA7 on consecutive edges, repeating any refused one
  task automatic write_reference_data(input logic [127:0] word);
    logic [35:0] sent;
    logic [35:0] back;
    realtime driven;
    logic [15:0] value;
    bit refused [8];
    lock();
    for (int part = 0; part < 8; part++) begin
      post(request(1'b1, REG_REF_DATA0 + 10'(part), word[16 * part +: 16]));
    end
    for (int part = 0; part < 8; part++) begin
      take(sent, back, driven);
      refused[part] = back[RING_ACCEPT] !== 1'b1;
    end
    unlock();
    for (int part = 0; part < 8; part++) begin
      if (refused[part]) begin
        access(1'b1, REG_REF_DATA0 + 10'(part), word[16 * part +: 16], value);
      end
    end
  endtask

endmodule
