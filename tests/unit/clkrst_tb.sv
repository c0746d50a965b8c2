// Clock and reset unit bench
module clkrst_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic samp_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic datapath_reset_request = 1'b0;
  logic sample_reset_request = 1'b0;
  logic bist_reset_request = 1'b0;
  logic core_rst_n;
  logic datapath_rst_n;
  logic sample_rst_n;
  logic samp_clock;
  logic samp_rst_n;
  logic spi_clock;
  logic miso_clock;
  logic spi_core_rst_n;
  logic msg_clock;
  logic msg_rst_n;
  int errors = 0;

  always #4.255 clk = ~clk;
  always #16.275 samp_clk = ~samp_clk;
  always #50 spi_sclk = ~spi_sclk;

  dongola_clkrst u_clkrst (
    .clk(clk),
    .rst_n(rst_n),
    .samp_clk(samp_clk),
    .spi_sclk(spi_sclk),
    .test_mode(test_mode),
    .datapath_reset_request(datapath_reset_request),
    .sample_reset_request(sample_reset_request),
    .bist_reset_request(bist_reset_request),
    .core_rst_n(core_rst_n),
    .datapath_rst_n(datapath_rst_n),
    .sample_rst_n(sample_rst_n),
    .samp_clock(samp_clock),
    .samp_rst_n(samp_rst_n),
    .spi_clock(spi_clock),
    .miso_clock(miso_clock),
    .spi_core_rst_n(spi_core_rst_n),
    .msg_clock(msg_clock),
    .msg_rst_n(msg_rst_n)
  );

  task automatic expect_level(input string name, input logic value, input logic expected);
    if (value !== expected) begin
      errors++;
      $display("  error at %0t: %s is %b, expected %b", $time, name, value, expected);
    end
  endtask

  // Count the cycles a reset stays low after a one-cycle request
  task automatic pulse_request(input int which, output int low_cycles, output int delay);
    low_cycles = 0;
    delay = 0;
    @(negedge clk);
    case (which)
      0: datapath_reset_request = 1'b1;
      1: sample_reset_request = 1'b1;
      default: bist_reset_request = 1'b1;
    endcase
    @(negedge clk);
    datapath_reset_request = 1'b0;
    sample_reset_request = 1'b0;
    bist_reset_request = 1'b0;
    for (int i = 0; i < 10; i++) begin
      if ((which == 1 ? sample_rst_n : datapath_rst_n) == 1'b0) begin
        if (low_cycles == 0) delay = i;
        low_cycles++;
      end
      @(negedge clk);
    end
  endtask

  // Edges of the datapath and message resets
  realtime datapath_fall;
  realtime datapath_rise;
  realtime msg_reset_fall;
  realtime msg_reset_rise;

  always @(negedge datapath_rst_n) datapath_fall = $realtime;
  always @(posedge datapath_rst_n) datapath_rise = $realtime;
  always @(negedge msg_rst_n) msg_reset_fall = $realtime;
  always @(posedge msg_rst_n) msg_reset_rise = $realtime;

  // Round to hundredths, so that no -0.00 is printed
  function automatic real rounded(input real value);
    return $floor(value * 100 + 0.5) / 100;
  endfunction

  // Request a datapath (0) or BIST (1) reset that starts some clk cycles after a msg_clock edge
  // msg_rst_n must fall on a msg_clock rising edge within the datapath
  // reset, because the message pins change with it, and rise after it.
  task automatic message_reset(input int which, input int phase);
    realtime period;
    realtime reference;
    real offset;
    real message_offset;
    real after_edge;
    string kind;
    kind = which == 0 ? "datapath" : "BIST";
    period = 8.51;
    datapath_fall = -1.0;
    datapath_rise = -1.0;
    msg_reset_fall = -1.0;
    msg_reset_rise = -1.0;

    // Time the request so that the stretcher takes it on the planned clk edge
    @(posedge msg_clock);
    reference = $realtime;
    repeat (phase + 3) @(posedge clk);
    @(negedge clk);
    if (which == 0) begin
      datapath_reset_request = 1'b1;
    end else begin
      bist_reset_request = 1'b1;
    end
    @(negedge clk);
    datapath_reset_request = 1'b0;
    bist_reset_request = 1'b0;
    repeat (24) @(posedge clk);

    // Check where each edge fell
    offset = (datapath_fall - reference) / period;
    message_offset = (msg_reset_fall - reference) / period;
    after_edge = rounded(message_offset - 4 * $floor(message_offset / 4 + 0.001));
    $display("  %s reset %0d cycles after a msg_clock edge: msg_rst_n fell %0.2f cycles after a msg_clock edge, %0.2f after datapath_rst_n",
             kind, phase, after_edge, rounded(message_offset - offset));
    if (datapath_fall < 0 || datapath_rise < 0 || msg_reset_fall < 0 || msg_reset_rise < 0) begin
      errors++;
      $display("  error: a reset edge is missing");
    end else if ($rtoi(offset + 0.5) % 4 != phase) begin
      errors++;
      $display("  error: datapath_rst_n fell %0.2f cycles after the msg_clock edge, expected %0d", offset, phase);
    end
    if (after_edge > 0.01 || after_edge < -0.01) begin
      errors++;
      $display("  error: msg_rst_n fell between msg_clock edges");
    end
    if (msg_reset_fall < datapath_fall || msg_reset_fall > datapath_fall + 4 * period + 0.01) begin
      errors++;
      $display("  error: msg_rst_n fell outside the datapath reset");
    end
    if (msg_reset_rise <= datapath_rise) begin
      errors++;
      $display("  error: msg_rst_n rose before datapath_rst_n");
    end
  endtask

  int low_cycles;
  int delay;
  realtime rise_time;
  realtime fall_time;
  int samp_release;

  initial begin
    $display("clkrst_tb: chip reset");
    @(posedge clk);
    #1;
    expect_level("core_rst_n", core_rst_n, 1'b0);
    expect_level("datapath_rst_n", datapath_rst_n, 1'b0);
    expect_level("sample_rst_n", sample_rst_n, 1'b0);
    expect_level("samp_rst_n", samp_rst_n, 1'b0);
    expect_level("msg_rst_n", msg_rst_n, 1'b0);
    expect_level("spi_core_rst_n", spi_core_rst_n, 1'b0);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1 expect_level("core_rst_n after one edge", core_rst_n, 1'b0);
    @(posedge clk);
    #1 expect_level("core_rst_n after two edges", core_rst_n, 1'b1);
    expect_level("spi_core_rst_n", spi_core_rst_n, 1'b1);
    @(posedge clk);
    #1 expect_level("datapath_rst_n", datapath_rst_n, 1'b1);
    expect_level("sample_rst_n", sample_rst_n, 1'b1);
    wait (msg_rst_n && samp_rst_n);

    $display("clkrst_tb: message clock divides by four");
    @(posedge msg_clock);
    rise_time = $realtime;
    @(negedge msg_clock);
    fall_time = $realtime;
    @(posedge msg_clock);
    $display("  period %0.2f ns, high %0.2f ns", $realtime - rise_time, fall_time - rise_time);
    if ($realtime - rise_time < 34.0 || $realtime - rise_time > 34.1 || fall_time - rise_time < 17.0 || fall_time - rise_time > 17.05) begin
      errors++;
      $display("  error: expected 34.04 ns with 17.02 ns high");
    end

    $display("clkrst_tb: datapath, BIST and sample reset requests");
    for (int which = 0; which < 3; which++) begin
      pulse_request(which, low_cycles, delay);
      $display("  request %0d: low for %0d cycles from the cycle after the request", which, low_cycles);
      if (low_cycles != 4 || delay != 0) begin
        errors++;
        $display("  error: expected 4 cycles from the next cycle, got %0d after %0d", low_cycles, delay);
      end
    end
    expect_level("core_rst_n", core_rst_n, 1'b1);

    $display("clkrst_tb: sample reset reaches the sample clock domain");
    @(negedge clk);
    sample_reset_request = 1'b1;
    @(negedge clk);
    sample_reset_request = 1'b0;
    #1 expect_level("samp_rst_n asserted at once", samp_rst_n, 1'b0);
    wait (sample_rst_n);
    samp_release = 0;
    while (!samp_rst_n) begin
      @(posedge samp_clk);
      #1 samp_release++;
    end
    $display("  samp_rst_n released after %0d samp_clk edges", samp_release);
    if (samp_release != 2) begin
      errors++;
      $display("  error: expected release on the second samp_clk edge");
    end

    $display("clkrst_tb: datapath and BIST resets reach the message clock domain on a msg_clock edge");
    for (int which = 0; which < 2; which++) begin
      for (int phase = 0; phase < 4; phase++) begin
        message_reset(which, phase);
      end
    end

    $display("clkrst_tb: chip reset asserts every reset at once");
    #3 rst_n = 1'b0;
    #1;
    expect_level("core_rst_n", core_rst_n, 1'b0);
    expect_level("datapath_rst_n", datapath_rst_n, 1'b0);
    expect_level("sample_rst_n", sample_rst_n, 1'b0);
    expect_level("samp_rst_n", samp_rst_n, 1'b0);
    expect_level("msg_rst_n", msg_rst_n, 1'b0);
    expect_level("spi_core_rst_n", spi_core_rst_n, 1'b0);
    @(negedge clk);
    rst_n = 1'b1;
    wait (msg_rst_n && samp_rst_n);

    $display("clkrst_tb: test mode");
    test_mode = 1'b1;
    repeat (2) @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      #1;
      expect_level("samp_clock", samp_clock, clk);
      expect_level("spi_clock", spi_clock, clk);
      expect_level("miso_clock", miso_clock, clk);
      expect_level("msg_clock", msg_clock, clk);
      #2;
    end
    rst_n = 1'b0;
    #1;
    expect_level("core_rst_n", core_rst_n, 1'b0);
    expect_level("datapath_rst_n", datapath_rst_n, 1'b0);
    expect_level("samp_rst_n", samp_rst_n, 1'b0);
    expect_level("msg_rst_n", msg_rst_n, 1'b0);
    rst_n = 1'b1;
    #1;
    expect_level("core_rst_n", core_rst_n, 1'b1);
    expect_level("datapath_rst_n", datapath_rst_n, 1'b1);
    expect_level("sample_rst_n", sample_rst_n, 1'b1);
    expect_level("samp_rst_n", samp_rst_n, 1'b1);
    expect_level("msg_rst_n", msg_rst_n, 1'b1);
    expect_level("spi_core_rst_n", spi_core_rst_n, 1'b1);

    if (errors == 0) begin
      $display("clkrst_tb: PASS");
    end else begin
      $display("clkrst_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
