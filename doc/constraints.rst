Timing constraints
==================

Stomp-ISPP is timed in five modes at the top and four in the plane
partition. The modes share their clocks, margins and port budgets and differ
only by case analysis and clock periods, so each level has one shared file
and one small file per mode:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode files
     - Shared files
   * - ``stomp_ispp``
     - ``flow/stomp_ispp/{func,shift,capture,mbist,tap}.sdc``
     - ``interface.sdc`` (margins and budgets), ``crossings.sdc`` (``tck``
       crossings, not read in shift)
   * - ``ispp_plane``
     - ``flow/ispp_plane/{func,shift,capture,mbist}.sdc``
     - ``interface.sdc``

A mode file creates the clocks, sets the case analysis and then reads the
shared files from its own folder. You read a mode file alone (``read_sdc
flow/ispp_plane/func.sdc``) and need nothing else on the path. Port delays
count from the mean clock arrival at the registers, through
``at_mean_arrival`` from the sign-off tool's ``sdc.tcl``. Before the clock
tree is built this is the plain ``-clock`` option. After it, set
``::clock_tree_built`` to 1 and read the mode file again, so that every port
delay takes a reference pin at the mean arrival.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``hclk``
     - ``tck``
     - ``test_mode``
     - ``scan_en``
     - MBIST enable
   * - ``func``
     - 7.5 ns
     - 15 ns
     - 50 ns
     - 0
     - 0
     - 0
   * - ``capture``
     - 7.5 ns
     - 15 ns
     - 50 ns
     - 1
     - 0
     - free
   * - ``mbist``
     - 7.5 ns
     - 15 ns
     - 50 ns
     - 0
     - 0
     - 1
   * - ``tap`` (top only)
     - 7.5 ns
     - 15 ns
     - 50 ns
     - 0
     - 0
     - free
   * - ``shift``
     - 50 ns
     - 50 ns
     - 50 ns
     - 1
     - 1
     - free

The plane has only ``clk``. Its MBIST enable is the input port ``bist_en``.
At the top the MBIST enable is the register ``bist_enable`` in
``u_mbist_seq``, which drives the sequencer's ``bist_en`` output. Synthesis
names the flip-flop after that output, so the case analysis is set on the
``Q`` pin of ``u_mbist_seq/bist_en*``. It names a leaf pin because sign-off
reads the layout flat. The enable is left free in ``tap`` because a TAP
instruction can start MBIST while the TAP's data registers are read.

``hclk`` is ``clk`` divided by two outside the block. Both are created on
their ports with a rising edge at 0, so the rising edges of ``hclk`` fall on
every other ``clk`` edge and every path between them is a single-cycle path
of 7.5 ns. The crossing check knows them as related clocks. ``tck`` is
asynchronous in every mode but ``shift``. In ``shift`` the tester runs all
three clocks on one 50 ns cycle, so the chains are timed across domains with
their hold checks, and the ``tck`` exceptions are not read.

Every mode applies the same margins:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Clock uncertainty
     - 0.22 ns setup, 0.05 ns hold, on every clock
   * - On-chip variation
     - 0.95 early and 1.05 late, on cell and net delays
   * - Input drivers
     - sg13g2_buf_8 on clocks, sg13g2_buf_2 on every other input
   * - Output load
     - 20 fF

Top port budgets
----------------

These are the specification's. A budget is the delay outside the block, so
the logic inside gets the clock period less the budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``pbP_sense_*``, ``pbP_cache_data``, ``pbP_cache_valid``
     - ``clk``
     - 3.4 ns
     -
   * - ``pbP_cache_ready``, ``pbP_mask_*``, ``pbP_sense_req``,
       ``pbP_sense_level``, ``pbP_pulse``
     - ``clk``
     -
     - 3.0 ns
   * - ``pump_req``, ``pump_sel``, ``pump_dac``
     - ``clk``
     -
     - 4.1 ns
   * - AHB-Lite, ``hresetn`` included
     - ``hclk``
     - 7.5 ns
     - 7.5 ns
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - ``tck``
     - 20 ns
     - 20 ns
   * - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``
     - ``clk``
     - 40% of the period
     - 40% of the period
   * - ``rst_n``, ``trst_n``, ``pump_ready``
     - none
     - at most 7.5 ns to the first register
     -

