# Capelin-MUD

Capelin-MUD is the multi-user PUSCH receiver of an LTE-M small-cell
baseband, built for IHP SG13G2 at 120 MHz. It equalizes the eight
narrowbands of a 10 MHz carrier received on four antennas, where two
repeating devices share each narrowband and are separated by joint MMSE per
subcarrier. The top level `capelin` holds four hardened equalizer lanes
(`eq_lane`), a history crossbar to eight 512x64 history banks, a 12- to
72-point inverse DFT with two 256x32 buffers, and a combiner with eight
512x64 accumulator banks. The documents in doc/ are the Capelin-MUD
specification with its chapters, the Capelin-MUD interface (ports,
formats, reset and ordering), the integration notes and the design
review.

![Top level after detailed routing (run capelin-13)](doc/capelin_layout.png)

## Status

The RTL is frozen since commit `81b71a3`, and the outline is fixed
(Capelin-MUD specification, section 10.3).
The lane is signed off (SIGNOFF PASS), also at a release. The top passed
every check of sign-off but one goal, `bench_hist_latency`, which sign-off
cannot measure because its testbench may not reach the lanes' history
ports. That goal stands open in signoff/pending as a fault of the tool, and
`make latency` measures it in its place (5 cycles, bound 6). The top is
therefore **not signed off**. Its verdict is SIGNOFF OPEN in a normal run
and SIGNOFF FAIL at a release, which allows no open item. Every own check
of the project passes, flat timing across both levels included.

The figures below come from run capelin-16, `make signoff` in a clean
checkout of commit `6c830bc`, which gave SIGNOFF OPEN at the top with every
check of both levels in one run. Run capelin-17, the same command on commit
`e432203`, which moved the pending list to signoff/pending, rebuilt byte
for byte the same layouts and gave the same verdicts and figures. The
layouts are also those of capelin-13 (commit `9d4b1c3`), capelin-14 and the
release run capelin-15 (commit `a558358`), and so are the figures, apart
from the top's mutant figure, which the testbench's `resets` case raised
(run record bench-04). Later commits changed only documents and run
records. Each figure names its run.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Clock, lane | 8.333 ns, slow corner, 5% OCV, 0.25 ns uncertainty | setup +0.507 ns, hold +0.093 ns | capelin-16, lane sign-off | met |
| Clock, top | same | setup +0.216 ns, hold +0.097 ns | capelin-16, sign-off | met |
| Flat timing across both levels | no negative slack, both modes | func setup +0.235 ns, hold +0.058 ns | capelin-16, `make checks` | met |
| Throughput | at least 6.9 M data RE/s | 7.621 M/s | capelin-16, workload run | met |
| Uncontended history read | at most 6 cycles, every lane and bank | 5 cycles, 32 of 32 pairs | capelin-16, `make latency` on RTL and on the assembled final netlists | met; sign-off goal open (tool) |
| Static IR drop, lane | 1% | 0.055% | capelin-16, lane sign-off | met |
| Static IR drop, top | 2% | 0.088% | capelin-16, sign-off | met |
| Starting utilization, lane | 58% | 57.4% | capelin-16, clock report | met |
| Starting utilization, top | 53% | 52.9% | capelin-16, clock report | met |
| Outline, lane | near-square, frozen | die 806.40 x 842.94 um (679,747 um2), core 796.80 x 835.38 um (665,631 um2) | RTL freeze; die area as sign-off read it in capelin-16 | fixed |
| Outline, top | near-square, frozen | die 3,444.96 x 3,311.28 um (11,407,227 um2), core 3,424.80 x 3,288.60 um (11,262,797 um2) | RTL freeze; die area as sign-off read it in capelin-16 | fixed |
| Register clock skew, slow corner | tree builder's bound 0.3 ns | lane 0.132 ns, top 0.271 ns without derates (0.254 and 0.549 ns under 5% OCV) | capelin-16 build, clock report | met |
| Channels between lanes | at most 40 um | 39.84 um | capelin-16 | met |
| Routing | no violation | 0 router violations, global overflow 137 tracks | capelin-16, sign-off routing | met |
| DRC and LVS, both levels | no violation | clean, with the kit's extra rules too | capelin-16, and capelin-15 for the extra rules | met |
| Routing layers | lane Metal1 to Metal4, top to Metal5 | as specified | capelin-16, sign-off routing | met |
| Pins | wide interfaces north, clock, reset and scan south | as specified | capelin-16, floorplan check | met |
| Scan | full scan, balanced chains | lane 4 x 1,011, top 8 x 2,947 to 2,948, shift clean | capelin-16, `make checks` | met |
| Gate simulation, both levels | every run from random starts | 22 of 22 each | capelin-16, sign-off gatesim | met |
| Testbench, coverage, mutants | sign-off bars | top 99% lines and branches, mutants 28 of 30 and 20 of 20 | capelin-16, sign-off | met, survivors in run records bench-01 to bench-03 |
| Cells, lane | estimate 17,000 | 17,094 | capelin-16 synthesis | met |
| Cells, top | estimate 16,000, ceiling 32,000 | 33,624 logic cells in sign-off's size count, buffers and ties aside (35,999 in all) | capelin-16, sign-off size | over the ceiling by 5.1%, in signoff/pending, run record synth-01 |
| Placed cells | about 84,000 | 98,088 logic cells on all levels in sign-off's count; 131,185 placed (top 50,037, lanes 4 x 20,287) | capelin-16 | over, in signoff/pending |

