Flat timing across both levels
==============================

``make flat-timing`` (scripts/flat_timing.tcl) reads the routed top netlist and its SPEF, the
routed slice netlist, and the slice's SPEF once for each of the eight instances by instance path,
with propagated clocks and the top's SDC, in ``func`` and ``shift`` at SS and FF. The typical-only
SRAM and register-file views carry their 10% derate, so figures on paths through them are
estimates. Each session takes about a minute.

First run (F1)
--------------

Layouts from a clean worktree at commit ``c0e03f1``, before the top's ECO stage::

  FAIL  flat func SS  setup wns 27.6 ps tns 0.0 ps  hold wns -1.0 ps tns -1.0 ps
  FAIL  flat shift SS  setup wns 3940.6 ps tns 0.0 ps  hold wns -1.0 ps tns -1.0 ps
  FAIL  flat func FF  setup wns 247.0 ps tns 0.0 ps  hold wns -12.4 ps tns -290.3 ps
  FAIL  flat shift FF  setup wns 4403.6 ps tns 0.0 ps  hold wns -60.5 ps tns -5999.0 ps

In ``func`` at FF, hold missed on the ports into the west input register (``in_data[442]`` to
``u_ingress.west_data[442]``, -11.4 ps). The top repaired hold before routing only. The ECO
stage after routing (runs/top-eco.rst) took these up.

In ``shift`` at FF, hold missed by up to 60 ps inside the slices, on ``ring_clk`` to ``clk``
paths of the ring node (``u_slice1/u_ring_node.addr_hold[4]`` to ``reg_addr[4]``). In shift both
clocks form one domain. The launching ``ring_clk`` flop was clocked at 200.8 ps and the capturing
``clk`` flop at 403.7 ps, because the top's two trees share no branch and reach the slice pins
with different latencies. Alone, the slice sees both clocks at 0 at its pins and keeps +23.6 ps
of its own. A later top with a deeper ``clk`` tree read -137 ps here. The fix gives each slice's
``ring_clk`` pin at least the ``clk`` pin's latency at both corners, by SLVT delay buffers at the
``ring_clk`` root and then per slice pin after the tree (27 buffers), and raises the ECO's hold
margin to 12 ps, since flat timing read the top's port paths 6 to 11 ps worse than the top's own
view. A trial with a slice netlist that did not match its SPEF gave false slice-internal misses
(-94.7 ps setup) and was set aside. The flow writes both from the same database.

Final run (F2)
--------------

Layouts from a clean worktree at commit ``0a8c886`` (slice as at ``c4651d5``)::

  pass  flat func SS  setup wns 13.9 ps tns 0.0 ps  hold wns 27.4 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat shift SS  setup wns 4643.0 ps tns 0.0 ps  hold wns 27.4 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat func FF  setup wns 189.0 ps tns 0.0 ps  hold wns 9.9 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat shift FF  setup wns 4759.1 ps tns 0.0 ps  hold wns 9.9 ps tns 0.0 ps  0 lines of unconstrained endpoints

Worst paths:

.. list-table::
   :header-rows: 1

   * - Session
     - Slack (ps)
     - Path
   * - func SS setup
     - +13.9
     - ``flt_valid`` to ``u_fault_decode.north_event[0]``
   * - func FF hold
     - +9.9
     - ``u_credit_merge.g_fifo[2].entry[0][0]`` to ``entry[3][1]``
   * - shift FF hold
     - +9.9
     - the same
   * - func SS hold
     - +27.4
     - ``u_output_fifo.g_entry[7].word[90]`` to ``u_egress_chain.chain_data[58]``

The setup path, abridged (ps)::

   772.9  772.9   clock network delay (propagated)
   550.0 1322.9 ^ input external delay
    60.4 1383.3 ^ flt_valid (in)
    ...
         1601.6   data arrival time
   664.1 1664.1   clock network delay (propagated)
   -30.0 1634.1   clock uncertainty
   -18.6 1615.5   library setup time
          13.9   slack (MET)

The port budget counts from the mean ``clk`` arrival (772.9 ps), and the north edge register is
clocked 109 ps before it, so this path has the least room of the design. The fault sideband has
the largest input delay (550 ps) and crosses the 163 um from the north pins to the first row.
