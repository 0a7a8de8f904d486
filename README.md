# Batture-PPE

Batture-PPE is the handler-programmable packet engine of one 100 GbE port of
a SmartNIC. Frames arrive on a 128-bit AXI4-Stream slave and are kept in a
16 KB payload buffer. For each frame a dispatcher starts an RV32E handler on
one of 32 threads in eight identical core tiles (`ppe_tile`, four-thread
barrel pipelines). The handler reads and updates the 64-bit state of its
message and ends with a forward, deliver-to-host or drop command, and an
egress merge sends the frame out on a 128-bit AXI4-Stream master. Frames of
one message are handled one at a time and leave in arrival order. The host
loads code and message state over AXI4-Lite. The design is built in ASAP7
at 900 MHz as two levels: the tile, hardened once and placed eight times,
and the top (`ppe_top`) with its 14 SRAM macros.

![ppe_top after placement](doc/images/ppe_top_placed.png)

The picture shows `ppe_top` after global placement (run P8): the column of
eight tiles, with the payload and state SRAMs in a column to the west. It
is drawn by scripts/layout_image.py (`make ppe_top-image`).

## Targets and results

The runs are listed in runs/runs.rst with the commit of each. The design is
**not signed off**. The tile passes sign-off in full in both modes
(`SIGNOFF PASS ppe_tile`): S15 and S17 on earlier builds, and S20 on the
ECO of commit `3bd513d`, which splits every wire-bound net over the
repair's slew target; the tile of build B4 (commit `21efd87`) had failed
electrical by 22.6 ps on one scan-enable net (S19). The top's latest
build (runs P23 to F11, record runs/2026-12-27-top-egress-registers.rst)
fixes the egress output registers beside their ports and puts the clock
port over the bus strip, and its global route stage ends with no setup
miss for the first time (G28: +0.3 ps, TNS 0, hold +10.1 ps after the
fast-corner session; G26: -44.2 ps, TNS -975.2 ps). Routed with no marker
in 51 minutes (R12) and through one ECO round (E19), its final F11 reads
-105.4 ps of setup at SS, -46.9 ps of hold at FF and 130 pins over a
slew limit, 128 of them tile inputs over the 150 ps budget.
Its sign-off S21 reads electrical, slack and clocks open: output setup
and clock-pin slew at TT now pass, and port-register skew misses (73.5
ps against 55.6 ps at the egress registers, at the end of the tree's
longest branches); 25 checks pass, LVS, DRC, routing, IR, macros and
levels among them (`SIGNOFF OPEN ppe_top`).
Every miss stands in signoff/pending with its cause. The misses come
from the ECO's route of every net after its repair: the repair reaches
all endpoints but the gate fed from `m_axis_tready` on the extraction
(E16, E19), the fresh global route that follows takes nets of the bus
strip two to three times their half perimeter (I12), and the route of the
clock tree anew moves the skew under the repaired hold paths by up to 67
ps (I14). Commit `ab85e66` keeps the clock tree's wires through the
ECO: from R12 the final then reads -92.3 ps, -11.7 ps and TNS -863.1 ps
(E20, F12, not signed off). An incremental global route in the ECO was
worse (E17, F9). No
`make signoff` has yet run from one commit to the top's sign-off: B4
(commit `21efd87`) was stopped in the top's global route stage to give
its memory to the route of G28.
The RTL was frozen at commit `7035968` and changed three times after it,
each time with a reason (section "RTL freeze" below). CI (`.ci/run`)
passed from a fresh clone in 22 minutes on commit `bb9e7a1` (run CI21).

![ppe_top after the final stage](doc/images/ppe_top_f11.png)

The picture shows F11's final database (commit `3bd513d`'s flow from
G28), drawn by scripts/layout_image.py from its DEF: the memory column
west and the column of eight tiles.

| Target (specification)                              | Result                                      | Run                    |
|-----------------------------------------------------|---------------------------------------------|------------------------|
| Core clock 900 MHz at SS, setup and hold met        | tile: +9.9 ps and +8.5 ps (S20; S15, S17: +9.0 and +2.2 ps); top: setup -105.4 ps at SS, hold -46.9 ps at SS and -42.2 ps at FF in func and shift (S21 on F11; S18 on F7: -85.4 and -43.6 ps) | S15, S17, S20, S21 |
| Placed setup WNS ≥ -56 ps at each level             | tile +47.6 ps (B1), top +0.8 ps (P13)        | B1, P13                |
| Throughput ≤ 600 cycles per 100 packets             | 569                                         | M4, workload run       |
| Bench, mutants, coverage (90% lines and branches)   | pass on the current RTL; lines 99.65%, branches 99.07% (CI13); top survivors 111 and the pipe-load inversion (26 in the proofs) proven equivalent (`make prove-mutants`); the register slice and the state bank arbiter proven equal to their earlier forms at their ports (`make prove-slice`, `make prove-arbiter`) | M6, M7, F2, Q1, Q3, CI13 |
| Completion-to-header-window latency ≤ 8 cycles      | worst uncontended 8 cycles                  | L1, K3                 |
| Tile: 2:1 rectangle at 54% utilization              | die 101.52 x 51.84 um, core 99.36 x 49.68 um, 54.0% at floorplan with the code store counted, 70% routed | E1 |
| Top: channels at most 12 um                         | 10.75 to 10.94 um between tiles, 10.9 um at the column ends | R1, C3 |
| SLVT at most 32% of cells at each level             | pass at both levels on the final databases  | K11                    |
| Idle ≤ 15% and 25% load ≤ 40% of full-load power    | 12.4% and 33.8% on F11's final netlists (top and clean tile) | K11           |
| No SRAM enable on idle tiles or in idle             | none, 14 SRAMs, F11's final netlists        | K11                    |
| Static IR drop ≤ 3% per rail at 1.25 x full load    | estimates: tile 0.29% and 0.30% (budget 0.6%, sign-off passes, S20); top: sign-off's IR check passes on F11 (S21), and the own estimate reads VDD 0.85% and VSS 1.05% (share 1.8%) | S20, S21, K11 |
| Routing, LVS and DRC                                | tile: no marker, LVS and kit deck pass (S15, S20); top: no marker after the route and the ECO (R12, E19), routing, LVS and DRC pass (S21) | S15, S20, S21 |
| Sign-off of both levels in both modes               | tile: `SIGNOFF PASS` (S15, S17, S20; S19 failed electrical before commit `3bd513d`); top: `SIGNOFF OPEN` on F11 (S21), 25 checks pass, slack, electrical, clocks (port-register skew) and record open, see signoff/pending | S19, S20, S21 |

