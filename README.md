# Agave-RCE

Agave-RCE is the hardware rate control engine of one radio of a tri-band
Wi-Fi 7 access point SoC. It keeps sampled transmit statistics for 256
stations, turns them into EWMA success probabilities and throughput estimates,
ranks each station's rates, and answers every aggregate query of the MAC with a
four-entry retry chain. It is closed as one hard macro, `agave_rce`, on ASAP7
at 800 MHz, with ten `fakeram_256x64` SRAMs and about 64,000 cells at four
refresh lanes.

Release 1.1 keeps release 1.0's outline, pins, macros, power grid and
synthesis netlist, so that it takes release 1.0's place in the SoC
floorplan, and takes back power in the clock tree, the scan order, the hold
repair and the Vt mix.

<img src="runs/img/final_r11.png" width="420" alt="agave_rce, routed layout of release 1.1">

The picture shows the routed layout of release 1.1 after its timing ECO and
leakage swap (cells and macros, wiring hidden): statistics banks in the
north and south rows, the station-table pair on the east edge, the clock
ports at the southwest corner.

## Targets

Release 1.0 is commit `6ba6a33`. Its figures come from one `make release`
from a clean checkout of that commit, which gave `SIGNOFF PASS`, then passed
`signoff run --release`, the project's own checks and the checks of the
hand-off views ([runs/2026-12-26-release-1.0.rst](runs/2026-12-26-release-1.0.rst)),
and from the measurements of its layout in
[runs/2026-12-27-release-1.0-power.rst](runs/2026-12-27-release-1.0-power.rst).
Release 1.0 stays buildable: `make release` on a checkout of `6ba6a33`
builds it again.

Release 1.1 is commit `c53103f`. Its figures come from one `make release`
from a clean checkout of that commit, which gave `SIGNOFF PASS`, then passed
`signoff run --release`, the project's own checks and the checks of the
hand-off views ([runs/2026-12-27-release-1.1.rst](runs/2026-12-27-release-1.1.rst)).
They equal those of the layout run that first built this layout
([runs/2026-12-27-power-recovery.rst](runs/2026-12-27-power-recovery.rst)).
Power is sign-off's, at TT on the same bench run (`test=workload`) and
power window for both releases.

| Target | Limit | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Completion latency | at most 6 cycles | 6 | 6 |
| Query latency | at most 7 cycles | 7 | 7 |
| Completion and query interval | at most 4 cycles | 4, 4 | 4, 4 |
| Refresh interval | at most 4 cycles | 4.0 | 4.0 |
| Setup slack, SS, 5% OCV, both modes | at least 0 | +44.9 ps | +15.4 ps |
| Hold slack, SS, TT and FF, both modes | at least 0 | +4.2 ps at FF | +4.9 ps at FF |
| Clock insertion delay, every sink (project script) | at most 350 ps | 284.9 ps at SS | 279.3 ps at SS |
| Clock skew, every sink (project script) | at most 80 ps | 65.2 ps at SS (clk_core) | 58.2 ps at SS (clk_core) |
| Gap between the clocks' mean arrivals (project script) | at most 10 ps | 4.5 ps at FF | 1.8 ps at FF |
| SLVT share of cells (project script) | at most 35% | 20.80% | 2.96% |
| Die area (outline fixed at RTL freeze) | 31,000 to 31,200 um2 | 31,128 um2 | 31,128 um2 |
| Utilization | 52% at the floorplan | 52.0% at the floorplan, 54.3% routed | 52.0% at the floorplan, 53.0% routed |
| Static IR drop per rail | at most 3% | 1.643% (11.5 mV) | 1.593% (11.2 mV) |
| Synthesis netlist | equal to release 1.0's | 64,442 cells | equal, byte for byte |
| Power, sustained workload | at most 64.0 mW (1.1) | 66.23 mW | 62.93 mW |
| SRAMs (`macro_power_mw`) | | 48.02 mW | 48.02 mW |
| Clock network (`clock_power_mw`) | at most 4.90 mW (1.1) | 6.13 mW | 3.42 mW |
| Sequential cells | | 5.09 mW | 5.12 mW |
| Combinational cells | | 6.99 mW | 6.37 mW |
| Leakage, whole block | | 1.570 mW | 1.383 mW |
| Internal and switching power | | 33.07 mW, 6.59 mW | 30.43 mW, 6.11 mW |
| Hold cells (project script) | at most 2,000 (1.1) | 3,626 | 1,109 |
| Clock buffers, clock gates, dummy loads | | 1,257, 231, 467 | 1,229, 231, 0 |
| No 256x128 macro (project script) | none | none | none |
| Scan shift through every chain (project script) | passes | 8 chains, 1,511 cycles | 8 chains, 1,511 cycles |
| Clock leaf changes along the chains | | 3,912 | 969 |
| DRC, LVS | clean | pass | pass |

## Status

Release 1.0 is signed off. From a fresh clone of commit `6ba6a33`, with
`build/` linked to an empty folder, `make release NUM_CORES=12` gave
`SIGNOFF PASS agave_rce: 30 passed`, then passed `signoff run --release`,
the project's own checks and the checks of the hand-off views
([runs/2026-12-26-release-1.0.rst](runs/2026-12-26-release-1.0.rst)). Only
`SIGNOFF PASS` from `signoff` counts as signed off.

