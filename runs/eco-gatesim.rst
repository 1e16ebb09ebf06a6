ECO testbench on the netlists
=============================

The reworked ECO testbench (twelve runs, ports only) had passed sign-off's design and bench checks
on RTL, but its gate-level, mutant and power runs had not been made. They were run on the ECO'd
slice of run E2 with the patched sources of commit ``9ae4cb2``::

  signoff run signoff/voq_slice_eco.toml -D eco=... -D frozen=... --only gatesim,mutants,power

Mutants and power passed (power 65.6 mW). Gate-level simulation failed the parity run on both
netlists, for every seed::

  FAIL  gatesim      22 of 24 items passed, 933 s
          fail synth/test=parity: fails from seed1, seed2, seed3: BENCH FAIL: 91 errors in test parity,
          after: BENCH ERROR cycle 1756: no next-pointer write seen for slice 1

Cause
-----

The parity run learns each slice's delay from a cell at the ports to the write of its next pointer
once, from the first write that the macro model logs for that slice. A netlist starts from a random
state, and in the first edges of ``rst_n`` some slices wrote the macro before the synchronous reset
took hold. The run then took that write as the first link, the delay came out negative, and every
later link of those slices failed. RTL starts from zeros and never showed it.

Fix
---

The testbench drops the writes that the model logs while ``rst_n`` is low. No check was removed:
a write in reset carries no cell, and the design is not required to hold the macro's write
enable low before its reset has been applied.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (9ae4cb2)
     - After (22d8fa1)
   * - sign-off gatesim on voq_slice_eco
     - 22 of 24, parity fails on both netlists
     - 24 of 24, 603 s
   * - make eco-bench (RTL)
     - 12 of 12
     - 12 of 12

A first ``make signoff`` with the ECO, on a clean clone of ``ca29b6b``, stopped after 18 minutes
at ``make eco-top``, which had not run as a make target before. Its log check stopped on a known
warning of the top's ECO stage, which reads the shift SDC before it defines the shift scenes
(STA-3373). The log check now lists that warning as known, and ``make eco-layouts`` then built the
ECO'd top to GDS in 109 s.
