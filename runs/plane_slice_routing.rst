Partition routing, runs 3 to 7
==============================

.. image:: plane_slice_layout.png

The partition routed with a handful of violations, all at the edges of the
counter arrays, and the last one was a short to an array's supply rail that
stopped extraction. Five floorplans were routed before it came out clean.

Runs 3 and 4
------------

In run 3 the departure array stood 10 nm east of the mirror array, because
its origin was rounded up to the site grid from the mirror's unrounded
place. The arrays' obstructions on M1 to M3 reach their edges, and the router
reported a spacing violation between them on each of those layers. The
departure array now stands at least a site (54 nm) clear, rounded up from
the mirror's final place.

Run 4 left three violations on one net, ``_1456_``, which reaches
``rdata_out[8]`` of the mirror array: an end-of-line and a spacing violation
to the array, and a short to ``VDD`` on M4 from 38.712 to 38.748 um at
y = 2.304 um. The array's M4 pins are 24 nm squares at its west edge, and its M4 supply
rails start 48 nm inside, level with some of the pins. The array's M4
obstruction starts only at 100 nm, so the router dropped a via from the M5
track at 38.748 um, inside the array, and ran M4 from it to the pin across
the VDD rail. Rerouting the net alone gave the same result.

Runs 5 to 7
-----------

Three cures were tried on the same netlist and placement settings.

=== ============================================ ================== =====
run floorplan                                    violations         area
=== ============================================ ================== =====
4   arrays on the site grid                      3 (one short)      1706
5   arrays on the 0.432 um grid, pins centred    363 (96 shorts)    1704
    on M5 tracks
6   M4 blocked between the pins and the array's  756 (262 shorts)   1706
    obstruction
7   M5 blocked over the same strip               0                  1706
=== ============================================ ================== =====

With the pins under M5 tracks (run 5), the router ran a column of pins on
one track and shorted the vias of neighbouring nets. Blocking M4 behind the
pins (run 6) left the router no room for the pins' minimum area. Blocking M5
over the strip from 24 to 100 nm behind the pin column (run 7) keeps the
vias out of the array, and every pin is reached from the M5 tracks outside
it. The same blockage is placed over the top's two tables.

Result
------

The routed partition passed sign-off's routing, drc and lvs checks in
runs 11 and 12:

.. code-block:: text

    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: 9690 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed

Global routing had no overflow in any of these runs. Its tightest spot is
at the mirror array's pin column, at 110% of what detailed routing can fill
over 0.4% of the die. The drc check ran on 36 of the die's 40 windows.
