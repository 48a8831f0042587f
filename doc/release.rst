Release 1.0
===========

Release 1.0 of Headland-VOQD is commit ``cedfe17``, tagged ``v1.0``. It
holds the frozen RTL and the frozen partition constraint set, and signs off
at both levels: ``make signoff`` in a fresh clone of that commit gave
SIGNOFF PASS for ``plane_slice`` (run 35) and ``voqd`` (run 36), and the
project's own checks passed, with every figure equal to those of runs 32
and 34 on which the README's table rests (``runs/release.rst``). The commits
after it add the record of that rebuild, this note, the hand-off checksums
and markup fixes to two document tables. None of them touches the design,
its constraints, its flow or its tests.

What it contains
----------------

* The RTL of both levels and its testbench with 12 sign-off runs, the
  reference model and the Murphi models.
* Constraints for the functional and scan shift modes at both levels, with
  the partition's set revised once from flat timing and frozen
  (``doc/partition_budgets.rst``).
* The synthesis, scan, floorplan, power grid, placement, clock tree and
  routing scripts of both levels, driven by make.
* The hand-off views that ``make handoff`` builds (``doc/handoff.rst``),
  with stand-alone constraints, the budget table (``doc/budget_table.rst``)
  and the integration notes (``doc/integration.rst``).

Rebuilding it
-------------

From a clean checkout of ``v1.0`` with the tools of ``tools/README.rst``
and the sign-off command installed:

.. code-block:: text

    make signoff     # both levels to GDS, sign-off of each, own checks (25 min on 4 threads)
    make handoff     # hand-off views and their checks (2 min)
    make ci          # the test command

What is open
------------

Nothing fails, and ``signoff/pending`` is empty. What is known and kept:

* Three mutants survive within the limits, none of them visible at a port
  (README).
* The west instances' descriptor outputs use 947 ps of their frozen 940 ps
  budget after the top's re-route. Flat timing passes with +134 ps.
* The register files are the kit's placeholders, with typical-only timing
  views and empty layouts. Every figure that rests on them is an estimate,
  and the chip must place real macros in their outlines.
* The top's routed database is in the router's own format, so the DEF is
  delivered beside it.