In ``shift`` every port takes 40% of its clock's period, which is 20 ns.
``hresetn`` is timed as an ``hclk`` input, with recovery and removal at its
registers, because AHB-Lite releases it on an ``hclk`` edge.

Plane port budgets
------------------

The plane's budgets are derived from the top's and from the verify loop. The
plane is timed alone, with the top reduced to a port delay, so each budget
below is the share of a cycle that the top keeps for itself.

Page-buffer ports pass from the top's pins through a port buffer and a short
wire to the plane's pins on the south edge, with no register in the top.
The plane therefore gets the top's budget less an allowance of 0.4 ns, which
covers the top's port buffer, its wire and any difference between the top's
mean clock arrival and the plane's.

.. list-table::
   :header-rows: 1

   * - Path
     - Top's budget
     - Allowance
     - Plane's budget
     - Time inside the plane
   * - ``pb_`` input to its port register
     - 3.4 ns
     - 0.4 ns
     - 3.8 ns
     - 3.7 ns
   * - port register to ``pb_`` output
     - 3.0 ns
     - 0.4 ns
     - 3.4 ns
     - 4.1 ns

The ``op_``, ``cfg_``, ``pump_`` and ``bist_`` ports on the north edge are
flip-flop to flip-flop across the boundary. Every plane output comes straight
from a register (the fail count register at E4, for example) and every plane
input is registered before any logic. The top side is registered in the same
way, so each crossing of the boundary is exactly one ``clk`` cycle of the
loop:

.. list-table::
   :header-rows: 1

   * - Edges
     - Crossing
     - Ports
   * - E4 to E5
     - plane's fail count register to the top's count register
     - ``op_count_valid``, ``op_fail_count``, ``op_count_*``
   * - E6 to E7
     - top's decision register to the plane's decision register
     - ``op_decision_valid``, ``op_decision_pass``
   * - any edge
     - plane's ``pump_request``, ``pump_release`` and ``pump_dac`` to the
       arbiter, and its ``pump_grant`` and ``pump_ready`` back
     - ``pump_*``

The cycle is split as 3.0 ns for the plane and 4.5 ns for the top, in both
directions. The plane's side is short, because its registers sit at the
north edge under their pins. The top's side carries the long wires, because the arbiter
sits at the east end of the strip, about 6.2 mm from the pins of plane 0, and
the bridge and MBIST sequencer sit in the middle. At an allowance of 0.25 ns
per mm for a buffered route on the top's upper metals, that wire takes about
1.6 ns, which leaves the top about 2 ns for its clock-to-output, setup and
margins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Plane input delay
     - Plane output delay
     - Time inside the plane
   * - ``op_``, ``cfg_``, ``pump_``, ``bist_``
     - 4.5 ns
     - 4.5 ns
     - 3.0 ns
   * - ``rst_n``
     - 3.0 ns
     -
     - 4.5 ns
   * - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``
     - 40% of the period
     - 40% of the period
     - 60% of the period
   * - every port in ``shift``
     - 20 ns
     - 20 ns
     - 30 ns

The plane's ``rst_n`` comes from the top's reset synchronizer, so it is a
synchronous input whose release is timed by recovery and removal. The plane
gets the larger share, 4.5 ns, because its reset tree reaches every register
of the partition (2,667 in the first synthesis), while the top drives only
four plane pins and its own registers. With 4.0 ns the placed plane missed
recovery by 11 ps before timing repair (slow corner, placement parasitics,
ideal clock), and with 4.5 ns it has 0.49 ns to spare. Every hold budget
(the ``-min`` delay) is 0 ns at both levels, so neither level relies on the
other's wire for hold.

