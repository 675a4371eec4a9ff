Stomp-ISPP specification
========================

Stomp-ISPP runs incremental-step pulse programming on the four planes of an
MLC NAND die. Each plane has its own controller, the hardened partition
``ispp_plane``, which is placed four times as ``u_plane0`` to ``u_plane3``
with plane 0 at the west. The top level ``stomp_ispp`` adds a strip of common
logic above the planes: the pump arbiter, the pass decision, the AHB-Lite
register file, the MBIST sequencer and the TAP. The block is built in IHP
SG13G2, and its main clock ``clk`` runs at 133 MHz (7.5 ns).

What you see at the ports and registers is given in the Interface
specification. This document gives the design behind it and derives the main
sizes and margins. Port budgets are derived in the Constraints document.

Program operation
-----------------

You start a program operation by writing ``COMMAND`` over AHB-Lite. The top
turns the write into a one-cycle ``op_start`` for each selected plane that is
idle, and the plane copies ``DAC_START``, ``DAC_STEP``, ``LOOP_LIMIT``,
``LEVEL_MASK`` and ``PULSE_WIDTH`` in that cycle. In the same cycle the top
copies ``FAIL_LIMIT1`` to ``FAIL_LIMIT3`` for that plane into
``ispp_pass_decision``. A running operation therefore never reads the register
file again.

The plane then works through the following steps.

1. Page load. The plane takes 512 cache words from its page buffer, the lower
   page first, and writes them into its two target memories. The inhibit mask
   is initialized in the same pass. During the lower page each inhibit bit is
   written as the lower-page bit OR bad column. During the upper page it is
   read back and written as (stored bit AND upper-page bit) OR bad column.
   Erased cells (code 11) and bad columns are thus inhibited from the start,
   without a stall.
2. Pump request and mask-out. The plane sends ``pump_request`` to the
   arbiter, which it does for this first request only, and starts the
   mask-out at once. The mask-out drives 256 mask words, each the inhibit
   word OR the lanes whose target level is not active.
3. Pulse. When the mask-out has ended and the granted pump reports ready, the
   plane drives ``pb_pulse`` for ``PULSE_WIDTH`` cycles and then releases the
   pump. The pulse count rises by one and the DAC code advances by
   ``DAC_STEP``, saturating at 255.
4. Verify. For each active level in ascending order, the plane issues one
   sense request and runs one verify pass over the 256 sense words. A lane
   whose target is that level, which is not yet inhibited and whose sense bit
   passes, sets its inhibit bit. The fail counter counts the cells of the
   level that are still not inhibited.
5. Decision. The top compares the level's fail count with its allowed-fail
   limit and returns the result. A level that passes is cleared from the
   active-level mask. The next sense request is issued only after this
   decision.
6. End of loop. After the last active level, the operation passes if no level
   is active and fails if the pulse count has reached the loop limit.
   Otherwise the arbiter registers the plane's next pump request from the
   final count, and the plane starts the next mask-out at once and continues
   with step 3.

The mask-out runs whether or not a pump has been granted, so the pump ramps
while the mask is driven. A new pass never reads the inhibit memory before the
last write-back of the previous pass has retired, because every pass starts
after a decision that follows that write-back.

Pumps
~~~~~

Two high-voltage pumps serve the four planes through ``ispp_pump_arbiter``.
Free pumps are granted round robin, starting after the plane granted last, and
a pump is held from its grant to the end of the plane's pulse. After the
plane's ``pump_release`` the arbiter drops ``pump_req`` for that pump on the
next edge. It grants the pump again only after the synchronized
``pump_ready`` has been seen low, so a plane pulses only on a ready that rose
after its own grant. A grant held by a plane whose ``op_busy`` is 0 is
withdrawn. The order of grants and the outcome of simultaneous requests are
given in the Interface specification, section Pumps.

