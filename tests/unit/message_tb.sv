// Message port unit bench
`timescale 1ns / 1ps

module message_tb;
  import dongola_pkg::*;

  localparam real CLK_HALF = 4.255;
  localparam real CLK_PERIOD = 2.0 * CLK_HALF;
  localparam real MSG_PERIOD = 4.0 * CLK_PERIOD;
  localparam int HEADER_BYTES = 8;
  localparam int DATA_BYTES = 5;

  typedef enum int {READY_HIGH, READY_BLIP, READY_LOW, READY_RANDOM} ready_mode_t;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic datapath_reset_request = 1'b0;
  logic core_rst_n;
  logic datapath_rst_n;
  logic msg_clock;
  logic msg_rst_n;
  logic unused_sample_rst_n;
  logic unused_samp_clock;
  logic unused_samp_rst_n;
  logic unused_spi_clock;
  logic unused_miso_clock;
  logic unused_spi_core_rst_n;

  logic header_valid = 1'b0;
  logic [CHANNEL_BITS-1:0] header_channel = '0;
  logic [BIN_BITS-1:0] header_bin = '0;
  logic [SECONDS_BITS-1:0] header_seconds = '0;
  logic [SECOND_SAMPLES_BITS-1:0] header_samples = '0;
  logic header_ready;
  logic data_valid = 1'b0;
  logic [CHANNEL_BITS-1:0] data_channel = '0;
  logic [31:0] data_word = '0;
  logic data_ready;
  logic end_valid = 1'b0;
  logic [CHANNEL_BITS-1:0] end_channel = '0;
  logic end_no_sync = 1'b0;
  logic end_ready;
  logic release_valid;
  logic [CHANNEL_BITS-1:0] release_channel;
  logic header_event;
  logic trailer_event;
  logic chunk_drop;
  logic [7:0] msg_data;
  logic msg_valid;
  logic msg_ready = 1'b0;

  // Source queues, one entry a chunk
  logic [49:0] header_queue[$];
  logic [36:0] data_queue[$];
  logic [5:0] end_queue[$];

  // Scoreboard
  logic [7:0] expected[CHANNELS][$];
  int header_taken[CHANNELS];
  int data_taken[CHANNELS];
  int end_taken[CHANNELS];
  bit busy[CHANNELS];
  bit pending_drop[CHANNELS];
  bit pending_no_sync[CHANNELS];
  int errors = 0;
  int bytes_received = 0;
  int chunks_received = 0;
  int headers_queued = 0;
  int words_queued = 0;
  int drops = 0;
  int trailers = 0;
  int previous_used = 0;
  bit check_release_order = 1'b0;
  int last_release = 0;
  ready_mode_t ready_mode = READY_HIGH;
  int blip_count = 0;

  // Receiver parse state
  int chunk_left = 0;
  int chunk_channel = 0;

  // Reset edge times
  realtime msg_rise_time = 0.0;
  realtime datapath_fall_time = 0.0;
  realtime msg_reset_time = 0.0;
  realtime msg_release_time = 0.0;
  int bytes_at_msg_reset = 0;

  always #(CLK_HALF) clk = !clk;

  dongola_clkrst u_clkrst (
    .clk(clk),
    .rst_n(rst_n),
    .samp_clk(1'b0),
    .spi_sclk(1'b0),
    .test_mode(test_mode),
    .datapath_reset_request(datapath_reset_request),
    .sample_reset_request(1'b0),
    .bist_reset_request(1'b0),
    .core_rst_n(core_rst_n),
    .datapath_rst_n(datapath_rst_n),
    .sample_rst_n(unused_sample_rst_n),
    .samp_clock(unused_samp_clock),
    .samp_rst_n(unused_samp_rst_n),
    .spi_clock(unused_spi_clock),
    .miso_clock(unused_miso_clock),
    .spi_core_rst_n(unused_spi_core_rst_n),
    .msg_clock(msg_clock),
    .msg_rst_n(msg_rst_n)
  );

  dongola_message dut (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .test_mode(test_mode),
    .header_valid(header_valid),
    .header_channel(header_channel),
    .header_bin(header_bin),
    .header_seconds(header_seconds),
    .header_samples(header_samples),
    .header_ready(header_ready),
    .data_valid(data_valid),
    .data_channel(data_channel),
    .data_word(data_word),
    .data_ready(data_ready),
    .end_valid(end_valid),
    .end_channel(end_channel),
    .end_no_sync(end_no_sync),
    .end_ready(end_ready),
    .release_valid(release_valid),
    .release_channel(release_channel),
    .header_event(header_event),
    .trailer_event(trailer_event),
    .chunk_drop(chunk_drop),
    .msg_clock(msg_clock),
    .msg_rst_n(msg_rst_n),
    .msg_data(msg_data),
    .msg_valid(msg_valid),
    .msg_ready(msg_ready)
  );

  function automatic void fail(string text);
    $display("FAIL %0t: %s", $time, text);
    errors++;
  endfunction

  function automatic void expect_header(logic [49:0] entry);
    int channel = int'(entry[49:45]);

    expected[channel].push_back({2'd1, 1'b0, entry[49:45]});
    expected[channel].push_back(8'(entry[44:43]));
    expected[channel].push_back(entry[42:35]);
    expected[channel].push_back(entry[34:27]);
    expected[channel].push_back(entry[26:19]);
    expected[channel].push_back(8'(entry[18:16]));
    expected[channel].push_back(entry[15:8]);
    expected[channel].push_back(entry[7:0]);
  endfunction

  // Check handshakes on every clk edge
  always @(posedge clk) begin
    int channel;
    int used;
    int occupancy;

    if (datapath_rst_n) begin
      used = int'(dut.used);
      occupancy = int'(6'(dut.write_pointer - dut.u_output.read_pointer));
      if (used < occupancy || used > occupancy + 1) begin
        fail($sformatf("fill level %0d against %0d in the FIFO", used, occupancy));
      end
      if (used > 32) begin
        fail($sformatf("fill level %0d", used));
      end

      // Header taken or dropped
      if (header_valid && header_ready) begin
        channel = int'(header_channel);
        header_taken[channel]++;
        if (header_event == chunk_drop) begin
          fail("header neither queued nor dropped");
        end
        if (header_event) begin
          expect_header(header_queue[0]);
          headers_queued++;
        end else begin
          pending_drop[channel] = 1'b1;
          drops++;
          if (previous_used + HEADER_BYTES <= 32) begin
            fail($sformatf("header dropped at fill level %0d", previous_used));
          end
        end
        void'(header_queue.pop_front());
      end else if (header_event) begin
        fail("header event without a handshake");
      end

      // Data taken or dropped
      if (data_valid && data_ready) begin
        channel = int'(data_channel);
        data_taken[channel]++;
        if (chunk_drop) begin
          pending_drop[channel] = 1'b1;
          drops++;
          if (previous_used + DATA_BYTES <= 32) begin
            fail($sformatf("data dropped at fill level %0d", previous_used));
          end
        end else begin
          expected[channel].push_back({2'd2, 1'b0, data_channel});
          expected[channel].push_back(data_word[31:24]);
          expected[channel].push_back(data_word[23:16]);
          expected[channel].push_back(data_word[15:8]);
          expected[channel].push_back(data_word[7:0]);
          words_queued++;
        end
        void'(data_queue.pop_front());
      end

      if (chunk_drop && !(header_valid && header_ready) && !(data_valid && data_ready)) begin
        fail("drop without a handshake");
      end

      // End event and release
      if (end_valid && end_ready) begin
        channel = int'(end_channel);
        end_taken[channel]++;
        pending_no_sync[channel] = end_no_sync;
        void'(end_queue.pop_front());
      end

      if (release_valid != trailer_event) begin
        fail("release and trailer event differ");
      end
      if (release_valid) begin
        channel = int'(release_channel);
        if (!busy[channel] || end_taken[channel] == 0) begin
          fail($sformatf("release of idle channel %0d", channel));
        end
        expected[channel].push_back({2'd3, 1'b0, release_channel});
        expected[channel].push_back({6'd0, pending_drop[channel], pending_no_sync[channel]});
        pending_drop[channel] = 1'b0;
        busy[channel] = 1'b0;
        if (check_release_order && channel < last_release) begin
          fail($sformatf("trailer of channel %0d after channel %0d", channel, last_release));
        end
        last_release = channel;
        trailers++;
      end
      previous_used = used;
    end

    // Present the next chunk of each source
    #1;
    header_valid = datapath_rst_n && header_queue.size() > 0;
    if (header_valid) begin
      {header_channel, header_bin, header_seconds, header_samples} = header_queue[0];
    end
    data_valid = datapath_rst_n && data_queue.size() > 0;
    if (data_valid) begin
      {data_channel, data_word} = data_queue[0];
    end
    end_valid = datapath_rst_n && end_queue.size() > 0;
    if (end_valid) begin
      {end_channel, end_no_sync} = end_queue[0];
    end
  end

  // Receive bytes and drive msg_ready late in each msg_clk cycle
  always @(posedge msg_clock) begin
    logic [7:0] byte_value;
    logic [7:0] wanted;

    if (msg_valid && msg_ready) begin
      byte_value = msg_data;
      bytes_received++;
      if (chunk_left == 0) begin
        chunk_channel = int'(byte_value[4:0]);
        case (byte_value[7:6])
          2'd1: chunk_left = HEADER_BYTES;
          2'd2: chunk_left = DATA_BYTES;
          2'd3: chunk_left = 2;
          default: fail($sformatf("bad tag %02x", byte_value));
        endcase
        if (byte_value[5]) begin
          fail($sformatf("bad tag %02x", byte_value));
        end
        chunks_received++;
      end
      if (expected[chunk_channel].size() == 0) begin
        fail($sformatf("unexpected byte %02x on channel %0d", byte_value, chunk_channel));
      end else begin
        wanted = expected[chunk_channel].pop_front();
        if (wanted != byte_value) begin
          fail($sformatf("channel %0d byte %02x, expected %02x", chunk_channel, byte_value, wanted));
        end
      end
      chunk_left--;
    end

    #15;
    case (ready_mode)
      READY_HIGH: msg_ready = 1'b1;
      READY_LOW: msg_ready = 1'b0;
      READY_BLIP: begin
        blip_count++;
        msg_ready = (blip_count % 3) != 0;
      end
      default: msg_ready = ($urandom % 4) != 0;
    endcase
  end

  // Check that the message pins move only with a rising msg_clk edge
  // The chip reset is exempt, because it clears them at once.
  always @(posedge msg_clock) begin
    msg_rise_time = $realtime;
  end

  always @(msg_valid or msg_data) begin
    if (core_rst_n && $realtime != msg_rise_time) begin
      fail($sformatf("msg_valid %0d msg_data %02x changed %.2f ns after a rising msg_clk edge",
                     msg_valid, msg_data, $realtime - msg_rise_time));
    end
  end

  // Record the reset edges
  always @(negedge datapath_rst_n) begin
    datapath_fall_time = $realtime;
  end

  always @(negedge msg_rst_n) begin
    msg_reset_time = $realtime;
    bytes_at_msg_reset = bytes_received;
  end

  always @(posedge msg_rst_n) begin
    msg_release_time = $realtime;
  end

  always @(posedge msg_valid) begin
    if (!msg_rst_n) begin
      fail("msg_valid high in the message reset");
    end
  end

  // One agent a channel acts as the channel manager and decoder would
  int request_words[CHANNELS];
  bit request_no_sync[CHANNELS];
  int request_gap[CHANNELS];
  bit request_start[CHANNELS];

  for (genvar agent = 0; agent < CHANNELS; agent++) begin : g_agent
    int mark;

    initial forever begin
      wait (request_start[agent]);
      request_start[agent] = 1'b0;
      mark = header_taken[agent];
      header_queue.push_back({5'(agent), 10'($urandom), 16'($urandom), 19'($urandom % 384000)});
      wait (header_taken[agent] != mark);
      repeat (request_gap[agent]) @(posedge clk);
      for (int word = 0; word < request_words[agent] && !request_no_sync[agent]; word++) begin
        mark = data_taken[agent];
        data_queue.push_back({5'(agent), 32'($urandom)});
        wait (data_taken[agent] != mark);
      end
      mark = end_taken[agent];
      end_queue.push_back({5'(agent), request_no_sync[agent]});
      wait (end_taken[agent] != mark);
    end
  end

  task automatic burst(int channel, int words, bit no_sync, int gap);
    busy[channel] = 1'b1;
    request_words[channel] = words;
    request_no_sync[channel] = no_sync;
    request_gap[channel] = gap;
    request_start[channel] = 1'b1;
  endtask

  task automatic wait_drained(int limit);
    int cycles = 0;
    bit any_busy;

    do begin
      @(posedge clk);
      cycles++;
      any_busy = 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        any_busy |= busy[channel];
      end
    end while ((any_busy || msg_valid || dut.used != 0) && cycles < limit);
    repeat (20) @(posedge clk);
    if (cycles >= limit) begin
      fail("FIFO did not drain");
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (expected[channel].size() != 0) begin
        fail($sformatf("channel %0d is missing %0d bytes", channel, expected[channel].size()));
        expected[channel].delete();
      end
    end
  endtask

  task automatic datapath_reset(int phase, bit taking);
    string receiver = "ready";
    string name;
    int bytes_before;
    int bytes_at_request;
    int phase_seen;
    realtime clear_time;
    real periods;

    if (!taking) begin
      receiver = "stalled";
    end
    name = $sformatf("reset phase %0d, receiver %s", phase, receiver);
    $display("message_tb: datapath reset %0d clk cycles after a msg_clk edge, receiver %s", phase, receiver);

    // Queue a burst, then let three bytes out
    ready_mode = READY_LOW;
    burst(3, 3, 1'b0, 0);
    wait (!busy[3]);
    bytes_before = bytes_received;
    ready_mode = READY_HIGH;
    wait (bytes_received == bytes_before + 3);
    if (!taking) begin
      ready_mode = READY_LOW;
    end

    // Request the reset so that datapath_rst_n falls phase clk cycles after a msg_clk edge
    @(posedge msg_clock);
    repeat (phase + 3) @(posedge clk);
    #1;
    bytes_at_request = bytes_received;
    datapath_reset_request = 1'b1;
    @(posedge clk);
    #1;
    datapath_reset_request = 1'b0;
    if (datapath_rst_n) begin
      fail($sformatf("%s: datapath_rst_n did not fall", name));
    end
    phase_seen = $rtoi((datapath_fall_time - msg_rise_time) / CLK_PERIOD + 0.5);
    if (phase_seen != phase) begin
      fail($sformatf("%s: datapath_rst_n fell %0d clk cycles after a msg_clk edge", name, phase_seen));
    end

    // Expect the port cleared at the first msg_clk edge that finds the reset
    // In this zero-delay simulation the msg_clk flop already sees a reset that falls on its own
    // edge, so phase 0 clears in that time step. A netlist would clear one msg_clk period later.
    clear_time = datapath_fall_time + ((4 - phase) % 4) * CLK_PERIOD;
    wait (!msg_rst_n);
    #1;
    if (msg_reset_time < clear_time - 0.01 || msg_reset_time > clear_time + 0.01) begin
      fail($sformatf("%s: msg_rst_n fell %.2f ns after datapath_rst_n, expected %.2f ns", name,
                     msg_reset_time - datapath_fall_time, clear_time - datapath_fall_time));
    end
    if (msg_valid || msg_data != 8'h00) begin
      fail($sformatf("%s: msg_valid %0d msg_data %02x after the message reset", name, msg_valid, msg_data));
    end
    if (bytes_at_msg_reset - bytes_at_request != int'(taking)) begin
      fail($sformatf("%s: %0d bytes taken on the clearing edge", name, bytes_at_msg_reset - bytes_at_request));
    end

    // Drop the cut chunk from the scoreboard
    chunk_left = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expected[channel].delete();
      pending_drop[channel] = 1'b0;
    end
    ready_mode = READY_HIGH;

    // Send a header in the first cycle after the reset
    while (!datapath_rst_n) begin
      @(posedge clk);
    end
    if (dut.used != 0) begin
      fail($sformatf("%s: %0d bytes in the FIFO after the reset", name, dut.used));
    end
    burst(5, 1, 1'b0, 0);
    wait_drained(20000);

    // Check the reset length and the burst that followed
    periods = (msg_release_time - msg_reset_time) / MSG_PERIOD;
    $display("message_tb: msg_rst_n fell %.2f ns after datapath_rst_n and stayed low %.2f msg_clk periods",
             msg_reset_time - datapath_fall_time, periods);
    if (periods < 2.99) begin
      fail($sformatf("%s: msg_rst_n low for %.2f msg_clk periods", name, periods));
    end
    if (bytes_received - bytes_at_msg_reset != HEADER_BYTES + DATA_BYTES + 2) begin
      fail($sformatf("%s: %0d bytes after the reset", name, bytes_received - bytes_at_msg_reset));
    end
    report(name);
  endtask

  task automatic report(string name);
    $display("%s: %0d bytes, %0d chunks, %0d headers, %0d words, %0d trailers, %0d drops, %0d errors",
             name, bytes_received, chunks_received, headers_queued, words_queued, trailers, drops, errors);
  endtask

  initial begin
    int trailers_before;

    // Start from chip reset
    $display("message_tb: reset");
    // Let the reset synchronizers rise first, since two-state flops that
    // start at 0 see no falling reset edge and would keep 0 instead of their reset value.
    repeat (4) @(posedge clk);
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    wait (datapath_rst_n && msg_rst_n);
    repeat (4) @(posedge clk);

    // Plain traffic with the receiver always ready
    $display("message_tb: plain traffic");
    ready_mode = READY_HIGH;
    for (int channel = 0; channel < 6; channel++) begin
      burst(channel, 2, channel == 4, 40);
      repeat (150) @(posedge clk);
    end
    wait_drained(20000);
    report("plain");

    // One-cycle drops of msg_ready inside chunks
    $display("message_tb: msg_ready drops");
    ready_mode = READY_BLIP;
    for (int channel = 0; channel < 8; channel++) begin
      burst(channel + 8, 3, 1'b0, 3);
      repeat (300) @(posedge clk);
    end
    wait_drained(40000);
    report("ready drops");

    // FIFO full, then trailers wait for room
    $display("message_tb: FIFO full");
    ready_mode = READY_LOW;
    drops = 0;
    trailers_before = trailers;
    for (int channel = 0; channel < 8; channel++) begin
      burst(channel + 16, 2, 1'b0, 0);
    end
    repeat (2000) @(posedge clk);
    if (drops == 0 || trailers != trailers_before) begin
      fail("no drop or an early release with the FIFO full");
    end
    if (end_queue.size() != 0) begin
      fail("end events were not taken at once");
    end
    if (dut.trailer_pending == '0) begin
      fail("no trailer waiting");
    end
    $display("message_tb: %0d drops, trailers waiting %08x", drops, dut.trailer_pending);
    check_release_order = 1'b1;
    last_release = 0;
    ready_mode = READY_HIGH;
    wait_drained(40000);
    check_release_order = 1'b0;
    report("FIFO full");

    // Random traffic on all channels
    $display("message_tb: random traffic");
    ready_mode = READY_RANDOM;
    for (int round = 0; round < 200; round++) begin
      int number;

      do begin
        number = $urandom % CHANNELS;
        @(posedge clk);
      end while (busy[number]);
      burst(number, $urandom % 4, ($urandom % 8) == 0, $urandom % 40);
      repeat ($urandom % 150) @(posedge clk);
    end
    wait_drained(400000);
    report("random");

    // Datapath reset in mid-chunk, in each phase of the msg_clk divider
    for (int phase = 0; phase < 4; phase++) begin
      datapath_reset(phase, 1'b1);
      datapath_reset(phase, 1'b0);
    end

    if (errors == 0) begin
      $display("message_tb: PASS");
    end else begin
      $display("message_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("message_tb: FAIL, watchdog");
    $finish;
  end

endmodule