Exceptions
----------

The constraints hold no multicycle path and no false path inside one clock.
The exceptions are these:

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - Case analysis on ``test_mode``, ``scan_en`` and the MBIST enable
     - every mode, values as in the mode table
     - The modes are defined by these controls, which the tester or the
       MBIST sequencer holds static while the mode is timed.
   * - ``set_max_delay 7.5 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_n``, ``trst_n`` and
       ``pump_ready``
     - every mode (top)
     - These inputs are asynchronous. Each is sampled by a synchronizer or
       acts as an asynchronous reset, so only its delay to the first
       register is bounded, to one ``clk`` period.
   * - ``set_max_delay 7.5 -ignore_clock_latency`` and
       ``set_false_path -hold`` between ``tck`` and ``clk``, both ways
     - ``func``, ``capture``, ``mbist``, ``tap`` (top)
     - ``tck`` is asynchronous. Every path from it ends in a synchronizer
       or in a handshake word that is held until the synchronized strobe
       samples it, so the delay is bounded to one ``clk`` period and hold
       is not meaningful.
   * - ``set_false_path -hold`` from ``tck`` to the D pin of the TAP status
       request's first ``clk`` synchronizer stage
       (``shift_exceptions.sdc``)
     - ``shift`` (top)
     - Shift times ``tck`` and ``clk`` together and holds ``scan_en`` at 1,
       so that stage, a scan flop on a chain, takes its scan input and never
       its D pin. Its D pin's hold check compares the TAP's ``tck`` tree
       with the top's register tree, 5.5 ns later at slow. Setup at the
       shift period stays timed. Sign-off's shift mode and the hand-off read
       the file after ``shift.sdc``; no flow stage reads either.

Clock-domain crossings
----------------------

The crossing check reads these schemes from the top's sign-off
configuration:

.. list-table::
   :header-rows: 1

   * - From
     - Scheme
     - Modes
     - Structure
   * - ``rst_n``
     - synchroniser
     - ``func``, ``mbist``, ``tap``
     - three plain ``clk`` flip-flops, the last of which is the ``clk``
       domain's reset
   * - ``rst_n``
     - other
     - ``capture``, ``shift``
     - ``test_mode`` bypasses the synchronizer, so the tester drives the
       reset directly
   * - ``pump_ready``
     - synchroniser
     - every mode
     - two ``clk`` flip-flops in the arbiter
   * - ``u_start_ctrl.tap_acknowledge``
     - synchroniser
     - every mode
     - two ``tck`` flip-flops in the TAP
   * - ``u_tap.mbist_request``
     - synchroniser
     - every mode
     - two ``clk`` flip-flops in the start control, and the request is held
       until its acknowledge returns
   * - ``u_tap.status_request``, ``u_tap.status_acknowledge``
     - synchroniser
     - every mode
     - the status word's handshake: two ``clk`` flip-flops for the TAP's
       request, two ``tck`` flip-flops for the ``clk`` acknowledge
   * - ``u_tap.status_snapshot``
     - qualified
     - every mode
     - copied into ``u_tap.status_word`` only once the synchronized
       acknowledge equals the request; ``clk`` changes the snapshot only on
       the edge that changes the acknowledge
   * - ``trst_n``
     - other
     - every mode
     - clears the TAP asynchronously and must be released with ``tms`` at 1

``trst_n`` reaches every TAP register but the status handshake's directly.
Its release is safe only because Test-Logic-Reset with ``tms`` at 1 holds
every TAP register, so you must release ``trst_n`` with ``tms`` at 1 (or with
``tck`` stopped). The status handshake has no reset: Test-Logic-Reset sets its
request to 0 on ``tck`` edges, so the request never changes between edges.

``hclk`` and ``clk`` need no entry because they are related and timed
together. Outputs of the planes become ``clk`` signals once the plane's
timing view is read, so they need no entry either. The plane has no
asynchronous input and no crossing.