Plane partition
---------------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Job
   * - ``ispp_page_loader``
     - Accepts the 512 cache words on valid/ready, writes them into the
       target memories with the bit mask and initializes the inhibit mask with
       erased cells and bad columns pre-inhibited.
   * - ``ispp_bad_column_map``
     - Holds ``BAD_COLUMNS`` entries in flip-flops, each a valid bit, an 8-bit
       page word and a 6-bit lane. For the current word it returns a 64-bit
       pre-inhibit vector, registered in two stages (entry match, then lane
       decode).
   * - ``ispp_verify_engine``
     - Updates the inhibit bits of 64 lanes per sense word for the level under
       verify. It prefetches target and inhibit words up to two words ahead of
       the sense stream and writes the new inhibit word back.
   * - ``ispp_fail_counter``
     - Counts, per level, the cells still not inhibited after the update, with
       a 64-bit population count in two stages and a 15-bit accumulator.
   * - ``ispp_step_ctrl``
     - Holds the pulse count, the DAC code, the active-level mask and the loop
       limit. It sequences the sense requests, verify passes, pump requests,
       mask-out passes and pulses.
   * - ``ispp_mbist_compare``
     - Registers the MBIST broadcast, drives the BIST pins of the four macros
       and keeps a sticky fail flag per macro.

Memories
~~~~~~~~

Each plane holds four SRAM macros. The target memory is split by lane half
rather than by page, so that the two target bits and the inhibit bit of a lane
sit in one vertical column of the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 15 27 28 30

   * - Instance
     - Macro (width x height)
     - Contents
     - Port use
   * - ``u_target_w``
     - RM_IHPSG13_1P_256x64_c2_bm_bist (784.48 x 118.78 um)
     - Lanes 0 to 31. Bit 2k is the lower-page bit and bit 2k+1 the upper-page
       bit of the macro's lane k.
     - Written by the page loader with the bit mask. Read by verify and by
       the mask-out.
   * - ``u_target_e``
     - Same
     - Lanes 32 to 63, same layout.
     - Same.
   * - ``u_inhibit_lo``
     - RM_IHPSG13_2P_256x32_c2_bm_bist (702.83 x 136.97 um)
     - Inhibit bits of lanes 0 to 31.
     - Port B reads (upper-page load, verify prefetch, mask-out). Port A
       writes (page load, verify write-back).
   * - ``u_inhibit_hi``
     - Same
     - Inhibit bits of lanes 32 to 63.
     - Same.

Every macro sits behind a wrapper, one per macro kind, and the macro inside
is ``u_sram`` (for example ``u_target_w/u_sram``). The wrapper ties
``A_DLY`` and ``B_DLY`` to 1 and ties each BIST clock pin to its own port's
clock. It also contains the read-data register, one flip-flop per DOUT bit
with no logic in between, so that read data is available two ``clk`` edges
after the address register. The macros' access time is 5.2 to 5.4 ns at the
slow corner, which leaves no room for logic before that register. The register
is placed at the macro pins, and the macro clock must arrive no later than the
clock of those flip-flops.

The target macros are never read and written in the same cycle, because
the page load and the verify and mask-out passes do not overlap. In the
inhibit macros the write-back of word w on port A meets a read of word w+1 or
w+2 on port B, never the same word.

Partition boundary
~~~~~~~~~~~~~~~~~~

The port list is fixed in the RTL of ``ispp_plane``. Every port is a ``clk``
port. Every output is driven straight from a flip-flop, and every input is
registered before any logic. The exceptions are ``rst_n``, ``test_mode`` and
``scan_en``, which are used directly, and ``pb_pulse`` and ``pb_sense_req``,
which pass through an AND with NOT ``test_mode`` after their port registers.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Ports
     - Edge
     - Behaviour
   * - ``pb_*``
     - south
     - The page-buffer ports of the top without the plane number, bit k of
       sense, cache and mask grouped together, ascending west to east.
   * - ``op_start``, ``op_dac_start``, ``op_dac_step``, ``op_loop_limit``,
       ``op_level_mask``, ``op_pulse_width``
     - north
     - One-cycle command with its parameters, valid in that cycle only.
       Ignored while the plane is busy or ``bist_en`` is 1.
   * - ``op_busy``, ``op_done``, ``op_pass``, ``op_pulse_count``,
       ``op_active_mask``
     - north
     - ``op_busy`` is 1 from the second cycle after ``op_start`` until the
       operation ends, and ``op_pulse_count``, ``op_active_mask`` and
       ``pump_dac`` take the new operation's values in that cycle.
       ``op_done`` is a one-cycle pulse at the end, and ``op_pass`` is
       valid from it until the next ``op_start``. The others are live
       status.
   * - ``op_count_valid``, ``op_fail_count``, ``op_count_level``,
       ``op_count_last``, ``op_count_others_failed``, ``op_count_limit``
     - north
     - Final count of a verify pass at E4 (see Verify pipeline), one cycle.
       ``op_count_others_failed`` is 1 when a level verified earlier in the
       same loop failed, and ``op_count_limit`` when the pulse count has
       reached ``LOOP_LIMIT`` (0 counts as 1).
   * - ``op_decision_valid``, ``op_decision_pass``
     - north
     - Pass decision from the top at E6, one cycle.
   * - ``pump_request``, ``pump_grant``, ``pump_ready``, ``pump_release``,
       ``pump_dac``
     - north
     - ``pump_request`` is a one-cycle pulse for the first request of an
       operation only. ``pump_grant`` is 1 while the plane holds a pump, and
       ``pump_ready`` is that pump's synchronized ready. ``pump_release`` is a
       one-cycle pulse after the pulse. ``pump_dac`` is the DAC code of the
       next pulse.
   * - ``cfg_bcm_write``, ``cfg_bcm_index``, ``cfg_bcm_wdata``,
       ``cfg_bcm_rdata``
     - north
     - Bad-column map access. The write data is {valid, word[7:0],
       lane[5:0]}. An entry is written only if the index is below
       ``BAD_COLUMNS`` and the plane is not busy. Read data is registered and
       valid two cycles after the index settles. A write in the cycle of
       ``op_start`` is used by that operation's page load.
   * - ``bist_*``
     - north
     - MBIST broadcast and the four fail flags (see MBIST).
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - north
     - Clock, synchronized reset and test controls.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - west, east
     - Scan chains, near the north end so that the chains hop across the
       channels.

