Spine congestion and the egress OR
==================================

The first placements of the top overflowed in global routing between columns 1 and 3 (see the
record "First placement of the top on the slice abstract"). Counting the nets whose pins lie on both sides of a vertical cut
through the spine gave up to 2,464 nets at x = 600 um, where the plan counted about 1,250.

Cause
-----

``voq_top_egress_chain`` ORs the west chain register with slices 2, 3, 6 and 7 in one
expression, and synthesis turns it into one OR5 per bit. Each of those 586 gates takes the
outputs of four slices and the chain register, so the bits of both column 3 slices travel west
to the gate, beside the ingress bus to column 3 and the chain coming from the west. The west
chain register has the same form with an OR4 over columns 0 and 1.

Because a north slice stands R0 and its south partner MX, bit b of both slices leaves at the
same x on the spine edges. An OR of the two slices of one column, placed at that column, needs
no horizontal wire at all. Only one 586-bit bus per column then runs along the spine.

Trial
-----

We tried this on a copy of the RTL under ``build/top/scratch`` (not committed). A small module
``voq_top_chain_stage`` computes ``chain_in | north | south`` for one column, and the chain
passes through the four stages in order, with the west chain register after column 1 as
before. The function, latency and register count are unchanged. Synthesis kept every module
(``SYNTH_KEEP_HIERARCHY=1``), so that the stages could not be merged again. The rest of the
flow was the same as for the current RTL: routability-driven placement at density 0.6, scan
stitch, repair, global routing with an adjustment of 0.25 on M2 to M7.

========================================  ===============  ==========================
Figure                                    current RTL      column stages (trial copy)
========================================  ===============  ==========================
most nets across one cut                  2,464 (x = 600)  1,362 (x = 350)
placer's estimate, top 5% horizontal      1.378            0.987
global routing, total overflow            152,315          115
share of the die above 100%               3.7%             0.0%
tightest global-routing cell              341%             97%
wire length after placement (um)          1,702,117        1,263,136
``clk`` worst slack at placement (ps)     +37.2            +78.4
cells after repair                        37,422           35,965
cell area after repair (um2)              6,098            5,827
========================================  ===============  ==========================

The tightest cell of the trial lies at (342, 171) um, in the spine above column 1, at 97% of
what detailed routing can fill. Global routing of the trial shows 115 tracks of overflow in
total, against 152,315 for the current RTL::

  M2   32.51%   1 / 0 / 15
  M4   42.82%   2 / 0 / 27
  M6   40.77%   1 / 0 / 61

Outcome
-------

The spine routes once the egress OR is built column by column. We ask the RTL owner for the
column stages in ``voq_top_egress_chain`` (or an equivalent form), and the synthesis script for
a way to keep just that module, because keeping every module cost 10% more cells at synthesis
(22,929 against 20,825). Until then the current layout stays unroutable.

Not checked
-----------

The trial copy was not simulated or checked for equivalence, and no detailed routing was run on
either layout. The ``rst_n`` bound missed by 156 ps in the trial, for the reason given in the
first placement record.
