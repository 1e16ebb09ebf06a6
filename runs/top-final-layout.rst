First routed top
================

The top now goes through every stage after placement: clock tree, repair behind the tree, global
route with repair, detailed route, fill, the final DEF and the GDS merge with the routed slice
(``make top-final top-gds``). It runs on the routed slice views of ``build/slice/views`` and the
slice GDS written from the same slice layout, so the top's own paths are real, but the slice
boundary is only as good as those views.

Stages
------

Setup is at SS and hold at SS and FF, with 5% OCV and the functional SDC. Up to global route the
parasitics are estimates, and the last row is on parasitics extracted from the routed layout.

=============================  =======  ========  =======  =====================================
Stage                          WNS ps   TNS ps    hold ps  notes
=============================  =======  ========  =======  =====================================
clock tree, before repair      +19.5    0         -80.2    ``clk`` latency 371 to 604 ps
repair behind the tree         +52.6    0         +5.2     rows 15.0% full
global route, before repair    -87.1    -276      -31.2    205 edges over the adjusted capacity
after setup and hold repair    +15.9    0         +0.3     rows 17.2% full
after the second setup round   +15.9    0         +0.3     197 edges over the adjusted capacity
detailed route                 n/a      n/a       n/a      0 router markers
fill and extraction            +128.0   0         -17.8    final
=============================  =======  ========  =======  =====================================

No gcell edge was short of tracks at any global route. The edges over the adjusted capacity are
each one track over what is left after the 0.25 adjustment, and each has free tracks. Setup came
out about 110 ps better on extracted parasitics than on the global-route estimate.

The final netlist has 50,765 cells besides taps, fill and the eight slices, and 7,019 um2 of cell
area. Of these, 4,298 are hold buffers, 8,496 slew buffers and 6,149 buffers from setup repair.
SLVT cells are 12.3% of the count.

GDS
---

``make top-gds`` merged the final DEF with the kit's cell layouts and
``build/slice/final/voq_slice.gds``. The result has one top cell, ``voq_top``, 840 by 364 um, with
eight ``voq_slice`` instances of 200 by 152 um. The four SRAM masters stay empty, as the kit ships
no layout for them.

Sign-off timing
---------------

``signoff run signoff/voq_top.toml -j 4 --only slack,electrical --out build/signoff_runs/top_timing``
ran twice, each time about 17 minutes with SIGNOFF FAIL. On this layout setup is met in both modes
at every corner (worst +46.1 ps). Hold misses on scan hops at FF and, barely, at TT, and the
``scan_en`` tree and the ``ring_rst_n`` port fail the electrical check::

  fail hold/func/FF: -0.012105 ns (at least 0), u_egress_chain.chain_data[34]$_DFF_P_/QN to
    u_output_fifo.out_data[127]$_DFF_P_/SI; 125 of 25129 endpoints miss, by 0.3574 ns in all
  fail slew/func/SS: 97 pins over; worst u_output_fifo.stored[3]$_SDFFE_PP0P_/SE 0.3566 ns
    (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

The first run was on the previous routed layout, whose tree was built from RVT buffers and
carried 14,628 hold buffers. Setup was met with +85.2 ps in the functional mode at SS, and hold
and the ``scan_en`` slew failed by a few picoseconds::

  fail hold/func/FF: -0.008659 ns (at least 0), in_data[450] to u_ingress.west_data[450]$_DFF_P_/D;
    1 of 25129 endpoints miss, by 0.008659 ns in all
  fail slew/func/SS: 32 pins over; worst u_ingress.g_column[1].data[157]$_DFF_P_/SE 0.3263 ns
    (at most 0.32)

==================================  ===============  ===============
Check                               previous layout  this layout
==================================  ===============  ===============
worst setup slack (ps)              +3.6             +46.1
hold at SS, func and shift (ps)     -3.0 (1 end)     met
hold at TT (ps)                     -7.3 (1 end)     -1.3 (2 ends)
hold at FF (ps)                     -8.7 (1 end)     -12.1 (125 ends)
``scan_en`` slew over 0.32 ns       32 pins          97 pins
ports without a buffer              0                1 (``ring_rst_n``)
==================================  ===============  ===============

With hold repair limited to the ends that miss, the scan hops keep no margin, and extraction then
leaves 125 of them short at FF. The previous layout's one hold miss was a west-edge input behind
the west clock gate. In both layouts the ``scan_en`` tree is repaired on placement estimates only.

Not checked
-----------

The flow has no repair after detailed routing, which is where the hold misses on scan hops, the
``scan_en`` slew and the ``ring_rst_n`` buffer would be mended. Sign-off's DRC, LVS, IR
drop and the checks beyond slack and electrical were not run, and neither was flat timing of both
levels on routed parasitics.
