Verification
============

Stomp-ISPP is verified at its ports by one self-checking testbench,
``stomp_ispp_tb``, written from the Interface specification. It drives the
block through models of the four page buffers, the two pumps, an AHB-Lite
master and a TAP driver, and checks every port against the reference model
(``ispp_model_pkg``). The partition has no bench of its own. Sign-off tests
it where it stands in the top, in all four copies.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - workload
     - All four planes program in step with bad columns and cells that never
       pass. Prints ``FIGURE verify_cycles``, ``FIGURE loop_cycles`` and the
       peak-load window.
   * - mbist
     - MBIST over AHB-Lite and the TAP, clean and with stuck bits in one
       macro and in all 16, a program command refused during the run, and
       ``rst_n`` after a failing run. Prints ``FIGURE mbist_cycles``.
   * - reset_clk
     - ``rst_n`` alone in a pulse, a mask-out and a verify pass, accesses
       during the reset and in the first cycle after it, the reset swept
       across reads, ``test_mode`` raised during a program and during
       pulses, MBIST starts from the TAP around the reset (see TAP start
       and the clk reset), and TAP STATUS captures less than three and more
       than six ``tck`` cycles after the domain enters reset (see TAP status
       crossing).
   * - reset_hclk
     - ``hresetn`` alone during a program and in the wait state of a read,
       ``BCM_DATA`` reads met by ``hresetn``, transfers in the first cycles
       after ``hresetn`` low at five ``hclk`` edges, and ``hresetn`` low at
       exactly four ``hclk`` edges (see AHB-Lite checks).
   * - reset_tck
     - ``trst_n`` alone during a program, in Shift-DR and during an MBIST
       run that the TAP started.
   * - ahb
     - Reset values, writable bits, ERROR responses, the bad-column window,
       back-to-back commands, the interrupt, transfers held by another
       slave's wait states, and reads in the data phase of a write to the
       same register (see AHB-Lite checks).
   * - tap
     - Every instruction and unused code, every path through the controller,
       and MBIST started and read over the TAP.
   * - limits
     - Loop limit, DAC saturation, allowed-fail limits met and exceeded, zero
       settings, full bad-column maps and sense words at varied latency.
   * - contention
     - Staggered and common starts with planes of different speeds, and the
       pump hand-over.
   * - race
     - Program and MBIST starts from AHB-Lite and the TAP in the same and in
       neighbouring cycles.

Run the bench with ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants``. Each run prints its progress and ends
with ``BENCH PASS`` or with the failed checks.

Page-buffer checks
------------------

Each page-buffer model answers its plane and checks it on every ``clk``
edge. It checks the cache handshake, every mask word against the model, the
level of each sense request, the length and DAC code of each pulse on a pump
that rose after its own grant, and the release of the pump after the pulse.

It also holds each sense request to its edge. After a pulse the request is due
on the second edge after the one on which ``pbP_pulse`` fell, and after a
pass that is not the last of its loop on the tenth edge after the one that
captured sense word 255. A request on any other edge, or no request on the due
edge, fails the run, so a request one cycle early or late is caught.

AHB-Lite checks
---------------

The master model drives ``hready`` as the bus does. A multiplexor registers
which slave owns each data phase, on the edges where ``hready`` is 1, and
passes on that slave's ``hreadyout``. The other slave is a model in the
bench. Its address phases carry ``hsel`` low with one of the block's own
register offsets, it inserts the wait states that a run scripts or draws, and
its ``hwdata`` is the inverse of the next write of the block. A transfer of the
block that follows it therefore waits in its address phase while ``hready`` is
0. A slave that takes that address phase early writes the wrong data or
answers a read with too few wait states, and one that takes it twice advances
the bad-column entry field twice or refuses a command as a second start.

