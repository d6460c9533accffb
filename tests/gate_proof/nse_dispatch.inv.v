
  // proof only: the choice is the next choice of the occupancy (the reset
  // value, context 0, is the choice of an empty occupancy)
  wire gate_proof_invariant = (choice == next_choice(busy_q));
