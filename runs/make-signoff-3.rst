Make signoff on a clean clone, with the parity ECO (third run)
===============================================================

Commit ``6af0904`` was cloned into an empty folder with an empty build folder and run as one
command::

  make signoff SIGNOFF_FLAGS=--record

It is the first ``make signoff`` that builds the frozen design and the parity ECO and runs all four
configurations. A first attempt at ``ca29b6b`` stopped after 18 minutes in ``make eco-top`` on a
known warning (runs/eco-gatesim.rst), and was restarted at ``6af0904`` after that fix and the ECO
bench's fix for the netlists.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (UTC)
     - Result
   * - slice to GDS and views, then the frozen top and the ECO'd slice side by side, then the ECO'd top
     - 23:33 to 23:53
     - built; the ECO changed 550 of 43,226 slice instances (545 added, 5 removed), as in E2
   * - ``voq_slice_eco`` whole run
     - 23:53 to 00:31
     - SIGNOFF PASS, 29 checks
   * - ``voq_slice`` whole run
     - 23:53 to 00:41
     - SIGNOFF PASS, 28 checks
   * - ``voq_top_eco`` whole run
     - 00:31 to 00:49
     - killed by the kernel's out-of-memory killer after 12 checks had passed
   * - ``voq_top`` whole run
     - 00:41 to 02:01
     - stopped in its DRC with 26 checks passed and placement open ('tool:' row), to give the cores to ``voq_top_eco``
   * - ``voq_top_eco`` whole run again, alone, same command and build
     - 01:40 to 03:45
     - SIGNOFF OPEN, 28 checks passed, placement and DRC open on the 'tool:' rows
   * - own checks on the frozen and on the ECO'd layouts (run by make after the stop)
     - 02:01 to 02:30
     - all pass, except check-drc-macro-pins on both tops, which had no DRC report to read

The out-of-memory kill was our own doing: two ``signoff run --release`` runs of the ECO
configurations had been started beside the four runs of make, and the machine's 47 GB ran out
while both tops and a release run were loaded. The release run of ``voq_top_eco`` was stopped, and
``voq_top_eco`` was run again on the same build with the command that make gives it, once the
memory was free. Make itself had gone on, so its summary shows that configuration without a
verdict; the verdict below is the rerun's.

The two tops' DRC at -j 7 read about five windows a minute of the 656 that it checks, and the
rerun of ``voq_top_eco`` would not have ended in time beside the frozen top's. The frozen top's
run was therefore stopped in its DRC. Its layout is the one of run make-signoff-2: the final DEFs
of both levels are equal line for line apart from the header, and that run's whole sign-off and
``check-drc-macro-pins`` stand for it. Make ended after 2 h 57 min with exit status 2.

Verdict lines::

  SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS voq_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN voq_top_eco (not signed off): 28 passed; open: placement, drc; not applicable: antenna, rebuilt, faults, record
  pass  flat func SS  setup wns 10.3 ps tns 0.0 ps  hold wns 25.9 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat func FF  setup wns 212.1 ps tns 0.0 ps  hold wns 5.7 ps tns 0.0 ps  0 lines of unconstrained endpoints
  scan shift: all 4 chains passed
  scan shift: all 8 chains passed
  pass  M4.W.3: 24854 of 24854 markers on M4 pins of 81 kit macros inside the slices, 0 elsewhere

The flat timing and scan lines are those of the ECO'd layouts. On the frozen layouts flat timing
gave setup +34.1 ps at SS and hold +12.1 ps at FF, as in make-signoff-2. The M4.W.3 line is
``check-drc-macro-pins`` on the ECO'd top's DRC report, run after the rerun, because make had
found no report for either top.

The ECO'd top keeps the frozen top's netlist and layout: its timing ECO stage changed no cell
(frozen check, 6 of 6, 0 cells changed), and its slack, IR drop and wire length equal the frozen
top's. Its power rises by 1.1 mW, the eight ECO'd slices' own runs counting 0.14 mW more each. Its
``levels`` check passed on the ECO'd slice's SIGNOFF PASS for the same GDS. The open checks are
the rows with a 'tool:' reason::

  OPEN  placement    3 of 4 items passed, 1266 s
          error legal: check_placement gave no verdict
  OPEN  drc          3 of 4 items passed, 7293 s
          fail rule/M4.W.3: 24854 of 'M4 vertical width may not be an even integer multiple of its
          minimum width' ... stock blocks have none
          note: the deck ran on 656 of the die's 3276 windows; --seed draws others

The before-and-after table of both levels is runs/parity-eco-compare.rst, written by
``make eco-compare``. Its frozen top column is the whole run of make-signoff-2 on the same layout,
whose verdict there is FAIL on its stale pending row, since removed.

Mutant runs: the frozen top kept the two ring node survivors (104 and 107), which the bench cannot
see at 5:1 and ``make formal`` now catches. The earlier survivor on a free-list write mask (19) was
caught, with the macro model's new check. The ECO'd slice kept one survivor (8, the drop lane's
pick exclusion stuck at 1), for which the events run gained a FLUSH sweep after this run.

runs/signoff.csv holds this run's rows for ``voq_slice``, ``voq_slice_eco`` and ``voq_top_eco``,
and make-signoff-2's rows for ``voq_top``.

Hand-off views
--------------

``make views`` ran on the same build after the sign-off runs and ended in 122 s with exit status 0.
It wrote, for both levels of the ECO'd design, under ``build/handoff/voq_slice`` and
``build/handoff/voq_top``: the GDS, the LEF abstract, Liberty for SS, TT and FF, the netlist, SPEF
and the SDC of both modes. Each corner's Liberty comes from a session of its own. The top's
``out_valid`` clock-to-output at the smallest load reads 953.1 ps at SS, 695.8 ps at TT and
550.0 ps at FF, so the fast view does not carry the slow delays.

Release runs
------------

``signoff run --release`` was started on both ECO configurations beside make, and both were
stopped by a memory guard before a verdict (the slice's after 26 passed checks). A release run of ``voq_slice_eco`` alone followed from 03:46 to 04:21 (-j 14, same build and
commit, beside a CI trial at lower priority). It passed every release bar, its record check
included (19 of 19 figures within their bounds of runs/signoff.csv)::

  signoff run signoff/voq_slice_eco.toml --release -j 14
  SIGNOFF PASS voq_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

A release run of ``voq_top_eco`` cannot pass while its placement and DRC checks are open on the
'tool:' rows, since a release allows nothing open, and it was not run to its end.
