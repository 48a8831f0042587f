AXI reset against a write at the ports, ECO 4 tops
==================================================

The AXI reset decides two things by two routes. The fall of ``axi_rst_n``
clears ``u_clock_reset.u_axi_reset_sync``, whose output ``axi_sync_n`` falls
without a clock edge. From there it clears ``u_axi_port_sync`` and closes the
gates of ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid``, again without an edge. It also reaches the D pin of the first
flop of ``u_axi_run_sync`` (the sampler), and the ``clk`` edge at which that
flop captures it is A1. A write taken at A1 or later never acts, and one
taken before A1 does. The constraints bound both paths from above only
(1250 or 1111 ps to the sampler, one ``axi_clk`` period to the ports with the
output budget), so nothing orders them. We timed both on the routed ECO 4
tops to see how wide the window is in which the handshake that the master
sees and the fate of the write disagree.

Method
------

``make eco4-reset-race`` runs ``eco/reset_race.tcl`` in the router's timer,
once per top and corner (SS and FF), each time with the top's database,
its functional-mode constraints and the parasitics of that corner. Only the
fall of ``axi_rst_n`` is timed. Derates and the library's checks are those
of the constraints. Shift mode is left out, since the resets are held
inactive while the chains shift.

The constraints drop every hold check from both resets, which leaves the
timer no early arrival from them. The script replaces that exception with a
zero minimum delay from ``axi_rst_n`` to the six endpoints, which reports the
early paths and the sampler's hold time. The late paths are those of the
constraints' own maximum delays.

============ ================================ ====================================================
top          database                         parasitics
============ ================================ ====================================================
800 MHz      ``build/voqd/eco4.odb``          ``build/voqd/eco4.spef`` (the top has no sign-off
                                              run yet)
900 MHz      ``build/voqd_900/eco4.odb``,     sign-off run's ``SS.spef`` and ``FF.spef``
             views of ``plane_slice_900_lp``  (``build/signoff/voqd_900_eco4/parasitics``)
============ ================================ ====================================================

On the 900 MHz top the layout's own ``eco4.spef`` gives every figure within
2 ps of the sign-off's (``build/eco4_race/layout``). The script stops if an
endpoint is missing or has no path from the fall of ``axi_rst_n``, and if
the parasitics name nets that the database lacks. ``make
eco4-reset-race-case`` shows both: the RTL's name of the sampler
(``u_clock_reset.u_axi_run_sync.meta/D``) stops the run, and so do the
800 MHz top's parasitics read on the 900 MHz top. All four runs together
take about 6 s.

Delays
------

Times are in ps from the fall of ``axi_rst_n`` at its port, early and late.

============================= =============== =============== =============== ===============
fall of ``axi_rst_n`` to      800 MHz SS      800 MHz FF      900 MHz SS      900 MHz FF
============================= =============== =============== =============== ===============
sampler D                     139.9 / 177.9   71.7 / 89.9     126.4 / 161.2   69.6 / 87.0
``axi_awready``               318.6 / 412.0   158.2 / 201.3   246.5 / 317.9   133.8 / 168.9
``axi_wready``                318.9 / 412.4   158.4 / 201.5   246.4 / 317.9   133.8 / 168.8
``axi_arready``               315.6 / 407.6   156.5 / 199.0   263.0 / 336.9   142.6 / 178.9
``axi_bvalid``                288.0 / 374.4   142.9 / 182.6   262.8 / 336.7   142.5 / 178.8
``axi_rvalid``                315.6 / 407.7   156.5 / 199.0   263.2 / 337.1   142.7 / 179.0
write readies after sampler D 140.7 to 272.4  68.3 to 129.8   85.2 to 191.5   46.8 to 99.3
============================= =============== =============== =============== ===============

Clock and check figures, in ps from the ``clk`` edge at its port:

============================= =============== =============== =============== ===============
figure                        800 MHz SS      800 MHz FF      900 MHz SS      900 MHz FF
============================= =============== =============== =============== ===============
``clk`` at the sampler        188.9 / 225.5   113.5 / 133.2   182.0 / 214.6   109.4 / 127.3
sampler setup / hold (D fall) -0.6 / 23.2     -1.0 / 13.0     1.4 / 18.2      3.9 / 10.7
``axi_clk`` mean arrival      203.6           121.0           209.0           123.9
output budget                 1000            1000            889             889
============================= =============== =============== =============== ===============

The clocks' uncertainty is 40 ps for setup and 8 ps for hold on ``clk``, and
80 ps and 8 ps on ``axi_clk``, on both tops. The sampler is an RVT flop on
the 800 MHz top and an LVT flop on the 900 MHz top, and their setup times
for a falling D have opposite signs.

Every write ready falls at the port 47 to 272 ps after the sampler's D sees
the assertion. Here are the two paths that come closest, at the 900 MHz FF
corner (early arrivals)::

   69.41 v _08987_/Y (INVx1_ASAP7_75t_L)
   69.61 v u_clock_reset.u_axi_run_sync.meta$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)

   69.41 v _08987_/Y (INVx1_ASAP7_75t_L)
  102.57 ^ u_clock_reset.u_axi_port_sync.sync_reset_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
  111.66 v remap5490/Y (NOR2x1_ASAP7_75t_L)
  132.90 v output4514/Y (BUFx2_ASAP7_75t_L)
  133.82 v axi_awready (out)

The port side always adds the clear of ``u_axi_port_sync``, the gate and the
output buffer to the stretch that both paths share.

Windows
-------

