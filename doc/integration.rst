Integration notes
=================

Stomp-ISPP is a hard block for the four-plane MLC NAND die. You place it with
its south edge along the page buffers of the four planes and its east edge
toward the high-voltage pumps in the die's corner. Plane 0 is at the west.
Inside, four copies of the ``ispp_plane`` partition sit in a row along the
south edge, each above its own page buffer, and a strip of top logic lies
above them. The port behaviour is given in the Interface specification and
the design in the Stomp-ISPP specification.

Placement and layers
--------------------

Place the block in R0. Mirroring it would reverse the bit order of the
page-buffer pins and the order of the planes.

The block routes signals on Metal1 to TopMetal1 and uses TopMetal2 for its own
power mesh, which covers the whole outline. Its abstract view is written with
the occupied layers bloated, so every layer from Metal1 to TopMetal2 is
blocked over the whole outline and the die routes nothing across the block.
Wires reach the pins from outside the edges. Inside a partition, signals stay
on Metal1 to Metal5 and TopMetal1 carries the partition's supply pins, which
the top's grid lands on from the north.

Pins
----

Every pin sits on the outline of its edge. The exact position of each pin is
in the pin-order file of each level (``build/handoff/NAME_pins.tsv``), which
``make handoff`` writes from the final layout and checks against the
page-buffer rule below. Its columns are given in the Hand-off views document,
section Pin order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
   * - South
     - Metal2
     - The 200 page-buffer pins of each plane, directly below the matching
       pin of that plane's partition. Planes 0 to 3 from west to east.
   * - East
     - Metal3
     - ``pump_ready``, ``pump_req``, ``pump_sel`` and ``pump_dac``, bit 0
       first, from north to south beside the top strip, 2.52 um apart.
   * - North
     - Metal2
     - From west to east: ``hclk``, ``hresetn``, ``hsel``, ``haddr``,
       ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hready``,
       ``hwdata``, ``hrdata``, ``hreadyout``, ``hresp`` and ``irq``, each bus
       bit 0 first, then ``clk`` at the middle of the edge, then ``rst_n``,
       ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``,
       ``test_mode`` and ``scan_en``, and near the east end ``scan_in[7:0]``
       and ``scan_out[7:0]``, bit 0 first. The pitch is 4.8 um.

The page-buffer pins follow the page buffers' column order. Bit ``k`` of
``pbP_sense_data``, ``pbP_cache_data`` and ``pbP_mask_data`` form one group of
three pins, 2.4 um apart and in that order from west to east, centred on
lane ``k`` of the partition. The groups ascend from lane 0 at the west to lane
63 at the east, at a pitch of 1/64 of the partition's core width (about
27.5 um). The eight control pins of the plane sit at the middle of the
partition, between lanes 31 and 32, 2.4 um apart: ``pbP_sense_valid``,
``pbP_cache_valid``, ``pbP_cache_ready``, ``pbP_mask_valid``,
``pbP_sense_req``, ``pbP_sense_level[0]``, ``pbP_sense_level[1]`` and
``pbP_pulse``. The page buffer's column ``k`` therefore meets its three bits
of lane ``k`` almost on one vertical line.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and relation at the pins
   * - ``clk``
     - 7.5 ns
     - The die's main clock. Enters at the middle of the north edge.
   * - ``hclk``
     - 15 ns
     - Divided by two from the source of ``clk``, outside the block. Every
       rising edge must meet a rising edge of ``clk`` at the pins.
   * - ``tck``
     - 50 ns
     - Asynchronous to the other two.

The constraints create ``clk`` and ``hclk`` on their pins with a rising edge at
0 and time every path between them as a single-cycle path of 7.5 ns. The block
delays its own ``hclk`` root until the two arrive together at the crossing
registers, so deliver both with their rising edges aligned at the pins. Either
phase of the division can be used, because the block tracks the phase of
``hclk`` on ``clk``. Keep ``hclk`` running whenever ``clk`` runs, since
``clk`` events are passed to the register file on ``hclk`` edges.

Port budgets count from the mean clock arrival at the block's registers. The
Liberty views include the block's clock insertion delay and leave out the
clock ports' driving cells and source latency, so the die's clock tree is
timed into them.

