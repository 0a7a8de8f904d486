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
**not signed off**. The tile, built from a clean folder with the committed
flow (runs B1 and E7), passes sign-off in full in both modes
(`SIGNOFF PASS ppe_tile`, run S9), and the committed flow routes it and
its ECO in about 30 minutes. The top, rebuilt from synthesis in the same clean folder and routed with
no router marker in 35 minutes (runs P13 to F4), passes 23 of sign-off's
checks (run S11), among them LVS, routing, macros, crossings and levels,
and DRC finds no judged marker on its sampled windows. The rtl check,
which failed in S11 while the own checks loaded the machine, passed on
the same final netlist when run alone (S12).
It is not signed off: setup misses by 432.4 ps at clock-gate enables,
hold by 46.4 ps at FF, 25 pins exceed the slew limit, 2 clock pins the
clock slew limit, and the ground drop reads 18.4% on two rows whose rail
vias the power grid dropped (fixed in the flow since, not yet rebuilt).
Every miss stands in signoff/pending with its cause.
A later trial of the top on the current clock tree stage (runs C15 to F5,
record runs/2026-12-26-top-clock-skew.rst) routed and repaired a top
whose final stage reads -162.3 ps of setup and -26.6 ps of hold, against
-516.8 and -46.4 ps for F4. It gives each memory and each tile gate a
clock at the registers' depth, puts the tiles' clock pins within 2.5 ps
of each other (151.2 ps in the clean build) and keeps the fast-corner
hold repair off paths that are critical at the slow corner. Its worst
path now ends at a state memory whose clock comes 200 ps early, and the
lite_clk tap that addresses the shift hold miss was built only to global
route (G13). The trial was not signed off in full. A partial sign-off
run on it (S14) finds the ground drop at 0.99% and VDD at 0.84%, within
the top's 1.8% share, with the grid fix of commit 65c2cda.
The same trial with the lite_clk tap, routed (R8, record
runs/2026-12-26-top-state-arbiter.rst), passes shift-mode hold and misses
setup by 293.2 ps on the state bank arbiter paths, which commit `d740474`
restructures without changing their function. Its first build missed by
345.4 ps at global route (G15), because the placer had filled the channels
between the tiles with completion logic. The floorplan now keeps them free
with soft blockages, and global route then reads -312.6 ps (G16). Its worst
paths cross the tile column twice in one cycle, because the completion
slices and the sequence window are placed east of the column and the
ordering table west of it. Neither build has been routed.
The RTL was frozen at commit `7035968` and changed three times after it,
each time with a reason (section "RTL freeze" below). The clean top of S11
was built before the second change, the register slice of commit
`e37fda4`, and the trials up to R8 before the third, commit `d740474`.
CI (`.ci/run`) passed from a fresh clone in 12 minutes on commit
`05893dd` (run CI14).

| Target (specification)                              | Result                                      | Run                    |
|-----------------------------------------------------|---------------------------------------------|------------------------|
| Core clock 900 MHz at SS, setup and hold met        | tile: +9.0 ps and +2.2 ps on the clean build (S9); top: setup -432.4 ps, hold -46.4 ps at FF, -227.4 ps in shift (S11) | S9, S11 |
| Placed setup WNS ≥ -56 ps at each level             | tile +47.6 ps (B1), top +0.8 ps (P13)        | B1, P13                |
| Throughput ≤ 600 cycles per 100 packets             | 569                                         | M4, workload run       |
| Bench, mutants, coverage (90% lines and branches)   | pass on the current RTL; lines 99.65%, branches 99.07% (CI13); top survivors 111 and the pipe-load inversion (26 in the proofs) proven equivalent (`make prove-mutants`); the register slice and the state bank arbiter proven equal to their earlier forms at their ports (`make prove-slice`, `make prove-arbiter`) | M6, M7, F2, Q1, Q3, CI13 |
| Completion-to-header-window latency ≤ 8 cycles      | worst uncontended 8 cycles                  | L1, K3                 |
| Tile: 2:1 rectangle at 54% utilization              | die 101.52 x 51.84 um, core 99.36 x 49.68 um, 54.0% at floorplan with the code store counted, 70% routed | E1 |
| Top: channels at most 12 um                         | 10.75 to 10.94 um between tiles, 10.9 um at the column ends | R1, C3 |
| SLVT at most 32% of cells at each level             | pass at both levels on the final databases  | K6                     |
| Idle ≤ 15% and 25% load ≤ 40% of full-load power    | 15.6% (fails) and 36.1% on the clean build's final netlists | K6            |
| No SRAM enable on idle tiles or in idle             | none, 14 SRAMs, final netlists              | K6                     |
| Static IR drop ≤ 3% per rail at 1.25 x full load    | estimates: tile 0.30% both rails (budget 0.6%, sign-off passes, S9); top: VDD passes, VSS 18.4% on two rows without rail vias (budget 1.8%, S11), own estimate 15.7% and 0.85%; trial top with the grid fix: VSS 0.99%, VDD 0.84% (S14) | S9, S11, K6, S14 |
| Routing, LVS and DRC                                | tile: no marker, LVS and kit deck pass; top: no marker, LVS and routing pass, no judged DRC marker on 229 sampled windows | S9, S11 |
| Sign-off of both levels in both modes               | tile: `SIGNOFF PASS` on the clean build (S9); top: `SIGNOFF FAIL`, 23 checks pass, see signoff/pending | S9, S11 |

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
| `make signoff`            | Both levels to GDS, `signoff run` at each (the tile's beside the top's build, `TILE_SIGNOFF_JOBS` jobs), then `make checks` |
| `make checks`             | The project's own checks on the final databases             |

Each stage writes its database to `build/LEVEL/` and starts from the one
before it. `NUM_CORES` sets the tool threads (runs repeat exactly only at a
fixed count) and `THREADS` a trial thread count of the tile.