The register model (``register_model`` in ``ispp_model_pkg``) holds the
``hclk`` registers, the entry field and the four maps. Sequences run against
it are checked transfer by transfer in bus order: the response, the wait
states and every read value. The ``clk`` status registers are taken from the
plane models while nothing changes them.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Checked
   * - ahb
     - Every kind of transfer (``hclk`` and ``clk`` registers, the entry
       field, ``BCM_DATA`` reads and writes, three kinds of ERROR) held
       behind another slave's data phase of 0, 1, 2 and 3 wait states, with
       the other slave's next address phase held through the block's wait
       states
     - The register model, and the number of wait states that the other
       slave inserted
   * - ahb
     - A ``COMMAND`` write per plane, each held by the other slave
     - Each plane starts once, and ``IRQ_STATUS`` shows the four ends and no
       refused start
   * - ahb
     - 240 random transfers among the other slave's (half of them held, 0 to
       3 wait states) with idle cycles, some with ``hsel`` at 1
     - The register model, and OKAY with no wait state after each idle cycle
   * - ahb
     - A read in the data phase of a write to the same register:
       ``BCM_DATA`` after entry writes to plane 2 at entry 20 and at the last
       entry, ``FAIL_LIMIT2``, ``COMMAND`` after a write that starts planes 0
       and 1, and ``IRQ_STATUS`` after a clear of 0x02 from 0x03 and of 0x3F
       from 0x01
     - The register model, and the value after the write: entry 21 and
       entry 0 as written beforehand, ``FAIL_LIMIT2`` as written, ``COMMAND``
       at 0 and ``IRQ_STATUS`` at 0x01 and 0. Each read must end as one whose
       address phase was the write's data phase.
   * - reset_hclk
     - A ``BCM_DATA`` read with ``hresetn`` falling at 15 points, from before
       its address phase to after its data phase, four of them while another
       slave holds the address phase
     - See below
   * - reset_hclk
     - A ``BCM_DATA`` read (even trials) or write (odd trials) in the first
       cycle after ``hresetn`` rises, then the cleared registers and the
       selected entry
     - The register model, with the ``hclk`` registers at their reset values
       and the maps unchanged, and the first transfer ending as one whose
       address phase was taken in the first cycle
   * - reset_hclk
     - Plane 0 entry 0 at 0x4A25 and entry 5 at 0, ``BCM_INDEX`` at plane 2,
       entry 5, then ``hresetn`` low at five rising ``hclk`` edges and
       released 1 ns after the fifth, seven times. The first transfer is a
       ``BCM_DATA`` read with its address phase 0, 1, 2 or 3 cycles after
       the release, or in the first cycle a read of ``BCM_INDEX``, a write of
       ``BCM_INDEX`` (plane 2, entry 5) or a read of ``STATUS``. A
       ``BCM_DATA`` read and a ``BCM_INDEX`` read follow it.
     - The register model, so that each ``BCM_DATA`` read returns the entry
       that the cleared or newly written ``BCM_INDEX`` selects (0x00004A25
       for plane 0 entry 0), the first transfer ending as one whose address
       phase was taken in its planned cycle, and the number of edges that
       sampled ``hresetn`` low
   * - reset_hclk
     - ``hresetn`` low at exactly four rising ``hclk`` edges, twice, after a
       program has set ``IRQ_STATUS[0]`` and every writable ``hclk`` register
       holds a value other than its reset value (``DAC_START`` 0x77,
       ``BCM_INDEX`` plane 3, entry 17 or 18), with a write of ``IRQ_ENABLE``
       (trial 0) or a read of ``DAC_START`` (trial 1) in the first cycle
       after the release
     - The register model, every cleared register at its reset value with
       the entry field at 0, ``irq`` low, the first transfer taken, and the
       number of edges that sampled ``hresetn`` low

The cut read is judged by the first rising ``hclk`` edge that samples
``hresetn`` low. If that edge is at or before the read's address phase, the
read is not taken and ends one cycle later with OKAY and no wait state. If it
falls inside the data phase, the read ends on the next edge with OKAY and its
data is not checked. If it is the edge that ends the data phase or later, the
read completes with two wait states and the entry's value. The sweep must meet
all three outcomes, and one not taken while the address phase was held. A
``BCM_DATA`` write while ``hresetn`` is low must end at once with OKAY and
leave the map as it was. After the sweep every entry of the four maps is read
back.

