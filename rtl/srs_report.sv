// Report queue and output

module srs_report
  import srs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,

  input  logic                   push,
  input  logic [7:0]             tag,
  input  logic                   found,
  input  logic [11:0]            edge_delay,
  input  logic [11:0]            peak_lag,
  input  logic [33:0]            peak_value,
  input  logic [39:0]            noise_sum,
  input  logic [5:0]             noise_cells,

  input  logic                   clear_overflow,
  output logic                   overflow,
  output logic [7:0]             drop_count,
  output logic                   held,

  output logic [63:0]            rpt_tdata,
  output logic                   rpt_tvalid,
  input  logic                   rpt_tready,
  output logic                   rpt_tlast
);

  typedef struct packed {
    logic [7:0]            tag;
    logic                  found;
    logic [11:0]           edge_delay;
    logic [11:0]           peak_lag;
    logic [33:0]           peak_value;
    logic [39:0]           noise_sum;
    logic [5:0]            noise_cells;
  } report_t;

  report_t          entry [2];
  report_t          head_entry;
  logic             head;
  logic [1:0]       count;
  logic [1:0]       next_beat;
  logic             tail;
  logic             pop;
  logic             drop;
  logic             beat_valid;
  logic             beat_last;
  logic             beat_take;
  logic [63:0]      beat_data;

  // Output stage: a skid buffer with a registered ready. rpt_tready reaches
  // only the registers of this stage (out_*, skid_valid, tail_held); the
  // queue sees skid_valid, a register, as its ready.
  logic             out_valid;
  logic             out_free;
  logic             skid_valid;
  logic             skid_last;
  logic [63:0]      skid_data;
  logic             tail_held;

  // Hand the head report's beats to the output stage, one a cycle while
  // the skid register is empty
  assign head_entry = entry[head];
  assign beat_valid = (count != 2'd0);
  assign beat_last = (next_beat == 2'd2);
  assign beat_take = beat_valid & ~skid_valid;
  assign pop = beat_take & beat_last;

  always_comb begin
    case (next_beat)
      2'd0: beat_data = {20'd0, head_entry.peak_lag, 4'd0, head_entry.edge_delay, 7'd0, head_entry.found, head_entry.tag};
      2'd1: beat_data = {30'd0, head_entry.peak_value};
      default: beat_data = {18'd0, head_entry.noise_cells, head_entry.noise_sum};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_beat <= 2'd0;
    end else if (pop) begin
      next_beat <= 2'd0;
    end else if (beat_take) begin
      next_beat <= next_beat + 2'd1;
    end
  end

  // The output register takes the skid register's beat first, else the
  // queue's; a beat that the stalled output cannot take waits in the skid
  // register, which loads whenever it is empty
  assign out_free = ~out_valid | rpt_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | beat_take;
      skid_valid <= 1'b0;
    end else if (beat_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      rpt_tdata <= skid_valid ? skid_data : beat_data;
      rpt_tlast <= skid_valid ? skid_last : beat_last;
    end
    if (!skid_valid) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

  // A report whose last beat has left the queue stays held until the port
  // takes that beat; it counts until the cycle after
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_held <= 1'b0;
    end else if (pop) begin
      tail_held <= 1'b1;
    end else if (out_valid && rpt_tready && rpt_tlast) begin
      tail_held <= 1'b0;
    end
  end

  // Flag that some report is held, one cycle after the count and the last
  // beat's hold show it. The core reset clears it with the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= (count != 2'd0) | tail_held;
    end
  end

  // Drop the newest report when two are held, the one being sent included
  assign drop = push & ((count == 2'd2) | ((count == 2'd1) & tail_held));
  assign tail = head ^ count[0];

  always_ff @(posedge clk) begin
    if (push && !drop) begin
      entry[tail] <= '{tag, found, edge_delay, peak_lag, peak_value, noise_sum, noise_cells};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      count <= 2'd0;
    end else begin
      if (pop) begin
        head <= ~head;
      end
      if (push && !drop && !pop) begin
        count <= count + 2'd1;
      end else if (pop && !(push && !drop)) begin
        count <= count - 2'd1;
      end
    end
  end

  // Count drops until cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      drop_count <= 8'd0;
    end else if (drop) begin
      overflow <= 1'b1;
      if (clear_overflow) begin
        drop_count <= 8'd1;
      end else if (drop_count != 8'd255) begin
        drop_count <= drop_count + 8'd1;
      end
    end else if (clear_overflow) begin
      overflow <= 1'b0;
      drop_count <= 8'd0;
    end
  end

  // Hide the beat from the first cycle of a reset
  assign rpt_tvalid = out_valid & port_rst_n;

endmodule
