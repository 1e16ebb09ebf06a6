Top: scan chains by clock leaf, and the slew buffers of the spine
===================================================================

The final top held 9,068 hold buffers, 11,633 slew buffers (``load_slew``) and 8,190 setup
buffers (``rebuffer``) among 53,083 cells. Of the hold buffers 4,807 sat on chains that ended
at a scan input. The figures in this record come from one build of the committed flow and from
builds with the changes below, each with the same routed slice views and four threads.

Scan order by clock leaf
------------------------

The stitch runs before the clock tree and orders the top's flops of each chain by distance
alone. Once the tree is built, two neighbours on a chain hang on different leaf buffers in
6,959 of the 10,093 hops between two top flops. Each such hop pays on-chip variation on the part
of the tree that the two flops do not share, and with a direct ``QN`` to ``SI`` wire it fails
hold.

A new stage (``4_1_reorder``) between the tree and its repair now orders each chain again. The
chain keeps its flops, its slice and its domains: the flops of one clock net run as one piece,
the nets follow each other nearest first from the slice's ``scan_out[3]``, and the net nearest
the first buffer towards ``scan_out[k]`` comes last, so that the port buffers stay where they
are. The ``ring_clk`` run of chain 4 goes in as one piece between two ``clk`` flops with a
lockup latch at each end, as the stitch placed it. Buffers that repair had put on the old hops
are removed. The stage walks every chain again and writes ``reports/scan_chains.txt`` with the
flops in their new order and one summary line per chain.

Hops between clock nets fell from 6,959 to 684 (6,832 to 511 with the larger repeaters below).
The chain wire grew from 16.9 mm to 33.9 mm, because neighbouring leaves interleave, and 107 hops
are longer than 20 um against 54 before. Before its repair the stage reads up to -216 ps of setup
on output ports whose register now also drives a far scan input, and the repair behind the tree
closes these.

Slew buffers
------------

Placement left 1,395 of them, and repair behind the global route put in the rest. There,
``repair_design`` inserted 9,434 buffers in 9,204 nets, though it found only 77 slew violations
and 196 long wires. The router also sharpens every edge above 71 ps on nets among the slices,
against crosstalk, and it flagged 9,364 nets for that. The same repair on the same database with that
cure turned off inserted 301 buffers in 262 nets.

On the global routes of the committed flow 15,545 nets have an edge over 71 ps at SS. Most of
them are repeater segments, largely 50 to 100 um long, that ``BUFx2`` (4,863) or ``BUFx3``
(3,469) drive, and most of the rest start at x1 gates from synthesis (``INVx1`` 2,112,
``SDFHx1`` 1,431, ``OR3x1`` 1,099). By the nets that they serve, the slew buffers at the global
route sit on:

==============================================================  =====  =======  ==============
Net class (driver, where)                                       nets   buffers  mean span (um)
==============================================================  =====  =======  ==============
ingress word from ``INVx1``/``INVx2`` to all four columns       578    3,377    473
egress word from one column's OR3/OR2 to the next column's      1,164  3,381    209
column OR to the west, chain and description registers          679    1,418    143
register ``QN`` to a scan input and its logic (scan hops)       652    886      87
inverters into slice inputs (``in_data``)                       365    685      167
``scan_en`` tree                                                1      458      1,050
==============================================================  =====  =======  ==============

Two fixes at the cause were tried on the reordered top. Long nets on the upper layers (over
100 um at placement to M4 and up, over 150 um to M6 and M7) cut the slew buffers at the global
route from 11,839 to 10,507, but the setup buffers rose by 2,000 and the first global route had
12,672 edges over their adjusted capacity (1,673 in the committed flow), so that change was
dropped. Placement repair that takes no ``BUFx2`` or ``BUFx3`` cut them to 10,812 and is kept.
It helps less than it could, because the sizing in the repair behind the tree takes most
repeaters back to ``BUFx2`` and ``BUFx3`` (4,163 and 3,585 of them) just before the global
route. Its global route ends with 2,726 edges over the adjusted capacity, against 663, all with
free tracks, and detailed routing ends with no markers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - committed flow
     - scan reorder
     - scan reorder and repeaters of BUFx4 up
   * - hold buffers behind the tree
     - 5,997
     - 3,047
     - 2,700
   * - hold ends behind the tree
     - 3,055
     - 820
     - 614
   * - hold buffers, global route
     - 6,365
     - 3,122
     - 2,763
   * - slew buffers, global route
     - 11,633
     - 11,839
     - 10,812
   * - setup buffers, global route
     - 8,190
     - 7,957
     - 7,858
   * - cells, global route
     - 50,380
     - 47,103
     - 45,466
   * - setup and hold, global route
     - +6.8 and -0.1 ps
     - +19.0 and +0.8 ps
     - +36.3 and -0.5 ps
   * - hold buffers, final
     - 9,068
     - 3,355
     - 2,930
   * - slew buffers, final
     - 11,633
     - 11,839
     - 10,812
   * - cells, final
     - 53,083
     - 47,336
     - 45,633
   * - setup, final (SS)
     - +12.8 ps
     - +12.5 ps
     - +69.9 ps
   * - hold, final (FF and SS)
     - +9.9 and +27.4 ps
     - +9.5 and +37.7 ps
     - +10.1 and +26.4 ps
   * - router markers after the ECO
     - 0
     - 0
     - 0

Of the 2,930 hold buffers of the last column, 288 end at a scan input and 487 at a data input
(4,807 and 758 in the committed flow). Our scan shift check passes on both reordered tops with
the lengths from the new chain report.

Crosstalk repair
----------------

No limit of the design asks for crosstalk repair, so the flow now turns it off behind the global
route (commit 570c716). On the slice views of 606fb6b with the scan reorder, the larger repeaters
and SLVT hold cells, the slew buffers of the final top fell from 6,582 to 823, and the flow's final
setup at SS rose from +2.8 ps to +20.9 ps (build folders vabuild and vbbuild). The first trial set
it at the floorplan, where it also changed how placement repair treats the ports, and the scan
stitch then found ``scan_in[0]`` reaching no slice; it is set behind the tree only.

Not checked
-----------

No sign-off run was made on the layouts of this record. The repair behind the tree and its sizing,
which undo most of the larger repeaters, were left as they are. The sign-off figures of the
committed flow are in make-signoff-1.rst.