The four-edge case is the shortest ``hresetn`` low that the Interface
specification allows. It falls a quarter of an ``hclk`` cycle after an edge in
trial 0 and three quarters in trial 1, and rises 1 ns after the fourth edge, so
that this edge samples it low. The bench counts the edges that sample it low
and checks that there were four. A shorter low is outside the interface, and
no run uses one, as passing or as failing behaviour. The register model does
not see the ``clk`` events, so the bench adds the ``IRQ_STATUS`` bits of the
plane ends that it has checked before it compares a read of ``IRQ_STATUS``.

The mbist and contention runs also put a transfer of the other slave, with 0
to 3 wait states, ahead of 30% of their own transfers, and check that it
inserted wait states.

Each new check was seen to fail on a copy of the RTL with one fault in the
AHB-Lite slave (``ispp_ahb_regs``), in a bench run of the top:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First failing check
   * - The address phase is qualified with the slave's own ``hreadyout``
       instead of ``hready``
     - ahb
     - ``read of 0x020 took 0 wait states, expected 1``, in the sequence
       held one cycle, then the other held reads and ERROR responses
   * - ``hresetn`` does not end a data phase under way
     - reset_hclk
     - ``BCM_DATA read met by hresetn ended 6 cycles after its address
       phase, expected 4``
   * - ``hresetn`` leaves the entry field as it was
     - reset_hclk
     - ``first transfers after hresetn, trial 0:  read of 0x084 (transfer
       0) is 0x00006c28, expected 0x00007031``
   * - ``hresp`` is 1 in the first cycles of ``hresetn``
     - reset_hclk
     - ``BCM_DATA read met by hresetn answered ERROR``
   * - ``hresp`` is 1 while the ``hclk`` registers are held in reset
     - reset_hclk
     - ``BCM_DATA write during hresetn did not end at once with OKAY``

With the first fault and no limit on the number of failures, the ahb run also
fails the held commands (``IRQ_STATUS after four held commands is
0x0000002f, expected 0x0000000f``, a start taken twice) and every random
round. The checks that the runs reach their cases fail on a bench that is
wrong instead. With the other slave's wait states removed, the ahb, mbist and
contention runs fail ``the other slave inserted 0 wait states, planned 18``
and ``the other slave inserted no wait states``. With every hresetn offset
at 0, reset_hclk fails ``no BCM_DATA read was cut short by hresetn`` and
``no BCM_DATA read was completed by hresetn``, and with the four held offsets
at 16 it fails ``hresetn never fell while another slave held the read's
address phase``.

A slave that takes transfers while ``hresetn`` is low passed every run. The
sweep meets it only with ``BCM_DATA`` reads, which end with OKAY either way,
and with writes from the third edge on, when the registers are held in reset.
A write taken on the first edge that samples ``hresetn`` low is not tested.

