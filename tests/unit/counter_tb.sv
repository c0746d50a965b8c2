// Saturating counters unit bench
module counter_tb;
  import dongola_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int errors = 0;
  always #4.255 clk = ~clk;

  logic event_pulse = 1'b0;
  logic clear = 1'b0;
  logic [15:0] count;

  logic pps = 1'b0;
  logic frame_wake = 1'b0;
  logic frame_start = 1'b0;
  logic [SECONDS_BITS-1:0] time_seconds;
  logic [SECOND_SAMPLES_BITS-1:0] time_samples;

  dongola_registers_counter u_counter (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .event_pulse(event_pulse),
    .clear(clear),
    .count(count)
  );

  dongola_timebase u_timebase (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .pps(pps),
    .frame_wake(frame_wake),
    .frame_start(frame_start),
    .time_seconds(time_seconds),
    .time_samples(time_samples)
  );

  task automatic check_count(input logic [15:0] expected, input string step);
    if (count !== expected) begin
      errors++;
      $display("  error: %s, drop count %h, expected %h", step, count, expected);
    end
  endtask

  task automatic check_time(input logic [SECONDS_BITS-1:0] seconds, input logic [SECOND_SAMPLES_BITS-1:0] samples,
                            input string step);
    if (time_seconds !== seconds || time_samples !== samples) begin
      errors++;
      $display("  error: %s, time %0d s %0d samples, expected %0d s %0d samples", step, time_seconds, time_samples,
               seconds, samples);
    end
  endtask

  // Pulse frame_wake, then frame_start in the next cycle, as the sample interface does
  task automatic frame();
    frame_wake = 1'b1;
    @(negedge clk);
    frame_wake = 1'b0;
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    $display("counter_tb: reset");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check_count(16'h0000, "after reset");
    check_time('0, '0, "after reset");

    // Count up to one below the top, one event a cycle
    $display("counter_tb: 65534 drops");
    event_pulse = 1'b1;
    repeat (65534) @(negedge clk);
    event_pulse = 1'b0;
    repeat (2) @(negedge clk);
    check_count(16'hFFFE, "after 65534 drops");

    $display("counter_tb: drops past the top");
    event_pulse = 1'b1;
    @(negedge clk);
    event_pulse = 1'b0;
    @(negedge clk);
    check_count(16'hFFFF, "after 65535 drops");
    for (int index = 0; index < 3; index++) begin
      event_pulse = 1'b1;
      @(negedge clk);
      event_pulse = 1'b0;
      @(negedge clk);
      check_count(16'hFFFF, "after a drop at the top");
    end
    event_pulse = 1'b1;
    repeat (20) @(negedge clk);
    event_pulse = 1'b0;
    @(negedge clk);
    check_count(16'hFFFF, "after a run of drops at the top");

    $display("counter_tb: clear meeting a drop");
    clear = 1'b1;
    event_pulse = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    event_pulse = 1'b0;
    @(negedge clk);
    check_count(16'h0001, "after a clear with a drop");

    // Run frames back to back up to one below the top, with no PPS edge
    $display("counter_tb: 524286 frames without PPS");
    frame_wake = 1'b1;
    @(negedge clk);
    frame_start = 1'b1;
    repeat (524286 - 1) @(negedge clk);
    frame_wake = 1'b0;
    @(negedge clk);
    frame_start = 1'b0;
    repeat (4) @(negedge clk);
    check_time('0, 19'h7FFFE, "after 524286 frames");

    $display("counter_tb: frames past the top");
    frame();
    check_time('0, '1, "after 524287 frames");
    for (int index = 0; index < 3; index++) begin
      frame();
      check_time('0, '1, "after a frame at the top");
    end

    $display("counter_tb: PPS edge");
    pps = 1'b1;
    repeat (8) @(negedge clk);
    check_time(16'd1, '0, "after a PPS edge");
    frame();
    check_time(16'd1, 19'd1, "after a frame past the PPS edge");
    pps = 1'b0;
    repeat (8) @(negedge clk);
    check_time(16'd1, 19'd1, "after PPS fell");

    if (errors == 0) begin
      $display("counter_tb: PASS");
    end else begin
      $display("counter_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #10ms;
    $display("counter_tb: FAIL, watchdog");
    $finish;
  end

endmodule
