Hand-off views
==============

Stomp-ISPP goes to chip integration as two hardened levels: the plane
partition ``ispp_plane``, and the top ``stomp_ispp``, which places the
partition four times and contains its layout. ``make handoff`` writes the
views of both levels into one folder, ``build/handoff`` (set ``HANDOFF`` to
write elsewhere). Every view is made from a level's final database in
``build/ispp_plane`` or ``build/stomp_ispp`` and is stamped by content, so
``make handoff`` never rebuilds a level and stops with ``stamp: ... is
missing`` when a database or view is not there. You build the levels first::

   make ispp_plane-final ispp_plane-views stomp_ispp-final
   make handoff

In a full sign-off run the hand-off therefore comes after the two builds.
``make handoff-ispp_plane`` and ``make handoff-stomp_ispp`` write one level
without the file list.

Views
-----

``NAME`` is ``ispp_plane`` or ``stomp_ispp``.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - File
     - Contents
     - Written by
   * - ``NAME.gds``
     - Layout. The top's contains the partitions, the SRAM macros and the
       standard cells.
     - copy of ``final.gds``
   * - ``NAME.v``
     - Final netlist
     - copy of ``final.v``
   * - ``NAME.lef``
     - Abstract
     - ``flow/lib/views.tcl`` (partition), ``flow/lib/handoff_views.tcl``
       (top)
   * - ``NAME_slow.lib``, ``_typ``, ``_fast``
     - Timing model of each corner
     - as the abstract
   * - ``NAME_slow.spef``, ``_typ``, ``_fast``
     - Parasitics of each corner
     - ``flow/lib/handoff_spef.tcl``
   * - ``NAME_MODE.sdc``
     - Constraints of each mode, resolved
     - ``flow/lib/handoff_sdc.tcl``
   * - ``NAME_scan.txt``
     - Scan chains and test settings
     - ``flow/lib/handoff_scan.tcl``
   * - ``NAME_pins.tsv``
     - Pin order
     - ``flow/lib/handoff_pins.tcl``
   * - ``manifest.tsv``
     - Every view above with its size and sha256, the commit and the state
       of the working tree
     - ``scripts/handoff_manifest.py``

The partition's modes are ``func``, ``shift``, ``capture`` and ``mbist``,
and the top adds ``tap``. Logs and stamps go to ``build/handoff/work``,
which is no part of the hand-off.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM macros
     - Wire capacitance
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.12
   * - typ
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - 1.0
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88

The SPEF of a corner is the kit's nominal extraction with its coupling and
ground capacitance scaled by the factor above, as ``flow/lib/extract.tcl``
does for sign-off.

Each timing model is written in a session of its own, with only that
corner's cells loaded, because the timing model writer gives every view the
slow clock-to-output when several corners are loaded. The top's models are
written in ``func`` on the partition's hand-off model of the same corner and
the top's SPEF of that corner, with the clock source latency at 0 and
without driving cells on ``clk``, ``hclk`` and ``tck``, which the chip's own
clock tree drives. After the models of a level are written,
``checks/liberty_corners.py`` fails unless every clock-to-output arc is
slower at slow than at typ, and slower at typ than at fast.

Constraints
-----------

Each mode's SDC is written by OpenSTA's ``write_sdc`` after the mode file in
``flow/NAME/`` has been read on the final layout, with both the slow and the
fast corner loaded, their SPEF annotated and ``::clock_tree_built`` set. The
written file holds every clock, case analysis, budget and exception as
resolved values and needs none of this repository's Tcl. Clocks are
propagated, and every port delay takes ``-reference_pin`` on the register
clock pin nearest the mean clock arrival, so that the budgets count from the
mean arrival in any timer that annotates the same layout. The separate cell
and net derates of the mode files are written as one derate per side, which
covers both.

Make reads each written SDC back with ``checks/sdc_readback.py``: a bare
OpenSTA session reads the slow models and the hand-off netlist, then the SDC,
and the check fails on any warning or error while the SDC is read (an object
that matches nothing is a warning), on a mode with no clock, and on a file
that sources other Tcl. You can run it on any SDC::

   python3 checks/sdc_readback.py --design ispp_plane --netlist build/handoff/ispp_plane.v \
     --liberty CELLS.lib --liberty MACRO.lib ... build/handoff/ispp_plane_func.sdc

Scan chains
-----------

