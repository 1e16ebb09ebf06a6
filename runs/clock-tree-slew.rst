Clock tree slew at every corner, and the ring clock pocket
==========================================================

Our slew check judged the clock trees at TT only and printed SS and FF for information, so the
layouts of 606fb6b passed it everywhere but at one pin. The limit now stands once in each level's
constraints (``set_max_transition -clock_path 60``), and ``make check-clock-slew`` reads it from
there and fails at every corner and mode where a tree pin is over it. Run on those layouts, the
check fails as it should::

  FAIL  voq_slice func SS  worst clock slew 64.1 ps at macro_clkbuf_10/Y, 3 pins over 60 ps, ...
  FAIL  voq_top func SS  worst clock slew 173.7 ps at ring_delay15937/A, 1 pins over 60 ps, ...
  FAIL  voq_top func TT  worst clock slew 118.8 ps at ring_delay15937/A, 1 pins over 60 ps, ...
  FAIL  voq_top func FF  worst clock slew 91.8 ps at ring_delay15937/A, 1 pins over 60 ps, ...

Causes
------

Slice. ``macro_clkbuf_10`` to ``12`` each drive both clock pins of a regfile (``wclk`` and
``rclk``) on the wide macro clock rule. At SS the two pins and the wire put 62.7 to 64.1 ps on
the buffer's output.

Top. ``ring_clk`` enters at the south edge below the middle channel, and the top had rows only in
the spine, so the port's own driver had to reach the first buffer through 163 um of wire.

Fixes
-----

Each regfile clock pin now gets a buffer of its own. The top has a pocket of 13 rows with taps
and rails in the south margin, 50 um wide under the middle channel, 1 um clear of the die edge so
that the rails' vias keep their distance from the 0.5 um south pins. It is closed to placement by
blockages between its taps until the clock tree repair puts a ``BUFx12f`` beside the pin. That
buffer drives the 163 um to the spine on a rule five times as wide, and the delay buffers that
keep ``ring_clk`` behind ``clk`` at each slice go in behind it at the spine end. A first trial
with a soft blockage let the placer put the ring tree's root into the pocket, which then
read 199 ps at SS, so the blockages are hard. The routed ECO no longer resizes the ring's port
and delay buffers, and it splits a clock net that stays over 50 ps behind a root cell (a 68 um ring tree wire to
three root cells read 64.3 ps at SS).

Results
-------

.. list-table:: Worst clock tree pin, both modes (ps)
   :header-rows: 1

   * - Level and corner
     - layouts of 606fb6b
     - commit 4569731
   * - slice SS
     - 64.1 (``macro_clkbuf_10/Y``)
     - 58.5 (a payload macro's ``clk``)
   * - slice TT
     - 45.3
     - 48.6
   * - slice FF
     - 42.0
     - 44.0
   * - top SS
     - 173.7 (``ring_delay15937/A``)
     - 53.7 (a ``clk`` leaf buffer)
   * - top TT
     - 118.8
     - 45.4
   * - top FF
     - 91.8
     - 42.8

The figures of 4569731 come from the integration build of the same flow (build folder
``intbuild``) and are the same layouts that make-signoff-1.rst signs off.

Along the way the routed ECO had to change twice. It resized every weak tree buffer, and the ring's
delay buffers keep their cells, so it now leaves buffers alone that are marked to keep them. A net
whose driver is already the root cell is split: its sinks go in even groups of at most four, each
behind a root cell at the group's centre. One root cell for all ten leaf buffers of a ``clk`` net,
40 um across, had left six pins at 60.7 to 64.9 ps at SS.

The ``clk`` port on the west edge drives its first buffer from 0.5 um away.
