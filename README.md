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

**Status: both levels end SIGNOFF PASS in whole runs; not yet released.**
The partition's whole run with `--record` on P12 ended `SIGNOFF PASS
ispp_plane` ([excerpt](runs/signoff_ispp_plane_p12.txt)), and the top's on T8
ended `SIGNOFF PASS stomp_ispp` ([excerpt](runs/signoff_stomp_ispp_t8.txt)). The
project's flat timing check still misses setup by 0.087 ns (see Open), and
these runs were made from a build folder kept between stages, not yet by one
`make signoff` from a clean checkout. The figures below come from P12 (built
with the flow of commit ddcc8e9) and T8 (built with the flow of commit e690132
and the RTL of b878a86). Later commits change records, documents and the
open-items list only; the one flow change after P12 (`flow/lib/eco.tcl`,
af968bf) is in a branch that P12's ECO stage did not take, since it buffered
no driver.

## Targets and results

| Target (the specification's) | Result | Run |
| --- | --- | --- |
| `clk` 7.5 ns setup at slow, 1.08 V, 125 C, 5% OCV, 0.22 ns uncertainty | partition +0.138 ns, top +0.297 ns (sign-off, every mode); **missed flat**, -0.087 ns | P12, T8, `checks/flat_timing.py` |
| Hold at fast (and slow), 50 ps uncertainty | partition +0.073 ns, top +0.117 ns, flat +0.043 ns | P12, T8, `checks/flat_timing.py` |
| Five modes timed at both corners (func, shift, capture, mbist, tap) | every mode passes at both levels, including the 40% `scan_out` budget | P12, T8 |
| Port budgets (3.4/3.0 ns page buffer, 4.1 ns pumps, 7.5 ns AHB-Lite, 20 ns TAP, 40% scan) | written with `at_mean_arrival`; sdc check passes at both levels | P12, T8 |
| Four partitions in a row on the south edge, top strip above, channels at most 40 um | 30.24 um channels, die 7,226.40 x 842.94 um (the frozen outline) | T8, `checks/targets.py` |
| Partitions start at 52% utilization | 51.8% at the floorplan (1,759.2 x 661.5 um core), 59.5% routed | P12 |
| Partition signals Metal1 to Metal5, grid TopMetal1; top up to TopMetal1, TopMetal2 power only | routing check passes at both levels | P12, T8 |
| Static IR drop within 2% at 1.25 x peak load (1.6% at peak; 0.6% partition, 1.0% top), peak = all four planes verifying with write-back | measured over the workload's window in which all four planes verify (13,856 to 19,519 ns): partition 0.503% at 48.0 mW, top 0.378% at 205.3 mW with the four partitions; sum 0.881% against 1.6% | P12, T8, `checks/targets.py` |
| DRC and LVS | both pass at both levels (the KLayout deck with its extra rules; density not checked) | P12, T8 |
| Eight placement-ordered chains per level, within 2% | partition 277 to 278 flops (0.36% apart), top segments 123 to 124 (0.81%), whole chains through the four planes 1,231 to 1,236 flops | `checks/targets.py` |
| Lockup latches at segment ends and domain changes | 8 in each partition, 34 in the top; each top chain ends on a rising-edge retiming flop and a port buffer | P12, T8 |
| Scan shift through every chain on the final netlists | passes at both levels (partition 277 to 278 cycles, top 1,232 to 1,237), `pump_req`, pulse and sense request held at 0 | `checks/scan_shift.py` |
| No control output unknown after reset (four-state) | passes | `checks/four_state.sh` |
| MBIST March C- under 3,000 cycles, results over TAP and AHB-Lite, on the final netlist | 2,582 cycles; gate-level runs pass on both levels' final netlists | bench, gatesim |
| Hold buffers under 10% of cell area | partition 5.94%, top 6.89% | `checks/targets.py` |
| Verify pass within the 2 us window (266 cycles) | 265 (upper bound measured at the ports) | bench workload |
| Sense word 255 to the next pump request at most 8 cycles | 7 | bench workload |
| Size | partition 17,851 placed instances (12,093 logic cells) with `BAD_COLUMNS` = 36, top logic 3,759 cells and 9,196 placed instances; 80,600 placed instances in all (four partitions and the top) against the first estimate of 69,000; the specification's sizes are now the measured ones | P12, T8, `doc/specification.rst` Sizes |

## Closed and open

Closed:

- Specification, interface (with the TAP instruction map, the MBIST result
  bits and the sense request's latency), constraints, integration guide,
  hand-off views and review table, in `doc/`.
- Reference model and self-checking bench (ten runs), which pass bench,
  coverage and mutants at both levels: top 30 of 30 and 19 of 20 mutants
  (the survivor, plane 1's bad-column map with `write_q` never reset, loads
  0 into an entry that the reset cleared, as `doc/verification.rst` says),
  partition 29 of 30 and 18 of 20, coverage 99.6% / 99.5% (top) and 99.5% /
  99.3% (partition) of lines and branches (T8 and P12).
- Both levels routed to GDS and signed off in whole runs: P12 `SIGNOFF PASS`,
  T8 `SIGNOFF PASS stomp_ispp`. `runs/signoff.csv` was written by those runs with
  `--record`.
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
  list with checksums ([doc](doc/handoff.rst)); each view's check passed on
  P12 and T8, and the pin-order check fails on two swapped lanes
  (`checks/bad_inputs.py swapped_lanes`).
- Timing summary of every mode, both levels and flat:
  [runs/timing_summary.rst](runs/timing_summary.rst), generated by
  `scripts/timing_summary.py` from P12, T8 and the flat check.
- CI (`.ci/run`) passed in a fresh clone with an empty home and no kit
  variables set: 8 passed, 0 failed, 1,036 s at `CI_JOBS=6` on commit
  e76ef21 (later commits change the README only).

Open:

- Flat timing misses setup by 0.087 ns at slow (7 endpoints) from plane 2's
  `busy` register to `u_pump_arbiter/pump_dac[10]`, where the top's run on
  the partition's views passes. The flat path through the partition is
  0.197 ns longer than the view's clk-to-`op_busy` arc. The view's arcs are
  tables of output load only, written with an ideal clk edge, while the top
  drives each partition clk pin through a delay cell with a 0.50 ns slew at
  slow. With that slew set to 0.05 ns at plane 2's first clock buffers in a
  scratch flat timing session, the path read +0.08 ns. The next step is a
  sharp edge at those pins (a clock buffer after the delay cell) or views
  written at that slew. Flat hold passes (+0.043 ns).
- One `make signoff` from a clean checkout at a pinned thread count, with
  the hand-off views, has not been run on the current commit; the last one
  was at cda8e3b (P8, T5, 13,010 s).
- Release 1.0 is not made.
- The review table's row L1 (the AHB-Lite wait state) has had no review of
  its own.
- Known weaknesses: `bench_verify_cycles` is an upper bound measured at the
  ports; the bench ties `hready` to `hreadyout`, so `hready` held low by
  another slave is not exercised, nor a `BCM_DATA` read cut short by
  `hresetn`; status from the `clk` domain still reaches `hrdata` within one
  `clk` period; the VSS taps of the top lie south of a full-width VDD strap
  on TopMetal2 (see `doc/integration.rst`); the scan stage puts each
  retiming flop after its port buffer, and the ECO stage then adds the port
  buffer that sign-off asks for (one more lands on `hrdata[21]`, which a tie
  cell holds at 0); `flow/lib/common.tcl` and
  `flow/lib/top_common.tcl` repeat some setup code.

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
| `make signoff` | Every level from a clean checkout to GDS, the hand-off views, both whole sign-off runs and the project's own checks, with the time of each step |
| `signoff run signoff/NAME.toml` | A whole sign-off run of one level |
| `python3 scripts/timing_summary.py --runs NAMES` | The timing summary from both levels' runs and the flat check |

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
