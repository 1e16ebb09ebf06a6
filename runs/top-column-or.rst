Egress OR by column and the reset bypass
========================================

Two RTL changes came out of the first placements of the top. The egress OR is now built column by
column in a kept module, and the test bypass of every reset synchronizer is built from kit cells.
Both were rerun through ``make top-place top-check`` and ``make top-congestion`` on the slice
trial abstract, so every slice figure here is an estimate.

Egress OR
---------

``voq_top_egress_chain`` now passes the chain word through one ``voq_top_column_or`` per column.
Stage c ORs the word coming from the west with slice c (north) and slice c+4 (south). Column 0
starts from zero, the west chain register still follows column 1 and the east chain register
still follows column 3, so the latency table and the grant-to-east delay are unchanged. The only
register added is bit 1 of the west slice number, which is always 0 but is now carried like the
other bits.

Synthesis keeps ``voq_top_column_or`` whole (``TOP_KEEP_MODULES`` in the top makefile), which
gives one OR3 per bit and column, 2,339 cells in all. The netlist has 22,426 cells against 20,865
before, most of the difference being these ORs in place of the shared OR4 and OR5 trees.

The first placement let the placer put the stages where it liked, except for a band of eight
rows in the middle of the spine for each column. Global routing still overflowed by 243 tracks.
Sorting the nets on the overflowed edges by the units they join showed that most were the chain
word between two stages (1,918 of the edge counts) or between a stage and a chain register (429).
All 586 wires of the word start and end inside a band 2.2 um tall, so they crowd the few gcell
rows around it. Lowering the placement density from 0.6 to 0.45 changed nothing (244 tracks).

The band is now 64 rows (17.3 um), which is roughly what 586 wires need on M2, M4 and M6 with the
global-routing adjustment of 0.25. The other top cells keep 33 um of the spine at about 20% use.

Reset bypass
------------

``voq_reset_sync`` now builds ``test_mode ? rst_n : release_n`` as an ``AO22x1_ASAP7_75t_R`` fed
by an ``INVx1_ASAP7_75t_R`` on ``test_mode``, both instantiated like the clock gate and modelled in
``models/``. With ``test_mode`` held at 0 the inverter output is a constant 1, so the timer
disables the ``A2`` arc and ``rst_n`` stops at the mux. The placement script marks the four cells
of the top as dont-touch so that repair cannot rebuild them into one gate.

Flat timing of the placed top with the slice netlist synthesized from the same RTL
(``make top-flat``, ideal clocks, no parasitics) now ends the ``rst_n`` bound at the mux::

  Startpoint: rst_n (input port)
  Endpoint: u_slice3/u_reset_sync.u_bypass/A2 (internal path endpoint)
  Path Group: path delay
                               708.0   slack (MET)

Before the change the same bound ran through the consensus term into the synchronous resets and
missed by 69.6 ps at ``u_slice3/u_credit_account.held[44][4]``. The flat setup slack at SS in the
functional mode is now +106.0 ps, and hold is -8.1 ps, as before the tree.

Results
-------

=======================================  ===============  ===============  ===============
Figure                                   before           column stages,   column stages,
                                                          8-row band       64-row band
=======================================  ===============  ===============  ===============
global routing, total overflow (tracks)  152,315          243              32
share of the die above 100%              3.7%             0.0%             0.0%
tightest global-routing cell             341%             94%              90%
global-route wire length (um)            not read         1,520,064        1,479,685
``clk`` worst slack at placement (ps)    +37.2            +59.8            +79.9
cells after repair                       37,422           35,302           35,146
cell area after repair (um2)             6,098            5,839            5,779
=======================================  ===============  ===============  ===============

The 32 tracks left on the 64-row band are single tracks over the adjusted capacity on 31 gcell
edges, each of which still has free tracks. No edge is short of tracks, which is what the global
route stage holds detailed routing to.

The worst slack of the placement report is still the ``rst_n`` bound at ``u_slice3`` (-141.1 ps).
It comes from the slice trial abstract, which was written before the slice's own functional SDC
held ``test_mode`` at 0 and still carries 585 ps setup arcs on ``rst_n``. It goes away with the
routed slice views.

Testbench
---------

All twelve testbench runs were rebuilt and run on the changed RTL. Eleven passed at first, with
idle latency 13 and egress at 512.0 Gb/s. The ``events`` run failed with one error (stream 0x42
holds 4 credits with 1 cell queued, cycle 2504), and it failed the same way on a copy of the tree
with the old egress chain and reset synchronizer, so it did not come from these changes. After the
slice's own fix for that case (a FAULT or RESUME in the same cycle as a cell of its stream) and
``STREAMS`` = 48, all twelve runs pass, again with idle latency 13 and 512.0 Gb/s.

Not checked
-----------

No equivalence check was run on the new netlist of the top. The slice views are still the trial
abstract, so the timing of the slice boundary and every hold figure are estimates.