Resets
------

Each clock domain has its own reset, and a reset of one domain leaves the
others running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
   * - ``rst_n``
     - ``clk``
     - Any time, for at least four ``clk`` cycles with ``clk`` running
     - Any time. The domain leaves reset on the third rising ``clk`` edge.
   * - ``hresetn``
     - ``hclk``
     - Any time, low at four rising ``hclk`` edges at least, and once risen
       high at three rising ``hclk`` edges at least before it falls again
     - On a rising ``hclk`` edge, as AHB-Lite requires. Its recovery and
       removal are timed.
   * - ``trst_n``
     - ``tck``
     - Any time
     - With ``tms`` at 1 or with ``tck`` stopped

Start ``clk`` and ``hclk`` with all three resets low. Release ``rst_n`` first
and then ``hresetn``. Until the ``clk`` domain has left reset
(``RESET_STATUS[0]`` is 0), an access to a ``clk``-held register gets an ERROR
response. ``trst_n`` can be released at any point. With ``test_mode`` at 1,
``rst_n`` resets the ``clk`` domain directly, without its synchronizer.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, and six taps per rail on
TopMetal2. The taps are placed in pairs at the odd twelfths of the block's
width, with the ``VSS`` tap west of the ``VDD`` tap and 5 um between them.
Every tap is 20 um wide and reaches the north edge, so you can run each of
the die's TopMetal2 feeds straight south onto its tap without crossing the
other rail. A ``VSS`` tap spans y = 813.16 um to the edge at 842.94 um and a
``VDD`` tap y = 828.16 um to the edge.

.. list-table::
   :header-rows: 1

   * - Pair at
     - Centre x (um)
     - ``VSS`` tap x (um)
     - ``VDD`` tap x (um)
   * - 1/12
     - 602.2
     - 579.7 to 599.7
     - 604.7 to 624.7
   * - 3/12
     - 1,806.6
     - 1,784.1 to 1,804.1
     - 1,809.1 to 1,829.1
   * - 5/12
     - 3,011.0
     - 2,988.5 to 3,008.5
     - 3,013.5 to 3,033.5
   * - 7/12
     - 4,215.4
     - 4,192.9 to 4,212.9
     - 4,217.9 to 4,237.9
   * - 9/12
     - 5,419.8
     - 5,397.3 to 5,417.3
     - 5,422.3 to 5,442.3
   * - 11/12
     - 6,624.2
     - 6,601.7 to 6,621.7
     - 6,626.7 to 6,646.7

Inside the block, each ``VSS`` tap rises from the northernmost ``VSS`` strap
of the TopMetal2 mesh through a 30 um gap in the ``VDD`` strap north of it,
and each ``VDD`` tap rises from that ``VDD`` strap just east of the gap. The
taps are the block's only supply pins. The abstract view leaves TopMetal2
open over each tap and 2 um beside its west, east and south sides, and
blocks the rest of the outline. ``make signoff`` checks the taps and these
openings on the final layout and its abstract (step ``power_taps``).

Note that the layout of release 1.0 (run T10) has the earlier taps, which
this check fails. There both taps of a pair sit at the same x on the
northernmost mesh pair, the ``VDD`` tap north of the ``VSS`` tap, neither
reaches the edge, and the abstract blocks TopMetal2 over both. The taps above
were first routed and signed off in run T13, whose grid, IR, DRC and LVS
checks passed with them (``VDD`` 0.556% and ``VSS`` 0.390% at 206.7 mW).

The specification limits the static IR drop to 2% per rail at 1.25 times the
peak load, which is 1.6% at the peak load itself. The peak load is the
window in which all four planes verify with write-back. The block takes the
whole 1.6% from its taps to its cells, split as 1.0% for the top and 0.6% for
the partitions. Its runs feed each tap as an ideal source 1 um inside the
north edge, so any drop in the die's grid up to the taps must be budgeted by
the die on top of this.

Fill and density
----------------

