// Sample capture and crossing
module dongola_sample_if (
  input  logic samp_clock,
  input  logic samp_rst_n,
  input  logic clk,
  input  logic rst_n,
  input  logic frame_rst_n,
  input  logic test_mode,
  input  logic samp_strobe,
  input  logic [11:0] samp_i,
  input  logic [11:0] samp_q,
  input  logic frame_busy,
  input  logic bist_hold,
  output logic frame_wake,
  output logic frame_start,
  output logic [23:0] sample_word,
  output logic strobe_drop
);

  logic acknowledge;
  logic acknowledge_synced;
  logic request;
  logic request_synced;
  logic capture;
  logic capture_clk;
  logic [23:0] held_word;
  logic arrival;
  logic word_clk;

  // Return the acknowledge to the sample clock
  dongola_sync u_acknowledge_sync (
    .clk(samp_clock),
    .rst_n(samp_rst_n),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  // Capture only an acknowledged slot
  assign capture = samp_strobe && (request == acknowledge_synced);

  dongola_clock_gate u_capture_gate (
    .clk(samp_clock),
    .enable(capture),
    .test_enable(test_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      held_word <= '0;
      request <= 1'b0;
    end else begin
      held_word <= {samp_i, samp_q};
      request <= !request;
    end
  end

  // Bring the request into the core clock
  dongola_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_synced)
  );

  // Start a frame or drop the sample
  assign arrival = request_synced != acknowledge;
  assign frame_wake = arrival && !frame_busy && !bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      strobe_drop <= 1'b0;
    end else begin
      acknowledge <= request_synced;
      strobe_drop <= arrival && !frame_wake;
    end
  end

  // Start the frame under the frame logic's own reset
  // frame_wake has already set frame_busy and the detector's running flag, so a sample-interface reset arriving on
  // that edge must not take frame_start or the sample away, or the frame never ends.
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= frame_wake;
    end
  end

  // Load the held word, which is stable once the request is seen
  dongola_clock_gate u_word_gate (
    .clk(clk),
    .enable(frame_wake),
    .test_enable(test_mode),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      sample_word <= '0;
    end else begin
      sample_word <= held_word;
    end
  end

endmodule
