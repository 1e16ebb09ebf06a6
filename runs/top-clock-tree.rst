Clock tree and repair of the top
================================

The top's clock tree, the repair behind it and the repair on global routes were first run on the
routed slice views of ``build/slice/views``. Timing is at SS for setup and at SS and FF for hold,
with 5% OCV and the uncertainties of the functional SDC, which is read again once the tree is
built so that the port budgets count from the mean arrival at the spine registers.

Trial abstract
--------------

The first tree was built on the trial abstract of the slice. Its ``clk`` pin is a 2.5 pF load
(the slice's whole clock net before its own tree) with no insertion delay, and eight such loads
gave a tree 63 levels deep with 1.78 ns of slew at a register and 1.1 to 1.3 ns of latency. Hold
repair then added 7,766 buffers. None of this says anything about the real slice, so the top now
takes the routed views as soon as ``build/slice/views/voq_slice_SS.lib`` exists.

Slice insertion delay
---------------------

The routed SS view gives ``max_clock_tree_path`` of 200.0 to 229.9 ps on ``clk`` over its slew
table (124.5 to 136.8 ps at FF). The tree builder balances the slice pins with that delay, and
the arrivals at the placement estimate show it:

==================  ========  ===============
Sinks               count     latency (ps)
==================  ========  ===============
spine registers     10,095    757 to 783
slice ``clk`` pins  8         530 to 571
==================  ========  ===============

Scan crossings
--------------

After the tree the only setup miss was -54.9 ps in the ``ring_clk`` group, from the lockup
latch of chain 4 into ``u_ring.first_in_data[2]``::

  Startpoint: scan_lockup_4_0 (negative level-sensitive latch clocked by clk)
  Endpoint: u_ring.first_in_data[2]$_SDFF_PP0_
  Path Group: ring_clk
                             -54.9   slack (VIOLATED)

These hops carry data only in shift, but the SI arcs have no condition on ``scan_en``, so the
functional mode timed them as a synchronous crossing from the clk fall edge to the next ring_clk
edge. The functional SDC now gives both directions between ``clk`` and ``ring_clk`` a bound of one
clk period with ``-ignore_clock_latency`` and no hold check, as the reset inputs have. Shift mode
still times them as one domain.

Global route
------------

At global-route estimates the spine registers arrive 180 ps later than at placement (about 965
ps against 785), and the 5% derates each way then cost close to 90 ps on every path whose clock
branches part early, less the 40 to 50 ps of reconvergence credit. The worst setup path runs from
the west ingress register to the column 3 register (-103.9 ps), and the worst hold path is at the
fault inputs (-60.3 ps).

Evening out the tree on global routes before the repair made things worse (TNS -26.9 ns), so it
was dropped. Behind the tree, setup is now repaired with 50 ps in hand. On global routes, setup
and hold are repaired in one incremental route and setup once more in a second, because the hold
cells move the routes of their neighbours.

Shorter tree
------------

Two changes then cut the latency and the hold cells. The tree is built from the LVT buffers
``BUFx4f``, ``BUFx8`` and ``BUFx12f`` (root ``BUFx12f``), as in the slice, with 30 ps of skew and
50 ps of slew at most. Hold repair now pads only the ends that miss the margin, not those that
meet it narrowly. Both come in through the router hooks of the tool layer
(``build_clock_tree``, ``repair_hold``). The ``clk`` tree went from 504 to 745 ps of latency to 371
to 604 ps, and the hold cells from 14,628 to 4,298 in the final netlist.

Results
-------

==============================================  =======  ==========  =======  ========
Run                                             WNS ps   TNS ps      hold ps  cells
==============================================  =======  ==========  =======  ========
tree on the trial abstract, after repair        -689.7   -7,665      -214.4   not read
routed views, after repair                      -54.9    -55         +8.6     not read
crossing bound, after repair                    +19.8    0           +7.1     not read
as above, global route without repair           -133.3   -915        -60.3    not read
new slice views, global route, tree evened out  -110.5   -26,912     +3.4     not read
setup margin 50, area priced low, global route  +21.2    0           +0.7     67,069
LVT tree, missed hold ends only, global route   +15.9    0           +0.3     not read
same, routed and extracted                      +128.0   0           -17.8    50,765
==============================================  =======  ==========  =======  ========

At 67,069 cells the netlist held 14,854 hold buffers, 10,307 slew buffers and 6,862 buffers from
setup repair, against some 30,000 cells of logic, flops and ports. In the next run of the same
flow, 5,824 of the 6,937 hold buffer chains ended at a scan input, where the long tree leaves
little reconvergence credit between neighbours on a chain. The area pricing of that row used an option of the router that the layout scripts no
longer name, and the run with the LVT tree went without it.

Not checked
-----------

The tree was not judged against sign-off's clock checks, and the scan chains were not reordered
by clock leaf, which would take most hold cells off the scan hops. The slice flow wrote new views
three times during these runs, so the rows of the table rest on different slice views.
