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

![Top level after detailed routing (run capelin-21)](doc/capelin_layout.png)

## Status

Both levels are signed off. `make signoff` in a clean checkout of commit
`6ca1a8d` (run capelin-21) gave SIGNOFF PASS for `eq_lane` and for
`capelin`, and every one of the project's own checks passed, the
pin-by-pin lane port budgets, the stricter antenna reading and the latency
and rate runs included. The release runs on that build passed the release
bars at both levels (SIGNOFF PASS with 29 and 31 checks), and `make
handoff` gathered the hand-off views from it. Commit `6ca1a8d` is
**release 1.0**. signoff/pending holds one row, the top's register clock
skew of 0.339 ns over the tree builder's bound of 0.3 ns, which neither
sign-off nor the project's checks judge. Commit `f146464` (run capelin-19)
had been named release 1.0 before, while its flat timing failed the lane
port budgets and its global route left overflow; the name is withdrawn
from it. Run record capelin-20 gives the clock tree fault behind the
budget misses, and run records route-01 and capelin-21 the cause and the
fix of the overflow.
The RTL is frozen since commit `81b71a3`, apart from the collector fix of
run record rate-01, and the outline of both levels is fixed
(Capelin-MUD specification, section 10.3). Later commits change only
documents and run records, which leave the layout as it was.

The figures below come from run capelin-21, `make signoff` in a clean
checkout of commit `6ca1a8d` (run record capelin-21). Each figure names its
run.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Clock, lane | 8.333 ns, slow corner, 5% OCV, 0.25 ns uncertainty | setup +0.289 ns, hold +0.093 ns | capelin-21, lane sign-off | met |
| Clock, top | same | setup +0.552 ns, hold +0.111 ns | capelin-21, sign-off | met |
| Flat timing across both levels | no negative slack, both modes | func setup +0.449 ns, hold +0.092 ns; shift setup +2.132 ns, hold +0.092 ns | capelin-21, `make checks` | met |
| Lane port budgets, pin by pin | every pin of the four placements within the lane's budgets | every pin inside; tightest margins 0.422 ns in setup (`u_lane0/scan_en`) and 0.070 ns in hold (`u_lane0/hreq_wdata[55]`, fast corner) | capelin-21, `make checks` | met |
| Throughput | at least 6.9 M data RE/s; budget 12 M/s | 13.496 M/s, set by the IDFT (busy 92.2%) | capelin-21, workload run and `make throughput` | met |
| Uncontended history read | at most 6 cycles, every lane and bank | 5 cycles (contended 5), 32 of 32 pairs | capelin-21, `make latency` and `make latency-netlist`, which measure this target for sign-off | met |
| Static IR drop, lane | 1% | 0.034% | capelin-21, lane sign-off | met |
| Static IR drop, top | 2% | 0.117% | capelin-21, sign-off | met |
| Starting utilization, lane | 58% | 57.36% | capelin-21, clock report | met |
| Starting utilization, top | 53% | 52.93% | capelin-21, clock report | met |
| Outline, lane | die frozen at 679,747 um2 | die 806.40 x 842.94 um (679,747 um2), core 796.80 x 835.38 um | capelin-21, sign-off goal | met |
| Outline, top | die frozen at 11,407,227 um2 | die 3,444.96 x 3,311.28 um (11,407,227 um2), core 3,424.80 x 3,288.60 um | capelin-21, sign-off goal | met |
| Register clock skew, slow corner | tree builder's bound 0.3 ns | lane 0.128 ns, top 0.339 ns without derates | capelin-21, clock report | lane met; top over, not judged by sign-off, in signoff/pending |
| Channels between lanes | at most 40 um | 39.84 um | capelin-21 | met |
| Routing | no violation; detailed routing starts with no global route overflow | 0 router violations; global overflow 0 tracks, down from 137 in capelin-17 | capelin-21, sign-off routing; run record route-01 | met |
| Antennas across the lane edges | no marker | 0 markers by the stricter reading of the top's GDS, which stands in for sign-off's antenna check where a net crosses a lane edge; 588 + 734 lane edge diodes | capelin-21, `make signoff` | met |
| DRC and LVS, both levels | no violation | clean | capelin-21 | met |
| Routing layers | lane Metal1 to Metal4, top to Metal5 | as specified | capelin-21, sign-off routing | met |
| Pins | wide interfaces north, clock, reset and scan south | as specified | capelin-21, floorplan check | met |
| Scan | full scan, balanced chains | lane 4 x 1,011, top 8 x 2,947 to 2,948, shift clean | capelin-21, `make checks` | met |
| Gate simulation, both levels | every run from random starts | 22 of 22 each | capelin-21, sign-off gatesim | met |
| Testbench, coverage, mutants | sign-off bars | top 99.4% lines, 99.2% branches, 93% of mutants (95% of control) | capelin-21, sign-off | met |
| Cells, lane | planned 17,000, ceiling 34,000 | 17,082 synthesized, 20,338 placed | capelin-21 | met |
| Cells, top | planned 36,000, ceiling 72,000 | 36,042 synthesized (33,549 logic), 52,764 placed | capelin-21 | met |
| Placed cells, all levels | about 131,000 | 134,116 | capelin-21 | met |
| Hand-off views | readable on their own | 48 files, every constraint file read back in a fresh session with no message | capelin-21, `make handoff` | met |

