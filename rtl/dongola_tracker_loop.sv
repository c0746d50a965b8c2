// Tracker decimator and loops
module dongola_tracker_loop (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic word_a_load,
  input  logic word_b_load,
  input  logic value_load,
  input  logic [63:0] rdata,
  input  logic [3:0] decimation,
  input  logic [15:0] loop_gains,
  input  logic signed [11:0] product_i,
  input  logic signed [11:0] product_q,
  output logic [63:0] word_a,
  output logic [29:0] accumulators,
  output logic [33:0] loop_fields,
  output logic symbol,
  output logic [3:0] soft_symbol
);

  localparam logic [1:0] VOTE_NONE = 2'd0;
  localparam logic [1:0] VOTE_UP = 2'd1;
  localparam logic [1:0] VOTE_DOWN = 2'd2;
  localparam logic [1:0] VOTE_FAST = 2'd3;
  localparam logic [1:0] STEP_NONE = 2'd0;
  localparam logic [1:0] STEP_SHORTEN = 2'd1;
  localparam logic [1:0] STEP_LENGTHEN = 2'd2;
  localparam logic signed [6:0] VALUE_LIMIT = 7'sd63;

  logic word_a_clk;
  logic word_b_clk;
  logic value_clk;

  // Word A fields
  logic [15:0] phase;
  logic [19:0] frequency;
  logic [3:0] count;
  logic [1:0] quarter;
  logic [3:0] shift;
  logic signed [2:0] votes;

  // Word B fields
  logic dump;
  logic signed [14:0] accumulator_i;
  logic signed [14:0] accumulator_q;
  logic signed [8:0] symbol_sum;
  logic signed [8:0] timing_sum;
  logic signed [4:0] timing;

  // Gains
  logic [3:0] proportional;
  logic [3:0] integral;
  logic [3:0] timing_shift;
  logic [3:0] soft_shift;

  assign proportional = loop_gains[3:0];
  assign integral = loop_gains[7:4];
  assign timing_shift = loop_gains[11:8];
  assign soft_shift = loop_gains[15:12];

  // Stage gates
  dongola_clock_gate u_word_a_gate (
    .clk(clk),
    .enable(word_a_load),
    .test_enable(test_mode),
    .gated_clk(word_a_clk)
  );

  dongola_clock_gate u_word_b_gate (
    .clk(clk),
    .enable(word_b_load),
    .test_enable(test_mode),
    .gated_clk(word_b_clk)
  );

  dongola_clock_gate u_value_gate (
    .clk(clk),
    .enable(value_load),
    .test_enable(test_mode),
    .gated_clk(value_clk)
  );

  // Capture word A
  always_ff @(posedge word_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      frequency <= '0;
      count <= '0;
      quarter <= '0;
      shift <= '0;
      votes <= '0;
    end else begin
      phase <= rdata[15:0];
      frequency <= rdata[35:16];
      count <= rdata[39:36];
      quarter <= rdata[41:40];
      shift <= rdata[45:42];
      votes <= rdata[48:46];
    end
  end

  // Corrections left in word B by the last dump
  logic signed [6:0] carrier_error;
  logic [1:0] vote;
  logic [1:0] step;

  assign carrier_error = rdata[36:30];
  assign vote = rdata[56:55];
  assign step = rdata[63:62];

  // Count samples, moved by one when the timing loop asks
  logic signed [5:0] count_adjusted;
  logic signed [5:0] dump_count;
  logic dump_next;
  logic [3:0] count_next;
  logic [1:0] quarter_next;

  always_comb begin
    count_adjusted = signed'({2'b00, count});
    if (step == STEP_SHORTEN) begin
      count_adjusted = count_adjusted + 6'sd1;
    end else if (step == STEP_LENGTHEN) begin
      count_adjusted = count_adjusted - 6'sd1;
    end
  end

  // Take DECIMATION 0 as 1
  assign dump_count = (decimation == 4'd0) ? 6'sd0 : signed'({2'b00, decimation}) - 6'sd1;
  assign dump_next = count_adjusted >= dump_count;
  assign count_next = dump_next ? 4'd0 : 4'(count_adjusted + 6'sd1);
  assign quarter_next = quarter + {1'b0, dump_next};

  // Advance the NCO and apply the last carrier error
  logic [15:0] proportional_term;
  logic [19:0] integral_term;
  logic [15:0] phase_next;
  logic [19:0] frequency_next;

  assign proportional_term = 16'(signed'(carrier_error)) << proportional;
  assign integral_term = 20'(signed'(carrier_error)) << integral;
  assign phase_next = phase + frequency[19:4] + {15'd0, frequency[3]} + proportional_term;
  assign frequency_next = frequency + integral_term;

  // Apply the AGC vote
  logic [3:0] shift_next;
  logic signed [2:0] votes_next;

  always_comb begin
    shift_next = shift;
    votes_next = votes;
    if (vote == VOTE_FAST) begin
      if (shift != 4'd15) begin
        shift_next = shift + 4'd1;
      end
      votes_next = '0;
    end else if (vote == VOTE_UP && shift != 4'd15) begin
      if (votes == 3'sd3) begin
        shift_next = shift + 4'd1;
        votes_next = '0;
      end else begin
        votes_next = votes + 3'sd1;
      end
    end else if (vote == VOTE_DOWN && shift != 4'd0) begin
      if (votes == -3'sd3) begin
        shift_next = shift - 4'd1;
        votes_next = '0;
      end else begin
        votes_next = votes - 3'sd1;
      end
    end
  end

  assign word_a = {15'd0, votes_next, shift_next, quarter_next, count_next, frequency_next, phase_next};

  // Capture word B in update cycle 4. A register read in slot 3 replaces
  // the RAM read data from cycle 5 on, so nothing may use rdata later.
  always_ff @(posedge word_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump <= 1'b0;
      accumulator_i <= '0;
      accumulator_q <= '0;
      symbol_sum <= '0;
      timing_sum <= '0;
      timing <= '0;
    end else begin
      dump <= dump_next;
      accumulator_i <= rdata[14:0];
      accumulator_q <= rdata[29:15];
      symbol_sum <= rdata[45:37];
      timing_sum <= rdata[54:46];
      timing <= rdata[61:57];
    end
  end

  // Integrate with the product rounded to 11 bits
  logic signed [14:0] dumped_i;
  logic signed [14:0] dumped_q;

  assign dumped_i = accumulator_i + 15'(product_i >>> 1) + {14'd0, product_i[0]};
  assign dumped_q = accumulator_q + 15'(product_q >>> 1) + {14'd0, product_q[0]};
  assign accumulators = dump ? '0 : {dumped_q, dumped_i};

  // Normalize the dump by the AGC shift
  logic signed [14:0] shifted_i;
  logic signed [14:0] shifted_q;
  logic signed [6:0] value_i_next;
  logic signed [6:0] value_q_next;
  logic signed [6:0] value_i;
  logic signed [6:0] value_q;

  assign shifted_i = dumped_i >>> shift;
  assign shifted_q = dumped_q >>> shift;
  assign value_i_next = shifted_i > 15'(VALUE_LIMIT) ? VALUE_LIMIT
                      : shifted_i < -15'(VALUE_LIMIT) ? -VALUE_LIMIT
                      : 7'(shifted_i);
  assign value_q_next = shifted_q > 15'(VALUE_LIMIT) ? VALUE_LIMIT
                      : shifted_q < -15'(VALUE_LIMIT) ? -VALUE_LIMIT
                      : 7'(shifted_q);

  always_ff @(posedge value_clk or negedge rst_n) begin
    if (!rst_n) begin
      value_i <= '0;
      value_q <= '0;
    end else begin
      value_i <= value_i_next;
      value_q <= value_q_next;
    end
  end

  // Costas error and AGC vote
  logic signed [6:0] error_next;
  logic [6:0] magnitude_i;
  logic [6:0] magnitude_q;
  logic [1:0] vote_next;

  assign error_next = value_i[6] ? -value_q : value_q;
  assign magnitude_i = value_i[6] ? 7'(-value_i) : 7'(value_i);
  assign magnitude_q = value_q[6] ? 7'(-value_q) : 7'(value_q);

  always_comb begin
    if (magnitude_i >= 7'd63 || magnitude_q >= 7'd63) begin
      vote_next = VOTE_FAST;
    end else if (magnitude_i >= 7'd32 || magnitude_q >= 7'd32) begin
      vote_next = VOTE_UP;
    end else if (magnitude_i < 7'd16 && magnitude_q < 7'd16) begin
      vote_next = VOTE_DOWN;
    end else begin
      vote_next = VOTE_NONE;
    end
  end

  // Symbol and timing sums by quarter
  logic signed [8:0] total;
  logic signed [8:0] difference;
  logic signed [8:0] timing_shifted;
  logic signed [8:0] timing_error;
  logic signed [9:0] timing_total;
  logic signed [4:0] timing_clamped;
  logic signed [4:0] timing_next;
  logic [1:0] step_next;
  logic signed [8:0] symbol_sum_next;
  logic signed [8:0] timing_sum_next;

  assign total = symbol_sum + 9'(value_i);
  assign difference = timing_sum - 9'(value_i);

  // Invert rather than negate the error of a negative symbol, which keeps
  // an adder out of this stage.
  assign timing_shifted = difference >>> timing_shift;
  assign timing_error = timing_shifted ^ {9{total[8]}};
  assign timing_total = 10'(timing) + 10'(timing_error);
  assign timing_clamped = timing_total > 10'sd15 ? 5'sd15
                        : timing_total < -10'sd16 ? -5'sd16
                        : 5'(timing_total);

  always_comb begin
    step_next = STEP_NONE;
    timing_next = timing_clamped;
    if (timing_clamped >= 5'sd8) begin
      step_next = STEP_SHORTEN;
      timing_next = timing_clamped - 5'sd8;
    end else if (timing_clamped <= -5'sd8) begin
      step_next = STEP_LENGTHEN;
      timing_next = timing_clamped + 5'sd8;
    end
  end

  always_comb begin
    case (quarter)
      2'd0: begin
        symbol_sum_next = 9'(value_i);
        timing_sum_next = 9'(value_i);
      end
      2'd1: begin
        symbol_sum_next = total;
        timing_sum_next = timing_sum + 9'(value_i);
      end
      2'd2: begin
        symbol_sum_next = total;
        timing_sum_next = difference;
      end
      default: begin
        symbol_sum_next = '0;
        timing_sum_next = '0;
      end
    endcase
  end

  // Assemble the upper part of word B
  always_comb begin
    if (!dump) begin
      loop_fields = {STEP_NONE, timing, VOTE_NONE, timing_sum, symbol_sum, 7'd0};
    end else if (quarter == 2'd3) begin
      loop_fields = {step_next, timing_next, vote_next, timing_sum_next, symbol_sum_next, error_next};
    end else begin
      loop_fields = {STEP_NONE, timing, vote_next, timing_sum_next, symbol_sum_next, error_next};
    end
  end

  // Scale the symbol into a soft decision
  logic signed [8:0] soft_scaled;
  logic signed [3:0] soft_value;

  assign soft_scaled = total >>> soft_shift;
  assign soft_value = soft_scaled > 9'sd7 ? 4'sd7
                    : soft_scaled < -9'sd8 ? -4'sd8
                    : 4'(soft_scaled);
  assign soft_symbol = {soft_value[3], ~soft_value[2:0]};
  assign symbol = dump && quarter == 2'd3;

endmodule
