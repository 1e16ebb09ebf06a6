make signoff on a clean clone (first run)
=========================================

Commit ``4569731`` was cloned into an empty folder with an empty build folder and run as one
command::

  make signoff SIGNOFF_FLAGS=--record

``--record`` writes the run's figures to runs/signoff.csv, because the layouts of this pass moved
them, so the record check of this run records and does not compare. The run took 3 h 25 min
(13:26 to 16:51 UTC) and ended with make's exit status 2, because the top did not sign off.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (UTC)
     - Result
   * - slice synthesis to GDS and views
     - 13:26 to 13:36
     - built
   * - top synthesis to GDS
     - 13:36 to 13:43
     - built
   * - slice whole run
     - 13:43 to 14:37
     - SIGNOFF PASS, 28 checks
   * - top whole run
     - 14:37 to 16:39
     - SIGNOFF FAIL, 21 checks pass
   * - own checks
     - 16:39 to 16:51
     - all pass

Verdict lines::

  SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL voq_top (not signed off): 21 passed; failed: gatesim, equiv, rtl, placement, power, ir, drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record
  pass  flat func SS  setup wns 28.7 ps tns 0.0 ps  hold wns 24.6 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat func FF  setup wns 201.4 ps tns 0.0 ps  hold wns 6.4 ps tns 0.0 ps  0 lines of unconstrained endpoints
  scan shift: all 4 chains passed
  scan shift: all 8 chains passed

The slice
---------

Setup is +69.4 ps at SS and hold +10.1 ps at FF (W2: +38.5 ps and +2.1 ps), static drop 0.41%,
power 65.5 mW on the workload (an estimate, since the SRAM power is typical only), DRC shows no
marker beyond the stock classes (33,289 stock markers in 12 rules on 68 of 340 windows), and LVS,
equivalence, RTL, gate-level simulation, coverage and mutants pass.

The top
-------

Two faults of the flow made most of the failures:

* Equivalence, RTL and all 12 gate-level runs failed on ``out_data[57]`` and on ``in_data[53]`` of
  ``u_slice1`` and ``u_slice5`` and ``in_data[472]`` of ``u_slice3`` and ``u_slice7``. The scan
  reorder had moved the first buffer on each chain's way out to the chain's new last flop, but
  repair had also hung functional loads on that buffer. Power and IR stopped for the same reason,
  since the workload failed on the netlist. Commit ``5daf887`` gives each chain a new exit buffer.
* ``electrical`` found ``out_ready`` without its port buffer, which setup repair in placement had
  taken out. Commit ``b114dd5`` keeps every input port buffer from repair.

On the top rebuilt from ``b114dd5`` (build folder ``fixbuild``), sign-off's checks run alone give
equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24, electrical 13 of 13 and corners 11 of 11, and slack 40
of 42: hold at FF misses by 1.1 ps on two ingress bits::

  fail hold/func/FF: -0.001115 ns (at least 0), in_data[451] to u_ingress.west_data[451]$_DFF_P_/D; 2 of 25129 endpoints miss

Setup is +43.8 ps at SS there. The flow's routed ECO reads +12.2 ps of hold on the same paths, so
its port budget counts from another reference than sign-off's. Our own checks pass on that top:
every clock tree pin within 54.5 ps at SS, scan shift through all chains, the four-state run, and
flat timing at +44.8 ps setup and +0.0 ps hold at FF.

Two more failures stand apart from the faults above:

* ``drc`` found one rule that stock blocks do not break::

    fail rule/M4.W.3: 24854 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (409.21, 376.97) ...

  Every marker lies inside a slice's outline near the macros, on an M4 edge 0.096 um long. At the
  first marker, (409.21, 376.97), neither the top's GDS nor the slice's draws an M4 shape. The place
  is over ``u_bank1.u_desc`` of ``u_slice1`` (a ``fakeram_256x64`` at (182.52, 118.80) in the
  slice), whose LEF gives its supply pins as M4 straps 0.096 um tall (for example ``RECT 0.048 0.384
  16.672 0.480``), an even multiple of the 0.024 um minimum width. So the markers come from the
  kit's macro pins, which the command draws for black boxes. The slice's own whole run, which takes
  the same macros as their LEF pins, finds none, and whether these pins count is not yet settled.
* ``placement`` stopped without a verdict::

    RESULT 1 vector::_M_range_check: __n (which is 801) >= this->size() (which is 197)

  The top has 197 rows, and since the ring clock pocket they are not one block. Row 801 is where a
  spine row would fall if the rows were counted up from the die's edge, so the legality check of the
  command takes the rows as one block. The flow's own check_placement passes on the same layout.

Not run: a whole run of the rebuilt top.