## Open items

- The top's registers spread over 0.339 ns of clock insertion without
  derates at the slow corner, over the tree builder's bound of 0.3 ns
  (0.275 ns in capelin-20); it stands in signoff/pending after two
  attempts. Sign-off does not judge it, and setup, hold and every lane
  port budget are met with it. The spread lies across the stages of the
  tree, with no overloaded branch (run record capelin-21, section 7).
- The kit's extra DRC rules, which sign-off leaves out on a die of this
  size, were last run alone on the top's GDS of run capelin-15; a run on
  this layout was started beside sign-off, stopped for lack of memory,
  and not repeated (run record capelin-21, section 9).
- The kit's density rules were not run, because the GDS carries no fill.
- Mutant survivors that no output can show are explained in the run
  records bench-01 to bench-03.

## Building

Required tools: the installed `signoff` command (the project's sign-off),
the team's synthesis, layout, simulation and equivalence tools listed with
their versions and steps in tools/README.rst, OpenROAD-flow-scripts with the
IHP SG13G2 kit, Verilator and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: sign-off's function checks with coverage and mutants at both levels, the unit testbenches, the workload's rate, the lane through global placement with its stage, floorplan and early checks and the equivalence proof, and the top's early checks |
| `make lane`, `make top` | each level from RTL to GDS, with its LEF and Liberty views |
| `make signoff` | both levels rebuilt, `signoff run` on the lane and on the top, the stricter antenna reading beside them, then `make checks`; `SIGNOFF_FLAGS=--record` records the figures |
| `make checks` | the project's own checks: four-state reset simulation, scan shift, flat timing with the lane port budgets pin by pin, clock report, history latency, sustained rate and the stricter antenna reading (Capelin-MUD checks) |
| `make units` | the unit testbenches |
| `make throughput` | the workload with the rate monitor, against the specification's budget of 12 M/s |
| `make handoff HANDOFF_RUN=NAME` | after `make signoff`, the hand-off views in `build/handoff`, with the constraints written and read back by the timer and a manifest |
| `make cases` | regenerates tests/cases from the reference model |

The hand-off views are the assembled GDS with the lane and SRAM layouts,
GDS, LEF and Liberty at slow, typical and fast of both levels, the final
netlists, SPEF of every corner, the constraints of each mode as the timer
resolved them, both pin orders, the lane port budgets, and the flat timing
and IR drop reports, each listed with its checksum, run and commit in
MANIFEST.csv. The integration notes say how each is used. Run records are
in runs/, with the table of every run in runs/runs.rst.
