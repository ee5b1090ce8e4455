// Register file in the main clock domain.
module rach_regfile
  import rach_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Accesses from the register bridge
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [9:0]   access_word,    // byte address bits 11:2
  input  logic [31:0]  access_wdata,
  output logic [31:0]  read_data,

  // Events
  input  logic         search_start,   // heads' start
  input  logic         window_skip,
  input  logic [3:0]   smp_error,      // antenna order

  // Settings
  output logic [122:0] seq_coef,
  output logic [11:0]  thresh_factor,
  output logic [15:0]  ta_ref,

  // Interrupt
  output logic         irq_level       // registered, to the register clock's synchronizer
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_THRESH_FACTOR = 10'h004;
  localparam logic [9:0] ADDR_TA_REF = 10'h005;
  localparam logic [9:0] ADDR_SEQ0_LO = 10'h008;
  localparam logic [9:0] ADDR_SEQ_COMMIT = 10'h00E;
  localparam logic [9:0] ADDR_STATUS = 10'h010;
  localparam logic [9:0] ADDR_WINDOWS = 10'h011;
  localparam logic [9:0] ADDR_BAD_WINDOWS = 10'h012;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h013;
  localparam logic [9:0] ADDR_ACT_SEQ0_LO = 10'h018;

  localparam logic [31:0] ID_VALUE = 32'h52414348;

  logic [122:0] shadow;
  logic [122:0] active;
  logic         commit_pending;
  logic [3:0]   status;
  logic [3:0]   error_q;
  logic [31:0]  windows;
  logic [31:0]  bad_windows;
  logic         write;
  logic [5:0]   seq_write;       // one bit per LO and HI word of the three sequences
  logic [3:0]   status_clear;
  logic [3:0]   irq_enable;

  assign write = access_valid & access_write;

  always_comb begin
    for (int word = 0; word < 6; word++) begin
      seq_write[word] = write & (access_word == ADDR_SEQ0_LO + 10'(word));
    end
  end

  assign status_clear = (write & (access_word == ADDR_STATUS)) ? access_wdata[3:0] : 4'b0000;

  // SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thresh_factor <= 12'h080;
      ta_ref <= 16'h0000;
    end else if (write) begin
      if (access_word == ADDR_THRESH_FACTOR) begin
        thresh_factor <= access_wdata[11:0];
      end
      if (access_word == ADDR_TA_REF) begin
        ta_ref <= access_wdata[15:0];
      end
    end
  end

  // SHADOW SEQUENCES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow <= SEQ_RESET;
    end else begin
      for (int seq = 0; seq < SEQ_COUNT; seq++) begin
        if (seq_write[2*seq]) begin
          shadow[SEQ_TAPS*seq +: 32] <= access_wdata;
        end
        if (seq_write[2*seq + 1]) begin
          shadow[SEQ_TAPS*seq + 32 +: SEQ_TAPS - 32] <= access_wdata[SEQ_TAPS-33:0];
        end
      end
    end
  end

  // COMMIT
  // A commit written in the start cycle itself waits for the next start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      active <= SEQ_RESET;
    end else begin
      if (search_start && commit_pending) begin
        active <= shadow;
      end
      if (write && access_word == ADDR_SEQ_COMMIT && access_wdata[0]) begin
        commit_pending <= 1'b1;
      end else if (search_start) begin
        commit_pending <= 1'b0;
      end
    end
  end

  assign seq_coef = active;

  // STATUS
  // A bad close in the cycle of a clear keeps its bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= '0;
      status <= '0;
    end else begin
      error_q <= smp_error;
      status <= (status & ~status_clear) | error_q;
    end
  end

  // INTERRUPT
  // The level leaves a register, so that a bit that clears as another sets cannot glitch into the crossing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
      irq_level <= 1'b0;
    end else begin
      if (write && access_word == ADDR_IRQ_ENABLE) begin
        irq_enable <= access_wdata[3:0];
      end
      irq_level <= |(status & irq_enable);
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windows <= '0;
      bad_windows <= '0;
    end else begin
      if (search_start) begin
        windows <= windows + 32'd1;
      end
      if (window_skip) begin
        bad_windows <= bad_windows + 32'd1;
      end
    end
  end

  // READ MUX
  always_comb begin
    read_data = '0;
    case (access_word)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CONFIG: read_data = 32'(LAG_ENGINES);
      ADDR_THRESH_FACTOR: read_data = {20'd0, thresh_factor};
      ADDR_TA_REF: read_data = {16'd0, ta_ref};
      ADDR_SEQ0_LO: read_data = shadow[31:0];
      ADDR_SEQ0_LO + 10'd1: read_data = {23'd0, shadow[40:32]};
      ADDR_SEQ0_LO + 10'd2: read_data = shadow[72:41];
      ADDR_SEQ0_LO + 10'd3: read_data = {23'd0, shadow[81:73]};
      ADDR_SEQ0_LO + 10'd4: read_data = shadow[113:82];
      ADDR_SEQ0_LO + 10'd5: read_data = {23'd0, shadow[122:114]};
      ADDR_SEQ_COMMIT: read_data = {31'd0, commit_pending};
      ADDR_STATUS: read_data = {28'd0, status};
      ADDR_WINDOWS: read_data = windows;
      ADDR_BAD_WINDOWS: read_data = bad_windows;
      ADDR_IRQ_ENABLE: read_data = {28'd0, irq_enable};
      ADDR_ACT_SEQ0_LO: read_data = active[31:0];
      ADDR_ACT_SEQ0_LO + 10'd1: read_data = {23'd0, active[40:32]};
      ADDR_ACT_SEQ0_LO + 10'd2: read_data = active[72:41];
      ADDR_ACT_SEQ0_LO + 10'd3: read_data = {23'd0, active[81:73]};
      ADDR_ACT_SEQ0_LO + 10'd4: read_data = active[113:82];
      ADDR_ACT_SEQ0_LO + 10'd5: read_data = {23'd0, active[122:114]};
      default: read_data = '0;
    endcase
  end

endmodule
