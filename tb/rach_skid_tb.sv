// Skid bench: the stream slices' skid registers at the ports of rach_top, with the skid case of tests/cases.
//
// The block bench never offers a beat whose tlast differs from the beat before it while that beat waits in a
// slice's skid register. This bench does. It holds the descriptors back and offers every beat as soon as the
// last one is taken, so windows 0 and 1 fill both banks of every antenna, and the block then holds beats 0 to 2
// of window 2: beat 0 in the window writer, beats 1 and 2 in the main and skid registers of the antenna's slice.
// Window 2 ends early on beat 1 (antennas 0 and 2) or beat 2 (antennas 1 and 3), so beat 2 is the first beat
// whose tlast differs from the beat before it. The descriptors then follow, and every result beat, the end
// counts and WINDOWS, BAD_WINDOWS and STATUS must match the case. A run prints SKID PASS or stops at the first
// SKID FAIL line.
//
// Plusargs: +period_ns (0.68 unless given), +cases=DIR (tests/cases unless given).
module rach_skid_tb;

  import rach_tb_pkg::*;

  localparam int HOLD_CYCLES = 1500;                   // descriptors held back for this many clk cycles
  localparam int BEATS_AHEAD = 2 * WINDOW_BEATS + 3;   // windows 0 and 1 and beats 0 to 2 of window 2
  localparam int DRAIN_CYCLES = 2400;
  localparam longint LIMIT_CYCLES = 60000;

  real period_ns;
  string case_dir;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  longint cycle;

  logic [127:0] ant_tdata [ANTENNAS];
  logic ant_tvalid [ANTENNAS];
  logic ant_tlast [ANTENNAS];
  logic ant_tready [ANTENNAS];
  logic [63:0] desc_data;
  logic desc_valid;
  logic desc_ready;
  logic [127:0] res_data;
  logic res_valid;
  logic res_ready;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic [35:0] scan_out;

  rach_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ant0_tdata  (ant_tdata[0]),
    .ant0_tvalid (ant_tvalid[0]),
    .ant0_tlast  (ant_tlast[0]),
    .ant0_tready (ant_tready[0]),
    .ant1_tdata  (ant_tdata[1]),
    .ant1_tvalid (ant_tvalid[1]),
    .ant1_tlast  (ant_tlast[1]),
    .ant1_tready (ant_tready[1]),
    .ant2_tdata  (ant_tdata[2]),
    .ant2_tvalid (ant_tvalid[2]),
    .ant2_tlast  (ant_tlast[2]),
    .ant2_tready (ant_tready[2]),
    .ant3_tdata  (ant_tdata[3]),
    .ant3_tvalid (ant_tvalid[3]),
    .ant3_tlast  (ant_tlast[3]),
    .ant3_tready (ant_tready[3]),
    .desc_data   (desc_data),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (36'd0),
    .scan_out    (scan_out)
  );

  // CASE FILES
  logic [135:0] beat_mem [ANTENNAS*MAX_BEATS];
  logic [67:0] desc_mem [MAX_DESCRIPTORS];
  logic [131:0] expect_mem [MAX_RESULTS];
  logic [35:0] size_mem [7];
  int beat_count [ANTENNAS];
  int desc_count;
  int expect_count;

  task automatic fail(input string message);
    $display("SKID FAIL: %s (at %0.3f ns, clk cycle %0d)", message, $realtime / 1.0ns, cycle);
    $finish;
  endtask

  // A word left at all ones was not read from its file
  task automatic load_case();
    for (int i = 0; i < 7; i++) begin
      size_mem[i] = '1;
    end
    $readmemh({case_dir, "/skid/sizes.hex"}, size_mem);
    for (int i = 0; i < 7; i++) begin
      if (size_mem[i][35:32] != 0) begin
        fail($sformatf("%s/skid/sizes.hex has no line %0d", case_dir, i + 1));
      end
    end
    for (int n = 0; n < ANTENNAS; n++) begin
      beat_count[n] = int'(size_mem[n][31:0]);
    end
    desc_count = int'(size_mem[4][31:0]);
    expect_count = int'(size_mem[5][31:0]);
    if (beat_count[0] > MAX_BEATS || beat_count[1] > MAX_BEATS || beat_count[2] > MAX_BEATS
        || beat_count[3] > MAX_BEATS || desc_count > MAX_DESCRIPTORS || expect_count > MAX_RESULTS
        || desc_count == 0 || expect_count == 0) begin
      fail("sizes.hex of the skid case is out of range");
    end
    for (int n = 0; n < ANTENNAS; n++) begin
      if (beat_count[n] <= BEATS_AHEAD) begin
        fail($sformatf("antenna %0d of the skid case has %0d beats, not more than %0d", n, beat_count[n],
                       BEATS_AHEAD));
      end
      beat_mem[n*MAX_BEATS] = '1;
      beat_mem[n*MAX_BEATS + beat_count[n] - 1] = '1;
      $readmemh($sformatf("%s/skid/ant%0d.hex", case_dir, n), beat_mem, n*MAX_BEATS);
      if (beat_mem[n*MAX_BEATS][135:132] != 0 || beat_mem[n*MAX_BEATS + beat_count[n] - 1][135:132] != 0) begin
        fail($sformatf("ant%0d.hex of the skid case is missing or short", n));
      end
    end
    desc_mem[desc_count-1] = '1;
    $readmemh({case_dir, "/skid/desc.hex"}, desc_mem);
    expect_mem[expect_count-1] = '1;
    $readmemh({case_dir, "/skid/expect.hex"}, expect_mem);
    if (desc_mem[desc_count-1][67:64] != 0 || expect_mem[expect_count-1][131:128] != 0) begin
      fail("desc.hex or expect.hex of the skid case is missing or short");
    end
  endtask

  // STREAM SOURCES
  // Each beat is offered from the cycle after the one before it was taken, and held until it is taken
  bit traffic_on;
  int sent [ANTENNAS];

  for (genvar n = 0; n < ANTENNAS; n++) begin : source
    always @(posedge clk) begin
      if (ant_tvalid[n] === 1'b1 && ant_tready[n] === 1'b1) begin
        sent[n]++;
      end
      if (ant_tvalid[n] === 1'b1 && ant_tready[n] !== 1'b1) begin
        ant_tvalid[n] <= 1'b1;
      end else if (traffic_on && sent[n] < beat_count[n]) begin
        ant_tvalid[n] <= 1'b1;
        ant_tdata[n] <= beat_mem[n*MAX_BEATS + sent[n]][127:0];
        ant_tlast[n] <= beat_mem[n*MAX_BEATS + sent[n]][128];
      end else begin
        ant_tvalid[n] <= 1'b0;
      end
    end
  end

  // DESCRIPTOR SOURCE
  bit desc_on;
  int desc_sent;

  always @(posedge clk) begin
    if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
      desc_sent++;
    end
    if (desc_valid === 1'b1 && desc_ready !== 1'b1) begin
      desc_valid <= 1'b1;
    end else if (desc_on && desc_sent < desc_count) begin
      desc_valid <= 1'b1;
      desc_data <= desc_mem[desc_sent][63:0];
    end else begin
      desc_valid <= 1'b0;
    end
  end

  // RESULT SINK
  int received;

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1 && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (received >= expect_count) begin
        fail($sformatf("result beat %0d after the last of %0d expected: %h", received, expect_count, res_data));
      end else if (res_data !== expect_mem[received][127:0]) begin
        fail($sformatf("result beat %0d (window %0d) is %h, expected %h", received,
                       result_window(expect_mem[received][127:0]), res_data, expect_mem[received][127:0]));
      end
      received++;
    end
    if (cycle > LIMIT_CYCLES) begin
      fail($sformatf("run limit of %0d cycles reached with %0d of %0d result beats", LIMIT_CYCLES, received,
                     expect_count));
    end
  end

  // REGISTER PORT
  // Four phases: the request with its address, the acknowledge that carries the data, the request's fall and the
  // acknowledge's fall. The bench changes the request 1 ns after a reg_clk edge.
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge reg_clk);
    #(1.0ns);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("register read of %h not answered within 400 reg_clk cycles", address));
      end
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
    #(1.0ns);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 8) begin
        fail($sformatf("reg_ack did not fall after the read of %h", address));
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    reg_read(address, data);
    $display("skid: %s = %0h", what, data);
    if (data !== want) begin
      fail($sformatf("%s reads %h, expected %h", what, data, want));
    end
  endtask

  // EXPECTED REGISTER VALUES
  // WINDOWS and BAD_WINDOWS from the windows of expect.hex, STATUS from the streams: an antenna whose tlast comes
  // on another beat than 320 of its window has a bad window
  int searched_total;
  int bad_total;
  logic [3:0] status_expected;

  task automatic expected_registers();
    searched_total = 0;
    bad_total = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (i == 0 || result_window(expect_mem[i][127:0]) != result_window(expect_mem[i-1][127:0])) begin
        if (result_bad(expect_mem[i][127:0])) begin
          bad_total++;
        end else begin
          searched_total++;
        end
      end
    end
    status_expected = '0;
    for (int n = 0; n < ANTENNAS; n++) begin
      int position;
      position = 0;
      for (int i = 0; i < beat_count[n]; i++) begin
        if (beat_mem[n*MAX_BEATS + i][128]) begin
          status_expected[n] = status_expected[n] || position != WINDOW_BEATS - 1;
          position = 0;
        end else begin
          position++;
        end
      end
    end
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.68;
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    cycle = 0;
    traffic_on = 0;
    desc_on = 0;
    desc_sent = 0;
    received = 0;
    res_ready = 1'b1;
    desc_valid = 1'b0;
    desc_data = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int n = 0; n < ANTENNAS; n++) begin
      sent[n] = 0;
      ant_tvalid[n] = 1'b0;
      ant_tdata[n] = '0;
      ant_tlast[n] = 1'b0;
    end
    load_case();
    expected_registers();

    // Both resets low from time zero; the design's assertions wait until both clocks have had an edge in reset
    $assertoff;
    fork
      forever #(period_ns * 0.5ns) clk = ~clk;
      begin
        #(1.37ns);
        forever #(2.5ns) reg_clk = ~reg_clk;
      end
    join_none
    @(posedge reg_clk);
    @(posedge clk);
    $asserton;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // Streams run with the descriptors held back until both banks of every antenna are full
    traffic_on = 1;
    repeat (HOLD_CYCLES) @(negedge clk);
    for (int n = 0; n < ANTENNAS; n++) begin
      $display("skid: antenna %0d took %0d beats with the descriptors held back", n, sent[n]);
      if (sent[n] != BEATS_AHEAD || ant_tvalid[n] !== 1'b1 || ant_tready[n] !== 1'b0) begin
        fail($sformatf("antenna %0d took %0d beats and is %sheld; the case needs %0d taken and the next refused", n,
                       sent[n], (ant_tvalid[n] === 1'b1 && ant_tready[n] === 1'b0) ? "" : "not ", BEATS_AHEAD));
      end
    end
    desc_on = 1;

    // Every result, a drain in which no further beat may come, and every beat and descriptor taken
    wait (received == expect_count);
    repeat (DRAIN_CYCLES) @(negedge clk);
    for (int n = 0; n < ANTENNAS; n++) begin
      if (sent[n] != beat_count[n]) begin
        fail($sformatf("antenna %0d took %0d of %0d beats", n, sent[n], beat_count[n]));
      end
    end
    if (desc_sent != desc_count) begin
      fail($sformatf("%0d of %0d descriptors taken", desc_sent, desc_count));
    end
    reg_expect(ADDR_WINDOWS, searched_total, "WINDOWS");
    reg_expect(ADDR_BAD_WINDOWS, bad_total, "BAD_WINDOWS");
    reg_expect(ADDR_STATUS, 32'(status_expected), "STATUS");
    $display("SKID PASS: %0d result beats, %0d windows searched, %0d bad, STATUS %h, %0d cycles", received,
             searched_total, bad_total, status_expected, cycle);
    $finish;
  end

endmodule
