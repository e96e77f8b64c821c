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
  logic             take;
  logic             pop;
  logic             drop;
  logic             load;
  logic             out_valid;
  logic [63:0]      beat_data;

  // Move beats to the output register
  assign take = out_valid & rpt_tready;
  assign pop = take & rpt_tlast;
  assign load = (count != 2'd0) & (next_beat != 2'd3) & (~out_valid | take);
  assign head_entry = entry[head];

  always_comb begin
    case (next_beat)
      2'd0: beat_data = {20'd0, head_entry.peak_lag, 4'd0, head_entry.edge_delay, 7'd0, head_entry.found, head_entry.tag};
      2'd1: beat_data = {30'd0, head_entry.peak_value};
      default: beat_data = {18'd0, head_entry.noise_cells, head_entry.noise_sum};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      rpt_tlast <= 1'b0;
      next_beat <= 2'd0;
    end else begin
      if (load) begin
        out_valid <= 1'b1;
        rpt_tlast <= (next_beat == 2'd2);
        next_beat <= next_beat + 2'd1;
      end else if (take) begin
        out_valid <= 1'b0;
        rpt_tlast <= 1'b0;
      end
      if (pop) begin
        next_beat <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rpt_tdata <= beat_data;
    end
  end

  // Drop the newest report when two are held
  assign drop = push & (count == 2'd2) & ~pop;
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
