Top: M4.W.3 on the kit macros' pins inside the slices
=====================================================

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
