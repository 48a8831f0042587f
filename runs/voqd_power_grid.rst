Top supply drop, runs 13 to 17
==============================

The top's static drop limit is 2%. It failed twice, first at the tables and
then, once the partitions' own power was counted, at the partitions.

Tables (runs 13 and 14)
-----------------------

The first whole sign-off of the top (run 13) read:

.. code-block:: text

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.4591 % (at most 2), 17.2 mV at u_reach_table.u_reach_memory.u_macro (49.864, 15.024)
            fail drop/VSS: 2.3131 % (at most 2), 16.2 mV at u_reach_table.u_reach_memory.u_macro (49.864, 15.024)

The standard cells around the tables saw about 6 mV, so two thirds of the
drop lay in the tables' own connection. The core's M5 straps run at a
5.4 um pitch, and a table 8.36 um wide is crossed by one strap of each net,
the reach table by the VDD strap at 49.76 um. Each table's M4 rails, 96 nm
wide, then carried the table's whole current sideways to that strap. The
reach table has half as many rails as the sequence table, which is why it
was worse at 1.5 mW than the sequence table at 2.5 mW.

The tables' macro grid now has M5 straps of its own at 1.35 um, a quarter of
the core's pitch, starting 0.6 um inside the west edge, which keeps them clear
of the pin column in either orientation. They join the rails below and the
core's M6 straps above.

Partitions (runs 16 and 17)
---------------------------

Once the partition had a whole sign-off run that did not fail (run 15), the
top counted each partition at its own run's power, 23 mW, and the total rose
from 15 to 107 mW. Run 16 read:

.. code-block:: text

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.4651 % (at most 2), 24.3 mV at u_plane1 (49.248, 119.853)
            fail drop/VSS: 3.4011 % (at most 2), 23.8 mV at u_plane2 (49.248, 66.507)

Each partition's 33 mA reaches its M6 pins through the top's M7 straps,
which were 0.544 um wide at a 10.8 um pitch, from M8 straps 21.6 um apart.
At about 0.74 ohm a micron, an M7 strap that carries 5 mA over 10 um from
the nearest M8 strap drops most of the 24 mV alone. The upper grid now has
twice the density: M7 at 5.4 um and M8 and M9 at 10.8 um, with the same
widths. M8 and M9 carry no signals, and M7 straps take 29% of the M7 tracks,
where the top's signals use under 2%.

Result
------

=========================== ============ ============ ============
figure                      run 13       run 16       run 17
=========================== ============ ============ ============
power counted               15 mW        107 mW       107 mW
VDD drop                    2.46%        3.47%        1.65%
                            (17.2 mV)    (24.3 mV)    (11.6 mV)
worst point                 reach table  ``u_plane1`` ``u_plane1``
standard cells, worst       6.2 mV       6.9 mV       4.6 mV
reach table                 17.2 mV      --           5.1 mV
=========================== ============ ============ ============

Run 14 checked the table straps alone, with ``--only power,ir``, at 1.53%
(10.7 mV) on the old upper grid and 15 mW. The tables' power is the 1.5 and
2.5 mW of ``signoff/voqd.limits.toml``, so every figure here is an estimate
until the SRAMs have a real power view.
