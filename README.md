# Dorado-OFM

Dorado-OFM maps up to 16 ODUflex clients from the OTN switch into one 400G
FlexE group. Each cycle it takes up to eight 64-bit ODU words, keeps each
client in an elastic store spread over 16 single-port 256x64 SRAM banks,
justifies each client into its FlexE calendar slots by GMP, and hands eight
66-bit blocks to the FlexE shim. It is one flat ASAP7 block, `dorado_ofm`, at
1.0 GHz, with an APB register file on its own clock.

![Routed design](doc/images/routed.png)

The routed design: banks in two rows of MY/R0 pairs along the north and south
edges, the sensor keep-out 40% in from the west edge, ingress pins west,
FlexE output east, APB, scan, clocks and resets south, and the M8 and M9
supply mesh over all. The dense wiring west of the centre is the write
stage's drain into the 16 banks.

**Status: not signed off.** The block has been taken from RTL to GDS, with
the router's own check free of violations and setup and hold repaired on the
routed design, and `make handoff` writes its hand-off views from the routed
database. The sign-off command was run group by group on that layout,
since a whole run does not fit in the build machine's 48 GB at this size.
Setup and hold at every mode and corner, slew, capacitance and port buffers, the clock tree and port registers' clock arrival, the constraints, exceptions and constrained paths, static drop, power, the routed netlist against the RTL, equivalence, structure, crossings, routing (rules, opens and shorts), DRC, LVS, placement, macros and the supply grid pass. Gate simulation of the synthesized and the routed netlists passes. The size fails and is listed. With `tx_ready` held high and the clients above the line rate, beyond the ingress rule, the pool drops words, and that run is listed too.

## Targets and results

