// Start rule, bank turn and window bookkeeping of the searches.
module rach_search_scheduler
  import rach_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Descriptor queue head
  input  logic        desc_valid,
  input  logic [31:0] desc_tag,
  input  logic [2:0]  desc_mask,
  output logic        desc_pop,

  // Partitions, two bits each in the order sw, se, nw, ne
  input  logic [7:0]  part_win_ready,
  input  logic [7:0]  part_win_bad,
  output logic        head_start,
  output logic        tail_start,
  output logic        search_bank,
  output logic        bank_release,

  // Result queue
  input  logic [4:0]  result_occupancy,
  input  logic        result_push,
  input  logic [2:0]  result_count,
  input  logic [1:0]  result_index,

  // Window to the CFAR unit
  output logic        win_valid,
  output logic        win_bad,
  output logic [31:0] win_tag,
  output logic [2:0]  win_mask,
  output logic [15:0] win_number
);

  localparam int GAP_WIDTH = $clog2(WINDOW_CYCLES);
  localparam int RESULT_DEPTH = 16;
  localparam int WINDOW_BEATS_MAX = 4;
  localparam int HOLDOFF_CYCLES = 8;

  logic [7:0]           win_ready_q;
  logic [7:0]           win_bad_q;
  logic                 turn;
  logic [GAP_WIDTH-1:0] gap;
  logic [2:0]           holdoff;
  logic [2:0]           outstanding;
  logic [15:0]          window_count;
  logic [3:0]           turn_ready;
  logic [3:0]           turn_bad;
  logic                 all_ready;
  logic                 any_bad;
  logic [5:0]           reserved;
  logic                 room;
  logic                 take;
  logic                 window_end;

  // PARTITION STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_ready_q <= '0;
      win_bad_q <= '0;
    end else begin
      win_ready_q <= part_win_ready;
      win_bad_q <= part_win_bad;
    end
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      turn_ready[part] = win_ready_q[2*part + int'(turn)];
      turn_bad[part] = win_bad_q[2*part + int'(turn)];
    end
  end

  assign all_ready = &turn_ready;
  assign any_bad = |turn_bad;

  // RESULT ROOM
  // Every window taken holds four entries until its last beat is pushed, and a start needs room for two windows.
  assign reserved = {1'b0, result_occupancy} + {1'b0, outstanding, 2'b00};
  assign room = reserved <= 6'(RESULT_DEPTH - 2 * WINDOW_BEATS_MAX);

  assign window_end = result_push & ((result_count == 3'd0) | ({1'b0, result_index} + 3'd1 == result_count));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {2'b00, take} - {2'b00, window_end};
    end
  end

  // START RULE
  assign take = desc_valid & all_ready & (gap == '0) & (holdoff == '0) & room;
  assign desc_pop = take;

  // Searches and skips both wait WINDOW_CYCLES from the last search start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= '0;
    end else if (take && !any_bad) begin
      gap <= GAP_WIDTH'(WINDOW_CYCLES - 1);
    end else if (gap != '0) begin
      gap <= gap - 1'b1;
    end
  end

  // Every start or skip is followed by a short wait. A bank released by a skip then shows as free in the
  // registered status before its turn comes back two takes later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (take) begin
      holdoff <= 3'(HOLDOFF_CYCLES - 1);
    end else if (holdoff != '0) begin
      holdoff <= holdoff - 3'd1;
    end
  end

  // BANK TURN AND STARTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
      search_bank <= 1'b0;
      head_start <= 1'b0;
      tail_start <= 1'b0;
      bank_release <= 1'b0;
    end else begin
      if (take) begin
        turn <= ~turn;
        search_bank <= turn;
      end
      head_start <= take & ~any_bad;
      tail_start <= head_start;
      bank_release <= take & any_bad;
    end
  end

  // WINDOW TO CFAR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= '0;
      win_valid <= 1'b0;
    end else begin
      if (take) begin
        window_count <= window_count + 16'd1;
      end
      win_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      win_bad <= any_bad;
      win_tag <= desc_tag;
      win_mask <= desc_mask;
      win_number <= window_count;
    end
  end

  // START SPACING
  // A start needs a spent gap counter, which restarts at the start and falls by one each cycle, so starts are at
  // least WINDOW_CYCLES apart.
  start_after_gap: assert property (@(posedge clk) disable iff (!rst_n)
    head_start |-> $past(gap) == '0);
  gap_restarts: assert property (@(posedge clk) disable iff (!rst_n)
    head_start |-> gap == GAP_WIDTH'(WINDOW_CYCLES - 1));
  gap_counts_down: assert property (@(posedge clk) disable iff (!rst_n)
    gap != '0 |=> gap == $past(gap) - 1'b1);

  // WINDOW BOOKKEEPING
  start_or_skip: assert property (@(posedge clk) disable iff (!rst_n)
    !(head_start && bank_release));
  open_windows: assert property (@(posedge clk) disable iff (!rst_n)
    outstanding <= 3'd3);

endmodule
