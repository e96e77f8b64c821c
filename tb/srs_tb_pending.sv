// Held reference word checker

module srs_tb_pending
  import srs_pkg::*;
  import srs_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic [35:0] ring_in,
  input  logic [35:0] ring_out
);

  // A commit that the ring accepted and whose word is not yet known written.
  // Its address is -1 where REF_ADDR was not known when it was accepted.
  typedef struct {
    int address;
    realtime accepted;
    realtime cleared;
  } held_t;

  held_t held [$];
  int address = 0;
  bit address_known = 1'b1;
  logic [35:0] ring_in_seen;
  logic [35:0] entered;

  initial begin
    ring_in_seen = '0;
    entered = '0;
  end

  function automatic bit accepted(logic [9:0] index, bit write);
    return is_request(entered) && entered[RING_WRITE] === write && entered[25:16] == index &&
           ring_out[RING_ACCEPT] === 1'b1;
  endfunction

  // Follow REF_ADDR, the commits and the STATUS and REF_ADDR reads that the
  // ring accepts. A beat that leaves now entered two edges ago and was taken
  // by the node one edge after it entered.
  always @(posedge ring_clk) begin
    realtime captured;
    held_t entry;
    int value;
    captured = $realtime - 2 * RING_PERIOD_NS;

    // Both resets drop a held word and clear REF_ADDR. The core reset alone
    // clears REF_ADDR only where no word is held.
    if (rst_n !== 1'b1 && ring_rst_n !== 1'b1) begin
      held.delete();
      address = 0;
      address_known = 1'b1;
    end else if (rst_n !== 1'b1 && held.size() == 0) begin
      address = 0;
      address_known = 1'b1;
    end

    // A commit or a REF_ADDR write passes a held word only once it is written
    if (accepted(REG_REF_COMMIT, 1'b1)) begin
      held.delete();
      entry.address = address_known ? address : -1;
      entry.accepted = captured;
      entry.cleared = 0.0;
      held.push_back(entry);
      address = (address + 1) % REF_WORDS;
    end
    if (accepted(REG_REF_ADDR, 1'b1)) begin
      held.delete();
      address = int'(entered[8:0]);
      address_known = 1'b1;
    end

    // Note the first STATUS read after each acceptance that shows no held word
    if (accepted(REG_STATUS, 1'b0) && ring_out[ST_REF_PENDING] === 1'b0) begin
      foreach (held[i]) begin
        if (held[i].cleared == 0.0) begin
          held[i].cleared = captured;
        end
      end
    end

    // A REF_ADDR read that still gives a held word's address shows it unwritten
    if (accepted(REG_REF_ADDR, 1'b0)) begin
      value = int'(ring_out[8:0]);
      if (held.size() > 0 && held[0].address >= 0 && value == held[0].address) begin
        pending_shown: assert (held[0].cleared == 0.0)
          else fail($sformatf("pending_shown: STATUS read at %0t showed REF_PENDING clear, but the word committed at %0t for address %03h was still held at %0t",
                              held[0].cleared, held[0].accepted, held[0].address, captured));
      end else begin
        held.delete();
        address = value;
        address_known = 1'b1;
      end
    end

    ring_in_seen <= ring_in;
    entered <= ring_in_seen;
  end

endmodule
