// Clocks, resets and test muxes
module dongola_clkrst (
  input  logic clk,
  input  logic rst_n,
  input  logic samp_clk,
  input  logic spi_sclk,
  input  logic test_mode,
  input  logic datapath_reset_request,
  input  logic sample_reset_request,
  input  logic bist_reset_request,
  output logic core_rst_n,
  output logic datapath_rst_n,
  output logic sample_rst_n,
  output logic samp_clock,
  output logic samp_rst_n,
  output logic spi_clock,
  output logic miso_clock,
  output logic spi_core_rst_n,
  output logic msg_clock,
  output logic msg_rst_n
);

  logic datapath_release_n;
  logic sample_release_n;
  logic msg_divided_clk;
  logic msg_buffered_clk;

  // Core reset
  dongola_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_n)
  );

  // The SPI crossing flags take the core reset as an asynchronous reset in the
  // sclk domain. A synchronizer there would release only inside the next frame.
  assign spi_core_rst_n = core_rst_n;

  // Datapath reset
  dongola_clkrst_stretch u_datapath_stretch (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(datapath_reset_request || bist_reset_request),
    .release_n(datapath_release_n)
  );

  assign datapath_rst_n = test_mode ? rst_n : datapath_release_n;

  // Sample interface reset, clk side
  dongola_clkrst_stretch u_sample_stretch (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(sample_reset_request),
    .release_n(sample_release_n)
  );

  assign sample_rst_n = test_mode ? rst_n : sample_release_n;

  // Sample clock and its reset
  dongola_clock_mux u_samp_clock_mux (
    .clk0(samp_clk),
    .clk1(clk),
    .select(test_mode),
    .selected_clk(samp_clock)
  );

  dongola_reset_sync u_samp_reset_sync (
    .clk(samp_clock),
    .rst_n(sample_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(samp_rst_n)
  );

  // SPI clock
  dongola_clock_mux u_spi_clock_mux (
    .clk0(spi_sclk),
    .clk1(clk),
    .select(test_mode),
    .selected_clk(spi_clock)
  );

  // Give the spi_miso flop a mux of its own
  // The port keeps about 2 ns for its clock path, which the SPI clock tree would use up.
  dongola_clock_mux u_miso_clock_mux (
    .clk0(spi_sclk),
    .clk1(clk),
    .select(test_mode),
    .selected_clk(miso_clock)
  );

  // Message clock at a quarter of clk
  dongola_clkrst_divider u_msg_divider (
    .clk(clk),
    .rst_n(core_rst_n),
    .divided_clk(msg_divided_clk)
  );

  dongola_clock_buffer u_msg_clock_buffer (
    .clk(msg_divided_clk),
    .buffered_clk(msg_buffered_clk)
  );

  dongola_clock_mux u_msg_clock_mux (
    .clk0(msg_buffered_clk),
    .clk1(clk),
    .select(test_mode),
    .selected_clk(msg_clock)
  );

  // Take the datapath reset on a msg_clk edge
  // The datapath reset starts on any clk edge of the divider's four, and the
  // message pins may change only just after a rising msg_clk edge.
  logic msg_datapath_n;
  logic msg_reset_n;

  always_ff @(posedge msg_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      msg_datapath_n <= 1'b0;
    end else begin
      msg_datapath_n <= datapath_rst_n;
    end
  end

  assign msg_reset_n = test_mode ? rst_n : msg_datapath_n;

  dongola_reset_sync u_msg_reset_sync (
    .clk(msg_clock),
    .rst_n(msg_reset_n),
    .test_mode(test_mode),
    .sync_rst_n(msg_rst_n)
  );

endmodule