Both levels are delivered without metal or active fill. The hand-off GDS of
the partition and of the top (release 1.0) hold no shape on the kit's filler
layers (datatype 22 of Activ, GatPoly, Metal1 to Metal5, TopMetal1 and
TopMetal2) and no nofill marker (datatype 23), as a count of their shapes by
layer showed. Your die's fill must therefore bring the block's area within
the kit's density rules as well as the rest of the die. The abstract view
blocks every layer over the whole outline, so run the fill on the merged GDS
and not on the abstract.

Density was not checked at either level. Sign-off DRC ran the kit's main
KLayout deck in three passes (back end, front end and wells). The top's
release run checked 862 rules, the kit's extra rules among them. The
partition's release run checked 590, because a release of over 10,000 cells
leaves the extra rules out, and the recorded run before it ran them on the
same GDS. The main deck does not contain the kit's density runset, and the
sign-off configuration does not ask for it, so every sign-off report notes
that density was not checked. The main deck's filler spacing rules did run,
on a layout without fill. The block's own density on each layer was not
measured.

Your fill must reach the limits below, taken from the kit's KLayout DRC
density runset with the values of the kit's DRC rule table. The rule names
and sections (5.6, 5.9, 5.16 to 5.18, 5.22 and 5.25 of the kit's layout
rules) are those that the runset gives. Densities count drawn shapes and
filler together, less metal slits. The windows are 800 x 800 um, stepped by
400 um from the chip's lower-left corner, with a last row and column flush
with its top and right edges.

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the whole chip
     - In every window
     - Rules
   * - Activ
     - 35% to 55%
     - 25% to 65%
     - AFil.g, AFil.g1, AFil.g2, AFil.g3
   * - GatPoly
     - at least 15%
     - no rule
     - GFil.g
   * - Metal1 to Metal5, each
     - 35% to 60%
     - 25% to 75%
     - M1.j, M1.k, Mn.j, Mn.k, M1Fil.h to M5Fil.k
   * - TopMetal1, TopMetal2, each
     - 25% to 70%
     - no rule
     - TM1.c, TM1.d, TM2.c, TM2.d

The block is 7,226.40 x 842.94 um, so many windows fall almost wholly on
it, and those are met only by fill that you place inside its outline.

Keep fill out of the 16 SRAM macros on every layer. They are the instances
of ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and ``RM_IHPSG13_2P_256x32_c2_bm_bist``,
four in each partition. Sign-off DRC and LVS took their layouts as black
boxes, checking their pins and the spacing to their metal but not their
inside.

The block's TopMetal1 straps and its TopMetal2 mesh and taps carry ``VDD`` and
``VSS`` over the whole outline. Fill on these two layers must float and keep
the kit's filler spacing to drawn metal (TM1Fil.c and TM2Fil.c, 3 um), so that
no fill shape touches a strap or bridges two of them.

