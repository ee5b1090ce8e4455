// Partition of one antenna: window banks, staging, lag engines and the neighbor add.
module rach_part
  import rach_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [127:0]                     smp_tdata,
  input  logic                             smp_tvalid,
  input  logic                             smp_tlast,
  output logic                             smp_tready,
  input  logic                             search_start,
  input  logic                             search_bank,
  input  logic                             bank_release,
  input  logic [SEQ_COUNT*SEQ_TAPS-1:0]    seq_coef,
  output logic [1:0]                       win_ready,
  output logic [1:0]                       win_bad,
  output logic                             smp_error,
  input  logic [LAG_ENGINES*NRG_WIDTH-1:0] nrg_in_data,
  input  logic                             nrg_in_valid,
  output logic [LAG_ENGINES*NRG_WIDTH-1:0] nrg_out_data,
  output logic                             nrg_out_valid,
  input  logic                             scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                             scan_mode,  // used by the stitched chains
  input  logic [7:0]                       scan_in,    // used by the stitched chains
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]                       scan_out
);

  assign scan_out = '0;

  // WINDOW WRITER
  logic [1:0]   bank_free;
  logic [3:0]   write_select;
  logic [7:0]   write_address;
  logic [1:0][127:0] write_data;

  rach_window_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_tdata     (smp_tdata),
    .smp_tvalid    (smp_tvalid),
    .smp_tlast     (smp_tlast),
    .smp_tready    (smp_tready),
    .bank_free     (bank_free),
    .win_ready     (win_ready),
    .win_bad       (win_bad),
    .smp_error     (smp_error),
    .write_select  (write_select),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // SEARCH CONTROL
  logic                        read_enable;
  logic [7:0]                  read_address;
  logic                        read_bank;
  logic                        feed_load_next;
  logic                        feed_bank_next;
  logic [1:0][SHIFT_KINDS-1:0] shift_select_next;
  logic                        step_active;
  logic [STEP_CYCLES-1:0]      step_cycle;
  logic                        sign_load;
  logic                        count_load;
  logic                        bias_load;
  logic                        lane_valid;
  logic                        datapath_enable;

  rach_search_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .search_start      (search_start),
    .search_bank       (search_bank),
    .bank_release      (bank_release),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_bank         (read_bank),
    .bank_free         (bank_free),
    .feed_load_next    (feed_load_next),
    .feed_bank_next    (feed_bank_next),
    .shift_select_next (shift_select_next),
    .step_active       (step_active),
    .step_cycle        (step_cycle),
    .sign_load         (sign_load),
    .count_load        (count_load),
    .bias_load         (bias_load),
    .lane_valid        (lane_valid),
    .datapath_enable   (datapath_enable)
  );

  // WINDOW BANKS
  // SRAM 2b + k mod 2 holds the even or odd beats k of bank b. Every memory input comes from its own register
  // and every read word goes into one, so that both sit beside the macro and only register-to-register paths
  // cross the block. A write therefore lands a cycle after the writer issues it. The write data and read word
  // registers are clocked only when they take a write or a read.
  logic [3:0][127:0] read_word;
  logic [3:0]        memory_enable;
  logic [3:0]        memory_write;
  logic [3:0]        read_done;

  for (genvar memory = 0; memory < 4; memory++) begin : g_memory
    logic         read_here;
    logic [7:0]   memory_address;
    logic [127:0] memory_data;
    logic [127:0] read_data;
    logic         write_data_clk;
    logic         read_word_clk;

    assign read_here = read_enable && read_bank == 1'(memory / 2);

    // INPUT REGISTERS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        memory_enable[memory] <= 1'b0;
        memory_write[memory] <= 1'b0;
      end else begin
        memory_enable[memory] <= write_select[memory] || read_here;
        memory_write[memory] <= write_select[memory];
      end
    end

    always_ff @(posedge clk) begin
      memory_address <= write_select[memory] ? write_address : read_address;
    end

    rach_clock_gate u_write_data_gate (
      .clk         (clk),
      .enable      (write_select[memory]),
      .test_enable (scan_en),
      .gclk        (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
      memory_data <= write_data[memory / 2];
    end

    rach_sram_256x128 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (memory_enable[memory]),
      .we          (memory_write[memory]),
      .addr        (memory_address),
      .wdata       (memory_data),
      .rdata       (read_data)
    );

    // READ WORD REGISTER
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_done[memory] <= 1'b0;
      end else begin
        read_done[memory] <= memory_enable[memory] && !memory_write[memory];
      end
    end

    rach_clock_gate u_read_word_gate (
      .clk         (clk),
      .enable      (read_done[memory]),
      .test_enable (scan_en),
      .gclk        (read_word_clk)
    );

    always_ff @(posedge read_word_clk) begin
      read_word[memory] <= read_data;
    end
  end

  logic [1:0][OFFSETS-1:0][2*SAMPLE_WIDTH-1:0] bank_words;

  assign bank_words[0] = {read_word[1], read_word[0]};
  assign bank_words[1] = {read_word[3], read_word[2]};

  // DATAPATH CLOCK GATE
  logic datapath_clk;

  rach_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // STAGING
  logic [TAP_OFFSETS-1:0][SEQ_TAPS-1:0][2*SAMPLE_WIDTH-1:0] tap_view;

  rach_staging u_staging (
    .clk               (clk),
    .rst_n             (rst_n),
    .datapath_clk      (datapath_clk),
    .bank_words        (bank_words),
    .feed_load_next    (feed_load_next),
    .feed_bank_next    (feed_bank_next),
    .shift_select_next (shift_select_next),
    .tap_view          (tap_view)
  );

  // SEQUENCE SIGNS
  // The signs, counts and biases change only in three cycles of a search's fill, so their registers and the
  // engines' copies of the signs are clocked only then.
  logic                                 sign_clk;
  logic [SEQ_COUNT-1:0][SEQ_TAPS-1:0]   negate_real;
  logic [SEQ_COUNT-1:0][SEQ_TAPS-1:0]   negate_imag;
  logic [SEQ_COUNT-1:0][CORR_WIDTH-1:0] bias_real;
  logic [SEQ_COUNT-1:0][CORR_WIDTH-1:0] bias_imag;

  rach_clock_gate u_sign_gate (
    .clk         (clk),
    .enable      (sign_load || count_load || bias_load),
    .test_enable (scan_en),
    .gclk        (sign_clk)
  );

  rach_sequence_signs u_signs (
    .clk         (sign_clk),
    .seq_coef    (seq_coef),
    .sign_load   (sign_load),
    .count_load  (count_load),
    .bias_load   (bias_load),
    .negate_real (negate_real),
    .negate_imag (negate_imag),
    .bias_real   (bias_real),
    .bias_imag   (bias_imag)
  );

  // LANE SELECTION AND ENGINES
  // Cycles of a step in which an engine uses a tap offset or a sequence, or carries a correlation at all
  function automatic logic [STEP_CYCLES-1:0] offset_cycles(int engine, int offset);
    logic [STEP_CYCLES-1:0] cycles;
    for (int cycle = 0; cycle < STEP_CYCLES; cycle++) begin
      if (lane_active(engine, cycle)) begin
        cycles[cycle] = lane_offset(engine, cycle) - cycle_base(cycle) == offset;
      end else begin
        cycles[cycle] = offset == lane_offset(engine, 0);
      end
    end
    return cycles;
  endfunction

  function automatic logic [STEP_CYCLES-1:0] sequence_cycles(int engine, int q);
    logic [STEP_CYCLES-1:0] cycles;
    for (int cycle = 0; cycle < STEP_CYCLES; cycle++) begin
      if (lane_active(engine, cycle)) begin
        cycles[cycle] = lane_sequence(engine, cycle) == q;
      end else begin
        cycles[cycle] = q == lane_sequence(engine, 0);
      end
    end
    return cycles;
  endfunction

  function automatic int fixed_sequence(int engine);
    for (int q = 0; q < SEQ_COUNT; q++) begin
      if (sequence_cycles(engine, q) == '1) begin
        return q;
      end
    end
    return -1;
  endfunction

  function automatic logic [STEP_CYCLES-1:0] active_cycles(int engine);
    logic [STEP_CYCLES-1:0] cycles;
    for (int cycle = 0; cycle < STEP_CYCLES; cycle++) begin
      cycles[cycle] = lane_active(engine, cycle);
    end
    return cycles;
  endfunction

  localparam int LIVE_DELAY = ENGINE_STAGES - 1;

  logic [LAG_ENGINES-1:0][NRG_WIDTH-1:0] lane_energy;

  for (genvar engine = 0; engine < LAG_ENGINES; engine++) begin : g_engine
    logic [SEQ_TAPS-1:0][2*SAMPLE_WIDTH-1:0] taps;
    logic [SEQ_TAPS-1:0]                     lane_negate_real;
    logic [SEQ_TAPS-1:0]                     lane_negate_imag;
    logic [CORR_WIDTH-1:0]                   lane_bias_real;
    logic [CORR_WIDTH-1:0]                   lane_bias_imag;
    logic                                    lane_live;

    // Taps: a fixed offset needs no multiplexer
    always_comb begin
      taps = '0;
      for (int offset = 0; offset < TAP_OFFSETS; offset++) begin
        if (offset_cycles(engine, offset) == '1) begin
          taps = tap_view[offset];
        end else if (offset_cycles(engine, offset) != '0) begin
          if ((step_cycle & offset_cycles(engine, offset)) != '0) begin
            taps = taps | tap_view[offset];
          end
        end
      end
    end

    // Sequence: an engine with a fixed sequence keeps its own copy of the signs, because each sign feeds
    // 16 taps of every such engine and a shared register would need a buffer tree in the first stage.
    if (fixed_sequence(engine) >= 0) begin : g_fixed_sequence
      always_ff @(posedge sign_clk) begin
        if (bias_load) begin
          lane_negate_real <= negate_real[fixed_sequence(engine)];
          lane_negate_imag <= negate_imag[fixed_sequence(engine)];
        end
      end
      assign lane_bias_real = bias_real[fixed_sequence(engine)];
      assign lane_bias_imag = bias_imag[fixed_sequence(engine)];
    end else begin : g_cycled_sequence
      always_comb begin
        lane_negate_real = '0;
        lane_negate_imag = '0;
        lane_bias_real = '0;
        lane_bias_imag = '0;
        for (int q = 0; q < SEQ_COUNT; q++) begin
          if ((step_cycle & sequence_cycles(engine, q)) != '0) begin
            lane_negate_real = lane_negate_real | negate_real[q];
            lane_negate_imag = lane_negate_imag | negate_imag[q];
            lane_bias_real = lane_bias_real | bias_real[q];
            lane_bias_imag = lane_bias_imag | bias_imag[q];
          end
        end
      end
    end

    // Lanes past the 24 correlations of a step carry zero
    if (active_cycles(engine) == '1) begin : g_always_live
      assign lane_live = 1'b1;
    end else begin : g_sometimes_live
      logic [LIVE_DELAY-1:0] live_pipe;
      always_ff @(posedge datapath_clk) begin
        live_pipe <= {live_pipe[LIVE_DELAY-2:0], (step_cycle & active_cycles(engine)) != '0};
      end
      assign lane_live = live_pipe[LIVE_DELAY-1];
    end

    rach_lag_engine u_engine (
      .clk         (datapath_clk),
      .taps        (taps),
      .negate_real (lane_negate_real),
      .negate_imag (lane_negate_imag),
      .bias_real   (lane_bias_real),
      .bias_imag   (lane_bias_imag),
      .lane_live   (lane_live),
      .energy      (lane_energy[engine])
    );
  end

  // NEIGHBOR ADD
  rach_neighbor_add u_neighbor_add (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_energy   (lane_energy),
    .lane_valid    (lane_valid),
    .nrg_in_data   (nrg_in_data),
    .nrg_in_valid  (nrg_in_valid),
    .nrg_out_data  (nrg_out_data),
    .nrg_out_valid (nrg_out_valid)
  );

  // SEARCH PROTOCOL
  start_on_good_bank: assert property (@(posedge clk) disable iff (!rst_n)
    search_start |-> win_ready[search_bank] && !win_bad[search_bank]);
  release_on_ready_bank: assert property (@(posedge clk) disable iff (!rst_n)
    bank_release |-> win_ready[search_bank] && !search_start);
  no_bank_conflict: assert property (@(posedge clk) disable iff (!rst_n)
    read_enable |-> write_select[2*read_bank +: 2] == 2'b00);

  // WRITE BEFORE READ
  // At the memories, a bank's writes come only while the bank was not ready a cycle before, and its reads
  // only while it was. The window's last write lands before its first read, and the next window's first write
  // after its last read, even though every write lands a cycle after the writer issues it.
  for (genvar memory = 0; memory < 4; memory++) begin : g_memory_order
    write_before_ready: assert property (@(posedge clk) disable iff (!rst_n)
      memory_enable[memory] && memory_write[memory] |-> !$past(win_ready[memory/2]));
    read_while_ready: assert property (@(posedge clk) disable iff (!rst_n)
      memory_enable[memory] && !memory_write[memory] |-> $past(win_ready[memory/2]));
  end

  // ENERGY LATENCY
  part_latency: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(nrg_out_valid) == $past(search_start, PART_LATENCY));

  // SIGN LOAD
  // The new signs and biases appear only after the previous search's last step cycle.
  sign_load_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    sign_load == $past(search_start, SIGN_LOAD_CYCLE));
  sign_load_after_last_step: assert property (@(posedge clk) disable iff (!rst_n)
    sign_load |=> !step_active);
  count_load_after_last_step: assert property (@(posedge clk) disable iff (!rst_n)
    count_load |=> !step_active);
  bias_load_after_last_step: assert property (@(posedge clk) disable iff (!rst_n)
    bias_load |=> !step_active);

endmodule
