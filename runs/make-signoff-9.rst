Make signoff on a clean clone with clock pockets and the ECO's threshold swaps (ninth run)
==========================================================================================

Commit ``1627663`` was cloned into an empty folder with an empty build folder and run as one
command::

  make signoff SIGNOFF_FLAGS=--record

A CI trial of the same commit ran beside it from 20:40 to 20:57 at the lowest priority.

Since make-signoff-8 (``0f95522``) the flow has the slice's clock pockets with a pin buffer for
each payload macro, the top's ring trunk repeater, the route stage's second rounds for nets left
with a violation, the ECO's threshold swaps on its extraction, and a clock slew check that reads
the open extractor's parasitics (runs/clock-slew-extraction.rst). The RTL, the constraints and the
locked limits did not change.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (UTC)
     - Result
   * - every layout, the frozen design and the ECO
     - 20:40 to 20:47
     - built; the ECO changed 636 slice instances (581 added, 4 removed, 51 resized)
   * - ``voq_slice`` whole run
     - 20:47 to 21:04
     - SIGNOFF PASS, 28 checks
   * - ``voq_slice_eco`` whole run
     - 20:47 to 21:06
     - SIGNOFF PASS, 29 checks
   * - ``voq_top`` whole run (-j 14)
     - 21:06 to 22:00
     - SIGNOFF PASS, 29 checks
   * - ``voq_top_eco`` whole run (-j 14)
     - 22:00 to 23:00
     - SIGNOFF PASS, 30 checks
   * - own checks on the frozen and on the ECO'd layouts, the ring node's proofs
     - 23:00 to 23:24
     - all pass, and the two mutants of the ring node fail the proof as they should

make ended with status 0, 2 hours and 44 minutes after it started. ``make eco-compare
RUN=make-signoff-9`` then wrote runs/parity-eco-compare.rst, and ``make flat-timing
FLAT_CORNERS=TT FLAT_MODES=func`` on the same build gave the TT insertion delays of
doc/integration.rst (setup +183.4 ps, hold +8.1 ps).

Verdict and size lines
----------------------

