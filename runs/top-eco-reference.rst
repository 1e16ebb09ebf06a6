Top: port budget reference behind the clock ECO
===============================================

The rebuilt top of b114dd5 (T8) missed hold at FF in sign-off's ``slack`` check on two ingress
bits, in both modes::

  fail hold/func/FF: -0.0011 ns  in_data[451] -> u_ingress.west_data[451]$_DFF_P_/D

The routed ECO stage had read +12.1 ps at FF on its own extraction, and the fill stage, which
reads the same database again, read -1.4 ps. The two sessions differ only in when the SDC was
read. The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``), and that register is chosen when the SDC is read. The ECO stage read the
SDC before it resized 29 clock tree buffers and split 11 slow clock nets, so it kept a reference
register that the edited tree had moved away from the mean. Its setup figure showed the same
shift: +0.2 ps at SS in the ECO, against +43.8 ps in sign-off.

Fix. The clock tree edits are now a stage of their own (``5_3_clock``, ``clock_eco.tcl``), routed
and saved before the timing ECO (``5_4_eco``) opens the database and reads the SDC. The two
stages share the extraction, report and reroute procedures in ``flow/top/routed.tcl``. The
timing ECO thus repairs hold against the reference that sign-off picks on the same tree.

A probe on the final database of T8 gave the in-session hold figure of this path three ways:
SDC read before the SPEF with both corners loaded (as the stages do) -1.37 ps, SPEF before SDC
with both corners +0.53 ps, and FF alone +0.72 ps. Sign-off's -1.1 ps is nearest the first, so
the stages keep reading the SDC first.

Build T9 reran the two stages and fill from the routed database of T8 (slice of T8 unchanged),
and sign-off's ``slack`` check ran alone on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - T8 (one ECO stage)
     - T9 (clock, then timing ECO)
   * - ECO stage's own hold at FF
     - +12.1 ps
     - +12.1 ps
   * - ECO stage's own setup at SS
     - +0.2 ps
     - +39.7 ps
   * - fill stage, hold at FF
     - -1.4 ps
     - +12.1 ps
   * - sign-off slack, setup (SS)
     - +43.8 ps
     - +40.5 ps
   * - sign-off slack, hold (FF)
     - -1.1 ps
     - +10.2 ps

Not run on T9: the other sign-off checks and our own checks. They run in the next whole run.
