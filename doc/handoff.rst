Hand-off views
==============

Chip integration receives Headland-VOQD as the top level ``voqd`` with four
placed copies of the hardened partition ``plane_slice``. ``make handoff``
collects every view that integration needs from the signed-off layout into
``build/handoff``, writes stand-alone constraint files, checks them and
writes the checksum list ``SHA256SUMS``. The 800 MHz part takes about two
minutes once ``make signoff`` has run, and the grade's part about one more.
The partition's constraint set is the frozen one
(``doc/partition_budgets.rst``), and the budget table is
``doc/budget_table.rst``.

From release 1.1 (commit ``7d93aa6``) the top goes out as ECO 1 left it
(``eco/voqd_timing.tcl``, from commit ``ca11aa6``, signed off in run 39 with
``signoff/voqd_eco.toml`` and again in the release rebuild, run 42): release
1.0's routed
top with 208 cells on paths through partition pins swapped from RVT to LVT
and 14 hold buffers beside partition pins, so that the top's use of every
partition port's budget lies within the frozen set with the revision's
margins. The partition views are those of release 1.0, unchanged.

From release 1.2 (commit ``05a5f85``) the top goes out as ECO 2 left it
(``eco/voqd_parity.tcl`` with ``eco/voqd_parity.patch``, signed off in run
45 with ``signoff/voqd_eco2.toml`` and again in the release rebuild, run
49): ECO 1's top with four flag registers and four
gates added, so that a plane whose parity flag is set counts as unhealthy.
The partition views are still those of release 1.0.
``make handoff HANDOFF_STAGE_voqd=eco HANDOFF_SIGNOFF_voqd=voqd_eco`` gives
release 1.1's top instead, and ``HANDOFF_STAGE_voqd=final
HANDOFF_SIGNOFF_voqd=voqd`` release 1.0's.

The 900 MHz grade (``grade_900.rst``) goes out beside release 1.2, in the
folder ``grade_900`` of the hand-off. Both of its levels go out as the
grade's own flow built them, at stage ``final``: the partition from
``build/plane_slice_900`` and the top from ``build/voqd_900``, judged by the
grade's sign-off runs 64 and 65 (``runs/grade_assembly.rst``). The grade keeps the design names ``plane_slice``
and ``voqd``, so its folder holds the same file names as the 800 MHz files
and a chip picks a grade by its folder. The grade's partition has its pins
at other places along the same edges, so the grade's top must be read with
the grade's own partition views and never with release 1.0's.

From release 1.4 the grade's top also goes out as ECO 3 left it
(``eco/parity_ignore.tcl`` with ``eco/parity_ignore.patch``, signed off in
run 73 with ``signoff/voqd_900_eco3.toml``), in ``grade_900/eco3``: release
1.3's grade top with the ``parity_ignore`` field built from spare cells in
metal only. Its folder holds the top's views and constraints under the
same names, and ``mask_layers.txt``, the layers whose shapes differ from
release 1.3's GDS. It is read with the grade partition's views in
``grade_900``. Release 1.3's grade top stays in ``grade_900`` beside it.

From release 1.5 the low-power partition ``plane_slice_900_lp``
(``low_power.rst``) goes out in ``grade_900/low_power``. It keeps the
module name ``plane_slice`` and the outline, pins and power pins of release
1.3's grade partition, so it takes the grade partition's place in ECO 3's
top without any change to the top's database. Its folder holds the
partition's views under the grade's file names, its scan chain record
``plane_slice_scan_chains.txt`` and its constraints, which are the grade's
frozen set unchanged. Of the top it holds ``voqd.gds``, ECO 3's top
streamed with the new partition in its four places, and ``voqd.def``, the
same file as ``grade_900/eco3/voqd.def``. The top's netlist, database,
parasitics and constraints are those in ``grade_900/eco3``, read with the
partition views from ``grade_900/low_power`` in place of those from
``grade_900``. The partition is signed off with
``signoff/plane_slice_900_lp.toml`` and the top holding it with
``signoff/voqd_900_lp.toml``.

From release 1.6 both grades' current tops also go out as ECO 4 left them
(``interface.rst``, "Writes at the assertion"), each in a folder of its own
with the top's GDS, database, DEF, netlist, parasitics at SS, TT and FF,
constraints and ``mask_layers.txt``: ``eco4`` holds release 1.2's top after
ECO 4 (``eco/axi_reset_write.tcl``, ``signoff/voqd_eco4.toml``), read with
the partition views of release 1.0 in the hand-off's root, and
``grade_900/eco4`` holds release 1.5's top after ECO 4
(``eco/axi_reset_write_900.tcl``, ``signoff/voqd_900_eco4.toml``), whose
GDS holds the low-power partition and which is read with the partition
views from ``grade_900/low_power``. The stand-alone constraints of both are
checked against the sign-off's slack as every other level's are. LEF and
partition views are unchanged.

