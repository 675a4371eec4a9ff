Bench, coverage and mutants at RTL
==================================

The top-level bench has ten runs, and the partition is tested where it stands
(``dut.u_plane0`` to ``dut.u_plane3``). These runs decided the bench as it
lands.

First full bench
----------------

The first build of the bench against the complete RTL failed two runs, and
each failure was traced at the ports before anything was changed.

.. list-table::
   :header-rows: 1

   * - Run and line
     - Cause
     - Fix
   * - ahb: ``plane 1 entry 5 is 0x0000450a, expected 0x000040c1``
     - the bench's master committed its nonblocking drives before the slave
       sampled on the same ``hclk`` edge under Verilator, so back-to-back
       writes took the next transfer's data
     - drives change 1 ns after the edge, and IDLE clears ``hwrite`` so a
       slave that reads it in the data phase would fail
   * - reset_clk: ``page-buffer output not low during the clk reset ... sense 0/1``
     - ``pb_sense_level`` reset to 1 (RTL)
     - reset to 0, as the interface specification requires
   * - gate-level runs from random state: bad-column entries not cleared
     - a reset held low from time zero never fires on a register behind a
       closed clock gate in simulation
     - the bench gives every reset a falling edge after power-up

Mutants and coverage
--------------------

``signoff run --only lock,design,bench,mutants`` with the first bench met both
bars at both levels but left survivors: lane-decode bits of the bad-column
map, the write drop for a busy plane's map, ``bist_fail`` without its reset,
the ``test_mode`` gate of ``pb_pulse``, and ``mask_valid`` without its reset.
Each got a test at the ports: full bad-column maps rotated so that every entry
marks every lane in every plane, writes to every entry of busy planes, ``rst_n``
after a failing MBIST, in a mask-out, in a verify pass and across a
``BCM_DATA`` read, ``test_mode`` raised during each plane's pulse, and sense
words at the earliest allowed cycle and with gaps before the last word.

.. list-table::
   :header-rows: 1

   * - Check (seed 1)
     - First bench
     - Bench as it lands
   * - Top mutants, all
     - 26 of 30
     - 30 of 30
   * - Top mutants, control
     - 17 of 20
     - 20 of 20
   * - Partition mutants, all
     - 28 of 30
     - 29 of 30
   * - Partition mutants, control
     - 14 of 20
     - 17 of 20
   * - Top lines / branches
     - 99.10% / 96.68%
     - 99.60% / 99.49%

The partition's remaining survivors change nothing at the ports under inputs
that the interface specification allows: ``macro_ren`` stuck at 1 in the MBIST
compare adds a read during March writes that is never compared, and
``inhibit_write`` or ``fail_last`` without a reset act for one edge into the
reset on data that the next page load overwrites. They stay listed here as
survivors, and ``doc/verification.rst`` gives the reason for each. A fourth,
the lead wait before the sense request, moved ``pbP_sense_req`` by one cycle
while the interface specification stated no latency. The specification now
states it (the second ``clk`` edge after the pulse falls, the tenth after the
last sense word of a pass), the page-buffer model checks it to the cycle, and
the partition's run on P12 caught that mutant (control draw 18 of 20).

The two uncovered branches are the ``default`` arms of the MBIST sequencer's
and the step controller's state decoders, which no input reaches from reset.

Allowed-fail limits across ``hresetn``
--------------------------------------

The reset_hclk run programs with limits of 5 and leaves three level 3 cells in
every plane that never pass, then pulses ``hresetn``, which clears the
registers to 0. A copy of the design whose pass decision reads the live
``FAIL_LIMIT`` registers was run against it and failed::

   fail run/test=reset_hclk: BENCH FAIL cycle 9786: pump 0 granted to plane 0, which needs no pulse

The design as it lands copies the limits at command acceptance and passes.

Figures
-------

``bench_verify_cycles`` is 265 (limit 266), ``bench_loop_cycles`` 7 (limit 8)
and ``bench_mbist_cycles`` 2,582 (limit 2,999), from the workload and mbist
runs. The verify figure is measured from the edge that captures sense word 0
to the edge that registers the plane's next sense request, or its pump
request, because the fail count is not visible at the ports, so it bounds the
pass from above. A directed test of the plane alone, written while the RTL was
built and not kept in the repository, saw the fail count 260 cycles after the
first sense word.
