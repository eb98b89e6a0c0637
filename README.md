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

Both levels are signed off, and this is release 1.0. `make signoff` from a
clean clone of commit 9a3e0c8, placed beside the checkout that holds the
locked limits, rebuilt the partition and the top from RTL to GDS, and the
sign-off command gave SIGNOFF PASS at both levels with the lock compared
and both outline goals met; every own check passed. `signoff run
--release` then passed at both levels on that build (run 11). RTL freeze
was declared at commit 1e1efa1 (run 07). signoff/pending is empty.

The weaknesses below are known and listed in the run records, the
specification and the integration notes.

- Mutant survivors: 7 and 9 in the partition, 13 and 98 at the top, with
  the shares caught above the limits. All four are proved equivalent under
  the documented rules, and `make proofs` passes (run 12). Survivor 6 is
  caught by the partition's own testbench, which does not count at a
  release.
- The DRC deck runs on a sample of windows in each run. Over 43 draws it
  has checked all 600 windows of the top on this layout (runs 11 to 13) and
  all 66 of the partition (run 10), with no marker beyond the stock rules.
  No single run has checked a whole die.
- The top's timing goes through the partition's views and the SRAM's
  typical-only view, so its figures are estimates.

The figures below come from run 11 unless the table names another run;
run 10 had the same layout.

## Release 1.0

Release 1.0 is commit 9a3e0c8, from which run 11 built and signed off both
levels. The commits after it add the proofs of the surviving mutants, the
count of DRC windows, the run records and their reports, and notes. They
change no RTL, testbench, constraint, layout script or sign-off
configuration.

Closed in this release:

- Outline goals in the limits, met at both levels (run 11).
- Lockup latches in the recovered-clock scan chains; the scan shift check
  now demands one bit per flop and an alternating pattern, failed on the
  old chains and passes every chain (runs 10 and 11).
- A testbench of the partition at its own ports, which catches survivor 6.
- Proofs of survivors 13 and 98 (run 10), and of 7 and 9 after the
  release (run 12).
- Placed standard cells counted without fill and taps (106,795), and the
  specification's planned size corrected.
- The top's Liberty views, each mode's written constraints and a manifest
  in the hand-off, and a check of every view against its routed level at
  SS and FF (within 2 ps).
- `signoff run --release` passes at both levels, and the lock is compared
  in the release run.
- DRC on every window of both dies, the top's last 300 after the release
  (runs 12 and 13).

Nothing is open. The weaknesses are listed in the integration notes'
section 9. The top's figures rest on the partition's views and on the
SRAM's typical-only view, and are estimates.

## Targets and results

Each target of the specification is listed with the figure measured and
the run that measured it. Slack is the sign-off command's, with extracted
parasitics and 5% OCV; the figures of the own checks come from the scripts
in scripts/ (`make checks`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, clk_core, 1.0 GHz | setup slack >= 0 at SS and FF | +41.6 / +9.7 ps (partition), +69.7 / +34.3 ps (top) | 11 |
| Hold at FF | >= 0 | +10.7 ps (partition), +8.6 ps (top) | 11 |
| Flat timing across the hierarchy | >= 0 | setup +30.0 ps (SS), +35.5 ps (FF); hold +7.8 ps (FF) | 11 |
| Throughput | >= 1.0 accepted word per cycle | 1.0000 | 11 |
| Event latency | equal for all ports, <= 12 cycles | 11 on every port | 11 |
| Gray-bus spread, SS / FF | <= 150 ps | 45.8 / 20.5 ps | 11 |
| Gray-bus delay, SS / FF | <= 800 ps | 172.4 / 78.2 ps | 11 |
| clk_core insertion from the top pin | <= 595 ps | 409.1 ps (SS) | 11 |
| Recovered-clock insertion from the top pin | <= 350 ps | 250.9 ps (SS) | 11 |
| Skew within a partition, per domain | <= 80 ps | 66.3 ps (rck_rx, SS) | 11 |
| clk_core skew across the hierarchy | <= 100 ps | 58.6 ps (SS), 54.4 ps (FF) | 11 |
| SLVT share | <= 28% of instances | 8.7% (10.0% partition, 3.9% top) | 11 |
| Starting utilization | 58% partition, 52% top | 58.3%, 52.0% | 02 |
| Outline | <= 5,400 um2 partition, <= 58,300 um2 top | 5,341.2 um2, 57,730 um2 | 11 |
| Channels between partitions | <= 12 um | 10.3 um | 02 |
| Static IR drop | 1.0% partition, 2.0% top | 0.11% (partition), 1.56% (top) | 11 |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock rules, LVS pass, at both levels; DRC on all 66 partition windows and all 600 top windows | 10, 11, 12, 13 |
| Coverage, lines / branches | >= 90% | 100 / 99.4% (partition), 100 / 99.7% (top) | 11 |
| Mutants caught, all / control | >= 85% / 70% | 90 / 100% (partition, own bench; 93.3% with the partition bench), 96.7 / 95% (top) | 10, 11 |
| Scan shift, one bit per flop | every chain | 29 chains at the top, 6 in the partition, no mismatch | 11 |
| Size | about 111,000 placed cells | 106,795 placed standard cells (4 x 21,022 + 22,707), without fill, decap, taps and end caps | 11 |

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
| `make checks` | the project's own checks on the final layouts, the timing views' check among them |
| `make checks-faults` | each own check on its bad input, where it must fail |
| `make proofs` | the equivalence proofs of the surviving mutants (outside CI, about a minute) |
| `make model` | the two protocol models (outside CI, about five minutes) |
| `make signoff` | a clean rebuild of every level, a whole sign-off run of each that renews runs/signoff.csv, then the own checks (about an hour at 8 threads) |

build/ may be a link to a folder elsewhere; everything in it is rebuilt
from the committed files.
