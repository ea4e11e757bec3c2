# Dorado-OFM

Dorado-OFM maps up to 16 ODUflex clients from the OTN switch into one 400G
FlexE group. Each cycle it takes up to eight 64-bit ODU words, keeps each
client in an elastic store spread over 16 single-port 256x64 SRAM banks,
justifies each client into its FlexE calendar slots by GMP, and hands eight
66-bit blocks to the FlexE shim. It is one flat ASAP7 block, `dorado_ofm`, at
1.0 GHz, with an APB register file on its own clock.

![Placed design](doc/images/placed.png)

The placed design: banks in two rows of MY/R0 pairs along the north and south
edges, the sensor keep-out 40% in from the west edge, ingress pins west,
FlexE output east, APB, scan, clocks and resets south.

**Status: not signed off.** The design has been taken through placement only.
Clock tree, routing, GDS and the full sign-off have not run.

## Targets and results

Bench figures come from the eleven runs on the RTL of commit 9eff3fa. Synthesis
and placement figures come from the first placement run (runs/first-placement.rst),
made on the RTL before commit 06288bb; the write pool has changed since and the
flow has not been run again on it.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput, full calendar at the shim's pace | 6250 blocks/kcycle | 6250 (`workload`) | met |
| Throughput, `tx_ready` high | 8000 blocks/kcycle | 8000 (`peak`) | met |
| Grant to encoder input, every bank | at most 9, spread 0 | 9 in every run, every block timed | met |
| No word lost, calendar switch in traffic | no loss | no loss (`switch`) | met |
| Write pool within the ingress rule | no drop | fill blocks in `aligned` | open |
| Setup slack, slow corner, placed | not negative | -3.6 ps, 2 endpoints | open |
| Cells | 100,000 planned, 150,000 allowed | 278,290 synthesized | open |
| SLVT share | at most 32% | 6.7% placed, 19.1% synthesized | met |
| Utilization at the floorplan, aspect | 52%, 1.4:1 | 51.7%, 393.12 x 280.80 um | met |
| Keep-out, pins by edge, bank rows, 16 chains | floorplan rules | floorplan check passes | met |
| Clock tree, routing, hold, IR drop, DRC, LVS | sign-off | not run | open |

## Closed and open

Closed in this state:

- Full-size RTL of every unit, with the top-level testbench and its
  reference model (doc/specification.rst gives the behaviour, doc/interface.rst
  the ports and registers).
- Constraints for the `func` and `shift` modes, the flow through placement
  with scan chains stitched by location, equivalence of the placed netlist with
  the RTL, and the early sign-off of the placed design.

Open (each with its figure in `signoff/pending` and `runs/`):

- The design is 2.8 times the planned cell count; the writer, the GMP engine's
  tables and the write pool are the cause (runs/first-synthesis.rst).
- The `aligned` bench run sends fill blocks under traffic within the ingress
  rule (signoff/pending).
- Placed setup slack misses by 3.6 ps in the writer's division.
- The store holds 51 rounds per client (255 words at five slots), short of 256
  words per client.
- The calendar switch is not aligned to the FlexE overhead frame.
- Clock tree, routing, GDS, full sign-off, mutants and coverage have not run,
  and `make ci` takes about 45 minutes, above the 20 aimed at.

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD,
Verilator, Python 3, and `signoff`, the sign-off command, which judges every
result. The synthesis, layout, simulation and equivalence tools, their
versions and which step each runs are listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design and bench, the flow through placement, equivalence, early sign-off and the floorplan check |
| `make synth` | synthesis to `build/synth/dorado_ofm.v` |
| `make place` | floorplan, power grid, scan, placement, one database per stage in `build/flow/` |
| `make equivalence` | placed netlist against the RTL |
| `make early` | `signoff run signoff/dorado_ofm.toml --early` on the placed DEF |
| `make check` | floorplan and scan targets of the placed design |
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
