Slice: hold repaired on the routed layout
=========================================

The slice's whole run W2 closed hold at FF with +2.1 ps. Hold was last repaired behind the global
route, to 15 ps on its estimate, and detailed routing then took the rest. The top's own ECO stage
repairs hold on the routed database to 12 ps, and the slice now does the same.

A new stage (``route_eco``, database ``10_route_eco.odb``) reads the routed slice, loads both modes
at SS and FF, extracts the parasitics and repairs hold to 12 ps. It legalizes only the new and
resized cells, rebuilds the wires of the nets whose pins or cells changed, and routes them again
with the router settings of the first route (the macro clock layers and the V1 keep-outs, which now
live in ``route_setup.tcl`` for both stages). The finish stage reads its database.

On the integration build of commit 4de39db (build folder ``intbuild``)::

  route_eco_before FF  setup 272.6 ps  hold 6.8 ps
  route_eco FF  setup 272.6 ps  hold 12.2 ps
  route eco: 22 nets touched
  route eco: 0 violations

.. list-table::
   :header-rows: 1

   * - Figure (flow's own extraction)
     - before the stage
     - after
   * - hold at FF, both modes
     - +6.8 ps
     - +12.2 ps
   * - hold at SS
     - +28.4 ps
     - +35.7 ps
   * - setup at SS
     - +44.8 ps
     - +44.8 ps
   * - hold buffers added
     -
     - 11
   * - router markers
     - 0
     - 0

The sign-off figure of this layout comes from the whole run in make-signoff-1.rst.
