Interface specification
=======================

Stomp-ISPP is seen from outside through six groups of ports: the four page
buffers, the two high-voltage pumps, the AHB-Lite register file, the TAP, the
clocks and resets, and the test ports. This document gives what every port
does and what every register holds, with the outcome wherever two requests can
meet on one address or resource. All values are binary unless written as hex.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Main clock, 133 MHz (7.5 ns). Every page-buffer and pump port is
       timed on its rising edge.
   * - ``hclk``
     - in
     - AHB-Lite clock, ``clk`` divided by two outside the block. Every rising
       edge of ``hclk`` coincides with a rising edge of ``clk``.
   * - ``tck``
     - in
     - TAP clock, 20 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low, asynchronous.
   * - ``hresetn``
     - in
     - Reset of the ``hclk`` domain, active low. It may fall at any time,
       stays low at four rising ``hclk`` edges at least and rises on a rising
       edge of ``hclk``. Once it has risen, ``hresetn`` stays high at three
       rising ``hclk`` edges at least before it falls again.
   * - ``trst_n``
     - in
     - Reset of the TAP, active low, asynchronous.

A reset of one domain leaves the other domains running.

``rst_n`` is sampled by three ``clk`` flip-flops. The ``clk`` domain enters
reset on the third rising ``clk`` edge after ``rst_n`` falls and leaves it on
the third rising edge after ``rst_n`` rises, so ``clk`` must run while
``rst_n`` is low and ``rst_n`` must stay low for at least four ``clk``
cycles. One edge before the domain enters reset, the ``clk`` to ``hclk``
event crossings are closed, so that no register on the other side samples a
value while it is being cleared. The reset stops every program operation and
MBIST run, clears the planes, drives every page-buffer and pump output low and
returns both pumps to the state that waits for ``pump_ready`` low. The
``hclk`` registers keep their values. With ``test_mode`` at 1, ``rst_n``
resets the domain directly.

``hresetn`` clears the ``hclk`` registers. Its fall is sampled by three
``hclk`` flip-flops: the ``hclk`` to ``clk`` crossings of commands and
bad-column writes are closed on the second rising ``hclk`` edge after the fall
and the registers are cleared on the third. The clear lasts from that edge
until ``hresetn`` rises, so ``hresetn`` must be low at four rising ``hclk``
edges at least. A shorter low clears no register, or, released just after the
third edge, can clear some registers and not others. Once it has risen,
``hresetn`` stays high at three rising ``hclk`` edges at least before it falls
again. Its rise takes effect at once, so a transfer whose address phase is in
the first ``hclk`` cycle after the release is accepted. While ``hresetn`` is
low no transfer is accepted. From the first rising ``hclk`` edge that samples
``hresetn`` low, ``hreadyout`` is 1 and ``hresp`` is 0, so a data phase still
under way ends on the next edge with OKAY, and the data of a read that ends so
is undefined. A write whose data phase ends on the first edge that samples
``hresetn`` low takes effect. A program operation that is running is not
disturbed, because each plane copies its parameters and the top copies the
plane's allowed-fail limits when the command is accepted.

``trst_n`` puts the TAP into Test-Logic-Reset with IDCODE as the instruction.
An MBIST run that the TAP started goes on. ``trst_n`` clears the TAP's
registers directly, so it must be released with ``tms`` at 1 or with ``tck``
stopped. The controller then stays in Test-Logic-Reset whatever edge the
release meets.

The ``clk`` reset ends the TAP's MBIST start handshake. A TAP start whose
Update-DR lies less than four ``clk`` cycles before the domain enters reset
has either started MBIST, and the reset stops the run, or is dropped. A TAP
start whose Update-DR comes while the domain is in reset is dropped, and one
less than three ``tck`` cycles after the domain leaves reset may be dropped,
since the TAP may still see the acknowledge that the reset holds. A dropped
start has no effect and sets no ``IRQ_STATUS`` bit, so no MBIST run follows a
``clk`` reset unless it is started after it.

Page-buffer ports
-----------------

