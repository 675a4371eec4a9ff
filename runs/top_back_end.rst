Top level, floorplan to sign-off
================================

These runs took the top from synthesis, with the partitions as hardened
blocks read from their own LEF and Liberty views, to a routed database, GDS
and a whole sign-off run. The die is 7,226.40 x 842.94 um, with the four
partitions in R0 along the south edge, 30.24 um channels (the site-grid value
nearest 30 um), a 22.68 um strip below them for the page-buffer pins and the
top strip above them. The top is not signed off. Its open items are rows of
``signoff/pending``.

Top strip height (T1 to T2)
---------------------------

The top logic's cells need only 23.2 um of strip at 52% utilization. With a
strip of 90.72 um, global routing overflowed::

   Total 788761 275030 34.87% 25 / 12 / 30383

29,451 of the overflowed edges lay over the partitions and 859 in the middle
of the strip. The 214 nets that cross the strip (the partitions' north-edge
buses to the decision logic and the arbiter) set its height, not the cells.
The floorplan script now derives the strip from both and takes the larger,
136.08 um, and the global router's adjustment on Metal3 and Metal5 is 0.15.
Run T2 routed with 0 overflow and 0 detailed-route violations.

Other faults met on the way
---------------------------

.. list-table::
   :header-rows: 1

   * - Tool line or symptom
     - Cause
     - Fix
   * - ``[CRITICAL RSZ-2008] buffering pin u_pump_arbiter/_443_/Y: wire step options empty``
     - timing-driven global placement
     - global placement without timing, repair afterwards
   * - ``[ERROR DPL-0016] cannot place instance u_pump_arbiter/_403_``
     - two fences overlapped
     - fences clipped apart, and limited to the lower 60% of the strip
   * - ``[ERROR RSZ-0060] Max buffer count reached`` in hold repair
     - new hold buffers could not be legalized in the port strip
     - cells that land in a fence join its group
   * - -1.122 ns into ``u_plane0/scan_in[6]``
     - a scan hop across the die
     - segments banded east to west, scan pins at the east end, the last
       lockup beside plane 0
   * - -0.46 to -0.64 ns from plane 0's ``op_busy`` to the arbiter
     - a chain of 19 rebuffer cells and 0.18 pF on a partition output
     - chains removed, a buffer at each partition output pin
   * - partitions clocked 0.74 ns early, ``pb_cache_data`` -0.61 ns
     - the taller strip lengthened the top's tree
     - one delay cell at each partition ``clk`` pin
   * - 68 antenna nets after the first route
     - long nets into the partitions
     - repair after global routing (45 to 0) and after detailed routing

Sign-off run (T3)
-----------------

