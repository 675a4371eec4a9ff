Design review
=============

Every fault below was shown on a concrete case worked through the plan. Rows
R1 to R8 were found before design work began, and rows S1 to S5 in a second
review of the changed architecture. Row L1 was found by a sign-off run of the
routed top (run T5) and changed the AHB-Lite read timing after RTL freeze. Its
own review, worked like the rows above on the changed RTL, bench and sign-off
timing (run record Review of row L1), found no fault in the read timing and
found rows L2 and L3. Rows H1 to H4 were found by a review of release 1.0 as
chip integration would take it. Rows C1 to C3 are faults of the RTL at the
clock-domain boundaries, each found with legal input at the ports or at the
TAP alone, after release 1.1's runs. Every other fix is part of
the Stomp-ISPP specification and of the Interface specification. A cover
marked open has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - All four planes finish their last verify pass in the same cycle. Two
       get a pump, and the other two see ``pump_req`` only after a whole
       mask-out and pulse, about 266 cycles, against the limit of 8. The
       mask-out was also ordered before the pump request.
     - The loop ends at the plane's request registered in the arbiter at E7,
       qualified by the decision. The mask-out starts right after the
       decision, whether or not a pump is granted, and the grant wait is
       specified apart from the loop.
     - The bench run workload, with all four planes in step, checking
       ``FIGURE loop_cycles`` at most 8 on every loop of every plane and the
       grant wait against the Interface specification.
   * - R2
     - high
     - A transfer in the first ``hclk`` cycle after ``hresetn`` rises is lost
       behind a two-flop synchronizer but answered OKAY. An access to a
       ``clk``-held register during the ``clk`` reset is also answered OKAY.
     - ``hresetn`` is used directly, with its recovery and removal timed. An
       access to a ``clk``-held register while the ``clk`` domain is in reset
       gets ERROR.
     - The bench runs reset_hclk and reset_clk, each with an access in the
       first cycle after the reset ends.
   * - R3
     - medium
     - A command strobe one ``hclk`` cycle long is seen by two ``clk`` edges
       in a partition, so a command or an auto-increment acts twice.
     - ``ispp_clk_bridge`` turns every ``hclk`` write and command into a
       one-cycle ``clk`` strobe, so every partition port is a ``clk`` port.
     - The bench run ahb, with back-to-back writes of commands and
       bad-column entries, each acting once.
   * - R4
     - medium
     - A plane has twelve macro clock pins, not eight. A BIST clock left off
       the tree never ticks in MBIST, DOUT is then timed from the port clock
       alone, and changing ``BIST_EN`` during an access breaks the macro
       datasheet.
     - The wrappers tie each BIST clock to its port clock. ``BIST_EN``
       changes only with the memory enables low and an idle cycle on each
       side. While MBIST runs, commands are refused and ``pb_cache_ready`` is
       0.
     - The bench run mbist with ``FIGURE mbist_cycles`` and a refused program
       command. It passes in gate-level simulation of the top's final netlist
       (run T3, partitions as RTL); on the partition's final netlist it is
       open. In the partition's final netlist of run P6 the twelve macro clock
       pins sit on six clock-tree nets, clocked 0.08 to 0.27 ns ahead of the
       registers' mean at the slow corner.
   * - R5
     - medium
     - ``hresetn`` alone mid-program changes the allowed-fail limits and DAC
       settings at an arbitrary instant, and ``clk`` logic samples them
       without a synchronizer. ``rst_n`` alone does the same to status read
       on ``hclk``.
     - The plane copies its parameters at command acceptance. Every path
       between ``hclk`` and ``clk`` is loaded only by an enable that the
       sending domain's reset also clears (refined by S2 and S3).
     - The bench runs reset_hclk (the program's result is unchanged) and
       reset_clk (status read over AHB-Lite).
   * - R6
     - medium
     - A pump passes straight from plane 0 to plane 2 with ``pump_req`` held
       high. The synchronized ``pump_ready`` is still high, so plane 2 pulses
       at plane 0's voltage.
     - ``pump_req`` returns to zero after every release, and the pump is
       granted again only after ``pump_ready`` has been seen low.
     - The bench run contention, with a pump model whose ready follows its
       request, checking the DAC code of every pulse.
   * - R7
     - medium
     - A plane whose last level passes raises its request while the decision
       register still holds the previous loop's fail. The pump is granted to
       a plane that never pulses and is never released, and two such cases
       deadlock both pumps.
     - The final count carries a valid bit to the decision, the decision is
       cleared when a pass starts, a request is qualified only by its own
       pass's decision, and an unused grant is withdrawn.
     - The bench run contention, with planes finishing on different loops
       while others still request and a watchdog on pump release.
   * - R8
     - medium
     - At the peak load (about 24 to 27 mA per plane from the SRAM Liberty
       alone) the south-going current crosses the partition height. A
       TopMetal1 strap in a 30 um channel drops about 14 to 20 mV, over the
       top's 1.0% share, and if the partitions' straps carry the current,
       neither IR run measures that drop.
     - The partition's IR run is fed only at the north ends of its TopMetal1
       pins, so it carries the whole south-going drop. The top's run covers
       the taps down to those landings.
     - The sign-off ir check at both levels (partition 0.603% on VSS in run
       P6, 0.003 points over its share and open; top 0.42% in run T3) and the
       sum of the two drops against 1.6% in ``checks/targets.py``.
   * - S1
     - high
     - Scan shift loads a run of ones into the registers behind
       ``pump_req``, ``pump_dac`` and ``pbP_pulse``, which can hold a pump and
       a program pulse on for microseconds at DAC code 0xFF.
     - ``pump_req``, ``pbP_pulse`` and ``pbP_sense_req`` are forced to 0
       after their port registers while ``test_mode`` is 1.
     - The bench run reset_clk, which raises ``test_mode`` during a pulse of
       every plane. The scan shift simulation (``checks/scan_shift.py``),
       which watches the three outputs through every chain of the partition's
       final netlist and the top's routed netlist.
   * - S2
     - medium
     - Clearing the enables of the ``hclk`` and ``clk`` crossings with the
       same asynchronous reset does not protect them. Data and enable clear
       at different times near a receiving edge, and the flag for the
       ``clk`` domain in reset asserts asynchronously into ``hclk`` logic.
     - The assertion of each reset is sampled first by three flip-flops. The
       crossings close one edge before the domain clears. The ``clk`` reset
       flag is a ``clk`` flip-flop fed by the sampled reset, so it reaches
       ``hclk`` as a timed synchronous path. Release timing is unchanged.
     - The bench runs reset_clk and reset_hclk. The crossing check of
       sign-off, which passed at both levels (runs P6 and T3).
   * - S3
     - medium
     - Resetting ``hclk`` alone changes the pass limits of a running
       program, because the allowed-fail limits are read live from the
       register file.
     - ``ispp_pass_decision`` copies the limits per plane at command
       acceptance, and only ``rst_n`` clears the copies.
     - The bench run reset_hclk.
   * - S4
     - medium
     - An MBIST start and a program start can both be accepted across the
       registered partition boundary, and March C- then overwrites page data
       that the plane has accepted.
     - One ``clk`` unit, ``ispp_start_ctrl``, decides both starts, marks a
       plane busy in the cycle it issues the command and lets the program win
       a tie.
     - The bench run race.
   * - S5
     - medium
     - After ``rst_n`` a plane can pulse on a ``pump_ready`` that was left
       high from before the reset.
     - After reset each pump starts in the state that waits for ready low,
       and the low is trusted only after the synchronizer has refilled.
     - The bench run reset_clk.
   * - L1
     - high
     - A read in the address phase must leave ``hrdata`` loaded at the edge
       that ends it. The ``haddr`` budget leaves half an ``hclk`` cycle, and
       the decode and the read mux over the four planes' status along the
       7.2 mm strip did not fit (T5: -1.056 ns from ``haddr[4]`` to
       ``hrdata[12]`` through 13 cells, 2.2 ns of them in fan-out buffers).
     - Every read takes one wait state (``BCM_DATA`` keeps two). The address
       is registered at the end of the address phase, and the read data is
       selected from it in the next cycle.
     - The bench checks the wait states of every OKAY transfer, and the run
       reset_clk sweeps reads of ``PLANE_STATUS`` and ``BCM_DATA`` across
       the reset. Sign-off of T10: ``hclk`` setup +0.901 ns at slow (plane
       status to ``hrdata[13]``) and hold +0.121 ns at fast. The bench run ahb
       holds every kind of transfer behind another slave's wait states
       (row H4).
   * - L2
     - low
     - With ``BCM_INDEX`` at 0, a write of 0x4041 to ``BCM_DATA`` is followed
       at once by a read of ``BCM_DATA``. The Interface specification,
       section Where requests meet, says the read returns the written value,
       but the write has advanced the entry field, so the read returns entry
       1 (0 after reset), as its section Bad-column map says. ``COMMAND`` and
       ``IRQ_STATUS`` do not return the written value either.
     - The row gives the register's value after the write, which is the
       written value for a read-write register, the value after the clear
       for ``IRQ_STATUS``, 0 for ``COMMAND`` and the next entry for
       ``BCM_DATA``. No RTL change.
     - The bench run ahb, case of reads in the data phase of a write to the
       same register: ``BCM_DATA`` after entry writes at entry 20 and at the
       last entry (the next entry, entry 0 after the wrap), ``FAIL_LIMIT2``,
       ``COMMAND`` (0) and ``IRQ_STATUS`` (the value after the clear),
       checked against the register model.
   * - L3
     - medium
     - ``hresetn`` may fall at any time with no minimum low time. The clear of
       the ``hclk`` registers is ``hresetn`` OR the third sampling
       flip-flop, so a low at one or two rising ``hclk`` edges clears
       nothing (``DAC_START`` written 0x77 still reads 0x77). Low at three
       edges and released d ns after the third, the clear is a pulse of d
       less a clock-to-output, and the input budget allows d from 0 to
       7.5 ns, so it can be a runt that clears some registers only.
     - The Interface specification, section Clocks and resets, and the
       Integration notes, section Resets, require ``hresetn`` low at four
       rising ``hclk`` edges at least, so that the clear lasts a whole
       cycle. No RTL change.
     - The bench run reset_hclk, case of ``hresetn`` low at exactly four
       rising ``hclk`` edges (two trials): every ``hclk`` register at its
       reset value, the entry field at 0, ``irq`` low and a transfer taken in
       the first cycle after the release.
   * - H1
     - high
     - Bring the die's six ``VSS`` feeds on TopMetal2 straight south from the
       north edge to the taps of release 1.0: each runs into the ``VDD``
       strap that spans the whole width on the same layer, 4.78 um inside
       the edge, and the abstract's TopMetal2 blockage covers every pin.
       TopMetal2 is the top metal, so nothing can cross it.
     - Metal only. The north ``VDD`` strap is broken at each ``VSS`` tap, and
       both rails' taps run to the north edge side by side at the odd
       twelfths. The abstract's TopMetal2 blockage leaves each tap open.
     - ``checks/power_taps.tcl`` in ``make signoff``, seen to fail on release
       1.0 (``runs/power_taps_t10.txt``); IR, grid, DRC and LVS of the
       sign-off run of T13.
   * - H2
     - high
     - With the kit's ``libs.ref`` Liberty (revision 0.1.4), which the flow
       times with, T10 reads -0.072 ns at the top and -0.117 ns flat, from
       ``u_plane0/pump_request`` across 5.3 mm of strip to the arbiter at the
       east end.
     - The arbiter is fenced midway between the outer planes' pump pins, and
       the top's long nets get repeaters every 500 um (runs T11 and T12).
       The top's ECO stage balances the clock on the extracted routes: the
       top's delay chains against the partitions' measured register mean,
       the partitions' clk pins, the ``hclk`` root and the scan lockup
       latches' clock (run T18).
     - Open until a clean-checkout ``make signoff`` passes: its flat checks
       with both Liberty revisions (``flat_timing`` and
       ``flat_timing_kit``) and the top's sign-off setup of at least
       +0.120 ns. T16 read 0 ns at sign-off (time borrowed at a latch) and
       -0.059 ns flat; T18, on T16's routes, reads +0.186 ns at sign-off and
       +0.126 / +0.127 ns flat (run record of T18). T19, the clean-checkout
       run of 2123c37, read sign-off setup +0.186 ns and flat +0.126 /
       +0.127 ns, but failed sign-off's clocks check (row H5). T20 (commit
       db6784b) passed every step: sign-off setup +0.290 ns, flat +0.271 /
       +0.081 ns; the release run is still to come.
   * - H3
     - medium
     - The timing summary gives the partition's worst setup as +0.933 ns where
       its sign-off figure is +0.138 ns (``scan_out[0]``), because it reads
       only the register setup and hold items and leaves out the typ corner.
     - ``scripts/timing_summary.py`` reads every slack item of every mode and
       corner and stops unless the least equal the run's own figures.
     - Seen to stop on a report with the worst item taken out
       (``runs/timing_summary_check.txt``).
   * - H4
     - medium
     - The bench ties ``hready`` to ``hreadyout``, so a transfer that another
       slave stretches is never run, and a ``BCM_DATA`` read cut by
       ``hresetn`` is never run.
     - The bench drives ``hready`` from a bus multiplexor with a second
       simulated slave, and the reset_hclk run sweeps ``hresetn`` around a
       ``BCM_DATA`` read. The RTL passed both, so no RTL change.
     - The bench runs ahb, reset_hclk, mbist and contention, each check seen
       to fail on a fault (Verification, section AHB-Lite checks).
   * - H5
     - high
     - The ECO stage's clock balance was judged by sign-off's slack check
       alone (T17, T18). The clean-checkout run T19 failed sign-off's clocks
       check: one buffer at plane 0's clock pin drove the eight scan segment
       end latches 0.88 mm away (184 ps of clock slew at typical, at most
       150 ps), and one leaf of the tree served the pump arbiter's output
       registers and two registers 0.8 mm away, reaching the arbiter's 0.511
       ns after the mean at slow (at most 0.5 ns for registers on port paths).
     - The ECO stage puts a clock buffer among the latches, and gives each
       register on a port path that lies more than 0.35 ns after the top's
       mean a new leaf, a copy of a nearby leaf buffer with at most eight
       loads (commit db6784b).
     - Sign-off's parasitics, slack, clocks and electrical checks on T19's
       routes (third try: all pass, setup +0.290 ns, hold +0.057 ns); the
       whole run T20, whose clocks check passed (port skew 0.280 ns at
       slow).
   * - C1
     - medium
     - ``BCM_INDEX`` selects plane 2, entry 5, and ``hresetn`` is low at five
       ``hclk`` edges. A ``BCM_DATA`` read whose address phase is the first
       ``hclk`` cycle after the release returns plane 0's entry 5 (0) instead
       of the entry 0 that the cleared index selects: the bridge copied the
       entry number to the planes only while the synchronized ``hresetn`` was
       1, which it becomes on the second edge after the release.
     - The bridge copies the entry number on every ``clk`` edge but the three
       around the start of the ``hclk`` clear, whose asynchronous clear no
       timing check covers.
     - The bench run reset_hclk (transfers in the first ``hclk`` cycles after
       the release), seen to fail on the old RTL; layout run T22.
   * - C2
     - high
     - An MBIST start from the TAP is followed by an ``rst_n`` that enters the
       ``clk`` domain five to thirteen cycles after Update-DR. The reset
       cleared the start control's request synchronizer and acknowledge while
       the TAP, in its own domain, still held the request, so the request was
       taken again after the reset and a whole March C- run followed.
     - The ``clk`` reset holds the synchronizer and the acknowledge at 1, so
       a held request is acknowledged and dropped. The Interface
       specification says which TAP starts a ``clk`` reset drops.
     - The bench run reset_clk (18 reset placements at two ``tck`` periods,
       starts during the reset and after it), seen to fail on the old RTL;
       layout run T22.
   * - C3
     - medium
     - A plane's busy and pass fall on one ``clk`` edge, arriving at the TAP
       3 ns apart around a ``tck`` edge. The TAP synchronized each status bit
       on its own, so a STATUS capture showed the plane idle and passed. MBIST
       busy and done, and the reset's clear of done and the fail flags, mixed
       the same way.
     - The TAP requests the status and the fail flags as one ``clk`` snapshot
       through a handshake that no reset touches, and copies it only after
       the synchronized acknowledge; each capture is one ``clk`` state, three
       to six ``tck`` cycles old.
     - The unit bench ``tests/tap_status.sh`` (skew placed around ``tck``
       edges, each capture's state three to six ``tck`` cycles old), seen to
       fail on the old TAP; the top bench's tap run, and its reset_clk run's
       STATUS captures less than three and more than six ``tck`` cycles
       after the ``clk`` reset; the crossing check of sign-off; layout run
       T22.

The drawn partition outline gives about 46% utilization with the estimated
cells. This is not a fault, because the outline is set to 52% from the first
synthesis.
