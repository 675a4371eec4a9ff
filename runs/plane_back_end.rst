Plane partition, clock tree to sign-off
=======================================

These runs took the plane from placement (run P2) through scan stitching, the
clock tree, routing, GDS and two whole sign-off runs. The partition is not
signed off. Its open items are rows of ``signoff/pending``.

Clock tree (P3)
---------------

The tree was built with leaves of eight sinks at most, the twelve macro clock
pins lifted one level so that the macros are clocked 0.04 to 0.17 ns ahead of
the registers' mean, and each lockup latch hung on a tree net that leads the
mean. After the tree the mode SDC was read again with ``::clock_tree_built``
set, and setup and hold were repaired at both corners. The flow read +0.040 ns
of setup slack in func at the slow corner, and hold buffers took 3.75% of the
cell area.

First route (P4)
----------------

Detailed routing converged to 0 violations in about 14 minutes. Antenna
diodes inserted after routing then failed legalization, because the rows had
already been filled::

   [ERROR DPL-0036] Detailed placement failed

Fill now goes in after the last antenna repair.

Sign-off run 1 (P5)
-------------------

The first whole run, on the database of P4 with fill moved, passed lock,
design, bench, coverage, mutants, size, equiv, structure, crossings,
placement, macros, grid, routing, antenna, power, ir (0.551%), drc and lvs.
It failed on these lines of the report::

   setup/func/slow_1p08V_125C fail -0.53047 ns, pb_cache_data[20] to cache_data_q[20]$_DFF_P_/D; 18 of 5125 endpoints miss
   hold/func/fast_1p32V_m40C fail -0.048869 ns, u_verify_engine/mask_data[26]$_DFF_PN0_/Q to u_verify_engine/mask_data[25]$_DFF_PN0_/SCD
   recovery/func/slow_1p08V_125C fail -0.12287 ns, rst_n to u_verify_engine/mask_data[33]$_DFF_PN0_/RESET_B
   slew/func/slow_1p08V_125C fail 820 pins over; worst u_verify_engine/target_din[23]$_DFF_P_/RESET_B 12.77 ns
   fanout/shift/slow_1p08V_125C fail worst u_mbist_compare/macro_bist_en$_DFF_PN0_/Q 9 (at most 8)
   slew/func/typ_1p20V_25C fail 445.17 ps (at most 150), u_page_loader/stage2_data[31]$_DFF_P_/CLK
   outputs fail 1 of 134 outputs differ from the RTL: pb_sense_level[0]

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Fix
   * - setup -0.531 ns at ``pb_cache_data[20]``
     - a hold buffer on the port net was legalized out of the port band
     - the port band's fence is applied again after every repair
   * - slew 12.8 ns on 820 reset pins
     - one tie cell drove every tied ``RESET_B``
     - tie nets split into groups of eight nearby loads
   * - fanout 9 on the registered MBIST enable
     - func holds it constant, so ``repair_design`` skipped it
     - case analysis released during ``repair_design``
   * - clock slew 445 ps
     - gated leaves spread over 700 um
     - leaf wires over 450 um buffered
   * - ``pb_sense_level`` differs from the RTL
     - the netlist predates the RTL change that resets it to 0
     - resynthesis

Gate-level simulation failed from the second random start on the bench's TAP
monitor, which judged ``tdo`` before any reset had acted. The bench now
judges it only once every reset has been applied.

Sign-off run 2 (P6)
-------------------

The rebuilt database (flow at 8b39aa5) has 4 overflowed global-route edges,
passed to the detailed router, which finished with 0 violations. The flow's
own setup figure was +0.025 ns. The whole run read::

   fail hold/func/slow_1p08V_125C: -1.0806 ns ... to u_page_loader/stage2_data[27]/SCD; 101 of 5127 endpoints miss
   fail setup/func/slow: -0.50984 ns
   fail recovery: -0.33859 ns
   fail port_skew: 0.52158 ns (at most 0.5), cache_data_q[56]
   fail slew/typ: 369.71 ps
   fail drop/VSS: 0.60308 % (at most 0.6)

Two leaf nets of the gated ``stage2_clk`` tree were routed round the inhibit
macro at 0.43 pF each, which clocks their registers about 1.4 ns late. That
one cause gives the hold misses, the clock slew and the port skew. Hold repair
at global route had also been dropped in this run because of the overflowed
edges, which did not hold up. The next run keeps those leaves off the macro
rows and restores hold repair. VSS drop is 0.003 points over the partition's
share of 0.6%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Worst setup (ns)
     - -0.531
     - -0.510
   * - Worst hold (ns)
     - -0.049
     - -1.081
   * - Reset recovery (ns)
     - -0.123
     - -0.339
   * - Clock slew at typical (ps)
     - 445
     - 370
   * - IR drop, worst rail
     - 0.551%
     - 0.603%
   * - Hold buffers, share of cell area
     - 3.9%
     - 4.43%

