Top power grid
==============

The first whole sign-off of the top failed ``ir``::

  fail drop/VDD: 6.79 % (at most 2), 47.5 mV at u_slice6 (525.021, 83.876)
  fail drop/VSS: 7.3919 % (at most 2), 51.7 mV at u_slice5 (315.021, 84.26)

Sign-off draws the whole current of a slice (about 93 mA per rail) at the middle of each of its
M6 supply straps, so every slice's current comes in along one vertical line down its centre.
The voltage and current maps showed M6 segments of 6 to 12 mA at x = 105.021 um in each slice.
The old grid had no M7 strap on that line, so the current reached it sideways through 1.6 um M8
straps at 25 um pitch, where most of the drop was. The router's own drop analysis spreads a
block's current along its pins and read only about 1% on the same grid, so a small solver of our
own with the same model (outside the project) was used to compare grids; it read 45.3 mV against
sign-off's 47.5 mV on the old database.

The grid now has:

* M8 at 2 um with 1 um spacing, 6 um pitch per net, the widest pattern the rules allow;
* five 2 um M9 straps of a net, 3 um apart, under each 16 um bump pad;
* over each slice, a band of eight M7 straps on the line where the current enters, and M7 straps
  at 10.88 um elsewhere, so the slice is also fed along its straps, all joined to M6 and M8;
* cut pitches on every via above M6.

The bump model is the specification's (50 um arrays, VSS offset by 25 um). On the 385.6 um die
the source file holds 2,040 VDD and 1,680 VSS points.

.. list-table::
   :header-rows: 1

   * - Figure
     - W1 (364 um die)
     - new grid
   * - IR drop VDD
     - 6.79% (47.5 mV)
     - 1.35% (9.42 mV, u_slice0)
   * - IR drop VSS
     - 7.39% (51.7 mV)
     - 1.34% (9.41 mV, u_slice5)
   * - total power
     - 543 mW
     - 544.4 mW

A top sign-off run without the slice's own run gives the slices no power (21.5 mW for the
block), so the top configuration now names the slice's whole run as the slice macro's report.
A trial DRC on 45 windows found no V6 to V8 spacing marker and no M7 to M9 spacing or width
marker, where the old grid had 17,635 V6 markers in its first 60 windows.
