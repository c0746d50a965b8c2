// Dongola core
module dongola_core
  import dongola_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pps,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic samp_clk,
  input  logic samp_strobe,
  input  logic [11:0] samp_i,
  input  logic [11:0] samp_q,
  output logic msg_clk,
  output logic [7:0] msg_data,
  output logic msg_valid,
  input  logic msg_ready,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output logic irq
);

  // Clocks and resets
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

  // Frame
  logic frame_wake;
  logic frame_start;
  logic [23:0] sample_word;
  logic frame_busy;
  logic [FRAME_BITS-1:0] frame_cycle;
  logic [BUFFER_BITS-1:0] frame_wptr;
  logic [23:0] detector_sample;
  logic tracker_read;
  logic [BUFFER_BITS-1:0] tracker_address;
  logic [23:0] tracker_sample;
  logic detector_done;
  logic tracker_done;
  logic [FRAME_BITS-1:0] frame_hwm;
  logic hwm_clear;
  logic strobe_drop;

  // Detector to channel manager
  logic dwell_start;
  logic dump_valid;
  logic [7:0] dump_index;
  logic [LANES-1:0][BANK_BITS-1:0] dump_i;
  logic [LANES-1:0][BANK_BITS-1:0] dump_q;

  // Time
  logic [SECONDS_BITS-1:0] time_seconds;
  logic [SECOND_SAMPLES_BITS-1:0] time_samples;

  // Channel manager
  logic [CHANNELS-1:0] busy;
  logic [5:0] busy_count;
  logic [MAGNITUDE_BITS-1:0] noise_floor;
  logic channel_drop;
  logic init_valid;
  logic [CHANNEL_BITS-1:0] init_channel;
  logic [15:0] init_frequency;
  logic [BUFFER_BITS-1:0] init_pointer;
  logic init_done;
  logic [CHANNELS-1:0] active;
  logic assign_valid;
  logic [CHANNEL_BITS-1:0] assign_channel;
  logic header_valid;
  logic [CHANNEL_BITS-1:0] header_channel;
  logic [BIN_BITS-1:0] header_bin;
  logic [SECONDS_BITS-1:0] header_seconds;
  logic [SECOND_SAMPLES_BITS-1:0] header_samples;
  logic header_ready;

  // Tracker to decoder
  logic symbol_valid;
  logic [CHANNEL_BITS-1:0] symbol_channel;
  logic [SOFT_BITS-1:0] symbol_soft;

  // Decoder to message port
  logic data_valid;
  logic [CHANNEL_BITS-1:0] data_channel;
  logic [31:0] data_word;
  logic data_ready;
  logic end_valid;
  logic [CHANNEL_BITS-1:0] end_channel;
  logic end_no_sync;
  logic end_ready;
  logic decoder_idle;

  // Message port events
  logic release_valid;
  logic [CHANNEL_BITS-1:0] release_channel;
  logic header_event;
  logic trailer_event;
  logic chunk_drop;

  // Register access
  logic register_request;
  logic register_write;
  logic [6:0] register_address;
  logic [15:0] register_wdata;
  logic [15:0] register_rdata;
  logic state_read;
  logic [7:0] state_address;
  logic state_valid;
  logic [63:0] state_data;

  // Settings
  logic detect_enable;
  logic track_enable;
  logic [3:0] dwell_log2;
  logic [7:0] threshold;
  logic [5:0] neighbours;
  logic [3:0] decimation;
  logic [5:0] message_words;
  logic [11:0] sync_timeout;
  logic [15:0] sync_word;
  logic [15:0] loop_gains;
  logic datapath_reset_request;
  logic sample_reset_request;

  // BIST
  logic bist_start;
  logic bist_hold;
  logic bist_active;
  bist_control_t bist_control;
  logic bist_reset_request;
  logic bist_busy;
  logic bist_done;
  logic bist_pass;
  logic bist_done_event;
  logic [MEMORIES-1:0] collar_fail;
  logic [MEMORIES-1:0] bist_fail;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Forward the message clock
  assign msg_clk = msg_clock;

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

  dongola_sample_if u_sample_if (
    .samp_clock(samp_clock),
    .samp_rst_n(samp_rst_n),
    .clk(clk),
    .rst_n(sample_rst_n),
    .frame_rst_n(datapath_rst_n),
    .test_mode(test_mode),
    .samp_strobe(samp_strobe),
    .samp_i(samp_i),
    .samp_q(samp_q),
    .frame_busy(frame_busy),
    .bist_hold(bist_hold),
    .frame_wake(frame_wake),
    .frame_start(frame_start),
    .sample_word(sample_word),
    .strobe_drop(strobe_drop)
  );

  dongola_sample_buffer u_sample_buffer (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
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
    .bist_fail(collar_fail[3:0])
  );

  dongola_detector u_detector (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .test_mode(test_mode),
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
    .bist_fail(collar_fail[7:4])
  );

  dongola_timebase u_timebase (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .pps(pps),
    .frame_wake(frame_wake),
    .frame_start(frame_start),
    .time_seconds(time_seconds),
    .time_samples(time_samples)
  );

  dongola_channel_manager u_channel_manager (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .test_mode(test_mode),
    .frame_wake(frame_wake),
    .frame_wptr(frame_wptr),
    .time_seconds(time_seconds),
    .time_samples(time_samples),
    .track_enable(track_enable),
    .threshold(threshold),
    .neighbours(neighbours),
    .busy(busy),
    .busy_count(busy_count),
    .noise_floor(noise_floor),
    .channel_drop(channel_drop),
    .dwell_start(dwell_start),
    .dump_valid(dump_valid),
    .dump_index(dump_index),
    .dump_i(dump_i),
    .dump_q(dump_q),
    .header_valid(header_valid),
    .header_channel(header_channel),
    .header_bin(header_bin),
    .header_seconds(header_seconds),
    .header_samples(header_samples),
    .header_ready(header_ready),
    .assign_valid(assign_valid),
    .assign_channel(assign_channel),
    .end_valid(end_valid),
    .end_channel(end_channel),
    .end_ready(end_ready),
    .init_valid(init_valid),
    .init_channel(init_channel),
    .init_frequency(init_frequency),
    .init_pointer(init_pointer),
    .init_done(init_done),
    .active(active),
    .release_valid(release_valid),
    .release_channel(release_channel)
  );

  dongola_tracker u_tracker (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .test_mode(test_mode),
    .frame_wake(frame_wake),
    .frame_start(frame_start),
    .frame_cycle(frame_cycle),
    .active(active),
    .decimation(decimation),
    .loop_gains(loop_gains),
    .init_valid(init_valid),
    .init_channel(init_channel),
    .init_frequency(init_frequency),
    .init_pointer(init_pointer),
    .init_done(init_done),
    .tracker_read(tracker_read),
    .tracker_address(tracker_address),
    .tracker_sample(tracker_sample),
    .tracker_done(tracker_done),
    .symbol_valid(symbol_valid),
    .symbol_channel(symbol_channel),
    .symbol_soft(symbol_soft),
    .state_read(state_read),
    .state_address(state_address),
    .state_valid(state_valid),
    .state_data(state_data),
    .bist_active(bist_active),
    .bist_control(bist_control),
    .bist_fail(collar_fail[8])
  );

  dongola_decoder u_decoder (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .test_mode(test_mode),
    .symbol_valid(symbol_valid),
    .symbol_channel(symbol_channel),
    .symbol_soft(symbol_soft),
    .assign_valid(assign_valid),
    .assign_channel(assign_channel),
    .message_words(message_words),
    .sync_timeout(sync_timeout),
    .sync_word(sync_word),
    .data_valid(data_valid),
    .data_channel(data_channel),
    .data_word(data_word),
    .data_ready(data_ready),
    .end_valid(end_valid),
    .end_channel(end_channel),
    .end_no_sync(end_no_sync),
    .end_ready(end_ready),
    .decoder_idle(decoder_idle),
    .bist_active(bist_active),
    .bist_control(bist_control),
    .bist_fail(collar_fail[13:9])
  );

  dongola_message u_message (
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

  dongola_spi u_spi (
    .spi_clock(spi_clock),
    .miso_clock(miso_clock),
    .spi_core_rst_n(spi_core_rst_n),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .register_request(register_request),
    .register_write(register_write),
    .register_address(register_address),
    .register_wdata(register_wdata),
    .register_rdata(register_rdata)
  );

  dongola_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .register_request(register_request),
    .register_write(register_write),
    .register_address(register_address),
    .register_wdata(register_wdata),
    .register_rdata(register_rdata),
    .frame_hwm(frame_hwm),
    .hwm_clear(hwm_clear),
    .strobe_drop(strobe_drop),
    .channel_drop(channel_drop),
    .chunk_drop(chunk_drop),
    .header_event(header_event),
    .trailer_event(trailer_event),
    .bist_done_event(bist_done_event),
    .busy(busy),
    .busy_count(busy_count),
    .noise_floor(noise_floor),
    .time_seconds(time_seconds),
    .time_samples(time_samples),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail),
    .frame_running(frame_busy),
    .state_valid(state_valid),
    .state_data(state_data),
    .detect_enable(detect_enable),
    .track_enable(track_enable),
    .dwell_log2(dwell_log2),
    .threshold(threshold),
    .neighbours(neighbours),
    .decimation(decimation),
    .message_words(message_words),
    .sync_timeout(sync_timeout),
    .sync_word(sync_word),
    .loop_gains(loop_gains),
    .datapath_reset_request(datapath_reset_request),
    .sample_reset_request(sample_reset_request),
    .bist_start(bist_start),
    .state_read(state_read),
    .state_address(state_address),
    .irq(irq)
  );

  dongola_bist u_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bist_start(bist_start),
    .frame_busy(frame_busy),
    .decoder_idle(decoder_idle),
    .collar_fail(collar_fail),
    .bist_hold(bist_hold),
    .bist_active(bist_active),
    .bist_control(bist_control),
    .bist_reset_request(bist_reset_request),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail),
    .bist_done_event(bist_done_event)
  );

endmodule
