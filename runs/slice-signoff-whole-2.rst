Second whole sign-off run of the slice
======================================

We ran ``signoff run signoff/voq_slice.toml`` on the final slice (R6) built from a clean
worktree of commit ``c4651d5``, once with ``--record`` to write runs/signoff.csv and once more at
commit ``db850ac`` with that file in place. The second run took 37 minutes::

  SIGNOFF PASS voq_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The worktree lay outside the project's usual folder, where ``lock`` finds no locked limits and
says N/A. ``signoff run signoff/voq_slice.toml --only lock`` from the same worktree with the
locked files reachable passed 2 of 2 items.

Excerpts::

  PASS  slack        48 of 48 items passed
          setup/func/SS 0.038471 ns, u_queue_state.flush_left[41][1] to u_queue_state.queued[25][5]
  PASS  ir           2 of 2 items passed
          drop/VDD 0.41671 % (at most 1), 2.92 mV at macro_clkbuf_0 (177.066, 115.83)
          drop/VSS 0.39886 % (at most 1), 2.79 mV at macro_clkbuf_7 (64.692, 75.06)
  PASS  drc          3 of 3 items passed
  PASS  coverage     3 of 3 items passed
          lines 100 %, 507 of 507; branches 99.623 %, 264 of 265 (rtl/voq_enqueue.sv:60, else)
  PASS  mutants      2 of 2 items passed
          all 100 %, 30 of 30 caught; control 100 %, 20 of 20 caught
  figures: synth_cells=30035 die_area_um2=32560 cell_area_um2=6328.9 power_mw=65.254
           setup_slack_ns=0.038471 hold_slack_ns=0.002144 bench_egress_gbps=512
           bench_idle_latency_cycles=13

.. list-table::
   :header-rows: 1

   * - Check
     - W1 (R4, 200 x 152 um)
     - W2 (R6, 200 x 162.8 um)
   * - verdict
     - FAIL (23 passed)
     - PASS (27 passed)
   * - setup, hold at FF
     - +44.8 ps, +0.2 ps
     - +38.5 ps, +2.1 ps
   * - IR drop VDD, VSS
     - 4.65%, 4.51%
     - 0.42%, 0.40%
   * - DRC
     - 18 V1.S.3 markers
     - none beyond the stock classes
   * - crossings, gatesim
     - fail (mended after the run)
     - pass
   * - power
     - 65.4 mW
     - 65.3 mW

The deck checks a sample of windows (``--seed`` draws others), so a DRC pass covers those windows
only. The SRAM views are typical-only, so timing and power through them are estimates.