There is one set for each plane ``P`` (0 to 3). Inputs are sampled and
outputs change on the rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pbP_cache_data[63:0]``
     - in
     - Cache word. Bit ``k`` belongs to lane (bit line group) ``k``.
   * - ``pbP_cache_valid``
     - in
     - A cache word is offered.
   * - ``pbP_cache_ready``
     - out
     - The plane takes the offered word on an edge where valid and ready
       are both 1.
   * - ``pbP_sense_req``
     - out
     - One-cycle request for a verify read at ``pbP_sense_level``.
   * - ``pbP_sense_level[1:0]``
     - out
     - Level under verify, 1 to 3. Held from the request to the last word.
   * - ``pbP_sense_data[63:0]``
     - in
     - Sense word. Bit ``k`` is 1 when cell ``k`` of the word passes verify
       at the requested level.
   * - ``pbP_sense_valid``
     - in
     - A sense word is present. There is no back-pressure.
   * - ``pbP_mask_data[63:0]``
     - out
     - Program mask word. Bit ``k`` at 1 inhibits cell ``k`` during the
       next pulse.
   * - ``pbP_mask_valid``
     - out
     - A mask word is present.
   * - ``pbP_pulse``
     - out
     - Program pulse, high for ``PULSE_WIDTH`` cycles.

Cell coding
~~~~~~~~~~~

Each cell stores two bits, the lower-page bit ``L`` and the upper-page bit
``U``. The code ``{U, L}`` gives the target level:

.. list-table::
   :header-rows: 1

   * - ``{U, L}``
     - Level
   * - 11
     - erased (level 0, never programmed)
   * - 10
     - level 1
   * - 00
     - level 2
   * - 01
     - level 3

Program operation
~~~~~~~~~~~~~~~~~

A program operation on plane ``P`` runs as follows after the command is
accepted.

1. Page load. ``pbP_cache_ready`` is 1 until 511 words have been taken, then
   1 in every other cycle until the 512th is taken, and 0 once it has been:
   words 0 to 255 are the lower page of page words 0 to 255, and words 256 to
   511 are the upper page. The page buffer may leave gaps. The inhibit bit of
   each cell is set to 1 for an erased cell and for a cell in a bad column
   (see ``BCM_DATA``), and to 0 for every other cell.
2. If ``LEVEL_MASK`` is 0, the operation ends here and passes, with no pulse.
   Otherwise the plane requests a pump and starts the first mask-out.
3. Mask-out. 256 mask words, in word order, on consecutive cycles with
   ``pbP_mask_valid`` at 1. Mask bit ``k`` of word ``w`` is 1 when the cell
   is inhibited or when its target level is not active.
4. Pulse. When the mask-out has ended and the plane's pump is ready (see
   Pumps), ``pbP_pulse`` is 1 for ``PULSE_WIDTH`` cycles (0 counts as 1). The
   pump is then released. The pulse count rises by one.
5. Verify. For each active level in ascending order, one ``pbP_sense_req``
   with that level, followed by 256 sense words from the page buffer in word
   order. A cell whose target is that level, whose inhibit bit is 0 and whose
   sense bit is 1 gets its inhibit bit set. The fail count of the level is the
   number of cells of that level whose inhibit bit is still 0 after the pass.
   The level passes when its fail count is at most the level's allowed-fail
   limit (``FAIL_LIMIT1`` to ``FAIL_LIMIT3``), and a passed level is no longer
   active. The next request is issued only after the pass's decision.
6. After the last active level of the loop: if no level is active, the
   operation ends and passes. If the pulse count equals ``LOOP_LIMIT``
   (0 counts as 1), it ends and fails. Otherwise the plane requests a pump,
   runs the next mask-out (step 3) and pulses again.

The DAC code of pulse ``n`` (the first is ``n`` = 0) is
``min(255, DAC_START + n * DAC_STEP)``.

The active-level mask starts as ``LEVEL_MASK``. Bit ``i`` of the mask is
level ``i + 1``.

The sense request of the first level of a loop is registered on the second
rising ``clk`` edge after the edge on which ``pbP_pulse`` falls, so one cycle
with both outputs at 0 lies between them. The sense request of each further
level in the loop is registered on the tenth edge after the edge that captured
sense word 255 of the previous pass. Neither latency depends on
``PULSE_WIDTH``, on gaps in the sense words or on the other planes. The
first mask word is registered on the ninth rising ``clk`` edge after the
edge that takes the 512th cache word, and the plane's first pump request is
registered in the arbiter on the sixth, where a free pump is granted on the
same edge. The first mask word of a later loop is registered on the twelfth
edge after the edge that captured sense word 255 of the loop's last verify
pass.

The page buffer starts the sense words of a request no earlier than two
cycles after ``pbP_sense_req`` and sends all 256 within 2 us. A verify pass
takes at most 266 cycles from its first sense word to its final fail count.

