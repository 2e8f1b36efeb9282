# Capelin-MUD

Capelin-MUD is the multi-user PUSCH receiver of an LTE-M small-cell
baseband, built for IHP SG13G2 at 120 MHz. It equalizes the eight
narrowbands of a 10 MHz carrier received on four antennas, where two
repeating devices share each narrowband and are separated by joint MMSE per
subcarrier. The top level `capelin` holds four hardened equalizer lanes
(`eq_lane`), a history crossbar to eight 512x64 history banks, a 12- to
72-point inverse DFT with two 256x32 buffers, and a combiner with eight
512x64 accumulator banks. The specification is doc/spec.rst, the ports and
formats doc/interface.rst.

![Top level after detailed routing (run capelin-06b)](doc/capelin_layout.png)

## Status

The design is **not signed off**. The lane passed a whole sign-off run
(SIGNOFF PASS, run lane-07). The top is routed and assembled with the lane
and SRAM layouts, and its whole sign-off run fails one check so far: setup
misses by 0.026 ns on one IDFT path. RTL is not frozen, so the outline is
not fixed. The table below was written at commit `620f572`; each figure
names the run that gave it, and each run record names its netlist.

The targets of the specification and the measured results are compared
below.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Clock, lane | 8.333 ns, slow corner, 5% OCV, 0.25 ns uncertainty | setup +0.507 ns, hold +0.093 ns | lane-07, sign-off | met |
| Clock, top | same | setup -0.026 ns (1 endpoint), hold +0.037 ns | capelin-06b, sign-off | missed by 0.026 ns |
| Flat timing across both levels | no negative slack | not run on the top | -- | open |
| Throughput | at least 6.9 M data RE/s | 7.615 M/s | bench-01, workload run | met |
| Uncontended history read | at most 6 cycles | 5 cycles | `make latency` on RTL; `make latency-netlist` on the top's synthesized and the lane's final netlist | met; routed top netlist not run |
| Static IR drop, lane | 1% | 0.055% | lane-07, sign-off ir | met |
| Static IR drop, top | 2% | run not finished | capelin-06b | open |
| Starting utilization, lane | 58% | 57.7% | lane-07 | met |
| Starting utilization, top | 53% | 52.9% | capelin-06b | met |
| Channels between lanes | at most 40 um | 39.84 um | capelin-06b | met |
| Global route overflow, top | none | 3 tracks; detailed route clean | capelin-06b | routed clean |
| SRAM clock lead | about 1 ns | 0.73 to 1.15 ns (flow's estimate) | capelin-06b | met |
| Cells, lane | estimate 17,000 | 17,094 | lane-07 synthesis | met |
| Cells, top | estimate 16,000, ceiling 32,000 | about 42,200 | capelin-06b synthesis | over |
| Pins | wide interfaces north, clock, reset and scan south | as specified | capelin-06b, floorplan check | met |
| Routing layers | lane Metal1 to Metal4, top to Metal5 | as specified | lane-07, capelin-06b | met |
| DRC and LVS, lane | no violation | clean | lane-07, sign-off decks | met |
| DRC and LVS, top | no violation | run not finished | capelin-06b | open |
| Testbench, coverage, mutants | sign-off bars | pass; top 28 of 30 and 20 of 20, lane 28 of 30 and 18 of 20 | bench-01, bench-02 | met, survivors explained |
| Gate simulation, lane netlists | every run from random starts | 22 of 22 | lane-07, sign-off gatesim | met |

## Open items

Each open item stands in tb/pending with its figure.

- Setup at the slow corner misses by 0.026 ns on one IDFT accumulator
  stage of the top (runs/capelin-06.rst).
- The top's whole sign-off run was still running at this commit, so its
  routing, drop, DRC, LVS, gate simulation and record checks have no
  result here, and the top has no row in runs/signoff.csv.
- The top is about 42,000 cells, most of it in the inverse DFT (about
  17,000), against a plan of 16,000.
- No flat timing with extracted parasitics across both levels, no scan
  shift of the routed top and no simulation of the routed top's netlist
  have been made (doc/checks.rst lists the scripts).
- The sign-off goal `bench_hist_latency` cannot be measured by the sign-off
  testbench, which may not reach the lanes' history ports inside the top.
  It stands in tb/pending as a tool item, and `make latency` measures it
  with a monitor bound to `eq_lane`.
- Mutant survivors that the ports cannot show are explained in
  runs/bench-01.rst and runs/bench-02.rst; one of them (a late
  `dmrs_busy`) needs a bench of the lane itself.

## Building

Required tools: the installed `signoff` command (the project's sign-off),
the team's synthesis, layout, simulation and equivalence tools listed with
their versions and steps in tools/README.rst, OpenROAD-flow-scripts with the
IHP SG13G2 kit, Verilator and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: sign-off's function checks with coverage and mutants, the lane through global placement with its stage, floorplan and early checks and the equivalence proof, and the top's early checks |
| `make lane`, `make top` | each level from RTL to GDS and, for the lane, its LEF and Liberty views |
| `make signoff` | both levels rebuilt, then `signoff run` on the lane and on the top |
| `make checks` | the project's own checks: four-state reset simulation, scan shift, flat timing and clock report (doc/checks.rst) |
| `make latency`, `make latency-netlist` | the history latency run with the bound monitor, on RTL and on the assembled netlists |
| `make cases` | regenerates tests/cases from the reference model |

The hand-off views are built under `build/` (a link to a cache folder,
never committed): GDS, LEF and Liberty of the lane, netlists, SPEF and the
constraints in constraints/. The pin order is flow/capelin/pin_order.txt.
Run records are in runs/, the design review in doc/design_review.rst.
