Make signoff on a clean clone with the channel rows and the macro pin layouts (fifth run)
=========================================================================================

Commit ``037ec9c`` was cloned into an empty folder with an empty build folder and run as one
command::

  make signoff SIGNOFF_FLAGS=--record

It carried three changes since make-signoff-4: rows up the south middle channel, a delay tap that
holds the top's ring output registers to the slices' ring registers (runs/top-channel-rows.rst), and
the kit macros' LEF pin rectangles drawn into the slice's GDS (runs/top-drc-macro-pins.rst), with
both 'tool:' rows of the top taken out of signoff/pending. A DRC-only trial of the top ran beside
it at the lowest priority until 13:20, so the parts took longer than in make-signoff-4.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (UTC)
     - Result
   * - every layout, the frozen design and the ECO
     - 11:32 to 12:01
     - built; the ECO again changed 550 of 43,226 slice instances (1.27%)
   * - ``voq_slice_eco`` whole run
     - 12:01 to 13:03
     - SIGNOFF FAIL, 28 passed, DRC failed
   * - ``voq_slice`` whole run
     - 12:01 to 13:12
     - SIGNOFF FAIL, 27 passed, DRC failed
   * - ``voq_top`` whole run
     - 13:12 to 14:44
     - SIGNOFF FAIL, 26 passed, DRC, electrical and levels failed
   * - ``voq_top_eco`` whole run and the own checks
     - not run
     - make was ended by us at 14:44, once the frozen top had its verdict

Verdict lines::

  SIGNOFF FAIL voq_slice (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL voq_slice_eco (not signed off): 28 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL voq_top (not signed off): 26 passed; failed: drc, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

What passed
-----------

Sign-off's placement check passed on the top for the first time (4 of 4), so the rows up the
middle channel close the row gap that stopped it. Grid (7 of 7), IR, LVS, slack, clocks and every
other check of the three runs passed, apart from those below. ``levels`` failed only because it
reads the slice's verdict.

What failed, and the fixes
--------------------------

DRC, all three runs. The macro cells with pin rectangles are no longer black boxes to sign-off,
which then judged the kit's own pin geometry::

  fail rule/M4.S.2: 86 of 'Min. horizontal spacing between M4 : 40nm' at (95.82, 48.83) in voq_slice ...
  fail rule/M4.W.5: 64 of 'Min. horizontal width of M4 : 44nm' at (145.96, 18.73) in voq_slice ...
  fail rule/M4.S.2: 970 of 'Min. horizontal spacing between M4 : 40nm' at (520.81, 126.65) in voq_top ...

The top's M4.W.3 markers were gone. A slice DRC with supply pins only still failed M4.S.2, and the
same slice with empty macro cells passed, so the change was reverted (``8c08a2e``) and the M4.W.3 row
came back to signoff/pending with three attempts (``e4c1411``).

Electrical, top. One pin was over its slew limit at SS in both modes::

  fail slew/func/SS: 1 pins over; worst input13438/A 0.3217 ns (at most 0.32)

``input13438`` is the input buffer of ``flt_stream[2]``, 168 um of wire below its north-edge pin,
driven only by the sender's cell. The router had taken the fault sideband to M7 (M5 in
make-signoff-4). The same routes also cost the top's setup: +14.3 ps at SS on ``flt_valid`` into
the fault decode, against +40.5 ps in make-signoff-4. The nets now get a spacing-only rule of 96 nm
on M5 to M7 (``4094432``). A rule of double width had made the flow's own figure worse (260.9 to
293.7 ps), because the wire's capacitance binds here.

Trial of 4094432
----------------

Commit ``4094432`` was built in a trial folder on the slice of this run (its DEF equal to
make-signoff-4's), and checked by parts, not by whole runs:

.. list-table::
   :header-rows: 1

   * - Check
     - make-signoff-5 (037ec9c)
     - trial of 4094432
   * - sign-off placement, frozen top
     - pass, 4 of 4
     - pass, 4 of 4
   * - sign-off electrical, frozen top
     - 1 pin over, 321.7 ps
     - pass, 13 of 13, worst 258.3 ps
   * - sign-off setup at SS, hold at FF, frozen top
     - +14.3 ps, +8.2 ps
     - +30.7 ps, +6.8 ps
   * - sign-off frozen, placement, electrical and slack, ECO'd top
     - not run
     - pass (6, 4, 13 and 42 items), setup +30.7 ps, hold +6.8 ps
   * - sign-off DRC with empty macro cells (the frozen slice's GDS of this run with its macro cells
       emptied, and the ECO'd slice's GDS as 4094432 writes it)
     - 
     - pass, 3 of 3 each (68 windows each)
   * - flat setup at SS, hold at FF, frozen design
     - not run
     - +36.5 ps, +12.2 ps
   * - flat setup at SS, hold at FF, ECO'd design
     - not run
     - +10.3 ps, +12.2 ps
   * - own checks (targets, clock slew, scan shift, four-state), both designs
     - not run
     - all pass; worst top clock slew 54.8 ps at SS

Not run on 4094432: the whole sign-off of any configuration and the release runs. A DRC-only run of
the frozen top was started at 15:22 and stopped by us for the landing at 16:00, with 140 of its 656
windows read, so the top's DRC on these layouts has not been judged.
The next step is one ``make signoff`` of this commit from a clean checkout, with nothing beside it.