The checks of the read-after-write and four-edge cases were seen to fail on a
copy of the RTL with one fault in ``ispp_ahb_regs``, or on a copy of the bench
with one fault, each in a bench run of the top:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Failing checks
   * - A read in the data phase of a write to the same register returns the
       written data
     - ahb
     - ``BCM_DATA read in the data phase of its write to entry 20 is
       0x00004041, expected 0x000069eb``, the same for the last entry, and
       the ``COMMAND`` (0x00000003) and both ``IRQ_STATUS`` reads
       (0x00000002 and 0x0000003f). Three of the four random rounds fail
       first, at ``BCM_DATA`` reads that follow an entry write at once.
   * - A ``FAIL_LIMIT2`` write takes effect one ``hclk`` edge after its data
       phase
     - ahb
     - ``FAIL_LIMIT2 read in the data phase of its write is 0x00000000,
       expected 0x000055a3``, and the register model's check of the same
       read. No other check fails.
   * - The ``hclk`` registers are cleared only by a clear present at two
       edges in a row
     - reset_hclk
     - ``DAC_START after hresetn low at four edges is 0x00000077, expected
       0x00000040``, every other cleared register, ``BCM_INDEX (plane and
       entry field) ... is 0x00000311`` and ``irq still raised after hresetn
       low at four edges``. The earlier cases, whose lows are longer, pass.
   * - No transfer is taken in the first ``hclk`` cycle after the clear ends
     - reset_hclk
     - ``IRQ_ENABLE after hresetn low at four edges is 0x00000000, expected
       0x00000010`` (trial 0) and ``first transfer after the four-edge hresetn
       ended 4 cycles after the release`` (trial 1). The earlier release
       checks fail as well.
   * - Bench: an idle cycle before every transfer of the read-after-write
       case
     - ahb
     - ``BCM_DATA read after an entry write ended 8 cycles after its write,
       expected 6``, and the same for the other five pairs. The read values
       pass.
   * - Bench: the plane ends are not added to the register model
     - ahb
     - ``IRQ_STATUS read in the data phase of a clear:  read of 0x008
       (transfer 0) is 0x00000003, expected 0x00000000``, and the read after
       the clear of bit 1 (0x00000001). No other check fails.
   * - Bench: ``hresetn`` released after the fifth edge
     - reset_hclk
     - ``hresetn was low at 5 rising hclk edges, planned 4``, and no other
       check

With the fault in the first cycle after the clear, the earlier release checks
reach the bench's limit of 40 failures before the four-edge case, so that run
was repeated with a limit of 1,000.

The checks of the five-edge case were seen to fail on a copy of the RTL with
one fault in the ``hclk`` to ``clk`` bridge (``ispp_clk_bridge``), or on a copy
of the bench with one fault, in a bench run of the top:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Failing checks
   * - The bridge copies the entry number only while the synchronized
       ``hresetn`` is 1, so it holds the number from before the clear until
       the second ``hclk`` edge after the release
     - reset_hclk
     - ``transfers from 0 cycles after hresetn, trial 0:  read of 0x084
       (transfer 0) is 0x00000000, expected 0x00004a25``, and no other
       check. The reads from one cycle after the release on pass.
   * - Bench: trial 1 starts one ``hclk`` cycle later than planned
     - reset_hclk
     - ``transfer 1 cycles after hresetn ended 12 cycles after the
       release``
   * - Bench: the register model is not cleared in trial 2
     - reset_hclk
     - ``transfers from 2 cycles after hresetn, trial 2:  read of 0x084
       (transfer 0) is 0x00004a25, expected 0x00004c33``, the same for
       transfer 1, and the ``BCM_INDEX`` read (0x00000000, expected
       0x00000205)
   * - Bench: ``hresetn`` low at six edges in trial 3
     - reset_hclk
     - ``hresetn was low at 6 rising hclk edges, planned 5``

TAP start and the clk reset
---------------------------

The reset_clk run ends with MBIST starts from the TAP that meet the ``clk``
reset. U is the first rising ``clk`` edge after the falling ``tck`` edge of
Update-DR. The bench counts the edges at which the domain enters and leaves
reset as the Interface specification defines them, and changes the ``tck``
period between cases, so that Update-DR falls at several phases of ``clk``.
After each reset it polls ``MBIST_STATUS`` every 200 ``clk`` cycles for
3,000 cycles, longer than a whole March C- run, and starts a program with
``LEVEL_MASK`` 0 on one plane in that time. A run after the reset shows in
``MBIST_STATUS``, refuses the program command (``IRQ_STATUS[5]``) or ends
(``IRQ_STATUS[4]``).

