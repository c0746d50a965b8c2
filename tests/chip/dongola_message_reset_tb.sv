// Dongola message port under datapath reset testbench
`timescale 1ns / 1ps

module dongola_message_reset_tb;

  // Register map
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] DWELL = 7'h05;
  localparam logic [6:0] THRESHOLD = 7'h06;

  // CONTROL bits
  localparam logic [15:0] DETECT_EN = 16'h0001;
  localparam logic [15:0] TRACK_EN = 16'h0002;
  localparam logic [15:0] DATAPATH_RESET = 16'h0100;
  localparam logic [15:0] BIST_START = 16'h0400;

  // Interface timing
  localparam realtime SAMPLE_PERIOD = 32.55ns;
  localparam realtime SAMPLE_LAUNCH = 2ns;
  localparam realtime SPI_HALF = 50ns;
  localparam int STROBE_SPACING = 80;

  // A CONTROL write acts on the fourth clk edge after its 24th spi_sclk edge,
  // and the datapath reset lasts four clk cycles from that edge.
  localparam int WRITE_ACTS_EDGE = 4;
  localparam int RESET_CYCLES = 4;

  // The message pins may change up to half a clk period after the rising
  // msg_clk edge at the pins. A change one clk cycle later already fails.
  localparam real CHANGE_WINDOW = 0.5;

  // With the shortest dwell and a threshold of 0, noise gives candidates at
  // the dump of the second dwell after a reset, in frame 512, and the first
  // header (channel 0) reaches the port a few frames later.
  localparam logic [31:0] NOISE_SEED = 32'h2545F491;
  localparam int MOST_FRAMES = 600;
  localparam logic [7:0] HEADER_TAG = 8'h40;

  // BIST ends with its datapath reset this many clk cycles after the request acts
  localparam int BIST_RESET_EDGE = 5136;

  // Time to watch the port after the reset has ended, in msg_clk periods
  localparam int WATCH_PERIODS = 16;

  // Rounding allowance on times that the bench adds up
  localparam realtime TIME_TOLERANCE = 1ps;

  // Chip pins
  logic clk;
  logic rst_n;
  logic pps;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic samp_clk;
  logic samp_strobe;
  logic [11:0] samp_i;
  logic [11:0] samp_q;
  logic msg_clk;
  logic [7:0] msg_data;
  logic msg_valid;
  logic msg_ready;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  logic spi_miso;
  logic irq;

  dongola dut (
    .clk(clk),
    .rst_n(rst_n),
    .pps(pps),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .samp_clk(samp_clk),
    .samp_strobe(samp_strobe),
    .samp_i(samp_i),
    .samp_q(samp_q),
    .msg_clk(msg_clk),
    .msg_data(msg_data),
    .msg_valid(msg_valid),
    .msg_ready(msg_ready),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq)
  );

  // Run state
  string test;
  int errors;
  realtime clk_half;
  realtime clk_rise;
  realtime msg_rise;
  longint samp_cycles;
  longint last_strobe;
  logic [31:0] noise_state;
  int frames_sent;

  // Message port watch
  bit watching;
  int changes;
  int valid_rises;
  realtime valid_fall;

  // Static pins, with msg_ready low throughout
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    pps = 1'b0;
    rst_n = 1'b1;
    samp_strobe = 1'b0;
    samp_i = 12'd0;
    samp_q = 12'd0;
    msg_ready = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  // Core clock at the period given on the command line
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.51;
    end
    clk_half = period_ns * 0.5ns;
    clk = 1'b0;
    forever begin
      #(clk_half);
      clk = ~clk;
      if (clk) begin
        clk_rise = $realtime;
      end
    end
  end

  // Forwarded sample clock
  initial begin
    samp_clk = 1'b0;
    samp_cycles = 0;
    forever begin
      #(SAMPLE_PERIOD / 2);
      samp_clk = ~samp_clk;
      if (samp_clk) begin
        samp_cycles++;
      end
    end
  end

  // Error report
  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $realtime, message);
    errors++;
  endtask

  // Round to hundredths, so that no -0.00 is printed
  function automatic real rounded(input real value);
    return $floor(value * 100 + 0.5) / 100;
  endfunction

  // Rising msg_clk edges at the pin
  always @(posedge msg_clk) begin
    msg_rise = $realtime;
  end

  // Judge each change of msg_valid or msg_data against the last rising msg_clk edge
  // The judgement waits 1 ps, so that a msg_clk edge in the same time step as
  // the change has been recorded whatever the order of the two events.
  task automatic judge_change(input realtime when, input logic valid, input logic [7:0] data);
    realtime after_rise;
    #(1ps);
    after_rise = when - msg_rise;
    changes++;
    if (after_rise < -TIME_TOLERANCE || after_rise > CHANGE_WINDOW * 2 * clk_half) begin
      fail($sformatf("msg_valid %b, msg_data %02x changed %0.2f ns after the rising msg_clk edge", valid, data,
                     rounded(after_rise)));
    end
  endtask

  always @(msg_valid or msg_data) begin
    if (watching) begin
      fork
        judge_change($realtime, msg_valid, msg_data);
      join_none
    end
  end

  always @(negedge msg_valid) begin
    valid_fall = $realtime;
  end

  always @(posedge msg_valid) begin
    valid_rises++;
  end

  // One SPI frame, mode 0, MSB first, starting now
  task automatic spi_frame(input logic [31:0] mosi_bits, input int length, output logic [31:0] miso_bits);
    miso_bits = '0;
    spi_cs_n = 1'b0;
    for (int k = 0; k < length; k++) begin
      spi_mosi = mosi_bits[31 - k];
      #(SPI_HALF);
      spi_sclk = 1'b1;
      miso_bits = {miso_bits[30:0], spi_miso};
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SPI_HALF);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [31:0] bits;
    spi_frame({1'b0, address, data, 8'h00}, 24, bits);
    if (bits[23:0] !== 24'h000000) begin
      fail($sformatf("spi_miso not low in a write frame (%06x)", bits[23:0]));
    end
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] bits;
    spi_frame({1'b1, address, 24'h000000}, 32, bits);
    if (bits[31:16] !== 16'h0000) begin
      fail($sformatf("spi_miso not low before the read data (%04x)", bits[31:16]));
    end
    data = bits[15:0];
  endtask

  task automatic check_register(input logic [6:0] address, input logic [15:0] expected, input string name);
    logic [15:0] value;
    spi_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %04x, expected %04x", name, value, expected));
    end else begin
      $display("check: %s = %04x", name, value);
    end
  endtask

  // Write CONTROL so that it acts on a planned clk edge
  task automatic control_at(input realtime acting_edge, input logic [15:0] data);
    realtime start;
    start = acting_edge - (WRITE_ACTS_EDGE - 0.5) * 2 * clk_half - 23.5 * 2 * SPI_HALF;
    if (start < $realtime) begin
      fail($sformatf("CONTROL write planned %0t before the present time", $realtime - start));
      start = $realtime;
    end
    #(start - $realtime);
    spi_write(CONTROL, data);
  endtask

  // Next word of the noise source
  function automatic logic [23:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state[23:0];
  endfunction

  // Strobe one sample, taken on the second samp_clk edge from now
  task automatic strobe(input logic [23:0] word);
    @(posedge samp_clk);
    #(SAMPLE_LAUNCH);
    samp_strobe = 1'b1;
    {samp_i, samp_q} = word;
    last_strobe = samp_cycles + 1;
    @(posedge samp_clk);
    #(SAMPLE_LAUNCH);
    samp_strobe = 1'b0;
  endtask

  // Send noise at the nominal spacing until a byte waits on the port
  task automatic stream_until_byte();
    frames_sent = 0;
    while (msg_valid !== 1'b1 && frames_sent < MOST_FRAMES) begin
      while (samp_cycles < last_strobe + longint'(STROBE_SPACING) - 2) begin
        @(posedge samp_clk);
      end
      strobe(noise());
      frames_sent++;
      if (frames_sent % 128 == 0) begin
        $display("frame %0d at %0t", frames_sent, $realtime);
      end
    end
    if (msg_valid !== 1'b1) begin
      fail($sformatf("no byte on the port after %0d frames", frames_sent));
    end else begin
      $display("byte %02x waiting after %0d frames", msg_data, frames_sent);
    end
  endtask

  // Watchdog on simulated time
  task automatic watchdog(input realtime limit);
    fork
      begin
        #(limit);
        $display("ERROR watchdog at %0t", $realtime);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
  endtask

  // Chip reset from a falling edge of rst_n, released on a clk edge
  // spi_cs_n is pulsed low inside the reset, because the SPI bit counter is
  // cleared only on a rising edge of spi_cs_n and may start at any value.
  task automatic chip_reset();
    #(50ns);
    rst_n = 1'b0;
    spi_cs_n = 1'b0;
    #(100ns);
    spi_cs_n = 1'b1;
    #(200ns);
    @(posedge clk);
    rst_n = 1'b1;
    repeat (3) begin
      @(posedge clk);
    end
    last_strobe = samp_cycles;
    $display("chip reset released at %0t", $realtime);
  endtask

  // Find a burst with msg_ready low, so that the header's tag waits on the port
  task automatic byte_waiting();
    noise_state = NOISE_SEED;
    spi_write(DWELL, 16'h0008);
    spi_write(THRESHOLD, 16'h0000);
    spi_write(CONTROL, DETECT_EN | TRACK_EN);
    stream_until_byte();
    if (msg_data !== HEADER_TAG) begin
      fail($sformatf("the first byte is %02x, expected the header tag %02x", msg_data, HEADER_TAG));
    end

    // Hold the byte for a few msg_clk periods
    repeat (4) begin
      @(posedge msg_clk);
    end
    if (msg_valid !== 1'b1 || msg_data !== HEADER_TAG) begin
      fail($sformatf("the waiting byte moved: msg_valid %b, msg_data %02x", msg_valid, msg_data));
    end
  endtask

  // First msg_clk rising edge with room for an SPI frame before a planned edge
  // msg_clk rises every four clk cycles, so its edges are known ahead.
  function automatic realtime msg_rise_after(input realtime lead);
    realtime period;
    realtime when;
    period = 8 * clk_half;
    when = msg_rise;
    while (when < $realtime + lead) begin
      when += period;
    end
    return when;
  endfunction

  // Check the port through a datapath reset that starts on a planned clk edge
  task automatic check_reset(input realtime reset_edge, input string name);
    realtime reset_end;
    realtime period;
    realtime fall_after_rise;
    int changes_before;
    int rises_before;
    period = 8 * clk_half;
    reset_end = reset_edge + RESET_CYCLES * 2 * clk_half;
    changes_before = changes;
    rises_before = valid_rises;

    // Watch the port until some msg_clk periods after the reset
    #(reset_end + WATCH_PERIODS * period - $realtime);
    fall_after_rise = valid_fall - msg_rise + period * $ceil((msg_rise - valid_fall) / period - 1.0e-6);
    if (changes == changes_before) begin
      fail($sformatf("%s: the message pins did not change", name));
    end else if (valid_fall < reset_edge - TIME_TOLERANCE || valid_fall > reset_end + TIME_TOLERANCE) begin
      fail($sformatf("%s: msg_valid fell %0.2f ns after the reset started, not within it", name,
                     rounded(valid_fall - reset_edge)));
    end else begin
      $display("check: %s: msg_valid fell %0.2f ns into the reset, %0.2f ns after the rising msg_clk edge", name,
               rounded(valid_fall - reset_edge), rounded(fall_after_rise));
    end
    if (valid_rises != rises_before) begin
      fail($sformatf("%s: msg_valid rose again after its fall", name));
    end
    if (msg_valid !== 1'b0 || msg_data !== 8'h00) begin
      fail($sformatf("%s: msg_valid %b, msg_data %02x after the reset", name, msg_valid, msg_data));
    end
  endtask

  // Datapath reset in one phase of the msg_clk divider
  task automatic datapath_reset_trial(input int phase);
    realtime reset_edge;
    byte_waiting();
    reset_edge = msg_rise_after(30 * 2 * SPI_HALF) + phase * 2 * clk_half;
    $display("datapath reset planned %0d clk cycles after a rising msg_clk edge, at %0t", phase, reset_edge);
    fork
      control_at(reset_edge, DETECT_EN | TRACK_EN | DATAPATH_RESET);
      check_reset(reset_edge, $sformatf("datapath reset in phase %0d", phase));
    join
    check_register(CONTROL, DETECT_EN | TRACK_EN, "CONTROL after the datapath reset");
  endtask

  // BIST, whose end resets the datapath two clk cycles after a rising msg_clk edge
  task automatic bist_trial();
    realtime acting_edge;
    realtime reset_edge;
    logic [15:0] status;
    int polls;
    byte_waiting();
    acting_edge = msg_rise_after(30 * 2 * SPI_HALF) + 2 * 2 * clk_half - BIST_RESET_EDGE % 4 * 2 * clk_half;
    reset_edge = acting_edge + BIST_RESET_EDGE * 2 * clk_half;
    $display("BIST end planned 2 clk cycles after a rising msg_clk edge, at %0t", reset_edge);
    fork
      control_at(acting_edge, BIST_START);
      check_reset(reset_edge, "BIST end");
    join

    // Read the BIST result
    polls = 0;
    do begin
      spi_read(STATUS, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 20);
    if (status[2:0] !== 3'b110) begin
      fail($sformatf("BIST ended with STATUS %04x", status));
    end else begin
      $display("check: BIST done and passed, STATUS %04x", status);
    end
  endtask

  // Run
  initial begin
    errors = 0;
    changes = 0;
    valid_rises = 0;
    watching = 0;
    valid_fall = 0;
    msg_rise = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "phase0";
    end
    $timeformat(-9, 2, " ns", 1);
    $display("test %s", test);
    watchdog(4ms);
    chip_reset();
    watching = 1;
    check_register(ID, 16'hD06A, "ID");

    case (test)
      "phase0": datapath_reset_trial(0);
      "phase1": datapath_reset_trial(1);
      "phase2": datapath_reset_trial(2);
      "phase3": datapath_reset_trial(3);
      "bist": bist_trial();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("%0d changes of the message pins judged", changes);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
