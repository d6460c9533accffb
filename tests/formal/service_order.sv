module service_order #(
  parameter CONTEXT = 0
) (
  input       clk,
  input       rst,
  input [7:0] request,
  input [7:0] taken,
  input [2:0] last
);

  localparam [2:0] SELF = CONTEXT;

  // a wait ends when the context is taken, when its request drops or at a
  // reset, which also returns the arbiter's pointer to context 7
  wire waiting = ~rst & request[SELF];
  wire other = (taken != 8'd0) & ~taken[SELF];

  // other contexts taken in earlier cycles of the wait, empty at power-up
  // as after the reset that the first cycle holds
  reg [7:0] seen = 8'd0;
  reg [3:0] takes = 4'd0;

  always @(posedge clk)
    if (!waiting || taken[SELF]) begin
      seen <= 8'd0;
      takes <= 4'd0;
    end else begin
      seen <= seen | taken;
      takes <= takes + {3'd0, other};
    end

  // order
  always @(*) begin
    assert ((taken & (taken - 8'd1)) == 8'd0);
    if (waiting) begin
      assert ((taken & seen) == 8'd0);
      assert ({1'b0, takes} + {4'd0, other} <= 5'd7);
    end
  end

`ifndef ORDER_ONLY
  // steps from a context forward to this one, 8 from this one itself
  function automatic [3:0] distance(input [2:0] index);
    distance = (index == SELF) ? 4'd8 : {1'b0, SELF - index};
  endfunction

  function automatic [3:0] ones(input [7:0] bits);
    integer bit_index;
    ones = 4'd0;
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
      ones = ones + {3'd0, bits[bit_index]};
  endfunction

  // induction invariant: the contexts taken in the wait lie behind the
  // pointer, which is the last of them
  integer index;

  always @(*) begin
    assert (!seen[SELF]);
    assert (takes == ones(seen));
    if (seen != 8'd0) begin
      assert (seen[last]);
      for (index = 0; index < 8; index = index + 1)
        if (seen[index])
          assert (distance(index[2:0]) >= distance(last));
    end
  end
`endif

endmodule
