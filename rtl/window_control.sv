// Read/write window direction. The window turns at once when its direction has no eligible head
// and the other one has, counting a group's eligible report or a candidate that is not waiting
// for a pop. Otherwise the write watermarks decide once the window has run for the cost of the
// turnaround that started it, and that choice is registered as both_write for the pick loop. A
// forced pick can still override the proposal, and the final choice comes back as window_next.
module window_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [27:0] write_count,
  input  logic [15:0] read_eligible,
  input  logic [15:0] write_eligible,
  input  logic [15:0] read_offered,
  input  logic [15:0] write_offered,
  input  logic [8:0]  write_high,
  input  logic [8:0]  write_low,
  input  logic [7:0]  read_to_write_cost,
  input  logic [7:0]  write_to_read_cost,
  input  logic        window_next,
  output logic        window_dir,
  output logic        proposed_dir,
  output logic        both_write
);

  logic [8:0] write_total;
  logic       above_high;
  logic       below_low;
  logic       read_reported;
  logic       write_reported;
  logic       reads_pending;
  logic       writes_pending;
  logic [7:0] window_length;
  logic       length_done;
  logic       switched;
  logic [7:0] length_kept;
  logic [7:0] cost_kept;
  logic [7:0] cost_switched;
  logic       turn_due;

  // Watermarks
  assign write_total = {2'd0, write_count[6:0]} + {2'd0, write_count[13:7]}
                     + {2'd0, write_count[20:14]} + {2'd0, write_count[27:21]};
  assign above_high = write_total >= write_high;
  assign below_low = write_total <= write_low;

  // Proposed direction
  assign read_reported = |read_eligible;
  assign write_reported = |write_eligible;
  assign reads_pending = read_reported | (|read_offered);
  assign writes_pending = write_reported | (|write_offered);

  always_comb begin
    if (reads_pending & writes_pending)
      proposed_dir = both_write;
    else if (reads_pending | writes_pending)
      proposed_dir = writes_pending;
    else
      proposed_dir = window_dir;
  end

  // Window length
  assign switched = window_next != window_dir;
  assign length_kept = window_length + {7'd0, ~&window_length};
  assign cost_kept = window_dir ? read_to_write_cost : write_to_read_cost;
  assign cost_switched = window_dir ? write_to_read_cost : read_to_write_cost;
  assign length_done = switched ? (cost_switched <= 8'd1) : (length_kept >= cost_kept);

  // Direction with work on both sides
  // A watermark turns the window only once it has run its length. The flag is registered from
  // the watermarks and the length as they will be in the next cycle, because every candidate's
  // pick gate reads it, and this also keeps the adder out of the pick loop.
  assign turn_due = length_done & (window_next ? below_low : above_high);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_dir <= 1'b0;
      window_length <= '0;
      both_write <= 1'b0;
    end else begin
      window_dir <= window_next;
      window_length <= switched ? 8'd1 : length_kept;
      both_write <= window_next ^ turn_due;
    end
  end

endmodule
