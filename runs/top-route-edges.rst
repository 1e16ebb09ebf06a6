Detailed routing at the slice edges and the die edge
====================================================

The first detailed route of the top (``make top-route``) ended after five rounds with 1,942
markers, and the count had stopped falling. Nearly all of them sat on two lines, the pin edges of
the south slices (y = 157.0 um) and of the north slices (y = 207.0 um):

===========================  ======  ======  =====  ====================
Place                        M5      M4      M2     other layers and vias
===========================  ======  ======  =====  ====================
south slice edge, y = 157    649     472     106    11
north slice edge, y = 207    582     64      0      8
elsewhere                    2       5       9      34
===========================  ======  ======  =====  ====================

Cause
-----

Most markers paired a top signal net with ``VSS`` on M5, for example a metal spacing marker
between ``_12023_`` and ``VSS`` at y = 157.09 to 157.11 um. The slice view has supply pins on M6
alone, so this ``VSS`` metal belongs to the top grid. The spine rows started at the first row of
the die grid above 157 um (157.14 um), and the rails of the outer rows take a via stack up to
every M7 strap. The M5 pads of those stacks stood within 0.1 um of the slices' M5 pins, so a wire
that came down to a pin had no room beside them. The M4 markers against the slice obstruction are
the detours that followed.

Fix
---

The floorplan now drops every spine row that comes closer than 0.4 um to a slice edge, which
costs one row at each side. The rerun left 14 markers, all at the south edge of the die, where
``scan_in[5]``, ``scan_out[4]`` and four ``ring_in_*`` pins had been put on M7 under M7 power
straps, and where short pins pushed their vias out of the die. North and south pins are now
placed on M5 alone, and every pin is 0.5 um long.

=====================================  ========  ==========================
Run                                    markers   worst kind
=====================================  ========  ==========================
spine rows up to the slice edges       1,942     M5 spacing to ``VSS``
rows 0.4 um clear of the slices        14        M7 shorts at the die edge
north and south pins on M5, 0.5 um     0         none
=====================================  ========  ==========================

The last run routed with 0 markers in about a minute at 4 threads, and so did the run with the
shorter clock tree that gave the final layout (``build/top/final/voq_top.def``).

Not checked
-----------

The three runs also differ in the placement that each change brought, and the slice views were
rewritten before the last one. Only the router's own check was run, not the sign-off DRC.