Top logic
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Unit
     - Clock
     - Job
   * - ``ispp_ahb_regs``
     - hclk
     - AHB-Lite slave with the configuration, command, status, bad-column
       window, MBIST and interrupt registers.
   * - ``ispp_clk_bridge``
     - clk
     - Turns each ``hclk`` register write and command into a one-cycle
       ``clk`` strobe, using a flag that marks the ``clk`` edges that coincide
       with ``hclk`` edges. It holds each one-cycle ``clk`` event until an
       ``hclk`` edge samples it, and returns ``clk`` status to ``hclk``.
   * - ``ispp_start_ctrl``
     - clk
     - Decides every program and MBIST start, from AHB-Lite and from the TAP.
       It marks a plane busy in the cycle it issues the command, and a
       program start wins a tie with an MBIST start.
   * - ``ispp_pass_decision``
     - clk
     - Holds per plane the copies of the allowed-fail limits taken at command
       acceptance and registers the pass decision of every final count.
   * - ``ispp_pump_arbiter``
     - clk
     - Grants the two pumps to the four planes and drives ``pump_req``,
       ``pump_sel`` and ``pump_dac``.
   * - ``ispp_mbist_seq``
     - clk
     - Runs March C- on all 16 macros at once and collects the per-macro
       results.
   * - ``ispp_tap``
     - tck
     - IEEE 1149.1 TAP with BYPASS, IDCODE and the private MBIST and status
       instructions.

The register file takes the address of a read at the end of its address
phase and selects the read data from that registered address in the next
``hclk`` cycle, which is the read's wait state. The status registers of the
four planes sit along the whole strip, and the ``haddr`` budget leaves only
half an ``hclk`` cycle after the address phase, which is too short for the
decode and a read mux of that length.

Transfers between ``hclk`` and ``clk`` are timed synchronously and pass only
through ``ispp_clk_bridge``, so every partition port is a ``clk`` port and a
command or auto-increment acts exactly once. Synchronizers, clock gates
(sg13g2_slgcp_1) and the SRAMs sit behind wrapper modules.

Verify pipeline and budgets
---------------------------

