Integration notes
=================

Headland-VOQD sits between one ingress core and the four plane transmitters
of a fabric interface chip. The chip carries two of them, one per ingress
core. This note lists what the chip around it must provide. The ports and
their behaviour are specified in ``interface.rst``.

Clocks
------

``clk`` is the only clock input. It runs at 800 MHz in functional mode and at
100 MHz in scan shift. The AXI4-Lite port runs on ``axi_clk``, a 400 MHz clock
made inside the block by gating ``clk`` every other cycle. The master must
sample and launch on the ``clk`` edges that end a cycle with ``axi_phase``
high. A master that runs from its own 400 MHz clock must be phase-locked to
those edges. The AXI4-Lite budget of 1,000 ps is counted from the mean
arrival of ``axi_clk`` at the block's registers.

Resets
------

``rst_n`` and ``axi_rst_n`` can be asserted at any time, without a clock, and
must be released while ``clk`` runs. Each takes at least three ``clk`` edges
to act after its release, because it passes a two-flop synchronizer and a
register. Either reset can be applied alone.

The plane transmitters must be reset with ``rst_n``. After a core reset they
hold no descriptors and no credits, and they return their first credit only
once ``pN_desc_active`` is high. Cells that were in flight at the reset are
lost, and the egress reorder logic must be reset with the same domain, since
sequence numbers restart at 0.

After an AXI reset the reach table is 0. Software must write the reach entry
of every destination in use before traffic is useful, since requests to
unreachable destinations are dropped and counted.

Plane transmitters
------------------

Each transmitter takes both descriptors of a cycle without back-pressure,
since its credits are its buffer space. It returns at most 2 credits a cycle
and at most 127 in all, and sends at most one departure a cycle, each for a
descriptor it holds. The dispatcher does not check departures. A departure
for a destination with no descriptor outstanding on that plane corrupts that
destination's backlog on that plane until the next core reset, so the
transmitter must never send one.

For the rate of four cells a cycle each transmitter needs at least 32
descriptors of buffer, because a continuation can hold the request port for
eight cycles while the transmitters keep draining.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional mode and 1 in scan shift.
Capture is not a separate mode of this block. The scan chains are listed in
the specification with their lengths once they are stitched.

Physical
--------

The block is hardened as one top level with four placed copies of
``plane_slice``. Requests, the AXI4-Lite port, clock, resets and scan enter on
the west edge, and the plane ports leave on the east edge from north to south
in plane order. The south-east corner holds a 40 x 40 um keep-out for the
fabric SerDes reference PLL, with no cells and no signal routing up to M7.
Signals route up to M7; M8 and M9 carry the block's power grid, which the
chip's grid reaches from above.
