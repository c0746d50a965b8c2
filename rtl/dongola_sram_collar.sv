// Memory read register and BIST collar
module dongola_sram_collar
  import dongola_pkg::*;
#(
  parameter int WIDTH = 32,
  parameter int ADDRESS_BITS = 9
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic read,
  input  logic access,
  input  logic port_error,
  input  logic [WIDTH-1:0] dout,
  output logic [WIDTH-1:0] rdata,
  input  bist_control_t bist_control,
  output logic bist_select,
  output logic bist_read,
  output logic [ADDRESS_BITS-1:0] bist_address,
  output logic [WIDTH-1:0] bist_data,
  output logic bist_fail
);

  logic in_range;
  logic [1:0] range_history;
  logic read_pending;
  logic read_clk;
  logic enable_last;
  logic access_last;
  logic enable_changed;
  logic changed_last;
  logic mismatch;

  // Drop the upper half of the March on short macros
  assign in_range = ADDRESS_BITS > 8 || !bist_control.address[8];
  assign bist_select = bist_control.select && in_range;
  assign bist_read = bist_select && bist_control.read;
  assign bist_address = bist_control.address[ADDRESS_BITS-1:0];
  assign bist_data = {WIDTH{bist_control.data}};

  // Clock the read register only after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read || bist_read;
    end
  end

  dongola_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(test_mode),
    .gated_clk(read_clk)
  );

  // Register the macro output
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

  // Compare the registered read in BIST
  assign mismatch = bist_control.expect_data ? !(&rdata) : |rdata;
  assign enable_changed = bist_control.enable != enable_last;

  // Reset the range history to in range. On 512-word macros it is then a
  // constant, and synthesis removes it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_history <= '1;
      enable_last <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      range_history <= {range_history[0], in_range};
      enable_last <= bist_control.enable;
      if (bist_control.enable && !enable_last) begin
        bist_fail <= 1'b0;
      end else if (bist_control.check && range_history[1] && mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

  // Check the port rules and the BIST_EN rule
  // The edge checks wait two cycles after reset. The collar resets with its
  // unit's datapath, and BIST_EN with the core, so enable_last can differ from
  // BIST_EN just after a datapath reset in BIST, although the pin never moved.
  logic [1:0] edge_checks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_last <= 1'b0;
      changed_last <= 1'b0;
      edge_checks <= '0;
    end else begin
      access_last <= access || bist_select;
      changed_last <= enable_changed;
      edge_checks <= {edge_checks[0], 1'b1};
      assert (!(edge_checks[1] && enable_changed && (access || bist_select || access_last))) else $error("memory access next to a BIST_EN edge");
      assert (!(edge_checks[1] && changed_last && (access || bist_select))) else $error("memory access after a BIST_EN edge");
      assert (!(bist_control.enable && access)) else $error("functional memory access during BIST");
      assert (!port_error) else $error("write without select, or read and write of one address");
    end
  end

endmodule