The whole run on the final database passed placement, grid, antenna, routing,
lvs, power and ir (0.42% on VDD, 0.34% on VSS, against the top's 1.0%). It
failed on:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - setup, slow corner
     - -0.508 ns, 16 endpoints
     - ``haddr[4]`` to ``u_ahb_regs/hrdata[7]``: the read mux gathers the
       four planes' status across the 7.2 mm strip within one cycle
   * - output setup
     - -0.217 ns
     - ``u_plane3/scan_out`` leaves the partition's lockup latch half a cycle
       after its clock, against the 40% scan port budget
   * - slew
     - 1,054 pins, worst 29.3 ns
     - ``scan_en``, held constant in func, was never buffered
   * - capacitance
     - worst 497.7 fF on ``loop_request[2]``, 1,068 fF on ``bist_en`` in
       shift
     - long runs to the arbiter and planes
   * - clock slew at typical
     - 205 ps on 2 pins
     - a long leaf in the strip
   * - structure
     - 7 constant outputs, 25 unread inputs
     - unused ``hrdata`` bits and ``hburst``/``hprot``, which need listing
   * - equiv
     - 8 of 888 partition inputs
     - ``u_plane0/scan_in``, which the inserted top segments drive

Design area is 4,890,592 um2 with the partitions. Hold buffers take 5.61% of
the top's 148,721 um2 of cells. Gate-level simulation passed all ten runs
on the synthesized and final netlists from every start (20 of 20 items). The
run was stopped before its drc, mutants, levels, goals and record checks had
finished, so those have no result for this database. Its rtl check failed
on the same eight ``u_plane0/scan_in`` inputs as equiv.

Repair with the test nets released (T4)
---------------------------------------

In T3 the func constraints held ``scan_en``, ``test_mode`` and the MBIST
enable constant during ``repair_design``, so those nets were never buffered.
The place stage now releases the three before ``repair_design`` and reads the
constraints again afterwards, as the partition's flow does. The route stage
repairs on the global routes with the same release: ``repair_design``, then
``repair_timing -setup`` with 0.05 ns margin, a legalization and an
incremental global route. Placement took the release as::

   [INFO RSZ-0034] Found 249 slew violations.
   [INFO RSZ-0036] Found 174 capacitance violations.
   [INFO RSZ-0038] Inserted 1019 buffers in 371 nets.

and the repair on global routes as::

   [INFO RSZ-0034] Found 15 slew violations.
   [INFO RSZ-0036] Found 11 capacitance violations.
   [INFO RSZ-0038] Inserted 28 buffers in 26 nets.

A fence of 264 um for ``u_ahb_regs`` (its 21,395 um2 of cells at 60%), east of
plane 1's decision fence and under the AHB pins, was tried first. Global
routing then spent over ten minutes in two rounds of its 50 extra iterations,
in the part of the strip that already overflowed by one or two tracks in T3,
and the run was stopped. The fence was dropped. Without it, the repaired
database has every ``hrdata`` path but one at +0.15 ns or better at global
route, against -0.08 ns in T3. On the extracted final database the read path
is again the worst, at -0.478 ns from ``haddr[4]`` to ``hrdata[14]``, through
a decode fan-out of 0.295 pF on a ``sg13g2_buf_2`` and a mux gate driving
0.122 pF. The read mux still spreads along the strip, and a fence for it must
leave the strip's crossing tracks free, which the tried one did not.

Hold repair on the global routes was tried as well. Its delay cells landed in
full fences and the legalizer could not place 39 of them
(``[ERROR DPL-0036] Detailed placement failed.``), so hold stays with the clock
tree stage. Two of the 28 wire buffers from ``repair_design`` lay over plane 3
and could not be legalized within the default 100 rows. With moves of up to
700 um allowed they were placed, but ``u_ahb_regs/wire2613`` moved far enough
to leave ``pin_buffer_265`` driving 0.80 pF, which gives the one failing path
(``u_plane3/op_pulse_count[3]`` to ``u_ahb_regs/hrdata[3]``, 3.88 ns in the
wire buffer, -1.819 ns). Wire buffers that land over a partition should be
removed before legalization, or their net rebuffered along the strip.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - T3, global route
     - T4, global route
     - T4, final, extracted
   * - WNS
     - -0.606 ns (``u_plane3/pb_cache_data[20]``)
     - -1.819 ns (``hrdata[3]``, the displaced wire buffer)
     - -0.478 ns (``hrdata[14]``)
   * - TNS
     - -18.195 ns
     - -3.538 ns
     - -1.640 ns
   * - ``hclk`` endpoints that miss, of the ten worst
     - 1
     - 1
     - 7
   * - hold
     - -0.240 ns
     - -0.324 ns
     - -0.145 ns
   * - overflow, detailed-route violations
     - 0, --
     - 0, --
     - 0, 0
   * - design area
     - 4,890,314 um2
     - 4,896,275 um2
     - 4,896,558 um2

Detailed routing ended with 0 violations after two antenna repair rounds, and
one net still breaks the antenna rule. The route stage took 1,871 s.

Floorplan to routing read the partition views written at 07:57 (LEF and
Liberty), which are newer than T3's. The final stage and the GDS stream read
the next set, written at 08:58 and 08:59 (``final.gds``, LEF, Liberty), so the
final figures and the sign-off run have the newer partition inside a layout
routed against the earlier abstract. The two abstracts have the same size
(70,522 bytes) and were not compared further.

The ``scan_out`` miss is not a placement matter. Each chain leaves plane 3
through the partition's lockup latch, which is open while ``clk`` is low, so
the data leaves at the falling edge: 3.75 ns of launch, 2.97 ns of clock to
the ``u_plane3/clk`` pin (0.94 ns of it in the partition delay cell) and
2.66 ns inside the partition, against 7.5 ns less the 3.0 ns output budget.
Shift, at 50 ns, passes. At global route this was -0.21 ns. With the
partition's 08:59 views, the final stage lists no ``scan_out`` among the ten
worst ``clk`` endpoints (the tenth is +0.17 ns), so the margin now rests on
the partition's own clock-to-output arc. A positive-edge flip-flop at the top between
``u_plane3/scan_out`` and each ``scan_out`` port would launch at the rising
edge and meet the budget by about 3 ns, but it adds one cycle to every chain,
which the chain lengths in the project's scan check and any test patterns
would have to take. It was not added. In the whole sign-off run of T4 no
output setup check fails.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

The 25 unread inputs (``hburst``, ``hprot``, ``htrans[0]`` and
``hwdata[31:15]``) and the 7 constant ``hrdata`` bits (21, 23, 25, 26, 28, 29
and 31) are listed under ``[[allow]]`` with their reasons. The names were
taken from the final netlist of T3, and the route stage's ``RSZ-0104``
warnings name the same 25 inputs. The ``[[inserted]]`` entry now also holds
``u_plane0/scan_in`` at 0, because with ``scan_en`` low the partition's scan
inputs reach only scan mux inputs that its own scan enable deselects. The
sign-off run on this database passes both items, and failed only on the
pending rows for them, which are removed.

Sign-off run of T4
~~~~~~~~~~~~~~~~~~

The first whole run on this database stopped with the session that started
it. A second run (log ``build/stomp_ispp/logs/signoff_run5.log``) passed lock,
size, design, equiv, structure, rtl, parasitics, placement, grid, corners,
bench, crossings, routing, gatesim (20 of 20), constrained, exceptions,
macros, power, sdc, coverage, mutants and ir (0.35% on VDD, 0.34% on VSS).
LVS passed, with the partition as a black box that its own run (P7) passed,
and DRC passed with the extra rules after 2,402 s (density not checked). It
failed on::

   setup  -0.8865 ns  haddr[4] (input port clocked by hclk) to u_ahb_regs/hrdata[14]
   setup  -0.4258 ns  u_clk_bridge/hclk_phase to u_clk_bridge/cfg_bcm_write[2]
   fail hold/func/fast_1p32V_m40C: -0.12393 ns, u_plane1/op_done to u_clk_bridge/event_hold[1]; 10 of 2842 endpoints miss
   fail output_hold/func/fast_1p32V_m40C: -0.038891 ns, u_plane0/pb_mask_data[56] to pb0_mask_data[56]; 33 of 340 endpoints miss
   fail slew/func/slow_1p08V_125C: 40 pins over; worst u_pump_arbiter/_342_/A 3.189 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 44 pins over; worst u_pass_decision/loop_request[2] 496.9 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 233.57 ps (at most 150), u_start_ctrl/tap_acknowledge/CLK; 3 of 1012 pins over
   fail nets: 1 nets break an antenna rule: u_pump_arbiter/net1533 on Metal3 (ratio 694.56, at most 200.00)

The hold misses at the partition boundary come from the change of views: the
layout was routed and repaired against the partition views of 07:57, and
sign-off times it with those of 08:59. The next run of the top starts from the
clock tree with the current views. The read path is the worst setup again,
and the repair released on the test nets brought the slew misses from 1,054
pins to 40.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - T3
     - T4
   * - Worst setup
     - -0.508 ns
     - -0.887 ns
   * - Worst hold
     - passed
     - -0.124 ns (fast)
   * - Slew, pins over at slow
     - 1,054 (29.3 ns)
     - 40 (3.19 ns)
   * - Capacitance, pins over at slow
     - 41
     - 44
   * - Clock slew at typical
     - 205 ps
     - 234 ps
   * - Antenna nets
     - 0
     - 1
   * - IR drop, worst rail
     - 0.42%
     - 0.35%

Clean rebuild (T5)
~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of commit cda8e3b built the top against
the partition views of the same run (P8), so the change of views that cost
T4 its hold is gone. The top took 2,158 s from synthesis to GDS (route stage
1,792 s) and its whole sign-off run 5,723 s, nearly all of it in DRC with the
extra rules while other runs shared the machine. DRC, LVS, IR (0.324%),
gatesim, equiv, rtl, crossings, structure, mutants and goals passed. The run
ended FAIL only on slack, because the open-items list still held T4's rows;
its misses, now listed in ``signoff/pending``::

   fail setup/func/slow_1p08V_125C: -1.0557 ns, haddr[4] to u_ahb_regs/hrdata[12]$_DFFE_PN0P_/D; 13 of 2871 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -0.15647 ns, u_plane3/scan_out[1] to scan_out[1]; 6 of 340 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.0717 ns, u_pass_decision/level_fail_count[83]$_DFF_PN0_/Q to u_pass_decision/level_fail_count[53]$_DFF_PN0_/SCD
   fail slew/func/slow_1p08V_125C: 25 pins over; worst u_ahb_regs/_1842_/B1 3.191 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 41 pins over; worst u_pass_decision/level_fail_count[113]$_DFF_PN0_/Q 496.6 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 268.41 ps (at most 150), u_start_ctrl/tap_acknowledge$_DFF_PN0_/CLK; 3 of 1012 pins over
   fail nets: 1 nets break an antenna rule: u_ahb_regs/net1266 on Metal3 at u_ahb_regs/_2432_/B1 (ratio 1455.69, at most 200.00)

Diagnosis, from the flow's extracted timing of T5 (``final.spef``): the read
path arrives at ``hrdata[12]`` 0.63 ns late there, after 7.5 ns of input
delay; the address bit goes through a ``nor2`` into three fanout buffers
(``buf_2``, ``buf_1``, ``buf_1`` on 0.30, 0.10 and 0.10 pF, 2.2 ns together)
and 12 more gates of decode and read mux, and the ``hrdata`` registers are
clocked 0.53 ns before the ``hclk`` mean. Three clock pins break the slew
limit (worst ``tap_acknowledge``), and the only registers that the tree left
on nets that also feed leaf buffers are three: ``tap_acknowledge`` (its net
feeds five leaf buffers over 1 mm), ``op_start[0]`` and ``count_e5[9]``.
The ``scan_out`` miss, which T4's later partition views had just cleared
(section on T4), is back at 0.16 ns. Hold holds everywhere but on six to ten
scan hops between the pass decision's count registers, whose gated clocks
arrive apart.

Tried and not adopted, each judged before detailed routing: a fence for the
register file and the clock bridge under the AHB-Lite pins, with those pins
moved east of ``clk`` (read path +0.15 ns after the clock tree against
+0.11 ns without it; the repair at global routing then stopped with
``GRT-0228``, an edge usage of 65,535); an earlier version of the ECO stage
on T5's routed database, whose repair reached -0.144 ns (from -1.132 ns) by
its own reckoning and was stopped during its detailed route, once the
partition's trial had shown that such figures do not survive the new detailed
route (``runs/plane_back_end.rst``). A clock buffer
for each register on a trunk net (the stage's ``eco_before_repair``) found
exactly the three registers above on T5, and was not routed.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - T4
     - T5
   * - Worst setup
     - -0.887 ns
     - -1.056 ns
   * - Worst hold
     - -0.124 ns (fast)
     - -0.072 ns (slow)
   * - Output setup
     - passed
     - -0.156 ns (``scan_out``)
   * - Slew, pins over at slow
     - 40 (3.19 ns)
     - 25 (3.19 ns)
   * - Capacitance, pins over at slow
     - 44
     - 41
   * - Clock slew at typical
     - 234 ps
     - 268 ps
   * - Antenna nets
     - 1
     - 1
   * - IR drop, worst rail
     - 0.35%
     - 0.32%
   * - Hold buffers, share of top cell area
     - 6.51%
     - 4.94%

Trial of the new top stages (T6)
--------------------------------

T6 built the top from the floorplan on P7's partition views and the RTL of
T5, to try the stage changes ahead of the partition's rebuild. It used the
corner scaling of the wire estimates, but not yet the top's calibration. The
scan stage put a rising-edge flop (``scan_retime_K``) between each chain's
last partition and its ``scan_out`` port. The clock-tree stage gave its own
clock buffer to the two registers that the tree left on a trunk net::

   clock: u_start_ctrl/op_start\[0\]$_DFF_PN0_ on trunk net clknet_3_3_5_clk_regs gets clock_trunk_buffer_0
   clock: u_pass_decision/count_e5\[9\]$_DFF_PN0_ on trunk net clknet_3_3_5_clk_regs gets clock_trunk_buffer_1

Antenna repair on the detailed routes converged in two rounds of one
iteration (``route: 0 nets break the antenna rule``). Detailed routing took
3,059 s at 4 threads. The rebuilt ECO stage then ran on the routed database
in 1,050 s:

.. list-table::
   :header-rows: 1

   * - Figure, the flow's extraction (capacitance x 1.12 at slow, 0.88 at fast)
     - T6 routed
     - T6 after the ECO stage
   * - Worst setup
     - -0.365 ns (``haddr[4]`` to ``u_ahb_regs/hrdata[12]``)
     - +0.140 ns
   * - Worst hold
     - -0.042 ns
     - +0.054 ns
   * - Slew, pins over
     - 8
     - 0
   * - Capacitance, pins over
     - 15
     - 0

The stage resized 3 cells for setup and added 53 hold buffers on 59
endpoints. It also showed a fault of its own: a driver at its largest size
got a buffer in each of the four electrical rounds, because the driver's
old net keeps its extracted load, so eleven nets of ``u_clk_bridge`` ended
with four buffers in a row. A driver is now buffered once only.
T6 was not signed off.

The top on the calibrated partition (T7, T8)
--------------------------------------------

T7 is the top built from synthesis on P12's views, with the AHB-Lite read
wait state in the RTL (commit b878a86), the top's calibration (1.13 from
placement, 1.23 from global routes) and the ECO stage in the path to GDS
(flow of commit af968bf, 10 threads). At global routing the flow's
estimates read -0.632 ns on the arbiter's paths from the partitions'
``op_busy`` and -0.162 ns of hold. Extraction of the routed database read
better, and the ECO stage took care of hold:

.. list-table::
   :header-rows: 1

   * - Figure, the flow's extraction
     - T7 routed
     - T7 after the ECO stage
     - T8 after the ECO stage
   * - Worst setup
     - +0.094 ns
     - +0.109 ns
     - +0.109 ns
   * - Worst hold
     - -0.114 ns
     - +0.039 ns
     - +0.049 ns
   * - Slew and capacitance, pins over
     - 0 and 0
     - 0 and 0
     - 0 and 0

No ``haddr`` path is left among the worst; the worst ``hclk`` endpoint at
global routing was ``u_ahb_regs/hrdata[13]`` at +0.06 ns, from the
registered read address. Antenna repair on the detailed routes went from 21
nets to 2, 1, 1 and 0 in four rounds, so the route stage's limit of four was
needed. Detailed routing took 2,734 s and the ECO stage 331 s (31 cells
added, 64 nets rerouted).

T7's first whole sign-off run passed slack, clocks, slew and capacitance at
every mode and corner, and antenna, and failed on one real item::

   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

The scan stage had put each retiming flop between the port buffer and the
``scan_out`` port. The top's ECO settings now give every output port that a
non-buffer cell drives a port buffer beside the port. That run was stopped
in its DRC, and T8 is T7 with the ECO stage run again (commit e690132): it
added the eight buffers and a ninth on ``hrdata[21]``, which a tie cell holds
at 0 (a buffer that does no harm there), 41 cells in all, and rerouted 84
nets.

T8's whole run with ``--record`` ended ``SIGNOFF PASS stomp_ispp: 30
passed`` in 5,678 s, the partition's run on P12 (``SIGNOFF PASS``) beside it
for the ``levels`` item (``runs/signoff_stomp_ispp_t8.txt``):

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - T5
     - T8
   * - Worst setup, every mode
     - -1.056 ns
     - +0.297 ns
   * - Worst hold
     - -0.072 ns (slow)
     - +0.117 ns (fast)
   * - ``scan_out`` output setup
     - -0.156 ns
     - passes
   * - Slew and capacitance, pins over at slow
     - 25 and 41
     - 0 and 0
   * - Clock slew at typical
     - 268 ps on 3 pins
     - passes
   * - Antenna nets
     - 1
     - 0
   * - IR drop, worst rail
     - 0.32% (workload average)
     - 0.378% (peak window, 205.3 mW with the partitions)
   * - Hold buffers, share of top cell area
     - 4.94%
     - 6.89%

Its mutant run caught 30 of 30 and 19 of 20 (control). The survivor,
``u_plane1.u_bad_column_map.write_q`` without its reset, can only load 0
into entry 0, which the reset has cleared, and ``doc/verification.rst``
lists it with that reason. The
project's flat timing check on P12 and T8 misses setup by 0.087 ns (README).

A sharp clock edge at the partitions' clk pins (T9)
---------------------------------------------------

The project's flat timing check on P12 and T8 missed setup by 0.087 ns at
slow, from ``u_plane2/u_step_ctrl/busy`` to ``u_pump_arbiter/pump_dac[10]``.
The partition's views give clk-to-output arcs as tables of output load only,
written with an ideal clk edge, while T8 drove each partition's clk pin from
its last ``sg13g2_dlygate4sd1_1`` delay cell, with a 0.50 ns slew at slow;
with that slew set to 0.05 ns in a scratch flat session, the path read
+0.08 ns. The clock stage now gives each partition clk pin a clock buffer of
its own (``sg13g2_buf_8``) and puts the delay cells ahead of it (commit
9325a5e).

T9 is the top rebuilt from its clock-tree stage on P12's views, in the build
folder kept between stages, at 6 threads. The balancing loop added 1, 2, 2
and 1 delay cells ahead of the four buffers (T7: one each) and left the
partitions' registers -0.032, +0.040, -0.021 and -0.123 ns from the top's
mean. Setup after the tree was -0.931 ns in the flow's placement estimate
(T7: -1.080 ns), on the arbiter's paths from the partitions.

The first route stage stopped in the setup repair at global routing::

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -1.048 | -369.0 | -17.3 | 52 | u_pass_decision/loop_request\[1\]$_DFF_PN0_/D
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (509, 109) usage=65535 limit=3100
   Error: top_route.tcl, 82 GRT-0229

A usage of 65535 is an edge's usage gone below zero in the tool's
incremental global routing, on its first repair move. T7 passed the same
step with 6 buffers removed. The repair at global routing now runs without
buffer removal (``-skip_buffer_removal``, commit cd511e1), and then went
through, from -1.048 to -0.230 ns (-0.349 ns after legalization; T7
-0.632 ns).

.. list-table::
   :header-rows: 1

   * - Figure, the flow's extraction
     - T9 routed
     - T9 after the ECO stage
   * - Worst setup
     - -0.149 ns (``pump_dac[8]``)
     - -0.072 ns (``pump_dac[8]``)
   * - Setup TNS
     - -0.711 ns
     - -0.217 ns
   * - Worst hold
     - -0.078 ns
     - +0.042 ns

The ECO stage added the nine port buffers, one load buffer and 30 hold
buffers, upsized 4 cells and rerouted 92 nets (359 s). Its sizing read
+0.185 ns on the extraction from before the stage, but the extraction after
the stage's reroute reads -0.072 ns: the stage's own setup figure does not
foresee its reroute. Antenna repair needed two rounds after detailed
routing (18 nets, then 1). Detailed routing took 1,503 s.

The project's flat timing check on T9's final netlist with the flow's
nominal extraction of the top (``final.spef``, for both corners) and P12's
sign-off netlist and parasitics, modes func and capture, read setup
+0.120 ns at slow (worst path ``u_plane0/u_step_ctrl/pump_request`` to
``pump_dac[8]``) and hold +0.049 ns at fast, where T8 read -0.087 ns with
the sign-off's parasitics. T9 was not signed off: the build that decides is
the one from the clean checkout (below).

The top from a clean checkout (T10) and the flat check's library
-----------------------------------------------------------------

T10 is the top built by the same ``make signoff`` as P13, in a fresh clone
with an empty build folder at ``THREADS=8`` (commit cd511e1). Its stages
repeated T9's figures from the tree on: the same delay cells, -1.048 to
-0.230 ns in the repair at global routing, -0.149 ns routed and -0.072 ns
after the ECO stage in the flow's extraction, hold +0.042 ns. The build took
2,402 s (detailed routing 1,382 s, ECO stage 296 s).

Its whole sign-off run with ``--record`` ended ``SIGNOFF PASS stomp_ispp: 29
passed`` in 5,454 s (``lock`` not applicable in that clone):

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - T8
     - T10
   * - Worst setup, every mode
     - +0.297 ns
     - +0.120 ns (``u_plane0/pump_request`` to ``pump_dac[8]``)
   * - Worst hold
     - +0.117 ns (fast)
     - +0.121 ns (fast)
   * - IR drop, worst rail, peak window
     - 0.378%
     - 0.380% (VDD), 205.4 mW with the partitions
   * - Hold buffers, share of top cell area
     - 6.89%
     - 6.90%
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20 (one set aside by the signoff command's rule)

The project's scan shift (1,232 to 1,237 cycles), four-state and targets
checks passed (IR sum 0.882%). The flat check failed at -0.117 ns (func,
capture, mbist and tap at slow, 8 endpoints, -0.559 ns in all, from
``u_plane0/u_step_ctrl/pump_request`` to ``pump_dac[8]``), so that
``make signoff`` ended ``FAIL (1 of 10 steps, 10,702 s in all)``.

The cause was the check's Liberty, not the hierarchy. The flow and the flat
check read the kit's standard-cell Liberty from its ``libs.ref`` folder
(revision 0.1.4), while the signoff command reads the flow platform's copy of
the same views (revision 0.1.3). The two differ in their pin capacitance
ranges (for example ``sg13g2_buf_16`` A rises at 0.0150 to 0.0173 pF in
0.1.4 and 0.0162 pF in 0.1.3). Scratch OpenROAD sessions on T10's sign-off
netlist and parasitics with the partition's view, at slow with 5% derates,
read on this path:

.. list-table::
   :header-rows: 1

   * - Session
     - Worst setup
   * - View of the partition, platform Liberty (as the signoff command)
     - +0.120 ns
   * - View of the partition, kit ``libs.ref`` Liberty
     - -0.072 ns
   * - Partition netlist and parasitics (flat), kit ``libs.ref`` Liberty
     - -0.117 ns
   * - Flat, platform Liberty (the flat check now)
     - +0.101 ns

With either library, the flat path is now 0.02 to 0.05 ns behind the
view-based one, where T8's was 0.38 ns: with the kit's Liberty in both,
``u_plane0/pump_request`` falls at 6.472 ns flat and at 6.430 ns by the
view's arc. The clock buffer did what it was for. The flat check now times with the Liberty that
the signoff command reads, by default, and with the kit's ``libs.ref`` files
under ``--library kit``; the second figure is listed in the README as a
weakness of the design's margin, not as a pass.

.. image:: stomp_ispp_final.png
   :width: 800

The arbiter midway along the strip (T11, T12) and the clean build (T13)
-----------------------------------------------------------------------

Release 1.0's least setup at the top, +0.120 ns at sign-off and -0.072 ns
with the kit's ``libs.ref`` Liberty, was the path from
``u_plane0/pump_request`` to ``u_pump_arbiter/pump_dac[8]``. The arbiter was
fenced at the east end beside the pump pins, so plane 0's request crossed
5.3 mm of strip and then the grant logic in one cycle. In the flat check of
T10 at slow (platform Liberty) the path spends its 7.5 ns as follows:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Time (ns)
   * - Clock-to-output and buffers inside plane 0
     - 0.86
   * - Strip crossing to the arbiter (two ``buf_16`` wire buffers)
     - 1.84
   * - Arbiter logic to ``pump_dac[8]``
     - 3.38
   * - Setup and uncertainty
     - 0.57
   * - Clock: launch 5.620 ns late, capture 4.866 ns early
     - 0.75

Two levers were measured before one was chosen. The clock's share is 0.75 ns,
of which 0.52 ns is the 5% derate on 5.35 and 5.12 ns of insertion that the
two ends do not share (the sign-off run credits no reconvergence). A
shallower partition tree would shorten both ends together, and each
nanosecond taken off both gains about 0.1 ns. The partition's own tree is
2.29 ns, so even halving it gains about 0.11 ns, for a rebuild of the
partition and its views. The crossing's share is 1.84 ns over 5.3 mm, and a
fence midway between the outer planes' pump pins (x = 1,786 and 7,183 um)
halves the longest crossing. The second lever was taken.

T11 moved the arbiter's fence to x = 4,364.6 to 4,604.6 um and fenced the
pump port buffers at the east end. At the clock tree stage (kit Liberty,
placement estimates) the top read -0.437 ns where T10 read -0.931 ns, and the
arbiter's own paths came within 0.02 ns of meeting. The pump outputs, which
the arbiter registers, now cross 2.7 mm to their pins, and at global routing
``pump_req[1]`` missed by 0.793 ns:

.. code-block:: text

   1    0.249    1.618    1.145    9.622 ^ u_pump_arbiter/_607_/Y (sg13g2_nor2_2)
   1    0.260    0.142    0.716   10.337 ^ wire1143/X (sg13g2_buf_16)
   1    0.262    0.091    0.458   10.795 ^ wire1142/X (sg13g2_buf_16)
   1    0.033    0.051    0.421   11.216 ^ output895/X (sg13g2_buf_16)
                                 -0.793   slack (VIOLATED)

The resizer's own spacing had left the test-mode NOR2 driving a 0.25 pF first
segment. T12 sets a repeater spacing of 500 um for every ``repair_design`` of
the top, so the long strip nets (pump outputs, requests, grants, decisions and
the planes' resets) are buffered at a planned pitch. It read +0.040 ns at the
clock tree stage and -0.087 ns after the repair at global routing, with no
overflow, where T10 read -0.349 ns there. The pump outputs left the list of
worst paths.

T12's global-route repair ran with buffer removal again. The stop that made
release 1.0 skip it (``GRT-0229``, usage=65535) did not recur on either trial
route, so the workaround is gone from the route stage.

Two figures from the trials are weaker. A fresh, non-incremental global route
of T12's repaired database read -0.646 ns with the kit's Liberty and -0.484 ns
with the sign-off's, worst at ``u_plane0/rst_n``, so global-route estimates of
the strip's long nets scatter by about 0.5 ns with the route itself. And the
clock tree of T11 and T12 is deeper than T10's: the top's registers sit at a
mean of 6.611 ns at the tree stage against 5.462 ns, behind 37 ``buf_16``
delay buffers ahead of the register tree where T10 had 25, which costs about
0.1 ns of derate on every path between the top and a partition. The tree
builder balances the registers against the partitions' insertion delay, and
this was not changed.

T13 is the first ``make signoff`` from a clean checkout with both changes
(commit 3caa7ab). Its partition, P14, is P13's database byte for byte, and
its top stages repeated T12's figures. After the ECO stage the flow's
extraction read -0.130 ns with the kit's Liberty, and the worst path had
moved to the scan hop from the end of a top segment into plane 0:

.. code-block:: text

   Startpoint: scan_lockup_4_end (negative level-sensitive latch clocked by clk)
   Endpoint: u_plane0 (rising edge-triggered flip-flop clocked by clk)
                               3.750    3.750   clock clk (fall edge)
                               7.304   11.054   clock network delay (propagated)
                      0.435   11.489 ^ scan_lockup_4_end/Q (sg13g2_dllrq_1)
                               3.178   10.678   clock network delay (propagated)
                               0.901   11.360   library setup time
                                       -0.130   slack (VIOLATED)

The latch was clocked on the top's register tree 1.45 ns after plane 0's clk
pin, and plane 0's first flops capture 2.29 ns after that pin, so the half
cycle that the latch leaves for the hop was spent on skew. The flat check
with the flow's parasitics showed the same at -0.324 ns, and a hold miss of
0.022 ns at fast from ``scan_in[7]`` to the top's first scan flop, because
the top's registers sat 0.75 ns later than planes 0 and 3 at slow (mean
6.254 ns against 5.511 and 5.489 ns). T14 clocks the eight end latches from
plane 0's own branch, through a ``buf_16`` beside plane 0's pin buffer and a
``buf_8`` beside the latches. Each latch still holds the top's last flop until
the falling edge, long after plane 0's first flops have captured, and its
path into plane 0 now starts near plane 0's pin latency.

T13's whole sign-off run ended ``SIGNOFF FAIL stomp_ispp: 29 passed; failed:
slack`` in 6,311 s, on that one endpoint at -0.061 ns with the sign-off's
Liberty in func, capture, mbist and tap (excerpt in
``signoff_stomp_ispp_t13.txt``). Every other check passed on the new grid
and taps: DRC (862 rules, no marker), LVS, grid (both nets fed and
connected), antenna, electrical, clocks, and IR at 0.556% on ``VDD`` and
0.390% on ``VSS`` with the sources on the new taps, at 206.7 mW, against
0.380% and the old taps in T10. With the partition's 0.503% the sum is 1.059%
against 1.6%. The project's tap check passed on T13's database and
abstract, and its scan shift passed on all eight chains (1,232 to 1,237
cycles).

The flat check on T13 failed on two paths, with either Liberty:

.. list-table::
   :header-rows: 1

   * - T13, flat, sign-off parasitics
     - Sign-off's Liberty
     - Kit's ``libs.ref`` Liberty
   * - Setup at slow, ``scan_lockup_4_end`` into plane 0
     - -0.185 ns
     - -0.288 ns
   * - Hold at fast, ``scan_in[7]`` to ``u_start_ctrl/op_start[3]``
     - -0.006 ns
     - -0.079 ns

The hold miss comes from the port budget's reference. The flat check counts
the budgets of the top's ports from the mean clock arrival over every
register of the flat design, while the top's own sign-off counts them from
its own registers. At fast the top's registers sat at a mean of 2.822 ns and
the partitions' at 2.523 to 2.715 ns, so the flat mean lies about 0.18 ns
earlier, and the short path from a scan input to the top's first scan flop,
through wire buffers only, loses that much hold. The ECO stage now puts a
``sg13g2_dlygate4sd3_1`` behind each ``scan_in`` port buffer (named as hold
buffers, so the targets check counts them).

T14 clocked the latches through a ``buf_16`` beside plane 0's pin buffer and
a ``buf_8`` among the latches at the die's west edge. Its detailed routing
reached 79 violations and then stayed in the fifth iteration for over 30
minutes, where T13 took about a minute, and the run was stopped. T16 keeps
only the first buffer, which drives the 0.9 mm to the latches, and its ECO
stage puts a ``sg13g2_dlygate4sd3_1`` behind the first cell of each scan
input (a first try stopped on ``scan_in[0]``, whose port the tree stage's hold
repair had already given a delay cell ahead of the port buffer). T16 routed
without the stall.

.. list-table::
   :header-rows: 1

   * - Figure, slow unless noted
     - T10 (release 1.0)
     - T13
     - T16
   * - Sign-off setup (``--only parasitics,slack`` for T16)
     - +0.120 ns
     - -0.061 ns
     - 0 ns (time borrowed at ``scan_lockup_0_end``)
   * - Sign-off hold, fast
     - +0.121 ns
     - +0.084 ns
     - +0.013 ns (``pb0_mask_data[7]``, output hold)
   * - Flow's extraction after the ECO stage, kit Liberty
     - -0.072 ns
     - -0.130 ns
     - 0 ns (borrowed); +0.13 ns at ``pump_dac[5]``
   * - Flat, flow's parasitics, kit / sign-off Liberty
     - -0.117 / +0.101 ns (sign-off parasitics)
     - -0.324 ns (kit)
     - -0.059 / -0.059 ns (``pump_dac[5]``)
   * - Flat hold, fast, kit / sign-off Liberty
     - +0.073 ns (sign-off)
     - -0.022 ns (kit)
     - +0.044 / +0.068 ns
   * - Hold buffers, share of top cell area
     - 6.90%
     - 8.50%
     - 8.52%

The arbiter's own paths now meet with margin at both libraries, and the
scan hop meets, but T16 misses finding 2's bar on two counts, both from the
clock tree:

- The latches are now clocked about 3 ns before the top's registers, so the
  top's last scan flop reaches them while they are open, and the sign-off
  counts the time they borrow as a slack of 0. They must open after that
  data arrives and still leave the hop its half cycle, which places their
  clock between plane 0's pin and the top's mean, near plane 0's own
  registers (about 2.3 ns after the pin at slow).
- The partitions' registers run 0.3 ns (fast) to 0.7 ns (slow) before the
  top's, against 0.1 to 0.2 ns in T10, because the top's tree is deeper
  (above) while the delay cells at the partition pins are chosen at the tree
  stage on estimated wires. The flat check counts port budgets from the mean
  over every register, so this skew costs the pump outputs 0.19 ns in flat
  timing (``pump_dac[5]`` +0.13 ns in the top's view, -0.059 ns flat), and it
  is also why hold buffers rose from 6.90% to 8.5% of the top's cell area.
  Balancing the partitions after routing would cost the arbiter's paths
  from the planes the same amount, so the next step is a shallower top tree
  rather than more delay at the partition pins.

The repeaters every 500 um also grew the top's cell area from 169,547 um2
(T10) to 245,124 um2 (T13), and the resizer warns that a spacing below
1,316 um adds wire delay on its own model (``RSZ-0065``). A longer spacing
that still breaks the pump outputs' first segment has not been tried.

The clock balanced on the extracted routes (T17, T18)
-----------------------------------------------------

Reading T16's ECO database (``eco.odb``) once with the placement estimates
and once with the flow's extraction showed where the skew comes from. On
the same netlist the estimates put the partitions' clk pins at 4.42 to
4.60 ns at slow and the extraction at 3.34 to 3.86 ns, while the top's
register mean moved only from 6.64 to 6.29 ns. The partitions' branch is a
few long wires between ``buf_16`` stages (0.25 to 0.31 ns a stage), which the
estimates read slower than the extraction does. The tree stage balances the
partitions against the top on those estimates, so after routing they run
early. The partitions' own report on their extracted final database also puts
their register mean 2.336 ns behind the clk pin at slow, against 2.148 ns, the
midpoint of the bounds in their timing view, which the tree stage uses.

The ECO stage, which already works on the extraction, now balances the
clock before its repairs (``eco_balance_clock`` in
``flow/stomp_ispp/eco.tcl``). It measures everything first and then edits:

- The tree builder's delay chains that lead to the top's registers alone
  lose as many buffers as bring the top's mean to the partitions' measured
  mean (the partition's clk pin plus its own reported 2.336 ns). On T16's
  routes that is 3 of each of 5 chains, 0.306 ns earlier.
- Each partition's clk pin gains or loses delay cells to within half a cell
  of the top's new mean: planes 0 and 3 gained one ``dlygate4sd1`` (0.234 ns),
  planes 1 and 2 lost one.
- The hclk root gains or loses cells until the worst setup slack of the
  paths between ``clk`` and ``hclk`` is about equal both ways. A first try
  that kept ``hclk`` with the bridge's ``clk`` registers instead took two
  0.596 ns cells out and left the status reads from plane 3 into ``hrdata``
  at -0.133 ns, so the crossing paths' own slack is the measure. On T16's
  routes: one cell out, two in, 0.260 ns earlier, about 0.31 ns each way.
- The segment end latches get ``dlygate4sd3`` cells ahead of their clock
  buffer. Five would even out the slack into the latches (open edge, without
  borrowing) and the half cycle from them into plane 0, but each costs about
  0.27 ns of hold into the latches at fast, where the top's last scan flops
  launch on the latches' closing edge. The count stops where 0.25 ns of that
  hold is kept in the flow's extraction.

T17 took five latch cells. Its hold into ``scan_lockup_5_end`` then came from
the ECO's hold repair alone, and the flat check, with sign-off's parasitics,
read +0.005 ns there with the kit's Liberty. T18 (commit c89b284) stops at
three cells, for about 0.33 ns of setup into the latches and 2.17 ns from
them into plane 0 at slow, and 0.30 ns of hold at fast. Both trials ran the
ECO and final stages on T16's routed database, with sign-off's parasitics and
slack checks only, and the flat check on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - T16
     - T17 (five latch cells)
     - T18 (three)
   * - Sign-off setup at slow
     - 0 ns (borrowed at ``scan_lockup_0_end``)
     - +0.186 ns (``pump_dac[5]`` output)
     - +0.186 ns (``pump_dac[5]``); +0.323 ns into ``scan_lockup_7_end``
   * - Sign-off hold
     - +0.013 ns (``pb0_mask_data[7]``)
     - +0.066 ns (into ``scan_lockup_5_end``)
     - +0.120 ns (``u_mbist_seq``, shift mode)
   * - Flow's extraction after the ECO, kit Liberty (setup / hold)
     - 0 / +0.049 ns
     - +0.131 / +0.037 ns
     - +0.130 / +0.038 ns
   * - Flat setup, sign-off's / kit Liberty
     - -0.059 / -0.059 ns (flow's parasitics)
     - +0.127 / +0.130 ns
     - +0.126 / +0.127 ns
   * - Flat hold, sign-off's / kit Liberty
     - +0.068 / +0.044 ns (flow's parasitics)
     - +0.066 / +0.005 ns
     - +0.073 / +0.049 ns
   * - Hold buffers, share of top cell area
     - 8.52%
     - 7.71%
     - 7.67%

The worst setup path at both levels of timing is now the pump output
``pump_dac[5]``, whose port budget (4.1 ns) counts from the mean clock
arrival. Flat, it reads 0.06 ns less than the top's own sign-off, because the
partitions' registers still sit a little before the top's on sign-off's
extraction. The balance rests on the partitions' clock report
(``reports/final_clock.rpt`` of the partition's build), which the ECO stage's
stamp now includes.

The trials do not predict a clean build to the picosecond: the tree stage's
``optimize_mirroring`` mirrored 4,975 cells in T16 and 4,976 in the make
signoff at 975b80d, from the same placement, so their routes differ. The ECO
measures each build anew.

The clean run of release 1.1 (T19) and the clock checks it failed
-----------------------------------------------------------------

T19 is ``make signoff`` in a fresh clone of commit 2123c37 with an empty
build folder, ``THREADS=8`` and ``SIGNOFF_JOBS=12`` (console:
``make_signoff_2123c37.txt``). It passed 11 of its 12 steps in 11,658 s: the
partition (P15) and its sign-off, the top's build, the hand-off views, both
scan shifts, the four-state check, both flat checks, the supply taps and the
targets. The top's sign-off failed one check, ``clocks``, in 9 of its 55
items (``signoff_stomp_ispp_t19.txt``); every other check passed, DRC and LVS
among them, with setup +0.186 ns and hold +0.120 ns.

.. list-table::
   :header-rows: 1

   * - T19 (commit 2123c37)
     - Figure
   * - Sign-off setup / hold (top)
     - +0.186 ns (``pump_dac[5]`` output) / +0.120 ns
   * - Flat setup, sign-off's / kit Liberty
     - +0.126 / +0.127 ns
   * - Flat hold, sign-off's / kit Liberty
     - +0.073 / +0.049 ns
   * - IR drop, partition plus top
     - 0.503% + 0.548% = 1.051% (limit 1.6%)
   * - Hold buffers (partition / top)
     - 5.94% / 7.51%
   * - Flow's extraction after the ECO (kit Liberty)
     - setup +0.130 ns, hold +0.038 ns
   * - Failed sign-off items
     - clock-pin slew at typical 183.8 ps at the eight segment end latches
       (at most 150 ps), in every mode; port skew at slow 0.511 ns at
       ``u_pump_arbiter/pump_dac[5]`` (at most 0.5 ns), in func, capture,
       mbist and tap

Neither item had been run on the ECO stage's clock balance before: T17 and
T18 were judged by sign-off's parasitics and slack checks only, which is
where this record went wrong.

The slew. Since T16 one ``buf_16`` beside plane 0's clock pin buffer drives
the eight latches, and they lie at the die's west edge, 0.88 mm away
(x = 5.8 to 10.6 um, y = 661 to 692 um). At the end of that wire their clock
pins see 184 ps at typical. The ECO stage now adds a second ``buf_16``
among them, 20 um east of the westmost column, which drives only the
latches, and counts its delay (one chain buffer, 0.102 ns at slow) in the
number of delay cells ahead of the latches.

The port skew. Sign-off holds each register on a port path to within
0.5 ns of the mean clock arrival at slow (the block has macros). The tree
builder's leaf ``clkbuf_leaf_23_clk_regs`` served five of the pump arbiter's
output registers (x = 4,518 to 4,587 um) and two of the pass decision's
(x = 5,346 um) from x = 4,788 um, fed through a wire buffer from a branch at
x = 6,183 um, and reached them at 6.509 ns against a mean of 5.998 ns. Its
neighbour, ``clkbuf_leaf_32_clk_regs``, reaches the arbiter's other
registers at 6.207 ns. The ECO stage now finds, before it changes the tree,
every register on a port path (an input port reaches its data pin, or its
output reaches an output port, through logic alone) that lies more than
0.35 ns after the top's mean, and gives such registers new leaves: each a
copy of a nearby leaf buffer, fed from the same net, with at most eight
loads, at the registers' centroid. It picks the leaf whose registers lie
nearest 0.25 ns after the mean, not the mean itself, because these
registers also capture the planes' pump requests from up to 2.7 mm away.
Three tries on T19's routes (the ECO and final stages only, then sign-off's
parasitics, slack, clocks and electrical checks) led there:

.. list-table::
   :header-rows: 1

   * - Try on T19's routes
     - Flow's extraction after the ECO (kit Liberty), setup / hold
     - Sign-off (parasitics, slack, clocks, electrical)
   * - 1: each late register moved onto the existing leaf nearest the mean
     - +0.029 / +0.035 ns; ``u_plane3`` into ``pump_dac[3]``, 0.33 ns lost
     - not run
   * - 2: moved onto existing leaves nearest 0.25 ns after the mean
     - +0.123 / +0.034 ns
     - clocks pass, setup +0.281 ns, hold +0.120 ns; electrical fails:
       fanout 16 and 10 on two leaves (at most 8)
   * - 3: new leaves, copies of ``clkbuf_leaf_32_clk_regs``, five registers each
       (the stage as committed)
     - +0.126 / +0.012 ns
     - all four pass: setup +0.290 ns, hold +0.057 ns

The third try moved ten registers (``pump_dac[0:6]``, ``pump_dac[10]``,
``pump_sel[1]``, ``pump_sel[3]``) from 0.36 to 0.48 ns after the top's mean
to about 0.18 ns; its worst setup path is now the plane 3 request into
``pump_dac[3]``, and its worst hold the partition's ``bist_fail`` into
``u_mbist_seq`` at fast, on nets that the ECO rerouted. A whole run with
this stage follows (T20).

T20 is ``make signoff`` in a fresh clone of commit db6784b whose build
folder was a copy of T19's (console: ``make_signoff_db6784b.txt``). The
stamps found the partition's stages and the top's up to the route
unchanged, and the top's ECO stage and everything after it ran anew; its
``eco.odb`` is the third try's byte for byte. All 12 steps passed in
7,234 s: ``SIGNOFF PASS ispp_plane: 29 passed`` and ``SIGNOFF PASS
stomp_ispp: 30 passed`` (``signoff_stomp_ispp_t20.txt``), with setup
+0.290 ns and hold +0.057 ns at the top, port skew 0.280 ns at slow, both
flat checks (setup +0.271 / +0.081 ns and hold +0.057 / +0.020 ns with the
sign-off's and the kit's Liberty), IR 0.503% + 0.548%, hold buffers 7.51%
of the top's cells, scan shift, four-state, supply taps and targets. It
wrote ``runs/signoff.csv``. The top's sign-off setup (+0.290 ns) is above
release 1.0's +0.120 ns, and both flat checks read positive setup at slow
in every mode.


Why the top's tree stage does not repeat
----------------------------------------

Four runs of the top's tree stage (``flow/stomp_ispp/clock.tcl``) were made
from one placement, the ``place.odb`` of the clean-checkout run at commit
2123c37 (T19), each at ``THREADS=8`` in a scratch build folder:

.. list-table::
   :header-rows: 1

   * - Run
     - Address space
     - ``DPL-0020`` mirrored
     - Setup at the stage's end (flow's estimate)
     - ``cts.odb``
   * - a
     - randomized (as the flow runs)
     - 4,975
     - -0.076 ns
     - differs from every other run
   * - b
     - randomized
     - 4,977
     - -0.075 ns
     - differs
   * - c
     - fixed (``setarch -R``)
     - 4,975
     - -0.077 ns
     - equal to d byte for byte
   * - d
     - fixed (``setarch -R``)
     - 4,975
     - -0.077 ns
     - equal to c byte for byte

T19's own stage, from the same placement, mirrored 4,976. The logs of a and
b are equal line for line up to ``optimize_mirroring``, the stage's last
step: the tree, its repair and the hold buffers repeat, and only the
mirroring differs. The tool's source (``OptMirror.cpp`` of OpenROAD, read,
not run) builds its list of candidate cells from a table of nets keyed by
the nets' addresses in memory and then sorts the nets by half-perimeter
with an unstable sort, so nets of equal length are taken in address order,
and the greedy choice of each cell depends on the cells before it. With the
address space randomized that order changes from run to run; with it fixed
(c, d) the stage repeats to the bit. The partition's stages, which call the
same command, have repeated byte for byte (P13, P14, P15), which suggests
that the order of equal-length nets did not change a choice there; that was
not examined further.

Not yet changed in the flow: running the top's OpenROAD stages with the
address space fixed would make a build repeat, but it changes every stage's
command, and so a whole rebuild, which release 1.1's run did not have time
for. It is listed as open in the README.