Pumps
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pump_req[1:0]``
     - out
     - Pump ``k`` is requested to ramp to ``pump_dac`` for the plane in
       ``pump_sel``.
   * - ``pump_sel[3:0]``
     - out
     - Bits ``2k+1:2k`` give the plane that holds pump ``k``. 0 while the
       pump is free.
   * - ``pump_dac[15:0]``
     - out
     - Bits ``8k+7:8k`` give the word-line DAC code for pump ``k``. 0 while
       the pump is free.
   * - ``pump_ready[1:0]``
     - in
     - Pump ``k`` has reached its voltage. Asynchronous, synchronized by two
       ``clk`` flip-flops.

Two pumps serve four planes. A plane requests a pump after its page load and
after every loop that needs another pulse. The request after a loop is
registered in the arbiter seven ``clk`` cycles after the edge that captured
sense word 255 of the loop's last verify pass. If a pump is free then, it is
granted on the same edge, so ``pump_req`` of that pump rises seven cycles after
sense word 255.

A pump is free when it has no holder and its synchronized ``pump_ready`` has
been seen low since its last release, or since the end of the ``clk`` reset
once the synchronizer holds samples taken after it. A plane pulses only on a
``pump_ready`` that rose after its own grant. A pump is held from its grant to
the end of the plane's pulse. After the release ``pump_req`` of that pump
falls on the next edge.

When several planes request in the same cycle, or wait, free pumps go to them in
round-robin order, starting after the plane granted last; pump 0 is given
before pump 1 when both are free. A waiting plane is granted before any other
plane is granted twice. A grant held by a plane that is no longer busy is
withdrawn.

With ``test_mode`` at 1, ``pump_req``, ``pbP_pulse`` and ``pbP_sense_req`` are
held at 0, so that scan shift and capture never start a pump, a pulse or a
sense operation.

AHB-Lite slave
--------------

The slave follows AHB-Lite with a 32-bit data bus and a 12-bit address. Only
word transfers (``hsize`` 010) at word-aligned addresses are accepted.
``hburst`` and ``hprot`` are not used.

Writes complete without wait states, and reads wait for their data as in the
table below. A read returns the value that the register holds at the rising
``hclk`` edge that ends its last wait state.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Wait states
     - Response
   * - Write
     - 0
     - OKAY
   * - Read of any register but ``BCM_DATA``
     - 1
     - OKAY
   * - Read of ``BCM_DATA``
     - 2
     - OKAY
   * - Transfer refused in its address phase
     - 0
     - ERROR
   * - Read of a ``clk``-held register refused at its last wait state
     - as the read
     - ERROR

An ERROR response takes two cycles, as AHB-Lite requires, the first with
``hreadyout`` at 0, and the access has no effect. A transfer is refused in its
address phase for:

- an address that no register uses,
- a transfer that is not a word or not aligned,
- a write to a read-only register,
- an access to a ``clk``-held register while the ``clk`` domain is in reset.

A read of a ``clk``-held register that passed its address phase is refused at
its last wait state if the ``clk`` domain is in reset at the edge that ends
that wait state. At an ``hclk`` edge the ``clk`` domain counts as in reset
when it is in reset in the ``clk`` cycle just before or just after that edge.

Registers
~~~~~~~~~

