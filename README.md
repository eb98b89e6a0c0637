<!--
  ----------------------------------------------------------------
  README.md
  Credit-flow monitor implementation repository
  ----------------------------------------------------------------
-->

# Credit-flow monitor

The credit-flow monitor watches four ports of a switch ASIC for the
telemetry partition. Each port partition (`cfm_port`, placed four times)
takes the mirrored transmit and receive descriptor streams of one switch
port on their recovered clocks, moves them into the 1.0 GHz core clock
through elastic buffers, deskews the two directions by their alignment
markers and tracks, per virtual channel, the credits outstanding, the
frames in flight and the time since last progress, together with nak and
retransmission counts. The top (`cfm_top`) samples one record per port
every 32 core cycles into timeline rings held in eight 256 x 64 SRAMs,
compares each sample with the one a window earlier, and reports stalls,
credit leaks and replay storms on a 64-bit AXI4-Stream output, with
per-VC stall flags beside it and a request/acknowledge register port. The
kit is ASAP7, and `VC_COUNT` is 16.

<img src="doc/images/cfm_top_route.png" alt="Routed top: four partitions in a column on the west edge, SRAM pairs to their east" width="300">

The specification, the interface of ports and registers, the review table
and the integration notes stand in doc/, and the runs and their records in
runs/.

## Status

Both levels are signed off, and this is release 1.1, which adds spare
cells to both levels for metal-only changes. `make signoff` from a clean
clone of commit 949607b, placed beside the checkout that holds the locked
limits, rebuilt the partition and the top from RTL to GDS, and the sign-off
command gave SIGNOFF PASS at both levels with the lock compared and both
outline goals met; every own check passed, the spare-cell check among
them. `signoff run --release` then passed at both levels on that build
(run 14). A trial change on two spare inverters of each level passed the
frozen, equivalence, DRC, LVS and timing checks of its own sign-off
configurations, and a bad patch that moves one cell failed the frozen check
(run 15). RTL freeze was declared at commit 1e1efa1 (run 07).
signoff/pending is empty.

The weaknesses below are known and listed in the run records, the
specification and the integration notes.

- Mutant survivors: 7 and 9 in the partition, 13 and 98 at the top, with
  the shares caught above the limits. All four are proved equivalent under
  the documented rules, and `make proofs` passes (run 12). Survivor 6 is
  caught by the partition's own testbench, which does not count at a
  release.
- The DRC deck runs on a sample of windows in each run. On the layout of release 1.1 it has checked all 66 windows of
  the partition over 8 draws and 465 of the top's 600 over 22 draws (run
  14), with no marker beyond the stock rules. No single
  run has checked a whole die.
- The spare flops joined the recovered clocks' trees, and the `rck_rx`
  skew inside the partition rose from 66.3 to 75.9 ps of its 80 ps
  (run 14).
- The spare cells have not been simulated in use; the trial connected two
  inverters of each level. The change stage routes only the nets whose
  pins change, but the router moved the wires of one neighbouring net at
  the top (run 15).
- The top's timing goes through the partition's views and the SRAM's
  typical-only view, so its figures are estimates. The views also credit a
  reset pin with the partition's clock insertion; the top's ECO stage
  therefore repairs the reset paths to the partition pins at 700 ps, and
  flat timing is the check of them (run 14).

The figures below come from run 14 unless the table names another run.

## Release 1.1

Release 1.1 is commit 949607b, from which run 14 built and signed off both
levels. It changes from release 1.0 as listed below. The RTL, testbench,
constraints and targets are those of release 1.0, which stays buildable
from its commit, 9a3e0c8 (run 11).

- Spare cells: 20 modules of 16 cells in the partition and 22 at the top
  (1,632 cells, 1.5% of each level), placed by region at the flops'
  centroids between global and detailed placement (specification, section
  5.3; integration notes, section 10).
- `scripts/check_spares.py` in `make checks`, which holds each level's
  spares to the plan's share and reach and fails with every spare moved
  into one corner.
- The metal-only change stage (`make metal-eco`), patches in eco/, and the
  sign-off configurations `signoff/cfm_port_eco.toml` and
  `signoff/cfm_top_eco.toml` with their `[frozen]` tables (run 15).
- The top's ECO stage repairs the reset paths to the partition pins at the
  top's own share, which took flat timing from -1.1 ps to +37.6 ps.
- Each level's sign-off settings shared between its layouts
  (`signoff/<level>.common.toml`), and pictures of the spare cells.

The commits after 949607b add the pictures, the run records and their
reports, and notes, and change the Makefile's picture rules alone. They
change no RTL, testbench, constraint, layout script or sign-off
configuration.

Open: nothing in the design. The weaknesses above are listed in the
integration notes' section 9.4.

## Targets and results

