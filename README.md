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

**Status: not signed off.** Both levels are routed to GDS and have had a
whole `signoff` run in every mode, each ending SIGNOFF OPEN with every miss
listed. Setup and electrical items are open at both
levels, and hold, clock slew, a scan output and an antenna net at the top, as
listed below and in `signoff/pending`. The figures in this file come from
`make signoff` run in a fresh clone of commit cda8e3b (runs P8 and T5, 13,010 s
end to end at 8 threads, [console excerpt](runs/make_signoff_cda8e3b.txt)).
The path to GDS at the current commit is the same: the one stage script
changed since, the top's scan stitching, gives the same chains on T5's
placement (compared file for file), and the commits since otherwise add
documents, the open items, recorded figures and an ECO stage that the final
stage does not read (a trial, see below). **The RTL is frozen** at the `rtl/` tree of commit
f3ab018, with the outlines in [runs](runs/runs.rst#rtl-freeze): partition
1,768.80 x 669.06 um, die 7,226.40 x 842.94 um.

## Targets and results

| Target (the specification's) | Result | Run |
| --- | --- | --- |
| `clk` 7.5 ns setup at slow, 1.08 V, 125 C, 5% OCV, 0.22 ns uncertainty | **missed**: partition -0.493 ns (4 endpoints, mask path), top -1.056 ns (AHB-Lite read path), flat -1.190 ns | P8, T5 ([runs](runs/runs.rst)), `checks/flat_timing.py` |
| Hold at fast (and slow), 50 ps uncertainty | partition +0.057 ns; **missed** at the top, -0.072 ns (slow) and -0.063 ns (fast) on scan hops in the pass decision; flat -0.154 ns | P8, T5 |
| Five modes timed at both corners (func, shift, capture, mbist, tap) | every mode timed; sdc, constrained and exceptions pass at both levels; **missed**: `scan_out` output setup -0.156 ns in func, capture, mbist and tap (shift passes) | P8, T5 |
| Port budgets (3.4/3.0 ns page buffer, 4.1 ns pumps, 7.5 ns AHB-Lite, 20 ns TAP, 40% scan) | written with `at_mean_arrival`; sdc check passes at both levels | P8, T5 |
| Four partitions in a row on the south edge, top strip above, channels at most 40 um | 30.24 um channels, die 7,226.40 x 842.94 um | T5, `checks/targets.py` |
| Partitions start at 52% utilization | 51.8% at the floorplan (1,759.2 x 661.5 um core), 58.9% routed | P8, `checks/targets.py` |
| Partition signals Metal1 to Metal5, grid TopMetal1; top up to TopMetal1, TopMetal2 power only | routing check passes at both levels | P8, T5 |
| Static IR drop within 2% at 1.25 x peak (1.6% at peak; 0.6% partition, 1.0% top) | partition 0.409%, top 0.324%; sum 0.733% | P8, T5, `checks/targets.py` |
| DRC and LVS | both pass at both levels (the KLayout deck with its extra rules; density not checked) | P8, T5 |
| Eight placement-ordered chains per level, within 2% | partition 277 to 278 flops (0.36%), top segments 121 to 123 (1.65%) | `checks/targets.py` |
| Lockup latches at segment ends and domain changes | 8 in each partition, 34 in the top | P8, T5 |
| Scan shift through every chain on the final netlists | passes at both levels (partition 277 to 278 cycles, top 1,229 to 1,235), `pump_req`, pulse and sense request held at 0 | `checks/scan_shift.py` |
| No control output unknown after reset (four-state) | passes | `checks/four_state.sh` |
| MBIST March C- under 3,000 cycles, results over TAP and AHB-Lite, on the final netlist | 2,582 cycles; gate-level runs pass on the partition's final netlist (P8) and the top's (T5) | bench, gatesim |
| Hold buffers under 10% of cell area | partition 5.42%, top 4.94% | `checks/targets.py` |
| Verify pass within the 2 us window (266 cycles) | 265 (upper bound measured at the ports) | bench workload |
| Sense word 255 to the next pump request at most 8 cycles | 7 | bench workload |
| Size estimates: 14,000 instances a partition, 13,000 top | partition 17,358 placed with `BAD_COLUMNS` = 36, **24% over**; top logic 4,018 cells at synthesis, **69% under** | P8, T5, [plane size](runs/plane_size.rst) |

## Closed and open

Closed:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  constraints (`doc/constraints.rst`) and the review table
  (`doc/design_review.rst`).
- Reference model (`model/`) and the self-checking bench (`tb/`, ten runs),
  which pass `signoff run --only lock,design,bench,coverage,mutants` at both
  levels and in CI: coverage 99.6% of lines and 99.5% of branches at the top,
  mutants 30 of 30 and 20 of 20 at the top, 29 of 30 and 17 of 20 at the
  partition.
- The flow of both levels to GDS, scan chains, clock trees and the hand-off
  views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC), with gate-level
  simulation, equivalence, crossings, DRC, LVS and IR passing at both levels,
  and the project's scan shift, four-state and targets scripts passing.
- `make signoff` rebuilt both levels from a clean checkout to GDS, ran both
  whole sign-off runs and the project's scripts, and reported its time:
  13,010 s at 8 threads (P8, T5). The partition came out with P7's setup,
  hold and electrical figures.
- RTL freeze, with the outlines that the runs used ([runs](runs/runs.rst#rtl-freeze)).
- `runs/signoff.csv` holds both levels' figures, written by whole runs with
  `--record` on P8's and T5's databases, with every miss in
  `signoff/pending`: the partition's ended SIGNOFF OPEN (open: slack,
  electrical; [excerpt](runs/signoff_ispp_plane_p8.txt)) and the top's
  SIGNOFF OPEN (open: antenna, slack, clocks, electrical, levels;
  [excerpt](runs/signoff_stomp_ispp_t5.txt)).

Open (each with its figure in `signoff/pending`):

- Setup at the partition: the mask logic sits north of the inhibit macros and
  its last gate drives round the macro row to the port band (-0.493 ns).
- Setup at the top: the AHB-Lite read path from `haddr` to `hrdata`
  (-1.056 ns) spends 2.2 ns in undersized fanout buffers of the address
  decode. A trial fence for the register file stopped global routing
  (`GRT-0228`) and was dropped.
- Hold at the top on scan hops between the pass decision's gated count
  registers (-0.072 ns), and `scan_out` output setup in the functional modes
  (-0.156 ns), where plane 3's lockup latch launches at the falling edge.
- Electrical limits on long nets at both levels (partition 17 slew and 15
  capacitance pins, top 25 and 41), clock slew at the top (268 ps on 3 pins
  left on trunk nets) and one antenna net at the top. An ECO stage on the
  routed database (`make ispp_plane-eco`) took the partition's slew misses
  from 17 pins to 3 by its own extraction but not the rest, and added a
  recovery miss, so it is a trial out of the path to GDS
  ([record](runs/plane_back_end.rst)).
- Flat timing across the hierarchy misses by the same paths (-1.190 ns setup,
  -0.154 ns hold).
- The top's `levels` item stays open while the partition's run is not a pass.
- Size: the partition is 24% over its estimate and the top logic 69% under.
  Nothing is padded or cut to move these.
- Four mutants of the partition survive that change nothing at the ports
  ([bench record](runs/bench.rst)).
- Known weaknesses: `bench_verify_cycles` is an upper bound measured at the
  ports; `flow/lib/common.tcl` and `flow/lib/top_common.tcl` repeat some setup
  code.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, with the IHP
SG13G2 kit under `$PDK_ROOT`. `build/` holds every output.

| Command | What it does |
| --- | --- |
| `bash tests/ci.sh` | The test command that CI runs: lock, bench, coverage and mutants at both levels, the partition through placement with its floorplan check, and early sign-off of each level |
| `make all` | Synthesis and placement of the partition, synthesis of the top |
| `make ispp_plane-final` | The partition to GDS, with its LEF and Liberty views |
| `make stomp_ispp-final` | The top to GDS, using the partition's views |
| `make signoff` | Every level from a clean checkout to GDS, both whole sign-off runs and the project's own checks, with the time of each step |
| `make ispp_plane-eco`, `make stomp_ispp-eco` | The ECO trial on a routed database (not read by the final stage) |
| `signoff run signoff/NAME.toml` | A whole sign-off run of one level |

Stages rerun when the content of their inputs changes. Thread counts are
pinned (`THREADS`, default 4).

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | Top-level bench and reference model |
| `flow/` | Tcl flow: `lib/` shared stages, one folder per level with setup, floorplan, clock, ECO and SDC files |
| `signoff/` | Sign-off configurations, the specification's limits, open items |
| `checks/` | The project's own checks: scan shift, four-state reset, flat timing, targets |
| `doc/` | Specification, interface, constraints, design review |
| `runs/` | Table of runs and the record of each deciding run |