A verify pass must fit in the array's 2 us verify window. At 7.5 ns this is
2,000 / 7.5 = 266.7, so 266 whole cycles. The loop from a plane's last sense
word to the top's decision and next pump request must take 8 cycles at most.
The pipeline below meets both. Edges count from the ``clk`` edge that
captures sense word 255 in the plane's port register.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Edge
     - Place
     - Step
   * - E0
     - plane, port band
     - Sense word captured in the port register.
   * - E1
     - plane, central band
     - New inhibit word and fail bits registered. Target and inhibit words were
       prefetched up to two words ahead.
   * - E2
     - plane
     - Inhibit write-back on port A of the 2P macros. First half of the
       population count.
   * - E3
     - plane
     - Population count.
   * - E4
     - plane, north edge
     - Fail count registered in the partition's output register, with
       ``op_count_valid`` and the level, last, others-failed and limit flags.
   * - E5
     - top, above the plane
     - Count and flags registered.
   * - E6
     - top
     - Pass decision registered (fail count at most the level's copied
       limit) and driven to the plane as ``op_decision_valid`` and
       ``op_decision_pass``.
   * - E7
     - top, east end
     - The arbiter registers the plane's request when ``op_count_last`` is 1,
       the level failed or ``op_count_others_failed`` is 1, and
       ``op_count_limit`` is 0. A free pump is granted and ``pump_req``
       registered on the same edge. On that edge the plane registers the
       decision and clears the level from its active-level mask if it passed.
       It then ends the operation, starts the next mask-out, or registers the
       next level's sense request three edges later (E10), as the Interface
       specification states.

When the page buffer sends without gaps, sense word 0 is captured 255 cycles
before sense word 255. The final count is registered four edges after E0, so a
pass takes 256 + 4 = 260 cycles from its first sense word to its final fail
count. This leaves 6 cycles of the 266-cycle window. The loop from E0 of sense
word 255 to the arbiter's request register at E7 is 7 cycles against the limit
of 8, which leaves one spare cycle. The loop ends at the request register and
does not depend on a free pump. A request that finds both pumps held waits for
a release, and that wait is bounded by the round-robin order.

Two rules keep a request tied to its own pass. The final count carries its
valid bit from E4 to E6, and the decision register is cleared when a pass
starts. A request is qualified only by the decision of its own pass.

The longest wires of the loop run from the E6 registers above planes 0 and 3
to the arbiter, which is placed midway between the outer planes' pump pins.
Each is about 2.7 mm long and must be crossed in one cycle, together with the
grant logic.

Floorplan
---------

The four partitions are placed in R0 in a row along the south edge of the
block, with 30 um channels between them, inside the specification's limit of
40 um. The top strip lies above them. No partition is mirrored, because
mirroring would reverse its bit order on the south edge. With partitions about
1,760 um wide the block is 4 x 1,760 + 3 x 30 = 7,130 um wide.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Band, south to north
     - Height
     - Contents
   * - Port band
     - about 70 um
     - Port registers and buffers for the 200 page-buffer signals, each under
       its pin.
   * - Row 1
     - 136.97 um
     - ``u_inhibit_lo`` (west) and ``u_inhibit_hi`` (east), flipped MX so
       that their pins face north. Gaps of about 90, 170 and 90 um at the
       west, middle and east carry the port signals north.
   * - Central band
     - the rest
     - The lane datapath, with lane k at the x of port bit k, the read
       registers along both macro rows, the page loader, fail counter,
       bad-column map, step controller and MBIST compare.
   * - Row 2
     - 118.78 um
     - ``u_target_w`` and ``u_target_e`` in R0, pins facing south. Gaps of
       about 60, 70 and 60 um carry the north-edge signals.

Both macro rows face the central band, where the read registers and the lane
datapath sit. The macros have their signal pins on one edge, south in R0, and
they are never rotated. Because the macros block Metal1 to Metal4 and the grid
over them uses Metal5 and TopMetal1, signals pass the macro rows through the
gaps.

The width follows from the target row. Two target macros and their gaps take
2 x 784.48 + 60 + 70 + 60 = 1,759 um, and two inhibit macros with theirs take
2 x 702.83 + 90 + 170 + 90 = 1,756 um, so the partition is about 1,760 um wide.
This gives a lane pitch of about 27.5 um at the south edge, so a lane's three
port bits, its column of the datapath and its macro bits lie almost on one
vertical line.

The height follows from the utilization of 52%, counted as cells and macros
over the core. The four macros cover
2 x 93,181 + 2 x 96,267 = 378,894 um². With the cell area A of the first
synthesis, the height is (A + 378,894 um²) / (0.52 x 1,760 um). The port band
and the two macro rows are fixed, so the central band takes whatever that
height leaves. The drawn outline of 1,760 x 780 um was a starting point. With
``BAD_COLUMNS`` at 36 the synthesized cells and scan flops take 224,853 um², so
the core is 1,759.2 x 661.5 um and the partition 1,768.8 x 669.1 um (run P6 in
the table of runs).

Top strip
~~~~~~~~~