Run 2 was stopped before its drc, gatesim, rtl and mutants checks had
finished, so they have no result for this database.

Sign-off run 3 (P7)
-------------------

The paths of run 2 corrected its diagnosis in two ways. The two 0.43 pF nets
are not leaves but the level 1 and level 3 nets of the gated page-loader
trees, each driving a single buffer, and ``stage1_clk`` is hit exactly like
``stage2_clk``::

   clkbuf_1_0_0_u_page_loader/stage2_clk  478.3 fF  0.1816   next buffer 0.7920
   clkbuf_3_0_0_u_page_loader/stage2_clk  466.1 fF  0.2079   next buffer 0.7474
   -1.0806 slack (VIOLATED)  target_din[31] to stage2_data[27]/SCD
   -0.9119 slack (VIOLATED)  target_din[29] to stage1_data[23]/SCD

The ends of ``clknet_1_0_0_u_page_loader/stage2_clk`` are 192 um apart, both
north of the inhibit macros, yet its global route has 98 guides running west
past ``u_inhibit_lo`` to x = 29 um. The buffers were placed well. The global
router's congestion iterations moved these nets, on a grid that derated
Metal2 by 65% and Metal3 by 45% and still ended with 4 overflowed edges after
100 iterations.

The clock slew at ``mask_data[20]``, and the IR hot spot at
``clkbuf_5_4_0_clk_regs``, have another cause. The port band is a placement
fence, so detailed placement pushed 12 leaf buffers of port registers under
the inhibit macros out of the band to the north side of the macro row, and
each of their eight leaf wires crossed the macro. The first attempt of this
run, with only the routing changes below, showed it at global route::

   route_global: clock net clknet_leaf_120_clk_regs has 1642 um of guides over a 269 um pin box
   clock: worst register clock slew 0.735 ns at u_verify_engine/mask_data[20]$_DFF_PN0_/CLK
   u_verify_engine/mask_data[21]$_DFF_PN0_/D  -1.03 (VIOLATED)

That attempt was stopped before detailed routing. These changes were made for
the run:

* Metal2 and Metal3 are derated by 50% and 30% at global routing. Global
  routing took 2 minutes instead of 8.5, and the page-loader trunk nets no
  longer detour.
* Every clock buffer whose sinks are all port registers is added to the port
  band's group (26 buffers) and placed in the band before legalization.
* Global routing lists every clock net whose guides are over three times its
  pin box (70 nets, worst ``clknet_5_4_0_clk_regs`` at 1692 um over 395 um,
  the one net that now takes the port band's leaves round the macro).
* Hold is repaired again after global routing, and the repair runs twice,
  because the first reroute lengthened a net (``u_verify_engine/_3232_``,
  271 fF) into a 1.03 ns setup miss. Setup is repaired to 0.3 ns there, the
  gap between the flow's figures and sign-off in run 2.

The derating leaves 54 overflowed edges at global routing, against 4, for the
detailed router to clear. It cleared them and the antenna repairs in 24
minutes with 0 violations. On the extracted final database the flow reads
-0.008 ns setup (``mask_data[13]/D``), +0.052 ns hold, 0.169 ns clock slew at
the slow corner and port registers within 0.402 ns of the mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - Setup at global route, flow (ns)
     - +0.025
     - +0.099
   * - Hold at global route, flow (ns)
     - not repaired
     - +0.080
   * - Clock slew at global route, slow (ns)
     - --
     - 0.168
   * - Overflowed global-route edges
     - 4
     - 54
   * - Detailed-route violations
     - 0
     - 0
   * - Worst setup, sign-off (ns)
     - -0.510
     - -0.493
   * - Worst hold, sign-off (ns)
     - -1.081
     - +0.057 (fast)
   * - Reset recovery, sign-off (ns)
     - -0.339
     - +0.263
   * - Clock slew at typical, sign-off (ps)
     - 370
     - 118
   * - Port skew, sign-off (ns)
     - 0.522
     - 0.420
   * - IR drop, VSS
     - 0.603%
     - 0.41%
   * - Hold buffers, share of cell area
     - 4.43%
     - 5.42%

The whole run (``signoff run signoff/ispp_plane.toml -j 4``) passed hold,
recovery, clocks, ir, drc, gatesim, rtl, mutants, equiv, lvs, antenna,
routing and bench.
It still fails setup on 4 endpoints of the mask path, which crosses the
inhibit macro row like the leaves did (``active_mask[1]`` to
``mask_data[13]/D``, last gate ``a21oi_1`` driving 227 fF), and the
electrical limits on 17 slew and 15 capacitance pins that the repair after
global routing judged inside its margins::

   fail setup/func/slow_1p08V_125C: -0.49288 ns ... to u_verify_engine/mask_data[13]$_DFF_PN0_/D; 4 of 5127 endpoints miss
   fail slew/func/slow_1p08V_125C: 17 pins over; worst u_bad_column_map/_11199_/B 3.437 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 15 pins over; worst u_inhibit_lo/read_data[25]$_DFF_P_/Q 428.6 fF (at most 300)

The next step is to fence the last gates of the mask path with their
port-band registers, or buffer their crossing, and to repair the routed nets
after detailed routing. The run is not recorded in ``runs/signoff.csv``, since
it was not run with ``--record``.

Clean rebuild (P8)
~~~~~~~~~~~~~~~~~~

``make signoff`` was run in a fresh clone of commit cda8e3b with an empty
home folder and ``THREADS=8``. It built the partition from RTL to GDS and
views in 2,970 s (log ``build/checks/logs/signoff_ispp_plane_build.log`` of
that clone) and ran the partition's whole sign-off in 1,368 s. The flow's
final report and every sign-off figure equal P7's (setup -0.49288 ns,
hold +0.057033 ns, 17 slew and 15 capacitance pins over, the same worst
pins), so the flow repeats exactly at a fixed thread count and from a clean
checkout.

