Parity ECO: first sign-off runs of the ECO configurations
=========================================================

The ECO'd slice of run E2 (trial build ``t7``, whose frozen start has the same routed DEF as the
slice of make-signoff-2) had its
first whole run of ``signoff/voq_slice_eco.toml``, with the sources, patches and configurations of
db220a7. The top with that slice was built by the top's timing ECO stage and fill from the routed
top of make-signoff-2, and ``signoff/voq_top_eco.toml`` ran on it without DRC and record (section
below).

Slice
-----

::

  SIGNOFF FAIL voq_slice_eco (not signed off): 23 passed; failed: design, mutants, gatesim, frozen, power, ir, record

Passed: equiv, rtl, slack (48 of 48), clocks, electrical, corners, sdc, constrained, exceptions,
crossings, placement, grid, routing, LVS, DRC (0 beyond the stock classes), macros, size,
structure, coverage, bench (20 of 20) and goals (the changed-instance goal, 550 of at most 1,296).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - frozen slice (make-signoff-2)
     - ECO'd slice
   * - setup at SS
     - +69.4 ps
     - +25.8 ps
   * - hold at FF, SS
     - +10.1 ps, +36.2 ps
     - +10.1 ps, +36.0 ps
   * - placed cells
     - 40,714
     - 41,254
   * - instances added, removed, resized, moved
     -
     - 545, 5, 0, 0
   * - signal wire length
     - 389,249 um
     - 397,715 um
   * - DRC beyond the stock classes, router markers
     - 0, 0
     - 0, 0
   * - clock latency at SS
     - 240.8 ps
     - 241.3 ps
   * - power, IR drop
     - 65.5 mW, 0.41%
     - not measured (the bench did not build)

The failures, with their causes:

* design: ``bench/runs: 16 runs (at most 12)`` and ``bench/inside: 64 places where the bench
  reaches inside the design``. The parity runs of ``eco/tb.patch`` read the enqueue, the head flops,
  the free lists and the next-pointer array inside the slices, which sign-off's bench rules forbid,
  and they add four runs to the twelve of the frozen bench.
* gatesim, mutants, power and ir: the bench does not build on a netlist, since those internal
  names do not exist there (``Can't find definition of 'enq_valid' in dotted variable/method:
  'dut.u_slice0.enq_valid'``).
* frozen: ``placement: 5 changes``, the five frozen cells that the ECO removes because the netlist
  patch moved every load they had. The configuration now lists them under ``except`` with that
  reason.
* record: runs/signoff.csv had no rows for ``voq_slice_eco``. The first passing run records them.

Fix that follows: the parity runs must learn and corrupt the next-pointer entries through the
macro model and a package of the bench, and fit into at most twelve runs with the frozen ones.
That rework is open.

Top
---

The top's timing ECO stage read the ECO'd slice's views on the routed top of make-signoff-2 and
changed nothing (0 nets touched, 0 router markers), so the ECO'd top differs from the frozen one only
in the slice layout that its GDS merges. Its run left out DRC and record::

  SIGNOFF FAIL voq_top_eco (not signed off): 22 passed; failed: design, mutants, gatesim, placement, power, ir, levels; not run: antenna, drc, rebuilt, faults, record

Passed: frozen (6 of 6: ports, pins, pin order, outline, placement and clock tree; 0 cells added,
removed, resized or moved, 0 nets rerouted), equiv, rtl, slack (setup +40.5 ps at SS, hold +10.2 ps
at FF, as on the frozen top), clocks, electrical, LVS with the ECO'd slice's GDS, routing, grid and
the goals. design, gatesim, mutants, power and ir failed on the same bench as the slice. placement
is the legality check's internal error, whose pending row then covered only ``voq_top`` and now
covers both top configurations. levels failed because no passing run of the ECO'd slice has judged
its GDS yet.

Bench rework
------------

The parity runs now see the design only at its ports. The next-pointer macro's model, patched by
``eco/tb.patch``, learns its slice from its instance path, logs every write (slice, word, mask, data)
in the bench's package and applies the corruptions that the bench queues there. Each write links a
stream's tail to the cell that entered the ports four cycles earlier, which the bench measures once
and checks on every write. The free-list count became a check on the slice's capacity and on
cell numbers that a broken stream holds never being handed out again. The four parity scenarios run
in one run (``parity``) and the frozen ``late_sender`` and ``credit_return`` in one, for twelve runs.
The ECO configurations take the patched model, so the next-pointer macro's ``[[macro]]`` entry
moved from the shared files into each configuration.

``make eco-bench`` passes 12 of 12, and sign-off's checks on ``voq_slice_eco`` with the patched
sources pass::

  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed

The frozen slice's design check still passes (14 of 14). Each reworked check was seen to fail on a
mutated copy of the patched RTL (run with ``+test=parity``):

* parity check disabled: ``stream 0xc1 cell 23 left although it sits behind the corrupt entry of
  cell 18``, and a reuse of a held cell number;
* FLUSH not ignored on a broken stream: ``slice 5 took cell number 258 for stream 0x154, but it
  still holds cell 3 of stream 0x149``, and with assertions off also the capacity check;
* write parity stuck at 0: ``slice 0 wrote next-pointer entry 0x0100 for cell number 0, parity or
  spare bits wrong``.

Not run with the reworked bench: gate-level simulation, mutants, power and IR, which need the ECO'd
layouts and come with the next whole runs. The traffic scenario now corrupts an entry six to eight
cells behind the stream's head rather than exactly eight, because the bench can no longer read the
head flop.
