// Sample path and detector unit bench
`timescale 1ps/1ps
module detector_tb;
  import dongola_pkg::*;

  localparam int CLK_HALF = 4255;
  localparam int SAMP_HALF = 16275;
  localparam int LINES = 8192;

  logic clk = 1'b0;
  logic samp_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic datapath_rst_n = 1'b1;
  logic sample_rst_n = 1'b1;
  logic samp_strobe = 1'b0;
  logic [11:0] samp_i = '0;
  logic [11:0] samp_q = '0;
  logic pps = 1'b0;
  logic detect_enable = 1'b0;
  logic [3:0] dwell_log2 = 4'd8;
  logic hwm_clear = 1'b0;
  logic bist_active = 1'b0;
  bist_control_t bist_control = '0;

  logic frame_wake;
  logic frame_start;
  logic [23:0] sample_word;
  logic strobe_drop;
  logic frame_busy;
  logic [FRAME_BITS-1:0] frame_cycle;
  logic [BUFFER_BITS-1:0] frame_wptr;
  logic [23:0] detector_sample;
  logic [23:0] tracker_sample;
  logic [FRAME_BITS-1:0] frame_hwm;
  logic detector_done;
  logic tracker_done;
  logic tracker_read;
  logic [BUFFER_BITS-1:0] tracker_address;
  logic dwell_start;
  logic dump_valid;
  logic [7:0] dump_index;
  logic [LANES-1:0][BANK_BITS-1:0] dump_i;
  logic [LANES-1:0][BANK_BITS-1:0] dump_q;
  logic [SECONDS_BITS-1:0] time_seconds;
  logic [SECOND_SAMPLES_BITS-1:0] time_samples;
  logic [3:0] buffer_fail;
  logic [LANES-1:0] bin_fail;

  always #CLK_HALF clk = !clk;
  always #SAMP_HALF samp_clk = !samp_clk;

  dongola_sample_if u_sample_if (
    .samp_clock(samp_clk),
    .samp_rst_n(sample_rst_n),
    .clk(clk),
    .rst_n(sample_rst_n),
    .frame_rst_n(datapath_rst_n),
    .test_mode(1'b0),
    .samp_strobe(samp_strobe),
    .samp_i(samp_i),
    .samp_q(samp_q),
    .frame_busy(frame_busy),
    .bist_hold(1'b0),
    .frame_wake(frame_wake),
    .frame_start(frame_start),
    .sample_word(sample_word),
    .strobe_drop(strobe_drop)
  );

  dongola_sample_buffer u_sample_buffer (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .core_rst_n(core_rst_n),
    .test_mode(1'b0),
    .frame_wake(frame_wake),
    .frame_start(frame_start),
    .sample_word(sample_word),
    .detector_done(detector_done),
    .tracker_done(tracker_done),
    .tracker_read(tracker_read),
    .tracker_address(tracker_address),
    .hwm_clear(hwm_clear),
    .frame_busy(frame_busy),
    .frame_cycle(frame_cycle),
    .frame_wptr(frame_wptr),
    .detector_sample(detector_sample),
    .tracker_sample(tracker_sample),
    .frame_hwm(frame_hwm),
    .bist_active(bist_active),
    .bist_control(bist_control),
    .bist_fail(buffer_fail)
  );

  dongola_detector u_detector (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .test_mode(1'b0),
    .detect_enable(detect_enable),
    .dwell_log2(dwell_log2),
    .frame_wake(frame_wake),
    .frame_start(frame_start),
    .detector_sample(detector_sample),
    .detector_done(detector_done),
    .dwell_start(dwell_start),
    .dump_valid(dump_valid),
    .dump_index(dump_index),
    .dump_i(dump_i),
    .dump_q(dump_q),
    .bist_active(bist_active),
    .bist_control(bist_control),
    .bist_fail(bin_fail)
  );

  dongola_timebase u_timebase (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(1'b0),
    .pps(pps),
    .frame_wake(frame_wake),
    .frame_start(frame_start),
    .time_seconds(time_seconds),
    .time_samples(time_samples)
  );

  // Read like the tracker at cycles 2 + 6c, done at cycle 200 or at once
  int frames = 0;
  logic tracker_idle = 1'b0;
  logic tracker_idle_next = 1'b0;
  logic [23:0] shadow [BUFFER_DEPTH];
  logic shadow_valid [BUFFER_DEPTH];
  logic [BUFFER_BITS-1:0] expect_address [2];
  logic [1:0] expect_read = '0;
  int tracker_reads = 0;
  int tracker_errors = 0;
  int sample_errors = 0;

  assign tracker_done = !(frame_busy && (!tracker_idle && frame_cycle < 9'd200));
  assign tracker_read = frame_busy && !tracker_idle && frame_cycle >= 9'd2 && frame_cycle <= 9'd188 && (frame_cycle - 9'd2) % 9'd6 == 9'd0;
  assign tracker_address = frame_wptr - BUFFER_BITS'(37 * ((frame_cycle - 9'd2) / 9'd6)) - BUFFER_BITS'(frames % 5);

  initial begin
    for (int k = 0; k < BUFFER_DEPTH; k++) begin
      shadow_valid[k] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (frame_wake) begin
      tracker_idle <= tracker_idle_next;
    end
    if (frame_start && frame_busy) begin
      shadow[frame_wptr] <= sample_word;
      shadow_valid[frame_wptr] <= 1'b1;
    end
    expect_read <= {expect_read[0], tracker_read};
    expect_address[1] <= expect_address[0];
    expect_address[0] <= tracker_address;
    if (expect_read[1] && shadow_valid[expect_address[1]]) begin
      tracker_reads++;
      if (tracker_sample != shadow[expect_address[1]]) begin
        tracker_errors++;
        if (tracker_errors < 5) begin
          $display("tracker read at %0d: got %06x, expected %06x", expect_address[1], tracker_sample, shadow[expect_address[1]]);
        end
      end
    end
    if (frame_busy && frame_cycle >= 9'd4 && datapath_rst_n && detector_sample != sample_word) begin
      sample_errors++;
    end
  end

  // Log what the model checks
  int log_file;
  int done_cycle;
  int frame_hwm_end;
  logic busy_last = 1'b0;
  logic done_last = 1'b1;

  always @(posedge clk) begin
    busy_last <= frame_busy;
    done_last <= detector_done;
    if (frame_start) begin
      $fdisplay(log_file, "F %06x %0d %0d %0d %0d %0d %0d %0d", sample_word, detect_enable, dwell_log2, time_seconds, time_samples, frame_wptr, frame_busy, tracker_idle);
      done_cycle = -1;
    end
    if (dwell_start) begin
      $fdisplay(log_file, "S %0d", frame_cycle);
    end
    if (dump_valid) begin
      $fdisplay(log_file, "D %0d %0d %04x %04x %04x %04x %04x %04x %04x %04x", frame_cycle, dump_index,
        dump_i[0], dump_q[0], dump_i[1], dump_q[1], dump_i[2], dump_q[2], dump_i[3], dump_q[3]);
    end
    if (detector_done && !done_last && frame_busy) begin
      done_cycle = int'(frame_cycle);
    end
    if (busy_last && !frame_busy && datapath_rst_n) begin
      $fdisplay(log_file, "E %0d %0d %0d", frame_hwm_end, done_cycle, frame_hwm);
    end
    if (strobe_drop) begin
      $fdisplay(log_file, "X");
    end
  end

  // Remember the cycle in which the frame ended
  always @(posedge clk) begin
    if (frame_busy) begin
      frame_hwm_end <= int'(frame_cycle);
    end
  end

  // Drive the stimulus
  int stimulus;
  int spacing;
  int word;
  int enable_value;
  int dwell_value;
  int action;
  int lines;
  string stimulus_name;
  string log_name;

  task automatic strobe(input int value);
    @(posedge samp_clk);
    #2000;
    samp_strobe = 1'b1;
    samp_i = value[23:12];
    samp_q = value[11:0];
    @(posedge samp_clk);
    #2000;
    samp_strobe = 1'b0;
  endtask

  // Write and check ones in every bank, then expect zeros once
  task automatic bist_cycle(input logic select, input logic write, input logic read, input int address, input logic check, input logic expect_data);
    @(posedge clk);
    #1000;
    bist_control.select = select;
    bist_control.write = write;
    bist_control.read = read;
    bist_control.address = address[8:0];
    bist_control.data = 1'b1;
    bist_control.check = check;
    bist_control.expect_data = expect_data;
  endtask

  task automatic run_bist();
    logic [7:0] clean;
    logic [7:0] failed;
    $display("running BIST on the buffer and bin banks");
    bist_active = 1'b1;
    repeat (3) @(posedge clk);
    #1000;
    bist_control.enable = 1'b1;
    repeat (3) @(posedge clk);
    for (int address = 0; address < 512; address++) begin
      bist_cycle(1'b1, 1'b1, 1'b0, address, 1'b0, 1'b1);
    end
    for (int address = 0; address < 514; address++) begin
      bist_cycle(address < 512, 1'b0, address < 512, address, address >= 2, 1'b1);
    end
    bist_cycle(1'b0, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    clean = {bin_fail, buffer_fail};
    bist_cycle(1'b1, 1'b0, 1'b1, 3, 1'b0, 1'b0);
    bist_cycle(1'b0, 1'b0, 1'b0, 0, 1'b0, 1'b0);
    bist_cycle(1'b0, 1'b0, 1'b0, 0, 1'b1, 1'b0);
    bist_cycle(1'b0, 1'b0, 1'b0, 0, 1'b0, 1'b0);
    failed = {bin_fail, buffer_fail};
    repeat (3) @(posedge clk);
    #1000;
    bist_control.enable = 1'b0;
    repeat (3) @(posedge clk);
    #1000;
    bist_active = 1'b0;
    $fdisplay(log_file, "B %02x %02x", clean, failed);
    $display("BIST fail flags %02x after the pass, %02x after the wrong expectation", clean, failed);
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name)) begin
      stimulus_name = "stimulus.txt";
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      log_name = "detector.log";
    end
    stimulus = $fopen(stimulus_name, "r");
    if (stimulus == 0) begin
      $display("FAIL: cannot open %s", stimulus_name);
      $fatal(1);
    end
    log_file = $fopen(log_name, "w");

    // Assert the resets after time 0, so that gated flops see the edge
    #1000;
    core_rst_n = 1'b0;
    datapath_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1000;
    core_rst_n = 1'b1;
    datapath_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    repeat (5) @(posedge samp_clk);

    lines = 0;
    while ($fscanf(stimulus, "%d %h %d %d %d", spacing, word, enable_value, dwell_value, action) == 5) begin
      repeat (spacing - 2) @(posedge samp_clk);
      detect_enable = enable_value[0];
      dwell_log2 = dwell_value[3:0];
      tracker_idle_next = (lines % 3) == 0;

      // Reset just before the strobe, which then comes in the first cycle after
      if (action == 5 || action == 6) begin
        @(posedge clk);
        #1000;
        if (action == 5) begin
          sample_rst_n = 1'b0;
        end else begin
          datapath_rst_n = 1'b0;
          $fdisplay(log_file, "R");
        end
        repeat (4) @(posedge clk);
        @(negedge samp_clk);
        sample_rst_n = 1'b1;
        datapath_rst_n = 1'b1;
        samp_strobe = 1'b1;
        samp_i = word[23:12];
        samp_q = word[11:0];
        @(posedge samp_clk);
        #2000;
        samp_strobe = 1'b0;
      end else begin
        strobe(word);
      end
      lines++;
      if (lines % 1000 == 0) begin
        $display("%0d samples sent", lines);
      end

      // Reset the datapath in mid-frame
      if (action == 1) begin
        repeat (100) @(posedge clk);
        #1000;
        datapath_rst_n = 1'b0;
        $fdisplay(log_file, "R");
        repeat (4) @(posedge clk);
        #1000;
        datapath_rst_n = 1'b1;
      end

      // Raise pps in mid-frame
      if (action == 2) begin
        repeat (150) @(posedge clk);
        #3000;
        pps = 1'b1;
        $fdisplay(log_file, "P");
        repeat (100) @(posedge clk);
        pps = 1'b0;
      end

      // Reset the sample interface between frames
      if (action == 3) begin
        repeat (280) @(posedge clk);
        #1000;
        sample_rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #1000;
        sample_rst_n = 1'b1;
      end

      // Clear the high-water mark
      if (action == 4) begin
        repeat (290) @(posedge clk);
        #1000;
        hwm_clear = 1'b1;
        $fdisplay(log_file, "C");
        @(posedge clk);
        #1000;
        hwm_clear = 1'b0;
      end
    end
    repeat (400) @(posedge clk);
    run_bist();
    $fdisplay(log_file, "T %0d %0d %0d", tracker_reads, tracker_errors, sample_errors);
    $fclose(log_file);
    $display("%0d samples sent, %0d tracker reads checked, %0d tracker errors, %0d detector sample errors",
      lines, tracker_reads, tracker_errors, sample_errors);
    $finish;
  end

  // Count frames for the stand-in tracker's addresses
  always @(posedge clk) begin
    if (frame_start) begin
      frames++;
    end
  end

endmodule