ECO trial (P9)
~~~~~~~~~~~~~~

An ECO stage on the routed database (``flow/lib/eco.tcl``, ``make
ispp_plane-eco``, flow at 98a74b0) extracted the routed wires with the kit's
rules, capacitance times 1.12 at slow and 0.88 at fast (the scaling that the
sign-off names in its corners note), and read -0.584 ns of setup and +0.033 ns
of hold, with 17 slew and 16 capacitance pins over: the sign-off's own
pins, with setup 0.09 ns more pessimistic than its -0.493 ns. The stage then
upsized the drivers of those pins (23 drivers, a buffer beside two that had no
larger size), repaired setup by sizing (9 cells) and hold with 5 buffers, and
routed the layout again in detail from the kept global guides (0 violations,
0 antenna nets, 2,050 s at 8 threads). Its extraction afterwards::

   worst slack max -0.569     (mask path, active_mask[1] to mask_data[19])
   worst slack min 0.048
   recovery -0.070            (rst_n to u_bad_column_map/entries[409], new)
   slew 3 pins over, capacitance 16 pins over (other pins than before)

Two tries that came first failed and shaped it: reading back the routed wires
for an incremental detailed route, the router refused 49 nets at macro and
port pins (``DRT-1010``, a non-orthogonal wire), and with those and all pin
nets dropped its first pass grew to 185,000 violations; so every wire is
dropped and the guides kept. The resizer's ``repair_design`` on the extracted
parasitics then left a ``buf_1`` on a new 389 fF net (-1.456 ns after
routing), because it times a net that it has just made or changed as a net
without wire (``EST-0027``), and placement estimates cannot be mixed with the
extracted ones (``EST-0104``). The same holds for the sizing that the stage
does now, which is why the repair's own figures (+0.135 ns setup, no pin over)
did not survive routing.

The stage is kept as a trial and out of the path to GDS: the final stage
reads the routed database, as in P8. The next attempt at these misses belongs
before detailed routing (the mask logic placed beside the port band, register
outputs that drive the macro row sized up), where estimates and repair agree.

Why the repairs before routing leave these misses: on P8's final database,
the 300 first signal nets whose pins span over 150 um have 26.81 pF of wire
by the flow's placement estimate (the platform's layer RC over Steiner
trees) and 35.8 pF as extracted at nominal, 1.34 times as much; the sign-off's
slow corner adds its factor of 1.12 on top. Every repair up to global routing
works from the lower figure (``scripts/wire_calibration.tcl`` on P8's
final database gave these sums). Scaling the estimates' capacitance to the
extraction is the next change to try, judged at global routing.

Margin trial (P10)
~~~~~~~~~~~~~~~~~~