The top strip is about 100 um high. Its height follows from the top logic's
cell area A at the same utilization over the width of the block, as
A / (0.52 x 7,130 um). For the top logic's 87,033 um² that is only 23 um,
which cannot carry the 214 nets that cross the strip between the partitions'
north edges and the arbiter. A strip of 90.72 um overflowed in global routing,
so the floorplan takes the larger of the two heights, 136.08 um, and the die
is 7,226.4 x 842.9 um (runs T1 and T2). Each plane's decision and status logic sits
above that plane. The AHB-Lite slave, the TAP and the MBIST sequencer sit in
the middle. The pump arbiter is fenced midway between plane 0's and plane 3's
pump pins (x = 4,365 to 4,605 um), so that no plane's request, grant or
decision crosses more than about 2.7 mm of strip. Its registers drive the pump
outputs, which cross the rest of the strip to the east edge through repeaters
every 500 um and leave through port buffers fenced beside the pump ports
(runs T11 and T12). The AHB-Lite, TAP, clock, reset and test ports are on the
north edge.

Layers
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Signal routing
     - Power grid
   * - Partition
     - Metal1 to Metal5
     - Metal1 rails, Metal5 straps over the cells and across the macros'
       Metal4 supply pins, TopMetal1 straps that are the partition's supply
       pins
   * - Top
     - Metal1 to TopMetal1
     - TopMetal2 and TopMetal1 mesh in the strip, TopMetal2 straps over the
       partitions, six taps per rail on TopMetal2 along the north edge

TopMetal2 carries power only. The TopMetal2 straps over the partitions tie the
partitions' TopMetal1 straps together sideways.

IR drop
~~~~~~~

Static IR drop must stay within 2% per rail at 1.25 times the peak load. The
peak load is the workload window in which all four planes verify with
write-back. The limit at the peak load itself is 2% / 1.25 = 1.6%. The drops
of the two levels add, so the limit is split as 1.0% for the top and 0.6%
for the partition.

Current enters only at the six taps on the north edge and travels south. The
top's run covers the path from the taps through the strip's mesh to the north
ends of the partitions' TopMetal1 pins. The partition's run is fed only at
those north ends, so it carries the whole south-going drop across the
partition height. If the partition's run were fed along the whole length of
its TopMetal1 pins, the south-going current would flow in straps that neither
run measures. The top takes the larger share because its taps and strip
carry the current of all four planes and of the top logic. The sum of the two
measured drops is checked against 1.6%.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Clock
     - Period
     - Source and use
   * - ``clk``
     - 7.5 ns
     - Main clock of the planes, the pass decision, the arbiter, the MBIST
       sequencer and the bridge.
   * - ``hclk``
     - 15 ns
     - ``clk`` divided by two outside the block, synchronous with ``clk``.
       Every rising edge coincides with a ``clk`` rising edge. AHB-Lite
       register file only.
   * - ``tck``
     - 50 ns
     - Asynchronous. TAP only.

In ``shift`` every clock has a period of 50 ns. ``hclk`` and ``tck`` exist in
the top only, and a partition has ``clk`` alone. Crossings between ``tck`` and
``clk`` use synchronizers and handshakes, and ``pump_ready`` is synchronized by
two ``clk`` flip-flops. These paths are bounded by a maximum delay of one
``clk`` period.

``clk`` enters at the middle of the north edge. The top's tree drives the top
strip and the ``clk`` pin of each partition, and it is balanced to each
partition's internal latency taken from the partition's timing view. Inside
a partition the tree reaches the port band, the central band and the twelve
macro clock pins. A 1P macro has ``A_CLK`` and ``A_BIST_CLK`` on one net, and
a 2P macro has the clock and BIST clock of port A on one net and those of port
B on another, so the twelve pins form six nets. The macro pins are early in
both ``func`` and ``mbist``, so that every DOUT arc is timed from the clock
that also runs MBIST. Leaves have a fanout of 8 at most. Clock gates are
sg13g2_slgcp_1 behind a wrapper, with ``scan_en`` as their test enable.

Resets
------

Each domain has its own reset: ``rst_n`` for ``clk``, ``hresetn`` for
``hclk`` and ``trst_n`` for ``tck``, all active low. A reset of one domain
leaves the other domains running. The edge-by-edge timing is given in the
Interface specification, section Clocks and resets.

