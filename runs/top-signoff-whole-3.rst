Whole sign-off runs of the final top
====================================

A first try (W2 of the top) started at 09:22 beside the slice's whole run and a clean-clone CI
trial, and the system killed it after 9 minutes for memory (shell: ``Killed``), with 10 checks
passed. The whole run W3 then ran alone from 10:03, at commit ``db2f348``, on the top built at
``0a8c886`` with the final slice views and GDS, and with ``--record``.

Verdict lines read before the session ended the run at about 11:10::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size, structure, design, bench, equiv, rtl, placement
  PASS  crossings    4 of 4 items passed, 267 s
  PASS  coverage     3 of 3 items passed, 298 s
  PASS  gatesim      24 of 24 items passed, 446 s
  PASS  grid         7 of 7 items passed, 970 s
  PASS  mutants      2 of 2 items passed, 1280 s
  PASS  macros       7 of 7 items passed, 1286 s
  PASS  power        4 of 4 items passed, 1376 s
  PASS  lvs          7 of 7 items passed, 1903 s
  PASS  electrical   13 of 13 items passed, 2129 s
  PASS  parasitics, corners
  PASS  slack        42 of 42 items passed, 2137 s
  PASS  exceptions, clocks, constrained, sdc
  PASS  ir           2 of 2 items passed, 3343 s
  PASS  routing      6 of 6 items passed, 3766 s

Not finished: ``drc`` (282 of the deck's 656 windows read at 11:09, about four a minute), and
behind it ``record`` and ``levels``. Those stay open in signoff/pending. The run writes its
report only at its end, so the figures below were read from its timing reports and the IR
voltage files in its output folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - W1 (first routed top)
     - W3 (final top)
   * - setup, func SS
     - +46.1 ps
     - +14.8 ps, ``flt_valid`` to ``u_fault_decode.north_event[0]``
   * - hold, func and shift FF
     - -12.1 ps (125 scan hops)
     - +7.4 ps, ``in_data[328]`` to ``u_ingress.west_data[328]``
   * - slew and port buffers
     - 97 SE pins over, ``ring_rst_n`` unbuffered
     - pass
   * - IR drop VDD, VSS
     - 6.79%, 7.39%
     - 1.35%, 1.34%
   * - equiv, rtl
     - 16 of 4960 macro inputs differ
     - pass
   * - crossings, gatesim, lvs
     - fail
     - pass

The check of the slice's own run (``levels``) reads the slice's whole run W2, which gives SIGNOFF
PASS on the same GDS and RTL; it was not reached.
