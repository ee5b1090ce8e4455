// Four-phase register port on reg_clk and its toggle handshake to the main clock.
module rach_reg_bridge (
  input  logic        scan_mode,

  // Register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] reg_addr,    // byte address, bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Main clock side
  input  logic        clk,
  input  logic        rst_n,         // pin, for the reg_clk half of the crossing
  input  logic        clk_rst_n,     // from the reset pipeline
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data,

  // Interrupt
  input  logic        irq_level,     // clk
  output logic        reg_irq
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_BUSY,
    PORT_ACK
  } port_state_t;

  // RESETS
  // The port state follows reg_rst_n alone. Both halves of the crossing are held while either reset is asserted.
  logic port_rst_n;
  logic link_reg_rst_n;
  logic link_reset_in_n;
  logic reg_rst_seen_n;
  logic link_clk_held_n;
  logic link_clk_rst_n;

  assign link_reset_in_n = reg_rst_n & rst_n;

  rach_reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (port_rst_n)
  );

  rach_reset_sync u_link_reset (
    .clk       (reg_clk),
    .rst_n_in  (link_reset_in_n),
    .scan_mode (scan_mode),
    .rst_n_out (link_reg_rst_n)
  );

  rach_reset_sync u_reg_reset_main (
    .clk       (clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_seen_n)
  );

  always_ff @(posedge clk) begin
    link_clk_held_n <= clk_rst_n & reg_rst_seen_n;
  end

  // This register clears the main clock half asynchronously. It is itself on a scan chain, so test mode takes
  // the clear from the pin, as the synchronizers do, and shifting never clears its neighbours.
  assign link_clk_rst_n = scan_mode ? rst_n : link_clk_held_n;

  // The port takes requests only once this flag, set after the main clock half leaves reset, is seen in reg_clk.
  logic main_ready;

  always_ff @(posedge clk or negedge link_clk_rst_n) begin
    if (!link_clk_rst_n) begin
      main_ready <= 1'b0;
    end else begin
      main_ready <= 1'b1;
    end
  end

  // REGISTER CLOCK HALF

  port_state_t  port_state;
  logic         request_in;
  logic         issued;
  logic         request_toggle;
  logic         answer_seen;
  logic         main_ready_seen;
  logic         link_up;
  logic         take;
  logic         reissue;
  logic         answer;
  logic         hold_write;
  logic [9:0]   hold_word;
  logic [31:0]  hold_wdata;
  logic         answer_toggle;
  logic [31:0]  read_hold;

  rach_sync2 u_answer_sync (
    .clk   (reg_clk),
    .rst_n (link_reg_rst_n),
    .d     (answer_toggle),
    .q     (answer_seen)
  );

  rach_sync2 u_ready_sync (
    .clk   (reg_clk),
    .rst_n (link_reg_rst_n),
    .d     (main_ready),
    .q     (main_ready_seen)
  );

  // The interrupt level is held low while either reset is asserted, as the toggles are.
  rach_sync2 u_irq_sync (
    .clk   (reg_clk),
    .rst_n (link_reg_rst_n),
    .d     (irq_level),
    .q     (reg_irq)
  );

  assign link_up = link_reg_rst_n & main_ready_seen;
  assign take = (port_state == PORT_IDLE) & request_in & link_up;
  assign reissue = (port_state == PORT_BUSY) & ~issued & link_up;
  assign answer = (port_state == PORT_BUSY) & issued & link_reg_rst_n & (answer_seen == request_toggle);

  // PORT INPUT
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  // Address and data are stable while reg_req is high, so they load straight from the pins.
  always_ff @(posedge reg_clk) begin
    if (take) begin
      hold_write <= reg_we;
      hold_word <= reg_addr[11:2];
      hold_wdata <= reg_wdata;
    end
  end

  // PORT STATE
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      port_state <= PORT_IDLE;
      reg_ack <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (take) begin
            port_state <= PORT_BUSY;
          end
        end
        PORT_BUSY: begin
          if (answer) begin
            port_state <= PORT_ACK;
            reg_ack <= 1'b1;
          end
        end
        default: begin
          if (!request_in) begin
            port_state <= PORT_IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (answer) begin
      reg_rdata <= read_hold;
    end
  end

  // REQUEST TOGGLE
  // A request in flight when the crossing is reset is sent again once the main clock side is back.
  always_ff @(posedge reg_clk or negedge link_reg_rst_n) begin
    if (!link_reg_rst_n) begin
      issued <= 1'b0;
      request_toggle <= 1'b0;
    end else if (take || reissue) begin
      issued <= 1'b1;
      request_toggle <= ~request_toggle;
    end else if (answer) begin
      issued <= 1'b0;
    end
  end

  // MAIN CLOCK HALF

  logic request_seen;
  logic request_done;
  logic access_done;

  rach_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (link_clk_rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  always_ff @(posedge clk or negedge link_clk_rst_n) begin
    if (!link_clk_rst_n) begin
      request_done <= 1'b0;
      access_valid <= 1'b0;
      access_done <= 1'b0;
      answer_toggle <= 1'b0;
    end else begin
      access_valid <= request_seen ^ request_done;
      if (request_seen ^ request_done) begin
        request_done <= request_seen;
      end
      access_done <= access_valid;
      if (access_done) begin
        answer_toggle <= request_done;
      end
    end
  end

  // ACCESS
  always_ff @(posedge clk) begin
    if (request_seen ^ request_done) begin
      access_write <= hold_write;
      access_word <= hold_word;
      access_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_hold <= read_data;
    end
  end

  // HANDSHAKE
  ack_until_request_falls: assert property (@(posedge reg_clk) disable iff (!port_rst_n)
    reg_ack && request_in |=> reg_ack);
  ack_after_busy: assert property (@(posedge reg_clk) disable iff (!port_rst_n)
    $rose(reg_ack) |-> $past(port_state) == PORT_BUSY);

endmodule
