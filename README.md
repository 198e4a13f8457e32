# Agave-RCE

Agave-RCE is the hardware rate control engine of one radio of a tri-band
Wi-Fi 7 access point SoC. It keeps sampled transmit statistics for 256
stations, turns them into EWMA success probabilities and throughput estimates,
ranks each station's rates, and answers every aggregate query of the MAC with a
four-entry retry chain. It is closed as one hard macro, `agave_rce`, on ASAP7
at 800 MHz, with ten `fakeram_256x64` SRAMs and about 50,000 cells.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the
design review in `doc/design_review.rst`. Run records are in `runs/`.

## Status

Work in progress: the RTL, testbench, constraints and the flow through
placement are being brought up. Nothing is signed off yet; the open items are
listed in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, SS, 5% OCV | >= 0 | not measured yet | |
| Hold slack, SS and FF | >= 0 | not measured yet | |
| Clock insertion delay | <= 350 ps | not measured yet | |
| Clock skew | <= 80 ps | not measured yet | |
| SLVT share of cells | <= 35% | not measured yet | |
| Starting utilization | 52% | not measured yet | |
| Static IR drop per rail | <= 3% | not measured yet | |
| Completion latency | <= 6 cycles | not measured yet | |
| Query latency | <= 7 cycles | not measured yet | |
| Completion, query, refresh interval | <= 4 cycles | not measured yet | |

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout, and the
ASAP7 kit as the flow ships it. `make platform` copies the ASAP7 platform to
`build/` and removes the withdrawn `fakeram_256x128` from its views.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks `lock`, `design`, `bench` and `mutants`, the flow
through global placement, `signoff run --early` on the placed database, and the
floorplan and scan check.
