# Agave-RCE

Agave-RCE is the hardware rate control engine of one radio of a tri-band
Wi-Fi 7 access point SoC. It keeps sampled transmit statistics for 256
stations, turns them into EWMA success probabilities and throughput estimates,
ranks each station's rates, and answers every aggregate query of the MAC with a
four-entry retry chain. It is closed as one hard macro, `agave_rce`, on ASAP7
at 800 MHz, with ten `fakeram_256x64` SRAMs and about 64,000 cells at four
refresh lanes.

<img src="runs/img/final_firstpass.png" width="420" alt="agave_rce, first routed layout">

The picture shows the first routed layout (cells and macros, wiring hidden):
statistics banks in the north and south rows, the station-table pair on the
east edge, the clock ports at the southwest corner.

## Targets

Figures from the first full pass come from a layout routed from the RTL
before commit `d4d05af`; see its run record.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Completion latency | at most 6 cycles | 6 | bench `test=workload`, commit `6d5d8b6` |
| Query latency | at most 7 cycles | 7 | bench `test=workload`, commit `6d5d8b6` |
| Completion and query interval | at most 4 cycles | 4, 4 | bench `test=workload`, commit `6d5d8b6` |
| Refresh interval | at most 4 cycles | 4.0 | bench `test=workload`, commit `6d5d8b6` |
| Setup slack, SS, 5% OCV, both modes | at least 0 | +36.2 ps | [first pass](runs/2026-12-25-first-pass.rst) |
| Hold slack, SS and FF | at least 0 | +3.4 ps | [first pass](runs/2026-12-25-first-pass.rst) |
| Clock insertion delay | at most 350 ps | 344.2 ps at SS | [first pass](runs/2026-12-25-first-pass.rst) |
| Clock skew | at most 80 ps | 97.0 ps at SS, missed | [first pass](runs/2026-12-25-first-pass.rst) |
| SLVT share of cells | at most 35% | 19.92% | [first pass](runs/2026-12-25-first-pass.rst) |
| Starting utilization | 52% | 51.96% | [placement](runs/2026-12-25-size-and-place.rst) |
| Static IR drop per rail | at most 3% | not measured by sign-off; flow estimate 4.78% on VDD, missed | [first pass](runs/2026-12-25-first-pass.rst) |
| No 256x128 macro | none in netlist or layout | none | [first pass](runs/2026-12-25-first-pass.rst) |
| DRC, LVS | clean | pass | [first pass](runs/2026-12-25-first-pass.rst) |

## Status

The block is not signed off. The first full pass took it to GDS and ran the
complete sign-off: setup, hold, clock checks, DRC and LVS pass, and every miss
is listed in `signoff/pending` with its figure and cause. The function checks
fail on that layout because it predates two RTL fixes. Power and IR drop were
not measured by sign-off, and the flow's own estimate of the drop misses 3%.
The clk_core skew misses 80 ps. The refresh interval, missed on the first
pass at 4.002 cycles, is met at 4.0 by the frozen RTL. Only `SIGNOFF PASS`
from `signoff` counts as signed off.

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
| `make signoff` | the flow to GDS from a clean checkout, `signoff run`, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC for the SoC |

`make ci` runs the sign-off checks `lock`, `design`, `bench`, `mutants` and
`coverage`, the four-state reset check and its self-test, the flow through
global placement with its setup checks, `signoff run --early` on the placed
database, and the floorplan and scan check's self-test.

The RTL is frozen at commit `ca6cc51`; after the freeze an RTL change needs a
reason from a report, a review or a failing test, recorded with the change.