``NAME_scan.txt`` is traced from ``final.odb``. The trace starts at each
``scan_out[k]`` and follows the chain back through ``SCD`` and ``Q`` of the
scan flops, ``D`` and ``Q`` of retiming flops and lockup latches, buffers and
delay cells, and the partitions' own scan ports, to ``scan_in[k]``. Each cell's clock is
traced to its clock port through the clock tree and the clock gates. The
generator fails when the trace disagrees with the flow's chain file,
``build/ispp_plane/scan_chains.txt`` or ``build/stomp_ispp/scan_chains.tsv``,
as far as that file describes the chain. The top's file lists the top's own
segment, the crossing into ``u_plane0`` and any flop after the last
partition, so the partitions' cells are compared with the partition's
definition instead.

The file has one record a line, with fields separated by spaces.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Record
     - Fields
     - Meaning
   * - ``clock``
     - name, ``shift`` period, ``capture`` period (ns)
     - The tester pulses every clock at the shift period in shift.
   * - ``hold``
     - port or pin, ``shift`` value, ``capture`` value
     - Value held by the tester. ``free`` means not held.
   * - ``expect``
     - output, ``shift`` value, ``capture`` value, optionally ``via`` a
       partition pin
     - Output held by ``test_mode`` in that mode.
   * - ``chain``
     - k, scan input, scan output, ``length`` n, ``clocks``
     - Start of chain k, which takes n shift cycles from its scan input to
       its scan output.
   * - ``flop``
     - chain, position, instance, clock, active edge
     - Scan cell. Positions count from 1 at the scan input.
   * - ``retime``
     - chain, position, instance, clock, active edge
     - Flop without a scan input on the chain's path (from ``D`` to ``Q``),
       such as a retiming flop at a scan output. It takes one shift cycle.
   * - ``lockup``
     - chain, position of the cell before it, instance, clock, level at
       which it is open
     - Lockup latch. It adds no shift cycle.
   * - ``partition``
     - chain, position of its first cell, instance, clock, edge, scan input
       pin, scan output pin, length
     - Partition crossing. The partition's chain follows, each name behind
       the instance name (``u_plane0/...``).

The held values of ``test_mode``, ``scan_en`` and the MBIST enable are the
case analysis of the mode's hand-off SDC. In both shift and capture
``test_mode`` is held at 1, and ``scan_en`` is 1 in shift and 0 in capture.
The MBIST enable is held in ``func`` and ``mbist`` only, so it is listed as
free. At the top it is a scan register (``u_mbist_seq/bist_en``), which the
pattern loads like any other. In the partition it is the ``bist_en`` port and
the register that copies it.

Every input that clears scan registers when it is 0 is held at 1, because it
would clear the pattern. The generator finds these inputs by tracing back from
the reset and set pins of the registers, and then sets each one to 0 with the
mode's case analysis applied and looks for reset pins that go to 0. At the
top these are ``rst_n``, ``hresetn`` and ``trst_n``, since ``test_mode``
bypasses the ``rst_n`` synchronizer, and in the partition ``rst_n``.

``test_mode`` forces ``pump_req``, ``pbP_pulse`` and ``pbP_sense_req`` to 0
after their port registers. The generator checks this by propagating each
mode's case analysis through the final netlist, and it fails on any of these
outputs that is not 0. At the top the page-buffer outputs come from the
partitions, so their values are taken from the partition's own definition,
and ``via`` names the partition pin.

Pin order
---------

``NAME_pins.tsv`` lists every signal pin of ``final.odb``, one a row. Supply
pins are given by the LEF.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``pin``
     - Port name, one bit a row
   * - ``direction``
     - ``input`` or ``output``
   * - ``edge``
     - ``south``, ``north``, ``west`` or ``east``
   * - ``order``
     - Position along the edge from 1, west to east on the south and north
       edges and south to north on the west and east edges
   * - ``layer``
     - Pin layer
   * - ``x_um``, ``y_um``
     - Centre of the pin shape
   * - ``width_um``, ``height_um``
     - Size of the pin shape

``checks/pin_order.py`` holds the file to the page buffers' column order.
Bit k of ``pb_sense_data``, ``pb_cache_data`` and ``pb_mask_data``
(``pbP_`` at the top) must sit on the south edge with no other pin between
them, and lane k must lie east of lane k - 1. At the top every pin of plane
P must lie west of every pin of plane P + 1. The check also requires the
orders of each edge to follow the pins' positions and, with ``--netlist``,
every port of the netlist to be listed exactly once. Make runs it with the
netlist after each pin file is written.

``python3 checks/bad_inputs.py swapped_lanes`` writes a copy of the
partition's pin file with lanes 20 and 21 in each other's place, and prints
the ``pin_order.py`` command that must fail on it.

File list
---------

``manifest.tsv`` is rewritten on every ``make handoff``. Its header names the
commit of the checkout and whether the working tree was clean, or how many
files were changed or untracked. Each row gives a view's file name, size in
bytes and sha256, so you can compare a received copy with
``sha256sum``.
