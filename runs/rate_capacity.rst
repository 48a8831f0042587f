Sustained rate against the transmitters' buffer
===============================================

The interface gives the sustained rate as the descriptors sent in the
1,000 cycles after 400 cycles of the workload, and sign-off requires at
least 3,980. The testbench's transmitters hold 64 descriptors each, and
the sign-off figure, 4,011, is that of the workload run at seed 1.

What the window counts
----------------------

The descriptors sent in a window are the planes' departures in it plus
the change in what the four transmitters hold between its ends. A
transmitter of the workload departs one descriptor in every cycle in which
it holds one, so while no transmitter runs out the departures are 4,000
in every 1,000 cycles and the count differs from 4,000 only by the change
in what is held. That change depends on the seed, so one window at one
seed cannot rank buffer sizes.

The run
-------

``make rate-capacity`` builds the bench on release 1.0's RTL (the request
path and the transmitters' rules are the same in every release) with
``tests/cases/rate_capacity/window.patch`` on copies of the bench's top and
agents files. The patch adds to the workload test the transmitters'
departures in the window, what they hold at its two ends and the cycles in
which a working transmitter held nothing to send, and a plusarg
``window_cycles`` for the window's length; the agents file's copy sets the
buffer size. ``tests/rate_capacity.py`` runs every size at seeds 1 to 30
with the window of 1,000 cycles and once more at seed 1 with a window of
20,000 cycles, fails unless every run ends with BENCH PASS and reports
every figure, and writes the tables below (``build/rate_capacity/table.txt``)
and every run's figures (``build/rate_capacity/runs.csv``).

``tests/rate_capacity.py`` was seen to fail twice on bad input, on
2026-12-22: with a stand-in bench that printed the window's count and BENCH
PASS but none of the patch's figures (it named the five missing figures and
exited 1), and with a window of 20,000,000 cycles, which ended in BENCH FAIL
(it exited 1). That second run also showed a limit of the testbench: at
cycle 8,091,353 the scoreboard failed with "plane 3 sends dest 204 tag 207
seq 0 a second time". Sequence numbers are 16 bits a destination and wrap
after 65,536 cells, and the scoreboard keeps every pair of destination and
sequence number it has seen, so no run of the bench can go past about
65,536 cells to one destination. Runs of this record stay far below it
(about 160 cells a destination in 20,400 cycles).

Run on 2026-12-22 on the working build; all 248 runs ended with BENCH
PASS. ``descriptors sent`` is the count that sign-off reads, ``below 3980``
the number of the 30 seeds at which it fell below 3,980, ``held change``
what the transmitters held at the window's end less what they held at its
start, and ``empty cycles`` the cycles in which a working transmitter held
no descriptor, summed over the four planes::

  Window of 1,000 cycles after 400 cycles of the workload, seeds 1 to 30
  buffer  descriptors sent  below 3980  departures  held change  empty cycles
      20      3930 to 4014          16  3950 to 3985    -37 to 49      15 to 50
      24      3959 to 4036           7  3995 to 4000    -41 to 36        0 to 5
      28      3954 to 4039           7  3999 to 4000    -46 to 39        0 to 1
      32      3963 to 4040           7        4000    -37 to 40             0
      40      3959 to 4061           5        4000    -41 to 61             0
      48      3950 to 4043           6        4000    -50 to 43             0
      56      3952 to 4044           4        4000    -48 to 44             0
      64      3966 to 4038           8        4000    -34 to 38             0

  descriptors sent = departures + held change in 248 of 248 runs

  Window of 20,000 cycles after 400 cycles of the workload, seed 1
  buffer  sent per 1,000  departures per 1,000  empty cycles
      20          3968.4                3968.1           639
      24          3999.1                3999.7             6
      28          3999.8                4000.0             0
      32          3999.8                4000.0             0
      40          4000.7                4000.0             0
      48          3999.7                4000.0             0
      56          4000.6                4000.0             0
      64          3999.7                4000.0             0

At seed 1 the count is 4,011 with 64 descriptors, the sign-off figure, and
3,963 with 32. With 64 it falls below 3,980 at seeds 8, 10, 11, 13, 21,
23, 26 and 30, and with 32 at seeds 1, 6, 7, 10, 13, 19 and 30.

Conclusion
----------

* With 32 descriptors or more no transmitter ran out of descriptors in any
  window of any seed or in the long window: every plane departed in every
  cycle, and over 20,000 cycles the descriptors sent came to four a cycle
  within one cell per 1,000 cycles. So 32 descriptors keep the rate of four
  cells a cycle, with a margin over 28, the smallest size at which a
  transmitter ran out (one cycle, at seed 26).
* At 24 and below the transmitters run out and the rate drops: 3,968.4 per
  1,000 cycles over 20,000 cycles with 20.
* The count of one window moves by up to about 60 cells either way with
  what the transmitters hold at its ends (held change -50 to 61 at the sizes
  that never ran out), while every plane departs in every cycle. So the
  sign-off figure, the count of one window at seed 1, can fall below 3,980
  at other seeds with any buffer: with the bench's own 64 it does at 8 of
  30 seeds. The sizes do not differ in this: at 32 to 64 between 4 and 8 of
  the 30 seeds fall below.

An earlier table of this record, of sizes 32 to 64 at seeds 1 to 5 with
the count alone, found only 64 at or above 3,980 at all five seeds and was
read as 32 not being enough. The departures above show that reading was
wrong: the differences in that table were the change in what was held.
