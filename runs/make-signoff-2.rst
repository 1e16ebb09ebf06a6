Make signoff on a clean clone (second run)
==========================================

Commit ``ab09171`` was cloned into an empty folder with an empty build folder and run as one
command::

  make signoff SIGNOFF_FLAGS=--record

At that commit ``make signoff`` covered the frozen design only (the slice, then the top, then our
own checks). The run took 2 h 54 min (17:56 to 20:50 UTC) and ended with make's exit status
2, because the top did not sign off.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (UTC)
     - Result
   * - slice synthesis to GDS and views
     - 17:56 to 18:08
     - built
   * - top synthesis to GDS
     - 18:08 to 18:15
     - built
   * - slice whole run
     - 18:15 to 19:00
     - SIGNOFF PASS, 28 checks
   * - top whole run
     - 19:00 to 20:36
     - SIGNOFF FAIL: 27 checks pass, record fails, placement and DRC open
   * - own checks
     - 20:36 to 20:50
     - all pass (targets, clock slew at SS, TT and FF, scan shift, four-state, flat timing, M4.W.3 placement)

Verdict lines::

  SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL voq_top (not signed off): 27 passed; failed: record; open: placement, drc; not applicable: frozen, antenna, rebuilt, faults
  pass  flat func SS  setup wns 34.1 ps tns 0.0 ps  hold wns 25.9 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat func FF  setup wns 211.8 ps tns 0.0 ps  hold wns 12.1 ps tns 0.0 ps  0 lines of unconstrained endpoints
  scan shift: all 4 chains passed
  scan shift: all 8 chains passed
  pass  M4.W.3: 24854 of 24854 markers on M4 pins of 81 kit macros inside the slices, 0 elsewhere

The top's record check failed only on its own pending row: the row ``voq_top:record`` said that no
whole run of the fixed top had been made, and this run recorded one, so nothing failed under it::

  FAIL  record       0 of 1 items passed
          fail pending/*: nothing fails under the pending row voq_top:record: remove the row
          note: 15 figures were written to runs/signoff.csv, not compared

The row is removed, and runs/signoff.csv is this run's. The two open checks are the rows with a
'tool:' reason::

  OPEN  placement    3 of 4 items passed
          error legal: check_placement gave no verdict
  OPEN  drc          3 of 4 items passed
          fail rule/M4.W.3: 24854 of 'M4 vertical width may not be an even integer multiple of its
          minimum width' ... stock blocks have none
          note: the deck ran on 656 of the die's 3276 windows; --seed draws others
          note: 821249 markers lie in 18 rules that stock blocks break too, and are not judged

Their own stand-ins: the flow's ``check_placement`` passed on the final top, and
``check-drc-macro-pins`` placed all 24,854 M4.W.3 markers on M4 pins of 81 kit macros inside the slices. Every other check of the top passed, among them equiv, rtl,
gatesim (24 of 24), electrical, slack (setup +40.5 ps at SS, hold +10.2 ps at FF), clocks, LVS,
power and IR drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-1 (4569731)
     - make-signoff-2 (ab09171)
   * - slice verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - top verdict
     - FAIL, 21 checks pass
     - FAIL on record only, 27 pass, 2 open ('tool:')
   * - top setup at SS, hold at FF (sign-off)
     - +28.9 ps, +5.1 ps
     - +40.5 ps, +10.2 ps
   * - top IR drop, worst rail
     - not measured
     - 1.35%
   * - top power (workload, TT, slices included)
     - not measured
     - 544.3 mW (estimate)
   * - top placed cells
     - 50,765
     - 39,618
   * - flat setup at SS, hold at FF
     - +28.7 ps, +6.4 ps
     - +34.1 ps, +12.1 ps

The slice's figures equal those of make-signoff-1, since no slice input changed. The top's layout is
that of trial T9 (top-eco-reference.rst): its flat timing gave the same figures to 0.1 ps.

Not run in this command: the parity ECO, which ``make signoff`` covers from 3c5fff9 on.