::

  PASS  size         2 of 2 items passed   voq_slice      30029 cells (at most 37500), buffers and ties aside; 25000 planned
  PASS  size         2 of 2 items passed   voq_slice_eco  30752 cells (at most 37500), buffers and ties aside; 25000 planned
  PASS  size         2 of 2 items passed   voq_top        22425 cells (at most 24000), buffers and ties aside; 16000 planned
  PASS  size         2 of 2 items passed   voq_top_eco    22425 cells (at most 24000), buffers and ties aside; 16000 planned
  SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS voq_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS voq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS voq_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  pass  flat func SS  setup wns 57.0 ps tns 0.0 ps  hold wns 9.1 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat func FF  setup wns 236.1 ps tns 0.0 ps  hold wns 5.0 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat func SS  setup wns 20.0 ps tns 0.0 ps  hold wns 10.1 ps tns 0.0 ps  0 lines of unconstrained endpoints   (ECO'd)
  pass  flat func FF  setup wns 236.1 ps tns 0.0 ps  hold wns 5.7 ps tns 0.0 ps  0 lines of unconstrained endpoints   (ECO'd)
  pass  voq_slice func SS  worst clock slew 52.9 ps at clkbuf_4_3__f_clk/A, 0 pins over 60 ps, 45.1 ps at register and macro clock pins, 0 pins without slew
  pass  voq_top func SS  worst clock slew 58.5 ps at clkbuf_2_0_0__14947_/A, 0 pins over 60 ps, 48.2 ps at register and macro clock pins, 0 pins without slew
  pass  voq_slice func SS  worst clock slew 54.1 ps at u_queue_state.broken[43]$_SDFFE_PP0P_/CLK, 0 pins over 60 ps, ...   (ECO'd)
  scan shift: all 4 chains passed   (slice, frozen and ECO'd)
  scan shift: all 8 chains passed   (top, frozen and ECO'd)
  four-state: out_valid, crd_valid, scan_out, ring_out_sof and ring_out_data known for 400 cycles after reset
  formal: PASS  handshake rules, ring_clk at 5:1, proved by k-induction (unbounded, induction depth 40 steps)
  formal: PASS  handshake rules, ring_clk drifting from 4:1 to 6:1, proved by k-induction (unbounded, induction depth 60 steps)
  formal-mutants: mutant 104 FAIL rdata_loaded at step 63 (23 s)
  formal-mutants: mutant 107 FAIL ack_after_issue rdata_loaded at step 8 (0 s)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``voq_slice``
     - ``voq_slice_eco``
     - ``voq_top``
     - ``voq_top_eco``
   * - setup at SS, sign-off (make-signoff-8)
     - +64.4 ps (+69.4)
     - +27.2 ps (+25.8)
     - +50.2 ps (+30.7)
     - +50.2 ps (+30.7)
   * - hold at FF, sign-off (make-signoff-8)
     - +8.6 ps (+10.1)
     - +8.6 ps (+10.1)
     - +9.0 ps (+6.8)
     - +9.0 ps (+6.8)
   * - placed cells
     - 39,681
     - 40,258
     - 39,284
     - 39,284
   * - static IR drop, worst rail
     - 0.83%
     - 0.83%
     - 1.35%
     - 1.35%
   * - power, workload at TT (estimate)
     - 65.6 mW
     - 65.7 mW
     - 545.6 mW
     - 546.7 mW
   * - signal wire length
     - 388,804 um
     - 397,604 um
     - 1,378,594 um
     - 1,378,594 um
   * - DRC beyond the stock classes, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - clock arrival at the top's port registers, mean, ``clk`` / ``ring_clk`` at SS
     - 
     - 
     - 677.6 / 618.2 ps
     - 677.6 / 618.2 ps
   * - worst clock tree pin at SS, open extractor (own check)
     - 52.9 ps
     - 54.1 ps
     - 58.5 ps
     - 58.5 ps
   * - flat timing, both levels: setup at SS / hold at FF (own check)
     - 
     - 
     - +57.0 / +5.0 ps
     - +20.0 / +5.7 ps

The ECO'd top's own timing ECO changed no instance, and sign-off's frozen check of the top found
0 changes. Every figure of the frozen design and of the ECO equals the working-folder builds of
runs/clock-slew-extraction.rst.

What was not run or read
------------------------

Sign-off's DRC read a sample of the windows: 68 of 340 on a slice and 656 of 3,276 on a top. Other
windows were not drawn with another ``--seed``. 832,862 markers on ``voq_top`` (835,880 on
``voq_top_eco``) lie in 17 rules that stock blocks of the kit break too, and are not judged.
Sign-off's LVS traces metal and vias to the cells' pins and extracts no device (the kit has no LVS
deck), and traces the slices at the top to their pins without checking inside them. The final
DEFs were not compared with make-signoff-8's, since the layouts changed.

After the run
-------------

On the same build: ``make views`` built every hand-off view of both ECO'd levels in 58 s, with
status 0. The final DEFs of both levels, frozen and ECO'd, rebuilt in the working folder from commit
``e11fd04`` (whose flow differs from ``1627663`` only in comments), are byte for byte those of this
run. The slice's GDS files differ only in the time stamps of their library and structure headers
(1,028 bytes, all inside BGNLIB and BGNSTR records); the top's GDS files were not compared.

Release runs
------------

From 23:01, beside the own checks and then a CI trial at the lowest priority, ``signoff run
--release`` ran on both ECO configurations of ``64a5702`` (``1627663`` with this run's figures in
runs/signoff.csv) on this build (``-j 4`` for the slice, ``-j 8`` for the top)::

  PASS  record       19 of 19 items passed   (voq_slice_eco)
  SIGNOFF PASS voq_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS voq_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The slice's run ended at about 23:40 and the top's at 00:36. Release 1.2 is declared at ``64a5702``.