Each target of the specification is listed with the figure measured and
the run that measured it. Slack is the sign-off command's, with extracted
parasitics and 5% OCV; the figures of the own checks come from the scripts
in scripts/ (`make checks`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, clk_core, 1.0 GHz | setup slack >= 0 at SS and FF | +48.2 / +12.3 ps (partition), +75.2 / +40.9 ps (top) | 14 |
| Hold at FF | >= 0 | +8.8 ps (partition), +7.9 ps (top) | 14 |
| Flat timing across the hierarchy | >= 0 | setup +37.6 ps (SS), +40.8 ps (FF); hold +7.6 ps (FF) | 14 |
| Throughput | >= 1.0 accepted word per cycle | 1.0000 | 14 |
| Event latency | equal for all ports, <= 12 cycles | 11 on every port | 14 |
| Gray-bus spread, SS / FF | <= 150 ps | 36.9 / 16.4 ps | 14 |
| Gray-bus delay, SS / FF | <= 800 ps | 166.4 / 75.3 ps | 14 |
| clk_core insertion from the top pin | <= 595 ps | 431.1 ps (SS) | 14 |
| Recovered-clock insertion from the top pin | <= 350 ps | 260.5 ps (SS) | 14 |
| Skew within a partition, per domain | <= 80 ps | 75.9 ps (rck_rx, SS) | 14 |
| clk_core skew across the hierarchy | <= 100 ps | 50.4 ps (SS), 36.0 ps (FF) | 14 |
| SLVT share | <= 28% of instances | 8.8% (10.1% partition, 3.9% top) | 14 |
| Starting utilization | 58% partition, 52% top | 58.3%, 52.0% | 02 |
| Outline | <= 5,400 um2 partition, <= 58,300 um2 top | 5,341.2 um2, 57,730 um2 | 14 |
| Channels between partitions | <= 12 um | 10.3 um | 02 |
| Static IR drop | 1.0% partition, 2.0% top | 0.12% (partition), 1.56% (top) | 14 |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock rules, LVS pass, at both levels; DRC on all 66 partition windows and 465 of 600 top windows | 14 |
| Coverage, lines / branches | >= 90% | 100 / 99.4% (partition), 100 / 99.7% (top) | 14 |
| Mutants caught, all / control | >= 85% / 70% | 90 / 100% (partition, own bench; 93.3% with the partition bench), 96.7 / 95% (top) | 14 |
| Scan shift, one bit per flop | every chain | 29 chains at the top, 6 in the partition, no mismatch | 14 |
| Size | about 111,000 placed cells | 105,921 placed standard cells (4 x 20,870 + 22,441) and 1,632 spare cells, 107,553 in all, without fill, decap, taps and end caps | 14 |
| Spare cells | 1% to 2% of each level, within reach of every flop | 1.53% and 1.57%; farthest flop 18.5 um (plan 22 um) and 30.2 um (plan 35 um) | 14 |

The top's slack is timed through the partition's timing views, and its
paths into the SRAMs rest on the SRAM's typical-only view, so the top's
figures are estimates. Flat timing across the hierarchy times the
partitions' insides with the top.

## Using the repository

The project needs the installed sign-off command `signoff`, which is the
project's sign-off and is used as it is, OpenROAD-flow-scripts with its
ASAP7 platform in `$FLOW_HOME`, Verilator, KLayout with its Python module,
and the synthesis, layout, simulation and equivalence tools named in
*Implementation tools* in tools/, which also gives their versions and which step each runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks at both levels, the partition flow through global placement with its equivalence proof and floorplan check, and sign-off's early check at both levels |
| `make layout` | both levels from RTL to GDS |
| `make handoff` | GDS, LEF, Liberty (partition SS, TT, FF; top SS, FF), netlist, SPEF and the constraints of each mode of both levels in build/handoff/, with MANIFEST.txt |
| `make checks` | the project's own checks on the final layouts, the timing views' and the spare cells' checks among them |
| `make checks-faults` | each own check on its bad input, where it must fail |
| `make proofs` | the equivalence proofs of the surviving mutants (outside CI, about a minute) |
| `make model` | the two protocol models (outside CI, about five minutes) |
| `make metal-eco` | a metal-only change on the spare cells of both routed levels, from the patches in eco/ (`PORT_PATCH`, `TOP_PATCH`), into build/metal_eco (`METAL_ECO`), judged by `signoff run signoff/<level>_eco.toml` |
| `make images` | the layout pictures in doc/images, the spare cells' among them |
| `make signoff` | a clean rebuild of every level, a whole sign-off run of each that renews runs/signoff.csv, then the own checks (about an hour at 8 threads) |

build/ may be a link to a folder elsewhere; everything in it is rebuilt
from the committed files.
