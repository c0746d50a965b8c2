// Tracker unit testbench
`timescale 1ns / 1ps
module tracker_tb;
  import dongola_pkg::*;

  localparam int MAX_FRAMES = 20000;
  localparam int MAX_EVENTS = 1024;
  localparam int MAX_SYMBOLS = 65536;
  localparam int MAX_READS = 1024;
  localparam int EVENT_INIT = 1;
  localparam int EVENT_INIT_GAP = 2;
  localparam int EVENT_STOP = 3;
  localparam int EVENT_READ = 4;
  localparam int EVENT_READ_GAP = 5;
  localparam int INIT_REQUEST_CYCLE = 150;
  localparam int FRAME_LAST_CYCLE = 275;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic frame_wake = 1'b0;
  logic frame_start = 1'b0;
  logic [FRAME_BITS-1:0] frame_cycle = '0;
  logic [CHANNELS-1:0] active = '0;
  logic [3:0] decimation;
  logic [15:0] loop_gains;
  logic tracker_read;
  logic [BUFFER_BITS-1:0] tracker_address;
  logic [23:0] tracker_sample = '0;
  logic init_valid = 1'b0;
  logic [CHANNEL_BITS-1:0] init_channel = '0;
  logic [15:0] init_frequency = '0;
  logic [BUFFER_BITS-1:0] init_pointer = '0;
  logic init_done;
  logic state_read = 1'b0;
  logic [7:0] state_address = '0;
  logic state_valid;
  logic [63:0] state_data;
  logic symbol_valid;
  logic [CHANNEL_BITS-1:0] symbol_channel;
  logic [SOFT_BITS-1:0] symbol_soft;
  logic tracker_done;
  logic [0:0] bist_fail;
  bist_control_t bist_control = '0;

  logic [31:0] config_words [6];
  logic [23:0] samples [MAX_FRAMES];
  logic [63:0] events [MAX_EVENTS];
  logic [31:0] symbols [MAX_SYMBOLS];
  logic [63:0] reads [2*MAX_READS];
  logic [23:0] buffer [BUFFER_DEPTH];
  logic [23:0] sample_pipe = '0;

  int frames;
  int event_count;
  int symbol_count;
  int read_count;
  int frame;
  int event_index = 0;
  int symbol_index = 0;
  int read_index = 0;
  int errors = 0;
  int reads_checked = 0;
  logic [CHANNELS-1:0] active_next = '0;
  logic bist_active = 1'b0;
  logic bist_read = 1'b0;
  string case_path;
  bit decimation_check = 1'b0;

  initial decimation_check = $test$plusargs("decimation_check");

  always #4.255 clk = !clk;

  dongola_tracker dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .frame_wake(frame_wake),
    .frame_start(frame_start),
    .frame_cycle(frame_cycle),
    .active(active),
    .decimation(decimation),
    .loop_gains(loop_gains),
    .tracker_read(tracker_read),
    .tracker_address(tracker_address),
    .tracker_sample(tracker_sample),
    .init_valid(init_valid),
    .init_channel(init_channel),
    .init_frequency(init_frequency),
    .init_pointer(init_pointer),
    .init_done(init_done),
    .state_read(state_read),
    .state_address(state_address),
    .state_valid(state_valid),
    .state_data(state_data),
    .symbol_valid(symbol_valid),
    .symbol_channel(symbol_channel),
    .symbol_soft(symbol_soft),
    .tracker_done(tracker_done),
    .bist_active(bist_active),
    .bist_control(bist_control),
    .bist_fail(bist_fail)
  );

  // Sample buffer stand-in: data two cycles after the read
  always @(posedge clk) begin
    if (tracker_read) begin
      sample_pipe <= buffer[tracker_address];
    end
    tracker_sample <= sample_pipe;
  end

  // Check every soft symbol against the model
  always @(posedge clk) begin
    if (rst_n && symbol_valid && !decimation_check) begin
      if (symbol_index >= symbol_count) begin
        $display("ERROR frame %0d: extra symbol channel %0d soft %0d", frame, symbol_channel, symbol_soft);
        errors++;
      end else if (symbols[symbol_index] != {frame[22:0], symbol_channel, symbol_soft}) begin
        $display("ERROR frame %0d: symbol channel %0d soft %0d, model frame %0d channel %0d soft %0d",
                 frame, symbol_channel, symbol_soft, symbols[symbol_index][31:9],
                 symbols[symbol_index][8:4], symbols[symbol_index][3:0]);
        errors++;
      end
      symbol_index++;
    end
  end

  // Check every state read against the model's word before or after the frame
  always @(posedge clk) begin
    if (rst_n && state_valid && bist_read) begin
      bist_read <= 1'b0;
    end else if (rst_n && state_valid && !decimation_check) begin
      if (state_data != reads[2*read_index] && state_data != reads[2*read_index+1]) begin
        $display("ERROR frame %0d: state word %02x = %016x, model %016x or %016x",
                 frame, state_address, state_data, reads[2*read_index], reads[2*read_index+1]);
        errors++;
      end
      read_index++;
      reads_checked++;
    end
  end

  // Trace state writes of channel 0 on request
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");
  always @(posedge clk) begin
    if (trace && dut.ram_select && dut.ram_write && dut.ram_address < 8'd2) begin
      $display("TRACE frame %0d cycle %0d word %0d %016x", frame, frame_cycle, dut.ram_address, dut.ram_wdata);
    end
  end

  // Run one register read and wait for its data
  task automatic register_read(input logic [7:0] address);
    int waited;
    @(negedge clk);
    state_address = address;
    state_read = 1'b1;
    @(negedge clk);
    state_read = 1'b0;
    waited = 0;
    while (!state_valid) begin
      @(negedge clk);
      waited++;
      if (waited > 20) begin
        $display("ERROR frame %0d: no state_valid for a read of %02x", frame, address);
        errors++;
        break;
      end
    end
  endtask

  // Run one init write and wait for init_done
  task automatic init_write(input logic [63:0] event_word);
    int waited;
    @(negedge clk);
    init_valid = 1'b1;
    init_channel = event_word[36:32];
    init_frequency = event_word[31:16];
    init_pointer = event_word[10:0];
    waited = 0;
    while (!init_done) begin
      @(negedge clk);
      waited++;
      if (waited > 20) begin
        $display("ERROR frame %0d: no init_done between frames", frame);
        errors++;
        break;
      end
    end
    @(negedge clk);
    init_valid = 1'b0;
  endtask

  // Hold BIST active with a register read waiting, as between frames
  task automatic bist_window();
    bist_read = 1'b1;
    @(negedge clk);
    bist_active = 1'b1;
    repeat (3) @(negedge clk);
    state_address = 8'h00;
    state_read = 1'b1;
    @(negedge clk);
    state_read = 1'b0;
    repeat (20) begin
      @(negedge clk);
      if (dut.ram_select || !dut.ram_enable || state_valid) begin
        $display("ERROR frame %0d: state RAM used or its clock closed during BIST", frame);
        errors++;
      end
    end
    bist_active = 1'b0;
    repeat (10) @(negedge clk);
    if (bist_read) begin
      $display("ERROR frame %0d: register read lost during BIST", frame);
      errors++;
      bist_read = 1'b0;
    end
  endtask

  // DECIMATION 0 check, run with +decimation_check
  localparam int CHECK_FRAMES = 1200;
  localparam int CHECK_CHANNELS = 4;
  localparam int CHECK_FRAME_CYCLES = 40;
  localparam int CHECK_AMPLITUDE = 800;
  localparam int CHECK_PRINTS = 6;
  localparam logic [1:0] STEP_LENGTHEN = 2'd2;

  logic [63:0] check_words [2][CHECK_FRAMES+1][2*CHECK_CHANNELS];
  logic [31:0] check_symbols [2][MAX_SYMBOLS];
  int check_symbol_count [2] = '{0, 0};
  int check_pass = 0;
  int check_errors = 0;

  task automatic check_error(input string text);
    check_errors++;
    if (check_errors <= CHECK_PRINTS) begin
      $display("ERROR frame %0d, D %0d: %s", frame, decimation, text);
    end
  endtask

  // Record the soft symbols of each pass and compare the second with the first
  always @(posedge clk) begin
    if (rst_n && symbol_valid && decimation_check) begin
      int index;
      logic [31:0] word;
      index = check_symbol_count[check_pass];
      word = {frame[22:0], symbol_channel, symbol_soft};
      if (index < MAX_SYMBOLS) begin
        check_symbols[check_pass][index] = word;
      end
      if (check_pass == 1 && (index >= check_symbol_count[0] || check_symbols[0][index] != word)) begin
        check_error($sformatf("symbol %0d is channel %0d soft %0d, at D 1 frame %0d channel %0d soft %0d",
                              index, symbol_channel, symbol_soft, check_symbols[0][index][31:9],
                              check_symbols[0][index][8:4], check_symbols[0][index][3:0]));
      end
      check_symbol_count[check_pass]++;
    end
  end

  // Fill the buffer with BPSK at four samples a symbol and uniform noise
  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    return result ^ (result << 5);
  endfunction

  task automatic fill_check_buffer();
    logic [31:0] random;
    logic bit_value;
    int sample_i;
    int sample_q;
    random = 32'h2545F491;
    bit_value = 1'b0;
    for (int index = 0; index < BUFFER_DEPTH; index++) begin
      if (index % 4 == 0) begin
        random = next_random(random);
        bit_value = random[31];
      end
      random = next_random(random);
      sample_i = (bit_value ? -CHECK_AMPLITUDE : CHECK_AMPLITUDE) + int'(signed'(random[8:0]));
      sample_q = int'(signed'(random[24:16]));
      buffer[index] = {12'(sample_i), 12'(sample_q)};
    end
  endtask

  // Read words A and B of every channel after a frame
  task automatic read_check_words(input int slot);
    for (int address = 0; address < 2 * CHECK_CHANNELS; address++) begin
      register_read(8'(8 * (address / 2) + address % 2));
      check_words[check_pass][slot][address] = state_data;
    end
  endtask

  // Check one update, where a value lasts one sample unless a lengthen step holds it open
  task automatic check_update(input int channel, input logic [63:0] last_a, input logic [63:0] last_b,
                              input logic [63:0] next_a, input logic [63:0] next_b);
    logic [1:0] quarter;
    quarter = last_a[41:40];
    if (next_a[39:36] != 4'd0) begin
      check_error($sformatf("channel %0d count %0d, must stay 0", channel, next_a[39:36]));
    end
    if (last_b[63:62] == STEP_LENGTHEN) begin
      if (next_a[41:40] != quarter) begin
        check_error($sformatf("channel %0d lengthen step at count %0d closed the value, quarter %0d to %0d",
                              channel, last_a[39:36], quarter, next_a[41:40]));
      end
      if (next_b[63:62] != 2'd0 || next_b[36:30] != 7'd0 || next_b[56:55] != 2'd0) begin
        check_error($sformatf("channel %0d word B %016x after a lengthen step holds a dump", channel, next_b));
      end
    end else if (next_a[41:40] != quarter + 2'd1) begin
      check_error($sformatf("channel %0d quarter %0d to %0d, the value must close", channel, quarter,
                            next_a[41:40]));
    end
  endtask

  // Run the same samples at D 1 and then D 0, and require equal soft symbols and state words
  task automatic run_decimation_check();
    int lengthen_steps;
    int lengthen_cases;
    lengthen_steps = 0;
    lengthen_cases = 0;
    loop_gains = 16'h4017;
    fill_check_buffer();
    $display("tracker_tb: DECIMATION 0 against 1, LOOP_GAINS %04x, %0d channels, %0d frames",
             loop_gains, CHECK_CHANNELS, CHECK_FRAMES);

    for (int pass = 0; pass < 2; pass++) begin
      check_pass = pass;
      decimation = pass == 0 ? 4'd1 : 4'd0;
      frame = 0;

      // Reset and start the channels at spread pointers and small offsets
      rst_n = 1'b0;
      active = '0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      repeat (4) @(negedge clk);
      init_write({27'd0, 5'd0, 16'h0000, 5'd0, 11'd0});
      init_write({27'd0, 5'd1, 16'h0040, 5'd0, 11'd517});
      init_write({27'd0, 5'd2, 16'hFFA0, 5'd0, 11'd1031});
      init_write({27'd0, 5'd3, 16'h0100, 5'd0, 11'd1702});
      read_check_words(0);

      for (frame = 0; frame < CHECK_FRAMES; frame++) begin
        int cycle;

        // Run one short frame with every channel active
        frame_wake = 1'b1;
        @(negedge clk);
        frame_wake = 1'b0;
        frame_start = 1'b1;
        frame_cycle = '0;
        active = CHANNELS'((1 << CHECK_CHANNELS) - 1);
        cycle = 0;
        while (cycle < CHECK_FRAME_CYCLES || !tracker_done) begin
          @(negedge clk);
          frame_start = 1'b0;
          cycle++;
          frame_cycle = FRAME_BITS'(cycle);
          if (cycle > 299) begin
            check_error("frame longer than 300 cycles");
            break;
          end
        end
        @(negedge clk);
        frame_cycle = '0;
        read_check_words(frame + 1);

        // Check each update and compare with the first pass
        for (int channel = 0; channel < CHECK_CHANNELS; channel++) begin
          logic [63:0] last_a;
          logic [63:0] last_b;
          logic [63:0] next_a;
          logic [63:0] next_b;
          last_a = check_words[pass][frame][2*channel];
          last_b = check_words[pass][frame][2*channel+1];
          next_a = check_words[pass][frame+1][2*channel];
          next_b = check_words[pass][frame+1][2*channel+1];
          check_update(channel, last_a, last_b, next_a, next_b);
          if (last_b[63:62] == STEP_LENGTHEN) begin
            if (pass == 0) begin
              lengthen_steps++;
            end else if (last_a[39:36] == 4'd0) begin
              lengthen_cases++;
            end
          end
          if (pass == 1 && (next_a != check_words[0][frame+1][2*channel]
                            || next_b != check_words[0][frame+1][2*channel+1])) begin
            check_error($sformatf("channel %0d words A and B %016x %016x, at D 1 %016x %016x", channel,
                                  next_a, next_b, check_words[0][frame+1][2*channel],
                                  check_words[0][frame+1][2*channel+1]));
          end
        end
        if (frame % 400 == 0) begin
          $display("tracker_tb: D %0d frame %0d, %0d symbols, %0d errors", decimation, frame,
                   check_symbol_count[pass], check_errors);
        end
      end
      $display("tracker_tb: D %0d done, %0d symbols, %0d lengthen steps at count 0", decimation,
               check_symbol_count[pass], pass == 0 ? lengthen_steps : lengthen_cases);
    end

    // Totals
    if (check_symbol_count[1] != check_symbol_count[0]) begin
      check_error($sformatf("%0d symbols, at D 1 %0d", check_symbol_count[1], check_symbol_count[0]));
    end
    if (lengthen_steps == 0 || lengthen_cases == 0 || check_symbol_count[0] == 0) begin
      check_error("no lengthen step reached, so the case went untested");
    end
    if (check_errors == 0 && errors == 0) begin
      $display("tracker_tb: PASS, %0d lengthen steps, %0d symbols and %0d state words equal at D 0 and D 1",
               lengthen_steps, check_symbol_count[0], 2 * CHECK_CHANNELS * (CHECK_FRAMES + 1));
    end else begin
      $display("tracker_tb: FAIL, %0d errors, %0d lengthen steps at D 0", check_errors + errors, lengthen_cases);
    end
    $finish;
  endtask

  task automatic run_case();
    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = "build/tracker/case_d2";
    end
    $readmemh({case_path, "/config.hex"}, config_words);
    decimation = config_words[0][3:0];
    loop_gains = config_words[1][15:0];
    frames = config_words[2];
    event_count = config_words[3];
    symbol_count = config_words[4];
    read_count = config_words[5];
    $readmemh({case_path, "/samples.hex"}, samples, 0, frames - 1);
    $readmemh({case_path, "/events.hex"}, events, 0, event_count - 1);
    $readmemh({case_path, "/symbols.hex"}, symbols, 0, symbol_count - 1);
    $readmemh({case_path, "/reads.hex"}, reads, 0, 2 * read_count - 1);
    for (int index = 0; index < BUFFER_DEPTH; index++) begin
      buffer[index] = '0;
    end
    $display("tracker_tb: case %s, D %0d, LOOP_GAINS %04x, %0d frames, %0d symbols, %0d reads",
             case_path, decimation, loop_gains, frames, symbol_count, read_count);

    // Release reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (frame = 0; frame < frames; frame++) begin
      int first_event;
      int cycle;
      logic init_pending;

      // Frame wake and start
      frame_wake = 1'b1;
      @(negedge clk);
      frame_wake = 1'b0;
      frame_start = 1'b1;
      frame_cycle = '0;
      active = active_next;
      buffer[frame % BUFFER_DEPTH] = samples[frame];
      first_event = event_index;
      init_pending = 1'b0;

      // Run the frame cycles, with requests from the events of this frame
      cycle = 0;
      while (cycle < FRAME_LAST_CYCLE || !tracker_done || init_pending) begin
        @(negedge clk);
        frame_start = 1'b0;
        state_read = 1'b0;
        if (init_valid && init_done) begin
          init_valid = 1'b0;
          init_pending = 1'b0;
        end
        cycle++;
        frame_cycle = FRAME_BITS'(cycle);
        for (int index = first_event; index < event_count && events[index][63:44] == frame; index++) begin
          if (events[index][43:40] == EVENT_READ && events[index][15:0] == cycle) begin
            state_address = events[index][39:32];
            state_read = 1'b1;
          end
          if (events[index][43:40] == EVENT_INIT && cycle == INIT_REQUEST_CYCLE) begin
            init_valid = 1'b1;
            init_channel = events[index][36:32];
            init_frequency = events[index][31:16];
            init_pointer = events[index][10:0];
            init_pending = 1'b1;
          end
        end
        if (cycle > 299) begin
          $display("ERROR frame %0d: frame longer than 300 cycles", frame);
          errors++;
          break;
        end
      end
      @(negedge clk);
      frame_cycle = '0;
      state_read = 1'b0;

      // Events after the frame, in list order
      while (event_index < event_count && events[event_index][63:44] == frame) begin
        case (int'(events[event_index][43:40]))
          EVENT_INIT: active_next[events[event_index][36:32]] = 1'b1;
          EVENT_INIT_GAP: begin
            init_write(events[event_index]);
            active_next[events[event_index][36:32]] = 1'b1;
          end
          EVENT_STOP: active_next[events[event_index][36:32]] = 1'b0;
          EVENT_READ_GAP: register_read(events[event_index][39:32]);
          default: ;
        endcase
        event_index++;
      end
      if (frame == 100) begin
        bist_window();
      end
      repeat (3) @(negedge clk);
      if (frame % 500 == 0) begin
        $display("tracker_tb: frame %0d, %0d symbols, %0d reads checked, %0d errors",
                 frame, symbol_index, reads_checked, errors);
      end
    end

    // Totals
    if (symbol_index != symbol_count) begin
      $display("ERROR: %0d symbols, model %0d", symbol_index, symbol_count);
      errors++;
    end
    if (reads_checked != read_count) begin
      $display("ERROR: %0d reads, model %0d", reads_checked, read_count);
      errors++;
    end
    if (errors == 0) begin
      $display("tracker_tb: PASS, %0d symbols and %0d state reads equal the model", symbol_index, reads_checked);
    end else begin
      $display("tracker_tb: FAIL, %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    if ($test$plusargs("decimation_check")) begin
      run_decimation_check();
    end else begin
      run_case();
    end
  end

  // Watchdog
  initial begin
    #200ms;
    $display("tracker_tb: FAIL, watchdog");
    $finish;
  end

endmodule
