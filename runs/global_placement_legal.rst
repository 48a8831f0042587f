Cells in the keep-out after global placement, run 19
====================================================

The floorplan check of the top, run on the global placement stage as CI
runs it on the partition, failed once the scan chains were stitched:

.. code-block:: text

    FAIL keep-out cells: 1 cells in the keep-out, such as ['rebuffer302']

Timing-driven global placement adds buffers while it places and leaves them
where it made them, before any legalization. One of them stood at
(170.8, 39.8) um, on the edge of the PLL keep-out, and a trial with the
placement blockage grown by the 2 um clearance put another at
(171.2, 29.6) um, well inside it. The blockage holds only for legal
placement.

The global placement stage now ends with a legal placement of all cells,
after the stitched chains are placed again. Both levels were built anew from
that stage (run 19), and the checks read:

============================== ============ ============
check, on ``3_gpl``            before       after
============================== ============ ============
top, keep-out cells            1 cell       none
top, all                       23 of 24     24 of 24
partition, all                 13 of 13     13 of 13
============================== ============ ============

The partition's slack after the rebuild is in ``plane_slice_signoff.rst``
(run 19). Every bad input of ``make flow-cases`` still fails with its own
message.
