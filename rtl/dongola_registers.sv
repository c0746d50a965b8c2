// Register file
module dongola_registers
  import dongola_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic register_request,
  input  logic register_write,
  input  logic [6:0] register_address,
  input  logic [15:0] register_wdata,
  output logic [15:0] register_rdata,

  input  logic [FRAME_BITS-1:0] frame_hwm,
  output logic hwm_clear,
  input  logic strobe_drop,
  input  logic channel_drop,
  input  logic chunk_drop,
  input  logic header_event,
  input  logic trailer_event,
  input  logic bist_done_event,
  input  logic [CHANNELS-1:0] busy,
  input  logic [5:0] busy_count,
  input  logic [MAGNITUDE_BITS-1:0] noise_floor,
  input  logic [SECONDS_BITS-1:0] time_seconds,
  input  logic [SECOND_SAMPLES_BITS-1:0] time_samples,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_pass,
  input  logic [MEMORIES-1:0] bist_fail,
  input  logic frame_running,
  input  logic state_valid,
  input  logic [63:0] state_data,

  output logic detect_enable,
  output logic track_enable,
  output logic [3:0] dwell_log2,
  output logic [7:0] threshold,
  output logic [5:0] neighbours,
  output logic [3:0] decimation,
  output logic [5:0] message_words,
  output logic [11:0] sync_timeout,
  output logic [15:0] sync_word,
  output logic [15:0] loop_gains,
  output logic datapath_reset_request,
  output logic sample_reset_request,
  output logic bist_start,
  output logic state_read,
  output logic [7:0] state_address,
  output logic irq
);

  // Addresses
  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_IRQ_STATUS = 7'h03;
  localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] ADDRESS_DWELL = 7'h05;
  localparam logic [6:0] ADDRESS_THRESHOLD = 7'h06;
  localparam logic [6:0] ADDRESS_NEIGHBOURS = 7'h07;
  localparam logic [6:0] ADDRESS_DECIMATION = 7'h08;
  localparam logic [6:0] ADDRESS_MESSAGE_WORDS = 7'h09;
  localparam logic [6:0] ADDRESS_SYNC_TIMEOUT = 7'h0A;
  localparam logic [6:0] ADDRESS_SYNC_WORD = 7'h0B;
  localparam logic [6:0] ADDRESS_LOOP_GAINS = 7'h0C;
  localparam logic [6:0] ADDRESS_NOISE_FLOOR = 7'h0E;
  localparam logic [6:0] ADDRESS_FRAME_HWM = 7'h0F;
  localparam logic [6:0] ADDRESS_STROBE_DROPS = 7'h10;
  localparam logic [6:0] ADDRESS_CHANNEL_DROPS = 7'h11;
  localparam logic [6:0] ADDRESS_CHUNK_DROPS = 7'h12;
  localparam logic [6:0] ADDRESS_SECONDS = 7'h13;
  localparam logic [6:0] ADDRESS_TIME_LOW = 7'h14;
  localparam logic [6:0] ADDRESS_TIME_HIGH = 7'h15;
  localparam logic [6:0] ADDRESS_BIST_FAIL = 7'h16;
  localparam logic [6:0] ADDRESS_BUSY_LOW = 7'h17;
  localparam logic [6:0] ADDRESS_BUSY_HIGH = 7'h18;
  localparam logic [6:0] ADDRESS_STATE_ADDRESS = 7'h19;
  localparam logic [6:0] ADDRESS_STATE_DATA0 = 7'h1A;
  localparam logic [6:0] ADDRESS_STATE_DATA1 = 7'h1B;
  localparam logic [6:0] ADDRESS_STATE_DATA2 = 7'h1C;
  localparam logic [6:0] ADDRESS_STATE_DATA3 = 7'h1D;

  // Reset values
  localparam logic [15:0] CHIP_ID = 16'hD06A;
  localparam logic [3:0] DWELL_RESET = 4'hA;
  localparam logic [7:0] THRESHOLD_RESET = 8'h60;
  localparam logic [5:0] NEIGHBOURS_RESET = 6'h08;
  localparam logic [3:0] DECIMATION_RESET = 4'hA;
  localparam logic [5:0] MESSAGE_WORDS_RESET = 6'h08;
  localparam logic [11:0] SYNC_TIMEOUT_RESET = 12'h100;
  localparam logic [15:0] SYNC_WORD_RESET = 16'hEB90;
  localparam logic [15:0] LOOP_GAINS_RESET = 16'h4317;

  localparam int IRQ_BITS = 6;

  logic read_strobe;
  logic write_strobe;
  logic read_clears;
  logic counter_clear;
  logic [IRQ_BITS-1:0] irq_events;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic irq_status_clear;
  logic irq_status_clock;
  logic [15:0] strobe_drops;
  logic [15:0] channel_drops;
  logic [15:0] chunk_drops;
  logic time_copy;
  logic time_clock;
  logic [SECOND_SAMPLES_BITS-1:0] time_copied;
  logic state_clock;
  logic [63:0] state_word;
  logic read_clock;
  logic [15:0] read_value;

  assign read_strobe = register_request && !register_write;
  assign write_strobe = register_request && register_write;

  // Clear a drop counter on its write, and on its read while READ_CLEARS is set
  assign counter_clear = write_strobe || (read_strobe && read_clears);

  // Store control and interrupt enables
  dongola_registers_field #(.WIDTH(3), .RESET(3'b000)) u_control (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(write_strobe && (register_address == ADDRESS_CONTROL)),
    .wdata(register_wdata[2:0]),
    .value({read_clears, track_enable, detect_enable})
  );

  dongola_registers_field #(.WIDTH(IRQ_BITS), .RESET('0)) u_irq_enable (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(write_strobe && (register_address == ADDRESS_IRQ_ENABLE)),
    .wdata(register_wdata[IRQ_BITS-1:0]),
    .value(irq_enable)
  );

  // Store datapath settings
  dongola_registers_field #(.WIDTH(4), .RESET(DWELL_RESET)) u_dwell (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(write_strobe && (register_address == ADDRESS_DWELL)),
    .wdata(register_wdata[3:0]),
    .value(dwell_log2)
  );

  dongola_registers_field #(.WIDTH(8), .RESET(THRESHOLD_RESET)) u_threshold (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(write_strobe && (register_address == ADDRESS_THRESHOLD)),
    .wdata(register_wdata[7:0]),
    .value(threshold)
  );

  dongola_registers_field #(.WIDTH(6), .RESET(NEIGHBOURS_RESET)) u_neighbours (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(write_strobe && (register_address == ADDRESS_NEIGHBOURS)),
    .wdata(register_wdata[5:0]),
    .value(neighbours)
  );

  dongola_registers_field #(.WIDTH(4), .RESET(DECIMATION_RESET)) u_decimation (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(write_strobe && (register_address == ADDRESS_DECIMATION)),
    .wdata(register_wdata[3:0]),
    .value(decimation)
  );

  dongola_registers_field #(.WIDTH(6), .RESET(MESSAGE_WORDS_RESET)) u_message_words (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(write_strobe && (register_address == ADDRESS_MESSAGE_WORDS)),
    .wdata(register_wdata[5:0]),
    .value(message_words)
  );

  dongola_registers_field #(.WIDTH(12), .RESET(SYNC_TIMEOUT_RESET)) u_sync_timeout (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(write_strobe && (register_address == ADDRESS_SYNC_TIMEOUT)),
    .wdata(register_wdata[11:0]),
    .value(sync_timeout)
  );

  dongola_registers_field #(.WIDTH(16), .RESET(SYNC_WORD_RESET)) u_sync_word (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(write_strobe && (register_address == ADDRESS_SYNC_WORD)),
    .wdata(register_wdata),
    .value(sync_word)
  );

  dongola_registers_field #(.WIDTH(16), .RESET(LOOP_GAINS_RESET)) u_loop_gains (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(write_strobe && (register_address == ADDRESS_LOOP_GAINS)),
    .wdata(register_wdata),
    .value(loop_gains)
  );

  dongola_registers_field #(.WIDTH(8), .RESET('0)) u_state_address (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(write_strobe && (register_address == ADDRESS_STATE_ADDRESS)),
    .wdata(register_wdata[7:0]),
    .value(state_address)
  );

  // Send action pulses
  // state_read follows the write by a cycle, when state_address already holds the new word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_reset_request <= 1'b0;
      sample_reset_request <= 1'b0;
      bist_start <= 1'b0;
      hwm_clear <= 1'b0;
      state_read <= 1'b0;
    end else begin
      datapath_reset_request <= write_strobe && (register_address == ADDRESS_CONTROL) && register_wdata[8];
      sample_reset_request <= write_strobe && (register_address == ADDRESS_CONTROL) && register_wdata[9];
      bist_start <= write_strobe && (register_address == ADDRESS_CONTROL) && register_wdata[10];
      hwm_clear <= write_strobe && (register_address == ADDRESS_FRAME_HWM);
      state_read <= write_strobe && (register_address == ADDRESS_STATE_ADDRESS);
    end
  end

  // Set and clear interrupt flags
  // An event in the cycle of a clearing write sets its bit again.
  assign irq_events = {bist_done_event, channel_drop, strobe_drop, chunk_drop, trailer_event, header_event};
  assign irq_status_clear = write_strobe && (register_address == ADDRESS_IRQ_STATUS);

  dongola_clock_gate u_irq_status_gate (
    .clk(clk),
    .enable((|irq_events) || irq_status_clear),
    .test_enable(test_mode),
    .gated_clk(irq_status_clock)
  );

  always_ff @(posedge irq_status_clock or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else if (irq_status_clear) begin
      irq_status <= (irq_status & ~register_wdata[IRQ_BITS-1:0]) | irq_events;
    end else begin
      irq_status <= irq_status | irq_events;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // Count drops
  dongola_registers_counter u_strobe_drops (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .event_pulse(strobe_drop),
    .clear(counter_clear && (register_address == ADDRESS_STROBE_DROPS)),
    .count(strobe_drops)
  );

  dongola_registers_counter u_channel_drops (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .event_pulse(channel_drop),
    .clear(counter_clear && (register_address == ADDRESS_CHANNEL_DROPS)),
    .count(channel_drops)
  );

  dongola_registers_counter u_chunk_drops (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .event_pulse(chunk_drop),
    .clear(counter_clear && (register_address == ADDRESS_CHUNK_DROPS)),
    .count(chunk_drops)
  );

  // Copy the sample count on a SECONDS read
  assign time_copy = read_strobe && (register_address == ADDRESS_SECONDS);

  dongola_clock_gate u_time_gate (
    .clk(clk),
    .enable(time_copy),
    .test_enable(test_mode),
    .gated_clk(time_clock)
  );

  always_ff @(posedge time_clock or negedge rst_n) begin
    if (!rst_n) begin
      time_copied <= '0;
    end else begin
      time_copied <= time_samples;
    end
  end

  // Keep the channel-state word
  dongola_clock_gate u_state_gate (
    .clk(clk),
    .enable(state_valid),
    .test_enable(test_mode),
    .gated_clk(state_clock)
  );

  always_ff @(posedge state_clock or negedge rst_n) begin
    if (!rst_n) begin
      state_word <= '0;
    end else begin
      state_word <= state_data;
    end
  end

  // Select read data
  always_comb begin
    read_value = '0;
    case (register_address)
      ADDRESS_ID: read_value = CHIP_ID;
      ADDRESS_CONTROL: read_value = 16'({read_clears, track_enable, detect_enable});
      ADDRESS_STATUS: read_value = {2'd0, busy_count, 4'd0, frame_running, bist_pass, bist_done, bist_busy};
      ADDRESS_IRQ_STATUS: read_value = 16'(irq_status);
      ADDRESS_IRQ_ENABLE: read_value = 16'(irq_enable);
      ADDRESS_DWELL: read_value = 16'(dwell_log2);
      ADDRESS_THRESHOLD: read_value = 16'(threshold);
      ADDRESS_NEIGHBOURS: read_value = 16'(neighbours);
      ADDRESS_DECIMATION: read_value = 16'(decimation);
      ADDRESS_MESSAGE_WORDS: read_value = 16'(message_words);
      ADDRESS_SYNC_TIMEOUT: read_value = 16'(sync_timeout);
      ADDRESS_SYNC_WORD: read_value = sync_word;
      ADDRESS_LOOP_GAINS: read_value = loop_gains;
      ADDRESS_NOISE_FLOOR: read_value = noise_floor;
      ADDRESS_FRAME_HWM: read_value = 16'(frame_hwm);
      ADDRESS_STROBE_DROPS: read_value = strobe_drops;
      ADDRESS_CHANNEL_DROPS: read_value = channel_drops;
      ADDRESS_CHUNK_DROPS: read_value = chunk_drops;
      ADDRESS_SECONDS: read_value = time_seconds;
      ADDRESS_TIME_LOW: read_value = time_copied[15:0];
      ADDRESS_TIME_HIGH: read_value = 16'(time_copied[SECOND_SAMPLES_BITS-1:16]);
      ADDRESS_BIST_FAIL: read_value = 16'(bist_fail);
      ADDRESS_BUSY_LOW: read_value = busy[15:0];
      ADDRESS_BUSY_HIGH: read_value = busy[31:16];
      ADDRESS_STATE_ADDRESS: read_value = 16'(state_address);
      ADDRESS_STATE_DATA0: read_value = state_word[15:0];
      ADDRESS_STATE_DATA1: read_value = state_word[31:16];
      ADDRESS_STATE_DATA2: read_value = state_word[47:32];
      ADDRESS_STATE_DATA3: read_value = state_word[63:48];
      default: read_value = '0;
    endcase
  end

  // Hold read data for SPI
  dongola_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_strobe),
    .test_enable(test_mode),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      register_rdata <= '0;
    end else begin
      register_rdata <= read_value;
    end
  end

endmodule