Bench, coverage and mutant figures come from the twelve runs of the bench
and the extra runs `aligned_line`, `switch_edge` and `reset_split` at
commit 55c56c2, as CI runs them. Layout figures come from the flow of commit
9e2610e (runs/second-layout.rst), and the sign-off figures from the
command run on that layout, group by group, with an output folder for each
group. The picture is of that layout. The banks have only a typical timing
view, which the flow and the sign-off derate by 10% at every corner, so the
timing, clock and power figures that rest on it are estimates, marked *est.*

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput, full calendar at the shim's pace | 6250 blocks/kcycle | 6250 (`workload`) | met |
| Throughput, `tx_ready` high | 8000 blocks/kcycle | 8000 (`peak`) | met |
| Grant to encoder input, every bank | at most 9, spread 0 | 9 in every run, every block timed | met |
| No word lost, calendar switch in traffic | no loss | no loss (`switch`, `stop`) | met |
| Switch request on a period's first grant | new calendar's counts from the switch period | the request counts in that period and switches two periods later; seven requests from three cycles before to three after the grant (`switch_edge`, `make bench-extra`) | met |
| Core reset during an APB access | access ends with `apb_slverr`, later accesses complete | `reset_core` exact to the `pclk` edge; `reset_split` forces the split of state and request at the reset's edge and the next reads complete (`make bench-extra`) | met |
| Write pool within the ingress rule | no drop | peak 72 of 80 at the shim's pace (`aligned`), 73 with `tx_ready` held high and the clients at the line rate (`aligned_line`, `make bench-extra`) | met |
| Write pool above the line rate with `tx_ready` held high, beyond the rule | listed while a run fails | `busy` passes at a peak of 67; `aligned_full` drops 10 words at a peak of 74 (`make bench-open`) | open |
| Line and branch coverage | 90% | every item passes, four reasoned exclusions | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 (CI on commit 55c56c2) | met |
| Cells | 100,000, at most 150,000 | 286,786, buffers and ties aside (289,193 synthesized) | open |
| Global-route overflow | none | 729 gcell edges over by 766 tracks; routability check clean | open |
| Detailed routing | no violation, no antenna fault | router: 0 and 0; sign-off routing check: 0 violations, 0 of 387,411 signal nets open, 0 shorts (`build/signoff-routing`); the kit has no antenna rules | met |
| Setup and hold, flow's extraction | not negative | +17.8 ps, +10.2 ps after the routed-design repair (*est.*) | met |
| Sign-off timing, every mode and corner | not negative | slack passes 42 of 42 items, every mode and corner (`build/signoff-timing`); worst setup +27.8 ps at the slow corner, on the register bus from the APB side's address holding register to the read-data return register, worst hold +9.8 ps at the fast corner (*est.*) | met |
| Slew, capacitance, fanout, port buffers | sign-off | slew, capacitance and port buffers pass at every mode and corner, 13 of 13 items; neither Liberty nor the constraints limit fanout, as the check notes (`build/signoff-timing`) | met |
| Constraints, exceptions, constrained paths | sign-off | sdc 21 of 21, constrained 19 of 19 and exceptions 3 of 3 pass on the routed design with propagated clocks and extracted wires (`build/signoff-clocks`, 4.8 hours with the clocks item), and on the placed design in CI | met |
| Clock tree: port registers, clock pin slew | sign-off | clocks 16 of 16 pass (`build/signoff-clocks`): the 1,143 `clk` port registers within 23.9 ps of their mean at the slow corner (at most 50), the `pclk` ones within 1.0 ps, clock pin slew 28.5 ps at the typical corner (at most 60). The own `make check-port-clocks` also passes (`clk` within 25.2 ps, bank clock pins included in its slew, 44.1 ps) | met |
| Routed netlist equal to the synthesized one | sign-off | pass | met |
| Structure of the routed netlist | sign-off | pass, five unread write-data bits listed | met |
| Clock-domain crossings | sign-off | pass, 6 of 6 | met |
| Layout checks: placement, macros, grid | sign-off | pass | met |
| Power | sign-off | 178.1 mW at the typical corner on the bench's workload run, `func`, `clk` at 1 ns, 4 of 4 items pass (`build/signoff-power`; glitches left out and the banks counted only as their Liberty gives, as the check notes) (*est.*) | met |
| Static drop | 3% | 2.24% on VDD (15.7 mV), 1.61% on VSS, fed over the M9 pins, with the banks' own M5 and M7 straps (`build/signoff-power`) (*est.*) | met |
| LVS of the GDS | sign-off | pass, 7 of 7: 0 of 387,413 nets open, 0 shorts, every port labelled (`build/signoff-lvs`) | met |
| DRC of the GDS | sign-off | no judged marker in five draws of 232 of the 1,160 windows each (the default and `--seed` 2 to 5), with the banks drawn from the corrected copy of their abstract (`build/signoff-drc`, `build/signoff-drc-seed2` to `-seed5`, 74 to 87 minutes each); the draws may overlap, and other windows were not run on this layout | met |
| RTL against the routed netlist | sign-off | pass: 569 of 569 outputs, 50,047 of 50,054 registers' next states, every clock, reset and bank input proved; the 7 bits of the write stage's occupancy count rest on 64 random runs of 20,000 cycles with no difference, so it is not a full proof, as the check notes (`build/signoff-rtl`, 34 minutes, at most 42 GB with page cache) | met |
| Gate simulation | sign-off | pass: the twelve runs on the synthesized and the routed netlist, each from three random starts and from all ones, 24 of 24 items (`build/signoff-gatesim`, 35 minutes) | met |
| SLVT share | at most 32% | 13.7% routed | met |
| Utilization at the floorplan, aspect | 52%, 1.4:1 | 51.4% of the frozen core, 399.168 x 285.120 um | met |
| Keep-out, pins by edge, bank rows, 16 chains | floorplan rules | the floorplan check passes on the placed design (CI) and the routed design | met |
| Control outputs after reset | never unknown | none unknown (`make reset-states`) | met |
| Scan chains flush in shift | every bit at every output | 16 chains pass on the placed netlist in CI and on the routed netlist (`make scan-shift`) | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC; integration and per-bank note | `make handoff` writes them from the routed database, and `make check-handoff` reads each back and passes: the abstract against the technology LEF and the netlist, the SDC and SPEF against the netlist, each timing model at the port budgets within 20 ps of the block's own slack (*est.*), and each model written again with no driving cell on the clock pins within 0.5 ps of it at every common table point (0.09 ps at most); doc/integration.rst | met |

## RTL freeze

The RTL is frozen at commit e0f3175, with three changes since, each listed with its reason in the specification's RTL freeze section: the reset bypass as kept terms (commit a8e3479, from the crossing check's report), the sequencer's switch period (commit a21f218, bench run `switch_edge`) and the reset crossing of the register handshake (commit 00b05eb, bench runs `reset_split` and `reset_core`). The die outline is 399.168 x 285.120 um
(113,810.8 um2), with a core of 394.848 x 280.800 um, which 52% utilization
of the synthesized cells, flops at their scan size, and banks gives at
1.4:1. The specification's RTL freeze section gives the rule for later
changes.

## Closed and open

Closed in this state:

- Full-size RTL of every unit, with the top-level testbench and its reference
  model (doc/specification.rst gives the behaviour, doc/interface.rst the
  ports and registers); all twelve runs pass.
- Constraints for the `func` and `shift` modes and the flow from synthesis to
  GDS: scan chains stitched by location, a clock tree with the banks hung at
  leaf depth, each bank's registers in a strip at its pins, global routing
  judged by the router's routability check, detailed routing with no
  violation, a scripted setup and hold repair on the routed design, fill, and
  a GDS merged with the kit's cells. The banks are drawn from a run-time copy
  of the kit's abstract whose supply straps keep 40 nm from the signal pins,
  and have their own M5 and M7 supply straps.
