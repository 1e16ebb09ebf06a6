Top: a designed clk trunk along the spine
==========================================

The top's ``clk`` tree clocks the spine registers at about 800 ps at SS on global-route
estimates, so every path whose clock branches part early pays 5% of a long stretch of tree on
each side. We tried a trunk of our own along the spine, with the tree builder left to make only
the trees below its taps, and judged it against the committed flow at the tree, the global route
and the routed layout. It gains no margin, so it is not in the flow. The trial's script and build folders
were not kept in the repository.

All builds start from the same placed top (``3_3_place.odb`` byte for byte, commit
``4de39db``), use the routed slice views (``max_clock_tree_path`` 230.3 to 262.4 ps on ``clk`` at
SS) and run four threads. The committed flow was built in ``build/top`` of a trial worktree.
The trunk with repeaters at most 55 um apart was
built in ``build/trunk`` beside it. Two earlier trunks with 105 um and 210 um steps
kept their logs and reports in ``build/trunk_v3`` and ``build/trunk_v4`` beside it.

The committed tree
------------------

Read on the routed and extracted top, the tree has 27 levels. The builder roots it at the middle
of its 10,095 sinks, near x = 368 um, so the first nine levels are a chain of ``BUFx12f`` without
a branch, one every 47 um, that carries the clock from the west pin to the middle in 238 ps.
Seven more levels run along the spine to each end at 27 to 32 ps a level, about 0.6 ps per um.
The slice ``clk`` pins hang at level 16 and are reached at 474 to 484 ps. Below them come a few
buffers with under 4 um of wire that hold the nearer registers back, one of the 14 clock gates
and four or five levels of gated tree, and the spine registers are clocked at 698 to 768 ps.
That is 225 to 285 ps after the slice pins, as the slice's insertion delay asks. The ingress
registers beside the pin are worst off, because their clock first runs 368 um east and then
363 um back.

The trunk
---------

The trial script hands every load of the ``clk`` port to one ``BUFx16f`` tap per
column, placed on the centre line of the spine at the column's slice ``clk`` pins. A tap net
thus holds the column's registers, its clock gates and both slice pins, and the builder still
balances the slices by their insertion delay. An H of ``BUFx16f`` drives the four taps, with its
centre between the middle columns and a node between each pair of columns, so every tap is
735 um of wire from the pin. The trunk nets have a wide rule (0.16 um on M6 and M7), are kept to
M6 and M7, and are marked so that repair leaves them alone. The builder then makes the gated
nets and ``ring_clk`` in one call and the four tap nets in a second. In a single call with the
gated nets and the tap nets together, it balanced each net on its own and left the gated
registers up to 400 ps behind the rest (``By the timer the registers of clk lie 411.5 ps
apart``). The builder is called on a list of nets through a new hook of the tool layer,
``build_clock_tree_on_nets``.

Results
-------

Latencies are rise arrivals at SS with the late derate. They and the path figures were read in
one session per build on the functional constraints, from global-route estimates made again from
the saved routes, or from extraction of the routed layout. The stage lines come from the stage
logs, which also time the shift mode. CRPR is the credit on the worst setup path of its class.

