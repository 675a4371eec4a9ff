# Stomp-ISPP

Stomp-ISPP is the incremental-step program and verify controller of a
four-plane MLC NAND die, in IHP SG13G2 at 133 MHz. Each plane has a hardened
partition, `ispp_plane`, that loads a page from the page buffer's cache
latch, masks the cells for each program pulse and verifies up to three levels
per loop against the sense data, 64 lanes wide with four SRAM macros. The top
level, `stomp_ispp`, places that partition four times along the south edge
and adds a strip of shared logic: the pass decision against each level's
allowed fails, the round-robin arbiter of two high-voltage pumps, the AHB-Lite
register file, the MBIST sequencer (March C- on all 16 macros) and an IEEE
1149.1 TAP.

![Routed top level: four partitions along the south edge, the top strip above](runs/stomp_ispp_final.png)

**Status: the layouts of runs P18 and T23 are signed off; no release holds
them yet.** Both were built from an empty build folder with the content of
commit a37be6d (RTL of commit a91cdff), and `make signoff` at a37be6d, which
reused every stage by its content stamps, passed all 12 of its steps
(5,656 s, [console](runs/make_signoff_a37be6d.txt), top sign-off
[excerpt](runs/signoff_stomp_ispp_t23.txt)): `SIGNOFF PASS ispp_plane: 29
passed` and `SIGNOFF PASS stomp_ispp: 30 passed`, both flat timing steps,
scan shift, four-state, supply taps, targets and the hand-off views. It wrote
`runs/signoff.csv` with the same figures as T22's run. T23 was built with a
changed top power grid: the two TopMetal2 straps along the port strip lie
5 um apart, the kit's space beside TopMetal2 wider than 5 um (rule TM2.bR),
where T22's lay 2 um apart ([record](runs/tm2_wide_space.txt)). The table
of targets gives the figures of P18 and T23 (commit a37be6d).

Release 1.0, at commit 6f2a857 on the layouts of runs P13 and T10, is the
released layout: both levels passed the signoff command's release bars
(`make signoff RELEASE=1`, [record](runs/release.rst)). Release 1.1 (run
T20, commit db6784b) passed its recorded sign-off runs but was never run
under the release bars, and its RTL has the three clock-boundary faults of
review rows C1 to C3, so neither release 1.1 nor release 1.0 has the fixes
below. `make signoff RELEASE=1` has not been run on P18 and T23.

Changes since release 1.1, all in the top strip (the partition's RTL is as in
release 1.0, and P18's recorded figures equal P13's):

- A `BCM_DATA` read in the first `hclk` cycle after `hresetn` returns the
  entry that the cleared `BCM_INDEX` selects (row C1).
- An MBIST start from the TAP that a `clk` reset stops is not taken again
  after the reset (row C2).
- The TAP passes the `clk` status and the MBIST flags as one word through a
  request and acknowledge handshake, so a STATUS or MBIST_RESULT capture is
  one `clk` state, three to six `tck` cycles old (row C3).
- In scan shift, a hold false path from `tck` to the D pin of that
  handshake's first `clk` stage, which takes its scan input throughout
  shift (`flow/stomp_ispp/shift_exceptions.sdc`, constraints document,
  Exceptions). The delay cells first tried there are kept, outside the build
  and CI, as `flow/retired/status_request_delay.patch`; they run at commit
  adac581 ([record](runs/top_back_end.rst)).
- Bench cases for each fault, each seen to fail on the old RTL, and the
  TAP status unit bench `tests/tap_status.sh`, a CI check
  ([records](runs/clock_boundary_bench.txt), [unit](runs/tap_status_unit.txt)).

## Targets and results