Release 1.1 is signed off and takes release 1.0's place. From a fresh
clone of commit `c53103f`, with `build/` linked to an empty folder,
`make release NUM_CORES=12` ran in 3 h 41 min and gave `SIGNOFF PASS
agave_rce: 29 passed`, then passed `signoff run --release`, the project's
own checks and the checks of the hand-off views
([runs/2026-12-27-release-1.1.rst](runs/2026-12-27-release-1.1.rst)). The
abstract and the four timing models that it wrote equal those in `views/`
byte for byte, and its sign-off figures equal `runs/signoff.csv`. Its
synthesis netlist is release 1.0's, byte for byte. Its `lock` check was not
applicable, because sign-off finds the locked files relative to the
checkout and the clone sat in a cache folder; `signoff run --only lock` on
another clone of `c53103f`, placed where they are found, passed.
Three earlier attempts at this run, recorded in the same file, did not
finish from an empty folder.

Open or estimated:

- The ECO's incremental detailed route stops with DRT-1231 (a pin without
  access point), so `make eco` reroutes every signal net, which moves the
  clock wiring and costs a few picoseconds of the 6 ps hold margin. The
  cause is known: when the router rips up a routed net inside a routing
  window, it stops on a pin that enters the window by a few nanometres with
  its access points outside, which the M2 pin bars of `SDFHx1` do. Three
  attempts did not cure it: padding and neighbour clearing, clearing the
  named nets and routing again
  ([runs/2026-12-26-clean-checkout.rst](runs/2026-12-26-clean-checkout.rst)),
  and routing only the cleared nets with every other net held as fixed
  wiring (`make eco-held-trial`), whose spliced layout failed sign-off on
  334 corner-to-corner spacing markers and one net's slew
  ([runs/2026-12-26-eco-held-wiring.rst](runs/2026-12-26-eco-held-wiring.rst)).
  In release 1.1 the stop came in the incremental route's third pass, on
  the D pin of an `SDFHx1`.
- In release 1.1 the ECO's full reroute ended with 1,822 markers in the
  router's own report, 1,427 of them on clock nets (M1 and M2 spacing to the
  rails near clock gates and small leaf and trim buffers), none on a hold
  cell. Sign-off's routing rules and DRC deck find none of them. The cause
  is not confirmed; the clock nets' non-default double spacing is the
  likely one, since the base route met it everywhere
  ([runs/2026-12-27-power-recovery.rst](runs/2026-12-27-power-recovery.rst)).
- The timing models give each output the latest clock-to-output only, the
  shift model leaves the registers behind clock gates untimed, and the GDS
  carries no SRAM layout, since the kit gives `fakeram_256x64` as LEF and
  Liberty only. The integration notes say how the SoC covers each.
- The model check compares figures that its generator took from the same
  timing, so it shows that the models are written and read correctly, not
  that they were derived independently.
- The SRAM figures (power, hold at the write-data inputs, their share of the
  IR drop) rest on a model with a typical view only and are estimates.

## Documents

- `doc/specification.rst`: the block's specification, with floorplan and clocking
- `doc/interface.rst`: ports, fields, registers, and the outcome where requests meet
- `doc/integration.rst`: notes for the SoC integrator
- `doc/design_review.rst`: the review findings and what covers each
- `runs/index.rst`: the table of runs and a record of each run that decided something

## Tools

The project needs the installed sign-off command `signoff`,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog and KLayout, and the ASAP7 kit as the flow ships
it. `make platform` copies the ASAP7 platform to `build/` and removes the
withdrawn `fakeram_256x128` from its views.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs through `.ci/run` |
| `make place` | synthesis, scan, floorplan, power grid and placement |
| `make final` | the flow to GDS |
| `make eco` | the scripted timing ECO on the routed block, to GDS |
| `make eco-held-trial` | the trial of the ECO route with every untouched net held as fixed wiring; not used by `make eco` |
| `make feed-points` | sign-off's power sources from the floorplan's supply straps |
| `make check-feed-points` | the committed feed points against the ones built again from the floorplan |
| `make signoff` | the flow, the ECO and the hand-off views from a clean checkout, `signoff run`, and the project's own checks |
| `make release` | everything of `make signoff`, then `signoff run --release` (nothing may be open) and `make check-handoff` on the same build |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC for the SoC in `build/handoff`, then their checks |
| `make handoff-only`, `make check-handoff` | the views from the ECO's results as they stand, and their checks alone |
| `make notes` | worst paths, hold buffer census, clock tree pictures and the clock network census of the final layout |

`make ci` runs the sign-off checks `lock`, `design`, `bench`, `mutants` and
`coverage`, the four-state reset check and its self-test, the flow through
global placement with its setup checks, `signoff run --early` on the placed
database, the feed-point comparison and its self-test, and the floorplan and
scan check's self-test.

`make own-checks` runs the four-state reset check and the project's checks
of the final layout: clock tree (insertion, skew and the gap between the
clocks), SLVT share, hold cell count, no 256x128, scan shift through every
chain with the chain rules, and the feed points. `make checks-selftest`
shows each of them failing on a bad input.

The RTL is frozen at commit `ca6cc51`; after the freeze an RTL change needs a
reason from a report, a review or a failing test, recorded with the change.