===========================================  ==============  ==============  ==============  ==============
Figure                                       committed       trunk, 55 um    trunk, 105 um   trunk, 210 um
===========================================  ==============  ==============  ==============  ==============
tree stage: spine registers, latest (ps)     757.5           761.1           644.7           595.3
tree stage: slice pins, earliest (ps)        410.8           411.5           307.1           262.0
tree stage: WNS / hold (ps)                  -18.5 / -74.8   -20.4 / -65.4   -6.3 / -51.5    -1.1 / -43.6
repair stage: WNS / hold (ps)                12.7 / 5.2      62.8 / 5.2      93.6 / 5.3      87.1 / 5.3
global route, first: WNS / hold (ps)         5.9 / -22.4     -15.6 / -64.5   -61.9 / -98.4   -16.4 / -65.1
global route, repaired: WNS / hold (ps)      34.0 / 0.7      7.3 / 0.5       1.7 / 0.5       12.8 / 0.1
global route: trunk slew, worst (ps)         no trunk        under 60        126.6           263.5
global route: spine registers (ps)           793.0 - 863.8   884.7 - 998.5   789.9 - 918.7   765.0 - 881.4
global route: slice pins (ps)                549.2 - 569.2   666.4 - 687.2   569.9 - 593.5   546.0 - 571.0
global route: setup SS / hold FF (ps)        23.8 / -0.5     1.1 / -0.7      -1.3 / -0.0     6.8 / -0.9
global route: register paths (CRPR)          23.8 (40.0)     44.0 (65.2)     20.8 (53.9)     6.8 (33.8)
global route: spine to slice (CRPR)          85.2 (62.3)     56.0 (65.2)     57.9 (53.9)     35.8 (33.8)
global route: spine to output port (CRPR)    29.0 (75.7)     43.7 (65.8)     28.1 (70.6)     11.4 (33.8)
global route: input port to spine            40.1            1.1             -1.3            39.5
clock buffers, ``clk`` / ``ring_clk``        863 / 92        767 / 86        764 / 84        753 / 83
routed: spine registers (ps)                 698.1 - 767.8   806.7 - 908.4   670.8 - 771.5   667.5 - 763.3
routed: slice pins (ps)                      473.9 - 484.1   600.5 - 613.7   463.1 - 471.6   457.8 - 477.5
routed: setup SS / hold FF (ps)              56.2 / -7.9     13.7 / -4.0     -18.6 / -2.8    43.1 / 0.7
===========================================  ==============  ==============  ==============  ==============

Only the trunk with 55 um steps keeps its pins within the 60 ps clock slew limit. With longer
steps the trunk looks 110 to 160 ps shorter on the placement estimate, but its inputs reach 127
and 264 ps of slew on global routes, and the ECO stage of the 210 um build stopped when it tried
to split a trunk net over 50 ps (``RSZ-3006 ... clk_trunk15594 is under dont_touch``). Even
these trunks are no faster on routed wires. Their stages cost 45 to 62 ps for 105 um and 80 to
118 ps for 210 um on the extracted layout, so the taps are reached at about 380 ps and the slice
pins at 458 to 478 ps, only 6 to 16 ps before the committed tree reaches them. The trunk with 55 um steps
is 100 to 135 ps later than the committed tree everywhere, because its H gives every column the
735 um of wire that only the far columns need, in steps of 55 um.

The trunk gives the register paths more common tree with 55 um steps, and they gain 20 ps of
setup slack on global routes (44.0 against 23.8 ps). The later tree takes more than that from the
port paths: the fault sideband inputs (``flt_*``) set the worst setup path of every trunk build,
at 1.1 ps with 55 um steps against 40.1 ps, and the routed layout ends 42 ps short of the
committed tree's setup slack. The 96 to 110 ``clk`` buffers and 6 to 9 ``ring_clk`` delay
buffers that the trunk saves do not make up for this.

The latency has a floor that no trunk from the west pin lowers by much. The spine registers must
trail the slice pins by the slice's insertion delay of 230 to 262 ps, and the slice pins of
column 3 lie 731 um from the pin, which a buffered clock wire in this kit covers at about 0.6 ps
per um at SS within the slew limit (0.5 ps per um on the trunks that broke it). The committed tree already reaches those pins in 474 to 484
ps. Only a shorter way to the farthest slice pin, for example a ``clk`` pin in the middle of an
edge, or a slice with less insertion delay, would shorten the tree.

Not checked
-----------

The trunk builds were not taken through the ECO stage (the 210 um build failed there, as above),
fill, sign-off or flat timing. The committed flow's ECO stage in ``build/top`` ends at 8.9 ps of
setup at SS and 10.6 ps of hold at FF. The scan reorder stage read -283 ps of setup in the 105 um
and 210 um builds (a ``QN`` output with a far scan input and 1,019 ps of slew), which the repair
behind it cleared. The 105 um build's databases were overwritten by later builds, so its routed
CRPR was not read. The global-route figures read here for the committed flow (23.8 ps) differ from
its stage log (34.0 ps), because the reading session estimates the routes again and times the
functional mode only. Every build was read the same way.
