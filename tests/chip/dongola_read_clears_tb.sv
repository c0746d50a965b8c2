// Dongola READ_CLEARS testbench
`timescale 1ns / 1ps

module dongola_read_clears_tb;

  // Register map
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] DWELL = 7'h05;
  localparam logic [6:0] THRESHOLD = 7'h06;
  localparam logic [6:0] NEIGHBOURS = 7'h07;
  localparam logic [6:0] FRAME_HWM = 7'h0F;
  localparam logic [6:0] STROBE_DROPS = 7'h10;
  localparam logic [6:0] CHANNEL_DROPS = 7'h11;
  localparam logic [6:0] CHUNK_DROPS = 7'h12;

  // CONTROL bits
  localparam logic [15:0] DETECT_EN = 16'h0001;
  localparam logic [15:0] TRACK_EN = 16'h0002;
  localparam logic [15:0] READ_CLEARS = 16'h0004;
  localparam logic [15:0] DATAPATH_RESET = 16'h0100;

  // Interface timing
  localparam realtime SAMPLE_PERIOD = 32.55ns;
  localparam realtime SAMPLE_LAUNCH = 2ns;
  localparam realtime SPI_HALF = 50ns;
  localparam int STROBE_SPACING = 80;

  // A strobe this many samp_clk cycles after an accepted one lands about 76 clk
  // cycles into its frame, which runs for about 263 cycles with detection on.
  localparam int DROP_SPACING = 20;

  // Offsets of the clearing request from the dropped strobe, in clk cycles.
  // The request and the drop meet at offset 0 in simulation, so the sweep
  // spans four cycles on either side of it.
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET = 4;

  // The first dwell after a reset is not dumped and the second only sets the
  // noise floor, so candidates come from the dump in frame 512. Their headers
  // follow over the next frames, and those that find the FIFO full are
  // dropped. In simulation two are dropped in each of frames 515 to 520, the
  // first about 20 clk cycles after the strobe from frame 516 on.
  localparam int CANDIDATE_FRAME = 512;
  localparam int HEADER_FRAME = 516;
  localparam int STREAM_FRAMES = CANDIDATE_FRAME + 24;

  // Seed of the noise stream (xorshift32, bits 23:0 as {I, Q}) and the drops
  // that the reference chip model gives for its first 536 words, with the
  // settings of dwell_run and msg_ready low
  localparam logic [31:0] NOISE_SEED = 32'h2545F491;
  localparam int CHANNEL_DROP_TOTAL = 145;
  localparam int CHUNK_DROP_TOTAL = 12;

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
  realtime samp_rise;
  longint samp_cycles;
  longint last_strobe;
  realtime accepted_edge;
  logic [31:0] noise_state;
  int frames_sent;

  // Static pins
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    pps = 1'b0;
    rst_n = 1'b1;
    samp_strobe = 1'b0;
    samp_i = 12'd0;
    samp_q = 12'd0;
    msg_ready = 1'b1;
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
        samp_rise = $realtime;
      end
    end
  end

  // Error report
  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $realtime, message);
    errors++;
  endtask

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

  // Read a register that must not be 0, and return it
  task automatic read_nonzero(input logic [6:0] address, input string name, output logic [15:0] value);
    spi_read(address, value);
    if (value === 16'h0000 || $isunknown(value)) begin
      fail($sformatf("%s reads %04x, expected a count above 0", name, value));
    end else begin
      $display("check: %s = %04x, above 0", name, value);
    end
  endtask

  // Next word of the noise source
  function automatic logic [23:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state[23:0];
  endfunction

  // Time of the first clk rising edge after a given time
  function automatic realtime clk_edge_after(input realtime when);
    realtime period;
    period = 2 * clk_half;
    return clk_rise + period * ($floor((when - clk_rise) / period) + 1);
  endfunction

  // Wait until the next strobe would be taken that many samp_clk edges after the last one
  task automatic wait_samp_cycles(input int cycles);
    while (samp_cycles < last_strobe + longint'(cycles) - 2) begin
      @(posedge samp_clk);
    end
  endtask

  // Strobe one sample, taken on the second samp_clk edge from now
  task automatic strobe(input logic [23:0] word);
    @(posedge samp_clk);
    #(SAMPLE_LAUNCH);
    samp_strobe = 1'b1;
    {samp_i, samp_q} = word;
    last_strobe = samp_cycles + 1;
    accepted_edge = samp_rise + SAMPLE_PERIOD;
    @(posedge samp_clk);
    #(SAMPLE_LAUNCH);
    samp_strobe = 1'b0;
  endtask

  // Strobe one sample, taken on the samp_clk edge at a planned time
  task automatic strobe_at(input realtime taken, input logic [23:0] word);
    #(taken - SAMPLE_PERIOD + SAMPLE_LAUNCH - $realtime);
    samp_strobe = 1'b1;
    {samp_i, samp_q} = word;
    #(SAMPLE_PERIOD);
    samp_strobe = 1'b0;
  endtask

  // Strobe pairs whose second strobe comes during the frame of the first and is dropped
  task automatic strobe_drops(input int count);
    realtime accepted;
    for (int k = 0; k < count; k++) begin
      wait_samp_cycles(STROBE_SPACING);
      strobe(noise());
      accepted = accepted_edge;
      wait_samp_cycles(DROP_SPACING);
      strobe(noise());
      last_strobe -= DROP_SPACING;
      accepted_edge = accepted;
    end
    $display("%0d strobes sent during running frames", count);
  endtask

  // Noise samples at the nominal spacing
  task automatic stream(input int count);
    for (int k = 0; k < count; k++) begin
      wait_samp_cycles(STROBE_SPACING);
      strobe(noise());
      frames_sent++;
      if (frames_sent % 128 == 0) begin
        $display("frame %0d at %0t", frames_sent, $realtime);
      end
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

  // Read-back of the CONTROL bits
  task automatic control_bits();
    check_register(CONTROL, 16'h0000, "CONTROL after reset");
    spi_write(CONTROL, READ_CLEARS);
    check_register(CONTROL, READ_CLEARS, "CONTROL with READ_CLEARS alone");
    spi_write(CONTROL, DETECT_EN | TRACK_EN | READ_CLEARS);
    check_register(CONTROL, DETECT_EN | TRACK_EN | READ_CLEARS, "CONTROL with bits 0 to 2");
    spi_write(CONTROL, DETECT_EN | TRACK_EN);
    check_register(CONTROL, DETECT_EN | TRACK_EN, "CONTROL with READ_CLEARS written 0");
    spi_write(CONTROL, 16'h00FF);
    check_register(CONTROL, DETECT_EN | TRACK_EN | READ_CLEARS, "CONTROL with bits 3 to 7 written");
    spi_write(CONTROL, 16'h0000);
  endtask

  // One drop against a clearing read or write of STROBE_DROPS, which starts at
  // 0. Both kinds of clear leave 1 exactly when the drop comes in or after the
  // cycle in which the request is taken, and a read also returns 1 otherwise.
  task automatic clear_trial(input bit by_write, input int offset, output logic [15:0] returned,
                             output logic [15:0] left);
    realtime period;
    realtime accepted;
    realtime dropped;
    realtime request;
    realtime start;
    realtime drop_edge;
    logic [31:0] bits;
    period = 2 * clk_half;

    // Plan both strobes and the SPI frame, whose request edge lands half a clk period clear of the clk edges
    accepted = accepted_edge + STROBE_SPACING * SAMPLE_PERIOD;
    do begin
      accepted += SAMPLE_PERIOD;
      dropped = accepted + DROP_SPACING * SAMPLE_PERIOD;
      drop_edge = clk_edge_after(dropped);
      request = drop_edge + (offset + 0.5) * period;
      start = request - ((by_write ? 24 : 8) - 0.5) * 2 * SPI_HALF;
    end while (start < $realtime + 10ns || drop_edge - dropped < 0.1ns || drop_edge - dropped > period - 0.1ns);

    // Run them together
    fork
      strobe_at(accepted, noise());
      strobe_at(dropped, noise());
      begin
        #(start - $realtime);
        if (by_write) begin
          spi_frame({1'b0, STROBE_DROPS, 16'h0000, 8'h00}, 24, bits);
        end else begin
          spi_frame({1'b1, STROBE_DROPS, 24'h000000}, 32, bits);
        end
      end
    join
    accepted_edge = accepted;
    last_strobe = samp_cycles - longint'($floor((samp_rise - accepted) / SAMPLE_PERIOD + 0.5));
    returned = by_write ? 16'h0000 : bits[15:0];

    // Read what is left, which clears it again
    spi_read(STROBE_DROPS, left);
  endtask

  // Sweep of the drop against a clearing read and a clearing write
  task automatic clear_sweep();
    logic [15:0] returned;
    logic [15:0] left;
    logic [15:0] left_by_read [LAST_OFFSET - FIRST_OFFSET + 1];
    logic [15:0] left_by_write [LAST_OFFSET - FIRST_OFFSET + 1];
    int switches;
    int meeting;
    switches = 0;
    meeting = FIRST_OFFSET - 1;

    // Clearing reads
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      clear_trial(0, offset, returned, left);
      left_by_read[offset - FIRST_OFFSET] = left;
      $display("read clear at offset %0d: read returned %0d, %0d left", offset, returned, left);
      if (returned + left !== 16'd1) begin
        fail($sformatf("read clear at offset %0d: %0d returned and %0d left for 1 drop", offset, returned, left));
      end
      if (left === 16'd1) begin
        meeting = offset;
      end
      if (offset > FIRST_OFFSET && left !== left_by_read[offset - FIRST_OFFSET - 1]) begin
        switches++;
      end
    end

    // Check that the sweep crossed the drop once
    // The last offset that leaves the drop has the request in the cycle of the drop.
    if (switches != 1 || left_by_read[0] !== 16'd1) begin
      fail($sformatf("the sweep did not cross the drop once (%0d changes)", switches));
    end else begin
      $display("check: the read at offset %0d is taken in the cycle of the drop and leaves 1", meeting);
    end

    // Clearing writes at the same offsets
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      clear_trial(1, offset, returned, left);
      left_by_write[offset - FIRST_OFFSET] = left;
      $display("write clear at offset %0d: %0d left", offset, left);
      if (left !== left_by_read[offset - FIRST_OFFSET]) begin
        fail($sformatf("write clear at offset %0d leaves %0d, read clear leaves %0d",
                       offset, left, left_by_read[offset - FIRST_OFFSET]));
      end
    end
    check_register(STROBE_DROPS, 16'h0000, "STROBE_DROPS after the sweep");
  endtask

  // Strobe drops, FRAME_HWM, the sweep and the resets
  task automatic strobe_run();
    logic [15:0] high_water;

    // Drops with READ_CLEARS at 0
    spi_write(CONTROL, DETECT_EN);
    strobe_drops(3);
    check_register(STROBE_DROPS, 16'd3, "STROBE_DROPS with READ_CLEARS at 0");
    check_register(STROBE_DROPS, 16'd3, "STROBE_DROPS read again with READ_CLEARS at 0");
    read_nonzero(FRAME_HWM, "FRAME_HWM", high_water);

    // Read clears with READ_CLEARS at 1
    spi_write(CONTROL, DETECT_EN | READ_CLEARS);
    check_register(CONTROL, DETECT_EN | READ_CLEARS, "CONTROL with READ_CLEARS");
    check_register(STROBE_DROPS, 16'd3, "STROBE_DROPS, clearing read");
    check_register(STROBE_DROPS, 16'd0, "STROBE_DROPS after the clearing read");

    // FRAME_HWM keeps its value, then clears on a write
    check_register(FRAME_HWM, high_water, "FRAME_HWM read with READ_CLEARS");
    check_register(FRAME_HWM, high_water, "FRAME_HWM read again with READ_CLEARS");
    spi_write(FRAME_HWM, 16'h0000);
    check_register(FRAME_HWM, 16'h0000, "FRAME_HWM after a write");

    // Drop against clear, one clk cycle a step
    clear_sweep();

    // Datapath reset keeps the bit
    spi_write(CONTROL, DETECT_EN | READ_CLEARS | DATAPATH_RESET);
    check_register(CONTROL, DETECT_EN | READ_CLEARS, "CONTROL after a datapath reset");

    // Chip reset clears the bit and the counter
    strobe_drops(2);
    chip_reset();
    check_register(CONTROL, 16'h0000, "CONTROL after a chip reset");
    check_register(STROBE_DROPS, 16'h0000, "STROBE_DROPS after a chip reset");

    // A read after reset does not clear
    // Detection must run for frames to overlap, and the write keeps READ_CLEARS at 0.
    spi_write(CONTROL, DETECT_EN);
    strobe_drops(2);
    check_register(STROBE_DROPS, 16'd2, "STROBE_DROPS after reset");
    check_register(STROBE_DROPS, 16'd2, "STROBE_DROPS read again after reset");
  endtask

  // Read whose request edge comes some clk cycles after the strobe of a frame of the stream
  task automatic read_in_frame(input int frame, input int cycles, input logic [6:0] address,
                               output logic [15:0] value);
    realtime request;
    realtime start;
    wait (frames_sent >= frame);
    request = accepted_edge + STROBE_SPACING * SAMPLE_PERIOD + cycles * 2 * clk_half;
    start = request - 7.5 * 2 * SPI_HALF;
    if (start < $realtime) begin
      fail($sformatf("read of register %02x planned before the present time", address));
      start = $realtime;
    end
    #(start - $realtime);
    spi_read(address, value);
  endtask

  // Check that a clearing read fell among the drops of a counter
  task automatic check_inside(input logic [15:0] value, input int total, input string name);
    if (value >= 16'(total) || $isunknown(value)) begin
      fail($sformatf("clearing reads of %s returned %0d, and the model gives %0d drops", name, value, total));
    end else if (value === 16'h0000) begin
      fail($sformatf("the clearing read of %s came before its %0d drops", name, total));
    end else begin
      $display("check: %s read %0d of its %0d drops while they were counted", name, value, total);
    end
  endtask

  // Channel and chunk drops from noise, with msg_ready held low
  task automatic dwell_run();
    logic [15:0] channel_first;
    logic [15:0] chunk_first;
    logic [15:0] chunk_value;
    logic [15:0] channel_rest;
    logic [15:0] chunk_rest;
    logic [15:0] high_water;

    // Settings for many candidates: every local peak counts and none is removed as a sidelobe
    noise_state = NOISE_SEED;
    msg_ready = 1'b0;
    spi_write(DWELL, 16'h0008);
    spi_write(THRESHOLD, 16'h0000);
    spi_write(NEIGHBOURS, 16'h0000);
    spi_write(CONTROL, DETECT_EN | TRACK_EN | READ_CLEARS);

    // Clear each counter while its drops are being counted
    // The three reads of CHUNK_DROPS land one clk cycle apart around the first drop of their frames.
    frames_sent = 0;
    chunk_first = 16'h0000;
    fork
      stream(STREAM_FRAMES);
      begin
        read_in_frame(CANDIDATE_FRAME, 150, CHANNEL_DROPS, channel_first);
        for (int k = 0; k < 3; k++) begin
          read_in_frame(HEADER_FRAME + 2 * k, 17 + k, CHUNK_DROPS, chunk_value);
          $display("CHUNK_DROPS clearing read in frame %0d returned %0d", HEADER_FRAME + 2 * k, chunk_value);
          if (chunk_value === 16'h0000) begin
            fail("a clearing read of CHUNK_DROPS found no drop since the one before");
          end
          chunk_first += chunk_value;
        end
      end
    join
    check_inside(channel_first, CHANNEL_DROP_TOTAL, "CHANNEL_DROPS");
    check_inside(chunk_first, CHUNK_DROP_TOTAL, "CHUNK_DROPS");
    strobe_drops(2);

    // Read the rest with READ_CLEARS at 0
    channel_rest = 16'(CHANNEL_DROP_TOTAL) - channel_first;
    chunk_rest = 16'(CHUNK_DROP_TOTAL) - chunk_first;
    spi_write(CONTROL, DETECT_EN | TRACK_EN);
    check_register(CHANNEL_DROPS, channel_rest, "CHANNEL_DROPS with READ_CLEARS at 0");
    check_register(CHANNEL_DROPS, channel_rest, "CHANNEL_DROPS read again with READ_CLEARS at 0");
    check_register(CHUNK_DROPS, chunk_rest, "CHUNK_DROPS with READ_CLEARS at 0");
    check_register(CHUNK_DROPS, chunk_rest, "CHUNK_DROPS read again with READ_CLEARS at 0");
    check_register(STROBE_DROPS, 16'd2, "STROBE_DROPS with READ_CLEARS at 0");
    read_nonzero(FRAME_HWM, "FRAME_HWM", high_water);

    // Write clear of one counter beside read clears of the others
    spi_write(CONTROL, DETECT_EN | TRACK_EN | READ_CLEARS);
    check_register(CONTROL, DETECT_EN | TRACK_EN | READ_CLEARS, "CONTROL with READ_CLEARS");
    spi_write(STROBE_DROPS, 16'h0000);
    check_register(CHANNEL_DROPS, channel_rest, "CHANNEL_DROPS, clearing read");
    check_register(CHUNK_DROPS, chunk_rest, "CHUNK_DROPS, clearing read");
    check_register(STROBE_DROPS, 16'h0000, "STROBE_DROPS after its write");
    check_register(CHANNEL_DROPS, 16'h0000, "CHANNEL_DROPS after the clearing read");
    check_register(CHUNK_DROPS, 16'h0000, "CHUNK_DROPS after the clearing read");

    // FRAME_HWM is kept
    check_register(FRAME_HWM, high_water, "FRAME_HWM read with READ_CLEARS");
    check_register(FRAME_HWM, high_water, "FRAME_HWM read again with READ_CLEARS");
  endtask

  // Run
  initial begin
    errors = 0;
    noise_state = NOISE_SEED;
    frames_sent = 0;
    accepted_edge = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "read_clears";
    end
    $timeformat(-9, 0, " ns", 1);
    $display("test %s", test);
    watchdog(4ms);
    chip_reset();
    check_register(ID, 16'hD06A, "ID");
    if (test != "strobe_drops" && test != "dwell_drops" && test != "read_clears") begin
      fail($sformatf("unknown test %s", test));
    end

    // Run both parts for read_clears, with a chip reset between them
    if (test == "strobe_drops" || test == "read_clears") begin
      control_bits();
      strobe_run();
    end
    if (test == "read_clears") begin
      chip_reset();
    end
    if (test == "dwell_drops" || test == "read_clears") begin
      dwell_run();
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
