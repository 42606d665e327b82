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

![Routed layout, Metal2 to Metal4](runs/images/r23p_routed.png)

The picture shows the routed block of trial r23p (run r23's routed database after the ECO's
slow and fast passes), Metal2 (blue), Metal3 (green) and Metal4 (orange), with the eight frame
buffer SRAMs in the corners of the two macro rows. It is drawn from the GDS by
`flow/picture_gds.py` (`make picture-routed`).

The block is not signed off. The last closing run, r23 (`make signoff SIGNOFF_FLAGS=--record` on
a clean clone of commit c601b48, RTL 566ec0b, eight threads), stopped in the ECO's scan shift
mode pass, whose 112 hold buffers crowded the middle of the block so that the incremental
global route (GRT-0116) and then the detailed route (DRT-0352) gave up
(`runs/r23_closing_run.rst`). The last closing run that reached the sign-off is r22 (SIGNOFF
FAIL, 26 passed, `runs/r22_closing_run.rst`).

Trial r23p ran the final stage and the whole sign-off on run r23's database after the ECO's
slow and fast passes. Its verdict is SIGNOFF FAIL, 27 passed, with slack and record failed and the
mutant score open. The record check compares the figures with run r22's in `runs/signoff.csv`,
and the new trees moved three of them (power 103.4 against 96.2 mW, cell area and timed
endpoints). Clock-pin slew now passes (136.8 ps at worst, the fix of run r22's miss), as do
DRC, LVS, routing, antennas, IR drop, the electrical limits, the testbench, gate simulation,
coverage, equivalence, the crossings and the constraints. Setup missed by 0.053 ns on 75 clock
gate enables, because the fast pass's routing took the slow corner's setup from 0.026 to
-0.032 ns by the flow's figures. Commit e379b11 locks the unchanged cells while the ECO
legalizes and raises the ECO's setup margin to 0.12 ns, and on the same database (trial e23)
sign-off's setup then passed at 0.016 ns. Shift-mode hold at the fast corner missed by
0.0059 ns on 9 endpoints without the shift-mode pass. Commit f461dd1 runs that pass with a
reserve of 0.03 ns instead of 0.07 ns, and on trial e23's result it put in 17 buffers, routed
clean, and sign-off's slack check passed in both modes at every corner (trial e23s, setup
0.016 ns, hold 0.019 ns). On that database clk_root reaches 2.699 ns, every clock pair meets
setup and hold at both corners, and DRC was not run.

