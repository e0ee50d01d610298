  // ROTATED DATA
  // The register loads in more cycles in the mutant, and is read only under a valid beat that is no flush.
  always_comb if (gold.u_rotator.rotated_valid && !gold.u_rotator.rotated_flush)
    assert (gold.u_rotator.rotated_data == gate.u_rotator.rotated_data);
