// Energy store, CFAR and result assembly of the top.
module rach_cfar
  import rach_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      win_valid,
  input  logic                      win_bad,
  input  logic [31:0]               win_tag,
  input  logic [2:0]                win_mask,
  input  logic [15:0]               win_number,
  input  logic [11:0]               win_thresh,
  input  logic [15:0]               win_ta_ref,
  input  logic                      nrg_valid,
  input  logic [LAG_ENGINES*33-1:0] nrg_data,
  output logic                      res_valid,
  output logic [127:0]              res_data,
  input  logic                      res_ready,
  output logic                      busy
);

  // Every window taken holds four of the sixteen result entries until its last beat is pushed, and a start needs
  // eight of them free, so at most three windows are open.
  localparam int WINDOW_DEPTH = 3;
  localparam int SEARCH_DEPTH = 3;

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    INTERPOLATE,
    READY
  } engine_t;

  logic [2:0]          in_cycle;
  logic [6:0]          in_step;
  logic                in_first;
  logic                in_last;

  logic                window_valid;
  logic                window_bad;
  logic [31:0]         window_tag;
  logic [15:0]         window_number;
  logic                window_pop;
  logic                search_valid;
  logic [2:0]          search_mask;
  logic [11:0]         search_factor;
  logic [15:0]         search_ta_reference;

  logic                stats_done;
  logic [44:0]         window_sum;
  logic [1:0]          strongest_seq;
  logic [9:0]          strongest_lag;

  logic                write_active;
  logic                write_bank;
  logic                window_written;
  logic                read_enable;
  logic [7:0]          read_address;
  logic [255:0]        read_data;

  engine_t             engine;
  logic                engine_start;
  logic                engine_bank;
  logic                scan_busy;
  logic                scan_done;
  logic                exclude_valid;
  logic                exclude_last;
  logic [15:0]         exclude_code;
  logic [3:0]          peak_valid;
  logic [3:0][15:0]    peak_code;
  logic [3:0][1:0]     peak_seq;
  logic [3:0][9:0]     peak_lag;
  logic [3:0][15:0]    peak_left;
  logic [3:0][15:0]    peak_right;
  logic                noise_done;
  logic [32:0]         noise_mean;
  logic [15:0]         threshold_code;
  logic                interp_start;
  logic                interp_done;
  logic [2:0]          peak_count;
  logic [3:0][2:0]     peak_offset;
  logic                results_taken;

  // ENERGY POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_cycle <= 3'd0;
      in_step <= 7'd0;
    end else if (nrg_valid) begin
      if (in_cycle == 3'(STEP_CYCLES - 1)) begin
        in_cycle <= 3'd0;
        in_step <= in_step + 7'd1;
      end else begin
        in_cycle <= in_cycle + 3'd1;
      end
    end
  end

  assign in_first = in_step == 7'd0 && in_cycle == 3'd0;
  assign in_last = in_step == 7'(STEPS - 1) && in_cycle == 3'(STEP_CYCLES - 1);

  // DESCRIPTOR QUEUES
  rach_window_queue #(
    .WIDTH (49),
    .DEPTH (WINDOW_DEPTH)
  ) u_window_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (win_valid),
    .push_data  ({win_bad, win_tag, win_number}),
    .pop        (window_pop),
    .head_valid (window_valid),
    .head_data  ({window_bad, window_tag, window_number})
  );

  rach_window_queue #(
    .WIDTH (31),
    .DEPTH (SEARCH_DEPTH)
  ) u_search_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (win_valid && !win_bad),
    .push_data  ({win_mask, win_thresh, win_ta_ref}),
    .pop        (results_taken),
    .head_valid (search_valid),
    .head_data  ({search_mask, search_factor, search_ta_reference})
  );

  // WINDOW STATISTICS
  rach_window_stats u_stats (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (nrg_valid),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_step       (in_step),
    .in_cycle      (in_cycle),
    .in_data       (nrg_data),
    .stats_done    (stats_done),
    .window_sum    (window_sum),
    .strongest_seq (strongest_seq),
    .strongest_lag (strongest_lag)
  );

  // ENERGY STORE
  rach_energy_store u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (nrg_valid),
    .in_last        (in_last),
    .in_step        (in_step),
    .in_cycle       (in_cycle),
    .in_data        (nrg_data),
    .read_enable    (read_enable),
    .read_bank      (engine_bank),
    .read_address   (read_address),
    .read_data      (read_data),
    .write_active   (write_active),
    .write_bank     (write_bank),
    .window_written (window_written)
  );

  // ENGINE
  // The store's last write and the exact sum come in the same cycle, and reads of that bank start one cycle later.
  assign engine_start = stats_done && engine == IDLE;
  assign interp_start = engine == SEARCH && scan_done && noise_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine <= IDLE;
    end else begin
      case (engine)
        IDLE: begin
          if (engine_start) begin
            engine <= SEARCH;
          end
        end
        SEARCH: begin
          if (interp_start) begin
            engine <= INTERPOLATE;
          end
        end
        INTERPOLATE: begin
          if (interp_done) begin
            engine <= READY;
          end
        end
        default: begin
          if (results_taken) begin
            engine <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      engine_bank <= write_bank;
    end
  end

  rach_peak_scan u_scan (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (engine_start),
    .strongest_seq (strongest_seq),
    .strongest_lag (strongest_lag),
    .seq_enable    (search_mask),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .exclude_valid (exclude_valid),
    .exclude_last  (exclude_last),
    .exclude_code  (exclude_code),
    .busy          (scan_busy),
    .done          (scan_done),
    .peak_valid    (peak_valid),
    .peak_code     (peak_code),
    .peak_seq      (peak_seq),
    .peak_lag      (peak_lag),
    .peak_left     (peak_left),
    .peak_right    (peak_right)
  );

  rach_noise_mean u_noise (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (engine_start),
    .window_sum     (window_sum),
    .factor         (search_factor),
    .code_valid     (exclude_valid),
    .code_last      (exclude_last),
    .code           (exclude_code),
    .done           (noise_done),
    .noise_mean     (noise_mean),
    .threshold_code (threshold_code)
  );

  rach_peak_interp u_interp (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (interp_start),
    .threshold_code (threshold_code),
    .peak_valid     (peak_valid),
    .peak_code      (peak_code),
    .peak_lag       (peak_lag),
    .peak_left      (peak_left),
    .peak_right     (peak_right),
    .done           (interp_done),
    .peak_count     (peak_count),
    .peak_offset    (peak_offset)
  );

  // RESULTS
  rach_result_format u_format (
    .clk           (clk),
    .rst_n         (rst_n),
    .window_valid  (window_valid),
    .window_bad    (window_bad),
    .window_tag    (window_tag),
    .window_number (window_number),
    .window_pop    (window_pop),
    .results_ready (engine == READY),
    .ta_reference  (search_ta_reference),
    .noise_mean    (noise_mean),
    .peak_count    (peak_count),
    .peak_code     (peak_code),
    .peak_seq      (peak_seq),
    .peak_lag      (peak_lag),
    .peak_offset   (peak_offset),
    .results_taken (results_taken),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready)
  );

  assign busy = engine != IDLE || window_valid;

  // CHECKS
  a_bank_free : assert property (@(posedge clk) disable iff (!rst_n)
    write_active && scan_busy |-> write_bank != engine_bank);
  a_engine_free : assert property (@(posedge clk) disable iff (!rst_n)
    stats_done |-> engine == IDLE);
  a_store_aligned : assert property (@(posedge clk) disable iff (!rst_n)
    stats_done == window_written);
  a_search_known : assert property (@(posedge clk) disable iff (!rst_n)
    stats_done |-> search_valid);

endmodule
