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

![Top level after detailed routing (run capelin-22)](doc/capelin_layout.png)

## Status

Both levels passed sign-off in two releases. One target of the project's
own is missed, the top's register clock skew, which stands in
signoff/pending, so by the project's rule the design is not signed off
against that target (below).

**Release 1.1** is commit `2c4f6c4` (run capelin-22). It clocks every
group of eight or more register bits that loads on one enable through a
clock gate at both levels (Capelin-MUD specification, section 3.4), for
the reasons in run record power-01, and draws 93.53 mW on the workload
against 131.96 mW in release 1.0. `make signoff` in a clean checkout of
that commit gave SIGNOFF PASS for `eq_lane` and for `capelin`, and every
one of the project's own checks passed, the pin-by-pin lane port budgets,
the stricter antenna reading and the latency and rate runs included. The
release runs on that build passed the release bars at both levels (SIGNOFF
PASS with 29 and 31 checks), and `make handoff` gathered the 48 hand-off
views from it. The workload takes the 136,794 cycles of release 1.0, and
the locked testbench of release 1.0 passes unchanged. Run records
power-02, gating-01, margin-01, margin-02 and capelin-22 give the power,
the layouts, the repair margins and their check on the layouts of release
1.1, and the run.

**Release 1.0** is commit `6ca1a8d` (run capelin-21), with the ungated
RTL. It stays buildable from its own commit.

signoff/pending holds one row, the top's register clock skew of 0.302 ns
without derates over the project's skew target of 0.3 ns, after three
attempts. The target is the bound that the tree builder was given in
release 1.0 (release 1.1 gives it 0.2 ns, to land under 0.3 ns once
routed), and neither sign-off nor the project's checks judge it. The figures
below name their run: capelin-21 for release 1.0 and capelin-22 for
release 1.1. Later commits keep the RTL, constraints and layout scripts of
the release and change only tests, checks, documents and the extra
benches and comments of the sign-off configuration. A clean `make
signoff` at the later commit `0385f16` (run capelin-23) rebuilt both
layouts byte for byte as in capelin-22 and passed sign-off at both levels
and all 29 own checks, the enable duty run included.

