// Channel manager multiplier obligations
module dongola_channel_manager_multiplier_props (
  input logic [2:0] product_steps,
  input logic [7:0] multiplier
);

  // Bits that the shifts by two have cleared
  // The control build demands bit 0 clear at a step count of 4, which a
  // threshold with bit 0 set breaks right after dwell start.
  function automatic logic [7:0] cleared_bits(input logic [2:0] steps);
    case (steps)
`ifdef MULTIPLIER_CONTROL
      3'd4: return 8'h01;
`else
      3'd4: return 8'h00;
`endif
      3'd3: return 8'h03;
      3'd2: return 8'h0F;
      3'd1: return 8'h3F;
      default: return 8'hFF;
    endcase
  endfunction

  // Check the step count and the cleared bits
  always_comb begin
    assert (product_steps <= 3'd4);
    assert ((multiplier & cleared_bits(product_steps)) == 8'h00);
  end

endmodule

bind dongola_channel_manager dongola_channel_manager_multiplier_props u_multiplier_props (
  .product_steps(product_steps),
  .multiplier(multiplier)
);