Let the assertion reach ``axi_rst_n`` at time t from a take edge T (the
``clk`` edge at its port). The sampler takes the assertion at T if D falls
before the ``clk`` arrival less the setup time and setup uncertainty, and
misses it if D falls after the late arrival plus the hold time and hold
uncertainty. In between it can do either. The output delays (the budget as
maximum, 0 as minimum, counted from ``axi_clk``'s mean arrival) allow the
master to sample the readies anywhere from a budget before its edge to the
edge itself, widened by ``axi_clk``'s uncertainty. A write's handshake is on
``axi_awready`` and ``axi_wready``. This gives four windows of t:

* A1 is T or the next edge, where D can fall on either side of the sampler's
  window.
* A handshake at T for a write that never acts, where the readies can still
  be high when the master samples and the sampler can take the assertion at
  T. It is given for a master that needs its whole budget and for one that
  samples at its edge.
* No handshake at T for a write taken at T that acts (E-3's case), where the
  readies can be low by the master's last sampling instant and the sampler
  can still miss the assertion.

With the clocks' uncertainty, as the constraints time it (ps from T, then
width and fraction of the ``clk`` period):

=============================== ================ ================ ================ ================
window                          800 MHz SS       800 MHz FF       900 MHz SS       900 MHz FF
=============================== ================ ================ ================ ================
A1 is T or the next edge        -28.4 to 116.8   -15.5 to 82.5    -20.6 to 114.4   -21.5 to 76.4
                                145.2, 0.116     98.0, 0.078      135.0, 0.122     97.9, 0.088
handshake, never acts, master   -1288.7 to 116.8 -1160.5 to 82.5  -1078.0 to 114.4 -1014.0 to 76.4
needs its whole budget          1405.6, 1.124    1243.0, 0.994    1192.4, 1.073    1090.4, 0.981
handshake, never acts, master   -288.7 to 116.8  -160.5 to 82.5   -189.0 to 114.4  -125.0 to 76.4
samples at its edge             405.6, 0.324     243.0, 0.194     303.4, 0.273     201.4, 0.181
no handshake, acts              none, short by   none, short by   none, short by   -21.5 to -1.9
                                78.6             13.7             8.9              19.5, 0.018
=============================== ================ ================ ================ ================

Without the clocks' uncertainty, the layout's own delays and checks alone:

=============================== ================ ================ ================ ================
window                          800 MHz SS       800 MHz FF       900 MHz SS       900 MHz FF
=============================== ================ ================ ================ ================
A1 is T or the next edge        97.2, 0.078      50.0, 0.040      87.0, 0.078      49.9, 0.045
handshake, never acts, master   1317.6, 1.054    1155.0, 0.924    1104.4, 0.994    1002.4, 0.902
needs its whole budget
handshake, never acts, master   317.6, 0.254     155.0, 0.124     215.4, 0.194     113.4, 0.102
samples at its edge
no handshake, acts              none, short by   none, short by   none, short by   none, short by
                                126.6            61.7             56.9             28.5
=============================== ================ ================ ================ ================

The timer takes the stretch from ``axi_rst_n`` to the driver of
``axi_sync_n`` early on one path and late on the other, although both paths
share it. On one die the last three windows are therefore narrower by that
stretch's spread (37.9 and 18.1 ps on the 800 MHz top, 34.8 and 17.3 ps on
the 900 MHz top, at SS and FF), and only their place moves from die to die.
The one open E-3 window, at the 900 MHz FF corner, is then 2.2 ps wide.

What it means for the specification
-----------------------------------

The handshake at the port cannot tell the master whether a write acted. A
master that needs its whole output budget can see a handshake at a take edge
for a write that never acts whenever the assertion came between about one
``clk`` period before that edge (0.91 to 1.03 periods on the four corners) and
76 to 117 ps after it, a window of 0.98 to 1.12 periods. Almost all of that
is the budget. A master that
samples at its own edge still has a window of 0.18 to 0.32 of the ``clk``
period (201 to 406 ps). This is the handshake at A1 or A2 for a write that
never acts that ``doc/interface.rst`` describes, and the readies fall well
inside the bound it gives (at most 412 ps, against one ``axi_clk`` period less
the budget).

The reverse case, no handshake for a write taken at A0 that acts, needs the
readies at the port to beat the sampler's D. In these layouts the readies
always lag, and the window is closed on three corners. It opens only at the
900 MHz FF corner, for assertions 21.5 to 1.9 ps before the take edge, and
only because the 40 ps setup uncertainty of ``clk`` is counted. On one die it
is 2.2 ps wide. Nothing in the constraints bounds either path from below, so
a new layout can reorder them. The text should therefore keep that case as
one the master must allow for, and the rule that the master writes again
after the reset covers both.

``doc/interface.rst`` moves A1 to the next edge "when the assertion comes
within the setup window" of the sampler. The span in which that can happen is
the sampler's setup and hold window with the clock's uncertainty, widened by
the spread of the D path. In these layouts it lies between 28 ps before the
edge and 117 ps after it, and is at most 145 ps wide (0.12 of the ``clk``
period).

Not checked
-----------

* The master's sampling is modelled by the chip's output budget alone, from
  ``axi_clk``'s mean arrival. No master was timed.
* The sampler's window is the library's setup and hold. A metastable first
  stage that resolves late moves A1 by one edge, as the review says, but its
  resolution time was not timed.
* The 800 MHz top was timed with the layout's parasitics, since its sign-off
  run had not been made. The TT corner was not timed.
* No gate-level run with delays that sweeps the assertion through the cycle
  before A1 was made.
