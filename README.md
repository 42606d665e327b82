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

![Placed layout, LANES = 28](runs/images/r07_placed.png)

The picture shows the placed block of run r07 (macros blue, cell density grey, signal pins red).
It is drawn by `flow/picture.py` from `make picture`.

The block is not signed off. Its flow is written from synthesis to GDS and has routed the frozen
RTL, but the router crashed in its post-processing before the routed database was written, so no
GDS exists yet (run r08). Placed clk_root timing, the clock trees, the hold repair and routing are
not closed, and the whole sign-off run has not been made on a final database.

## Targets and results

The table lists each target of the specification against the figure measured so far. Commits
are those at which the figure was taken.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame work, PN945 workload with a full combining burst | at most 67,200 root cycles | 61,381 | bench `+test=workload`, commit ec8f12f |
| One 512-tap estimate, scaled to 16 rounds | at most 8,200 root cycles | 8,176 (9,709 in 19 rounds) | bench `+test=workload`, commit ec8f12f |
| Lane count | 28 to 40, nearest 32,000 cells | 28 | record r01 |
| Cells | planned 32,000, ceiling 64,000 | 62,993 (flat, after buffer removal) | run r07, commit ec8f12f |
| Utilization at the floorplan | 52% | 52.13% | run r07 |
| Outline | 4:1 | core 5,320.3 x 1,326.8 um (4.010:1), die 5,340.7 x 1,345.2 um | run r07 |
| clk_root setup, placed, slow corner | slack at least -0.41 ns at placement, 0 at sign-off | -1.63 ns (TNS -205 ns, 575 endpoints) | run r07, commit ec8f12f |
| clk_h and clk_q setup, placed | 0 | +3.00 ns and +5.57 ns | run r07 |
| Clock insertion, slow corner | 2.7 ns root, 3.0 ns divided | 4.1 to 7.4 ns root, 4.6 to 5.7 ns half, 4.1 to 4.6 ns quarter | run r08 before repair, `make report-clocks` |
| Clock skew, slow corner | 0.6 ns in each domain and across crossings | 2.85 ns root, 0.64 ns half, up to 2.79 ns across | run r08, `make report-clocks` |
| Hold at slow and fast | 0 after 50 ps uncertainty | repaired in the flow with 12,086 functional and 5,976 shift-mode buffers, setup then -5.47 ns | run r08 |
| Routing | no overflow, no violations | 122 gcells of global overflow, 506 router violations after six iterations, then a router crash before the database was written | run r08 |
| Static IR drop | 3% per rail | not analysed yet: the sign-off run needs the final database | |
| Testbench | all runs pass | 12 of 12 | `signoff run --only bench`, commit 2341f2f |
| Coverage | 90% of lines and branches | passes | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30 (open, five survivors no port shows), 18 of 20 | `signoff run --only mutants`, commit 2341f2f |
| Constraints before routing | no failures | lock, constrained, exceptions and sdc pass | `signoff run --early` on the run r07 placement |

Every open item, with its figure and cause, is listed in `signoff/pending`. The runs are in
`runs/runs.rst`.

## RTL freeze

The RTL is frozen at commit ec8f12f. The synthesized standard cells take 1,408,989 um2 (62,993
cells with synthesis buffers removed) and the ten SRAM macros 2,271,009 um2, so 52% utilization
and the 4:1 outline give a core of 5,320.3 x 1,326.8 um and a die of 5,340.7 x 1,345.2 um (run
r07). From here on an RTL change needs a reason from a report, a review finding or a failing
test, named in its commit.

## Status

Closed so far: the specification, interface and integration documents, the design review, the
bit-accurate reference model and its cases, the full-size RTL of every unit, the top-level
testbench, the constraints of both modes, the flow from synthesis through scan stitching, clock
trees, timing repair, routing and GDS, the floorplan check, the project's own checks (scan
shift, four-state reset, reset-edge, clock-pair slack, clock tree, utilization) and CI.

Open: placed clk_root timing (-1.63 ns against -0.41 ns), the clock trees' insertion and skew
(the tree builder balances the nested clock-gate subtrees poorly), the hold repair that this
skew makes large, global-route overflow and router violations, antenna repair, the final views,
the full sign-off run on a final database, and the items of `signoff/pending`. The mutant bar is
one short (25 of 30), with five survivors that no port or register shows.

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
alone.

Only SIGNOFF PASS from the `signoff` command is sign-off.
