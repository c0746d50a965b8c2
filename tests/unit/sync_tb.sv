// Decoder sync search reset unit bench
module sync_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] SYNC_WORD = 16'hB5E3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int errors = 0;
  always #4.255 clk = ~clk;

  logic symbol_valid = 1'b0;
  logic [4:0] symbol_channel = '0;
  logic [2:0] symbol_soft = '0;
  logic assign_valid = 1'b0;
  logic [4:0] assign_channel = '0;
  logic push_valid;
  logic [20:0] push_entry;
  logic busy;

  dongola_decoder_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .symbol_valid(symbol_valid),
    .symbol_channel(symbol_channel),
    .symbol_soft(symbol_soft),
    .assign_valid(assign_valid),
    .assign_channel(assign_channel),
    .message_words(6'd1),
    .sync_timeout(12'd1),
    .sync_word(SYNC_WORD),
    .fifo_full(1'b0),
    .push_valid(push_valid),
    .push_entry(push_entry),
    .busy(busy)
  );

  // Collect pushes
  int pushes = 0;
  logic [20:0] last_entry;

  always @(posedge clk) begin
    if (push_valid) begin
      pushes++;
      last_entry = push_entry;
    end
  end

  task automatic assign_entry(input int channel);
    assign_valid = 1'b1;
    assign_channel = 5'(channel);
    @(negedge clk);
    assign_valid = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic symbol(input int channel);
    symbol_valid = 1'b1;
    symbol_channel = 5'(channel);
    symbol_soft = 3'd0;
    @(negedge clk);
    symbol_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    $display("sync_tb: reset");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Time out every channel after one symbol, which needs the assignment
    $display("sync_tb: one symbol on each assigned channel");
    for (int channel = 0; channel < 32; channel++) begin
      assign_entry(channel);
      pushes = 0;
      symbol(channel);
      if (pushes != 1 || last_entry !== {1'b1, 15'd0, 5'(channel)}) begin
        errors++;
        $display("  error: channel %0d gave %0d pushes, last %h, expected one time-out", channel, pushes, last_entry);
      end
    end

    $display("sync_tb: symbols on unassigned channels");
    pushes = 0;
    for (int channel = 0; channel < 32; channel++) begin
      symbol(channel);
    end
    if (pushes != 0) begin
      errors++;
      $display("  error: %0d pushes from ended channels", pushes);
    end

    // Leave every entry searching, then reset, so a symbol that arrives before the next assignment is ignored
    $display("sync_tb: reset with every channel searching");
    for (int channel = 0; channel < 32; channel++) begin
      assign_entry(channel);
    end
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    pushes = 0;
    for (int channel = 0; channel < 32; channel++) begin
      symbol(channel);
      if (pushes != 0) begin
        errors++;
        $display("  error: channel %0d pushed %h after reset with no assignment", channel, last_entry);
        pushes = 0;
      end
    end

    if (errors == 0) begin
      $display("sync_tb: PASS");
    end else begin
      $display("sync_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #1ms;
    $display("sync_tb: FAIL, watchdog");
    $finish;
  end

endmodule
