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

![Routed layout, Metal2 to Metal4](runs/images/r09_routed.png)

The picture shows the routed block of run r09, Metal2 (blue), Metal3 (green) and Metal4
(orange), with the eight frame buffer SRAMs in the corners of the two macro rows. It is drawn
from the GDS by `flow/picture_gds.py` (`make picture-routed`).

The block is not signed off. Run r09 took the RTL from synthesis to a routed, filled GDS with no
router violations, and `signoff run` was run on it in full, in both modes at the slow, typical
and fast corners. Setup misses by 0.60 ns, hold on scan inputs by 0.28 ns, 93 nets break the
antenna rule, electrical limits are broken on 280 pins, the clock trees miss their insertion
and skew targets, and the final netlist's comparison with the RTL fails while its equivalence
with the synthesized netlist passes. Each miss is listed in `signoff/pending`.

Since run r09 the RTL holds no register that synthesis merges or ties to a constant (the
final netlist's comparison now passes on a synthesized netlist), every clock gate is clocked
by the tree, and body sample 3,779 keeps its received value when it shares a location with
header sample 0. The clock distribution is now placed by script (trunk from the west pin,
generator at the middle of the core, gates copied per register cluster), and a trial on the
r09 netlist (record r10) lowered insertion at the tree stage by 1.6 ns, still over the limits.
No run has been routed on these changes yet.

## Targets and results

The table lists each target of the specification against the figure measured so far, with the
run and the RTL commit that gave it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame work, PN945 workload with a full combining burst | at most 67,200 root cycles | 61,381 | bench `+test=workload`, commit 551265a |
| One 512-tap estimate, scaled to 16 rounds | at most 8,200 root cycles | 8,176 (9,709 in 19 rounds) | bench `+test=workload`, commit 551265a |
| Lane count | 28 to 40, nearest 32,000 cells | 28 | record r01 |
| Cells | planned 32,000, ceiling 64,000 | 62,567 (flat, after buffer removal) | run r09, commit 551265a |
| Utilization at the floorplan | 52% | 52.11% (64.58% routed) | run r09, `make own-utilization` |
| Outline | 4:1 | core 5,320.3 x 1,326.8 um (4.010:1), die 5,340.7 x 1,345.2 um | fixed at freeze (run r07) |
| clk_root setup, placed, slow corner | at least -0.41 ns | -0.22 ns (8 endpoints) | run r09 |
| Setup at sign-off, slow corner | 0 | -0.595 ns on 171 endpoints (func) | run r09, `signoff run` |
| Hold at sign-off | 0 | -0.20 ns slow, -0.28 ns fast, scan inputs only | run r09, `signoff run` |
| Clock insertion, slow corner | 2.7 ns root, 3.0 ns divided | 3.88 to 5.21 ns root, 3.19 to 4.86 ns half, 3.62 to 4.06 ns quarter | run r09, `make own-clocks-slow` |
| Clock skew | 0.6 ns in each domain and across crossings | slow: 0.90 ns root, 1.34 ns half, 1.53 ns root to half; fast: 0.55, 0.58 and 0.72 ns | run r09, `make own-clocks-slow`, `own-clocks-fast` |
| Routing | no overflow, no violations | 0 overflow, 0 router violations after 16 iterations | run r09 |
| Antennas | none | 93 nets | run r09, `signoff run` |
| Static IR drop | 3% per rail | passes, at 77.6 mW on the workload | run r09, `signoff run` |
| DRC and LVS | clean | both pass (SRAM macros read as black boxes, density not checked by the command) | run r09, `signoff run` |
| Scan | eight chains flushed | 0011 through all eight chains of the final netlist | run r09, `make own-scan-shift` |
| Testbench | all runs pass | 16 of 16 items on the RTL, gate simulation on both netlists | run r09, `signoff run` |
| Coverage | 90% of lines and branches | passes | run r09, `signoff run` |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30 (four survivors no port shows), control passes | CI dry run of commit b0d7e46, `signoff run --only mutants` |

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
bit-accurate reference model and its cases, the full-size RTL of every unit, the top-level
testbench, the constraints of both modes, the flow from synthesis to GDS with hand-balanced
clock trees, placed timing within 5% of each period, routing without overflow or violations,
the first full sign-off run, the floorplan check, the project's own checks and CI.

Open: setup and hold at sign-off, antennas after detailed routing, electrical limits, the clock
trees' insertion and skew, the final netlist's comparison with the RTL, an ECO stage on the
routed database, and the items of `signoff/pending`.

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
clock trees and timing repair), `make route`, `make gds` and `make views` (GDS, LEF, Liberty at
the slow and fast corners, netlist, SPEF and SDC in `build/bight_sync/views/`). A stage reruns
when the content of its inputs changes. `make signoff` rebuilds the block to GDS from a clean
checkout, runs `signoff run signoff/bight_sync.toml` in full, and then `make own-checks`: the
reset-edge and four-state Icarus checks, the scan shift simulation of the final netlist, the
worst setup and hold slack for each clock pair at the slow and fast corners, the clock insertion
and skew report at both corners, and utilization. `make unit-timing UNIT=name` times one unit
alone, and `make picture-routed` draws the routed picture from the GDS.

Only SIGNOFF PASS from the `signoff` command is sign-off.
