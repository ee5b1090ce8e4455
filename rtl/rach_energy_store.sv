// Float16 energy store of the top with two banks of two memories each.
module rach_energy_store
  import rach_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic                      in_last,
  input  logic [6:0]                in_step,
  input  logic [2:0]                in_cycle,
  input  logic [LAG_ENGINES*33-1:0] in_data,
  input  logic                      read_enable,
  input  logic                      read_bank,
  input  logic [7:0]                read_address,
  output logic [255:0]              read_data,
  output logic                      write_active,
  output logic                      write_bank,
  output logic                      window_written
);

  localparam int SLOTS = STEP_CORR;
  localparam int SHADOWS = LAG_ENGINES / 3;

  logic [LAG_ENGINES-1:0][15:0] lane_code;
  logic                         code_valid;
  logic                         code_last;
  logic [6:0]                   code_step;
  logic [2:0]                   code_cycle;
  logic                         tag_valid;
  logic                         tag_last;
  logic [6:0]                   tag_step;
  logic [2:0]                   tag_cycle;

  logic [SLOTS-1:0][15:0]       slot;
  logic [SHADOWS-1:0][15:0]     shadow;
  logic                         step_complete;
  logic                         second_pending;
  logic                         third_pending;
  logic [6:0]                   pending_step;
  logic                         pending_last;

  logic [7:0][15:0]             first_word;
  logic [7:0][15:0]             second_word;
  logic [7:0][15:0]             third_word;
  logic [6:0]                   write_step;
  logic [1:0]                   write_seq;
  logic [7:0]                   write_address;
  logic [127:0]                 write_data;

  logic [3:0]                   sram_write;
  logic [3:0]                   sram_read;
  logic [3:0]                   sram_ce;
  logic [3:0][7:0]              sram_address;
  logic [3:0][127:0]            sram_data;
  logic                         read_bank_q;

  // ENCODERS
  for (genvar e = 0; e < LAG_ENGINES; e++) begin : g_encode
    rach_float_encode u_encode (
      .clk   (clk),
      .value (in_data[33*e +: 33]),
      .code  (lane_code[e])
    );
  end

  // TAGS ALIGNED WITH THE CODES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      code_valid <= 1'b0;
    end else begin
      tag_valid <= in_valid;
      code_valid <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_last <= in_last;
    tag_step <= in_step;
    tag_cycle <= in_cycle;
    code_last <= tag_last;
    code_step <= tag_step;
    code_cycle <= tag_cycle;
  end

  // STEP COLLECTION
  // Slot x holds correlation x of the step (lag offset x / 3 of sequence x % 3).
  always_ff @(posedge clk) begin
    for (int x = 0; x < SLOTS; x++) begin
      if (code_valid && code_cycle == 3'(x / LAG_ENGINES)) begin
        slot[x] <= lane_code[x % LAG_ENGINES];
      end
    end
  end

  // The next step overwrites the first row before the third word is written, so its sequence 2 codes are kept.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SHADOWS; k++) begin
      if (step_complete) begin
        shadow[k] <= slot[3 * k + 2];
      end
    end
  end

  // WORDS OF ONE STEP
  always_comb begin
    for (int k = 0; k < OFFSETS; k++) begin
      if (3 * k >= (STEP_CYCLES - 1) * LAG_ENGINES) begin
        first_word[k] = lane_code[(3 * k) % LAG_ENGINES];
      end else begin
        first_word[k] = slot[3 * k];
      end
      second_word[k] = slot[3 * k + 1];
      if (k < SHADOWS) begin
        third_word[k] = shadow[k];
      end else begin
        third_word[k] = slot[3 * k + 2];
      end
    end
  end

  // WRITE SEQUENCE
  // Sequence 0 is written in the cycle that completes the step, sequences 1 and 2 in the two cycles after.
  assign step_complete = code_valid && code_cycle == 3'(STEP_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      third_pending <= 1'b0;
    end else begin
      second_pending <= step_complete;
      third_pending <= second_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (step_complete) begin
      pending_step <= code_step;
      pending_last <= code_last;
    end
  end

  always_comb begin
    write_step = pending_step;
    write_seq = 2'd2;
    write_data = third_word;
    if (step_complete) begin
      write_step = code_step;
      write_seq = 2'd0;
      write_data = first_word;
    end else if (second_pending) begin
      write_seq = 2'd1;
      write_data = second_word;
    end
  end

  assign write_active = step_complete | second_pending | third_pending;
  assign write_address = {write_seq, write_step[6:1]};
  assign window_written = third_pending & pending_last;

  // BANK TURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
    end else if (window_written) begin
      write_bank <= ~write_bank;
    end
  end

  // MEMORIES
  for (genvar m = 0; m < 4; m++) begin : g_sram
    assign sram_write[m] = write_active && write_bank == 1'(m / 2) && write_step[0] == 1'(m % 2);
    assign sram_read[m] = read_enable && read_bank == 1'(m / 2);
    assign sram_ce[m] = sram_write[m] | sram_read[m];
    assign sram_address[m] = sram_write[m] ? write_address : read_address;

    rach_sram_256x128 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (sram_ce[m]),
      .we          (sram_write[m]),
      .addr        (sram_address[m]),
      .wdata       (write_data),
      .rdata       (sram_data[m])
    );
  end

  // READ DATA OF THE BANK UNDER SEARCH
  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
  end

  assign read_data = read_bank_q ? {sram_data[3], sram_data[2]} : {sram_data[1], sram_data[0]};

endmodule
