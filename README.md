<!--
  -----------------------------------------------------------------------------
  README.md
  Bight-SYNC block overview and status
  -----------------------------------------------------------------------------
-->

# Bight-SYNC

Bight-SYNC is the dual-antenna DTMB frame synchronizer and diversity combiner of a vehicle TV
demodulator, hardened as one flat block, `bight_sync`, in IHP SG13G2 at 120.96 MHz. It finds the
PN frame header of both antenna branches, returns timing and frequency corrections to the front
end, estimates each branch's channel impulse response twice per frame with 28 correlator lanes,
removes the header's multipath tail from the frame body, restores the body's cyclic tail, sends
bodies and responses to the transform block, and combines the returned carriers of both branches
by maximum-ratio combining with a block exponent. Ten SRAM macros hold the frame buffers and the
responses, and a register ring node on its own clock holds configuration and status.

![Routed layout, Metal2 to Metal4](runs/images/r22_routed.png)

The picture shows the routed block of run r22, Metal2 (blue), Metal3 (green) and Metal4
(orange), with the eight frame buffer SRAMs in the corners of the two macro rows. It is drawn
from the GDS by `flow/picture_gds.py` (`make picture-routed`).

The block is not signed off. The last closing run, r22, is `make signoff SIGNOFF_FLAGS=--record`
on a clean clone of commit 81bf883 (RTL 566ec0b) with eight threads, the first with the clock
trees built by the flow's own script (`runs/r22_closing_run.rst`). Its verdict is SIGNOFF FAIL: 26 checks passed, two failed on misses that the new trees brought
(hold in scan shift mode at the fast corner, clock-pin slew at the typical corner, both below), and
the mutant score stands open in the pending list. DRC, LVS, routing, antennas, IR drop (0.08%),
power (96.2 mW), the electrical limits, the testbench, gate simulation, coverage, equivalence,
the crossings and the constraints pass.

The clock trees of run r22 meet the specification's insertion and skew targets at both corners
(clk_root 1.93 to 2.58 ns at the slow corner against 2.7 ns, every crossing within 0.47 ns
against 0.6 ns), and every project check passes on its database. Setup passes in both modes at
every corner, and hold in functional mode. Two misses came with the new trees. In scan shift mode
the dividers are bypassed, so clk_h loses the divider flop's delay, and 8 clk_h to clk_root
endpoints missed hold at the fast corner by up to 0.009 ns, because the ECO repaired functional
mode only. And 153 clock pins under 31 clock gate copies, whose registers were spread over 86 to
110 um, read up to 188 ps of slew at the typical corner against 150 ps. Commit f2bddb2 adds an
ECO pass for shift-mode hold, which passed sign-off's slack check in both modes at every corner
on the run's database (trial r22s2, hold 0.0126 ns), and holds each gate copy's registers to
60 um of half perimeter, which was tried to the global route only (trial t22b). No closing run
has used that commit yet. The mutant score is 24 of 30 against 26. Each miss is listed in
`signoff/pending`. Release 1.0 (`doc/release_1.0.rst`, tag `v1.0`) comes from the earlier run
r19.

The ECO stage (`flow/eco.tcl`) repairs the routed database at sign-off's extraction, the slow
corner in one session, the fast corner in a second and the fast corner's scan shift mode in a
third, and the GDS is built from its result.
It keeps the router's wires through the extraction and routes again every net whose cells or
pins changed and every net under a non-default rule. It repairs setup by sizing and pin swaps
and hold by buffers, and puts one delay cell at each hold endpoint that the repair leaves
under 10 ps. It runs no electrical repair, because that repair counts antenna diodes as
fanout and judges the nets that it splits without parasitics (run r20).

## Targets and results

