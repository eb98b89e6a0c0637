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

The design is **not signed off**. Both levels are built at full size from
RTL to GDS on the designed floorplan (run 06). RTL freeze was declared at
commit 1e1efa1 (run 07); later RTL changes need a reason from a report, a
review or a failing test. The open items stand in signoff/pending with their
figures:

- The whole sign-off run ends SIGNOFF OPEN at both levels (run 06). At the
  partition, one mirror-capture endpoint misses setup at FF by 0.9 ps,
  because the partition's input budget counts the top's path at its slow
  value at every corner. Flat timing across the hierarchy, which times
  the real path, meets it by +29.3 ps.
- The top's level check stays open until the partition's own run passes.
- runs/signoff.csv, which the record check compares with, is not written.
- `make signoff` has not been run as one target from a clean checkout. Its
  steps were run one by one on a fresh build folder.

The figures below come from run 06 (layout of commit abf7fb2, testbench of
commit 126ed4f) unless the table names another run.

## Targets and results

Each target of the specification is listed with the figure measured and
the run that measured it. Slack is the sign-off command's, with extracted
parasitics and 5% OCV; the figures of the own checks come from the scripts
in scripts/ (`make checks`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, clk_core, 1.0 GHz | setup slack >= 0 at SS and FF | +33.6 ps (partition), +83.2 ps (top); at FF **-0.9 ps** and +28.3 ps | 06 |
| Hold at FF | >= 0 | +10.0 ps (partition), +7.9 ps (top) | 06 |
| Flat timing across the hierarchy | >= 0 | setup +17.2 ps (SS), hold +7.0 ps (FF) | 06 |
| Throughput | >= 1.0 accepted word per cycle | 1.0000 | 06 |
| Event latency | equal for all ports, <= 12 cycles | 11 on every port | 06 |
| Gray-bus spread, SS / FF | <= 150 ps | 44.9 / 20.1 ps | 06 |
| Gray-bus delay, SS / FF | <= 800 ps | 170.0 / 77.4 ps | 06 |
| clk_core insertion from the top pin | <= 595 ps | 419.5 ps (SS) | 06 |
| Recovered-clock insertion from the top pin | <= 350 ps | 267.0 ps (SS) | 06 |
| Skew within a partition, per domain | <= 80 ps | 73.2 ps (rck_rx, SS) | 06 |
| clk_core skew across the hierarchy | <= 100 ps | 46.0 ps (SS), 43.2 ps (FF) | 06 |
| SLVT share | <= 28% of instances | 10.4% | 06 |
| Starting utilization | 58% partition, 52% top | 58.3%, 52.0% | 02 |
| Channels between partitions | <= 12 um | 10.3 um | 02 |
| Static IR drop | 1.0% partition, 2.0% top | 0.12% (partition), 1.55% (top) | 06 |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock rules, LVS pass, at both levels | 06 |
| Coverage, lines / branches | >= 90% | 100 / 99.4% (partition), 100 / 99.7% (top) | 06 |
| Mutants caught, all / control | >= 85% / 70% | 90 / 95% (partition), 96.7 / 90% (top) | 06 |
| Size | about 111,000 placed cells | 105,514 instances, taps and fill included | 06 |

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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff/ |
| `make checks` | the project's own checks on the final layouts |
| `make checks-faults` | each own check on its bad input, where it must fail |
| `make model` | the two protocol models (outside CI, about five minutes) |
| `make signoff` | a clean rebuild of every level and a whole sign-off run of each, then the own checks |

build/ may be a link to a folder elsewhere; everything in it is rebuilt
from the committed files.
