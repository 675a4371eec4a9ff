Runs
====

Each row is one run of the flow that decided something. WNS and TNS are
setup figures at the slow corner (1.08 V, 125 C) with 5% OCV and 0.22 ns
uncertainty, from the flow's own report unless the row says sign-off. Hold is
the worst hold slack at the fast corner unless noted. Overflow is the global
router's overflowed edges, and DRC is the detailed router's violation count
(sign-off's KLayout deck where the row says so). A dash means the stage was
not reached or the figure was not taken. The records named in the last column
give the tool's lines, the diagnosis and the fix.

Plane partition (``ispp_plane``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - P1, 64 entries
     - d324cdc
     - detailed placement, ideal clocks
     - +0.415
     - 0
     - --
     - --
     - --
     - 54.3% utilization
     - ``plane_size.rst``
   * - P2, 36 entries
     - ae33cfc
     - detailed placement, ideal clocks
     - +0.213
     - 0
     - --
     - --
     - --
     - 53% utilization
     - ``plane_size.rst``
   * - P3
     - b1182e3
     - clock tree, repaired
     - +0.040
     - 0
     - --
     - --
     - --
     - hold buffers 3.75% of cell area
     - ``plane_back_end.rst``
   * - P4
     - 904ad84
     - detailed route, stopped
     - +0.004 (global route)
     - 0
     - -0.071 (global route)
     - 0
     - 0
     - 57% utilization
     - ``plane_back_end.rst``
   * - P5, sign-off run 1
     - 904ad84
     - GDS, whole sign-off run
     - -0.531 (sign-off)
     - -2.939 (sign-off)
     - -0.049 (sign-off)
     - 0
     - 0 (KLayout deck passed)
     - 291,423 um2 of cells, hold buffers 3.9%
     - ``plane_back_end.rst``
   * - P6, sign-off run 2
     - 8b39aa5
     - GDS and views, whole sign-off run
     - -0.510 (sign-off)
     - --
     - -1.081 (sign-off, slow)
     - 4, passed to the detailed router
     - 0
     - 684,951 um2 design, 59%, hold buffers 4.43%
     - ``plane_back_end.rst``
   * - P7, sign-off run 3
     - 6497ec5
     - GDS and views, whole sign-off run
     - -0.493 (sign-off)
     - -0.937 (sign-off)
     - +0.057 (sign-off)
     - 54, passed to the detailed router
     - 0
     - 685,522 um2 design at global route, 59%, hold buffers 5.42%
     - ``plane_back_end.rst``
   * - P8, ``make signoff`` from a clean checkout
     - cda8e3b
     - GDS and views, whole sign-off run
     - -0.493 (sign-off)
     - -0.937 (sign-off)
     - +0.057 (sign-off)
     - 54, passed to the detailed router
     - 0
     - equal to P7
     - ``plane_back_end.rst``
   * - P9, ECO trial on P8's routed database
     - 98a74b0
     - ECO stage, not taken to GDS
     - -0.569 (stage's extraction)
     - -7.939
     - +0.048
     - --
     - 0
     - 10 cells added, 32 resized
     - ``plane_back_end.rst``
   * - P10, repair margins 45% at global route (trial, not committed)
     - cda8e3b flow, two settings changed
     - GDS database, not signed off
     - -0.281 (extraction x 1.12)
     - --
     - -0.044
     - 0
     - 0
     - 688,730 um2 design at global route
     - ``plane_back_end.rst``
   * - P11, rebuilt ECO stage on P7's routed database
     - 2ae05a1 flow, scratch build
     - ECO stage, not taken to GDS
     - +0.120 (extraction x 1.12, -0.584 before)
     - 0
     - +0.053
     - --
     - 0
     - 686,069 um2 design, 10 cells added, 32 resized
     - ``plane_back_end.rst``
   * - P12, calibrated estimates, ECO stage in the path to GDS
     - ddcc8e9
     - GDS and views, whole sign-off run
     - +0.138 (sign-off); +0.043 (flow)
     - 0
     - +0.073 (sign-off); +0.036 (flow)
     - 0
     - 0
     - 692,423 um2 design, hold buffers 5.94%
     - ``plane_back_end.rst``
   * - P13, ``make signoff`` from a clean checkout
     - cd511e1 (started at 9325a5e), 8 threads
     - GDS and views, whole sign-off run
     - +0.138 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0 (KLayout deck passed)
     - equal to P12
     - ``plane_back_end.rst``
   * - P15, ``make signoff`` from a clean checkout (with T19)
     - 2123c37, 8 threads
     - GDS and views, whole sign-off run (``SIGNOFF PASS``, 29 passed)
     - +0.138 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0 (KLayout deck passed)
     - every recorded figure equal to P13's in ``signoff.csv``
     - ``top_back_end.rst``
   * - P16, the RTL of a91cdff (top strip changed), empty build folder
     - 8becf68 (flow code equal to a91cdff's), 8 threads
     - GDS and views, whole sign-off run (``SIGNOFF PASS``, 30 passed); databases lost with the machine
     - +0.138 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0 (KLayout deck passed)
     - every recorded figure equal to P15's
     - ``top_back_end.rst``
   * - P17, ``make signoff`` (with T22), the partition built from an empty build folder at 402606f
     - built at 402606f, signed off at 9aef59f and again at bc753d6, 8 threads
     - GDS and views, whole sign-off run (``SIGNOFF PASS``, 29 passed), 2,340 s
     - +0.138 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0 (KLayout deck passed)
     - every recorded figure equal to P15's in ``signoff.csv``; built in 28.8 minutes
     - ``top_back_end.rst``, ``make_signoff_9aef59f.txt``, ``make_signoff_bc753d6.txt``
   * - P18, ``make signoff`` (with T23), the partition built from an empty build folder on a new machine
     - a37be6d (partition inputs equal to 402606f's), 8 threads
     - GDS and views, whole sign-off run (``SIGNOFF PASS``, 29 passed), 2,510 s
     - +0.138 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0 (KLayout deck passed)
     - every recorded figure equal to P17's in ``signoff.csv``, layout picture equal byte for byte; GDS and views in 21 minutes
     - ``top_back_end.rst``, ``make_signoff_a37be6d.txt``

Top level (``stomp_ispp``)
--------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - T1, strip 90.72 um
     - 29484e0
     - global route, stopped
     - -0.153 (clock tree)
     - -0.378
     - +0.025
     - 30,383
     - --
     - --
     - ``top_back_end.rst``
   * - T2, strip 136.08 um
     - 3bf6e09
     - detailed route
     - -0.453 (extracted)
     - -3.724
     - -0.066
     - 0
     - 0
     - --
     - ``top_back_end.rst``
   * - T3
     - c6d2f2f
     - GDS, whole sign-off run
     - -0.508 (sign-off)
     - -2.81 (sign-off)
     - -0.039 (flow)
     - 0
     - 0
     - 4,890,592 um2 design
     - ``top_back_end.rst``
   * - T4, test nets released
     - 2091736
     - GDS, whole sign-off run
     - -0.887 (sign-off)
     - -1.640 (extracted)
     - -0.124 (sign-off)
     - 0
     - 0 (KLayout deck passed)
     - 4,896,558 um2 design
     - ``top_back_end.rst``
   * - T5, ``make signoff`` from a clean checkout
     - cda8e3b
     - GDS, whole sign-off run
     - -1.056 (sign-off)
     - -4.961 (sign-off)
     - -0.072 (sign-off, slow)
     - 0
     - 0 (KLayout deck passed)
     - 149,341 um2 of top cells, hold buffers 4.94%
     - ``top_back_end.rst``
   * - T6, trial of the new top stages on P7's views
     - stages of ad49c89 without the top's calibration, ECO stage of 2ae05a1, T5's RTL, scratch build
     - ECO stage, not signed off
     - +0.140 (flow, extracted; -0.365 before the ECO stage)
     - 0
     - +0.054 (flow)
     - 0
     - 0
     - 4,901,968 um2 design
     - ``top_back_end.rst``
   * - T7, on P12's views, read wait state
     - af968bf
     - GDS, whole sign-off run stopped in DRC
     - slack passes (sign-off); +0.109 (flow)
     - 0
     - slack passes (sign-off); +0.039 (flow)
     - 0
     - 0
     - 4,902,883 um2 design
     - ``top_back_end.rst``
   * - T8, T7 with port buffers from the ECO stage
     - e690132
     - GDS, whole sign-off run
     - +0.297 (sign-off)
     - 0
     - +0.117 (sign-off, fast)
     - 0
     - 0 (KLayout deck passed)
     - 4,903,030 um2 design, hold buffers 6.89%
     - ``top_back_end.rst``
   * - T9, a clock buffer at each partition clk pin
     - 9325a5e, route stage of cd511e1, from T8's placement, 6 threads
     - GDS, flat check only, not signed off
     - -0.072 (flow, extracted); flat +0.120
     - -0.217 (flow)
     - +0.042 (flow); flat +0.049
     - 0
     - 0
     - --
     - ``top_back_end.rst``
   * - T10, ``make signoff`` from a clean checkout
     - cd511e1, 8 threads
     - GDS, whole sign-off run
     - +0.120 (sign-off); flat +0.101 (platform Liberty), -0.117 (kit ``libs.ref``)
     - 0
     - +0.121 (sign-off, fast); flat +0.073
     - 0
     - 0 (KLayout deck passed)
     - 169,547 um2 of top cells, hold buffers 6.90%
     - ``top_back_end.rst``, ``release.rst``
   * - T11, arbiter midway along the strip
     - ea1446b, 8 threads
     - global route (trial), not routed in detail
     - -0.793 (flow, global route; ``pump_req[1]``)
     - -0.871
     - -0.236 (flow, global route)
     - 0
     - --
     - --
     - ``top_back_end.rst``
   * - T12, repeaters every 500 um
     - 5036743, 8 threads
     - global route (trial), not routed in detail
     - -0.087 (flow, global route)
     - -0.117
     - -0.096 (flow, global route)
     - 0
     - --
     - --
     - ``top_back_end.rst``
   * - T13, ``make signoff`` from a clean checkout
     - 3caa7ab, 8 threads
     - GDS, whole sign-off run
     - -0.061 (sign-off, ``u_plane0/scan_in[4]``); -0.130 (flow, kit Liberty); flat -0.185 (platform Liberty), -0.288 (kit)
     - -0.229 (flow)
     - +0.084 (sign-off, fast); flat -0.006 (platform Liberty), -0.079 (kit)
     - 0
     - 0 (KLayout deck passed)
     - 245,124 um2 of top cells, hold buffers 8.50%
     - ``top_back_end.rst``
   * - T14, segment end latches on plane 0's branch
     - ce21446, 8 threads
     - detailed routing, stopped after 30 minutes in one iteration
     - -0.016 (flow, global route)
     - -0.016
     - -0.305 (flow, global route)
     - 0
     - 79 at the fifth iteration
     - --
     - ``top_back_end.rst``
   * - T16, one latch clock buffer, scan input delays
     - 975b80d, 8 threads
     - GDS, sign-off's parasitics and slack only, flat check
     - 0 (sign-off, borrowed at a latch); flat -0.059 (flow parasitics, both Liberty revisions)
     - 0 (flow)
     - +0.013 (sign-off, fast); flat +0.044 (kit), +0.068 (platform)
     - 0
     - 0
     - hold buffers 8.52%
     - ``top_back_end.rst``
   * - T17, clock balanced in the ECO on T16's routes, five latch clock cells
     - working tree before c89b284, 8 threads
     - GDS, sign-off's parasitics and slack only, flat check
     - +0.186 (sign-off, ``pump_dac[5]``); flat +0.127 (platform Liberty), +0.130 (kit)
     - 0
     - +0.066 (sign-off, fast); flat +0.066 (platform), +0.005 (kit)
     - 0
     - 0 (router; the KLayout deck not run)
     - hold buffers 7.71%
     - ``top_back_end.rst``
   * - T18, as T17 with three latch clock cells
     - c89b284 (ECO and final stages on T16's routes), 8 threads
     - GDS, sign-off's parasitics and slack only, flat check
     - +0.186 (sign-off, ``pump_dac[5]``); flat +0.126 (platform Liberty), +0.127 (kit)
     - 0
     - +0.120 (sign-off, fast); flat +0.073 (platform), +0.049 (kit)
     - 0
     - 0 (router; the KLayout deck not run)
     - hold buffers 7.67%
     - ``top_back_end.rst``
   * - T19, ``make signoff`` from a clean checkout
     - 2123c37, 8 threads, empty build folder
     - GDS, whole sign-off run: ``SIGNOFF FAIL`` in ``clocks`` alone (latch clock slew 184 ps at typical, port skew 0.511 ns at slow); 11 of 12 steps passed
     - +0.186 (sign-off, ``pump_dac[5]``); flat +0.126 (platform Liberty), +0.127 (kit)
     - 0
     - +0.120 (sign-off, fast); flat +0.073 (platform), +0.049 (kit)
     - 0
     - 0 (KLayout deck passed)
     - hold buffers 7.51%, IR 0.548% (top)
     - ``top_back_end.rst``, ``make_signoff_2123c37.txt``, ``signoff_stomp_ispp_t19.txt``
   * - T19 ECO tries 1 to 3, new latch clock buffer and leaves for late port registers
     - working tree before db6784b (ECO and final stages on T19's routes), 8 threads
     - GDS; try 3: sign-off's parasitics, slack, clocks and electrical checks
     - try 3: +0.290 (sign-off); +0.126 (flow)
     - 0
     - try 3: +0.057 (sign-off); +0.012 (flow)
     - 0
     - 0 (router)
     - --
     - ``top_back_end.rst``
   * - T20, ``make signoff`` with the ECO stage of db6784b
     - db6784b, 8 threads, in a copy of T19's build folder (the partition and the top's stages to the route reused by content)
     - GDS, whole sign-off runs of both levels (``SIGNOFF PASS``, 29 and 30 passed), all 12 steps passed, 7,234 s
     - +0.290 (sign-off, ``u_plane3`` into ``pump_dac[3]``); flat +0.271 (platform Liberty), +0.081 (kit); +0.126 (flow)
     - 0
     - +0.057 (sign-off, fast); flat +0.057 (platform), +0.020 (kit)
     - 0
     - 0 (KLayout deck passed)
     - hold buffers 7.51%, IR 0.548% (top), 243,244 um2 of top cells
     - ``top_back_end.rst``, ``make_signoff_db6784b.txt``, ``signoff_stomp_ispp_t20.txt``
   * - T21, the RTL of a91cdff on P16, empty build folder
     - 8becf68 (flow code equal to a91cdff's), 8 threads
     - GDS; sign-off without DRC: every check passed but ``slack``, hold -4.85 (slow), -3.14 (typical), -2.24 (fast) in shift on ``u_tap/status_request`` into ``u_status_request_sync`` stage 1
     - --
     - --
     - -2.24 (sign-off, shift, fast)
     - --
     - --
     - built in 62 minutes
     - ``top_back_end.rst``
   * - T21 ECO with delay cells on the status request
     - adac581 (ECO and final stages on T21's routes), 8 threads
     - GDS; sign-off's slack check
     - --
     - --
     - -0.033 (sign-off, shift, fast); lag +0.976 / +0.272 in the flow's extraction
     - --
     - --
     - 9 delay cells
     - ``top_back_end.rst``, ``flow/retired/status_request_delay.patch``
   * - T21 ECO with the shift hold exception
     - 402606f (ECO and final stages on T21's routes), 8 threads
     - GDS; sign-off's parasitics, slack, clocks, electrical, sdc, exceptions and constrained checks passed; whole ``make signoff`` not completed (machine replaced)
     - +0.255 (sign-off)
     - 0
     - +0.124 (sign-off, fast)
     - --
     - --
     - ``clk`` port skew 0.301 at slow
     - ``top_back_end.rst``
   * - T22, ``make signoff`` (with P17), the top built from an empty build folder at 402606f
     - built at 402606f, signed off at 9aef59f (flat check rerun at daab764) and at bc753d6 (all 12 steps passed, 6,564 s), 8 threads
     - GDS, whole sign-off runs of both levels (``SIGNOFF PASS``, 29 and 30 passed); 10 of 12 steps passed, the flat steps failed on the shift exception that they did not read and passed after daab764
     - +0.255 (sign-off, ``u_plane3`` into ``pump_dac[9]``); flat +0.236 (platform Liberty), +0.018 (kit)
     - 0
     - +0.124 (sign-off, fast); flat +0.073 (platform), +0.049 (kit)
     - 0
     - 0 (KLayout deck passed)
     - hold buffers 7.72%, IR 0.564% (top), 241,556 um2 of top cells; built in 40.8 minutes
     - ``top_back_end.rst``, ``make_signoff_9aef59f.txt``, ``make_signoff_bc753d6.txt``, ``signoff_stomp_ispp_t22.txt``
   * - T23, ``make signoff`` (with P18), the port strip's TopMetal2 pair 5 um apart, built from an empty build folder
     - a37be6d, 8 threads
     - GDS, whole sign-off runs of both levels (``SIGNOFF PASS``, 29 and 30 passed); all 12 steps of ``make signoff`` passed, 5,656 s
     - +0.255 (sign-off, ``u_plane3`` into ``pump_dac[9]``); flat +0.236 (platform Liberty), +0.018 (kit)
     - 0
     - +0.124 (sign-off, fast); flat +0.073 (platform), +0.049 (kit)
     - 0
     - 0 (KLayout deck passed); no TopMetal2 pair under 5 um beside a wide shape (pdn stage guard; ``tm2_wide_space.txt``)
     - every recorded figure equal to T22's in ``signoff.csv``; hold buffers 7.72%, IR 0.564% (top), 241,556 um2 of top cells; built in 28 minutes
     - ``top_back_end.rst``, ``make_signoff_a37be6d.txt``, ``signoff_stomp_ispp_t23.txt``, ``tm2_wide_space.txt``

RTL freeze
----------

The RTL is frozen at the ``rtl/`` tree of commit f3ab018 (git tree
``b318439fde45a4560794c60c73093be25de626d3``, which ``git rev-parse
HEAD:rtl`` gives while it holds). The whole runs P7, P8, T4 and T5 were built
from it. None of their misses calls for an RTL change: each is a matter of
placement, sizing or wiring. The top's worst, the AHB-Lite read path from
``haddr`` to ``hrdata`` (-1.056 ns in T5), spends 2.2 ns in a chain of
``buf_1`` and ``buf_2`` fanout buffers on 0.1 to 0.3 pF of the address
decode, in the flow's extracted timing of T5, and its logic is 13 gates deep;
the partition's mask path is a gate driving round the macro row. A trial fence
for the register file and the clock bridge under the AHB-Lite pins read
+0.15 ns on that path after the clock tree (+0.11 ns without it), and was
dropped when the repair at global routing stopped with ``GRT-0228``.

One change was made after the freeze, in the top's register file only
(``rtl/ispp_ahb_regs.sv``; the partition's RTL is as frozen). T5's sign-off
setup report, with the path above still the worst after placement fixes had
been tried, called for it: every AHB-Lite read now takes one wait state, so
the read mux works from a registered address in a whole ``hclk`` cycle (row L1
of the review table, the interface specification's AHB-Lite section). The
bench checks the new wait states of every transfer, and the top's bench,
coverage and mutant runs passed on it. The RTL now stands at git tree
``51ff71a72aaa0838a4b1529ba64288b74b32cac6`` (commit b878a86), from which
runs P12, T7 and T8 were built. The outlines did not change.

Outlines that the runs used, and that the top's integration takes:

.. list-table::
   :header-rows: 1

   * - Outline
     - Size (um)
     - Source
   * - ``ispp_plane`` partition (die)
     - 1,768.80 x 669.06
     - partition floorplan, ``flow/ispp_plane/floorplan.tcl``
   * - ``ispp_plane`` core
     - 1,759.20 x 661.50
     - partition floorplan
   * - ``stomp_ispp`` die
     - 7,226.40 x 842.94
     - top floorplan, ``flow/stomp_ispp/floorplan.tcl``
   * - Channels between partitions and at both ends
     - 30.24
     - top floorplan
   * - Top strip above the partitions
     - 136.08
     - top floorplan (set by the 214 nets that cross it)
   * - Page-buffer port strip below the partitions
     - 22.68
     - top floorplan

A second change, in the top strip only (``ispp_reset_sync``,
``ispp_clk_bridge``, ``ispp_start_ctrl``, ``ispp_tap`` and their instances in
``stomp_ispp``; the partition's RTL is as frozen), mends three faults at the
clock-domain boundaries, each shown by a test at the ports or at the TAP alone
that failed on the RTL of commit 474819b (rows C1 to C3 of the review table):
a ``BCM_DATA`` read in the first ``hclk`` cycle after ``hresetn`` read the
entry number from before the reset (bench run reset_hclk), a TAP MBIST start
was taken again after an ``rst_n`` that stopped its run (bench run
reset_clk), and TAP captures could mix ``clk`` status bits from two edges
(``tests/tap_status.sh``, records ``clock_boundary_bench.txt`` and
``tap_status_unit.txt``). The RTL now stands at git tree
``aed845e0aac9978abceb95f091eb1f57d056e7b2`` (commit a91cdff), from which
runs P16, T21, P17, T22, P18 and T23 were built.

A later RTL change needs a reason from a report, a review or a failing test,
and the change is recorded here with that reason and the runs it moved.
