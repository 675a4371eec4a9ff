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

**Status: release 1.0, at commit 6f2a857, on the layouts of runs P13 and T10
built at commit cd511e1.** Both levels end `SIGNOFF PASS` under the signoff
command's release bars: `SIGNOFF PASS ispp_plane: 30 passed`
([excerpt](runs/signoff_ispp_plane_release.txt)) and `SIGNOFF PASS
stomp_ispp: 31 passed` ([excerpt](runs/signoff_stomp_ispp_release.txt)), with
`signoff/pending` empty, and the project's scan shift, four-state, flat
timing and targets checks pass (`make signoff RELEASE=1`, 6,838 s,
[record](runs/release.rst)).

The layouts were built by one `make signoff` in a fresh clone with an empty
build folder at `THREADS=8` (commit cd511e1, 10,702 s), whose two whole
sign-off runs passed and wrote `runs/signoff.csv`. The release run then
rebuilt nothing. Release 1.0's figures are in its [record](runs/release.rst).

**Release 1.1: built and signed off in its recorded runs; the release run
is still to come.** One `make signoff` of commit db6784b (run T20) passed all
12 of its steps: `SIGNOFF PASS ispp_plane: 29 passed` (P15) and `SIGNOFF
PASS stomp_ispp: 30 passed` ([excerpt](runs/signoff_stomp_ispp_t20.txt)),
both flat checks, scan shift, four-state, supply taps and targets, and it
wrote `runs/signoff.csv` again. T20 ran in a fresh clone whose build folder
was a copy of T19's, so the stages whose inputs' content had not changed
(the partition, and the top up to its route) were reused by their content
stamps and the top's ECO, final and every check ran anew. T19 was the
clean-checkout `make signoff` of commit 2123c37 with an empty build folder:
it passed 11 of 12 steps and failed the top's sign-off `clocks` check alone
([excerpt](runs/signoff_stomp_ispp_t19.txt)), which commit db6784b fixes in
the top's ECO stage ([record](runs/top_back_end.rst)). `make signoff
RELEASE=1` on T20's databases has not been run yet; until it passes,
release 1.0 (above) is the released layout. The table of targets gives
T20's figures (commit db6784b).

Release 1.1 changes, against 1.0: taps of both rails that reach the north
edge on TopMetal2 and an abstract that leaves them open, the pump arbiter
midway along the strip with repeaters on the long strip nets, a clock
balanced on the extracted routes in the top's ECO stage (with a clock buffer
among the scan segment end latches and new clock leaves for late port
registers), a timing summary that equals sign-off, and bench runs with
another slave stretching transfers and `hresetn` cutting `BCM_DATA` reads.

## Targets and results

| Target (the specification's) | Result | Run |
| --- | --- | --- |
| `clk` 7.5 ns setup at slow, 1.08 V, 125 C, 5% OCV, 0.22 ns uncertainty | partition +0.138 ns, top +0.290 ns (sign-off, every mode), flat +0.271 ns (sign-off's Liberty) and +0.081 ns (the kit's `libs.ref` Liberty) | P15, T20, `checks/flat_timing.py` |
| Hold at fast (and slow), 50 ps uncertainty | partition +0.073 ns, top +0.057 ns, flat +0.057 ns (sign-off's Liberty) and +0.020 ns (kit) | P15, T20, `checks/flat_timing.py` |
| Five modes timed at every corner (func, shift, capture, mbist, tap; slow, typical and fast) | every mode passes at both levels and flat, including the 40% `scan_out` budget ([summary](runs/timing_summary.rst)) | P15, T20 |
| Port budgets (3.4/3.0 ns page buffer, 4.1 ns pumps, 7.5 ns AHB-Lite, 20 ns TAP, 40% scan) | written with `at_mean_arrival`; sdc check passes at both levels; registers on port paths within 0.28 ns of the mean clock arrival (sign-off's clocks check) | P15, T20 |
| Four partitions in a row on the south edge, top strip above, channels at most 40 um | 30.24 um channels, die 7,226.40 x 842.94 um (the frozen outline) | T20, `checks/targets.py` |
| Partitions start at 52% utilization | 51.8% at the floorplan (1,759.2 x 661.5 um core), 59.5% routed | P15 |
| Partition signals Metal1 to Metal5, grid TopMetal1; top up to TopMetal1, TopMetal2 power only | routing check passes at both levels | P15, T20 |
| Static IR drop within 2% at 1.25 x peak load (1.6% at peak; 0.6% partition, 1.0% top), peak = all four planes verifying with write-back | measured over the workload's window in which all four planes verify (13,856 to 19,519 ns): partition 0.503% at 48.0 mW, top 0.548% at 206.5 mW with the four partitions, its sources at the twelve north-edge taps; sum 1.051% against 1.6% | P15, T20, `checks/targets.py` |
| DRC and LVS | both pass at both levels (the KLayout deck with its extra rules; density not checked) | P15, T20 |
| Eight placement-ordered chains per level, within 2% | partition 277 to 278 flops (0.36% apart), top segments 123 to 124 (0.81%), whole chains through the four planes 1,231 to 1,236 flops | `checks/targets.py` |
| Lockup latches at segment ends and domain changes | 8 in each partition, 34 in the top; each top chain ends on a rising-edge retiming flop and a port buffer | P15, T20 |
| Scan shift through every chain on the final netlists | passes at both levels (partition 277 to 278 cycles, top 1,232 to 1,237), `pump_req`, pulse and sense request held at 0 | `checks/scan_shift.py` |
| No control output unknown after reset (four-state) | passes | `checks/four_state.sh` |
| MBIST March C- under 3,000 cycles, results over TAP and AHB-Lite, on the final netlist | 2,582 cycles; gate-level runs pass on both levels' final netlists | bench, gatesim |
| Hold buffers under 10% of cell area | partition 5.94%, top 7.51% (T20) | `checks/targets.py` |
| Verify pass within the 2 us window (266 cycles) | 265 (upper bound measured at the ports) | bench workload |
| Sense word 255 to the next pump request at most 8 cycles | 7 | bench workload |
| Size | partition 17,851 placed instances (12,093 logic cells) with `BAD_COLUMNS` = 36, top logic 3,759 cells and 9,209 placed instances; 80,613 placed instances in all (four partitions and the top) against the first estimate of 69,000; the specification's sizes are now the measured ones (T20's top has 243,244 um2 of cells against T10's 169,547, with the repeaters on the strip's long nets) | P13, T10, T20, `doc/specification.rst` Sizes |

## Closed and open

Signed off, by level:

- `ispp_plane`: SIGNOFF PASS on P13 (release 1.0, in the recorded run and
  under the release bars) and on P15 (release 1.1's partition, in T19's and
  T20's recorded runs, every figure equal to P13's).
- `stomp_ispp`: SIGNOFF PASS on T10 (release 1.0, in the recorded run and
  under the release bars) and on T20 (release 1.1's top, in its recorded
  run; not yet under the release bars).
- Flat, both levels' netlists with the sign-off's parasitics: the project's
  check passes on T20 (setup +0.271 ns and hold +0.057 ns with the
  sign-off's Liberty, +0.081 ns and +0.020 ns with the kit's `libs.ref`
  Liberty); the signoff command does not judge flat timing.

Closed:

- Specification, interface (with the TAP instruction map, the MBIST result
  bits and the sense request's latency), constraints, integration guide,
  hand-off views and review table, in `doc/`.
- Reference model and self-checking bench (ten runs), which pass bench,
  coverage and mutants at both levels: top 30 of 30 and 20 of 20 mutants (the signoff command set one control mutant aside by its own rule and drew another),
  partition 29 of 30 and 18 of 20, coverage 99.6% / 99.5% (top) and 99.5% /
  99.3% (partition) of lines and branches (T10 and P13).
- Flat timing: each partition clk pin now has a clock buffer of its own after
  the delay cells, so the pin sees the sharp edge that the views'
  clk-to-output arcs assume; T8 drove it from a delay cell with a 0.50 ns
  slew and missed flat setup by 0.087 ns
  ([record](runs/top_back_end.rst)).
- The misses of P8 and T5, each at its cause: wire estimates calibrated to
  the kit's extraction (partition 1.34 and 1.26, top 1.13 and 1.23); the
  AHB-Lite read path by one wait state on reads (the only RTL change since
  freeze, [runs](runs/runs.rst#rtl-freeze)); `scan_out` by a rising-edge
  retiming flop at each chain's end; clock slew by a clock buffer for each
  register left on a trunk net; antenna repair on detailed routes converging
  in up to four rounds; the last slew, load and hold misses by an ECO stage
  on the routed database, in the path to GDS. Records:
  [partition](runs/plane_back_end.rst), [top](runs/top_back_end.rst).
- IR drop measured on the peak-load window that the workload marks with
  `FIGURE peak_start_ns` and `peak_end_ns`.
- `make handoff`: GDS, LEF, Liberty and SPEF at three corners, netlist,
  standalone SDC for each mode, scan chain and pin-order tables and a file
  list with checksums ([doc](doc/handoff.rst)); `make signoff` built them
  from the clean checkout and each view's check passed; the pin-order check
  fails on two swapped lanes (`checks/bad_inputs.py swapped_lanes`).
- Timing summary of every mode, corner and kind of check that sign-off
  reports, both levels and flat: [runs/timing_summary.rst](runs/timing_summary.rst),
  generated by `scripts/timing_summary.py` from P15, T20 and the flat check.
  The script stops unless its least setup and hold equal each run's own
  figures ([seen to stop](runs/timing_summary_check.txt)).
- Supply taps: six `VSS` and six `VDD` TopMetal2 taps that reach the north
  edge side by side, with the abstract open over them, checked by
  `checks/power_taps.tcl` in `make signoff` ([seen to fail on release
  1.0](runs/power_taps_t10.txt)). Built and signed off for grid, IR, DRC and
  LVS in T13 (IR 0.556% and 0.390%, sum with the partition 1.058% against
  1.6%).
- Review of row L1 (AHB-Lite wait state): no fault in the read timing,
  rows L2 and L3 found and fixed in the interface specification, with bench
  cases ([record](runs/review_l1.rst)).
- Bench: `hready` comes from a bus multiplexor with a second simulated
  slave, and the reset_hclk run sweeps `hresetn` around `BCM_DATA` reads; the
  RTL passed both, so no RTL change. Bench, coverage (99.6% / 99.5%) and
  mutants (30 of 30, 20 of 20) pass at the top in the bench's own run.
- The ECO stage prints the extraction after its reroute as its result, the
  repair at global routing removes buffers again (`GRT-0229` did not recur),
  and `flow/lib/common.tcl` holds the constraint check and timing summary
  that both levels use.
- CI (`.ci/run`) passed in a fresh clone with an empty home and no kit
  variables set: 8 passed, 0 failed, 1,694 s at `CI_JOBS=4` on commit
  2ab65aa (the flow code of db6784b), beside T20's `make signoff`; earlier
  1,753 s on c89b284. Top bench, coverage and mutants pass at both levels
  in that run.

Open:

- Release 1.1: `make signoff RELEASE=1` on T20's databases, in a fresh
  clone of the commit that holds T20's `runs/signoff.csv`, and then its
  section in [runs/release.rst](runs/release.rst). Until then release 1.0
  is the released layout, and T20's hand-off views (rebuilt, with their
  manifest, in T20) are those of a signed-off but unreleased layout.
- T20 reused T19's partition and top stages up to the route by their
  content stamps, in a copy of T19's build folder; the one build from an
  empty folder with the final flow code has not been run (T19, at
  2123c37, had the earlier ECO stage).
- Margins on T20: flat setup with the kit's `libs.ref` Liberty (revision
  0.1.4) is +0.081 ns and flat hold +0.020 ns, where the sign-off's Liberty
  reads +0.271 ns and +0.057 ns; the top's sign-off hold is +0.057 ns
  (release 1.0: +0.121 ns), on `u_plane3`'s `bist_fail` into
  `u_mbist_seq` at fast. Release 1.0 itself reads -0.072 ns at the top and
  -0.117 ns flat with the kit's Liberty, on the arbiter's path.
- The top's clock tree stays deep: the tree builder's delay chains put the
  top's registers at a mean of 6.3 ns at slow in T16, and the ECO stage takes
  0.3 ns of it back. The top's cell area grew from 169,547 to 245,124 um2
  with the repeaters every 500 um; hold buffers are 7.51% of it (T19). The
  tree builder clusters sinks by distance over the whole strip (one leaf of
  T19 served registers 0.8 mm apart), and the ECO stage gives the registers
  on port paths that it leaves late new leaves of their own.
- The top's clock tree stage is not repeatable to the bit: from one
  placement (T19's), two runs at 8 threads mirrored 4,975 and 4,977 cells
  in `optimize_mirroring`, the stage's last step, and differ only there;
  two more with the address space fixed (`setarch -R`) were equal byte for
  byte. The tool orders equal-length nets by their address in memory
  ([record](runs/top_back_end.rst)). The flow does not yet run its stages
  that way, so a trial on one build does not predict another to the
  picosecond; the ECO stage measures each build anew.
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
| `bash tests/ci.sh` | The test command that CI runs: lock, bench, coverage and mutants at both levels, the partition through placement with its floorplan check, and early sign-off of each level |
| `make all` | Synthesis and placement of the partition, synthesis of the top |
| `make ispp_plane-final ispp_plane-views` | The partition to GDS through its ECO stage, with its LEF and Liberty views |
| `make stomp_ispp-final` | The top to GDS through its ECO stage, using the partition's views |
| `make handoff` | The hand-off views of both levels from their final databases |
| `make signoff` | Every level from a clean checkout to GDS, the hand-off views, both whole sign-off runs with `--record` and the project's own checks, side by side where they need nothing of each other, with the time of each step |
| `make signoff RELEASE=1` | The same, with the signoff command's release bars in both sign-off runs (no `--record`; the figures are compared with `runs/signoff.csv`) |
| `signoff run signoff/NAME.toml` | A whole sign-off run of one level |
| `python3 scripts/timing_summary.py --runs PLANE TOP --origin TEXT` | The timing summary from both levels' whole sign-off runs and the flat check, which stops unless each run's least setup and hold equal the run's own figures |

Stages rerun when the content of their inputs changes. Thread counts are
pinned (`THREADS`, default 4).

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | Top-level bench and reference model |
| `flow/` | Tcl flow: `lib/` shared stages, one folder per level with setup, floorplan, clock, ECO and SDC files, `handoff.mk` |
| `signoff/` | Sign-off configurations, the specification's limits, open items |
| `checks/` | The project's own checks: scan shift, four-state reset, flat timing, targets, hand-off views |
| `scripts/` | Supply taps, wire calibration, timing summary, hand-off file list |
| `doc/` | Specification, interface, constraints, integration, hand-off, verification, design review |
| `runs/` | Table of runs, the record of each deciding run, sign-off excerpts, timing summary |
