Make signoff on a clean clone, with the parity ECO (fourth run), and the release runs
=====================================================================================

Commit ``02ef454`` was cloned into an empty folder with an empty build folder and run as one
command, with nothing else on the machine at the start::

  make signoff SIGNOFF_FLAGS=--record

All four final DEFs (slice, top, ECO'd slice, ECO'd top) are equal line for line, apart from the
header, to those of make-signoff-3, so the layouts repeat exactly at the pinned thread counts, and
every figure of the slices' runs equals make-signoff-3's.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (UTC)
     - Result
   * - slice to GDS and views, frozen top and ECO'd slice side by side, ECO'd top
     - 04:37 to 04:56
     - built; the ECO changed 550 of 43,226 slice instances (545 added, 5 removed)
   * - ``voq_slice_eco`` whole run
     - 04:56 to 05:31
     - SIGNOFF PASS, 29 checks
   * - ``voq_slice`` whole run
     - 04:56 to 05:40
     - SIGNOFF PASS, 28 checks
   * - ``voq_top_eco`` whole run
     - 05:31 to 07:36
     - SIGNOFF OPEN, 28 checks passed, placement and DRC open on the 'tool:' rows
   * - ``voq_top`` whole run
     - 05:40 to 05:53
     - ended by us after 9 checks had passed, when memory ran out (below)
   * - ``voq_top`` whole run again, alone, on the same build (-j 14)
     - 09:01 to 10:14
     - SIGNOFF OPEN, 27 checks passed, placement and DRC open on the 'tool:' rows
   * - own checks on the frozen and on the ECO'd layouts
     - 07:36 to 08:11
     - all pass, except check-drc-macro-pins on the frozen top, which had no DRC report to read

Memory
------

Both tops' runs were in their first checks together at 05:48. Each sign-off process held 11 to
12.5 GB, the frozen top's equivalence and structure proofs ran two Yosys processes of 6 GB each,
and the ECO'd top's grid and power checks ran beside them, so the free memory fell to a few
megabytes. A guard first stopped the frozen top's run, which did not free enough, and we then
ended it at 05:53, to keep the ECO'd top's run, which the release needs. Once the release runs
had ended, the frozen top ran again alone on the same build, with make's command at -j 14, from
09:01 to 10:14::

  SIGNOFF OPEN voq_top (not signed off): 27 passed; open: placement, drc; not applicable: frozen, antenna, rebuilt, faults, record

Its DRC gave the same 24,854 M4.W.3 markers in about 29 minutes, and ``check-drc-macro-pins``
then passed on it::

  pass  M4.W.3: 24854 of 24854 markers on M4 pins of 81 kit macros inside the slices, 0 elsewhere

So ``make signoff`` has still not given all four verdicts in one run, though all four were given
on its build. A top run with its tools took 19 to 27 GB at these peaks, and the machine has 47 GB. ``make signoff`` now runs the two
slices side by side and then the two tops one after the other on 14 cores (commit ``d7eaa02``),
which should take about an hour more than this run. It has not been run whole since.

Verdict lines
-------------

::

  SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS voq_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN voq_top_eco (not signed off): 28 passed; open: placement, drc; not applicable: antenna, rebuilt, faults, record
  pass  flat func SS  setup wns 10.3 ps tns 0.0 ps  hold wns 25.9 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat func FF  setup wns 212.1 ps tns 0.0 ps  hold wns 5.7 ps tns 0.0 ps  0 lines of unconstrained endpoints
  scan shift: all 4 chains passed
  scan shift: all 8 chains passed
  formal-mutants: mutant 104 FAIL rdata_loaded at step 63 (24 s)
  formal-mutants: mutant 107 FAIL ack_after_issue rdata_loaded at step 8 (1 s)
  pass  M4.W.3: 24854 of 24854 markers on M4 pins of 81 kit macros inside the slices, 0 elsewhere
  missing build/signoff_full/voq_top/drc/violations.txt: build the layouts first

