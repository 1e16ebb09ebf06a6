First placement of the top on the slice abstract
================================================

The top was taken through synthesis, floorplan, grid, scan swap, global placement, scan stitch
and placement repair (``make top-place``) with the slice abstract of ``build/slice/abstract``.
Timing is at SS with ideal clocks, 5% OCV and 30 ps of setup uncertainty, on placement
parasitics. All slice figures come from the abstract, so they are estimates.

What we saw
-----------

The first run on the real abstract failed its report stage on 16 unconstrained endpoints, all of
them the ``rst_n`` and ``ring_rst_n`` pins of the eight slices::

  Warning: There are 16 unconstrained endpoints.
    u_slice0/ring_rst_n
    u_slice0/rst_n
    ...

The abstract gives ``rst_n`` a setup arc of 585 ps to ``clk`` (and arcs to ``ring_clk``),
because the slice's functional SDC leaves ``test_mode`` free and the reset bypass mux then
reaches every flop. At the top ``rst_n`` is an asynchronous input with a bound, not a clocked
port, so those setup checks have no clocked arrival. The same arc eats most of the one-period
bound, and the far slices miss it::

  max_delay/setup group path delay
  u_slice3/rst_n (voq_slice)            442.8  484.4  -41.6 (VIOLATED)

Flat timing of both netlists (``scripts/flat_timing.tcl``, placement parasitics of both levels)
shows where the arc comes from. With ``test_mode`` held at 0 the path still runs through the
bypass mux of ``voq_reset_sync`` into the synchronous resets of the slice::

  rst_n (in) ... rebuffer491/Y (BUFx12f_ASAP7_75t_SL)              495.6
  u_slice3/_42618_/Y (OA222x2_ASAP7_75t_SL)                          562.7
  ...
  u_slice3/u_credit_account.held[44][4]$_SDFF_PP0_/D               1035.2   -69.6 (VIOLATED)

Synthesis built the mux ``test_mode ? rst_n : release_n`` as one OA222 with the consensus term
``rst_n | release_n``. That term keeps ``rst_n`` sensitized for the timer when ``test_mode`` is
0, although the logic no longer depends on it. Case analysis alone therefore cannot remove the
arc. The mux in ``voq_reset_sync`` should be built from kit cells that a constant
``test_mode`` blocks (an AO22 and an inverter, instantiated like the clock gate), and the slice's
functional SDC should then hold ``test_mode`` and ``scan_en`` at 0. Both are asked of their
owners. Sign-off's ``constrained`` check accepts these pins because a ``set_max_delay`` bounds
them, so the flow's own check now accepts an endpoint with a finite setup slack and lists it as
bounded only.

Two other misses came from our own set-up. With ``scan_en`` left free in the flow, the paths
from ``scan_en`` into the slices were timed at 1 GHz (-327 ps at ``u_slice7/scan_en``), although
no mode switches it at that rate. We now read the functional SDC as signed off, with
``scan_en`` at 0. The shift paths keep their hold checks, because the SI arcs of the scan flops
carry no condition on SE, and ``repair_design -case_ports`` still builds the ``scan_en`` tree.
With all scan ports in the middle channel, chain 3 ended 300 um from its pins and
``scan_out[3]`` missed its 300 ps output budget by 9.6 ps. The scan ends of columns 0 and 1 now
sit below channel 0 and those of columns 2 and 3 below channel 2.

Congestion
----------

Global routing of the placed top (``make top-congestion``) overflows in the spine between
columns 1 and 3, where the chain register and the output FIFO sit. Counting the nets whose pins
lie on both sides of a vertical cut gives the least horizontal demand:

======  =====  =====  =====  =====  =====  =====  =====
x (um)  100    200    400    500    600    700    800
nets    1,258  1,839  1,314  1,892  2,464  1,800  757
======  =====  =====  =====  =====  =====  =====  =====

The plan counted about 1,250 wires, and the spine's M2, M4 and M6 give roughly 2,000 usable
tracks once cell access is taken off M2. The excess is the egress OR. Synthesis builds one OR5
per bit from the west chain register and slices 2, 3, 6 and 7, so both slices of column 3 send
their 586 bits west to a gate between columns 2 and 3, beside the ingress bus and the chain.
An OR of the two slices of each column, kept apart and placed at its column, would leave one
586-bit bus per column in the spine. This needs a change in ``voq_top_egress_chain`` or a kept
module, which is for the RTL owner.

We tried a region that holds the output FIFO at the east end of the spine at half density. The
FIFO's eight entries and read mux then crowded a 78 um strip, and the tracks over capacity rose
ninefold, so the region was dropped.

Results
-------

====================================================  =======  =======  =======  =======  ===========================
Run                                                   WNS ps   clk ps   TNS ps   hold ps  global route
====================================================  =======  =======  =======  =======  ===========================
timing-driven, density 0.6, older RTL                 not run  not run  not run  not run  3.8% of the die over 100%
scan_en free, scan pins in the middle channel         -327.3   -327.3   -28,632  +26.8    not run
scan_en at 0, scan pins in the middle channel         -110.9   -9.6     -294     +19.5    not run
scan pins by column                                   -114.4   -6.4     -396     +18.9    not run
new RTL, routability-driven, density 0.35             -94.9    +37.8    -189     +10.1    not run
as above with the FIFO region                         -42.9    not read -84      +19.5    not run
FIFO region, density 0.6                              not run  not run  not run  not run  7% of the die over 100%
no region, routability-driven, density 0.6            -41.6    met      -80      +19.4    3.7% of the die over 100%
M9 straps centred on the bumps                        -81.9    +37.2    -184     +8.4     not run
====================================================  =======  =======  =======  =======  ===========================

WNS and TNS are the worst of all groups, which from the third row on is the ``rst_n`` bound.
Its value moves by tens of picoseconds from run to run with the buffer chain that repair builds
across the spine.
The ``clk`` column is that group alone. Its last misses were ``scan_out[3]`` and the path from
``out_ready`` into the output register, which the RTL now takes through the register's clock
gate. In the last run the routing overflow is 51,976 tracks on gcell edges above 115%, against
479,787 with the FIFO region. The last run has 37,422 cells and 6,098 um2 of cell area in the
spine, 14.6% of its rows.

Not checked
-----------

No clock tree was built, so the slices' insertion delay is still counted inside their arcs and
hold is not meaningful yet. Global routing took about six minutes each time, and the first run
of the table ran on an older RTL. Detailed routing, IR drop and the sign-off checks beyond
``--early`` were not run.