From release 1.7 the tops after ECO 5 go out the same way, ``eco5`` for
800 MHz (``signoff/voqd_eco5.toml``) with the root's partition views and
``grade_900/eco5`` for 900 MHz (``signoff/voqd_900_eco5.toml``) with the
views from ``grade_900/low_power``.

Files
-----

==================================== =========== ============================================
file                                 level       contents
==================================== =========== ============================================
``plane_slice.gds``                  partition   layout, with the kit's cells merged in
``plane_slice.lef``                  partition   abstract: outline, pins, blockages up to M6
``plane_slice_SS.lib``               partition   timing model at SS (0.63 V, 100 C)
``plane_slice_TT.lib``               partition   timing model at TT
``plane_slice_FF.lib``               partition   timing model at FF
``plane_slice.v``                    partition   routed netlist with scan, fill and tap cells
``plane_slice_{SS,TT,FF}.spef``      partition   extracted parasitics of one copy
``voqd.gds``                         top         assembled layout after ECO 2, partitions included
``voqd.odb``                         top         database after ECO 2 as the router writes it
``voqd.def``                         top         routed design after ECO 2, the portable form
``voqd.v``                           top         netlist after ECO 2, partitions as cells
``voqd_{SS,TT,FF}.spef``             top         extracted parasitics of the top's own nets
``constraints/LEVEL.MODE.sdc``       both        stand-alone constraints of each mode
``constraints/source/*.sdc``         both        the project's constraint files as committed
``SHA256SUMS``                       both        checksum of every file above
==================================== =========== ============================================

The parasitics are those that the sign-off extracted from the final layout.
ASAP7 has one set of RC rules, so the three corner files of a level are the
same. The partition's file describes one copy and is read once for each
instance under that instance's path.

The register files are the kit's ``fakeregfile_128x64`` (three in each
partition) and ``fakeregfile_64x64`` (two in the top). Their layouts are
empty in the kit, so both GDS files hold them as abstracts only, and the
chip must place the real macros in their outlines. Their timing views are
typical only. Every slack of a path that passes a register file, in the
sign-off and in the partition's margins behind the timing models, is
therefore an estimate, and so is the static IR drop, which takes the
specification's macro power rather than a characterized figure.

900 MHz grade
~~~~~~~~~~~~~

The grade's files are listed below, each with the sign-off run that judged
it. The layout files are copied from stage ``final`` of the grade's build
folders, the parasitics from the sign-off run's ``parasitics`` folder, and
the partition's abstract and models from the views that the layout flow
wrote beside its final layout (``make abstract-plane_slice_900``), which
the top's sign-off run judges. Each model is written from the level's constraint file, which holds
both modes, and a resolved constraint file serves every corner set.

==================================================================== ========= =========================== ====== =====
file                                                                 level     run                         corner mode
==================================================================== ========= =========================== ====== =====
``grade_900/plane_slice.gds``                                        partition run 64                      --     --
``grade_900/plane_slice.lef``                                        partition run 65                      --     --
``grade_900/plane_slice_SS.lib``                                     partition run 65                      SS     both
``grade_900/plane_slice_TT.lib``                                     partition run 65                      TT     both
``grade_900/plane_slice_FF.lib``                                     partition run 65                      FF     both
``grade_900/plane_slice.v``                                          partition run 64                      --     --
``grade_900/plane_slice_SS.spef``                                    partition run 64                      SS     --
``grade_900/plane_slice_TT.spef``                                    partition run 64                      TT     --
``grade_900/plane_slice_FF.spef``                                    partition run 64                      FF     --
``grade_900/voqd.gds``                                               top       run 65                      --     --
``grade_900/voqd.odb``                                               top       run 65                      --     --
``grade_900/voqd.def``                                               top       run 65                      --     --
``grade_900/voqd.v``                                                 top       run 65                      --     --
``grade_900/voqd_SS.spef``                                           top       run 65                      SS     --
``grade_900/voqd_TT.spef``                                           top       run 65                      TT     --
``grade_900/voqd_FF.spef``                                           top       run 65                      FF     --
``grade_900/constraints/plane_slice_900.func.sdc``                   partition ``make handoff``            all    func
``grade_900/constraints/plane_slice_900.shift.sdc``                  partition ``make handoff``            all    shift
``grade_900/constraints/voqd_900.func.sdc``                          top       ``make handoff``            all    func
``grade_900/constraints/voqd_900.shift.sdc``                         top       ``make handoff``            all    shift
``grade_900/constraints/source/plane_slice_900.sdc``                 partition as committed                all    both
``grade_900/constraints/source/plane_slice_900.func.sdc``            partition as committed                all    func
``grade_900/constraints/source/plane_slice_900.shift.sdc``           partition as committed                all    shift
``grade_900/constraints/source/voqd_900.sdc``                        top       as committed                all    both
``grade_900/constraints/source/voqd_900.func.sdc``                   top       as committed                all    func
``grade_900/constraints/source/voqd_900.shift.sdc``                  top       as committed                all    shift
``grade_900/eco3/voqd.gds``                                          top       run 73                      --     --
``grade_900/eco3/voqd.odb``                                          top       run 73                      --     --
``grade_900/eco3/voqd.def``                                          top       run 73                      --     --
``grade_900/eco3/voqd.v``                                            top       run 73                      --     --
``grade_900/eco3/voqd_SS.spef``                                      top       run 73                      SS     --
``grade_900/eco3/voqd_TT.spef``                                      top       run 73                      TT     --
``grade_900/eco3/voqd_FF.spef``                                      top       run 73                      FF     --
``grade_900/eco3/mask_layers.txt``                                   top       ``make eco3-masks``         --     --
``grade_900/eco3/constraints/voqd_900.func.sdc``                     top       ``make handoff``            all    func
``grade_900/eco3/constraints/voqd_900.shift.sdc``                    top       ``make handoff``            all    shift
``grade_900/eco3/constraints/source/voqd_900.sdc``                   top       as committed                all    both
``grade_900/eco3/constraints/source/voqd_900.func.sdc``              top       as committed                all    func
``grade_900/eco3/constraints/source/voqd_900.shift.sdc``             top       as committed                all    shift
``grade_900/low_power/plane_slice.gds``                              partition run 87                      --     --
``grade_900/low_power/plane_slice.lef``                              partition run 89                      --     --
``grade_900/low_power/plane_slice_SS.lib``                           partition run 89                      SS     both
``grade_900/low_power/plane_slice_TT.lib``                           partition run 89                      TT     both
``grade_900/low_power/plane_slice_FF.lib``                           partition run 89                      FF     both
``grade_900/low_power/plane_slice.v``                                partition run 87                      --     --
``grade_900/low_power/plane_slice_SS.spef``                          partition run 87                      SS     --
``grade_900/low_power/plane_slice_TT.spef``                          partition run 87                      TT     --
``grade_900/low_power/plane_slice_FF.spef``                          partition run 87                      FF     --
``grade_900/low_power/plane_slice_scan_chains.txt``                  partition layout flow                 --     --
``grade_900/low_power/voqd.gds``                                     top       run 89                      --     --
``grade_900/low_power/voqd.def``                                     top       run 73                      --     --
``grade_900/low_power/constraints/plane_slice_900.func.sdc``         partition ``make handoff``            all    func
``grade_900/low_power/constraints/plane_slice_900.shift.sdc``        partition ``make handoff``            all    shift
``grade_900/low_power/constraints/source/plane_slice_900.sdc``       partition as committed                all    both
``grade_900/low_power/constraints/source/plane_slice_900.func.sdc``  partition as committed                all    func
``grade_900/low_power/constraints/source/plane_slice_900.shift.sdc`` partition as committed                all    shift
==================================================================== ========= =========================== ====== =====

Timing views
------------

Each Liberty model is written in a session with one corner loaded, from the
partition's final layout and extracted parasitics, because a session with
several corners gave the fast model the slow corner's clock-to-output
delays. The constraints used for it leave out ``set_driving_cell``, which
would otherwise be counted into every arc. The sign-off times the top at SS
and FF on these models. The TT model is delivered for power and is not used
by any check.

Every partition port is registered at the partition's edge, so each arc of
a model is a register's setup or hold against ``clk``, or its clock to
output delay. The arcs stand for the frozen port budgets, which count from
the mean clock arrival at the partition's registers. The top's tree must
bring ``clk`` to each instance's pin within the window given in
``doc/integration.rst``.

Stand-alone constraints
-----------------------

The project's constraint files source the sign-off command's helper
(``/opt/signoff/sdc.tcl``) and call ``at_mean_arrival``, which picks the
register whose clock arrival lies nearest the mean and returns it as a
``-reference_pin``. An integrator without that command gets the files in
``constraints/``, in which the main file is read into each mode's file, the
``source`` line is removed and each call is replaced by the registers that
it picked on the hand-off database, with the mean arrival of every corner in
a comment beside it. ``scripts/resolve_sdc.py`` writes them and marks each
as generated, with the checksums of its sources and of the database.

The register that the helper picks depends on the corners timed together,
so a session must set ``sdc_corners`` to ``SS``, ``TT``, ``FF`` or
``{SS TT FF}`` before it reads a file. The file stops with an error
otherwise. A file must be read alone, on the netlist and parasitics listed
in its header, and the session must propagate its clocks, since the helper
used to do that itself.

``make handoff`` checks each file in the timer on the hand-off database, for
both levels, both modes and each of the four corner sets:

* it loads with no warning and no error (at the top's first timing update
  the timer warns that the partition model's ``scan_en`` pins are tied by
  case analysis, with the source files as well, and the check counts that
  warning as shared rather than failing),
* its clocks, periods and propagation equal those of the source files,
* the worst setup and hold slack, and the worst slack through every port,
  equal those of the source files (the tolerance is 0.0 ps),
* and the resolver fails, with its own message, on three bad inputs in
  ``tests/cases/`` (a clock that does not exist, a helper call that it does
  not know, and an unbalanced block).

In the hand-off of release 1.2 (runs 46 and 49) all 499 ports of the top and
156 of the partition gave the same slack to the last printed digit, as they
did in release 1.1's (runs 32 and 39) and release 1.0's (runs 32 and 34). The files
follow the registers that the router's timer picks. The sign-off's OpenSTA
can pick another register of nearly the same arrival (at FF in the
partition, ``u_enqueue.carry[93]`` where the files name
``u_enqueue.carry[153]``), since the helper computes the mean slightly
differently in each. Every register named lies within 0.3 ps of the mean in
the partition and 0.7 ps in the top.

The grade's four files go through the same check on the grade's own
database in ``grade_900``, and its top is timed with the grade partition's
abstract and models from that folder rather than release 1.0's. The
resolver names a level by its design, so ``make handoff`` reports the
grade's verdicts as ``plane_slice_900`` and ``voqd_900``.

On the layouts of ``build/plane_slice_900`` and ``build/voqd_900`` and the
parasitics of their sign-off runs, all 156 ports of the partition and all
499 of the top gave the same slack with the resolved files as with the
source files, in both modes and all four corner sets, with the largest
difference 0.000000 ps. The worst setup slack at SS was +73.9 ps in the
partition and +30.8 ps in the top, and the worst hold slack +13.7 ps and
+16.0 ps, the same from both kinds of file. At the top's first timing
update the timer gives the same shared ``scan_en`` warning as at 800 MHz.

The low-power partition's two files go through the same check on its own
netlist and parasitics in ``grade_900/low_power``, and ``make handoff``
reports them as ``plane_slice_900_lp``. Its source files are the grade
partition's, so only the registers that the resolved files name differ
from those in ``grade_900``.

``make handoff`` in the clean clone of release 1.3, after its ``make
signoff`` (runs 66 to 71, ``runs/release.rst``), delivered 52 files and
passed its 7 checks: the same slack from the resolved and the source
constraints for all four levels, and the resolver failing on its three bad
inputs. The 800 MHz files equal release 1.2's apart from the date line of
each SPEF and the SPEF checksums that the resolved constraints record.

Which run made them
-------------------

================================= ============================ ==========
view                              made by                      judged by
================================= ============================ ==========
partition layout, netlist         layout flow, run 30          run 32
partition LEF and Liberty         views of run 30              run 34
top layout, netlist, database     layout flow, run 31, then    runs 45, 49
                                  ECO 1 (``make eco-voqd``)
                                  and ECO 2 (``make
                                  eco2-voqd``)
parasitics                        sign-off runs 32 and 45      the same
stand-alone constraints           ``make handoff`` after them  own check
================================= ============================ ==========

The grade's views were made and judged as below.

================================== =================================== ============================
grade view                         made by                             judged by
================================== =================================== ============================
partition layout, netlist          layout flow, ``plane_slice_900``    run 64
partition LEF and Liberty          views of that layout                run 65
top layout, netlist, database      layout flow, ``voqd_900``           run 65
ECO 3's top                        ``make eco3-voqd`` on it            run 73
low-power layout, netlist, chains  layout flow, ``plane_slice_900_lp`` ``plane_slice_900_lp`` run
low-power LEF and Liberty          views of that layout                ``voqd_900_lp`` run
ECO 3's top with it, GDS           ``make gds-voqd_900_lp``            ``voqd_900_lp`` run
parasitics                         the sign-off runs                   the same
stand-alone constraints            ``make handoff`` after them         own check
================================== =================================== ============================

Checksums
---------

.. include:: handoff_manifest.rst
