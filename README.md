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
**not signed off**. The release build B7, `make signoff NUM_CORES=8` of
commit `add44b4` from a fresh clone (record
runs/2026-12-28-design-faults.rst), lays out both levels with the RTL
that mends four design faults. Its tile passes in full in both modes
(`SIGNOFF PASS ppe_tile`, S32, setup +15.9 ps and hold +9.0 ps; its run
inside the build, S31, failed only on the record check, since the new
RTL moved the routed wire length, and S32 renewed the record). B7's top
ends its final stage at -43.8 ps of setup at SS (TNS -120.7 ps) and
-14.5 ps of hold at FF (F22), against -172.6 ps and -25.7 ps in B6, with
no router marker after the route and the ECO. Its sign-off S33 passes
LVS, DRC, rtl, crossings, macros, bench, gate-level runs, mutants and
coverage, and is open on setup (-43.8 ps at SS on 8
endpoints, a dispatch length bit into tile 0), hold (-13.0 ps at SS on a
scan path into the AXI4-Lite address register, -14.5 ps at FF on 31
endpoints into the tile column) and 92 pins over a slew limit at the
tile column's inputs, and its clocks check is open on the clock-pin slew
at TT at 2 pins (160.6 ps against 60 ps) and the port-register skew at FF
at 1 register (56.0 ps against 55.6 ps); the shift-mode hold from the
AXI4-Lite inputs (-199.2 ps in B6) is gone. It reads `SIGNOFF OPEN
ppe_top` with 25 checks passing, routing, IR and levels among them, and
its record row is written once the top is closed. B7 took 5 hours 54
minutes (16:49:20 to 22:43:26). Of the project's own checks on B7, scan,
reset, clock trees, SLVT share, floorplan figures, completion loop and
SRAM enables, power ratios (idle 12.7% and quarter load 33.9% of
41.3 mW) and IR drop (top VDD 0.84% and VSS 1.04%, tile 0.29% and
0.30%, estimates) pass, and flat timing fails (-85.2 ps at SS, hold
-13.0 ps at SS and -17.8 ps at FF). Every miss stands in
signoff/pending with its cause. B6 (commit `06c571a`) read -172.6 ps and
-25.7 ps (S29).

In both builds the global route stage ends near zero on its saved
database (B6: -0.4 ps) and the route loses about 120 ps; the ECO then
makes setup worse (B6: -121.2 ps after the route, -196.6 ps after the
ECO, -172.6 ps after its threshold-voltage swaps). Two faults of the ECO
were found on the trial route R14. Its repairs read the nets that they
change on the wire-load model, which has no wire (EST-0027), and hold
cells inserted before the route stay on setup-critical paths whose hold
no longer needs them, which the resizer does not remove. Commits
`db154d3` and `6d60550` add a removal of such hold cells where 20 ps of
hold slack remain at both corners (flow/hold_cells.tcl), placement
estimates under the extraction for changed nets, and a reroute of slow
clock branches. Read on R14 at SS, the removal takes setup TNS from
-1,124.5 ps to -427.3 ps with hold unchanged (I23), but the three
together, run as an ECO on B6's route (E35, E36), left -196.7 ps of
setup and -116.8 ps of hold after the swaps, against -172.6 ps and
-25.7 ps in B6 itself, so they are off at the top (commit `fdf0190`)
until each has been run alone. Commit `06c571a`,
in B6, bounds the ECO's clock leaf split, which in trial E27 had clocked
a register group 275 ps late. Sign-off's rtl check failed in S22 and
S26 and passed when run again on the same files (S23, S27); B5's and
B6's passed.

The RTL was frozen at commit `7035968` and changed four times after it,
each time with a reason (section "RTL freeze" below). CI (`.ci/run`)
passed from a fresh clone in 37 minutes 44 seconds on commit `6ec9413`
(run CI28) and in 44 minutes 10 seconds on `dc70380` (CI27). It now
places the top and writes its views, which takes it past its aim of 20
minutes (CI26, which placed only the tile, took 14 minutes 12 seconds).

![ppe_top after the final stage](doc/images/ppe_top_b7.png)

The picture shows the final database of the release build B7 (F22),
drawn by scripts/layout_image.py from its DEF: the memory column west
and the column of eight tiles.