Fill adds capacitance to every net beside it. The delivered SPEF is the
extraction of the layout without fill, so extract the filled layout again and
recheck timing at both corners. The margins are small. Run T10 (release
1.0) gave top setup +0.120 ns at slow and hold +0.121 ns at fast, and the
flat check on the netlists of P13 and T10 gave setup +0.101 ns and hold
+0.073 ns. Run T23 (the current layout, not yet released) gave top setup
+0.255 ns and hold +0.124 ns, and flat setup +0.236 ns and hold +0.073 ns
(+0.018 ns and +0.049 ns with the kit's ``libs.ref`` Liberty).

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - Function and MBIST
     - 0
     - 0
     - Functional periods
   * - Scan shift
     - 1
     - 1
     - All three at 50 ns, on one cycle
   * - Scan capture
     - 1
     - 0
     - Functional periods

While ``test_mode`` is 1, ``pump_req``, every ``pbP_pulse`` and every
``pbP_sense_req`` are held at 0, so scan never starts a pump, a pulse or a
sense operation. The other outputs follow the scan data, so the page buffers
and pumps must not act on them while ``test_mode`` is 1. Keep ``rst_n``,
``hresetn`` and ``trst_n`` high during shift and capture, because they clear
the scan flip-flops directly.

Scan
~~~~

There are eight chains. Chain ``k`` runs from ``scan_in[k]`` through the top's
segment ``k`` and chain ``k`` of planes 0, 1, 2 and 3 to ``scan_out[k]``. The
hand-off scan definition of each level (``build/handoff/NAME_scan.txt``)
gives every chain's length, its cells in order, the clocks it crosses and the
value at which each test input is held in shift and capture. To load a chain,
hold ``test_mode`` and ``scan_en`` at 1 and give as many shift cycles as the
chain's length. Capture with ``scan_en`` at 0 at the functional periods.

MBIST
~~~~~

MBIST runs in function (``test_mode`` at 0) at 133 MHz, with the ``clk``
domain out of reset and no program operation running. It takes fewer than
3,000 ``clk`` cycles, which is 22.5 us or 450 ``tck`` cycles at 20 MHz. The
bench measures the run as ``bench_mbist_cycles``, and the README's table of
targets and results gives the figure.

.. list-table::
   :header-rows: 1

   * - Step
     - Over AHB-Lite
     - Over the TAP, counted from Run-Test/Idle
   * - Start
     - Write 0x100 to ``COMMAND``.
     - Load instruction 1000 (10 ``tck`` cycles), then shift 1 into the
       start register and pass Update-DR (6 cycles).
   * - Wait
     - Wait for ``irq`` with ``IRQ_ENABLE[4]`` at 1, or read
       ``MBIST_STATUS`` until bit 16 is 1.
     - Wait 450 ``tck`` cycles, then read MBIST_RESULT until bit 16 is 1.
   * - Read
     - ``MBIST_STATUS[15:0]``, 0 for a pass. ``STATUS[10]`` is 1 for a pass.
     - Load instruction 1001 (10 cycles) and shift the 18-bit result
       (23 cycles). Bits [15:0] are 0 for a pass.

A start that is refused, because a plane is busy or a run is under way, sets
``IRQ_STATUS[5]`` and has no other effect. Fail bit ``4P + m`` belongs to
macro ``m`` of plane ``P``, as listed in the Interface specification, section
MBIST.

Hand-off
--------

``make handoff`` writes the views of both levels (GDS, netlist, LEF, Liberty
and SPEF of each corner, SDC of each mode, scan definition and pin order) into
``build/handoff`` from the final databases, and lists them with their
checksums in a manifest. The Hand-off views document gives each file and how
it is made. It never rebuilds a level, so build the final databases first::

   make ispp_plane-final ispp_plane-views stomp_ispp-final
   make handoff

To rebuild everything from a clean checkout, run ``make signoff``, which
takes every level to GDS, writes the hand-off views, runs the sign-off of
each level and the project's own checks, and takes hours (10,702 s at
``THREADS=8`` on 15 cores). ``make signoff RELEASE=1`` then judges the same
databases under the signoff command's release bars.

Open items
----------

Release 1.0 is the layout of runs P13 and T10, which passed the release
bars at both levels. The block is timed at sign-off with the flow
platform's copy of the kit's standard-cell Liberty (revision 0.1.3). With
the kit's own ``libs.ref`` Liberty (revision 0.1.4, wider pin capacitance
ranges), the arbiter's path from ``u_plane0/pump_request`` to
``u_pump_arbiter/pump_dac[8]`` misses setup at slow by 0.072 ns at the top
and 0.117 ns flat: time the die with the first, or leave that margin. In T23 the same arbiter path keeps +0.018 ns flat with the kit's Liberty.

Note that release 1.0's layout has the earlier supply taps (section Supply),
the three clock-boundary faults of review rows C1 to C3, and two TopMetal2
supply straps along the port strip 2 um apart, which break the kit's rule
TM2.bR (5 um beside TopMetal2 wider than 5 um over a run of more than
50 um). Release 1.1's layout (run T20, commit db6784b) was never released
and has the same faults. The current layout, runs P18 and T23 (built at
commit a37be6d), has the new taps, the pump arbiter midway along the strip,
the clock balanced in the ECO stage, the fixed RTL and the port strip's
straps 5 um apart, and passed both levels' whole sign-off runs
and every project check, but has not yet been judged under the release
bars; use its hand-off views only once that run has passed. The README lists each open item with its figure
(section Closed and open), and its table of targets and results gives the
measured figures that this document leaves out, among them the scan chain
lengths, the MBIST cycle count, the IR drop of each level and the worst
setup and hold slack.
