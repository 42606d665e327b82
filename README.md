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

![Routed layout, Metal2 to Metal4](runs/images/r14_routed.png)

The picture shows the routed block of run r14, Metal2 (blue), Metal3 (green) and Metal4
(orange), with the eight frame buffer SRAMs in the corners of the two macro rows. It is drawn
from the GDS by `flow/picture_gds.py` (`make picture-routed`).

The block is not signed off. Run r14 took the RTL of commit 6a3e817 (the CFO estimate by
despreading the header, with the testbench's reference and latency check) from synthesis to a
routed, filled GDS with no router violations and no antenna nets, and `signoff run` was run
on it for timing, electrical limits, antennas and routing only. Setup misses by 0.76 ns on
232 endpoints of the complex MAC and the spill pass, hold by 0.04 ns on 38 scan inputs at the
fast corner, 87 pins break electrical limits, one supply short lies under a clock trunk
buffer (since fixed in the flow, not rerun), and the clock trees miss their insertion and
skew limits at the slow corner while they pass at the fast corner. The final netlist's
comparison with the RTL, its equivalence with the synthesized netlist, the structure and the
clock-domain crossings pass on run r14. DRC, LVS, IR drop, power and gate simulation were last
run on run r09, where they passed. Each miss is listed in `signoff/pending`, and the runs are
recorded in `runs/r12_closure_runs.rst`.

The ECO stage (`make eco`, `flow/eco.tcl`) repairs setup, hold and electrical limits on the
routed database read back and routes the changed nets again. Its detailed route fails on
wires that the first detailed route wrote (DRT-1010, run r12), which is listed as a fault of
the router, so the GDS is built from the first detailed route, whose antenna repair runs
within the same session. The flow as it stands (run r16, with the rebuffer runs removed and the
trunk cells in their rows' orientation) reads -0.30 ns on 56 endpoints at the global route,
against -1.11 ns for run r14, and has not been routed.

## Targets and results

The table lists each target of the specification against the figure measured so far, with the
run and the RTL commit that gave it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame work, PN945 workload with a full combining burst | at most 67,200 root cycles | 61,381 | bench `+test=workload`, commit 6a3e817 |
| One 512-tap estimate, scaled to 16 rounds | at most 8,200 root cycles | 8,176 (9,709 in 19 rounds) | bench `+test=workload`, commit 6a3e817 |
| Lane count | 28 to 40, nearest 32,000 cells | 28 | record r01 |
| Cells | planned 32,000, ceiling 64,000 | 62,567 (flat, after buffer removal) | run r09, commit 551265a |
| Utilization at the floorplan | 52% | 52.11% (65% routed in run r14) | run r09, `make own-utilization`; run r14 final stage |
| Outline | 4:1 | core 5,320.3 x 1,326.8 um (4.010:1), die 5,340.7 x 1,345.2 um | fixed at freeze (run r07) |
| clk_root setup, global route, slow corner at maximum RC | 0 | -1.105 ns (483 endpoints); -0.300 ns (56) with the present flow | runs r14, r16 |
| Setup at sign-off, slow corner | 0 | -0.756 ns on 232 endpoints (func) | run r14, `signoff run --only slack` |
| Hold at sign-off | 0 | -0.001 ns slow (1 endpoint), -0.041 ns fast (38), scan inputs only | run r14, `signoff run --only slack` |
| Clock insertion, slow corner | 2.7 ns root, 3.0 ns divided | 2.47 to 3.62 ns root, 2.48 to 3.48 ns half, 2.74 to 3.10 ns quarter | run r14, `make own-clocks-slow` |
| Clock skew | 0.6 ns in each domain and across crossings | slow: 0.87 ns root, 0.73 ns half, 0.76 ns root to half; fast: 0.41, 0.31 and 0.33 ns | run r14, `make own-clocks-slow`, `own-clocks-fast` |
| Routing | no overflow, no violations, no shorts | 0 overflow, 0 router violations, 1 supply short under a trunk buffer | run r14, `signoff run --only routing` |
| Antennas | none | 0 nets | run r14, `signoff run --only antenna` |
| Electrical limits | none over | 65 pins over slew, 1 over load, 21 clock pins over fanout | run r14, `signoff run --only electrical` |
| Static IR drop | 3% per rail | passes, at 77.6 mW on the workload | run r09, `signoff run` |
| DRC and LVS | clean | both pass (SRAM macros read as black boxes, density not checked by the command) | run r09, `signoff run` |
| Scan | eight chains flushed | 0011 through all eight chains of the final netlist | run r09, `make own-scan-shift` |
| Testbench | all runs pass | 16 of 16 items on the RTL (gate simulation last run on r09) | CI dry run of commit aa8ef77 |
| Coverage | 90% of lines and branches | passes | CI dry run of commit aa8ef77 |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30 (one survivor equivalent, four no port shows), control passes | CI dry run of commit aa8ef77, `signoff run --only mutants` |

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
constraints of both modes, the flow from synthesis to GDS with a designed clock distribution
and antenna repair within the detailed route, antennas at sign-off, the floorplan check, the
reset report on RTL and on the r09 netlist with annotated delays (its forwarded clocks' cone
only), the abstract test on the r09 views, the project's own checks and CI.

Open: setup and hold at sign-off, electrical limits, the clock trees' insertion and skew at the
slow corner, the supply short of run r14, the ECO stage on the routed database (a fault of the
router), the views and the release, and the items of `signoff/pending`.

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
clock trees and timing repair), `make route`, `make gds` (from the detailed route), `make eco` (the
ECO stage on the routed database, outside the chain to the GDS) and `make views` (GDS, LEF, Liberty at
the slow and fast corners, netlist, SPEF and SDC in `build/bight_sync/views/`). A stage reruns
when the content of its inputs changes. `make signoff` rebuilds the block to GDS from a clean
checkout, runs `signoff run signoff/bight_sync.toml` in full, and then `make own-checks`: the
reset-edge and four-state Icarus checks, the scan shift simulation of the final netlist, the
worst setup and hold slack for each clock pair at the slow and fast corners, the clock insertion
and skew report at both corners, and utilization. `make unit-timing UNIT=name` times one unit
alone, and `make picture-routed` draws the routed picture from the GDS.

Only SIGNOFF PASS from the `signoff` command is sign-off.
