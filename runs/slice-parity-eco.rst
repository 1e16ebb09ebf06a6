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
rectification points are the serve decision, the two lanes' wants, the queue space, the DRR lane's
flag for going on from the word, the flushing and nonempty flags, the pick register's next state,
the fault state that an arriving cell meets, the status bit and the write data bit 9 of the
next-pointer macro. ``rectify.py`` builds the new gates on these nets and on a few named registers,
moves the loads of each point to its new driver and compares every endpoint of the patched database
with the patched synthesis (simulation, then z3 where the structure differs) before the database is
touched. ``eco.tcl`` inserts the cells, legalizes only them, chains the 48 new flags into the scan
chains, routes the touched nets, repairs setup with every frozen cell and net held, and routes
again. The slice's own ``route_eco.tcl`` then repairs hold.

What changed in this pass
-------------------------

The last build (``b8``) missed setup at SS by 63.8 ps on the serve decision. The paths ran from the
flush counts through the drop lane's want into the serve and the queue counts, and three ECO gates
sat on them: the flushing mask on all 48 flushing flags, the fault mask on all 48 fault flags (which
the DRR lane's want reads by its stream), and the hold gate behind the serve, which took the lane
choice and the DRR lane's word flag (758 ps) as inputs. We took all three off the serve:

* The fault flag of a stream is now set at the break and held while the stream is broken, so a
  broken stream reads as faulted through its own flag. The fault flags need no mask and RESUME no
  gate. Only the fault state that an arriving cell meets keeps an OR with the broken flag of the
  cell's stream, for a RESUME in the same cycle.
* The drop lane leaves a stream that breaks, including one it starts on at the same edge: its
  active flag is cleared when the error names the stream that its stream register takes. The
  search for the next stream to drop masks each flushing flag, but only where the flag enters the
  logic of the drop lane's registers outside the lane's own want (found from the netlist cones,
  since 4 of the 48 candidate terms have no net of their own).
* The hold is written as "every lane that has work goes on from the failed word". With both lanes
  busy, the turn passes to the lane not served at the last edge, which never goes on from the
  word, so this equals the old "the lane that the loop takes goes on" in every reachable state and
  keeps the lane choice out of the hold. The serve's last gate is rebuilt as one AO322 with the
  hold in it: the DRR lane's want and the two late inputs of the frozen word flag gate enter it
  directly.

The other changes are smaller. The parity check selects the entry with an AND-OR whose selects carry
the bypass, the break decode uses each stream's own nonempty flag and our own inverters on the last
stream register, and the 48 new registers form one scan chain of their own in nearest-neighbour
order, inserted where it adds the least wire. The routed repair aims 30 ps above zero, because the
timer in ``eco.tcl`` keeps the placement estimate after the extraction (its "routed" summary equals
the one before routing to the picosecond), and that estimate read the worst path 15 to 75 ps better
than ``route_eco.tcl``'s extraction of the same database in the builds of this pass. The RTL patch
follows these forms (the fault flag, the drop lane's exit and the hold), and all 16 runs of the bench of that time in
``make eco-bench`` pass on it.

The RTL patch now also names the fault state of a cell of an unknown stream (48 to 63): the broken
flag is read only for a known stream, and the frozen part stays as the frozen RTL has it. With
that, the ECO'd database and the patched synthesis agree at every one of the 20,529 endpoints, so
the ECO's sign-off configuration can name the patched synthesis as the synthesis result.

``make eco-equivalence`` now proves the ECO'd netlist in two steps with the equivalence checker:
against the patched synthesis, register by register, and that synthesis against the patched RTL.
Both end EQUIVALENT. The direct proof of the ECO'd netlist against the patched RTL, which the
target ran before, ends INCONCLUSIVE whatever stages it is given as hints (the patched synthesis',
the frozen synthesis' or none): the checker finds no relation between the registers and asks for a
reset to be named.

The worst paths are now the queue counts behind the DRR lane's want and the serve::

  u_queue_state.queued[16][5]/D   10.4 ps   _33055_ (DRR want) 726.8, AO322 777.2, queued 1181.6
  u_queue_state.queued[5][5]/D    14.3 ps
  u_free_list0.free_count[8]/D    19.0 ps
  u_egress.slots[3]/D             19.6 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - frozen
     - netlist patch, last build (b8)
     - netlist patch, this pass
   * - instances added, removed, resized, moved
     -
     - 643, 4, 0, 0
     - 545, 5, 0, 0
   * - share of the 43,226 frozen instances
     -
     - 1.50%
     - 1.27%
   * - setup at SS (route_eco extraction)
     - +44.8 ps
     - -63.8 ps
     - +10.4 ps
   * - setup at SS (routed views)
     - +62.2 ps
     - -64.0 ps
     - +10.3 ps
   * - hold at FF and SS (route_eco extraction)
     - +12.2 ps, +35.7 ps
     - +12.2 ps, +34.6 ps
     - +12.1 ps, +35.3 ps
   * - dequeue loop slack at SS
     - 363.0 ps
     - 360.4 ps
     - 360.8 ps
   * - router markers
     - 0
     - 0
     - 0
   * - endpoints equal to the patched synthesis (z3)
     -
     - all but 49, for cells of streams 48 to 63
     - all 20,529
   * - equivalence with the patched RTL (equivalence checker)
     -
     - INCONCLUSIVE
     - EQUIVALENT in two proofs, the direct proof INCONCLUSIVE

The figures come from the trial build ``t7``, which repeated an earlier build of the same sources to
the same netlist. Hold at FF is +12.3 ps and the clock pin slew 58.5 ps at SS in the
routed views, and the SLVT share is 4.3%.

What failed on the way
----------------------

* The first build with these structures ended at -58.7 ps on status bit 3. The break decode had
  put eight gates on the lines of the last stream register, which also carry the frozen select of
  the nonempty flags, and each new register had joined the scan chain behind the nearest frozen
  register, whose output then ran to the new one (a fault flag's output went from 1.5 to 9.3 fF).
  The broken flag also masked the drop lane's active flag through a select by the lane's stream,
  eight gates and 318 ps from the stream register, which made the lane's want 90 ps later.
* Our own inverters on the stream register, the drop lane's exit at the break and a scan insertion
  that adds the least wire gave -19.9 ps, still on frozen register outputs that scan wires had
  loaded. The hold was an AO211 behind the frozen serve gate then.
* The scan chain of the new registers' own and the serve gate rebuilt as an AO221 gave +6.2 ps,
  the AO322 -6.7 ps on the drop lane's exit compare, whose gates repair had moved to LVT. The
  compare in SLVT and the 30 ps repair aim gave the +10.4 ps above.
* A repair on the extraction, read back through a parasitics file so that the timer takes it, made
  ``eco.tcl``'s and ``route_eco.tcl``'s figures agree (-215.8 ps before the repair) but ended at
  -40.3 ps, because the repair could not improve the nets that it had changed. The repair stays on
  the estimate.
* Matching the drop search's candidate terms by probe found nets for only 44 of the 48 streams.
* The first break logic left the reset out of the error term, and 96 endpoints differed until the
  broken flag's next state took the reset in its last gate.

Still open
----------

The setup margin at SS is 10.4 ps, and the timer in ``eco.tcl`` still reads the placement estimate
after routing. The direct equivalence proof of the ECO'd netlist against the patched RTL is
inconclusive, so a sign-off RTL check that compares the two directly may end the same way. The
specification's Parity ECO section still describes the flushing mask, the held RESUME and the old
hold condition. No sign-off run of the ECO'd slice has been made.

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