The clock trees of run r23 left no margin on the insertion limit. clk_root reached 2.742 ns at
the slow corner on the detailed route before the ECO and 2.697 ns on trial r23p's final
database, against 2.7 ns, on two groups where the tree stage's equal-count cuts fell across
gaps between clusters. Commit f5d5f76 cuts each level where the larger box is smallest, and
on a global route of the same placement clk_root then reads 2.008 to 2.567 ns (2.036 to 2.676
ns with run r23's trees) and clk_h 2.078 to 2.731 ns (trial t23g). No closing run has used
commits e379b11 to f5d5f76 yet. The mutant score is 24 of 30 against 26, listed with its cause
in `signoff/pending`. Release 1.0 (`doc/release_1.0.rst`, tag `v1.0`) comes from the earlier run
r19.

The ECO stage (`flow/eco.tcl`) repairs the routed database at sign-off's extraction, the slow
corner in one session, the fast corner in a second and the fast corner's scan shift mode in a
third, and the GDS is built from its result. It keeps the router's wires through the
extraction, locks the unchanged cells while the new and resized ones are legalized, and routes
again every net whose cells or pins changed and every net under a non-default rule. It
repairs setup by sizing and pin swaps and hold by buffers, and puts one delay cell at each
hold endpoint that the repair leaves under 10 ps. It runs no electrical repair, because that repair counts antenna diodes as
fanout and judges the nets that it splits without parasitics (run r20).

## Targets and results

The table lists each target of the specification against the figure measured so far, with the
run and the RTL commit that gave it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame work, PN945 workload with a full combining burst | at most 67,200 root cycles | 61,381 | bench `+test=workload`, commit 6a3e817 |
| One 512-tap estimate, scaled to 16 rounds | at most 8,200 root cycles | 8,176 (9,709 in 19 rounds) | bench `+test=workload`, commit 6a3e817 |
| Lane count | 28 to 40, nearest 32,000 cells | 28 | record r01 |
| Cells | planned 32,000, ceiling 64,000 | 63,264 logic cells and 17,500 registers, as sign-off counts them | trial r23p, `signoff run` |
| Utilization at the floorplan | 52% | 52.01% (64.46% on the final database) | trial r23p, `make own-utilization` |
| Outline | 4:1 | core 5,320.3 x 1,326.8 um (4.010:1), die 5,340.7 x 1,345.2 um | fixed at freeze (run r07) |
| clk_root setup, global route, slow corner at maximum RC | 0 | -0.055 ns (2 endpoints); -0.004 ns with the cuts of commit f5d5f76 (trial t23g) | run r23 |
| Setup at sign-off | 0 | 0.016 ns slow, 2.98 ns typical, 3.31 ns fast (func); shift 5.61 ns slow (trial r23p without commit e379b11: -0.053 ns on 75 gate enables) | trial e23s, sign-off slack check |
| Hold at sign-off | 0 | 0.139 ns slow, 0.084 ns typical, 0.023 ns fast (func); shift 0.195, 0.084 and 0.019 ns (trial r23p without the shift-mode pass: -0.0059 ns fast on 8 endpoints) | trial e23s, sign-off slack check |
| Clock insertion, slow corner | 2.7 ns root, 3.0 ns divided | 1.94 to 2.70 ns root (2.699), 1.99 to 2.65 ns half, 1.85 to 2.10 ns quarter; 2.742 ns root on run r23's detailed route before the ECO; 2.008 to 2.567 ns root on the global route with commit f5d5f76 | trial e23s and run r23, project clock report; trial t23g |
| Clock skew | 0.6 ns in each domain and across crossings | slow: 0.55 ns root, 0.44 ns half, 0.06 ns quarter, crossings up to 0.46 ns (clk_q to clk_h); fast: 0.25, 0.19 and 0.03 ns (trial r23p) | trial e23s, project clock report; trial r23p, `make own-clocks-fast` |
| Clock pairs | setup and hold met for every pair | met for every pair at both corners in functional mode, worst setup 0.033 ns (slow, clk_root to clk_root), worst hold 0.019 ns (fast, clk_root to clk_h) | trial e23s, project pair report |
| Routing | no overflow, no violations, no opens or shorts | 0 overflow, 0 router violations, sign-off routing check passes | trial r23p, `signoff run` |
| Antennas | none | 0 nets | trial r23p, `signoff run` |
| Electrical limits | none over | 0 pins over slew, load or fanout; clock-pin slew within 150 ps at the typical corner | trial r23p, `signoff run` |
| Static IR drop | 3% per rail | 0.09% on each rail, at 103.4 mW on the workload | trial r23p, `signoff run` |
| DRC and LVS | clean | both pass (SRAM macros read as black boxes, density not checked by the command) | trial r23p, `signoff run` |
| Scan | eight chains flushed | 0011 through all eight chains of the final netlist | trial r23p, `make own-scan-shift` |
| Testbench | all runs pass | 16 of 16 on the RTL, 24 of 24 gate simulation items | trial r23p, `signoff run` |
| Coverage | 90% of lines and branches | 99.0% lines, 98.3% branches | trial r23p, `signoff run` |
| Mutants | 26 of 30, 14 of 20 control | 24 of 30 (one survivor proved equivalent in run r18 and not since, two more equivalent, three shown at no port in legal use), control 17 of 20 | trial r23p, `signoff run` |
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
own script, antenna repair within the detailed route and the ECO stage in the chain, the
electrical limits and clock-pin slew, antennas, routing, LVS, IR drop, the floorplan check, the
hand-off views built by `make views` from run r22 with the abstract test passing on them, the
clock-pair and reset reports of run r22, release 1.0 and CI.

Open: a closing run of the current flow to the sign-off (setup, hold in both modes and the clock
insertion were met on run r23's route only in trials, clk_root by 0.001 ns), and the mutant
score, which is listed in `signoff/pending`.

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