``clk``-held registers are marked ``clk``. The others are ``hclk`` registers,
cleared by ``hresetn``. Unused bits read 0 and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Held by
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - hclk
     - 0x49535050
     - Block identifier.
   * - 0x004
     - ``STATUS``
     - RO
     - clk
     - 0
     - [3:0] plane busy; [7:4] plane result pass (result of the plane's
       last operation that ended, kept while the next one runs);
       [8] MBIST busy; [9] MBIST done; [10] MBIST pass
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - hclk
     - 0
     - [3:0] plane operation ended; [4] MBIST ended; [5] a start was refused
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - hclk
     - 0
     - [5:0] enables for ``IRQ_STATUS``
   * - 0x010
     - ``COMMAND``
     - WO (reads 0)
     - clk
     - 
     - [3:0] start a program operation on plane 0 to 3; [8] start MBIST
   * - 0x014
     - ``RESET_STATUS``
     - RO
     - hclk
     - 1
     - [0] the ``clk`` domain is in reset
   * - 0x020
     - ``DAC_START``
     - RW
     - hclk
     - 0x40
     - [7:0] DAC code of the first pulse
   * - 0x024
     - ``DAC_STEP``
     - RW
     - hclk
     - 0x04
     - [7:0] DAC step per pulse
   * - 0x028
     - ``LOOP_LIMIT``
     - RW
     - hclk
     - 0x10
     - [7:0] largest number of pulses
   * - 0x02C
     - ``LEVEL_MASK``
     - RW
     - hclk
     - 0x7
     - [2:0] levels 1 to 3 to program
   * - 0x030
     - ``PULSE_WIDTH``
     - RW
     - hclk
     - 0x10
     - [7:0] pulse length in ``clk`` cycles
   * - 0x040, 0x044, 0x048
     - ``FAIL_LIMIT1`` to ``FAIL_LIMIT3``
     - RW
     - hclk
     - 0
     - [14:0] allowed fails of levels 1 to 3
   * - 0x080
     - ``BCM_INDEX``
     - RW
     - hclk
     - 0
     - [6:0] entry; [9:8] plane
   * - 0x084
     - ``BCM_DATA``
     - RW
     - clk
     - 0
     - [14] valid; [13:6] page word; [5:0] lane
   * - 0x100 + 0x10 P
     - ``PLANE_STATUS``
     - RO
     - clk
     - 0
     - [7:0] pulse count; [15:8] DAC code of the next pulse; [18:16]
       active-level mask; [19] busy; [20] result pass (result of the
       plane's last operation that ended, kept while the next one runs)
   * - 0x104 + 0x10 P + 4 (L-1)
     - ``FAIL_COUNT``\ L (L = 1 to 3)
     - RO
     - clk
     - 0
     - [14:0] fail count of level L from the plane's latest verify pass of
       that level, cleared when an operation starts
   * - 0x180
     - ``MBIST_STATUS``
     - RO
     - clk
     - 0
     - [15:0] fail of macro ``m`` of plane ``P`` at bit ``4P + m``;
       [16] done; [17] busy

Macro order ``m`` within a plane: 0 ``u_target_w``, 1 ``u_target_e``,
2 ``u_inhibit_lo``, 3 ``u_inhibit_hi``.

``irq`` is 1 while any bit of ``IRQ_STATUS AND IRQ_ENABLE`` is 1. It changes on
the rising edge of ``hclk``.

Commands
~~~~~~~~

A write of ``COMMAND`` starts a program operation on each plane whose bit is 1
and which is idle, with the parameters in ``DAC_START``, ``DAC_STEP``,
``LOOP_LIMIT``, ``LEVEL_MASK``, ``PULSE_WIDTH`` and ``FAIL_LIMIT1`` to
``FAIL_LIMIT3`` at that moment. Later writes of those registers, and
``hresetn``, do not affect a running operation. A write of 1 to bit 8 starts
MBIST (see MBIST). Each start is acted on exactly once per write.

Bad-column map
~~~~~~~~~~~~~~

Each plane has ``BAD_COLUMNS`` entries, 36 in this implementation. An entry marks the cell at one page
word and lane as a bad column, which is inhibited from the start. A write of
``BCM_DATA`` writes the entry that ``BCM_INDEX`` selects and then advances the
entry field by one, wrapping from ``BAD_COLUMNS`` - 1 to 0. A read of
``BCM_DATA`` returns the selected entry and does not advance. An entry number
of ``BAD_COLUMNS`` or more reads 0 and is not written, and a write there
still advances the entry field, 127 wrapping to 0. The map of a plane that
is busy is read-only: a write to it is dropped with an OKAY response, and the
entry field still advances. ``rst_n`` clears every entry.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two planes request one pump in the same cycle
     - Round robin, as in Pumps.
   * - A write of 1 to an ``IRQ_STATUS`` bit in the cycle that its event
       sets it
     - The bit stays 1. No event is lost.
   * - Program start and MBIST start in the same ``clk`` cycle (one
       ``COMMAND`` write with both, or a ``COMMAND`` write and a TAP start)
     - The program operation starts and MBIST is refused.
   * - MBIST start while a plane is busy, including a plane whose command was
       issued in the same or an earlier cycle
     - MBIST is refused.
   * - Program start while MBIST runs
     - Refused.
   * - Program start on a busy plane
     - Refused for that plane, other planes start.
   * - MBIST start from the TAP and from AHB-Lite in the same cycle
     - One MBIST run.
   * - MBIST start from either side while MBIST runs
     - Refused; the run goes on.
   * - A read whose address phase is the data phase of a write to the same
       register
     - The read returns the register's value after the write: the written
       value for a read-write register, the value after the clear for
       ``IRQ_STATUS``, 0 for ``COMMAND`` and the next entry for ``BCM_DATA``,
       whose write advances the entry field.
   * - A write to an ``hclk`` register while ``hresetn`` is low
     - No transfer is accepted.
   * - An access to a ``clk``-held register while the ``clk`` domain is in
       reset
     - ERROR, no effect.
   * - A bad-column write to a busy plane
     - Dropped, OKAY; the entry field advances.
   * - A ``COMMAND`` or ``BCM_DATA`` write to a plane whose operation is
       ending
     - The plane's state when the write reaches the ``clk`` domain decides.
       A write that ends before a ``STATUS`` read shows the plane idle may
       find it busy or idle, and one that ends after such a read finds it
       idle.

Every refused start sets ``IRQ_STATUS[5]``.

MBIST
-----

MBIST runs March C- on all 16 macros at once: write 0 in any order; ascending
read 0 and write 1; ascending read 1 and write 0; descending read 0 and write 1;
descending read 1 and write 0; read 0 in any order. The two-port macros are
written on port A and read on port B. A run takes fewer than 3,000 ``clk``
cycles from its start to ``MBIST_STATUS[16]``. While it runs, every
``pbP_cache_ready`` is 0 and program commands are refused. The macro contents
are lost, and a later program operation loads them again. The fail flags
are cleared when a run starts.

Results
~~~~~~~

Each macro has a sticky fail flag at bit ``4P + m``, for macro ``m`` of plane
``P``. The bit has the same number in ``MBIST_STATUS`` over AHB-Lite and in
the MBIST_RESULT data register over the TAP.

.. list-table::
   :header-rows: 1

   * - Bit
     - Plane
     - Macro
     - Contents
   * - 0
     - 0
     - ``u_plane0/u_target_w``
     - Target bits of lanes 0 to 31
   * - 1
     - 0
     - ``u_plane0/u_target_e``
     - Target bits of lanes 32 to 63
   * - 2
     - 0
     - ``u_plane0/u_inhibit_lo``
     - Inhibit bits of lanes 0 to 31
   * - 3
     - 0
     - ``u_plane0/u_inhibit_hi``
     - Inhibit bits of lanes 32 to 63
   * - 4
     - 1
     - ``u_plane1/u_target_w``
     - Target bits of lanes 0 to 31
   * - 5
     - 1
     - ``u_plane1/u_target_e``
     - Target bits of lanes 32 to 63
   * - 6
     - 1
     - ``u_plane1/u_inhibit_lo``
     - Inhibit bits of lanes 0 to 31
   * - 7
     - 1
     - ``u_plane1/u_inhibit_hi``
     - Inhibit bits of lanes 32 to 63
   * - 8
     - 2
     - ``u_plane2/u_target_w``
     - Target bits of lanes 0 to 31
   * - 9
     - 2
     - ``u_plane2/u_target_e``
     - Target bits of lanes 32 to 63
   * - 10
     - 2
     - ``u_plane2/u_inhibit_lo``
     - Inhibit bits of lanes 0 to 31
   * - 11
     - 2
     - ``u_plane2/u_inhibit_hi``
     - Inhibit bits of lanes 32 to 63
   * - 12
     - 3
     - ``u_plane3/u_target_w``
     - Target bits of lanes 0 to 31
   * - 13
     - 3
     - ``u_plane3/u_target_e``
     - Target bits of lanes 32 to 63
   * - 14
     - 3
     - ``u_plane3/u_inhibit_lo``
     - Inhibit bits of lanes 0 to 31
   * - 15
     - 3
     - ``u_plane3/u_inhibit_hi``
     - Inhibit bits of lanes 32 to 63

.. list-table::
   :header-rows: 1

   * - Result
     - AHB-Lite register and bit
     - TAP data register and bit
   * - Fail flag of bit ``b``
     - ``MBIST_STATUS[b]``
     - MBIST_RESULT ``[b]``
   * - Done
     - ``MBIST_STATUS[16]``, ``STATUS[9]``
     - MBIST_RESULT ``[16]``, STATUS ``[9]``
   * - Busy
     - ``MBIST_STATUS[17]``, ``STATUS[8]``
     - MBIST_RESULT ``[17]``, STATUS ``[8]``
   * - Pass (done, with no fail flag)
     - ``STATUS[10]``
     - none of its own

The flags are final when done is 1, and they keep their values until the next
run starts or ``rst_n`` clears them. While a run is under way,
``MBIST_STATUS[15:0]`` shows the flags found so far, and MBIST_RESULT shows 0
in their place.

TAP
---

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tms``, ``tdi``
     - in
     - Sampled on the rising edge of ``tck``.
   * - ``tdo``
     - out
     - Changes on the falling edge of ``tck``. 0 when ``tdo_en`` is 0.
   * - ``tdo_en``
     - out
     - 1 in Shift-IR and Shift-DR, changing on the falling edge of ``tck``.

The TAP controller follows IEEE 1149.1. The instruction register is four
bits long and captures 0001 in Capture-IR. A new instruction takes effect on
the falling edge of ``tck`` in Update-IR. Test-Logic-Reset, reached with
``tms`` or ``trst_n``, selects IDCODE and leaves the rest of the block
working. Every data register shifts in at ``tdi`` into its most significant
bit and out of its least significant bit at ``tdo``. The block drives no
package pins, so it has no boundary-scan register.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
     - Captures
   * - 0001
     - IDCODE
     - Identification
     - 32
     - 0x1A551001
   * - 1000
     - MBIST_START
     - Start
     - 1
     - 0
   * - 1001
     - MBIST_RESULT
     - MBIST result
     - 18
     - Busy, done and fail flags
   * - 1010
     - STATUS
     - Status
     - 16
     - Plane and MBIST status
   * - 1111
     - BYPASS
     - Bypass
     - 1
     - 0
   * - 0000, 0010 to 0111, 1011 to 1110
     - Unused
     - Bypass
     - 1
     - 0

An unused code selects the bypass register and acts as BYPASS.

The identification register holds version 0001 in bits [31:28], part number
0xA551 in [27:12], manufacturer 0x000 in [11:1] and 1 in bit 0.

An Update-DR with 1 in the start register starts MBIST as a write of 1 to
``COMMAND[8]`` does, and the start is refused in the same cases (see Where
requests meet). An Update-DR with 0 has no effect.

.. list-table:: MBIST result register
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - Fail flags, bit ``4P + m`` for macro ``m`` of plane ``P`` (see MBIST,
       Results). 0 while done is 0.
   * - [16]
     - MBIST done
   * - [17]
     - MBIST busy

.. list-table:: Status register
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - Plane busy, bit ``P`` for plane ``P``
   * - [7:4]
     - Result pass of each plane: result of the plane's last operation
       that ended, kept while the next one runs
   * - [8]
     - MBIST busy
   * - [9]
     - MBIST done
   * - [10]
     - ``clk`` domain in reset, as ``RESET_STATUS[0]``
   * - [15:11]
     - 0

Bits [9:0] of the status register mean what bits [9:0] of the AHB-Lite
``STATUS`` register mean. Bit 10 differs, because ``STATUS[10]`` over AHB-Lite
is the MBIST pass.

The TAP takes the ``clk`` status, bits [10:0] of the status register and the
MBIST busy, done and fail flags, as one word: it toggles a request that
``clk`` samples through two flip-flops, and ``clk`` answers on one edge with a
snapshot of the whole word and an acknowledge, which the TAP samples through
two flip-flops before it copies the snapshot. Captures read the last copy, so
every captured value is the state that the ``clk`` domain had at one rising
``clk`` edge three to six ``tck`` cycles before the Capture-DR edge, and both
registers read the same copy. The handshake runs while the ``clk`` domain is in reset, so the
captures then show bit 10 at 1 with the cleared status. A copy is taken every
three ``tck`` cycles while ``clk`` answers within one ``tck`` cycle, which
holds with ``tck`` at 20 MHz. An MBIST start from the TAP reaches the ``clk``
domain within four ``clk`` cycles after Update-DR.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - 1 in scan shift and capture. Bypasses the reset synchronizer and
       holds ``pump_req``, ``pbP_pulse`` and ``pbP_sense_req`` at 0.
   * - ``scan_en``
     - in
     - 1 in scan shift.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Scan chains. Chain ``k`` runs through the top's segment ``k`` and then
       chain ``k`` of planes 0, 1, 2 and 3.

In function, ``test_mode`` and ``scan_en`` are 0.