.. list-table::
   :header-rows: 1

   * - Case
     - Checked
   * - Update-DR of MBIST_START with 1, then the domain enters reset at U+5
       to U+13 with ``rst_n`` low for 4 to 11 cycles, at ``tck`` periods of
       50 and 77 ns (18 trials)
     - The place of the reset, ``MBIST_STATUS`` at 0 throughout, the program
       started and ended, and ``IRQ_STATUS`` holding that plane's end alone
   * - Update-DR while the domain is in reset: ``rst_n`` low for four cycles
       from half a ``tck`` cycle before it (50 and 77 ns), or from before the
       instruction is loaded until just after U (50 ns)
     - Update-DR inside the reset, then as above
   * - Update-DR at least ten ``tck`` cycles after the domain left reset, at
       50 and 77 ns
     - ``MBIST_STATUS`` at 0x00020000 at the first ``hclk`` edge from U+4
       on, then a clean run to done, ``IRQ_STATUS`` at 0x10 and MBIST_RESULT
       over the TAP

An Update-DR in the first ten ``tck`` cycles after the domain leaves reset is
not tested.

The checks were seen to fail on a copy of the RTL with one fault in the start
control (``ispp_start_ctrl``), or on a copy of the bench with one fault, in a
bench run of the top:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Failing checks
   * - The ``clk`` reset clears the TAP start synchronizer and its
       acknowledge to 0, so a request that the TAP still holds when the
       domain leaves reset starts a run
     - reset_clk
     - ``TAP start, reset 5 edges after it, tck 50.0 ns: MBIST_STATUS
       0x00020000 16 cycles after the clk domain left reset, expected 0``,
       ``planes 0001 did not end within 100 cycles`` and ``IRQ_STATUS TAP
       start, reset 5 edges after it, tck 50.0 ns: after the program command
       is 0x00000030, expected 0x00000001``. The same three fail in 8 of the
       18 sweep trials (at 50 ns only with the reset at U+5, at 77 ns with
       the reset at U+5 to U+10 and U+13) and in all three trials with
       Update-DR inside the reset. The trials ten ``tck`` cycles after the
       reset pass.
   * - Bench: ``rst_n`` falls one edge early at 50 ns with the reset at U+5
       and U+6
     - reset_clk
     - ``TAP start, reset 5 edges after it, tck 50.0 ns: reset placed from
       U+4 to U+8``, and the same at U+6
   * - Bench: the long reset ends before the instruction is loaded
     - reset_clk
     - ``TAP start in the clk reset, long reset, tck 50.0 ns: Update-DR
       outside the reset from U-111 to U-103``, then the three checks of a
       run after the reset
   * - Bench: at 50 ns, Update-DR 5.5 ``tck`` cycles after the reset, and
       the ``MBIST_STATUS`` read started half a ``tck`` cycle before it
     - reset_clk
     - ``TAP start ten tck cycles after the clk reset, tck 50.0 ns: Update-DR
       322.4 ns after the reset`` and ``... MBIST_STATUS at U-6 is
       0x00000000, expected 0x00020000``
   * - Bench: at 77 ns, the ``MBIST_STATUS`` read one ``hclk`` cycle late,
       and a ``COMMAND`` write of bit 8 during the run
     - reset_clk
     - ``TAP start ten tck cycles after the clk reset, tck 77.0 ns:
       MBIST_STATUS sampled at U+7`` and ``IRQ_STATUS ... after the run is
       0x00000030, expected 0x00000010``

TAP status crossing
-------------------

