# Agave-RCE

Agave-RCE is the hardware rate control engine of one radio of a tri-band
Wi-Fi 7 access point SoC. It keeps sampled transmit statistics for 256
stations, turns them into EWMA success probabilities and throughput estimates,
ranks each station's rates, and answers every aggregate query of the MAC with a
four-entry retry chain. It is closed as one hard macro, `agave_rce`, on ASAP7
at 800 MHz, with ten `fakeram_256x64` SRAMs and about 64,000 cells at four
refresh lanes.

<img src="runs/img/final_frozen.png" width="420" alt="agave_rce, routed layout of the frozen RTL">

The picture shows the routed layout of the frozen RTL after its timing ECO
(cells and macros, wiring hidden): statistics banks in the north and south
rows, the station-table pair on the east edge, the clock ports at the
southwest corner.

## Targets

Layout figures come from the full sign-off of the frozen RTL's layout after
the timing ECO, which gave `SIGNOFF PASS`, recorded in
[runs/2026-12-26-frozen-rtl.rst](runs/2026-12-26-frozen-rtl.rst) and
`runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Completion latency | at most 6 cycles | 6 | [frozen RTL](runs/2026-12-26-frozen-rtl.rst), sign-off bench `test=workload` |
| Query latency | at most 7 cycles | 7 | [frozen RTL](runs/2026-12-26-frozen-rtl.rst), sign-off bench `test=workload` |
| Completion and query interval | at most 4 cycles | 4, 4 | [frozen RTL](runs/2026-12-26-frozen-rtl.rst), sign-off bench `test=workload` |
| Refresh interval | at most 4 cycles | 4.0 | [frozen RTL](runs/2026-12-26-frozen-rtl.rst), sign-off bench `test=workload` |
| Setup slack, SS, 5% OCV, both modes | at least 0 | +44.9 ps | [frozen RTL](runs/2026-12-26-frozen-rtl.rst) |
| Hold slack, SS, TT and FF, both modes | at least 0 | +4.2 ps at FF | [frozen RTL](runs/2026-12-26-frozen-rtl.rst) |
| Clock insertion delay, every sink | at most 350 ps | 284.9 ps at SS | [frozen RTL](runs/2026-12-26-frozen-rtl.rst), project script |
| Clock skew, every sink | at most 80 ps | 65.2 ps at SS (clk_core) | [frozen RTL](runs/2026-12-26-frozen-rtl.rst), project script |
| SLVT share of cells | at most 35% | 20.80% | [frozen RTL](runs/2026-12-26-frozen-rtl.rst), project script |
| Die area (outline fixed at RTL freeze) | 31,000 to 31,200 um2 | 31,128 um2 (201.204 x 154.710 um) | [frozen RTL](runs/2026-12-26-frozen-rtl.rst), `signoff run --only placement,bench,goals` |
| Utilization | 52% at the floorplan | 52.0% at the floorplan, 54.3% routed | [frozen RTL](runs/2026-12-26-frozen-rtl.rst) |
| Static IR drop per rail | at most 3% | 1.643% (11.5 mV) at the feed points of the integration notes | [frozen RTL](runs/2026-12-26-frozen-rtl.rst) |
| Power, sustained workload | recorded | 66.2 mW, 48.0 mW of it in the SRAMs | [frozen RTL](runs/2026-12-26-frozen-rtl.rst) |
| No 256x128 macro | none in netlist or layout | none | [frozen RTL](runs/2026-12-26-frozen-rtl.rst), project script |
| Scan shift through every chain | passes | 8 chains, 1,511 cycles | [frozen RTL](runs/2026-12-26-frozen-rtl.rst), project script |
| DRC, LVS | clean | pass | [frozen RTL](runs/2026-12-26-frozen-rtl.rst) |

## Status

The block is signed off: `signoff run signoff/agave_rce.toml` gave
`SIGNOFF PASS` on the layout of the frozen RTL after its timing ECO, first
with 28 checks ([runs/2026-12-26-frozen-rtl.rst](runs/2026-12-26-frozen-rtl.rst))
and again on commit `d1a1b3d` with 30, under the limits that now hold the
outline goal (`die_area_um2` 31,128 um2), with the committed hand-off views
compared (`rebuilt`) and the bench reaching every branch (280 of 280)
([runs/2026-12-26-clean-checkout.rst](runs/2026-12-26-clean-checkout.rst)).
The project's own checks (clock tree, SLVT share, no 256x128, scan shift,
four-state reset) passed on the same layout. Nothing stands in
`signoff/pending`. The figures are recorded in `runs/signoff.csv`.

`make signoff` from a clean checkout has not yet signed off. A run from a
fresh clone of `0230636` rebuilt the layout before the ECO byte for byte,
and was stopped in the ECO's route after three rounds
([runs/2026-12-26-clean-checkout.rst](runs/2026-12-26-clean-checkout.rst)).
Only `SIGNOFF PASS` from `signoff` counts as signed off.

Open:

- The ECO's incremental detailed route stops with DRT-1231 (a pin without
  access point). The cause is known: the router, when it rips up a routed
  net inside a routing window, stops on a pin that enters the window by a
  few nanometres with its access points outside, which the M2 pin bars of
  `SDFHx1` do. Clearing the named nets and routing again met a new pin in
  each of three rounds, so the stage still reroutes every signal net
  (71 minutes), which moves the clock wiring and costs about 2 ps of the
  6 ps hold margin. Routing only the changed nets with every other net held
  as fixed wiring was not tried.
- Release 1.0 needs a clean-checkout `make signoff` that passes, then
  `signoff run --release`. The hand-off views are written and checked from
  the signed-off layout (`make handoff`), and the abstract and timing models
  are committed in `views/`, but no set has been released.
- The timing models give each output the latest clock-to-output only, the
  shift model leaves the registers behind clock gates untimed, and the GDS
  carries no SRAM layout, since the kit gives `fakeram_256x64` as LEF and
  Liberty only. The integration notes say how the SoC covers each.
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
