// Window writer: takes sample beats into the free bank and tracks bank state.
module rach_window_writer
  import rach_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] smp_tdata,
  input  logic         smp_tvalid,
  input  logic         smp_tlast,
  output logic         smp_tready,
  input  logic [1:0]   bank_free,
  output logic [1:0]   win_ready,
  output logic [1:0]   win_bad,
  output logic         smp_error,
  output logic [3:0]   write_select,
  output logic [7:0]   write_address,
  output logic [1:0][127:0] write_data // one copy for each bank
);

  localparam int BEAT_WIDTH = $clog2(WINDOW_BEATS);
  localparam logic [BEAT_WIDTH-1:0] LAST_BEAT = BEAT_WIDTH'(WINDOW_BEATS - 1);

  // INPUT AND HOLD REGISTERS
  // The input register takes every beat. A beat that meets a full bank moves to the hold register, and
  // smp_tready stays low until the hold register is empty again, so no beat is lost.
  //
  // The data registers and the hold select are kept once for each bank. Each copy feeds only the memory
  // registers in its own bank's escape channel, so no data net of the writer reaches both channel mouths.
  logic [1:0][127:0] input_data;
  logic              input_last;
  logic              input_valid;
  logic [1:0][127:0] hold_data;
  logic              hold_last;
  logic              hold_valid;
  logic [1:0]        hold_select; // copies of hold_valid

  always_ff @(posedge clk) begin
    input_data <= {2{smp_tdata}};
    input_last <= smp_tlast;
  end

  // HEAD BEAT
  logic         head_valid;
  logic         head_last;

  assign head_valid = hold_valid || input_valid;
  assign head_last = hold_valid ? hold_last : input_last;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_data
    assign write_data[bank] = hold_select[bank] ? hold_data[bank] : input_data[bank];
  end

  // WRITER STATE
  logic                  write_bank;
  logic [BEAT_WIDTH-1:0] beat_count;
  logic                  dropping;
  logic [BEAT_WIDTH-1:0] drop_count;
  logic                  tail_armed;
  logic [BEAT_WIDTH-1:0] tail_beat;

  // TURN DECISIONS
  // blocked is registered from the next state rather than decoded from the state, so the write decision is
  // short enough to reach the memory input registers beside the macros in one cycle.
  logic blocked;
  logic take;
  logic write;
  logic window_close;
  logic early_close;
  logic tail_close;
  logic drop_turn;
  logic turn;
  logic turn_bad;

  assign take = head_valid && !blocked;
  assign write = take && !dropping;
  assign window_close = write && (head_last || beat_count == LAST_BEAT);
  assign early_close = window_close && head_last && beat_count != LAST_BEAT;
  assign drop_turn = take && dropping && drop_count == LAST_BEAT;
  assign turn = (window_close && !tail_close) || drop_turn;
  assign turn_bad = drop_turn || !(head_last && beat_count == LAST_BEAT);

  // TAIL OF A BROKEN WINDOW
  // After a tlast on beat k, a piece whose tlast falls on its beat 318 - k completes 320 beats. It is taken as
  // the rest of the window that the early tlast closed, so it uses no bank turn and reports no second error.
  assign tail_close = window_close && tail_armed && head_last && beat_count == tail_beat;

  // SRAM WRITE
  assign write_address = beat_count[BEAT_WIDTH-1:1];

  always_comb begin
    write_select = '0;
    write_select[{write_bank, beat_count[0]}] = write;
  end

  // NEXT STATE
  logic                  write_bank_next;
  logic [BEAT_WIDTH-1:0] beat_count_next;
  logic                  dropping_next;
  logic [BEAT_WIDTH-1:0] drop_count_next;
  logic                  tail_armed_next;
  logic [BEAT_WIDTH-1:0] tail_beat_next;
  logic [1:0]            win_ready_next;
  logic [1:0]            win_bad_next;
  logic                  hold_valid_next;
  logic                  blocked_next;

  always_comb begin
    write_bank_next = write_bank;
    beat_count_next = beat_count;
    dropping_next = dropping;
    drop_count_next = drop_count;
    tail_armed_next = tail_armed;
    tail_beat_next = tail_beat;
    win_ready_next = win_ready & ~bank_free;
    win_bad_next = win_bad;

    if (write) begin
      beat_count_next = beat_count + 1'b1;
    end

    if (window_close) begin
      beat_count_next = '0;
      tail_armed_next = early_close && !tail_close;
      tail_beat_next = LAST_BEAT - 1'b1 - beat_count;
      if (!head_last) begin
        dropping_next = 1'b1;
        drop_count_next = '0;
      end
    end

    if (take && dropping) begin
      drop_count_next = drop_count + 1'b1;
      if (head_last) begin
        dropping_next = 1'b0;
      end
      if (head_last || drop_count == LAST_BEAT) begin
        drop_count_next = '0;
      end
    end

    if (turn) begin
      win_ready_next[write_bank] = 1'b1;
      win_bad_next[write_bank] = turn_bad;
      write_bank_next = !write_bank;
    end

    hold_valid_next = hold_valid ? !take : input_valid && blocked;
    blocked_next = win_ready_next[write_bank_next] && (!dropping_next || drop_count_next == LAST_BEAT);
  end

  // STATE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      hold_valid <= 1'b0;
      hold_select <= '0;
      blocked <= 1'b0;
      smp_tready <= 1'b0;
      write_bank <= 1'b0;
      beat_count <= '0;
      dropping <= 1'b0;
      drop_count <= '0;
      tail_armed <= 1'b0;
      tail_beat <= '0;
      win_ready <= '0;
      win_bad <= '0;
      smp_error <= 1'b0;
    end else begin
      input_valid <= smp_tvalid && smp_tready;
      hold_valid <= hold_valid_next;
      hold_select <= {2{hold_valid_next}};
      blocked <= blocked_next;
      smp_tready <= !blocked_next && !hold_valid_next;
      write_bank <= write_bank_next;
      beat_count <= beat_count_next;
      dropping <= dropping_next;
      drop_count <= drop_count_next;
      tail_armed <= tail_armed_next;
      tail_beat <= tail_beat_next;
      win_ready <= win_ready_next;
      win_bad <= win_bad_next;
      smp_error <= turn && turn_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_valid && input_valid) begin
      hold_last <= input_last;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_hold_data
    always_ff @(posedge clk) begin
      if (!hold_select[bank] && input_valid) begin
        hold_data[bank] <= input_data[bank];
      end
    end
  end

  // BLOCKED REGISTER
  blocked_register: assert property (@(posedge clk) disable iff (!rst_n)
    blocked == (win_ready[write_bank] && (!dropping || drop_count == LAST_BEAT)));

  // BANK COPIES
  hold_select_copies: assert property (@(posedge clk) disable iff (!rst_n)
    hold_select == {2{hold_valid}});

endmodule