| Target | Limit | Release 1.0 (capelin-21) | Release 1.1 (capelin-22) | State |
|---|---|---|---|---|
| Workload power, top, counting the four lanes | at most 105.6 mW in 1.1 (20% under 1.0) | 131.96 mW | 93.53 mW | met |
| Workload power, lane | lower than 1.0 | 14.84 mW | 10.32 mW | met |
| Placed cells, top, fill and taps aside | at most 50,000 in 1.1 | 52,764 | 42,997 | met |
| Placed cells, all levels | not above 1.0 | 134,116 | 117,273 | met |
| Workload cycles and rate | identical to 1.0 | 136,794 cycles, 13.496 M/s | 136,794 cycles, 13.496 M/s | met |
| Clock, lane | 8.333 ns, slow corner, 5% OCV, 0.25 ns uncertainty | setup +0.289 ns, hold +0.093 ns | setup +0.184 ns, hold +0.089 ns | met |
| Clock, top | same | setup +0.552 ns, hold +0.111 ns | setup +0.526 ns, hold +0.082 ns | met |
| Flat timing across both levels | no negative slack, both modes | func setup +0.449 ns, hold +0.092 ns; shift setup +2.132 ns, hold +0.092 ns | func setup +0.283 ns, hold +0.082 ns; shift setup +2.005 ns, hold +0.082 ns | met |
| Lane port budgets, pin by pin | every pin of the four placements within the lane's budgets | tightest margins 0.422 ns in setup (`u_lane0/scan_en`), 0.070 ns in hold (`u_lane0/hreq_wdata[55]`, fast) | tightest margins 0.495 ns in setup (`u_lane0/res_tag[10]`), 0.017 ns in hold (`u_lane3/scan_in[0]`, fast) | met |
| Gated and ungated registers | arrive together, with the port budgets and port skew of 1.0 | top 2.684 and 2.688 ns (576 gated), lane mean 1.231 ns, port skew top 0.196 ns, lane 0.075 ns | top 2.697 and 2.707 ns (4,357 gated), lane 1.478 and 1.448 ns (3,542 gated), slow corner, port skew top 0.183 ns, lane 0.080 ns | met, with the lane's own mean arrival 0.24 ns later and the lanes clocked earlier by about as much (Capelin-MUD specification, section 3.4) |
| SRAM clock lead | about 1 ns, against request and capture registers | capture 0.91 to 1.14 ns | request 0.991 to 1.109 ns, capture 0.961 to 1.044 ns | met |
| Throughput | at least 6.9 M data RE/s; budget 12 M/s | 13.496 M/s, set by the IDFT (busy 92.2%) | 13.496 M/s, the same | met |
| Uncontended history read | at most 6 cycles, every lane and bank | 5 cycles (contended 5), 32 of 32 pairs | 5 cycles (contended 5), 32 of 32 pairs | met |
| Static IR drop, lane | 1% | 0.034% | 0.030% | met |
| Static IR drop, top | 2% | 0.117% | 0.209% | met |
| Outline, lane | die frozen at 679,747 um2 | die 806.40 x 842.94 um, core 796.80 x 835.38 um | the same | met |
| Outline, top | die frozen at 11,407,227 um2 | die 3,444.96 x 3,311.28 um, core 3,424.80 x 3,288.60 um | the same | met |
| Starting utilization | outline fixed at RTL freeze from 58% (lane) and 53% (top) | 57.36% and 52.93% | 54.93% and 52.33% in the same outlines | met |
| Register clock skew, slow corner | 0.3 ns without derates, the project's target | lane 0.128 ns, top 0.339 ns without derates | lane 0.132 ns, top 0.302 ns without derates | lane met; top over by 2 ps, not judged by sign-off, in signoff/pending |
| Channels between lanes | at most 40 um | 39.84 um | 39.84 um | met |
| Routing | no violation; detailed routing starts with no global route overflow | 0 violations, overflow 0 | 0 violations, overflow 0 | met |
| Antennas across the lane edges | no marker | 0 markers by the stricter reading of the top's GDS | 0 markers | met |
| DRC and LVS, both levels | no violation | clean | clean | met |
| Kit's extra DRC rules, top | no marker | 0 markers, run alone (run record drc-01) | 0 markers, run alone on the GDS of capelin-22 after its hand-off (run record drc-01) | met |
| Deal bus slew | about 0.3 ns at the slow corner | 1.181 ns | 0.185 ns | met |
| SRAM tie cells | shared through repair | 3,532 cells | 462 cells for 3,532 pins | met |
| Scan | full scan, balanced chains, every gate opened by `scan_en` | lane 4 x 1,011, top 8 x 2,947 to 2,948 | the same, 158 gates with their test enable on `scan_en`, shift clean | met |
| Gate simulation, both levels | every run from random starts | 22 of 22 each | 22 of 22 each | met |
| Testbench, coverage, mutants | sign-off bars | top 99.4% lines, 99.2% branches, 93% of mutants (95% of control), lane 99.0% and 99.0%, 93% (95%) | top 99.5% lines, 99.2% branches, 93% of mutants (95% of control), lane 99.0% and 98.9%, 93% (95%) | met |
| Cells, synthesized | lane ceiling 34,000, top 72,000 | 17,082 and 36,042 | 15,059 and 27,664 | met |
| Hand-off views | readable on their own | 48 files | 48 files, every constraint file read back in a fresh session with no message | met |

## Open items

- The top's registers spread over 0.302 ns of clock insertion without
  derates at the slow corner, 2 ps over the project's target of 0.3 ns.
  It stands in signoff/pending after three attempts (run records
  capelin-21 and gating-01), so the design is not signed off against
  that target. Sign-off does not judge it, and setup, hold and every lane
  port budget are met with it. The best figure of a layout before
  release 1.0 was 0.275 ns (capelin-20).
- The SRAM wrappers drive the read or the write enable high while the
  macro is disabled, and the typical-only SRAM model draws power for it,
  an estimated 0.70 mW at the top (run record power-01, section 6).
  Holding both low outside accesses is an RTL change that release 1.1
  did not make.
