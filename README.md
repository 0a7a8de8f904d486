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

The runs are listed in runs/runs.rst, and the flow figures come from runs
on commit `7370e10`. CI (`.ci/run`) passed on that commit in 11.5 minutes.
The design is **not signed off**: no level has been routed and checked by
`signoff run` in full yet.

| Target (specification)                              | Result                                      | Run                    |
|-----------------------------------------------------|---------------------------------------------|------------------------|
| Core clock 900 MHz at SS, placed setup WNS ≥ -56 ps | tile +47.6 ps, top +5.6 ps (scan flops in)  | P8                     |
| Throughput ≤ 600 cycles per 100 packets             | 569                                         | M3, workload run       |
| Bench: twelve runs pass                             | 12 of 12 pass                               | M3                     |
| Mutants: 26 of 30 and 14 of 20 caught               | passed, 2 survivors listed                  | M3                     |
| Coverage: 90% of lines and branches                 | passed                                      | M2                     |
| Tile: 2:1 rectangle at 54% utilization              | core 99.4 x 49.7 um, 54.0% at floorplan, 57.0% placed | P8           |
| SLVT at most 32% of cells at each level             | tile 0.0%, top 0.1% (after placement)       | P8                     |
| Completion-to-header-window latency ≤ 8 cycles      | dispatcher's part held by an RTL assertion in every run; no measured figure yet | M2 |
| Idle ≤ 15% and 25% load ≤ 40% of full-load power    | not measured yet                            |                        |
| Static IR drop ≤ 3% per rail at 1.25 x full load    | not measured yet                            |                        |
| Sign-off of both levels in both modes               | not run                                     |                        |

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
`signoff run` counts as signed off.

## Use

| Command                   | Effect                                                     |
|---------------------------|------------------------------------------------------------|
| `.ci/run`                 | The test command: runs `make ci`                            |
| `make ci`                 | Bench, mutants, tile flow to placement, early sign-off, floorplan check |
| `make ppe_tile-place`     | Tile from RTL to global placement (also -synth, -floorplan, -pdn) |
| `make ppe_top-place`      | Top to global placement, after the tile's views            |
| `make model`              | Both Murphi models (outside CI, under a minute)             |
| `make ppe_top-route-trial` | Global route of the placed top, for congestion only         |

Each stage writes its database to `build/LEVEL/` and starts from the one
before it. `NUM_CORES` sets the tool threads (runs repeat exactly only at a
fixed count) and `THREADS` a trial thread count of the tile.