The flat timing and scan lines are those of the ECO'd layouts. On the frozen layouts flat timing
gave setup +34.1 ps at SS and hold +12.1 ps at FF, as before. The M4.W.3 line is the ECO'd top's.
The last line is the same check on the frozen top, whose run was ended before its DRC, so it fails
as a check that cannot run must. It passed after the frozen top's second run (above). Make ended at 08:11 after 3 h 34 min with exit status 2, since
neither top gave SIGNOFF PASS and that check failed.

``make views`` then built every hand-off view of both ECO'd levels on the same build in 114 s
(exit status 0), and ``make pictures`` drew the same pictures as from make-signoff-3's build, byte
for byte.

The ECO'd top's run gave the same figures as in make-signoff-3: setup +40.5 ps at SS, hold
+10.2 ps at FF, power 545.4 mW, IR drop 1.35%, no cell changed by its ECO stage (frozen check, 6 of
6), and levels passed on the ECO'd slice's SIGNOFF PASS. Both 'tool:' rows came back unchanged
with signoff 1.6d::

  OPEN  placement    3 of 4 items passed, 462 s
          error legal: check_placement gave no verdict
  OPEN  drc          3 of 4 items passed, 7470 s
          fail rule/M4.W.3: 24854 of 'M4 vertical width may not be an even integer multiple of its
          minimum width' ... stock blocks have none

The DRC read 656 windows in about 95 minutes, beside the release runs below.

The runs' ``--record`` wrote the rows of all four configurations to runs/signoff.csv with the
values already there, so the file did not change. The frozen top's second run gave setup +40.5 ps
at SS, hold +10.2 ps at FF, power 544.3 mW and IR drop 1.35%, as in make-signoff-2, and its mutant
run kept the two ring node survivors (104 and 107) that ``make formal-mutants`` catches.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - ``voq_slice``
     - 30 of 30
     - 19 of 20
     - 90
   * - ``voq_slice_eco``
     - 29 of 30
     - 19 of 20
     - 8, 90
   * - ``voq_top_eco``
     - 30 of 30 (2 proved equivalent and replaced)
     - 18 of 20
     - 103, 106

Survivor 90 (``reg_valid`` of the ring node stuck at 1) was caught by the events run in
make-signoff-3 and survived here. The mutant applies every ring write again in each cycle, and
the status register's bits are cleared by writing ones, so it shows only when the last ring write
before a status read is a clear. The FLUSH sweep added to the events run after make-signoff-3
ends with quantum writes, so the status read after it no longer followed a clear. The events run
now clears the status register just before the reserved event and reads the bit back (commit
``b8f4dae``). The mutant fails it::

  BENCH ERROR cycle 29259: slice 1 register 0x80 reads 0x00, expected 0x04

Survivor 8 of the ECO'd slice is the drop lane's pick exclusion stuck at 1 for stream 34 only,
since the mutants are drawn per bit of the unrolled loop. The sweep of make-signoff-3's
follow-up covered stream 40 alone. The events run now also flushes every other stream of slice 1
in its pick phase (commit ``cdca845``), and the mutant fails on stream 34, 0 and 47 alike::

  BENCH ERROR board: cycle 39923: stream 0x62 cell 36 left although an older cell was dropped by the FLUSH of cycle 39835

These runs used the bench's own checks with the RTL's assertions compiled out, as the sign-off's
mutants are simulated. The events run now takes 7.4 s instead of 4.9 s. The frozen bench and the
ECO bench pass 12 of 12 with both changes.

Sign-off's mutant check was then run alone on both slices, on a clean clone of ``d7eaa02``
(``signoff run ... --only mutants -j 7``, three minutes each). The draw is the same, and no mutant
survives:

.. list-table::
   :header-rows: 1

   * - Configuration
     - All
     - Control
     - Caught by the events run
   * - ``voq_slice``
     - 30 of 30
     - 20 of 20 (1 proved equivalent and replaced)
     - 90
   * - ``voq_slice_eco``
     - 30 of 30
     - 20 of 20 (1 proved equivalent and replaced)
     - 8 and 90

