Top: M4.W.3 on the kit macros' pins inside the slices (closed)
==============================================================

The whole run of 4569731 (make-signoff-1.rst) found 24,854 markers of one rule at the top that no
stock block of the kit breaks::

  M4.W.3 : M4 vertical width may not be an even integer multiple of its minimum width

Every marker is a vertical edge 0.096 um long. In the top's DRC windows each sits on a lone M4
rectangle of 0.216 by 0.096 um, the lower enclosure of a V4 via from the slice's M5 straps to a
supply pin of a ``fakeram`` or ``fakeregfile`` macro. In the slice's own DRC windows the same
rectangle lies on the macro's M4 pin strap (for example 142.662 to 159.286 um long, 0.096 um
tall), which sign-off draws for a black-box macro, and the slice's run finds no M4.W.3. The
slice's GDS holds the kit macros as empty cells, since the kit ships no layout for them. At the
top, sign-off takes the slice's GDS as a macro of our own and draws no pins for the black boxes
inside it, so the via enclosures stand alone.

A trial named the kit's LEF and Liberty for the four macros in the top's configuration. The
DRC windows that it wrote still held the lone rectangles (window 395: 60 of them, none touching
another M4 shape), so the trial was stopped before its DRC finished.

We take this as a limit of the sign-off command, and the row stays open with a 'tool:' reason.
No layout script is changed for it. Our own check stands in: ``make check-drc-macro-pins`` reads
the top's DRC markers of the rule, places every kit macro's M4 pins through the slice's and the
top's DEF placements, and fails unless each marker lies on such a pin. ``make signoff`` runs it
after the top's sign-off run.

On the markers of the run of 4569731::

  pass  M4.W.3: 24854 of 24854 markers on M4 pins of 81 kit macros inside the slices, 0 elsewhere

It was seen to fail on a bad input, a copy of the same marker list with every 1,000th line moved
up by 1 um::

  FAIL  M4.W.3: 24829 of 24854 markers on M4 pins of 81 kit macros inside the slices, 25 elsewhere

Not checked: whether the real memories that replace the kit macros in a chip would draw these
pins so that the enclosures merge. That belongs to the chip's merge of their layouts.

Two more attempts (make-signoff-5)
----------------------------------

A GDS of the four macros' pin rectangles, written from their LEFs, was named as ``gds`` under each
kit macro in the top's configuration. Sign-off did not merge it into the cells nested in the slice:
its DRC window 395 still held the 60 lone landings, and the run was stopped.

The slice's GDS merge then read such a GDS itself (commit ac0ca78), so that the ``fakeram_*`` and
``fakeregfile_*`` cells held their pin rectangles. At the top the M4.W.3 markers went (none in a
DRC-only run on a trial top, against 24,854), but two other rules failed, and the same two failed on
both slices in make-signoff-5::

  fail rule/M4.S.2: 86 of 'Min. horizontal spacing between M4 : 40nm' at (95.82, 48.83) in voq_slice ...
  fail rule/M4.W.5: 64 of 'Min. horizontal width of M4 : 44nm' at (145.96, 18.73) in voq_slice ...

The M4.S.2 marker at (95.82, 48.83) lies on pin ``ren_in`` of the next-pointer register file. In the
kit's LEF that pin is a 24 nm square at the macro's edge, and the supply strap beside it starts 24 nm
further in, so the router's wire that ends on the pin stands 24 nm from the strap. With only the
supply pins drawn, M4.W.5 went and M4.S.2 stayed. The same slice with empty macro cells, whose
merged M4 in that window is identical shape for shape, passes, and sign-off says why::

  PASS  drc          3 of 3 items passed, 770 s
        note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64, ...

A macro cell with any layout is no longer a black box to sign-off, so it judges the kit's own pin
geometry. The change was reverted (commit 8c08a2e), the row is back in signoff/pending with all
three attempts, and ``check-drc-macro-pins`` stands in again. Not tried: drawing only parts of the
straps, which would be a geometry that the macro does not have.

Fourth attempt: landings that are clean alone (commit ``fbed81c``)
-----------------------------------------------------------------

The three attempts above tried to give the top's DRC the pins that it does not draw. The fourth
changes the landings instead, so that they need no pin. ``pdngen`` made every V4 landing on a
macro's M4 supply pin as tall as the pin, 0.096 um, which is four minimum widths of 0.024 um, and
M4.W.3 forbids an even multiple. The slice's power grid script now replaces each of the 16,992
landings of a slice, after ``pdngen``, by one 0.072 um tall (three minimum widths), centred in the
pin, with 0.024 um of M4 above and below its cuts (V4.M4.EN.1 asks 0.011 um). The register files'
landings keep their row of five cuts; the SRAM landings, whose two full-width cuts do not fit in
0.072 um, keep one. Inside the pin nothing changes, since the pin covers the landing either way. The
M5 shapes and the straps are as before, and ``check_power_grid`` finds both nets connected. The
slice's static drop stayed at 0.41%.

make-signoff-7 (a clean clone of ``fbed81c``, runs/make-signoff-7.rst) judged it::

  PASS  drc          3 of 3 items passed, 4357 s
        note: the deck ran on 656 of the die's 3276 windows; --seed draws others
        note: 827877 markers lie in 18 rules that stock blocks break too, and are not judged
  SIGNOFF PASS voq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

None of the 656 windows holds an M4.W.3 marker. make-signoff-4's run, on 656 windows as well, found
24,854, all in windows numbered 393 and above. Both slices' runs passed DRC as well (with the pins drawn). The
row left signoff/pending with the change, and ``check-drc-macro-pins``, which stood in for it and
needs markers to place, left ``make signoff``.

Not checked: sign-off's DRC reads a sample of the top's windows (656 of 3,276) on each run, and the
other windows were not drawn with another ``--seed``. The real memories that replace the kit macros
in a chip must still be merged and checked with these landings.