The top bench changes the ``clk`` status bits on one edge with no delay
between them, so it cannot show a capture that mixes two ``clk`` states. A
unit bench, ``tb/tap_status_tb.sv``, drives ``ispp_tap`` alone through
``tms``, ``tdi`` and ``tdo``. Each new ``clk`` state takes effect on a ``clk``
edge, and each status bit and fail flag reaches the TAP 0 to 6 ns after that
edge, the skew of a crossing within one ``clk`` period. Directed changes put
that skew 1 ns before and 2 ns after a ``tck`` edge, or in mid-cycle, zero to
six ``tck`` edges before Capture-DR: a plane's busy and pass falling on one
edge, MBIST busy and done at the start and at the end of a run, and a ``clk``
reset that raises ``clk_in_reset`` and clears done and the flags on one edge.
Random states with random skews and visits to Test-Logic-Reset follow. Every
STATUS and MBIST_RESULT capture must equal one state that the ``clk`` domain
had at a ``clk`` edge from six to three ``tck`` cycles before the capturing
edge: a state that some earlier state gives the same value may stand, the
latest such state must have been current at most six ``tck`` cycles before
and must have begun at least three before. ``tests/tap_status.sh`` runs four seeds,
at a ``tck`` period of 50 ns twice and at two random periods from 50 to 80
ns, and is the CI check ``tap-status``.

On the TAP with a two-flip-flop synchronizer for each status bit (commit
474819b) it failed 343 of 2,384 captures, among them every directed case with
the skew on the ``tck`` edge two before Capture-DR, and MBIST_RESULT read done
with the fail flags already cleared. On the TAP with the status handshake all
2,384 passed, with ages up to 5.90 ``tck`` cycles and no matched state that
began less than 3.00 ``tck`` cycles before its capture. On a copy of that TAP
that copies the snapshot on every ``tck`` edge but the answered one, the
control mutant at ``rtl/ispp_tap.sv`` line 147, 427 of the 2,384 captures
failed, all on the floor: in each of the 162 failures that the bench printed,
the latest state that gives the captured value began 0.08 to 2.96 ``tck``
cycles before the capture, and no earlier state giving it was current in the
window (record ``runs/tap_status_unit.txt``).

The top bench checks both bounds at the ports, in the reset_clk run. With P a
rising ``tck`` edge and the capturing edge at P plus four ``tck`` cycles,
``rst_n`` falls so that the domain enters reset on the first ``clk`` edge
after P plus one cycle, less than three ``tck`` cycles before the capture,
which must read ``STATUS`` as it was before the reset. A second capture,
more than six ``tck`` cycles and one ``clk`` cycle after the domain entered
reset, with ``rst_n`` still low, must read bit 10 at 1 and the cleared status.
Three trials at 50 ns and three at 77 ns place P at different points of the
TAP's own copying. On the mutant above, the first capture read bit 10 at 1 in
three of the six trials (record ``runs/clock_boundary_bench.txt``).

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic at each
level. A survivor either gets a test at the ports or is listed here with the
reason that no port can show it under the inputs that the Interface
specification allows. With the default draw the partition has the first
three below. The top's draw on the final RTL had the fourth, in a partition
copy, in run T8. In run T10 the signoff command (version 1.6d) set that
mutant aside by its own rule and drew another in its place, which the bench
caught: 20 of 20 control mutants. The reason below stands for the mutant
all the same.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why the ports cannot show it
   * - ``macro_ren`` stuck at 1 in ``ispp_mbist_compare``
     - Every March write becomes a write-through on the 1P macros and a read
       of the same word on port B of the 2P macros. No compare uses those
       reads, and the last March operation is a read, so the read registers
       end the run as they would without it.
   * - ``inhibit_write`` without its reset in ``ispp_verify_engine``
     - An inhibit write that was due when ``rst_n`` came completes on the
       first edge of the reset. Every later operation rewrites the whole
       inhibit memory in its page load, and MBIST writes it first, before
       anything reads it.
   * - ``fail_last`` without its reset in ``ispp_verify_engine``
     - It stays 1 for one edge into the reset, while the fail counter that
       reads it is held in reset, and ``rst_n`` must stay low for at least
       four cycles.
   * - ``write_q`` without its reset in ``ispp_bad_column_map`` (plane 1)
     - A configuration write that was due when ``rst_n`` came keeps
       ``write_q`` at 1 through the reset, while the entry index and data
       registers are reset to 0. On the first edge after the reset it loads
       0 into entry 0, which the reset had already cleared to 0.
