Make signoff on a clean clone with landings that are clean alone (seventh run)
=============================================================================

Commit ``fbed81c`` was cloned into an empty folder with an empty build folder and run as one
command, with nothing else on the machine::

  make signoff SIGNOFF_FLAGS=--record

It carries, since make-signoff-5, the fault port nets at triple spacing (``4094432``), the ring
output registers' offset renamed (``d926e34``, database byte-identical) and the macro supply
landings 0.072 um tall (``fbed81c``, runs/top-drc-macro-pins.rst). A sixth run, of ``edd4eef``,
was started at 16:17 and ended by us at 16:20, during the slice's detailed route, to try the
landings first; it decided nothing.

The routed slice differs from the trial of ``4094432`` (make-signoff-5.rst) only in its special
nets: its components and signal nets are equal line for line, for the frozen and for the ECO'd
slice. Both tops' DEFs equal the trial's, apart from the header.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (UTC)
     - Result
   * - every layout, the frozen design and the ECO
     - 17:11 to 17:31
     - built; the ECO again changed 550 of 43,226 slice instances (545 added, 5 removed, 1.27%)
   * - ``voq_slice_eco`` whole run
     - 17:31 to 18:07
     - SIGNOFF PASS, 29 checks
   * - ``voq_slice`` whole run
     - 17:31 to 18:15
     - SIGNOFF PASS, 28 checks
   * - ``voq_top`` whole run (-j 14)
     - 18:16 to 19:28
     - SIGNOFF PASS, 29 checks
   * - ``voq_top_eco`` whole run (-j 14)
     - 19:29 to 20:42
     - SIGNOFF PASS, 30 checks
   * - own checks on the frozen and on the ECO'd layouts, the ring node's proofs
     - 20:42 to 21:15
     - all pass, and the two mutants of the ring node fail the proof as they should

Verdict lines
-------------

::

  SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS voq_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS voq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS voq_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  pass  flat func SS  setup wns 36.5 ps tns 0.0 ps  hold wns 33.4 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat func FF  setup wns 198.1 ps tns 0.0 ps  hold wns 12.2 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat func SS  setup wns 10.3 ps tns 0.0 ps  hold wns 33.8 ps tns 0.0 ps  0 lines of unconstrained endpoints   (ECO'd)
  pass  flat func FF  setup wns 197.7 ps tns 0.0 ps  hold wns 12.2 ps tns 0.0 ps  0 lines of unconstrained endpoints   (ECO'd)
  pass  voq_top func SS  worst clock slew 54.8 ps at ring_delay15999/A, 0 pins over 60 ps, 50.3 ps at register and macro clock pins, 0 pins without slew
  scan shift: all 4 chains passed   (slice, frozen and ECO'd)
  scan shift: all 8 chains passed   (top, frozen and ECO'd)
  four-state: out_valid, crd_valid, scan_out, ring_out_sof and ring_out_data known for 400 cycles after reset
  formal: PASS  handshake rules, ring_clk at 5:1, proved by k-induction (unbounded, induction depth 40 steps)
  formal: PASS  handshake rules, ring_clk drifting from 4:1 to 6:1, proved by k-induction (unbounded, induction depth 60 steps)
  formal-mutants: mutant 104 FAIL rdata_loaded at step 63 (27 s)
  formal-mutants: mutant 107 FAIL ack_after_issue rdata_loaded at step 8 (1 s)

make ended at 21:15 with status 0, 4 hours and 4 minutes after it started. The shift-mode flat
lines and the clock-slew lines of the other corners and of the slice all pass as well; the
targets check passed on both designs (slice utilization 56.5% at the floorplan and 61.5% routed,
61.7% with the ECO; SLVT 4.0% and 4.3% of the slice's cells, 22.2% of the top's; six channels of
10 um; signal wires up to M6 in the slice and M7 at the top).

``record`` is not applicable in a run with ``--record``, which writes the figures to
runs/signoff.csv instead of comparing them; that file is committed from this run (``ab3396d``).
``levels`` passed on both tops. ``frozen`` is not applicable on the frozen configurations, which
freeze nothing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``voq_slice``
     - ``voq_slice_eco``
     - ``voq_top``
     - ``voq_top_eco``
   * - setup slack, worst mode and corner (SS)
     - +69.4 ps
     - +25.8 ps
     - +30.7 ps
     - +30.7 ps
   * - hold slack, worst mode and corner (FF)
     - +10.1 ps
     - +10.1 ps
     - +6.8 ps
     - +6.8 ps
   * - placed cells
     - 40,714
     - 41,254
     - 41,006
     - 41,006
   * - static IR drop, worst rail
     - 0.41%
     - 0.41%
     - 1.35%
     - 1.35%
   * - power, workload at TT (estimate)
     - 65.5 mW
     - 65.6 mW
     - 545.1 mW
     - 546.2 mW
   * - signal wire length
     - 389,249 um
     - 397,715 um
     - 1,391,040 um
     - 1,391,040 um
   * - DRC beyond the stock classes, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - clock arrival at the top's registers, mean, ``clk`` / ``ring_clk`` at SS
     - 
     - 
     - 738.6 / 572.5 ps
     - 738.6 / 572.5 ps
   * - flat timing, both levels: setup at SS / hold at FF (own check)
     - 
     - 
     - +36.5 / +12.2 ps
     - +10.3 / +12.2 ps

The ECO'd top's own timing ECO changed no instance (0 added, 0 removed): the ECO'd slice's views
leave the top's slack as it was.

What was not run or read
------------------------

Sign-off's DRC reads a sample of the windows on each run: 68 of 340 on a slice and 656 of 3,276 on
a top. Other windows were not drawn with another ``--seed``. 827,877 markers on ``voq_top`` (832,298
on ``voq_top_eco``) lie in 18 rules that stock blocks of the kit break too, and are not judged.
Sign-off's LVS traces metal and vias to the cells' pins and extracts no device (the kit has no LVS
deck), and traces the slices at the top to their pins without checking inside them.

After the run
-------------

On the same build, after make had ended: ``make flat-timing FLAT_CORNERS=TT FLAT_MODES=func``
(the frozen design's TT insertion delays for doc/integration.rst; setup +145.1 ps, hold +21.0 ps),
``make eco-compare RUN=make-signoff-7`` (runs/parity-eco-compare.rst), ``make pictures``
(doc/figures) and ``make views``. The last two merged the frozen top's GDS again each time, since
its stage was a phony target, so the frozen top's GDS in this build no longer has the bytes that
sign-off read (the ECO'd top's GDS, which the hand-off takes, was not touched). Commit ``2809ce8``
gives that stage a content key.

Release runs
------------

Commit ``ab3396d`` (``fbed81c`` with this run's figures in runs/signoff.csv) was checked out in the
same clone, and ``signoff run --release`` ran on both ECO configurations on this build, from 20:43,
beside the own checks and, from 21:34, a CI trial at lower priority::

  SIGNOFF PASS voq_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS voq_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``record`` compared the figures with runs/signoff.csv and passed (19 of 19 and 18 of 18 items). The
slice's run ended at 21:31 and the top's at 22:18. Release 1.0 is declared at ``ab3396d``.