The assertion of ``rst_n`` and of ``hresetn`` is sampled by three flip-flops
of its own domain before it acts. The crossings between ``hclk`` and ``clk``
are closed one edge before the domain is cleared, and the ``clk`` copy of the
bad-column entry number, which stays open so that a read in the first
``hclk`` cycle after the release selects the cleared entry, skips the three
``clk`` edges around the start of the ``hclk`` clear, so that no register on
the other side samples a value while it is being cleared. The flag that marks the
``clk`` domain in reset is a ``clk`` flip-flop, because the sampled reset is
itself synchronous to ``clk``, so it reaches ``hclk`` logic as a timed path
between the two synchronous clocks. A two-flip-flop synchronizer there would
hold the ERROR response for two ``hclk`` cycles after the domain leaves reset
and lose the first access.
``rst_n`` is released through the same three flip-flops, and the synchronized
reset drives the partitions' ``rst_n`` pins. ``hresetn`` is released at once,
because AHB-Lite releases it on an ``hclk`` edge, and its recovery and removal
are timed, so the first transfer after the release is accepted. ``test_mode``
bypasses the ``rst_n`` synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Reset
     - Clears
     - Leaves
   * - ``rst_n``
     - Every program operation and MBIST run, the planes with their
       bad-column maps, the copies of the allowed-fail limits, the arbiter.
       Both pumps start again in the state that waits for ``pump_ready`` low,
       and that low is trusted only after the synchronizer holds samples
       taken after the reset. Page-buffer and pump outputs are low.
     - The ``hclk`` registers. While the domain is in reset, an access to a
       ``clk``-held register gets ERROR and ``pbP_cache_ready`` is 0.
   * - ``hresetn``
     - The ``hclk`` registers. No transfer is accepted while it is low.
     - A running program, whose parameters and limits were copied at command
       acceptance.
   * - ``trst_n``
     - The TAP, which enters Test-Logic-Reset with IDCODE.
     - An MBIST run that the TAP started.

The copies of ``FAIL_LIMIT1`` to ``FAIL_LIMIT3`` in ``ispp_pass_decision`` are
taken per plane at command acceptance and cleared only by ``rst_n``.

Modes
-----

The modes differ only by case analysis and clock periods, and every mode of
the top defines all three clocks. The partition has the same modes without
``tap``.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 16 48

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - MBIST enable
     - Clocks and purpose
   * - ``func``
     - 0
     - 0
     - 0
     - Functional periods. Normal operation.
   * - ``shift``
     - 1
     - 1
     - not held
     - Every clock at 50 ns. Scan shift.
   * - ``capture``
     - 1
     - 0
     - not held
     - Functional periods. Scan capture at speed.
   * - ``mbist``
     - 0
     - 0
     - 1
     - Functional periods. The macros' BIST pins are timed at 133 MHz.
   * - ``tap``
     - 0
     - 0
     - not held
     - Functional periods. Times the TAP's data registers against the core
       while a test instruction is active.

Test
----

Scan
~~~~

The design has full scan with clock gating. Each level has eight chains whose
lengths are within 2% of each other, ordered by placement. Top chain k runs
from ``scan_in[k]`` through the top's segment k and then through chain k of
planes 0, 1, 2 and 3 to ``scan_out[k]``. Each segment ends in a negative-level
lockup latch (sg13g2_dllrq_1) at its level's scan output, and the top adds one
at every change of clock domain. The chains are inserted and stitched by the
flow. The RTL only declares the scan ports.

The partition's least setup in every functional mode is its scan output, not a
register path. In P13 at slow, ``scan_lockup_0/Q`` to ``scan_out[0]`` has
+0.138 ns in ``func`` and ``capture``, against +0.933 ns for the worst path
between registers. The lockup latch at the chain end is open while ``clk`` is
low, so it passes the last flop's value from the falling edge on, half a
period late, and scan ports take 40% of the period in every mode. That leaves
7.5 - 3.75 - 3.0 - 0.22 = 0.53 ns, plus the 0.19 ns by which the latch is
clocked ahead of the register that stands for the mean arrival, for the
latch's 0.43 ns and the port buffer's 0.15 ns. The top, where the same launch
and the route from plane 3 missed the budget (T5, -0.156 ns), retimes each
chain with a rising-edge flop beside its ``scan_out`` port (T10, +3.833 ns).
That fix does not belong in the partition. Its ``scan_out[k]`` feeds the next
partition's ``scan_in[k]``, and the partitions' ``clk`` pins are clocked at
different latencies (2.779 to 3.052 ns at slow and 1.260 to 1.322 ns at fast
in the flat check of P13 and T10). Because the latch launches each hop on the
falling edge, the hop's hold has half a period in hand, with a least of
+3.943 ns in ``func`` and +25.193 ns in ``shift`` at fast
(``u_plane0/scan_out[7]`` to ``u_plane1/scan_in[7]``, T10), and its setup
still has +0.917 ns in ``func`` at slow. A rising-edge flop would launch each hop on the edge that
captures it, so the hop's hold would rest on the clk-to-output and on the
latency difference between neighbouring partitions, and would have to be
closed again whenever the top's tree changes. It would also add four cycles to
every top chain, for a path that meets its budget already. The lockup latch
therefore stays at the partition's chain end, and the retiming flop only at
the top's ports.