| Target (specification)                              | Result                                      | Run                    |
|-----------------------------------------------------|---------------------------------------------|------------------------|
| Core clock 900 MHz at SS, setup and hold met        | tile: +15.9 ps and +9.0 ps (S32 in B7; S28: +9.9 and +8.5 ps); top: setup -43.8 ps at SS, hold -13.0 ps at SS and -14.5 ps at FF, in both modes (S33 on B7's F22; B6: -172.6 ps and -25.7 ps, S29) | S32, S33, S29 |
| Placed setup WNS ≥ -56 ps at each level             | tile +47.6 ps (B1), top +0.8 ps (P13)        | B1, P13                |
| Throughput ≤ 600 cycles per 100 packets             | 560 (569 before the state load and store mends) | M8, workload run   |
| Bench, mutants, coverage (90% lines and branches)   | pass on the current RTL (M8, M9): lines 99.65%, branches 98.70%, mutants caught 93.3% of all and 100% of control at the top, 100% and 95% at the tile; on earlier RTL the top survivors 111 and the pipe-load inversion (26 in the proofs) were proven equivalent (`make prove-mutants`, not run again on the current RTL); the register slice and the state bank arbiter proven equal to their earlier forms at their ports (`make prove-slice`, `make prove-arbiter`); the ingress write buffer's bound proven (`make prove-buffer`) | M8, M9, M6, M7, F2, Q1, Q3 |
| Completion-to-header-window latency ≤ 8 cycles      | worst uncontended 8 cycles in every run, a release behind a handler that stores state right before its command included (it read 9 before the store acknowledgement was counted in its own cycle) | L2 |
| Tile: 2:1 rectangle at 54% utilization              | die 101.52 x 51.84 um, core 99.36 x 49.68 um, 54.0% at floorplan with the code store counted, 70% routed | E1 |
| Top: channels at most 12 um                         | 10.75 to 10.94 um between tiles, 10.85 and 10.90 um at the column ends (B6's final) | K14 |
| SLVT at most 32% of cells at each level             | tile 0.3%, top 2.6% on B7's final databases | K15                    |
| Idle ≤ 15% and 25% load ≤ 40% of full-load power    | 12.7% and 33.9% of 41.3 mW on B7's final netlists (B6: 12.8% and 34.1%, K14) | K15 |
| No SRAM enable on idle tiles or in idle             | none, 14 SRAMs, B7's final netlists         | K15                    |
| Static IR drop ≤ 3% per rail at 1.25 x full load    | estimates: tile 0.294% and 0.296% (budget 0.6%, sign-off passes, S32); top: sign-off's IR check passes (S33), and the own estimate reads VDD 0.840% and VSS 1.039% (share 1.8%) | S32, S33, K15 |
| Routing, LVS and DRC                                | tile: no marker, LVS and kit deck pass (S32, S28); top: no marker after the route and the ECO (R15, E32), routing, LVS and DRC pass (S29); the ECO's kept clock wires had left four leaves open in F12 (S22), closed by commit `49bb011` | S28, S29, S22 |
| Sign-off of both levels in both modes               | tile: `SIGNOFF PASS` (S32 in the release build B7, S28 in B6); top: `SIGNOFF OPEN` in B6 (S29); in B7 (S33) slack, electrical and clocks are open and LVS, DRC, rtl, crossings, macros, power, placement, corners, sdc, constrained, exceptions, IR, routing and levels pass (`SIGNOFF OPEN ppe_top`, 25 passed), record is open until the top is closed, see signoff/pending | S32, S33, S29 |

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
mutants pass (runs Q3 and M7). The fourth mends four faults that
directed traffic showed, each with a test that fails before it (run M10)
and passes after it (M8, M9): ingress leaves one idle cycle on
`s_axis_tready` after a frame of 4m+1 beats, so that beats of two frames
never meet on bank 0 in consecutive cycles and overflow the write buffer
(`make prove-buffer` proves the buffer's bound of two beats); the
AXI4-Lite readies and the slave's acceptance take no asynchronous reset
term, so the host and the slave see the same handshake when `rst_n`
falls; a tile thread is fetched again in the cycle its state load is
written; and a store's acknowledgement counts in the cycle it reaches the
tile, so a store right before the command no longer delays the
completion. Record runs/2026-12-28-design-faults.rst.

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
| `make ci`                 | Bench, mutants, both levels to placement with their views, early sign-off, floorplan check |
| `make ppe_tile-place`     | Tile from RTL to global placement (also -synth, -floorplan, -pdn) |
| `make ppe_top-place`      | Top to global placement, after the tile's views            |
| `make model`              | Both Murphi models (outside CI, under a minute)             |
| `make ppe_top-route-trial` | Global route of the placed top, congestion map and strip figures |
| `make ppe_top-gds`        | Both levels to GDS (the tile's views first)                 |
| `make ppe_top-views`      | The top's LEF, Liberty at three corners, netlist, SPEF and SDC (also `ppe_tile-views`) |
| `make prove-buffer`       | Proof of the ingress write buffer's bound, outside CI       |
| `make signoff`            | Both levels to GDS, `signoff run` at each (the tile's beside the top's build, `TILE_SIGNOFF_JOBS` jobs), and `make checks` beside the top's |
| `make checks`             | The project's own checks on the final databases             |

Each stage writes its database to `build/LEVEL/` and starts from the one
before it. `NUM_CORES` sets the tool threads (runs repeat exactly only at a
fixed count) and `THREADS` a trial thread count of the tile.