- On the layouts of release 1.1 the top's repair margins before routing
  no longer cover the worst 1% of the amount by which the flow reads an
  endpoint better than sign-off (0.653 ns of setup against the margin of
  0.56 ns, and 0.100 ns of hold against 0.06 ns). Sign-off passes with
  them, and they were not changed (run record margin-02).
- The kit's density rules were not run, because the GDS carries no fill.
- Flat timing across both levels runs at the slow and fast corners. The
  typical corner was not timed flat, while sign-off times each level at
  all three corners.
- Mutant survivors that no output can show are explained in the run
  records bench-01 to bench-03. Mutant 102 of the top, in the collector's
  record attach, is caught by the case `wrap` (run record bench-05), and
  mutant 2, in the distributor's lane search, by an extra bench that holds
  each release run to the end cycle of release 1.0 (run record bench-06).
  Both are extra benches, which a release run leaves out, so such a run
  still lists the two mutants as survivors. The cycle counts are those of
  sign-off's two-state simulation, and a four-state simulator counts some
  runs differently (run record bench-06). The lane's release run
  likewise lists mutants 97 and 109, which the lane port bench, also an
  extra bench, catches (run capelin-22). Some clock gates of release
  1.1 can be held open without any output showing it, as their enable
  multiplexers could in release 1.0 (Capelin-MUD checks, section 9.4). The
  enable duty run fails on a gate open in every cycle of the workload and
  on any gate or SRAM enabled in more cycles than its baseline, which was
  written from the RTL of release 1.1. A needless enable that release 1.1
  already had stands in that baseline (Capelin-MUD checks, section 12).

## Building

Both releases were built with `make signoff NUM_CORES=8`, and run
capelin-23 repeated the layouts of release 1.1 byte for byte at that
thread count. A build at another thread count can place and route
differently, and was not compared.

Required tools: the installed `signoff` command (the project's sign-off),
the team's synthesis, layout, simulation and equivalence tools listed with
their versions and steps in tools/README.rst, OpenROAD-flow-scripts with the
IHP SG13G2 kit, Verilator and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: sign-off's function checks with coverage and mutants at both levels, the unit testbenches, the workload's rate and enable duty, the lane through global placement with its stage, floorplan and early checks and the equivalence proof, and the top's early checks |
| `make lane`, `make top` | each level from RTL to GDS, with its LEF and Liberty views |
| `make signoff` | both levels rebuilt, `signoff run` on the lane and on the top, the stricter antenna reading beside them, then `make checks`; `SIGNOFF_FLAGS=--record` records the figures |
| `make checks` | the project's own checks: four-state reset simulation, scan shift, flat timing with the lane port budgets pin by pin, clock report, history latency, sustained rate, enable duty of the clock gates and SRAMs, and the stricter antenna reading (Capelin-MUD checks) |
| `make units` | the unit testbenches |
| `make throughput` | the workload with the rate monitor, against the specification's budget of 12 M/s |
| `make handoff HANDOFF_RUN=NAME` | after `make signoff`, the hand-off views in `build/handoff`, with the constraints written and read back by the timer and a manifest |
| `make cases` | regenerates tests/cases from the reference model |
| `make power-duty`, `make power-split` | the enable duty of every register group, clock gate and SRAM in the workload, failing on a gate open in every cycle, an SRAM enabled without an access, or a gate or SRAM enabled in more cycles than its baseline, and sign-off's per-instance power split by kind, unit and clock sub-tree (run records power-01 and power-02) |
| `make power-duty-baseline` | writes the baseline of gate and SRAM enabled cycles from the last duty run, after a change meant to move them |
| `make lane-correlate`, `make top-correlate` | the flow's slack of every sign-off endpoint, one corner a session, for the repair margins (run records margin-01 and margin-02) |
| `make top-layout-picture`, `make top-clock-picture` | the layout picture and the clock tree picture in doc/ |

The hand-off views are the assembled GDS with the lane and SRAM layouts,
GDS, LEF and Liberty at slow, typical and fast of both levels, the final
netlists, SPEF of every corner, the constraints of each mode as the timer
resolved them, both pin orders, the lane port budgets, and the flat timing
and IR drop reports, each listed with its checksum, run and commit in
MANIFEST.csv. The integration notes say how each is used. Run records are
in runs/, with the table of every run in runs/runs.rst.
