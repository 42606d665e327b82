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

![Routed layout, Metal2 to Metal4](runs/images/r18_routed.png)

The picture shows the routed block of run r18, Metal2 (blue), Metal3 (green) and Metal4
(orange), with the eight frame buffer SRAMs in the corners of the two macro rows. It is drawn
from the GDS by `flow/picture_gds.py` (`make picture-routed`).

The block is not signed off. Run r18 is `make signoff` on a clean clone of commit 8275fbb
(RTL 6a3e817) with eight threads. The ECO stage, then in the chain to the GDS, left 33 clock
nets open, so the final database was built again from the detailed route (commit 4620c92) and
`make signoff SIGNOFF_FLAGS=--record` was run on it in the same clone. Its verdict
is SIGNOFF FAIL: 25 checks passed, antenna failed, and mutants, slack and electrical are open. Setup misses by 0.154 ns on one spill pass endpoint at the slow corner, and hold
by 0.005 ns on one clk_q to clk_h endpoint at the fast corner. No net breaks the antenna ratio
and no clock pin is over the fanout limit, while 127 scan enable pins are over the slew limit
and 11 pins over the fanout limit. DRC, routing, LVS, IR drop (0.13%), power (87.1 mW), the testbench, coverage,
equivalence, the crossings and the constraints pass. The antenna check failed only
because the pending list still held a row for the antenna net of run r17, with nothing under
it, and the row is removed. The mutant score is 25 of 30 against 26, and none of the five survivors shows at
a port in legal use. The clock trees miss their insertion limits and the
clk_root skew limit at the slow corner, and pass at the fast corner. Each miss is listed in
`signoff/pending`, and the run is recorded in `runs/r18_closing_run.rst`.

The ECO stage (`flow/eco.tcl`) repairs the routed database at sign-off's extraction, the slow
corner in one session and the fast corner in a second, keeps the router's wires through the
extraction, and routes again only the nets whose cells or pins changed. In run r18 its slow
pass left 33 clock nets open and lost 0.85 ns of setup on its own fanout buffers, and the fast
pass's detailed route stopped on the open nets (DRT-0206). Both passes (`make eco`,
`make eco-fast`) therefore stand outside the chain, and the GDS is built from the detailed
route.

## Targets and results

The table lists each target of the specification against the figure measured so far, with the
run and the RTL commit that gave it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame work, PN945 workload with a full combining burst | at most 67,200 root cycles | 61,381 | bench `+test=workload`, commit 6a3e817 |
| One 512-tap estimate, scaled to 16 rounds | at most 8,200 root cycles | 8,176 (9,709 in 19 rounds) | bench `+test=workload`, commit 6a3e817 |
| Lane count | 28 to 40, nearest 32,000 cells | 28 | record r01 |
| Cells | planned 32,000, ceiling 64,000 | 62,971 logic cells and 17,500 registers, as sign-off counts them | run r18 sign-off |
| Utilization at the floorplan | 52% | 51.98% (64.8% on the final database) | run r18, `make own-utilization` |
| Outline | 4:1 | core 5,320.3 x 1,326.8 um (4.010:1), die 5,340.7 x 1,345.2 um | fixed at freeze (run r07) |
| clk_root setup, global route, slow corner at maximum RC | 0 | -0.208 ns (73 endpoints) | run r18 |
| Setup at sign-off | 0 | -0.154 ns slow (1 endpoint), 2.94 ns typical, 3.27 ns fast (func); shift passes | run r18, `make signoff` |
| Hold at sign-off | 0 | 0.101 ns slow, 0.044 ns typical, -0.005 ns fast (1 endpoint, clk_q to clk_h) in func; shift passes (0.014 ns fast) | run r18, `make signoff` |
| Clock insertion, slow corner | 2.7 ns root, 3.0 ns divided | 2.09 to 3.20 ns root, 2.45 to 3.27 ns half, 2.40 to 2.76 ns quarter | run r18, `make own-clocks-slow` |
| Clock skew | 0.6 ns in each domain and across crossings | slow: 0.88 ns root, 0.56 ns half, 0.10 ns quarter, crossings at most 0.56 ns; fast: 0.39, 0.25 and 0.05 ns | run r18, `make own-clocks-slow`, `own-clocks-fast` |
| Clock pairs | setup and hold met for every pair | clk_root to clk_root setup -0.103 ns at slow, clk_q to clk_h hold -0.009 ns at fast, the others pass | run r18, `runs/reports/clock_pairs.rpt` |
| Routing | no overflow, no violations, no opens or shorts | 0 overflow, 0 router violations, sign-off routing check passes | run r18, `make signoff` |
| Antennas | none | 0 nets | run r18, `make signoff` and `signoff run --only antenna` |
| Electrical limits | none over | 127 pins over slew (scan enable), 0 over load, 11 over fanout (13 loads), no clock pin | run r18, `make signoff` |
| Static IR drop | 3% per rail | 0.13% (VSS), 0.09% (VDD), at 87.1 mW on the workload | run r18, `make signoff` |
| DRC and LVS | clean | both pass (SRAM macros read as black boxes, density not checked by the command) | run r18, `make signoff` |
| Scan | eight chains flushed | 0011 through all eight chains of the final netlist | run r18, `make own-scan-shift` |
| Testbench | all runs pass | 16 of 16 on the RTL, 24 of 24 gate simulation items | run r18, `make signoff` |
| Coverage | 90% of lines and branches | 99.0% lines, 98.3% branches | run r18, `make signoff` |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30 (two survivors equivalent, three shown at no port in legal use), control passes | run r18, `make signoff` |
| Abstract | interface slacks within 0.25 ns of the flat block, LEF matches GDS | 0.153 ns worst (slow hold), LEF and GDS match | run r18, `make abstract-test` |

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
constraints of both modes, the flow from synthesis to GDS with a designed clock distribution,
split tree buffers and antenna repair within the detailed route, antennas, routing, LVS, IR
drop, the floorplan check, the hand-off views built by `make views` from run r18 with the
abstract test passing on them, the clock-pair and reset reports of run r18, the project's own
checks except the slow corner's clock report, and CI.

Open: setup at the slow corner and hold at the fast corner (one endpoint each), electrical
limits, the mutant score, the clock trees' insertion and clk_root skew at the slow corner, the
ECO stage, which leaves clock nets open and stands outside the chain to the GDS, the release
(`signoff run --release` has not been run and no version is tagged), and the items of
`signoff/pending`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review (reStructuredText) |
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
clock trees and timing repair), `make route`, `make eco` and `make eco-fast` (the ECO
stage's slow and fast passes on the routed database, outside the chain), `make gds` (from the detailed route) and `make views` (GDS, LEF, Liberty at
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
