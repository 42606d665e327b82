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

![Routed layout, Metal2 to Metal4](runs/images/r24_routed.png)

The picture shows the routed block of closing run r24, Metal2 (blue), Metal3 (green) and
Metal4 (orange), with the eight frame buffer SRAMs in the corners of the two macro rows. It is
drawn from the GDS by `flow/picture_gds.py` (`make picture-routed`).

The block is not signed off, since only SIGNOFF PASS is sign-off. The last closing run, r24
(`make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit c659fec, RTL 566ec0b, eight
threads), ended in SIGNOFF OPEN with 28 checks passed and only the mutant score open, which is
listed with its cause in `signoff/pending` (`runs/r24_closing_run.rst`). Setup and hold pass in
both modes at every corner, as do DRC, LVS, the clock checks, the electrical limits, IR drop,
the testbench, gate simulation, coverage and equivalence. The project's own checks passed at the
end of the run and on a copy of its database: reset edges, the four-state check, the scan flush, the clock
insertion and skew report and the clock pairs at both corners, and utilization. Commit 7f54877
then corrected the fast corner's copy of the final extraction, which the own fast reports and
the fast views read, and those were run again on the same database.

The run's weakest figures are listed here because they leave little room for a later change.
Shift-mode hold at the fast corner passes at sign-off by 0.0007 ns, on a clk_h to clk_root path
into the spill pass, where the ECO's shift-mode pass had left 0.03 ns by its own figures. The
flow scales resistance and capacitance together by 0.89 at the fast corner, while sign-off scales
only the capacitance, by 0.88, so the flow's clock wires are faster than sign-off's (design
review K23). The half-rate tree's skew is 0.578 ns against 0.6 ns, because the
half-rate reset synchronizer's leaf buffer hangs 950 um east of its branch buffer, on the branch
of the two inner western frame buffers (2.790 ns, the next latest clk_h sink 2.732 ns). Both
are described in `runs/r24_closing_run.rst`.

The ECO stage (`flow/eco.tcl`) repairs the routed database on its own extraction, scaled by
1.11 at the slow corner and 0.89 at the fast corner to stand for sign-off's maximum and minimum
RC. It runs the slow corner in one session, the fast corner in a second and the fast corner's
scan shift mode in a third, and the GDS is built from its result. It keeps the router's wires
through the extraction, locks the unchanged cells while the new and resized ones are legalized,
and routes again every net whose cells or pins changed and every net under a non-default rule.
It repairs setup by sizing and pin swaps and hold by buffers, and puts one delay cell at each
hold endpoint that the repair leaves under 10 ps. It runs no electrical repair, because that
repair counts antenna diodes as fanout and judges the nets that it splits without parasitics
(run r20).

## Targets and results

The table lists each target of the specification against the figure measured so far, with the
run and the RTL commit that gave it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame work, PN945 workload with a full combining burst | at most 67,200 root cycles | 61,381 | bench `+test=workload`, commit 6a3e817 |
| One 512-tap estimate, scaled to 16 rounds | at most 8,200 root cycles | 8,176 (9,709 in 19 rounds) | bench `+test=workload`, commit 6a3e817 |
| Lane count | 28 to 40, nearest 32,000 cells | 28 | record r01 |
| Cells | planned 32,000, ceiling 64,000 | 63,264 logic cells and 17,500 registers, as sign-off counts them | run r24, `signoff run` |
| Utilization at the floorplan | 52% | 52.01% (64.46% on the final database) | run r24, `make own-utilization` |
| Outline | 4:1 | core 5,320.3 x 1,326.8 um (4.010:1), die 5,340.7 x 1,345.2 um | fixed at freeze (run r07) |
| clk_root setup, global route, slow corner at maximum RC | 0 | -0.004 ns (2 endpoints), repaired by the ECO | run r24 |
| Setup at sign-off | 0 | 0.025 ns slow, 2.98 ns typical, 3.30 ns fast (func); shift 5.86 ns slow | run r24, sign-off slack check |
| Hold at sign-off | 0 | 0.068 ns slow, 0.075 ns typical, 0.021 ns fast (func); shift 0.166, 0.082 and 0.0007 ns | run r24, sign-off slack check |
| Clock insertion, slow corner | 2.7 ns root, 3.0 ns divided | 1.89 to 2.57 ns root, 2.00 to 2.79 ns half, 1.86 to 2.13 ns quarter | run r24, `make own-clocks-slow` |
| Clock skew | 0.6 ns in each domain and across crossings | slow: 0.47 ns root, 0.58 ns half, 0.07 ns quarter, crossings up to 0.45 ns (clk_root to clk_h); fast: 0.23, 0.29 and 0.04 ns | run r24, `make own-clocks-slow` and `own-clocks-fast` (fast after commit 7f54877) |
| Clock pairs | setup and hold met for every pair | met for every pair at both corners in functional mode, worst setup 0.037 ns (slow, clk_root to clk_root), worst hold 0.031 ns (fast, clk_h to clk_h) | run r24, `make own-pairs-slow` and `own-pairs-fast` (fast after commit 7f54877) |
| Routing | no overflow, no violations, no opens or shorts | 0 overflow, 0 router violations, sign-off routing check passes | run r24, `signoff run` |
| Antennas | none | 0 nets | run r24, `signoff run` |
| Electrical limits | none over | 0 pins over slew, load or fanout; clock-pin slew within 150 ps at the typical corner | run r24, `signoff run` |
| Static IR drop | 3% per rail | 0.07% (VDD) and 0.11% (VSS), at 102.3 mW on the workload | run r24, `signoff run` |
| DRC and LVS | clean | both pass (SRAM macros read as black boxes, density not checked by the command) | run r24, `signoff run` |
| Scan | eight chains flushed | 0011 through all eight chains of the final netlist | run r24, `make own-scan-shift` |
| Testbench | all runs pass | 16 of 16 on the RTL, 24 of 24 gate simulation items | run r24, `signoff run` |
| Coverage | 90% of lines and branches | 99.0% lines, 98.3% branches | run r24, `signoff run` |
| Mutants | 26 of 30, 14 of 20 control | 24 of 30 (one survivor proved equivalent in run r18 and not since, two more equivalent, three shown at no port in legal use), control 17 of 20 | run r24, `signoff run` |
| Abstract | interface slacks within 0.25 ns of the flat block, LEF matches GDS | 0.084 ns worst (slow hold), LEF and GDS match | run r24, `make abstract-test` after commit 7f54877 |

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
own script, antenna repair within the detailed route and the ECO stage in the chain, setup and
hold in both modes at every corner, the clock insertion and skew targets, the clock pairs, the
electrical limits and clock-pin slew, antennas, routing, DRC, LVS, IR drop, the floorplan check,
the hand-off views built by `make views` from run r24 with the abstract test passing on them,
the clock-pair and reset reports of run r24, release 1.0 and CI.

Open: the mutant score, which is listed with its cause in `signoff/pending`, and the flow's
fast-corner parasitics, which differ from sign-off's (design review K23) and would need a
closing run of their own to change. Release 1.0 comes from the earlier run r19, and no release
has been made from run r24.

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
