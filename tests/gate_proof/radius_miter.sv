// Output-level proof of the radius controller: B0's and C0's controllers on
// the same inputs, from any power-up state of both and a reset in the first
// cycle. The context that a write selects loads the controller's outputs only
// in a write cycle, so the outputs are compared in write cycles, and the
// write strobe and the restart event in every cycle. The module names are
// those that the proof's script gives the two sources.
module gate_proof_radius_miter (
  input          clk,
  input          rst,
  input  [8:0]   window_lo,
  input  [8:0]   window_hi,
  input  [3:0]   restart_cap,
  input  [7:0]   request,
  input  [7:0]   request_init,
  input  [127:0] context_h,
  input  [127:0] context_lower,
  input  [127:0] context_upper,
  input  [7:0]   context_below,
  input  [7:0]   context_above,
  input  [31:0]  context_restarts,
  input  [95:0]  context_count
);

  wire        b_write, c_write;
  wire [2:0]  b_context, c_context;
  wire        b_square_write, c_square_write;
  wire [15:0] b_h, c_h, b_lower, c_lower, b_upper, c_upper;
  wire        b_below, c_below, b_above, c_above;
  wire [3:0]  b_restarts, c_restarts;
  wire [31:0] b_square, c_square;
  wire        b_final, c_final, b_cap, c_cap, b_restart, c_restart;

  // internal registers, made output ports of the two controllers by the
  // proof's script (expose): their equalities strengthen the induction, and
  // are proven with the rest
  wire [2:0]  b_state, c_state, b_selected, c_selected, b_served_last, c_served_last;
  wire        b_init, c_init, b_below_q, c_below_q, b_above_q, c_above_q;
  wire [15:0] b_h_q, c_h_q, b_lower_q, c_lower_q, b_upper_q, c_upper_q, b_candidate, c_candidate;
  wire [3:0]  b_restarts_q, c_restarts_q, b_step, c_step;
  wire [11:0] b_count, c_count;
  wire        b_final_q, c_final_q, b_cap_q, c_cap_q, b_restart_q, c_restart_q, b_square_q, c_square_q;
  wire [32:0] b_product, c_product;

  gate_proof_radius_b0 u_b0 (
    .clk (clk), .rst (rst),
    .window_lo (window_lo), .window_hi (window_hi), .restart_cap (restart_cap),
    .request (request), .request_init (request_init),
    .context_h (context_h), .context_lower (context_lower), .context_upper (context_upper),
    .context_below (context_below), .context_above (context_above),
    .context_restarts (context_restarts), .context_count (context_count),
    .write (b_write), .write_context (b_context), .write_square (b_square_write),
    .h (b_h), .lower (b_lower), .upper (b_upper), .below (b_below), .above (b_above),
    .restarts (b_restarts), .square (b_square), .final_walk (b_final), .cap (b_cap),
    .restart_event (b_restart),
    .state (b_state), .selected (b_selected), .init (b_init), .h_q (b_h_q), .lower_q (b_lower_q),
    .upper_q (b_upper_q), .below_q (b_below_q), .above_q (b_above_q), .restarts_q (b_restarts_q),
    .count (b_count), .candidate (b_candidate), .final_q (b_final_q), .cap_q (b_cap_q), .restart_q
    (b_restart_q), .square_q (b_square_q), .product (b_product), .step (b_step),
    .served_last (b_served_last)
  );

  gate_proof_radius_c0 u_c0 (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .window_lo (window_lo), .window_hi (window_hi), .restart_cap (restart_cap),
    .request (request), .request_init (request_init),
    .context_h (context_h), .context_lower (context_lower), .context_upper (context_upper),
    .context_below (context_below), .context_above (context_above),
    .context_restarts (context_restarts), .context_count (context_count),
    .write (c_write), .write_context (c_context), .write_square (c_square_write),
    .h (c_h), .lower (c_lower), .upper (c_upper), .below (c_below), .above (c_above),
    .restarts (c_restarts), .square (c_square), .final_walk (c_final), .cap (c_cap),
    .restart_event (c_restart),
    .state (c_state), .selected (c_selected), .init (c_init), .h_q (c_h_q), .lower_q (c_lower_q),
    .upper_q (c_upper_q), .below_q (c_below_q), .above_q (c_above_q), .restarts_q (c_restarts_q),
    .count (c_count), .candidate (c_candidate), .final_q (c_final_q), .cap_q (c_cap_q), .restart_q
    (c_restart_q), .square_q (c_square_q), .product (c_product), .step (c_step),
    .served_last (c_served_last)
  );

  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @(*) begin
    if (first)
      assume (rst);
    if (!first) begin
      assert (b_write == c_write);
      assert (b_restart == c_restart);
      assert (b_state == c_state);
      assert (b_served_last == c_served_last);
      // out of idle (3'd0), where C0 holds what B0 reloads, the working
      // registers agree; the candidate in check (3'd2); the flags, the
      // multiplier and its step in multiply (3'd3) and write (3'd4)
      if (b_state != 3'd0) begin
        assert (b_selected == c_selected);
        assert (b_init == c_init);
        assert (b_h_q == c_h_q);
        assert (b_lower_q == c_lower_q);
        assert (b_upper_q == c_upper_q);
        assert (b_below_q == c_below_q);
        assert (b_above_q == c_above_q);
        assert (b_restarts_q == c_restarts_q);
        assert (b_count == c_count);
        assert (b_restart_q == c_restart_q);
        assert (b_square_q == c_square_q);
      end
      if (b_state == 3'd2)
        assert (b_candidate == c_candidate);
      if (b_state == 3'd3 || b_state == 3'd4) begin
        assert (b_final_q == c_final_q);
        assert (b_cap_q == c_cap_q);
        assert (b_product == c_product);
        assert (b_step == c_step);
      end
      if (b_write) begin
        assert (b_context == c_context);
        assert (b_square_write == c_square_write);
        assert (b_h == c_h);
        assert (b_lower == c_lower);
        assert (b_upper == c_upper);
        assert (b_below == c_below);
        assert (b_above == c_above);
        assert (b_restarts == c_restarts);
        assert (b_final == c_final);
        assert (b_cap == c_cap);
        // the square is read only with the square write
        if (b_square_write)
          assert (b_square == c_square);
      end
    end
  end

endmodule
