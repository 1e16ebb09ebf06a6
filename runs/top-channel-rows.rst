Top: rows up the middle channel
===============================

Sign-off's placement check stops on the top with an internal error, again with signoff 1.6d::

  error legal: check_placement gave no verdict
  RESULT 1 vector::_M_range_check: __n (which is 801) >= this->size() (which is 197)

The check runs the open placer's ``check_placement``. The top's rows are the 182 spine rows
(``ROW_623`` to ``ROW_804``, y = 168.21 to 217.35 um) and the 13 rows of the ring clock pocket
(y = 1.08 to 4.59 um). Row 801 is a spine row, and 197 is about the number of rows, so the check
numbers rows from the lowest one and reads past its list where the rows leave a gap in y. A copy of
the final database with 606 rows added in the south middle channel, from the pocket up to the spine,
passed the same command (``RESULT 0``).

Two trials put such rows into the flow (floorplan, taps and grid as for the pocket), on the routed
slice of T8 and the flow of 6c7d4a7. Both passed sign-off's placement check. Neither is kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - T9 (no channel rows)
     - C1, rows open behind the tree
     - C2, rows closed until fill
   * - sign-off placement
     - internal error
     - pass (4 of 4)
     - pass (4 of 4)
   * - flow's final setup at SS, hold at FF
     - +39.7 ps, +12.1 ps
     - +3.7 ps, +12.1 ps
     - +49.9 ps, +12.2 ps
   * - flat setup at SS, hold at FF
     - +34.1 ps, +12.1 ps
     - -10.3 ps, -22.6 ps
     - +45.9 ps, -18.7 ps
   * - top clock slew, worst at SS
     - 54.5 ps
     - 51.8 ps (TT)
     - 55.6 ps

In C1 repair put its buffers for the ring and test nets into the channel rows, and hold repair on the
fault sideband's ports then took the setup of those paths from +40 ps to +3.7 ps. In C2 the rows held
only taps and fill, and flat hold failed at FF on the top's ``ring_out_*`` ports. There the top's
ring output registers are clocked at 263 ps, while flat timing counts the port budget from the mean
over every ring register, the slices' included (398 ps at the reference register). On T9 the same
ports are not among the ten worst ring paths. We did not find why the rows move the top's ring tree.
The sign-off run and DRC were not run on either trial.

The placement row then stayed open with a 'tool:' reason, and the flow's own ``check_placement``
stood in.

Third attempt, kept (commit 934dc21)
------------------------------------

C2's rows were applied again on the flow of 88a91a5 with the routed slice of make-signoff-4, and gave
C2's figures exactly (flat hold -18.7 ps at FF, TNS -105.1 ps). The worst path, at FF::

  263.4  u_ring.ring_out_data[3]$_SDFF_PP0_/CLK   (top ring output register)
  366.8  ring_out_data[3] (out)                    data arrival
  397.9  u_slice7/u_ring_node.addr_hold[5]/CLK     reference register of the port budget
  -18.7  slack (VIOLATED)

On the kept layout of make-signoff-4 the same register was clocked at 338.0 ps. The ring tree that
the builder makes differs from run to run, and nothing in the flow held the top's ring output
registers near the slices' ring registers. The ring delay loop of the flow delays the whole ring
tree and then each early slice pin, which moves the slices' ring registers later and leaves the
top's where the tree put them, 134 ps earlier here. The top alone sees only the slice pins and met
hold at those ports.

The fix balances these registers against the slices. After the ring delay loop, each leaf net that
reaches the ring output registers gets a BUFx4f delay buffer a round, until the registers are clocked
no more than 10 ps ahead of the slices' ring registers at SS and at FF, each slice's registers taken
at its pin's edge plus the insertion delay of its view::

  ring output registers: 158.6 ps ahead of the slices' ring registers, 0 delay buffers
  ...
  ring output registers: 1.6 ps ahead of the slices' ring registers, 18 delay buffers

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-4 (no channel rows)
     - C2 again
     - third attempt
   * - sign-off placement (--only)
     - internal error
     - pass (4 of 4)
     - rows unchanged from C2
   * - flat setup at SS, frozen top
     - +34.1 ps
     - +45.9 ps
     - +29.8 ps (``flt_valid`` into the fault decode)
   * - flat hold at FF, frozen top
     - +12.1 ps
     - -18.7 ps
     - +12.1 ps
   * - flat setup at SS, hold at FF, ECO'd top
     - +10.3 ps, +5.7 ps
     - not built
     - +10.3 ps, +12.1 ps
   * - top clock slew, worst at SS
     - 54.5 ps
     - 55.6 ps
     - 55.6 ps

Both changes went into the flow, and the top's placement row left signoff/pending. Their whole
sign-off runs are in make-signoff-5.

Flat timing check
-----------------

C1 also showed a fault of our own flat timing check: it printed FAIL in its summary, but the script
exited 0 and make took the grep of the summary as success, so ``make flat-timing`` passed. The script
now exits 1 on a failing summary and make also requires each summary to begin with ``pass``. On C2 it
then failed as it should (make's exit status 2)::

  FAIL  flat func FF  setup wns 196.1 ps tns 0.0 ps  hold wns -18.7 ps tns -105.1 ps  0 lines of unconstrained endpoints

The earlier flat runs were judged from their summaries: F1 was recorded as failing, and F2 and F3
printed ``pass`` in every summary, so none of their verdicts rests on the fault.
