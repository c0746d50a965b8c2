// Dongola datapath reset during BIST testbench
`timescale 1ns / 1ps

module dongola_bist_reset_tb;

  // Register map
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] BIST_FAIL = 7'h16;

  // CONTROL and STATUS bits
  localparam logic [15:0] DATAPATH_RESET = 16'h0100;
  localparam logic [15:0] BIST_START = 16'h0400;
  localparam logic [15:0] BIST_BUSY = 16'h0001;
  localparam logic [15:0] BIST_DONE = 16'h0002;
  localparam logic [15:0] BIST_PASSED = 16'h0004;

  // Interface timing
  localparam realtime SAMPLE_PERIOD = 32.55ns;
  localparam realtime SPI_HALF = 50ns;

  // The March runs from 10 to 5,129 clk cycles after the BIST request acts.
  // The SPI frame of the reset cannot start before the frame of the request
  // has ended, so the earliest reset comes about 300 cycles after it.
  localparam int RESET_OFFSETS [3] = '{320, 2600, 5100};

  // BIST takes about 5,140 clk cycles, or 44 us
  localparam realtime POLL_INTERVAL = 2us;
  localparam int MAX_POLLS = 100;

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

  // Forwarded sample clock, with no strobe
  initial begin
    samp_clk = 1'b0;
    forever begin
      #(SAMPLE_PERIOD / 2);
      samp_clk = ~samp_clk;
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

  // Write a register so that its 24th spi_sclk edge comes at a planned time
  task automatic spi_write_at(input realtime last_edge, input logic [6:0] address, input logic [15:0] data);
    realtime start;
    start = last_edge - 23.5 * 2 * SPI_HALF;
    if (start < $realtime) begin
      fail($sformatf("write of register %02x planned %0t before the present time", address, $realtime - start));
      start = $realtime;
    end
    #(start - $realtime);
    spi_write(address, data);
  endtask

  // Time half a clk period after the first clk rising edge past a given time
  function automatic realtime mid_cycle_after(input realtime when);
    realtime period;
    period = 2 * clk_half;
    return clk_rise + period * ($floor((when - clk_rise) / period) + 1.5);
  endfunction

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
    $display("chip reset released at %0t", $realtime);
  endtask

  // Poll STATUS until BIST is done
  task automatic wait_bist(output logic [15:0] status, output int polls);
    polls = 0;
    do begin
      #(POLL_INTERVAL);
      spi_read(STATUS, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < MAX_POLLS);
    if (status[1] !== 1'b1) begin
      fail($sformatf("BIST not done after %0d polls, STATUS %04x", polls, status));
    end
  endtask

  // BIST with a datapath reset some clk cycles after the request acts, then a clean BIST
  // The memory collars' assertions are the check of the reset itself: the
  // first $error stops the simulation and fails the run. The pins show
  // nothing, since the result of a BIST with a reset is not reliable.
  task automatic reset_in_march(input int offset);
    realtime bist_edge;
    realtime reset_edge;
    logic [15:0] status;
    logic [15:0] failed;
    int polls;

    // Start BIST, then reset the datapath in the March
    // A CONTROL write acts on the fourth clk edge after its 24th spi_sclk edge,
    // so writes whose 24th edges lie some cycles apart act as many cycles apart.
    bist_edge = mid_cycle_after($realtime + 23.5 * 2 * SPI_HALF + 10ns);
    reset_edge = bist_edge + offset * 2 * clk_half;
    $display("BIST requested at %0t, datapath reset %0d clk cycles after it", bist_edge, offset);
    spi_write_at(bist_edge, CONTROL, BIST_START);
    spi_write_at(reset_edge, CONTROL, DATAPATH_RESET);

    // Read the result, which need not be a pass
    wait_bist(status, polls);
    spi_read(BIST_FAIL, failed);
    $display("BIST with the reset: STATUS %04x, BIST_FAIL %04x after %0d polls (%s)", status, failed, polls,
             status[2] ? "passed" : "failed");

    // Run a clean BIST, which must pass
    spi_write(CONTROL, BIST_START);
    wait_bist(status, polls);
    if ((status & (BIST_BUSY | BIST_DONE | BIST_PASSED)) !== (BIST_DONE | BIST_PASSED)) begin
      fail($sformatf("BIST after the reset ended with STATUS %04x", status));
    end else begin
      $display("check: BIST after the reset passed, STATUS %04x after %0d polls", status, polls);
    end
    check_register(BIST_FAIL, 16'h0000, "BIST_FAIL after the second BIST");
  endtask

  // Run
  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "bist_reset";
    end
    $timeformat(-9, 0, " ns", 1);
    $display("test %s", test);
    watchdog(2ms);
    chip_reset();
    check_register(ID, 16'hD06A, "ID");

    // Reset early, in the middle and late in the March
    if (test == "bist_reset") begin
      foreach (RESET_OFFSETS[k]) begin
        reset_in_march(RESET_OFFSETS[k]);
      end
    end else begin
      fail($sformatf("unknown test %s", test));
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