The power ratios, SRAM-enable counts and IR estimates come from
scripts/power_ratios.tcl, sram_enables.tcl and ir_drop.tcl on the final
databases of both levels, from the gate-level workload run at the typical
corner. The IR figures rest on the specification's SRAM power and are
estimates. The top's figures come from a route whose timing is not
closed, so they will move.

The congestion map of the placed top (doc/images/ppe_top_congestion.png,
run T2, drawn by scripts/congestion_image.py) has no cell over capacity,
in the bus strip west of the tile column or elsewhere.

## RTL freeze

The RTL was frozen at commit `7035968`, after the egress frame controls
were given a reset that the four-state reset simulation called for. From
then on an RTL change needs a reason from a report, a review or a failing
test. The first change since, commit `5841f96`, holds the lite_clk divider during
the core reset, because the top's four-state reset simulation found
`lite_phase` unknown after release, and removes two registers that
synthesis merged or tied off, which left sign-off's rtl check without a
partner for them. The second rewrites the register slice (ppe_slice) as
two entries behind a read pointer, so that no clock gate's enable depends
on `out_ready`, because the state request slices' gates missed their
clock-gating check by up to 238.5 ps at global route (run G7). Its ports
behave exactly as before, which `make prove-slice` proves, and the bench,
coverage and mutants pass on it (runs Q1 and M6). The third restructures
the state bank arbiters, whose paths from the request slices to the state
SRAM address and the access stage missed setup by up to 293.2 ps on a
routed trial (R8): each arbiter picks among all requests and among those
without tile loads at once, and the response turn selects the pick late.
Each bank's SRAM port also takes its write-back strobe from a register of
its own, because hold delay on that strobe's short paths into the SRAM
had landed on the request path. The arbiter is proven equal to its
earlier form at its ports (`make prove-arbiter`), an assertion holds the
copy equal to the original strobe in every bench run, and the bench and
mutants pass (runs Q3 and M7).

## Layout of the repository

| Folder        | Content                                                        |
|---------------|----------------------------------------------------------------|
| rtl/          | SystemVerilog RTL, one module per file                         |
| sim/          | Simulation models of the three SRAM macros (writes overwrite)  |
| tb/, model/   | Top-level testbench and its reference model                    |
| model/murphi/ | Murphi models of the ordering protocol and dispatcher pipeline |
| constraints/  | SDC by level and mode (func, shift) and the flow's own SDC     |
| flow/         | Yosys and OpenROAD scripts, one per stage, and their settings  |
| signoff/      | Sign-off configurations and the locked limits                  |
| scripts/      | The project's own checks                                       |
| doc/          | Specification, interface, design review                        |
| runs/         | Table of runs and a record of each run that decided something  |

## Tools

The flow needs the tools installed on the build machine: Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout with
its Python module, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, rumur for the Murphi models, and the sign-off command
`signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run` counts as signed off. The project's own checks cover what
the command does not measure: scan shift through every chain
(scripts/scan_shift.sh), the four-state reset simulation
(scripts/reset_sim.sh), flat timing across the hierarchy
(scripts/flat_sta.tcl), clock trees, SLVT share, floorplan figures, the
completion loop, power ratios, SRAM enables and IR drop.

## Use

| Command                   | Effect                                                     |
|---------------------------|------------------------------------------------------------|
| `.ci/run`                 | The test command: runs `make ci`                            |
| `make ci`                 | Bench, mutants, tile flow to placement, early sign-off, floorplan check |
| `make ppe_tile-place`     | Tile from RTL to global placement (also -synth, -floorplan, -pdn) |
| `make ppe_top-place`      | Top to global placement, after the tile's views            |
| `make model`              | Both Murphi models (outside CI, under a minute)             |
| `make ppe_top-route-trial` | Global route of the placed top, congestion map and strip figures |
| `make ppe_top-gds`        | Both levels to GDS (the tile's views first)                 |
| `make signoff`            | Both levels to GDS, `signoff run` at each (the tile's beside the top's build, `TILE_SIGNOFF_JOBS` jobs), and `make checks` beside the top's |
| `make checks`             | The project's own checks on the final databases             |

Each stage writes its database to `build/LEVEL/` and starts from the one
before it. `NUM_CORES` sets the tool threads (runs repeat exactly only at a
fixed count) and `THREADS` a trial thread count of the tile.