- Equivalence of the placed netlist with the RTL, the early sign-off of the
  placed design, coverage in CI, and the own checks of reset states, scan
  shift and the floorplan on the placed and the routed design, and of routed
  wires over the keep-out.
- Hand-off views of the routed block (abstract LEF, netlist, SPEF, SDC,
  timing models at the slow and fast corners, GDS) from `make handoff`,
  their read-back in `make check-handoff`, and the integration note with
  the per-bank placement and latency table (doc/integration.rst).

Open (each with its figure in `signoff/pending` and `runs/`):

- The design is 2.9 times the planned cell count (the specification's Size
  section). At this size a whole sign-off run does not fit in 48 GB, so the
  groups were run apart, up to four at a time, each in a memory group of
  its own.
- The ingress rule bounds each client's rate by its slots at the FlexE
  line rate, since ODU traffic is constant-rate. Within it the pool holds
  with `tx_ready` held high (`aligned_line`, peak 73 of 80). Above the line
  rate the banks have no spare write cycle, and the aligned placement drops
  10 words at a peak of 74 (`make bench-open`, run `aligned_full`). That run
  stays listed while it fails; a trial at 128 entries held its nominal
  periods for 57,257 more cells and was not kept (runs/pool-full-pace.rst).
- Global routing leaves 729 gcell edges over capacity; detailed routing
  closes regardless.
- The store holds 51 rounds per client, short of 256 words per client.
- The calendar switch is not aligned to the FlexE overhead frame.
- `make ci` took 16.4 minutes on a clean checkout of commit 6627674 with an
  empty HOME and the machine to itself, 20.7 minutes on commit 50cf4a0 with
  a one-minute layout session beside its start, 17.0 minutes
  on commit 968ada9 with an empty HOME and the machine to itself, 16.6
  minutes on commit 55c56c2 with an empty HOME, with two sign-off groups
  still running beside its first minutes, 18.0 minutes on commit 635b2ca with the machine to itself, 19.8
  minutes on commit b2e6ce0 and 20.3 minutes on commit 6a62596, against the
  20 aimed at. The early sign-off sets the length: run
  alone on the placed design it takes 16.5 minutes (5.5 for the six timing
  sessions side by side, 10.5 for the constraint audit of each mode on one
  core), after 3 minutes of synthesis and placement.

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD,
Verilator, Python 3, and `signoff`, the sign-off command, which judges every
result. The synthesis, layout, simulation and equivalence tools, their
versions and which step each runs are listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design, bench, coverage and mutants and the reset-state check, side by side with the extra bench run and the flow through placement, the scan shift, equivalence, early sign-off and the floorplan check |
| `make synth` | synthesis to `build/synth/dorado_ofm.v` |
| `make place` | floorplan, power grid, scan, placement, one database per stage in `build/flow/` |
| `make cts`, `make groute` | clock tree, global route |
| `make route`, `make eco`, `make finish`, `make gds` | fill and detailed route, setup and hold repair on the routed design, extraction, GDS |
| `make signoff` | the GDS, then `signoff run signoff/dorado_ofm.toml` and the project's own checks (reset states, scan shift of the routed netlist, routed-design checks, port registers' clocks); passes only on SIGNOFF PASS. The block is flat, so there is no timing across a hierarchy to check |
| `make handoff`, `make check-handoff` | hand-off views of the routed block in `build/flow/handoff/` (GDS, abstract LEF, netlist, SPEF, functional SDC, timing models at the slow and fast corners), and their read-back against the technology LEF, the netlist and the port budgets, and of each model against one written with no drive on the clock pins |
| `make check-final` | floorplan, scan and threshold targets of the routed design, and no M1 to M4 wire over the keep-out |
| `make check-port-clocks` | clock arrival at the port registers against their mean, and clock pin slew, of the routed design at every corner |
| `make equivalence` | placed netlist against the RTL |
| `make drop` | static drop trial of the clock-tree database, with the layout tool's grid analysis; `DROP_GRID` tries another grid |
| `make early` | `signoff run signoff/dorado_ofm.toml --early` on the placed DEF |
| `make check` | floorplan and scan targets of the placed design |
| `make reset-states` | four-state simulation: no control output unknown after each reset |
| `make scan-shift` | flushes every scan chain of the placed netlist in shift mode |
| `make bench` | the testbench runs in Verilator |
| `make bench-extra` | runs outside the sign-off's list of twelve, on the RTL with the probes of `tb/bench.f` (`aligned_line`, `switch_edge`, `reset_split`) |
| `make bench-open` | runs that fail on the frozen RTL, each an open item (`aligned_full`) |
| `make picture`, `make picture-final` | PNG of the placed or the routed design |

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
| `doc/` | specification, interface, integration note, design review |
| `runs/` | table of runs and their records |
