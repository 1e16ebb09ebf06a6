Slice: parity ECO as a netlist patch
====================================

The first ECO stage synthesized the patched RTL and rebuilt every endpoint whose cone had changed
from the new netlist. The patch holds the loop's serve decision on a parity error, and 2,855
endpoints lie behind that decision, so the stage added 9,195 instances and removed 7,959 of the
43,375 frozen ones (39.6%, against a limit of 3%). Almost none of the intermediate nets of the new
synthesis match the routed netlist, which is why whole cones went in.

The stage now patches the routed netlist at the few nets where the new logic enters. A copy of
the frozen RTL with probe ports (``eco/flow/probe.patch``) is synthesized, and each probe is matched
to the nets of the routed database by simulation value and a z3 proof, in either polarity. The
rectification points are the serve decision, the fault flags, the flushing flags, the per-stream
RESUME decode, the fault state that an arriving cell meets, the pick register's next state, the
status bit and the write data bit 9 of the next-pointer macro. ``rectify.py`` builds the new gates
on these nets, moves the loads of each point to its new driver and compares every endpoint of the
patched database with the patched synthesis (simulation, then z3 where the structure differs)
before the database is touched. ``eco.tcl`` inserts the cells, legalizes only them, stitches the
48 broken flags into the scan chains, routes the touched nets, repairs setup on the extracted
parasitics with every frozen cell and net held, and routes again. The slice's own
``route_eco.tcl`` then repairs hold.

The RTL patch was revised so that the change stays local, with the same behaviour at the ports.
A broken stream reads as faulted and as not flushing through its broken flag, and its fault flag
and flush count are left as they are, so FAULT and FLUSH need no gating and only RESUME is held
back. The pick handshake takes the held serve, which gives the same result, since a DRR switch
never goes on from the word. All 16 runs of ``make eco-bench`` pass on the revised patch.

Timing decided the shape of several gates. In the frozen layout the serve decision reaches the
queue counts with 68.7 ps of setup slack at SS and the fault state of an arriving cell has 64 ps,
far less than the 363 ps of the dequeue loop to the macro address. The parity trees therefore start
at the macro output, one per entry, the lane choice enters the last gate of the serve, the write
parity comes from the free-list heads with the bank choice at the end, and the broken flag of the
arriving cell is selected by a decode and a tree of inverting gates of its own. On build ``b8``::

  summary stage eco_routed wns -241.6 ... setup_FF 257.8 hold_FF 13.7
  summary stage eco_routed_repair wns -36.6 ... setup_FF 257.8 hold_FF 13.7
  route_eco SS  setup -63.8 ps  hold 34.6 ps
  route_eco FF  setup 272.6 ps  hold 12.2 ps
  changed 647 (1.50% of the frozen instances, limit 3%)

.. list-table::
   :header-rows: 1

   * - Figure
     - frozen
     - first ECO stage
     - netlist patch (b8)
   * - instances added, removed, resized, moved
     -
     - 9,195, 7,959, 0, 0
     - 643, 4, 0, 0
   * - share of the frozen instances
     -
     - 39.6%
     - 1.50%
   * - setup at SS (route_eco extraction)
     - +44.8 ps
     -
     - -63.8 ps
   * - hold at FF, SS (route_eco extraction)
     - +12.2 ps, +35.7 ps
     -
     - +12.2 ps, +34.6 ps
   * - router markers
     - 0
     - 0
     - 0
   * - endpoints equal to the patched synthesis (z3)
     -
     -
     - all but 49, which differ only for cells of streams 48 to 63

The 49 endpoints are the next-pointer write data and the bypass copy. The RTL reads the fault
state of the arriving cell's stream for every cell and leaves it open for unknown streams, and the
frozen netlist and the patched synthesis fill that case differently. The equivalence check with
the patched RTL (``eco-equivalence``) did not pass: it ended INCONCLUSIVE after finding runs in
which paired registers differ with no port showing it, which fits this case but was not proven.

What failed on the way: gating every event of a broken stream through a select of its flag by the
event's stream put about 250 ps on the FLUSH path into the DRR search (-140 ps at SS). A setup
repair on the placement estimate buffered the new nets for paths that the routed slice meets (the
estimate gives about -620 ps on the frozen paths), so setup is judged on the extracted parasitics.
A write parity taken from the write data and a select of the arriving cell's flag on the frozen
stream lines gave -622 ps into the next-pointer macro.

Open: setup at SS. The worst paths run from the flush counts through the drop lane and the serve
into the queue counts (-64.0 ps on the view's parasitics, TNS -4.6 ns).
The parity check itself arrives at 696 ps with +28 ps. The cost lies in two gates on the serve:
the flushing mask moves the lane choice from 681 to 738 ps and the frozen serve from 719 to 772 ps,
and the hold gate adds about 80 ps after it, against the 68.7 ps that the frozen serve had. The
dequeue loop to the macro address keeps 360.4 ps (363.0 ps frozen). A trial that let the routed
repair size frozen cells as well ended at the same figure (-36.9 ps against -36.6 ps on eco.tcl's
own extraction), so the serve gates themselves must move: the flushing mask after the drop lane's
select of its stream, and the hold into the lane choice rather than behind the serve. The
equivalence verdict is open too.

The count script
----------------

``eco/count_changes.py`` compares the pre-fill DEF of the ECO'd slice with the frozen one and
counts added, removed, resized and moved instances against the frozen count. It fails at 3% and
also fails if the die area, a port or a macro moved. It was seen to fail on a bad input: a copy of
the frozen DEF with every 23rd placed cell moved by one site gave 4.09% and exit 1, and a copy with
one macro shifted failed on the macro. The frozen DEF against itself passes. The commands::

  awk '/^COMPONENTS/,/^END COMPONENTS/ { if ($0 ~ / PLACED \( /) { n++; if (n % 23 == 0)
    for (i = 1; i <= NF; i++) if ($i == "PLACED") { $(i + 2) += 54; break } } } 1' \
    FROZEN/9_detailed_route.def > moved.def
  python3 eco/count_changes.py FROZEN/9_detailed_route.def moved.def
