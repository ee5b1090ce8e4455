// Top level of the four-antenna access-burst detector.
module rach_top
  import rach_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Sample streams
  input  logic [127:0] ant0_tdata,
  input  logic         ant0_tvalid,
  input  logic         ant0_tlast,
  output logic         ant0_tready,
  input  logic [127:0] ant1_tdata,
  input  logic         ant1_tvalid,
  input  logic         ant1_tlast,
  output logic         ant1_tready,
  input  logic [127:0] ant2_tdata,
  input  logic         ant2_tvalid,
  input  logic         ant2_tlast,
  output logic         ant2_tready,
  input  logic [127:0] ant3_tdata,
  input  logic         ant3_tvalid,
  input  logic         ant3_tlast,
  output logic         ant3_tready,

  // Descriptors
  input  logic [63:0]  desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,

  // Results
  output logic [127:0] res_data,
  output logic         res_valid,
  input  logic         res_ready,

  // Registers
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,     // bits 35:32 wait for the top's own chains
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  localparam int CHAIN_WIDTH = LAG_ENGINES * NRG_WIDTH;
  localparam int CHAIN_CYCLES = 6;

  // RESETS
  // The synchronized reset feeds the pipeline and clears the port handshake flops at once.
  /* verilator lint_off SYNCASYNCNET */
  logic       rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [3:0] part_rst_n;
  logic       spine_rst_n;
  logic       arm_rst_n;

  rach_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_sync_n)
  );

  // The arm's port flops take their clear from a synchronizer of their own, placed in the arm, because the
  // spine's synchronizer is too far away for the release to meet recovery within one cycle. Either release
  // comes while the port logic is still held by arm_rst_n, so a cycle between them is never seen at a port.
  /* verilator lint_off SYNCASYNCNET */
  logic arm_clear_n;
  /* verilator lint_on SYNCASYNCNET */

  rach_reset_sync u_arm_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (arm_clear_n)
  );

  rach_reset_pipe u_reset_pipe (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .part_rst_n  (part_rst_n),
    .spine_rst_n (spine_rst_n),
    .arm_rst_n   (arm_rst_n)
  );

  // STREAM SLICES
  // Antenna order: 0 sw, 1 se, 2 nw, 3 ne
  logic [127:0] smp_tdata  [4];
  logic [3:0]   smp_tvalid;
  logic [3:0]   smp_tlast;
  logic [3:0]   smp_tready;

  rach_stream_slice u_slice0 (
    .clk      (clk),
    .rst_n    (spine_rst_n),
    .clear_n  (rst_sync_n),
    .s_tdata  (ant0_tdata),
    .s_tvalid (ant0_tvalid),
    .s_tlast  (ant0_tlast),
    .s_tready (ant0_tready),
    .m_tdata  (smp_tdata[0]),
    .m_tvalid (smp_tvalid[0]),
    .m_tlast  (smp_tlast[0]),
    .m_tready (smp_tready[0])
  );

  rach_stream_slice u_slice1 (
    .clk      (clk),
    .rst_n    (spine_rst_n),
    .clear_n  (rst_sync_n),
    .s_tdata  (ant1_tdata),
    .s_tvalid (ant1_tvalid),
    .s_tlast  (ant1_tlast),
    .s_tready (ant1_tready),
    .m_tdata  (smp_tdata[1]),
    .m_tvalid (smp_tvalid[1]),
    .m_tlast  (smp_tlast[1]),
    .m_tready (smp_tready[1])
  );

  rach_stream_slice u_slice2 (
    .clk      (clk),
    .rst_n    (spine_rst_n),
    .clear_n  (rst_sync_n),
    .s_tdata  (ant2_tdata),
    .s_tvalid (ant2_tvalid),
    .s_tlast  (ant2_tlast),
    .s_tready (ant2_tready),
    .m_tdata  (smp_tdata[2]),
    .m_tvalid (smp_tvalid[2]),
    .m_tlast  (smp_tlast[2]),
    .m_tready (smp_tready[2])
  );

  rach_stream_slice u_slice3 (
    .clk      (clk),
    .rst_n    (spine_rst_n),
    .clear_n  (rst_sync_n),
    .s_tdata  (ant3_tdata),
    .s_tvalid (ant3_tvalid),
    .s_tlast  (ant3_tlast),
    .s_tready (ant3_tready),
    .m_tdata  (smp_tdata[3]),
    .m_tvalid (smp_tvalid[3]),
    .m_tlast  (smp_tlast[3]),
    .m_tready (smp_tready[3])
  );

  // SEARCH CONTROL
  logic         head_start;
  logic         tail_start;
  logic         search_bank;
  logic         bank_release;
  logic [122:0] seq_coef;
  logic [1:0]   win_ready [4];
  logic [1:0]   win_bad   [4];
  logic [3:0]   smp_error;
  logic         desc_head_valid;
  logic [31:0]  desc_head_tag;
  logic [2:0]   desc_head_mask;
  logic         desc_pop;
  logic [4:0]   result_occupancy;
  logic         result_push;
  logic         cfar_res_valid;
  logic [127:0] cfar_res_data;
  logic         cfar_res_ready;
  logic         win_valid;
  logic         win_skipped;
  logic [31:0]  win_tag;
  logic [2:0]   win_mask;
  logic [15:0]  win_number;

  assign result_push = cfar_res_valid & cfar_res_ready;

  rach_search_scheduler u_search_scheduler (
    .clk              (clk),
    .rst_n            (arm_rst_n),
    .desc_valid       (desc_head_valid),
    .desc_tag         (desc_head_tag),
    .desc_mask        (desc_head_mask),
    .desc_pop         (desc_pop),
    .part_win_ready   ({win_ready[3], win_ready[2], win_ready[1], win_ready[0]}),
    .part_win_bad     ({win_bad[3], win_bad[2], win_bad[1], win_bad[0]}),
    .head_start       (head_start),
    .tail_start       (tail_start),
    .search_bank      (search_bank),
    .bank_release     (bank_release),
    .result_occupancy (result_occupancy),
    .result_push      (result_push),
    .result_count     (cfar_res_data[34:32]),
    .result_index     (cfar_res_data[36:35]),
    .win_valid        (win_valid),
    .win_bad          (win_skipped),
    .win_tag          (win_tag),
    .win_mask         (win_mask),
    .win_number       (win_number)
  );

  // PARTITIONS
  logic [CHAIN_WIDTH-1:0] south_head_data;
  logic                   south_head_valid;
  logic [CHAIN_WIDTH-1:0] south_tail_data;
  logic                   south_tail_valid;
  logic [CHAIN_WIDTH-1:0] north_head_data;
  logic                   north_head_valid;
  logic [CHAIN_WIDTH-1:0] north_tail_data;
  logic                   north_tail_valid;

  rach_part u_part_sw (
    .clk           (clk),
    .rst_n         (part_rst_n[0]),
    .smp_tdata     (smp_tdata[0]),
    .smp_tvalid    (smp_tvalid[0]),
    .smp_tlast     (smp_tlast[0]),
    .smp_tready    (smp_tready[0]),
    .search_start  (head_start),
    .search_bank   (search_bank),
    .bank_release  (bank_release),
    .seq_coef      (seq_coef),
    .win_ready     (win_ready[0]),
    .win_bad       (win_bad[0]),
    .smp_error     (smp_error[0]),
    .nrg_in_data   ('0),
    .nrg_in_valid  (1'b0),
    .nrg_out_data  (south_head_data),
    .nrg_out_valid (south_head_valid),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  rach_part u_part_se (
    .clk           (clk),
    .rst_n         (part_rst_n[1]),
    .smp_tdata     (smp_tdata[1]),
    .smp_tvalid    (smp_tvalid[1]),
    .smp_tlast     (smp_tlast[1]),
    .smp_tready    (smp_tready[1]),
    .search_start  (tail_start),
    .search_bank   (search_bank),
    .bank_release  (bank_release),
    .seq_coef      (seq_coef),
    .win_ready     (win_ready[1]),
    .win_bad       (win_bad[1]),
    .smp_error     (smp_error[1]),
    .nrg_in_data   (south_head_data),
    .nrg_in_valid  (south_head_valid),
    .nrg_out_data  (south_tail_data),
    .nrg_out_valid (south_tail_valid),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  rach_part u_part_nw (
    .clk           (clk),
    .rst_n         (part_rst_n[2]),
    .smp_tdata     (smp_tdata[2]),
    .smp_tvalid    (smp_tvalid[2]),
    .smp_tlast     (smp_tlast[2]),
    .smp_tready    (smp_tready[2]),
    .search_start  (head_start),
    .search_bank   (search_bank),
    .bank_release  (bank_release),
    .seq_coef      (seq_coef),
    .win_ready     (win_ready[2]),
    .win_bad       (win_bad[2]),
    .smp_error     (smp_error[2]),
    .nrg_in_data   ('0),
    .nrg_in_valid  (1'b0),
    .nrg_out_data  (north_head_data),
    .nrg_out_valid (north_head_valid),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  rach_part u_part_ne (
    .clk           (clk),
    .rst_n         (part_rst_n[3]),
    .smp_tdata     (smp_tdata[3]),
    .smp_tvalid    (smp_tvalid[3]),
    .smp_tlast     (smp_tlast[3]),
    .smp_tready    (smp_tready[3]),
    .search_start  (tail_start),
    .search_bank   (search_bank),
    .bank_release  (bank_release),
    .seq_coef      (seq_coef),
    .win_ready     (win_ready[3]),
    .win_bad       (win_bad[3]),
    .smp_error     (smp_error[3]),
    .nrg_in_data   (north_head_data),
    .nrg_in_valid  (north_head_valid),
    .nrg_out_data  (north_tail_data),
    .nrg_out_valid (north_tail_valid),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[35:32] = 4'b0000;

  // ENERGY CHAINS
  logic [LAG_ENGINES*SUM_WIDTH-1:0] nrg_sum_data;
  logic                             nrg_sum_valid;

  rach_chain_pipe u_chain_pipe (
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .south_data  (south_tail_data),
    .south_valid (south_tail_valid),
    .north_data  (north_tail_data),
    .north_valid (north_tail_valid),
    .sum_data    (nrg_sum_data),
    .sum_valid   (nrg_sum_valid)
  );

  // CFAR
  logic [11:0] thresh_factor;
  logic [15:0] ta_ref;

  rach_cfar u_cfar (
    .clk        (clk),
    .rst_n      (arm_rst_n),
    .scan_en    (scan_en),
    .win_valid  (win_valid),
    .win_bad    (win_skipped),
    .win_tag    (win_tag),
    .win_mask   (win_mask),
    .win_number (win_number),
    .win_thresh (thresh_factor),
    .win_ta_ref (ta_ref),
    .nrg_valid  (nrg_sum_valid),
    .nrg_data   (nrg_sum_data),
    .res_valid  (cfar_res_valid),
    .res_data   (cfar_res_data),
    .res_ready  (cfar_res_ready),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy       ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // DESCRIPTORS AND RESULTS
  rach_desc_queue u_desc_queue (
    .clk        (clk),
    .rst_n      (arm_rst_n),
    .clear_n    (arm_clear_n),
    .desc_data  (desc_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .head_valid (desc_head_valid),
    .head_tag   (desc_head_tag),
    .head_mask  (desc_head_mask),
    .pop        (desc_pop)
  );

  rach_result_queue u_result_queue (
    .clk        (clk),
    .rst_n      (arm_rst_n),
    .clear_n    (arm_clear_n),
    .push_valid (cfar_res_valid),
    .push_data  (cfar_res_data),
    .push_ready (cfar_res_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .occupancy  (result_occupancy)
  );

  // REGISTERS
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_wdata;
  logic [31:0] access_read_data;
  logic        irq_level;

  rach_reg_bridge u_reg_bridge (
    .scan_mode    (scan_mode),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (rst_n),
    .clk_rst_n    (arm_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .read_data    (access_read_data),
    .irq_level    (irq_level),
    .reg_irq      (reg_irq)
  );

  rach_regfile u_regfile (
    .clk           (clk),
    .rst_n         (arm_rst_n),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_word   (access_word),
    .access_wdata  (access_wdata),
    .read_data     (access_read_data),
    .search_start  (head_start),
    .window_skip   (bank_release),
    .smp_error     (smp_error),
    .seq_coef      (seq_coef),
    .thresh_factor (thresh_factor),
    .ta_ref        (ta_ref),
    .irq_level     (irq_level)
  );

  // START ALIGNMENT
  tail_after_head: assert property (@(posedge clk) disable iff (!arm_rst_n)
    head_start |=> tail_start);
  tail_only_after_head: assert property (@(posedge clk) disable iff (!arm_rst_n)
    tail_start |-> $past(head_start));

  // CHAIN ALIGNMENT
  south_chain_cycles: assert property (@(posedge clk) disable iff (!spine_rst_n)
    nrg_sum_valid == $past(south_tail_valid, CHAIN_CYCLES));
  north_chain_cycles: assert property (@(posedge clk) disable iff (!spine_rst_n)
    nrg_sum_valid == $past(north_tail_valid, CHAIN_CYCLES));

  // STATIC SIGNS
  // The active set moves only at the end of a heads' start cycle, long before the partitions load it.
  signs_change_at_start: assert property (@(posedge clk) disable iff (!arm_rst_n)
    !$stable(seq_coef) |-> $past(head_start));

endmodule
