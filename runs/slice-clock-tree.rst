Slice clock tree and the macro clock pins
=========================================

The slice has 9,000 to 10,000 flops on ``clk``, 47 on ``ring_clk`` and 16 macro clock pins
(``clk`` of the ten payload macros, ``wclk`` and ``rclk`` of the three register files). The tree
is built from LVT ``BUFx4f``, ``BUFx8`` and ``BUFx12f`` with the clock wires estimated on M5, a
skew bound of 20 ps and a slew aim of 50 ps. The SDC is read again once the tree stands, so the
port budgets count from the mean arrival, and setup and hold are then repaired at SS and FF.
Runs C1 to C4 were made at 64 streams with ``make slice-cts`` or a copy of its script that stops
before repair. The routed figures at the end are from run R1 at 48 streams.

C1: macro pins hung on the nearest leaf after the tree
------------------------------------------------------

We first took the macro pins off the clock net before the tree and connected each one afterwards
to the nearest leaf buffer of the ungated tree. A payload macro's ``clk`` pin sits at its top
corner, in the pin channel, and the nearest leaf buffers were 63 to 126 um away. The pin put
25 fF at the end of that wire on a leaf net that already drives about 40 flops::

  23.8  153.7 ^ clkbuf_leaf_12_clk/Y (BUFx12f_ASAP7_75t_L)
 112.2  265.9 ^ u_bank0.u_lane0.g_w128.u_ram/clk (fakeram_256x128)
  50.0  308.8   library hold time
 -80.4   slack (VIOLATED)

A late macro clock turns the macros' 50 ps input hold into a hold miss on every ``wd_in`` bit. Hold
repair then inserted 9,787 buffers, and the cell area grew from 6,701 to 7,418 um2.

C2 and C3: buffers after the tree, and the plain tree
------------------------------------------------------

Giving each macro a buffer at its foot, fed from a chosen level of the finished tree, brought the
macros in on time but loaded the upper branches that fed them. The flops then spread over 234 to
301 ps at SS, and 4,258 scan-shift endpoints fell within 15 ps of a hold miss at FF. Hanging the
pins straight on the clock net and letting the tree builder place them gave balanced flops (261
to 272 ps at SS) but macro pins 20 to 25 ps late with slews of 226 ps.

C4: macro buffers as sinks of the tree
--------------------------------------

Each macro now gets its own ``BUFx12f`` before the tree is built. A payload macro's buffer stands
3 um below the macro at the pin's x, and a register file's beside its pins. The wire from the
buffer to the pin has a non-default rule of five times the width (0.12 um on M4 and M5, the next
width in the layers' tables) and is left out of the tree build, so the tree builder balances each
buffer input as a sink with the delay behind it.

========================================  ============  ============
Item (64 streams)                         C1            C4
========================================  ============  ============
Clock arrival at SS, flops and macros     250 to 443    196 to 245
Hold before repair at FF, ps              -161.2        -34.6
Hold buffers of the tree stage            9,787         2,884
Cell area after the tree stage, um2       7,418         6,905
WNS at SS after repair, ps                -1.3          +33.7
========================================  ============  ============

In C1 the macros are the latest sinks and in C4 the earliest. After detailed routing and
extraction (R1) the macro clocks arrive 60 to 85 ps before the flops at SS (163.6 ps at
``u_bank0.u_lane0`` against 248.6 ps at the latest flop). Neither the tree builder nor the
estimates from placement and global routes see the wide rule, so they take the channel wire at
its plain resistance and feed the macro buffers early. Setup into the payload macros pays for
that and still met (+45.5 ps at SS in R1), and hold into them gains. The same misreading makes
hold repair before routing pad macro inputs that need no padding once routed.

Hold margin
-----------

With a margin of 15 ps every scan path from ``QN`` to the next ``SI`` needed padding at FF, because
clock to output there is about 31 ps against 10 ps of uncertainty and 7 ps of hold time. We went
to 5 ps, and routed hold at FF kept +3.1 ps in R1. Sign-off later found one input path 1.1 ps
short at that margin (R2), so the margin is now 10 ps, repaired only where an end misses it
(``runs/slice-signoff-timing.rst``).

Not checked
-----------

Skew between the macro clocks and the flops is not bounded by any check of the flow. The ring
clock tree (eight buffers, 64 ps) was built in every run and not studied further.
