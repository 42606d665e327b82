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

![Routed layout, Metal2 to Metal4](runs/images/r34_routed.png)

The picture shows the routed block of layout run r34, Metal2 (blue), Metal3 (green) and
Metal4 (orange), with the eight frame buffer SRAMs in the corners of the two macro rows. It is
drawn from the GDS by `flow/picture_gds.py` (`make picture-routed`).

The block is not signed off. The current RTL estimates the PN595 channel over lags -255 to
255, cancels the first estimate's sidelobes in batches of up to four paths a pass, subtracts
the header's own signal from the 256 header samples that body k does not reach, and makes the
second estimate a correction of the first from those samples (block specification, sections
4.4, 4.7 and 4.8). The testbench passes on it. The last finished layout is run r34, of the RTL
at commit a6b67c0 (with the ECO of commit 29622a6), and a whole `make signoff` of a clean
checkout of commit cb231d9 on its database gave SIGNOFF PASS (`runs/r35_layout_run.rst`). The
current RTL has not been laid out to the end: run r36 (`runs/r36_layout_run.rst`) reached the
global route with -0.504 ns of setup and no overflow and was stopped in its detailed route. Every open item is listed in
`signoff/pending` with its figure and cause.

## Targets and results

The table lists each target of the specification against the figure measured so far, with the
run and the RTL commit that gave it. Run r34 is the layout of the RTL at commit a6b67c0, and the
current RTL has not been laid out.
Figures of runs r28 to r32 are those of earlier RTL, and are marked where they stand.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame work, PN945 workload with a full combining burst | at most 67,200 root cycles | 58,597; PN595 cases 32,412 to 35,794 without combining (bound 52,313 at 28 lanes with a burst, block specification, section 5.3) | bench `+test=workload`, `+test=pn595` and `+test=restore`, `signoff run --only design,bench` on the current RTL |
| One 512-tap estimate, scaled to 16 rounds | at most 8,200 root cycles | 8,176 (9,709 in 19 rounds) | run r31 function sign-off (commit 5572ae8), bench `+test=workload` |
| Lane count | 28 to 40, nearest 32,000 cells | 28 | record r01 |
| Cells | planned 32,000, ceiling 64,000 | 84,389 logic cells and 19,889 registers, as sign-off counts them, 20,389 over the ceiling that the limits file names (the command's size bar is 96,000 and passes); 127,240 cells in the synthesized netlist | run r34, `signoff run --only size` |
| Utilization at the floorplan | 52% | **57.21% (pending)** on the current RTL (56.44% on run r34's) | run r36 (commit db7e56d), floorplan check |
| Outline | 4:1 | core 5,320.3 x 1,326.8 um (4.010:1), die 5,340.7 x 1,345.2 um | fixed at freeze (run r07) |
| clk_root setup, global route, slow corner | 0 | current RTL: -0.504 ns (68 endpoints), no overflow (run r36, stopped in its detailed route); run r34: -0.365 ns (59 endpoints), and its ECO's slow pass read -0.509 ns on the detailed route and 0.123 ns on the extraction after its second round | runs r36 and r34 |
| Setup at sign-off | 0 | 0.116 ns slow, 2.88 ns typical, 3.23 ns fast (func); shift 5.81, 6.80 and 7.37 ns | run r34, sign-off slack check |
| Hold at sign-off | 0 | 0.154 ns slow, 0.082 ns typical, 0.031 ns fast (func); shift 0.202, 0.089 and 0.031 ns | run r34, sign-off slack check |
| Clock insertion, slow corner | 2.7 ns root, 3.0 ns divided | **2.099 to 2.967 ns root (pending)**, skew 0.632 ns; the divided clocks pass | run r34, `make signoff` of commit cb231d9, own clock report |
| Clock skew | 0.6 ns in each domain and across crossings | **0.632 ns root at the slow corner (pending)**; the fast corner and the divided clocks pass | run r34, `make signoff` of commit cb231d9, own clock report |
| Clock pairs | setup and hold met for every pair | met for every pair at both corners; worst setup 0.031 ns (slow, clk_root to clk_root), worst hold 0.031 ns (fast, clk_root to clk_root) | run r30, `make own-pairs-slow` and `own-pairs-fast` |
| Routing | no overflow, no violations, no opens or shorts | 0 overflow, 0 router violations after every ECO round, sign-off routing check passes | run r34, `signoff run` |
| Antennas | none | sign-off antenna check passes | run r34, `signoff run` |
| Electrical limits | none over | none over in either mode at any corner, clock-pin slew included | run r34, `signoff run` |
| Workload power, typical corner, functional mode | at most 87.0 mW | **92.72 mW (pending)**, 28.7 mW of it in the clock trees and 13.3 mW in the clock gate copies | run r34, `signoff run` (power check) |
| Static IR drop | 3% per rail | 0.08% on VDD (0.91 mV) and 0.10% on VSS (1.16 mV) at 92.72 mW on the workload | run r34, `signoff run` |
| DRC and LVS | clean | DRC passes (3 of 3 items, extra rules included) and LVS passes (SRAM macros read as black boxes) | run r34, `make signoff` of commit cb231d9 |
| Scan | eight chains flushed | 0011 through all eight chains of the final netlist | run r34, `make signoff` of commit cb231d9 |
| Testbench | all runs pass | 16 of 16 on the current RTL, 12 runs (about 270 s in all); 24 of 24 gate simulation items on run r34 | `signoff run --only design,bench` on the current RTL; run r34, `signoff run` |
| Coverage | 90% of lines and branches | 99.1% lines, 98.3% branches | `signoff run --only lock,design,bench,coverage,mutants` on commit 0297ff0 |
| Mutants | 26 of 30, 14 of 20 control | **25 of 30 (pending)**, survivors 4, 9, 16, 28 and 30; control 18 of 20, survivors 90 and 95 | the same run, with case pn595_batch (commit 732d217) catching mutant 25 in a run of the mutated bench |
| Abstract | interface slacks within 0.25 ns of the flat block, LEF matches GDS | 0.110 ns worst (slow hold, fft_out_q[14]), LEF and GDS match | run r28, `make views` and `make abstract-test` |

Every open item, with its figure and cause, is listed in `signoff/pending`. The runs are in
`runs/runs.rst`, and the last full sign-off run's figures in `runs/signoff.csv`.

## Releases

Each release is named by the commit that holds its release note. Git tags of these commits are
not kept in the repository as handed on, so the commits below are the reference.
A release run (`signoff run --release`) starts only after its closing run's record is committed,
from a clone of the commit that holds that record, on the closing run's database.

| Release | Commit | Closing run, built from | Closing run verdict | Release run verdict | Note |
|---|---|---|---|---|---|
| 1.0 | 7a6d60c | r19, commit 73ccbc5 | SIGNOFF FAIL, 26 passed (electrical failed, slack and mutants open) | SIGNOFF FAIL, 28 passed (slack, mutants), on commit c31ab8b | `doc/release_1.0.rst` |
| 1.1 | 0fde66f | r26, commit b445140 | SIGNOFF OPEN, 28 passed (mutants open) | SIGNOFF FAIL, 28 passed (mutants, record compared with run r24's), on commit b445140 | `doc/release_1.1.rst` |
| 1.2 | d9407b2 | r27, commit c41b126 | SIGNOFF OPEN, 28 passed (mutants open) | not run: run r27's database was lost with its machine before the release run, and a rebuild of c41b126 (about 2.8 h of flow and 3.5 h of sign-off) was not made, since that RTL has the defects of `doc/release_1.2.rst`, section 8 | `doc/release_1.2.rst` |

## RTL freeze

The RTL was frozen at commit ec8f12f. The synthesized standard cells took 1,408,989 um2 (62,993
cells with synthesis buffers removed) and the ten SRAM macros 2,271,009 um2, so 52% utilization
and the 4:1 outline gave a core of 5,320.3 x 1,326.8 um and a die of 5,340.7 x 1,345.2 um (run
r07). The outline is fixed at these figures in the floorplan. Commit 551265a gave root logic a
phase counter on the root tree, because the divider's own bits reached it 3 ns early (run r09),
and the commits after 2445a2d mend the defects of release 1.2 (`doc/release_1.2.rst`, section
8), each with its reason in the commit. The outline was kept, and utilization at the floorplan
came to 52.20% with the mended RTL (run r28). The PN595 sidelobe canceller, with its batches of
four picks over lags -255 to 255 and its two sidelobe tables, takes about 322,000 um2 of cells
(typical corner, run r35), and utilization at the floorplan is 56.77% at the same outline,
which `signoff/pending` lists.

## Status

Closed so far: the specification, interface and integration documents, the design review, the
bit-accurate reference model and its cases, the full-size RTL of every unit, the top-level
testbench, the constraints of both modes, the flow from synthesis to GDS with its own clock
trees and the ECO stage in the chain, the floorplan check, releases 1.0 to 1.2, and CI. The PN595
first estimate covers lags -255 to 255 and cancels sidelobes in batches of up to four paths a
pass (at most 32 picks from lag 0 on, two paths before lag 0 in the own signal), and the second
estimate corrects it from a window that neither body reaches (block specification, sections 4.4,
4.7 and 4.8). The testbench judges the PN595 responses of single echoes, dense, strong, early and
far early paths, 30 and 31 echoes of 0.1 and an equal echo 200 samples late against the channel,
and sends body B before the buffer overwrites it with the headers of the two branches half a
frame apart (16 of 16 bench items pass). The model checks `path_cases`, `far_echo` and
`echo_set` judge the same arithmetic over more channels.

Run r34 (`runs/r34_layout_run.rst`) lays out the RTL at commit a6b67c0: 56.44% utilization, -0.365 ns on
the global route with no overflow, 0 router violations, and an ECO in rounds that times each
pass on the extraction of its own route. Sign-off's slack check passes in both modes at every
corner (setup 0.116 ns slow, hold 0.031 ns fast), and so do its layout, LVS, electrical and
clock checks.

Open: the layout and sign-off of the current RTL; workload power, 92.72 mW against 87.0 mW
(run r34); utilization at the floorplan, 56.77% against 52% (run r35); clk_root insertion and
skew at the slow corner on run r34; the views and abstract test of the current RTL; the release
run of release 1.2, whose database was lost. The PN595 estimate does not meet its aims in every
case. A channel of more than 32 paths of 0.1 can fall under 20 dB, since the paths beyond the
first estimate's 32 picks leave their sidelobes in the correction. A tail of echoes under about
0.07 that the first cancellation does not pick is cleared, which takes case pn595_lead's channel
under 20 dB on some bodies. A strong echo late in the window at equal header and body power can
leave the response under 20 dB and taps at lags without a path, and its picks of body k's
correlation also enter the restored body. A third path before lag 0 stays out of the own
signal. These are listed in section 4.4 of the block specification and in the design review,
section 13. The block is not signed off.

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
with a line `N passed, N failed`. A sign-off step fails on the command's own exit status and on a
log without a verdict line of SIGNOFF PASS, OPEN or PARTIAL, so a crash, a bad argument or a
killed run is a failure.

The stage targets are `make synth`, `make floorplan`, `make place`, `make clock` (scan chains,
clock trees and timing repair), `make route`, `make eco`, `make eco-fast` and `make eco-shift`
(the ECO stage's slow, fast and shift-mode passes on the routed database), `make gds` and `make views` (GDS, LEF, Liberty at
the slow and fast corners, netlist, SPEF and SDC in `build/bight_sync/views/`). A stage reruns
when the content of its inputs changes. `make signoff` rebuilds the block to GDS from a clean
checkout, runs `signoff run signoff/bight_sync.toml` in full (`SIGNOFF_FLAGS=--record` writes
the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars in a run of
its own, since a release compares the figures with that record), and then `make own-checks`, and fails if either fails: the
reset-edge and four-state Icarus checks, the scan shift simulation of the final netlist, the
worst setup and hold slack for each clock pair at the slow and fast corners, the clock insertion
and skew report at both corners, and utilization. `make unit-timing UNIT=name` times one unit
alone, `make picture-routed` draws the routed picture from the GDS, and `make correlation-report
RUN=rNN` sets the flow's timing of the final database beside the sign-off's. `make power-report
POWER_STAGE=6_final RUN=rNN` estimates the workload power of a database by group, unit and clock
gate: it runs the testbench's workload on the database's flattened netlist in Verilator, which
takes about 25 minutes and up to 30 GB of memory, so run one at a time. With
`POWER_STAGE=5_1_global_route` it reads the wires from a global route instead of the extraction.

Only SIGNOFF PASS from the `signoff` command is sign-off.