Survivors 103 and 106 of the ECO'd top are the ring node's ``sample && !reg_write`` inverted and
``sample`` stuck at 1, which ``make formal-mutants`` catches (as its mutants 104 and 107).

Hand-made mutants of the parity logic
-------------------------------------

Besides the sign-off's draw, 44 mutants were written by hand on the ECO's new lines (each decision
of the parity check, the loop's hold, the drop lane's exit, the pick block, the fault and broken
flags and status bit 3: terms stuck at 0 or 1, inverted, indexed wrongly or one cycle late). They
were built into one copy of the patched RTL, each switched on at run time, and every one of the
ECO bench's twelve runs was run for each. Before this pass 35 failed. The parity run gained five
cases (commit ``c00c58f``): every entry of an idle slice failing parity while one- and two-cell
turns of all 48 streams must leave one cell per cycle, a stream keeping its turn beside a FLUSH
whose last entry fails, a break in a quantum-4 turn beside a FLUSH with another stream in the pick,
a FLUSH reaching eight breaking streams 0 to 7 cycles after their RESUME, and a second stream
starting to flush behind the broken one. 42 of 44 now fail, for example::

  BENCH ERROR cycle 24124: cells of a breaking turn beside a FLUSH left with a gap of 3 cycles, expected at most 2
  BENCH ERROR cycle 18856: slice 6 took cell number 2 for stream 0x194, but it still holds cell 2 of stream 0x189

Two survive. One, the arriving cell's ``cell_known`` stuck at 1, is equivalent by reading: it only
guards a write to ``faulted_now[cell_stream]``, whose index is out of range whenever the term is 0,
so the write changes nothing (no proof was run). The other makes the drop lane leave its stream on
a break of any stream and start again in the next cycle. Cells, drops, credits and fault state stay
right, and only the cycle and order of the drops change, which the specification does not fix, so
no check at the ports can see it. It stays listed as a weakness of the bench.

Release runs
------------

Both ECO configurations were run with the release bars on make-signoff-4's build and commit, once
make's top was in its DRC: ``voq_top_eco`` from 06:44 to 08:48 (-j 8) and ``voq_slice_eco`` from
07:24 to 08:45 (-j 3). A memory guard stopped both for six minutes at 07:30, while make's top was
still loaded. Two earlier release runs of ``voq_top_eco`` ended without a verdict. One, started beside make at
04:37 on make-signoff-3's build of the same layout, was ended by a memory guard at 04:59, when the
free memory fell below 4 GB during make's ECO layouts. The other, at -j 4 from 06:24, was stopped
by us after 21 minutes and 11 passed checks, because its DRC would not have ended in this
session::

  signoff run signoff/voq_slice_eco.toml -j 3 --release
  SIGNOFF PASS voq_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

  signoff run signoff/voq_top_eco.toml -j 8 --release
  ERROR placement    3 of 4 items passed, 782 s
          error legal: check_placement gave no verdict
  FAIL  drc          3 of 4 items passed, 7430 s
          fail rule/M4.W.3: 24854 of 'M4 vertical width may not be an even integer multiple of its
          minimum width' ... stock blocks have none
  SIGNOFF FAIL voq_top_eco (not signed off): 29 passed; failed: placement, drc; not applicable: antenna, rebuilt, faults

The slice's record check compared 19 figures and the top's 18 with runs/signoff.csv, and all were
within their bounds. At a release nothing may be open, so the top's two 'tool:' rows fail there,
and they are its only failures. Every other check of the top passed, its record included. Release
1.0 is declared at ``02ef454`` on these two runs and make-signoff-4, and it is not signed off.

CI trial
--------

A clean clone of ``d7eaa02`` (the two new tests of the events run included) ran ``.ci/run`` with an
empty HOME at the lowest priority beside the release runs: 9 passed, 0 failed, in 1,194 s
(19.9 minutes).
