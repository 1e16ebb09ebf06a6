Slice routing, fill and scan-shift hold
=======================================

After the clock tree the slice is routed globally on M2 to M6 with the capacity cut by a quarter
on every layer, repaired again on the global routes, routed in detail up to M6, filled and written
out. These runs, at 48 streams, decided three changes to the flow.

Pin edge of the next-pointer register file
------------------------------------------

The first detailed route ended with 86 violations (27 spacing, 24 end-of-line spacing, 19 shorts
and 14 end-of-line keep-outs on M4, 2 cut spacings on V4), all within 0.1 um of the west edge of
``u_next_ptr.u_next.g_d128.u_regfile`` (``build/slice/reports/route_drc.rpt``)::

  violation type: Short
        srcs: net:_10333_ inst:u_next_ptr.u_next.g_d128.u_regfile
        bbox = (95.8800, 17.7600) - (95.8960, 17.7840) on Layer M4

The picture of the corner showed M4 stubs running from the pins into the macro and vias up to M5
tracks that cross the macro. The kit's ``fakeregfile_128x64`` starts its M4 supply bars 0.048 um
from its edge, 24 nm after the ends of its 0.024 um pins, and its M4 obstruction only at 0.1 um.
The router used that gap to reach the pins from inside. The two ``fakeregfile_64x64`` free lists,
whose bars start at 0.096 um, routed clean. The global route stage now puts a 0.15 um M5
obstruction along the pin edge of that macro, so every pin is reached from outside.

==========================  ===============  ===============
Item                        Before           After
==========================  ===============  ===============
Violations after routing    86               0
Detailed route time         25 s             226 s
==========================  ===============  ===============

The longer time of the second run comes from the wide rule on the macro clock wires, which the
router met in the same run and kept on all but 19 um of wire near the pins. The router's own
lines are in ``tools/logs/slice-route.txt``.

Fill
----

The fill step stopped because the filler list named the LVT cells only, and gaps next to RVT
cells need fillers of their own implant. The list now holds the
decap and filler cells of every threshold flavour, and the stage fails if any site of the rows is
left empty (0 in this run).

Scan-shift hold
---------------

The routed slice met hold in the functional mode but not in scan shift::

  == shift_SS  setup_wns 4875.2  hold_wns -91.3  hold_tns -984.1
  == shift_FF  setup_wns 4923.3  hold_wns -67.0  hold_tns -929.9

  Startpoint: u_ring_node.req$_SDFFE_PP0P_   Endpoint: u_ring_node.u_req_sync.meta$_DFF_P_   -91.3

In shift both clocks are timed as one domain, and the timer checks the ``D`` pins of the scan
flops even with ``scan_en`` held at 1. The functional crossings between ``ring_clk`` (64 ps of
latency) and ``clk`` (about 250 ps) then read as hold misses of up to 190 ps. The functional
repair never saw them, because its SDC drops hold between the two clocks. A stage after the tree
and another after the global route now repair hold with the shift SDC alone, at SS and FF.

==========================  ================  ================
Routed, extracted           Before            After
==========================  ================  ================
shift hold at SS, ps        -91.3             +21.7
shift hold at FF, ps        -67.0             +3.1
func setup at SS, ps        +50.6             +45.5
func hold at FF, ps         +2.8              +3.1
Hold buffers, shift stages  0                 2,296
==========================  ================  ================

Hold padding, port buffers and the macro clock wires
----------------------------------------------------

R1 added about 7,900 hold buffers over the four repair stages. The router's hold repair also pads
ends that meet the margin narrowly, 1,274 buffers in the second shift stage alone, where no end
missed. R2 repairs only the ends below the margin, and buffers every port, which sign-off asks
for (``runs/slice-signoff-timing.rst``). R3 raised the hold margin from 5 to 10 ps after sign-off
found one input path 1.1 ps short in R2. In R3 one macro clock wire (``macro_clknet_2``, to
``u_bank0.u_lane1``) ran 35 um on M3, outside its wide rule, and its pin slew rose to 104.8 ps at
TT, against at most 55 ps on every other clock pin. From R4 on the macro clock nets are kept to M4
to M6 in both routers.

===============================  ==========  ==========  ==========  ==========
Routed, extracted                R1          R2          R3          R4
===============================  ==========  ==========  ==========  ==========
Setup at SS, ps                  +45.5       +54.1       +43.6       +35.9
Hold at FF (func, shift), ps     +3.1        +1.2        +1.7        +2.1
Cells                            40,703      37,692      39,709      39,802
Cell area, um2                   6,347       6,086       6,228       6,235
Clock pin slew at TT, ps         41.3        45.0        104.8       43.6
SLVT share of cells              n/a         5.6%        7.2%        7.2%
Dequeue loop at SS, ps           +348.5      +316.5      +322.7      +323.9
===============================  ==========  ==========  ==========  ==========

Global route
------------

The tightest area of every global route lay at the foot of a lane 1 macro or just below the
next-pointer register file, at 101% to 110% of what detailed routing can fill on 0.1% of the die
or less. 15 to 61 gcell edges stayed over the capacity cut by a quarter, all with free tracks, so
no edge was over its real capacity. Antenna repair and the antenna check find nothing, because
the kit's technology LEF has no antenna rules.

Checks of the flow
------------------

Two checks of these stages were run once on a bad input. The route stage counts the violations in
the router's report and fails on any, and it failed on the first route's report with "detailed
routing left 86 violations". The fill stage compares the rows' area with the cells' and failed
with "rows are not full: 3 sites empty" after three filler cells had been taken out of the final
layout.

Not checked
-----------

No timing repair runs on the extracted design, and hold at FF is left with less than the 5 ps of
the repair margin (+1.2 ps in R2). The router's checker ran inside the route only.
