
  // proof only: the summary registers are all clear unless a summary went out
  // in the cycle before (query_done_q), so holding them while their gate is
  // shut keeps the values that B0 loads
  wire gate_proof_invariant = query_done_q |
                              ((ctx_done_q == 8'd0) & ~cap_q & ~error_bound_q & ~error_overflow_q);
