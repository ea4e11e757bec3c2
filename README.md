# Dorado-OFM

Dorado-OFM maps up to 16 ODUflex clients from the OTN switch into one 400G
FlexE group. Each cycle it takes up to eight 64-bit ODU words, keeps each
client in an elastic store spread over 16 single-port 256x64 SRAM banks,
justifies each client into its FlexE calendar slots by GMP, and hands eight
66-bit blocks to the FlexE shim. It is one flat ASAP7 block, `dorado_ofm`, at
1.0 GHz, with an APB register file on its own clock.

![Placed design with its clock tree](doc/images/clock_tree.png)

The placed design with its clock tree: banks in two rows of MY/R0 pairs along
the north and south edges, the sensor keep-out 40% in from the west edge,
ingress pins west, FlexE output east, APB, scan, clocks and resets south.

**Status: not signed off.** The design has been taken through the clock tree
and global routing. Global routing still overflows, so detailed routing, GDS
and the full sign-off have not run.

## Targets and results

Bench, coverage and mutant figures come from the twelve runs of commit 2e21a6a on the RTL of
commit e0f3175. Synthesis, placement, clock tree and global-route figures
come from the flow of commit 2a938e8 on that RTL (runs/global-route-trials.rst).

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput, full calendar at the shim's pace | 6250 blocks/kcycle | 6250 (`workload`) | met |
| Throughput, `tx_ready` high | 8000 blocks/kcycle | 8000 (`peak`) | met |
| Grant to encoder input, every bank | at most 9, spread 0 | 9 in every run, every block timed | met |
| No word lost, calendar switch in traffic | no loss | no loss (`switch`, `stop`) | met |
| Write pool within the ingress rule | no drop | peak 72 of 80, no drop (`aligned`) | met |
| Line and branch coverage | 90% | every item passes, four reasoned exclusions | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 24 of 30, 17 of 20 | open |
| Setup slack, slow corner, placed | at most 50 ps short | -3.3 ps, 5 endpoints | met |
| Setup and hold after the clock tree | not negative | +5.8 ps, hold +9.6 ps | met |
| Setup and hold after global routing | not negative | -35.9 ps, hold +10.0 ps | open |
| Global-route overflow | none | 6,375 gcell edges | open |
| Cells | 100,000, at most 150,000 | 291,422 synthesized | open |
| SLVT share | at most 32% | 3.9% placed, 15.6% synthesized | met |
| Utilization at the floorplan, aspect | 52%, 1.4:1 | 51.7%, 399.168 x 285.120 um | met |
| Keep-out, pins by edge, bank rows, 16 chains | floorplan rules | floorplan check passes | met |
| Control outputs after reset | never unknown | none unknown (`make reset-states`) | met |
| Scan chains flush in shift | every bit at every output | 16 chains pass (`make scan-shift`) | met |
| Routing, IR drop, DRC, LVS, full sign-off | sign-off | not run | open |

## Closed and open

Closed in this state:

- Full-size RTL of every unit, with the top-level testbench and its reference
  model (doc/specification.rst gives the behaviour, doc/interface.rst the
  ports and registers); all twelve runs pass, among them a pool pile-up beyond
  the ingress rule and a switch that removes a stopped client's slots late in
  a period.
- Constraints for the `func` and `shift` modes, the flow through global
  routing with scan chains stitched by location, equivalence of the placed
  netlist with the RTL, the early sign-off of the placed design, coverage in
  CI, and the own checks of reset states, scan shift and the floorplan.

Open (each with its figure in `signoff/pending` and `runs/`):

- The design is 2.9 times the planned cell count; the write stage's drain,
  the writer's search and the GMP engine's tables are the cause (the
  specification's Size section, runs/size-reduction.rst). The full sign-off
  cannot fit in the build machine's memory at this size.
- Global routing overflows over the write stage's drain multiplexers and the
  writer, so detailed routing has not started (runs/global-route-trials.rst).
- Six mutants of the whole draw survive, two short of the bar.
- The store holds 51 rounds per client (255 words at five slots), short of 256
  words per client.
- The calendar switch is not aligned to the FlexE overhead frame.
- `make ci` takes about 30 minutes, above the 20 aimed at.

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD,
Verilator, Python 3, and `signoff`, the sign-off command, which judges every
result. The synthesis, layout, simulation and equivalence tools, their
versions and which step each runs are listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design, bench, coverage and mutants, the reset-state check, the flow through placement, the scan shift, equivalence, early sign-off and the floorplan check |
| `make synth` | synthesis to `build/synth/dorado_ofm.v` |
| `make place` | floorplan, power grid, scan, placement, one database per stage in `build/flow/` |
| `make cts`, `make groute` | clock tree, global route |
| `make route`, `make finish`, `make gds` | detailed route, fill and extraction, GDS |
| `make equivalence` | placed netlist against the RTL |
| `make early` | `signoff run signoff/dorado_ofm.toml --early` on the placed DEF |
| `make check` | floorplan and scan targets of the placed design |
| `make reset-states` | four-state simulation: no control output unknown after each reset |
| `make scan-shift` | flushes every scan chain of the placed netlist in shift mode |
| `make bench` | the testbench runs in Verilator |
| `make picture` | PNG of the placed design |

A stage reruns only when the content of one of its inputs changes. `build/`
may be a link to a folder elsewhere.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | testbench, reference model, simulation models of the SRAM and clock gate |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, one per stage |
| `tools/` | the tool layer: make include, synthesis script, equivalence job |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and their records |
