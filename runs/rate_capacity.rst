Sustained rate against the transmitters' buffer
===============================================

The interface gives the sustained rate as the descriptors sent in the
1,000 cycles after 400 cycles of the workload, and sign-off requires at
least 3,980. The testbench's transmitters hold 64 descriptors each, and
the sign-off figure, 4,011, is that of the workload run at seed 1. The
specification had said that 32 descriptors cost no throughput, and a trial
with a copy of the bench gave 3,963 at seed 1 with 32.

``make rate-capacity`` runs the workload on release 1.0's RTL (the request
path and the transmitters' rules are the same in every release) with the
transmitters' buffer set in a copy of the agents file, at seeds 1 to 5.
Every run ended BENCH PASS; the figures are cells in the 1,000 cycles::

  buffer    seed 1  seed 2  seed 3  seed 4  seed 5
  32          3963    3998    4005    4019    4004
  40          4005    4015    4004    4019    4005
  48          4010    3950    3991    3984    4034
  56          4029    4007    3991    3992    3975
  64          4011    4004    3997    4002    4023

The figure moves by up to about 80 cells with the seed and the buffer, and
it is not monotonic in the buffer: 48 and 56 each fall below 3,980 at one
seed where 40 does not. Only 64, the bench's own size, meets 3,980 at all
five seeds. So the 32 descriptors that the specification named are not
shown to be enough, and no size below 64 is shown to be. We did not look
further into why a larger buffer can lower the figure at one seed, and the
window of 1,000 cycles was not lengthened.