The table lists each target of the specification against the figure measured so far, with the
run and the RTL commit that gave it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame work, PN945 workload with a full combining burst | at most 67,200 root cycles | 61,381 | bench `+test=workload`, commit 6a3e817 |
| One 512-tap estimate, scaled to 16 rounds | at most 8,200 root cycles | 8,176 (9,709 in 19 rounds) | bench `+test=workload`, commit 6a3e817 |
| Lane count | 28 to 40, nearest 32,000 cells | 28 | record r01 |
| Cells | planned 32,000, ceiling 64,000 | 63,264 logic cells and 17,500 registers, as sign-off counts them | run r22 sign-off |
| Utilization at the floorplan | 52% | 52.01% (63.77% on the final database) | run r22, `make own-utilization` |
| Outline | 4:1 | core 5,320.3 x 1,326.8 um (4.010:1), die 5,340.7 x 1,345.2 um | fixed at freeze (run r07) |
| clk_root setup, global route, slow corner at maximum RC | 0 | -0.209 ns (3 endpoints) | run r22 |
| Setup at sign-off | 0 | 0.083 ns slow, 2.98 ns typical, 3.30 ns fast (func); shift 5.74 ns slow | run r22, `make signoff` |
| Hold at sign-off | 0 | 0.116 ns slow, 0.092 ns typical, 0.023 ns fast (func); shift 0.117 and 0.051 ns, and -0.009 ns fast on 8 endpoints (0.0126 ns with the shift-mode ECO pass, trial r22s2) | run r22, `make signoff` |
| Clock insertion, slow corner | 2.7 ns root, 3.0 ns divided | 1.93 to 2.58 ns root, 2.00 to 2.64 ns half, 1.83 to 2.08 ns quarter | run r22, `make own-clocks-slow` |
| Clock skew | 0.6 ns in each domain and across crossings | slow: 0.43 ns root, 0.42 ns half, 0.05 ns quarter, crossings up to 0.47 ns (clk_q to clk_h); fast: 0.21, 0.18 and 0.03 ns, crossings up to 0.17 ns | run r22, `make own-clocks-slow`, `own-clocks-fast` |
| Clock pairs | setup and hold met for every pair | met for every pair at both corners in functional mode, worst hold 0.022 ns (fast, clk_root to clk_root) | run r22, `runs/reports/clock_pairs.rpt` |
| Routing | no overflow, no violations, no opens or shorts | 0 overflow, 0 router violations, sign-off routing check passes | run r22, `make signoff` |
| Antennas | none | 0 nets | run r22, `make signoff` |
| Electrical limits | none over | 0 pins over slew, load or fanout | run r22, `make signoff` |
| Static IR drop | 3% per rail | 0.08% on each rail, at 96.2 mW on the workload | run r22, `make signoff` |
| DRC and LVS | clean | both pass (SRAM macros read as black boxes, density not checked by the command) | run r22, `make signoff` |
| Scan | eight chains flushed | 0011 through all eight chains of the final netlist | run r22, `make own-scan-shift` |
| Testbench | all runs pass | 16 of 16 on the RTL, 24 of 24 gate simulation items | run r22, `make signoff` |
| Coverage | 90% of lines and branches | 99.0% lines, 98.3% branches | run r22, `make signoff` |
| Mutants | 26 of 30, 14 of 20 control | 24 of 30 (one survivor proved equivalent in run r18 and not since, two more equivalent, three shown at no port in legal use), control 17 of 20 | run r22, `make signoff` |
| Abstract | interface slacks within 0.25 ns of the flat block, LEF matches GDS | 0.108 ns worst (slow hold), LEF and GDS match | run r22, `make abstract-test` |

Every open item, with its figure and cause, is listed in `signoff/pending`. The runs are in
`runs/runs.rst`, and the last full sign-off run's figures in `runs/signoff.csv`.

## RTL freeze

The RTL was frozen at commit ec8f12f. The synthesized standard cells took 1,408,989 um2 (62,993
cells with synthesis buffers removed) and the ten SRAM macros 2,271,009 um2, so 52% utilization
and the 4:1 outline gave a core of 5,320.3 x 1,326.8 um and a die of 5,340.7 x 1,345.2 um (run
r07). The outline is fixed at these figures in the floorplan. One change has been made since,
with its reason in the commit: commit 551265a gives root logic a phase counter on the root tree,
because the divider's own bits reached it 3 ns early (run r09).

## Status

Closed so far: the specification, interface and integration documents, the design review, the
bit-accurate reference model and its cases, the full-size RTL of every unit with the CFO
estimate by despreading the header, the top-level testbench with its CFO latency check, the
constraints of both modes, the flow from synthesis to GDS with clock trees built by the flow's
own script, antenna repair within the detailed route and the ECO stage in the chain, the clock
trees' insertion and skew at both corners, setup in every mode and corner, hold in functional
mode, the electrical limits, antennas, routing, LVS, IR drop, the floorplan check, the hand-off
views built by `make views` from run r22 with the abstract test passing on them, the clock-pair
and reset reports of run r22, every project check, release 1.0 and CI.

Open: the mutant score, and shift-mode hold at the fast corner until a closing run with the
ECO's shift-mode pass, as listed in `signoff/pending`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes, release note (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file, top `bight_sync` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate Python reference model, case generator and model self-checks |
| `tests/cases/` | generated testbench cases (`model/make_cases.py`) |
| `tests/checks/` | reset-edge, four-state and scan shift benches of the own checks |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage, floorplan check, layout picture |
| `signoff/` | sign-off configuration, the specification's locked limits, pending list |
| `runs/` | run table and run records |

## Building and testing

The tools needed are the installed `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module, Python 3 with NumPy, GNU
make, and the IHP SG13G2 kit in `$PDK_ROOT`. The flow also reads the IHP platform files of the
OpenROAD flow scripts in `$FLOW_HOME` (technology LEF, cell LEF, RC settings and rules, ABC
scripts) where they lie.

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run
signoff/bight_sync.toml --only lock,design,bench,coverage,mutants`, the flow through detailed
placement with the floorplan check, and `signoff run --early` on the placed database, and ends
with a line `N passed, N failed`.

The stage targets are `make synth`, `make floorplan`, `make place`, `make clock` (scan chains,
clock trees and timing repair), `make route`, `make eco`, `make eco-fast` and `make eco-shift`
(the ECO stage's slow, fast and shift-mode passes on the routed database), `make gds` and `make views` (GDS, LEF, Liberty at
the slow and fast corners, netlist, SPEF and SDC in `build/bight_sync/views/`). A stage reruns
when the content of its inputs changes. `make signoff` rebuilds the block to GDS from a clean
checkout, runs `signoff run signoff/bight_sync.toml` in full (`SIGNOFF_FLAGS=--record` writes
the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars in a run of
its own, since a release compares the figures with that record), and then `make own-checks`: the
reset-edge and four-state Icarus checks, the scan shift simulation of the final netlist, the
worst setup and hold slack for each clock pair at the slow and fast corners, the clock insertion
and skew report at both corners, and utilization. `make unit-timing UNIT=name` times one unit
alone, and `make picture-routed` draws the routed picture from the GDS.

Only SIGNOFF PASS from the `signoff` command is sign-off.