A trial from P8's clock-tree database with the repair margins at global
routing raised from 20% to 45% of slew and load (``route_slew_margin`` and
``route_cap_margin`` in ``flow/ispp_plane/setup.tcl``; a change made in a
scratch copy of commit cda8e3b's flow and not committed) routed with 0
violations at 4 threads. Judged by the same extraction as the ECO trial
(capacitance times 1.12 at slow, 0.88 at fast, the SDC and the kit's slow and
fast views):

.. list-table::
   :header-rows: 1

   * - Figure, same extraction
     - P8
     - P10
   * - Worst setup
     - -0.584 ns
     - -0.281 ns (the enable of a clock gate in the bad column map)
   * - Worst hold
     - +0.033 ns
     - -0.044 ns
   * - Slew, pins over
     - 17
     - 8
   * - Capacitance, pins over
     - 16
     - 1
   * - Design area at global route
     - 685,522 um2
     - 688,730 um2

It was not taken to sign-off, nor into the flow, because the top would have
had to be rebuilt on its views in this session. It supports the
calibration above: repairs that see more load before routing leave fewer
misses after it.

.. image:: ispp_plane_final.png
   :width: 600

Calibrated estimates and the ECO stage (P11, P12)
-------------------------------------------------

The misses of P8 came from repairs that saw less wire than the layout has.
``scripts/wire_calibration.tcl`` now compares both of the flow's estimates
with the kit's nominal extraction of the same routed netlist. On P7's
database, for the 300 first signal nets whose pins span over 150 um:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Raw ratio, extracted to estimated
     - Ratio with the calibration
   * - Placement (Steiner trees, the platform's wire RC)
     - 1.336
     - 0.997 (capacitance times 1.34)
   * - Global routes (the platform's layer RC)
     - 1.259
     - 0.999 (capacitance times 1.26)

Every stage now scales the estimates' capacitance by these factors, and by
1.12 and 0.88 at the slow and fast corners as the sign-off's extraction does.
The nets that func holds constant (``scan_en``, ``bist_en``, the MBIST
enables of the macros) are released for ``repair_design`` after the tree and
at global routing too, where before only placement released them.

The ECO stage was rebuilt at the same time (P11, on P7's routed database).
Its first version extracted the wires in the session that then edited the
layout. ``extract_parasitics`` drops the router's patches from the database
in memory, and the detailed router afterwards refused its own wires
(``DRT-1010``). The stage now extracts in a session of its own
(``flow/lib/extract_stage.tcl``), reads the SPEF in the edit session, sizes
the drivers of pins over their limits, repairs setup by sizing and hold by
buffers with every old cell locked, drops the wires of the changed nets only,
and routes them incrementally. On P7 it changed 138 nets, the detailed route
went from 1,644 violations in its first pass to 0, and one antenna round
followed. The final stage now reads its database.

P12 is the partition built from the floorplan with both changes (the flow of
commit ddcc8e9, 8 threads). Figures are the flow's own, with the extraction
scaled as the sign-off's:

.. list-table::
   :header-rows: 1

   * - Figure
     - P7 routed, extracted
     - P11 (P7 after the ECO stage)
     - P12 global route
     - P12 routed, extracted
     - P12 after the ECO stage
   * - Worst setup
     - -0.584 ns
     - +0.120 ns
     - +0.058 ns (-0.312 before repair)
     - +0.044 ns
     - +0.043 ns
   * - Worst hold
     - +0.033 ns
     - +0.053 ns
     - +0.080 ns
     - +0.008 ns
     - +0.036 ns
   * - Slew, pins over
     - 17
     - 0
     - 0
     - 2 (``u_verify_engine/_3261_/Y`` and the register it drives)
     - 0
   * - Capacitance, pins over
     - 16
     - 0
     - 0
     - 0
     - 0
   * - Design area
     - 685,522 um2 (at global route)
     - 686,069 um2
     - 691,965 um2
     - --
     - 692,423 um2

The mask path is no longer among the ten worst setup endpoints at global
routing, so the fence or repeaters that P8's record proposed were not
needed. In P12 the ECO stage upsized one driver and added 23 hold buffers,
changed 50 nets and routed them in 478 s (598 violations in the first pass,
then 0). Hold buffers take 5.94% of the cell area. Detailed routing took
2,906 s with one antenna round.

The whole sign-off run on P12 passed slack and electrical at every corner
and mode. It failed only on the two open-item rows for those checks, which
then had nothing under them (``nothing fails under the pending row``), so
the rows were removed.

The partition from a clean checkout (P13)
-----------------------------------------

P13 is the partition built by one ``make signoff`` in a fresh clone of
commit 9325a5e (updated to cd511e1 while the partition was being built;
neither commit changes a file that the partition's stages read), with an
empty build folder and ``THREADS=8``. The build took 2,418 s (detailed
routing 1,298 s, ECO stage 408 s). Its final database, netlist, LEF and
Liberty views are byte for byte those of P12 (the GDS differs in its
time stamps), so every figure of P12 above stands for P13. Its whole
sign-off run with ``--record`` ended ``SIGNOFF PASS ispp_plane: 28 passed``
in 1,523 s, with the same figures (setup +0.138 ns, hold +0.073 ns,
48.024 mW). ``lock`` was not applicable in that clone, which has no
specification folder beside it; the release run compares it.

