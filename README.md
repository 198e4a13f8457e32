# Agave-RCE

Agave-RCE is the hardware rate control engine of one radio of a tri-band
Wi-Fi 7 access point SoC. It keeps sampled transmit statistics for 256
stations, turns them into EWMA success probabilities and throughput estimates,
ranks each station's rates, and answers every aggregate query of the MAC with a
four-entry retry chain. It is closed as one hard macro, `agave_rce`, on ASAP7
at 800 MHz, with ten `fakeram_256x64` SRAMs and about 64,000 cells at four
refresh lanes.

<img src="runs/img/place_lanes4.png" width="420" alt="agave_rce after detailed placement">

The picture shows the placed block: statistics banks in the north and south
rows, the station-table pair on the east edge.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Completion latency | at most 6 cycles | 6 | bench `test=workload`, commit `d4d05af` |
| Query latency | at most 7 cycles | 7 | bench `test=workload`, commit `d4d05af` |
| Completion, query, refresh interval | at most 4 cycles | 4, 4, 4.002 | bench `test=workload`, commit `d4d05af` |
| Setup slack, SS, 5% OCV, mode func | at least 0 | +60.6 ps placed, ideal clocks | [placement](runs/2026-12-25-size-and-place.rst) |
| Hold slack, SS and FF | at least 0 | not measured yet | |
| Clock insertion delay | at most 350 ps | not measured on a routed layout | |
| Clock skew | at most 80 ps | not measured on a routed layout | |
| SLVT share of cells | at most 35% | 21.4% placed | [placement](runs/2026-12-25-size-and-place.rst) |
| Starting utilization | 52% | 51.96% | [placement](runs/2026-12-25-size-and-place.rst) |
| Static IR drop per rail | at most 3% | not measured yet | |
| No 256x128 macro | none in netlist or layout | none in the synthesized netlist and platform copy | `make check-no-256x128` |

## Status

The RTL, the testbench, the constraints and the flow through placement are
in place; the back end to GDS and the full sign-off run are being brought up.
Nothing is signed off: only `SIGNOFF PASS` from `signoff` counts, and the
open items are listed in `signoff/pending`.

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

`make ci` runs the sign-off checks `lock`, `design`, `bench` and `mutants`, the
four-state reset check and its self-test, the flow through global placement
with its setup checks, `signoff run --early` on the placed database, and the
floorplan and scan check's self-test.
