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
       across reads, and ``test_mode`` raised during a program and during
       pulses.
   * - reset_hclk
     - ``hresetn`` alone during a program and in the wait state of a read.
   * - reset_tck
     - ``trst_n`` alone during a program, in Shift-DR and during an MBIST
       run that the TAP started.
   * - ahb
     - Reset values, writable bits, ERROR responses, the bad-column window,
       back-to-back commands and the interrupt.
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
