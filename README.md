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

![Placed layout, LANES = 28](runs/images/r05_placed.png)

The picture shows the placed block of run r05 (macros blue, cell density grey, signal pins red).
It is drawn by `flow/picture.py` from `make picture`.

The block is not signed off. It has been taken through placement only, and placed clk_root
timing is far from closed.

## Targets and results

The table lists each target of the specification against the figure measured so far. Commits
are those at which the figure was taken.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame work, PN945 workload with a full combining burst | at most 67,200 root cycles | 60,932 | bench `+test=workload`, commit 3758d23 |
| One 512-tap estimate, scaled to 16 rounds | at most 8,200 root cycles | 8,176 (9,709 in 19 rounds) | bench `+test=workload`, commit 3758d23 |
| Lane count | 28 to 40, nearest 32,000 cells | 28 | record r01 |
| Cells | planned 32,000, ceiling 64,000 | 81,986 (flat, after buffer removal) | run r05 |
| Utilization at the floorplan | 52% | 52.12% | run r05 |
| Outline | 4:1 | core 5,439.8 x 1,357.0 um (4.009:1), die 5,460.2 x 1,375.1 um | run r05 |
| clk_root setup, placed, slow corner | slack at least -0.41 ns at placement, 0 at sign-off | -8.40 ns (TNS -10,803 ns) | run r05, commit 38b83a7 |
| clk_h and clk_q setup, placed | 0 | +1.23 ns and +5.03 ns | run r05 |
| Hold at slow and fast | 0 after 50 ps uncertainty | not repaired yet | |
| Clock skew and insertion | 0.6 ns; 2.7 ns root, 3.0 ns divided | not measured, no clock tree yet | |
| Static IR drop | 3% per rail | not analysed yet | |
| Testbench | all runs pass | 12 of 12 | `signoff run --only bench` |
| Coverage | 90% of lines and branches | passes | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 18 of 20 | `signoff run --only mutants` |
| Constraints before routing | no failures | lock, constrained, exceptions and sdc pass | `signoff run --early` on the CI placement of commit 0aed5d0 |

Every open item, with its figure and cause, is listed in `signoff/pending`. The runs are in
`runs/runs.rst`.

## Status

Closed so far: the specification and interface documents, the design review with the plan's
findings and five further cases, the bit-accurate reference model and its cases, the full-size
RTL of every unit, the top-level testbench (all twelve runs pass against the model), the
constraints of both modes, the flow from synthesis to detailed placement on the designed
floorplan, the floorplan check, and CI.

Open: clk_root timing (the lane pass-kind fan-out, the header search write index, the tap ranker, the chip
source, restoration and the correlator partial sums need pipelining), the cell count, the scan
chains and their shift simulation, the clock trees, routing, GDS and the whole sign-off run, the
hand-off views, and the findings listed in `signoff/pending`. The reset-edge and four-state
Icarus checks pass only on a stand-in top, because Icarus 13 cannot build some RTL constructs.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file, top `bight_sync` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate Python reference model, case generator and model self-checks |
| `tests/cases/` | generated testbench cases (`model/make_cases.py`) |
| `tests/checks/` | reset-edge and four-state Icarus checks |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage, floorplan check, layout picture |
| `signoff/` | sign-off configuration, the specification's locked limits, pending list |
| `runs/` | run table and run records |

## Building and testing

The tools needed are the installed `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, GNU make, and the IHP SG13G2
kit in `$PDK_ROOT`. The flow also reads the IHP platform files of the OpenROAD flow scripts in
`$FLOW_HOME` (technology LEF, cell LEF, RC settings and ABC scripts) where they lie.

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run
signoff/bight_sync.toml --only lock,design,bench,coverage,mutants`, the flow through detailed
placement with the floorplan check, and `signoff run --early` on the placed database, and ends
with a line `N passed, N failed`.

Other targets are `make synth`, `make floorplan`, `make place`, `make picture` and `make checks`
(the reset-edge and four-state checks). A stage reruns when the content of its inputs changes.
`make signoff`, the routed stages and the hand-off views do not exist yet.

Only SIGNOFF PASS from the `signoff` command is sign-off.