| Target (the specification's) | Result | Run |
| --- | --- | --- |
| `clk` 7.5 ns setup at slow, 1.08 V, 125 C, 5% OCV, 0.22 ns uncertainty | partition +0.138 ns, top +0.255 ns (sign-off, every mode; `u_plane3` `pump_request` into `pump_dac[9]`), flat +0.236 ns (sign-off's Liberty) and +0.018 ns (the kit's `libs.ref` Liberty) | P18, T23 (a37be6d), `checks/flat_timing.py` |
| Hold at fast (and slow), 50 ps uncertainty | partition +0.073 ns, top +0.124 ns, flat +0.073 ns (sign-off's Liberty) and +0.049 ns (kit) | P18, T23 (a37be6d), `checks/flat_timing.py` |
| Five modes timed at every corner (func, shift, capture, mbist, tap; slow, typical and fast) | every mode passes at both levels and flat, including the 40% `scan_out` budget; shift with its hold exception on the TAP status request ([summary](runs/timing_summary.rst)) | P18, T23 |
| Port budgets (3.4/3.0 ns page buffer, 4.1 ns pumps, 7.5 ns AHB-Lite, 20 ns TAP, 40% scan) | written with `at_mean_arrival`; sdc check passes at both levels; registers on port paths within 0.301 ns of the mean clock arrival (`clk` at slow, sign-off's clocks check) | P18, T23 |
| Four partitions in a row on the south edge, top strip above, channels at most 40 um | 30.24 um channels, die 7,226.40 x 842.94 um (the frozen outline) | T23, `checks/targets.py` |
| Partitions start at 52% utilization | 51.8% at the floorplan (1,759.2 x 661.5 um core), 59.5% routed | P18 |
| Partition signals Metal1 to Metal5, grid TopMetal1; top up to TopMetal1, TopMetal2 power only | routing check passes at both levels | P18, T23 |
| Static IR drop within 2% at 1.25 x peak load (1.6% at peak; 0.6% partition, 1.0% top), peak = all four planes verifying with write-back | measured over the workload's window in which all four planes verify (13,856 to 19,519 ns): partition 0.503% at 48.0 mW, top 0.564% (`VDD`; `VSS` 0.403%) at 206.8 mW with the four partitions, its sources at the twelve north-edge taps; sum 1.067% against 1.6% | P18, T23, `checks/targets.py` |
| DRC and LVS | both pass at both levels (the KLayout deck, 862 rules at the top; density not checked); the top's TopMetal2 supply shapes keep 5 um beside those wider than 5 um (rule TM2.bR), checked by the top's pdn stage, since the deck as installed reports no TM2.bR marker on a layout that breaks it ([record](runs/tm2_wide_space.txt)) | P18, T23 |
| Eight placement-ordered chains per level, within 2% | partition 277 to 278 flops (0.36% apart), top segments 128 to 129 (0.78%), whole chains through the four planes 1,236 to 1,241 flops | T23, `checks/targets.py` |
| Lockup latches at segment ends and domain changes | 8 `sg13g2_dllrq_1` in each partition and 32 in the top (counted in the final netlists); each top chain ends on a rising-edge retiming flop and a port buffer | P18, T23 |
| Scan shift through every chain on the final netlists | passes at both levels (partition 277 to 278 cycles, top 1,237 to 1,242), `pump_req`, pulse and sense request held at 0 | `checks/scan_shift.py` |
| No control output unknown after reset (four-state) | passes | `checks/four_state.sh` |
| MBIST March C- under 3,000 cycles, results over TAP and AHB-Lite, on the final netlist | 2,582 cycles; gate-level runs pass on both levels' final netlists (20 of 20 at the top) | bench, gatesim |
| Hold buffers under 10% of cell area | partition 5.94%, top 7.72% | P18, T23, `checks/targets.py` |
| Verify pass within the 2 us window (266 cycles) | 265 (upper bound measured at the ports) | bench workload |
| Sense word 255 to the next pump request at most 8 cycles | 7 | bench workload |
| Size | partition 17,851 placed instances (12,093 logic cells) with `BAD_COLUMNS` = 36; top logic 3,960 cells and 12,846 placed instances; 84,250 placed instances in all (four partitions and the top), 22% over the first estimate of 69,000. The specification's size table holds the measured sizes of P13 and T10; the top has grown since with the repeaters on the strip's long nets (release 1.1) and the TAP's status handshake | P18, T23 (instances counted in the final databases, fill left out) |

## Closed and open

Signed off, by level:

- `ispp_plane`: SIGNOFF PASS on P18 (the partition of the current layout,
  in the recorded run at a37be6d, every recorded figure equal to P13's, P15's
  and P17's), on P17 (in the recorded runs at 9aef59f and bc753d6), on P13
  (release 1.0, also under the release bars) and on P15
  (release 1.1).
- `stomp_ispp`: SIGNOFF PASS on T23 (the current top, in the recorded run
  at a37be6d; not under the release bars), on T22 (the same RTL, in the
  recorded runs at 9aef59f and bc753d6), on T10 (release 1.0, also under the
  release bars) and on T20 (release 1.1, in its recorded run). T10, T20 and
  T22 break the kit's rule TM2.bR, which sign-off's DRC did not report
  (Known issues below).
- Flat, both levels' netlists with the sign-off's parasitics: the project's
  check passes on P18 and T23 in every mode (`make signoff` at a37be6d) (setup +0.236 ns and
  hold +0.073 ns with the sign-off's Liberty, +0.018 ns and +0.049 ns with
  the kit's `libs.ref` Liberty); the signoff command does not judge flat
  timing.

Closed:

- The three clock-boundary faults of review rows C1 to C3, in the RTL of
  a91cdff, each with a test that failed on the old RTL and passes on the
  new: the reset_hclk run's transfers in the first `hclk` cycles after
  `hresetn` (C1), the reset_clk run's TAP starts met by the `clk` reset
  (C2), and the TAP status unit bench with the crossing's skew placed around
  `tck` edges (C3). The reset_clk run also captures TAP STATUS less than
  three and more than six `tck` cycles after the `clk` domain enters reset,
  and the unit bench requires each matched state to have begun at least
  three `tck` cycles before its capture; both fail on the control mutant
  that the signoff command drew at `rtl/ispp_tap.sv` line 147, which the
  earlier benches let survive ([records](runs/clock_boundary_bench.txt),
  [unit](runs/tap_status_unit.txt)). The Interface specification's TAP and
  reset paragraphs state the handshake, the capture age and which TAP starts
  a `clk` reset drops.
- Specification, interface (with the TAP instruction map, the MBIST result
  bits and the sense request's latency), constraints, integration guide,
  hand-off views and review table, in `doc/`.
- Reference model and self-checking bench (ten runs), which pass bench,
  coverage and mutants at both levels in T23's and P18's sign-off runs: top
  30 of 30 and 20 of 20 mutants, coverage 99.615% of lines and 99.527% of
  branches; partition 29 of 30 and 18 of 20, coverage 99.519% and 99.265%.
- Flat timing: each partition clk pin has a clock buffer of its own after
  the delay cells, so the pin sees the sharp edge that the views'
  clk-to-output arcs assume; T8 drove it from a delay cell with a 0.50 ns
  slew and missed flat setup by 0.087 ns
  ([record](runs/top_back_end.rst)). The check reads each mode's constraint
  files from the sign-off configuration (commit daab764); at 9aef59f it read
  `shift.sdc` alone and failed on the path that the shift exception covers
  (-4.851 ns at slow), which shows that it reads them.
- The misses of P8 and T5, each at its cause: wire estimates calibrated to
  the kit's extraction (partition 1.34 and 1.26, top 1.13 and 1.23); the
  AHB-Lite read path by one wait state on reads ([runs](runs/runs.rst#rtl-freeze));
  `scan_out` by a rising-edge retiming flop at each chain's end; clock slew
  by a clock buffer for each register left on a trunk net; antenna repair
  on detailed routes converging in up to four rounds; the last slew, load
  and hold misses by an ECO stage on the routed database, in the path to
  GDS. Records: [partition](runs/plane_back_end.rst),
  [top](runs/top_back_end.rst).
- IR drop measured on the peak-load window that the workload marks with
  `FIGURE peak_start_ns` and `peak_end_ns`.
- `make handoff`: GDS, LEF, Liberty and SPEF at three corners, netlist,
  standalone SDC for each mode (shift with its exception file), scan chain
  and pin-order tables and a file list with checksums
  ([doc](doc/handoff.rst)); `make signoff` at a37be6d wrote 31 views and
  their list; the pin-order check fails on two swapped lanes
  (`checks/bad_inputs.py swapped_lanes`).
- Timing summary of every mode, corner and kind of check that sign-off
  reports, both levels and flat: [runs/timing_summary.rst](runs/timing_summary.rst),
  generated by `scripts/timing_summary.py` from P18, T23 and the flat check
  of `make signoff` at a37be6d.
  The script stops unless its least setup and hold equal each run's own
  figures ([seen to stop](runs/timing_summary_check.txt)).
- Supply taps: six `VSS` and six `VDD` TopMetal2 taps that reach the north
  edge side by side, with the abstract open over them, checked by
  `checks/power_taps.tcl` in `make signoff` ([seen to fail on release
  1.0](runs/power_taps_t10.txt)); it passed on T23.
- TopMetal2 space beside wide metal (the kit's rule TM2.bR, 5 um beside
  TopMetal2 wider than 5 um over a run of more than 50 um): the top's two
  6 um straps along the port strip lie 5 um apart in T23, and the top's pdn
  stage stops on any pair of its TopMetal2 supply shapes that breaks the
  rule; it stopped on the 2 um spacing at (3613.20, 11.78), the marker found
  on T22 ([record](runs/tm2_wide_space.txt)). CI runs that stage. The kit's
  KLayout deck, as installed, reports no TM2.bR marker on a copy of T23's
  GDS with the pair 2 um apart, so that stage is the check that stands for
  the rule; a KLayout query of the GDS, outside the build, found that pair
  on the copy and none on T23.
- Review of row L1 (AHB-Lite wait state): no fault in the read timing,
  rows L2 and L3 found and fixed in the interface specification, with bench
  cases ([record](runs/review_l1.rst)).
- Bench: `hready` comes from a bus multiplexor with a second simulated
  slave, and the reset_hclk run sweeps `hresetn` around `BCM_DATA` reads.
- CI (`.ci/run`): passed in a fresh clone of a57fe53 with an empty home and
  no kit variables set: 10 passed, 0 failed, 4,655 s at `CI_JOBS=4` (the
  landed CI of 65088d9 took 4,295 s). Its checks: lock; bench, coverage and
  mutants at both levels; the TAP status unit bench; the partition through
  placement with its floorplan check; the top's synthesis; the top's power
  grid on the partition's interim views, with its TopMetal2 space check;
  early sign-off of each level.

Open:

- No release holds the fixes: `make signoff RELEASE=1` has not been run on
  P18 and T23, so release 1.0 (which has the faults of rows C1 to C3 and
  breaks TM2.bR) stays the released layout, and T23's hand-off views are
  those of a signed-off but unreleased layout.
- Margins on T23: flat setup with the kit's `libs.ref` Liberty (revision
  0.1.4) is +0.018 ns (sign-off's Liberty +0.236 ns), flat hold +0.049 ns
  with it; the top's sign-off hold is +0.124 ns, on `u_pass_decision`
  into `u_ahb_regs/hrdata[7]` at fast.
- The shift mode's hold false path on the TAP status request rests on
  `scan_en` being held at 1 throughout shift, so that the first `clk` stage
  never takes its D pin; the scan shift check flushes every chain with
  `scan_en` at 1, but no check proves that D is unobserved. The delay cells
  that would have met the check instead read -0.033 ns at fast in sign-off
  (T21).
- A TAP MBIST start whose Update-DR comes less than three `tck` cycles
  after the `clk` domain leaves reset may be dropped (the Interface
  specification says so); the bench tests starts only from ten `tck` cycles
  after the reset, and a probe that was not committed saw starts 19.9 and
  67.4 ns after it dropped and one 114.9 ns after it acted on.
- The top-level capture-age trials change only bit 10 (the `clk` reset) and
  catch the mutant at line 147 in three of six trials, depending on the
  phase of the TAP's own copying, which the ports do not show; the unit
  bench catches it in every seed.
- P16 and T21, the first layouts of the new RTL, were built on a machine
  that was replaced before T21's whole `make signoff` ended; their databases
  are gone, and P17 and T22 rebuilt them from an empty folder. T22's setup,
  hold, port skew and exception count equal those of T21's partial sign-off
  after 402606f. P17 and T22 were lost with the next machine in turn; P18
  and T23 were built anew, and every figure that `runs/signoff.csv` records
  equals T22's.
- The top's clock tree stays deep: registers at a mean of 5.96 ns at slow
  and 2.66 ns at fast in T23 (`checks/targets.py`), with 0.87 ns of spread
  at slow. The top's cells are 241,556 um2, of which hold buffers are
  7.72%. The tree builder clusters sinks by distance over the whole strip,
  and the ECO stage gives the registers on port paths that it leaves late
  new leaves of their own.
- The top's clock tree stage is not repeatable to the bit: from one
  placement (T19's), two runs at 8 threads mirrored 4,975 and 4,977 cells
  in `optimize_mirroring`, the stage's last step, and differ only there;
  two more with the address space fixed (`setarch -R`) were equal byte for
  byte ([record](runs/top_back_end.rst)). The flow does not yet run its
  stages that way, so a trial on one build does not predict another to the
  picosecond; the ECO stage measures each build anew.
- Known issues: `stomp_ispp:drc:rule/TM2.bR` in release 1.0 (T10),
  release 1.1 (T20) and T22, whose port-strip TopMetal2 straps lie 2 um
  apart (one marker at (3613.20, 11.78), found on T22's GDS; T10's and T20's
  follow from the same grid script). The signoff command's DRC passed all
  three ([release record](runs/release.rst)). T23 meets the rule.
- Known weaknesses: `bench_verify_cycles` is an upper bound measured at the
  ports; status from the `clk` domain still reaches `hrdata` within one
  `clk` period; the scan stage puts each retiming flop after its port
  buffer, and the ECO stage then adds the port buffer that sign-off asks for
  (one more lands on `hrdata[21]`, which a tie cell holds at 0); a slave
  that accepts transfers while `hresetn` is low passes every bench run
  (doc/verification.rst); density was not checked and the blocks carry no
  fill (doc/integration.rst).

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, with the IHP
SG13G2 kit under `$PDK_ROOT`. `build/` holds every output.

| Command | What it does |
| --- | --- |
| `bash tests/ci.sh` | The test command that CI runs: lock, bench, coverage and mutants at both levels, the TAP status unit bench, the partition through placement with its floorplan check, the top's synthesis, and early sign-off of each level |
| `make all` | Synthesis and placement of the partition, synthesis of the top |
| `make ispp_plane-final ispp_plane-views` | The partition to GDS through its ECO stage, with its LEF and Liberty views |
| `make stomp_ispp-final` | The top to GDS through its ECO stage, using the partition's views |
| `make handoff` | The hand-off views of both levels from their final databases |
| `make signoff` | Every level from a clean checkout to GDS, the hand-off views, both whole sign-off runs with `--record` and the project's own checks, side by side where they need nothing of each other, with the time of each step |
| `make signoff RELEASE=1` | The same, with the signoff command's release bars in both sign-off runs (no `--record`; the figures are compared with `runs/signoff.csv`) |
| `signoff run signoff/NAME.toml` | A whole sign-off run of one level |
| `bash tests/tap_status.sh [TAP source]` | The TAP status crossing's unit bench (Icarus Verilog), on `rtl/ispp_tap.sv` or the file given |
| `python3 scripts/timing_summary.py --runs PLANE TOP --origin TEXT` | The timing summary from both levels' whole sign-off runs and the flat check, which stops unless each run's least setup and hold equal the run's own figures |

Stages rerun when the content of their inputs changes. Thread counts are
pinned (`THREADS`, default 4).

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | Top-level bench, the TAP status unit bench and the reference model |
| `tests/` | The CI test command and the scripts of the unit bench and the misplaced-pin check |
| `flow/` | Tcl flow: `lib/` shared stages, one folder per level with setup, floorplan, clock, ECO and SDC files, `handoff.mk`; `retired/` holds ECO changes that the current layout no longer needs, outside the build and CI, each naming the commit at which it runs |
| `signoff/` | Sign-off configurations, the specification's limits, open items |
| `checks/` | The project's own checks: scan shift, four-state reset, flat timing, targets, hand-off views |
| `scripts/` | Supply taps, wire calibration, timing summary, hand-off file list |
| `doc/` | Specification, interface, constraints, integration, hand-off, verification, design review |
| `runs/` | Table of runs, the record of each deciding run, sign-off excerpts, timing summary |
