Slice trial synthesis
=====================

The first full-size synthesis of ``voq_slice`` was run on the slice RTL as soon as it compiled,
with the main clock at 1.0 ns, registers kept under their RTL names and the flop list limited to
cells with a scan twin. Its purpose was to count cells per unit and to pick the value of
``STREAMS`` that brings a slice nearest the planned 25,000 cells.

Setup
-----

The script is ``tools/synth.tcl`` with ``constraints/voq_slice_func.sdc``, SS Liberty for LVT,
RVT and SLVT, and the four macro views. ``STREAMS`` was changed in a copy of the package under
``build/slice/trial/``. The package in ``rtl/`` was not edited. The per-unit counts come from a
second run with every module kept, because the flat netlist names few gates after their module.

Cells by STREAMS
----------------

=======  ======  =========  ==========================
STREAMS  Cells   Registers  Against 25,000
=======  ======  =========  ==========================
48       28,828  8,991      +15%
56       31,105  9,447      +24%
64       34,004  9,903      +36%
80       39,422  10,837     +58%
=======  ======  =========  ==========================

A stream costs about 330 cells and the fixed part is about 13,000, so 25,000 cells would take
about 36 streams. Within the allowed 48 to 80, 48 comes nearest.

Cells by unit at 64 streams
---------------------------

=====================  ======  =======================================================
Unit                   Cells   Notes
=====================  ======  =======================================================
queue state            9,646   head, tail, counts and flush state of each stream
egress buffer          8,915   eight 576-bit entries behind clock gates, output register
credit account         7,499   owe, held and allocation of each stream, pool
slice registers        2,162   quanta and status
dequeue                1,493
slice input            1,207   input register of every port
DRR                    1,046
free lists (2)         605
credit out             449
read queue             291
ring node              251
next pointers          66
enqueue                42
slice glue             145
**slice**              33,863  hierarchical run; the flat run gives 34,004
=====================  ======  =======================================================

The top level has not been synthesized in this run.

Threshold voltage and flops
---------------------------

The flat run used 1,651 SLVT cells of 34,004 (4.9%), against the limit of 35%. After placement
repair the share was 11.4%. Flops map to ``DFFHQNx1`` (9,881), ``DFFHQNx2`` (14) and
``DFFHQNx3`` (2), each of which has an ``SDFHx*`` twin for the scan swap. The six
``DFFASRHQNx1`` are the stages of the three reset synchronizers and stay unscanned. Nine
``ICGx1`` clock gates come from the RTL and are kept.

Timing
------

Synthesis reported the clock of 1,000 ps out of reach by 720 ps on its own layout estimate,
on a path from ``u_queue_state.flush_left`` to ``u_drr.pick_head`` (the notes are in
``tools/logs/slice-trial-synthesis.txt``). The path is the DRR search, which the placement
record follows up. Under an unreachable clock synthesis aims at what it can reach, so every other
path is relaxed too, and the counts above can move once that path is fixed.

Later revisions
---------------

The RTL changed while the flow was brought up. At 64 streams the revision with the new DRR
search gave 37,257 cells and met the clock on the estimate with 2 ps to spare. The revision
placed as run P4 gave 35,591 cells (9,961 registers) and also met it. On that revision 48 streams
gave 29,949 cells (17,847 um2 with the macros) and 56 gave 32,719, so 48 is still the nearest
value, 20% over the plan.

Not checked
-----------

The top level was not synthesized, and no STREAMS value other than 64 was placed.
