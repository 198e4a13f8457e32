# Agave-RCE

Agave-RCE is the hardware rate control engine of one radio of a tri-band
Wi-Fi 7 access point SoC. It keeps sampled transmit statistics for 256
stations, turns them into EWMA success probabilities and throughput estimates,
ranks each station's rates, and answers every aggregate query of the MAC with a
four-entry retry chain. It is closed as one hard macro, `agave_rce`, on ASAP7
at 800 MHz, with ten `fakeram_256x64` SRAMs and about 64,000 cells at four
refresh lanes.

<img src="runs/img/final_frozen.png" width="420" alt="agave_rce, routed layout of the frozen RTL">

The picture shows the routed layout of the frozen RTL after its timing ECO,
which release 1.0 rebuilt unchanged (cells and macros, wiring hidden):
statistics banks in the north and south rows, the station-table pair on the
east edge, the clock ports at the southwest corner.

## Targets

Release 1.0 is commit `6ba6a33`. Its layout figures come from one
`make release` from a clean checkout of that commit, which gave
`SIGNOFF PASS`, then passed `signoff run --release`, the project's own
checks and the checks of the hand-off views
([runs/2026-12-26-release-1.0.rst](runs/2026-12-26-release-1.0.rst)). That
run rebuilt, file for file, the layout first signed off in
[runs/2026-12-26-frozen-rtl.rst](runs/2026-12-26-frozen-rtl.rst), whose
record holds the reports behind each figure; the figures are in
`runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Completion latency | at most 6 cycles | 6 | [release 1.0](runs/2026-12-26-release-1.0.rst), sign-off bench `test=workload` |
| Query latency | at most 7 cycles | 7 | [release 1.0](runs/2026-12-26-release-1.0.rst), sign-off bench `test=workload` |
| Completion and query interval | at most 4 cycles | 4, 4 | [release 1.0](runs/2026-12-26-release-1.0.rst), sign-off bench `test=workload` |
| Refresh interval | at most 4 cycles | 4.0 | [release 1.0](runs/2026-12-26-release-1.0.rst), sign-off bench `test=workload` |
| Setup slack, SS, 5% OCV, both modes | at least 0 | +44.9 ps | [release 1.0](runs/2026-12-26-release-1.0.rst) |
| Hold slack, SS, TT and FF, both modes | at least 0 | +4.2 ps at FF | [release 1.0](runs/2026-12-26-release-1.0.rst) |
| Clock insertion delay, every sink | at most 350 ps | 284.9 ps at SS | [release 1.0](runs/2026-12-26-release-1.0.rst), project script |
| Clock skew, every sink | at most 80 ps | 65.2 ps at SS (clk_core) | [release 1.0](runs/2026-12-26-release-1.0.rst), project script |
| SLVT share of cells | at most 35% | 20.80% | [release 1.0](runs/2026-12-26-release-1.0.rst), project script |
| Die area (outline fixed at RTL freeze) | 31,000 to 31,200 um2 | 31,128 um2 (201.204 x 154.710 um) | [release 1.0](runs/2026-12-26-release-1.0.rst), sign-off `goals` |
| Utilization | 52% at the floorplan | 52.0% at the floorplan, 54.3% routed | [frozen RTL](runs/2026-12-26-frozen-rtl.rst) (floorplan), [release 1.0](runs/2026-12-26-release-1.0.rst) (routed) |
| Static IR drop per rail | at most 3% | 1.643% (11.5 mV) at the feed points of the integration notes | [release 1.0](runs/2026-12-26-release-1.0.rst) |
| Power, sustained workload | recorded | 66.2 mW, 48.0 mW of it in the SRAMs | [release 1.0](runs/2026-12-26-release-1.0.rst) |
| No 256x128 macro | none in netlist or layout | none | [release 1.0](runs/2026-12-26-release-1.0.rst), project script |
| Scan shift through every chain | passes | 8 chains, 1,511 cycles | [release 1.0](runs/2026-12-26-release-1.0.rst), project script |
| DRC, LVS | clean | pass | [release 1.0](runs/2026-12-26-release-1.0.rst) |

## Status

Release 1.0 is signed off. From a fresh clone of commit `6ba6a33`, with
`build/` linked to an empty folder, `make release NUM_CORES=12` built the
layout, the timing ECO and the hand-off views from committed files alone,
and gave `SIGNOFF PASS agave_rce: 30 passed` with `record`, `rebuilt` and
the outline goal passing; `signoff run --release` then passed with nothing
open, and the project's own checks (four-state reset, clock tree, SLVT
share, no 256x128, scan shift, feed points) and the checks of the hand-off
views passed
([runs/2026-12-26-release-1.0.rst](runs/2026-12-26-release-1.0.rst)).
Nothing stands in `signoff/pending`. Only `SIGNOFF PASS` from `signoff`
counts as signed off.

Commits after `6ba6a33` change no step of the release's flow. They move
the ECO's repair into `flow/eco_repair.tcl` with the same commands (it also
notes each cell's nets, for the trial), add a trial of the ECO route
(`make eco-held-trial`, which `make eco` does not use), and add records and
documents. The trial's first session, which sources the moved repair,
printed the same slack and miss counts before the repair as the release
run's ECO, and cleared the nets of the same 174 changed cells as the
trial's run before the move.

The hand-off views of release 1.0 are those that `make handoff` writes into
`build/handoff`: GDS, LEF abstract, Liberty timing models for mode func at
SS, TT and FF and mode shift at SS, the netlist with and without supply
pins, SPEF, and standalone SDC for both modes. The abstract and the models
are committed in `views/`. `doc/integration.rst` describes each.

Open or estimated:

- The ECO's incremental detailed route stops with DRT-1231 (a pin without
  access point), so `make eco` reroutes every signal net (77 minutes in the
  release run), which moves the clock wiring and costs about 2 ps of the
  6 ps hold margin. The cause is known: when the router rips up a routed
  net inside a routing window, it stops on a pin that enters the window by
  a few nanometres with its access points outside, which the M2 pin bars of
  `SDFHx1` do. Three attempts did not cure it: padding and neighbour
  clearing, clearing the named nets and routing again
  ([runs/2026-12-26-clean-checkout.rst](runs/2026-12-26-clean-checkout.rst)),
  and routing only the cleared nets with every other net held as fixed
  wiring (`make eco-held-trial`). The last avoids the stop and routed 2,307
  nets clean by the router's count in its second round (23.5 minutes), but
  sign-off of the spliced layout failed: 334 corner-to-corner spacing
  markers on M2 and M3 between cleared and held wiring, which the router
  did not report, and one net's slew at 0.358 ns against 0.32 ns
  ([runs/2026-12-26-eco-held-wiring.rst](runs/2026-12-26-eco-held-wiring.rst)).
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
| `make notes` | worst paths, hold buffer census and clock tree pictures of the final layout |

`make ci` runs the sign-off checks `lock`, `design`, `bench`, `mutants` and
`coverage`, the four-state reset check and its self-test, the flow through
global placement with its setup checks, `signoff run --early` on the placed
database, the feed-point comparison and its self-test, and the floorplan and
scan check's self-test.

The RTL is frozen at commit `ca6cc51`; after the freeze an RTL change needs a
reason from a report, a review or a failing test, recorded with the change.
