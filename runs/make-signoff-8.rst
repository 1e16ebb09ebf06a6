Make signoff on a clean clone with cells at the requirements' estimates (eighth run)
=====================================================================================

Commit ``0f95522`` was cloned into an empty folder with an empty build folder on a machine with
no earlier build, and run as one command, with nothing else on the machine until 08:50::

  make signoff SIGNOFF_FLAGS=--record

Since make-signoff-7 (``fbed81c``) it carries the frozen top's GDS stage with a content key
(``2809ce8``), records and documents, and the locked limits with ``cells`` at the requirements'
estimates (``0f95522``): 25,000 for the slice and 16,000 for the top, so that sign-off's size check
allows at most 37,500 and 24,000 synthesized cells, buffers and ties aside. Nothing that the
layouts are built from changed.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (UTC)
     - Result
   * - every layout, the frozen design and the ECO
     - 06:22 to 06:36
     - built; sign-off's goal again counts 550 changed slice instances
   * - ``voq_slice_eco`` whole run
     - 06:36 to 07:00
     - SIGNOFF PASS, 29 checks
   * - ``voq_slice`` whole run
     - 06:36 to 07:06
     - SIGNOFF PASS, 28 checks
   * - ``voq_top`` whole run (-j 14)
     - 07:06 to 07:55
     - SIGNOFF PASS, 29 checks
   * - ``voq_top_eco`` whole run (-j 14)
     - 07:55 to 08:45
     - SIGNOFF PASS, 30 checks
   * - own checks on the frozen and on the ECO'd layouts, the ring node's proofs
     - 08:45 to 09:07
     - all pass, and the two mutants of the ring node fail the proof as they should

make ended with status 0, 2 hours and 45 minutes after it started. This machine ran the same
work faster than make-signoff-7's (4 hours and 4 minutes).

Verdict and size lines
----------------------

::

  PASS  size         2 of 2 items passed   voq_slice      30029 cells (at most 37500), buffers and ties aside; 25000 planned
  PASS  size         2 of 2 items passed   voq_slice_eco  30752 cells (at most 37500), buffers and ties aside; 25000 planned
  PASS  size         2 of 2 items passed   voq_top        22418 cells (at most 24000), buffers and ties aside; 16000 planned
  PASS  size         2 of 2 items passed   voq_top_eco    22418 cells (at most 24000), buffers and ties aside; 16000 planned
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
  formal-mutants: mutant 104 FAIL rdata_loaded at step 63 (17 s)
  formal-mutants: mutant 107 FAIL ack_after_issue rdata_loaded at step 8 (1 s)

The size lines are the ``size`` check's second item, gathered from each configuration's report;
its first item (every cell type mapped) passed too. The size check counts cells without buffers and
ties, so its counts are a little below the recorded ``synth_cells`` figures (30,035, 30,758 and
22,428).

Figures
-------

Every figure that ``--record`` writes came out equal to make-signoff-7's: the run rewrote
runs/signoff.csv with the bytes it already had, so the clone's working tree stayed clean. The
other figures read from the four reports and from make's log are equal too: placed cells
(40,714, 41,254, 41,006 and 41,006), static IR drop (0.41%, 0.41%, 1.35% and 1.35%), DRC beyond
the stock classes (0 on each), the clock slew lines at every corner and mode, the targets check
(slice utilization 56.5% at the floorplan and 61.5% routed, SLVT 4.0% of the slice's cells, six
channels of 10 um) and the scan and four-state checks. The figure table of make-signoff-7 therefore
holds for this run as it stands.

What was not run or read
------------------------

Sign-off's DRC again read a sample of the windows: 68 of 340 on a slice and 656 of 3,276 on a
top, drawn by the same seed as before. The final DEFs were not compared line for line with
make-signoff-7's, whose build is not on this machine; equal figures are the evidence that the
layouts repeat.

Release runs
------------

From 08:50, beside the own checks and, from 09:25, a CI trial at the lowest priority,
``signoff run --release`` ran on both ECO configurations of ``0f95522`` on this build (``-j 4`` for
the slice, ``-j 8`` for the top). The committed runs/signoff.csv of ``0f95522`` already holds this
run's figures::

  PASS  record       19 of 19 items passed   (voq_slice_eco)
  PASS  record       18 of 18 items passed   (voq_top_eco)
  SIGNOFF PASS voq_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS voq_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The slice's run ended at 09:24 and the top's at 10:06. Release 1.1 is declared at ``0f95522``.

After the release runs, ``make views`` built every hand-off view of both ECO'd levels on this build
in about a minute, with status 0. Its log shows no new merge of the frozen top's GDS, whose stage
now has a content key (``2809ce8``).