While ``test_mode`` is 1, ``pump_req``, ``pbP_pulse`` and ``pbP_sense_req``
are forced to 0 after their port registers. Scan shift can load any pattern,
including ones in the registers behind ``pump_req`` and ``pump_dac``, and
without this gate it could hold a pump or a pulse on at DAC code 0xFF for
microseconds.

MBIST
~~~~~

``ispp_mbist_seq`` runs March C- on all 16 macros at once through their BIST
ports. You start it over AHB-Lite or the TAP. ``ispp_start_ctrl`` refuses the
start while any plane is busy, and the results are readable over both
interfaces (see the Interface specification, sections Registers and TAP).

March C- has six elements with 1 + 2 + 2 + 2 + 2 + 1 = 10 operations per
address, one operation per cycle, so the operations take 10 x 256 = 2,560
cycles. The rest of the budget of fewer than 3,000 cycles covers the idle
cycles around each change of ``BIST_EN`` and the read pipeline (broadcast
register, macro access and read register, compare).

The sequencer broadcasts each operation to the planes. Each plane registers
the whole broadcast in one stage, so the order of operations is kept, and
drives it to the BIST pins of its four macros. ``bist_data`` is copied to
every ``BIST_DIN`` bit and ``BIST_BM`` is all ones. The 2P macros are written
through port A and read through port B, as in function, and the other port's
``BIST_MEN`` is held at 0. When an operation reads with ``bist_check`` at 1,
the plane compares every bit of each macro's read data with that operation's
``bist_data`` and sets the macro's sticky fail flag on any mismatch.
``bist_clear`` clears the flags when a run starts.

The macro datasheet requires that ``BIST_EN`` changes only while ``MEN`` and
``BIST_MEN`` are low, and the sequencer adds an idle cycle on each side of
every change. While ``bist_en`` is 1, ``pb_cache_ready`` is 0 and
``op_start`` is ignored. The unused read of port A and write of port B of the
2P macros are neither used nor tested.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Level
     - First estimate (placed instances)
     - Ceiling (logic cells)
     - Logic cells
     - Placed instances
   * - ``ispp_plane``, each
     - 14,000
     - 28,000
     - 12,093
     - 17,851
   * - ``stomp_ispp`` top logic
     - 13,000
     - 26,000
     - 3,759
     - 9,209
   * - Whole die
     - 69,000
     - --
     - 52,131
     - 80,613

The measured sizes are those of the signed-off layouts (runs P13 and T10), and
they replace the first estimates as the plan. The ceiling is the cell limit
of sign-off at each level. Logic cells exclude the buffers that ABC inserts
and tie cells. Placed instances are every placed cell but fill, so they
include the clock trees, repair and hold buffers, tie cells and antenna
diodes.

The bad-column map is the one size that can be tuned. ``BAD_COLUMNS`` may be
32 to 128 and starts at 64. Each entry adds 15 flip-flops and an 8-bit word
comparator. At 64 entries the partition placed 19,425 instances, so
``BAD_COLUMNS`` is 36, which placed 13,745 before the clock tree and came
nearest the estimate. The routed partition has 17,851 placed instances, 28%
over the estimate, because the clock tree, hold repair (1,139 buffers), port
buffers, tie cells and the repairs for the extracted wire loads were not in
it. The top logic synthesizes to 3,759 logic cells, 71% under its estimate,
and places 9,209 instances once its port buffers, the antenna diodes at
every partition pin, its clock trees and hold repair are added. The whole
die places 80,613 instances, 17% over the first estimate of 69,000. No
function was added or removed to move these figures.