## Open items

- The sign-off goal `bench_hist_latency` has no figure, because sign-off's
  testbench may not reach inside the design. It was tried again with
  sign-off 1.6d, last on 2026-12-24, and stays a tool item in signoff/pending;
  `make latency` and `make latency-netlist` measure it with a monitor
  bound to `eq_lane`.
- The top has 33,624 logic cells in sign-off's size count, buffers and
  ties aside (35,999 cells in all), against the plan's 16,000 and the
  ceiling of 32,000, and all levels hold 98,088 logic cells and place
  131,185 cells against about 84,000. Both misses stand in signoff/pending
  with their figures. Sign-off's size bar of 1.5 times the ceiling passes.
  Of the top's 50,037 placed cells, 16,501 were added by the layout,
  mostly repair buffers on long wires and tie cells at the SRAMs' pins
  (run record capelin-16, section 4). Four attempts missed the ceiling:
  the IDFT rework took 6,261 cells out (run record capelin-13); trial
  syntheses at a higher effort, with and without the goal of area, gave
  33,058 and 33,064 logic cells; one with clock gates inferred by synthesis
  gave 33,545, because few enabled registers share an enable that arrives
  in time; and one at a higher effort that also lets synthesis merge twin
  registers gave 32,546, still over, and would take 30 of the RTL's
  registers out of the netlist (run record synth-01). The count follows the
  RTL's 7,405 registers and their multiplexers rather than the synthesis
  settings, which stay as they were. A clock gate in the RTL on the IDFT's
  working file would take about 1,000 cells more, but the RTL is frozen.
- The kit's density rules were not run, because the GDS carries no fill.
  Its extra DRC rules, which sign-off leaves out on a die this size, were
  run alone on the top's GDS of capelin-15 and found no marker.
- Mutant survivors that no output can show are explained in the run
  records bench-01 to bench-03. The IDFT survivor of capelin-13 to
  capelin-15, a lost reset of `op_run`, is caught by the top's testbench
  since its `resets` case resets the design inside IDFT jobs (run record
  bench-04). Run capelin-16 confirmed it in a whole run, on RTL and on
  both netlists, with 20 of 20 control mutants caught.

## Building

Required tools: the installed `signoff` command (the project's sign-off),
the team's synthesis, layout, simulation and equivalence tools listed with
their versions and steps in tools/README.rst, OpenROAD-flow-scripts with the
IHP SG13G2 kit, Verilator and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: sign-off's function checks with coverage and mutants at both levels, the unit testbenches, the lane through global placement with its stage, floorplan and early checks and the equivalence proof, and the top's early checks |
| `make lane`, `make top` | each level from RTL to GDS, with its LEF and Liberty views |
| `make signoff` | both levels rebuilt, `signoff run` on the lane and on the top, then `make checks`; `SIGNOFF_FLAGS=--record` records the figures |
| `make checks` | the project's own checks: four-state reset simulation, scan shift, flat timing, clock report and history latency (Capelin-MUD checks) |
| `make units` | the unit testbenches |
| `make handoff` | after `make signoff`, the hand-off views in `build/handoff` |
| `make cases` | regenerates tests/cases from the reference model |

The hand-off views are the assembled GDS, the netlists and SPEF of every
corner of both levels, the constraints by mode (constraints/), the LEF and
Liberty views of both levels, the pin orders (flow/capelin/pin_order.txt and
flow/eq_lane/pin_order.txt), and the flat timing and IR drop reports. The
lane's port budgets are derived in Lane port budgets. Run records are in
runs/, with the table of every run in runs/runs.rst.
