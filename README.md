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

![Top level of release 1.2.3 after detailed routing (run capelin-31)](doc/capelin_layout.png)

![Spare cell clusters of the top over the macros, free ones blue and those with a used gate red (run capelin-31)](doc/capelin_spares.png)

## Status

Both levels passed sign-off in six releases. Release 1.2.3 brings the
top's register clock skew back under the figure of releases 1.2 and
1.2.1. One target of the project's own is still missed, that skew
against 0.3 ns, which stands in signoff/pending, so by the project's
rule the design is not signed off against that target (below).

**Release 1.2.3** is commit `ddecce7` (run capelin-31). After the top's
routed repair, four inverters of the two gated clock branches that came
last are one size up: the collector's hold registers and lane 0's
crossbar ingress registers (`flow/capelin/route_edits.tcl`). The top's
registers then spread over 0.366 ns of clock insertion without derates
at the slow corner, against 0.398 ns in release 1.2.2 and 0.390 ns in
releases 1.2 and 1.2.1. Against release 1.2.2 built again at 8
threads, the lane's DEF and netlist are the same byte for byte, and the
top's DEF differs only in the masters of those four cells, the fill
beside them and the wires of the seven nets on their pins (run record
capelin-31, section 3). `make signoff` in a clean checkout
gave SIGNOFF PASS for `eq_lane` and for `capelin`, all 30 of the
project's own checks passed, and `signoff lock` passed. The release runs
on that build passed at both levels (SIGNOFF PASS with 29 and 31
checks), and `make handoff` gathered its 52 hand-off views.

**Release 1.2.2** is commit `ea74766` (run capelin-30). The lane drops a
history response that arrives while none of its reads is outstanding
(Equalizer lane, section 4.2), where it used to store it as the slot's
next word. The unit testbench `lane_response_tb` sends such responses
and fails on the earlier port. Both levels are laid out from the RTL,
the top with the SRAM enable gating of release 1.2.1 synthesized in the
wrappers, so every spare cell is free again. After the routed repair,
fourteen request outputs of lane 0 get a delay cell each for the top's
share of their hold budgets (run record capelin-29). From release 1.2.2
on, the metal-only change of release 1.2.1 in flow/eco/ is not part of
the build and runs with the Makefile of commit `47960f2`.

**Release 1.2.1** is commit `47960f2` (run capelin-28), the SRAM enable
change of specification section 6.3 made with 36 spare AND2 gates in the
metal and via layers of release 1.2. **Release 1.2** is commit `48fcadd`
(run capelin-27), which adds spare cells to both levels (specification,
sections 8.4 and 8.5). **Release 1.1** is commit `2c4f6c4` (run
capelin-22), with clock gating (specification, section 3.4).
**Release 1.0** is commit `6ca1a8d` (run capelin-21), with the ungated
RTL. Each release stays buildable from its own commit, and the locked
testbench of release 1.0 passes unchanged on every one; the workload
takes its 136,794 cycles in each. That count runs from the start of the
simulation to the end of the run, the fixed drain after the last output
beat included, and the rate of 13.496 M data resource elements per
second counts the allocated data beats that the input accepts, over the
cycles from the first of them to the last.

The figures below name their run: capelin-21 for release 1.0,
capelin-22 for release 1.1, capelin-27 for release 1.2, capelin-28 for
release 1.2.1, capelin-30 for release 1.2.2 and capelin-31 for release
1.2.3. Commits after `ddecce7` change documents, run records, the
pictures and the pending row.

The targets of the releases with spare cells are given below.

| Target | Release 1.2 (capelin-27) | Release 1.2.1 (capelin-28) | Release 1.2.2 (capelin-30) | Release 1.2.3 (capelin-31) | State |
|---|---|---|---|---|---|
| Spare cells | 876 at the top in 48 clusters, 365 in each lane in 20, 2.0% and 1.9% of the placed cells; 18 of 18 macros with two free AND2 within 130 um of `A_MEN` | 36 AND2 used at the top, 840 top spares and each lane's 365 free | 876 and 365, all free, 2.0% of the placed cells at both levels; 18 of 18 macros with two free AND2 within 130 um of `A_MEN` | 876 and 365, all free; 18 of 18 macros with two free AND2 within 130 um of `A_MEN` | met |
| Placed cells, top, fill and taps aside | 44,727 (at most 50,000) | 44,727, the cells of 1.2 | 44,342 | 44,342 | met |
| Placed cells, all levels | 123,335 (at most 134,116) | 123,335 | 118,898 | 118,898 | met |
| Workload power, top with four lanes (sign-off) | 92.76 mW, 0.17 mW of it spares (at most 94.20 mW) | 83.12 mW | 84.60 mW by sign-off, about 93.55 mW by the SRAM state table (run record capelin-30) | 84.60 mW by sign-off, about 93.55 mW by the SRAM state table (run record capelin-31) | met |
| Macro-cycles with `A_MEN` low and `A_REN` or `A_WEN` high | 2,217,850 | 0 | 0 | 0 | met |
| Slew at the SRAM control pins, slow corner | A_MEN 0.221 ns, A_WEN 0.293 ns, A_REN 0.309 ns | A_MEN 0.333 ns, A_WEN 0.122 ns, A_REN 0.112 ns | A_MEN 0.309 ns, A_WEN 0.190 ns, A_REN 0.288 ns | A_MEN 0.309 ns, A_WEN 0.190 ns, A_REN 0.288 ns | met, within 0.595 ns |
| Stray history responses at the lane | stored as a word | stored as a word | dropped, 20 of 20 runs of `lane_response_tb` pass | dropped, 20 of 20 runs of `lane_response_tb` pass | met |
| Workload cycles | 136,794 | 136,794 | 136,794 | 136,794 | met |
| Every other sign-off bar and own check | met, 30 of 30 own checks | met, 30 of 30 own checks | met, 30 of 30 own checks | met, 30 of 30 own checks | met |

The targets of the earlier releases are given below beside the last.

| Target | Limit | Release 1.0 (capelin-21) | Release 1.1 (capelin-22) | Release 1.2.3 (capelin-31) | State |
|---|---|---|---|---|---|
| Workload power, top, counting the four lanes | at most 105.6 mW in 1.1 (20% under 1.0) | 131.96 mW | 93.53 mW | 84.60 mW by sign-off, about 93.55 mW by the SRAM state table | met |
| Workload power, lane | lower than 1.0 | 14.84 mW | 10.32 mW | 10.44 mW | met |
| Placed cells, top, fill and taps aside | at most 50,000 in 1.1 | 52,764 | 42,997 | 44,342, of them 876 spares and 204 spare ties | met |
| Placed cells, all levels | not above 1.0 | 134,116 | 117,273 | 118,898 | met |
| Workload cycles and rate | identical to 1.0 | 136,794 cycles, 13.496 M/s | 136,794 cycles, 13.496 M/s | 136,794 cycles, 13.496 M/s | met |
| Clock, lane | 8.333 ns, slow corner, 5% OCV, 0.25 ns uncertainty | setup +0.289 ns, hold +0.093 ns | setup +0.184 ns, hold +0.089 ns | setup +0.262 ns, hold +0.106 ns | met |
| Clock, top | same | setup +0.552 ns, hold +0.111 ns | setup +0.526 ns, hold +0.082 ns | setup +0.575 ns, hold +0.084 ns | met |
| Flat timing across both levels | no negative slack, both modes | func setup +0.449 ns, hold +0.092 ns; shift setup +2.132 ns, hold +0.092 ns | func setup +0.283 ns, hold +0.082 ns; shift setup +2.005 ns, hold +0.082 ns | func setup +0.287 ns, hold +0.084 ns; shift setup +2.679 ns, hold +0.084 ns | met |
| Lane port budgets, pin by pin | every pin of the four placements within the lane's budgets | tightest margins 0.422 ns in setup (`u_lane0/scan_en`), 0.070 ns in hold (`u_lane0/hreq_wdata[55]`, fast) | tightest margins 0.495 ns in setup (`u_lane0/res_tag[10]`), 0.017 ns in hold (`u_lane3/scan_in[0]`, fast) | tightest margins 0.604 ns in setup (`u_lane3/res_tag[8]`), 0.047 ns in hold (`u_lane0/scan_in[2]`, fast), with a delay cell on fourteen request outputs of lane 0 (run record capelin-29) | met |
| Gated and ungated registers | arrive together, with the port budgets and port skew of 1.0 | top 2.684 and 2.688 ns (576 gated), lane mean 1.231 ns, port skew top 0.196 ns, lane 0.075 ns | top 2.697 and 2.707 ns (4,357 gated), lane 1.478 and 1.448 ns (3,542 gated), slow corner, port skew top 0.183 ns, lane 0.080 ns | top 2.841 and 2.916 ns, lane 1.283 and 1.264 ns, slow corner, port skew top 0.213 ns, lane 0.071 ns | met |
| SRAM clock lead | about 1 ns, against request and capture registers | capture 0.91 to 1.14 ns | request 0.991 to 1.109 ns, capture 0.961 to 1.044 ns | request 0.839 to 1.232 ns, capture 0.848 to 1.248 ns | met |
| Throughput | at least 6.9 M data RE/s; budget 12 M/s | 13.496 M/s, set by the IDFT (busy 92.2%) | 13.496 M/s, the same | 13.496 M/s, the same | met |
| Uncontended history read | at most 6 cycles, every lane and bank | 5 cycles (contended 5), 32 of 32 pairs | 5 cycles (contended 5), 32 of 32 pairs | 5 cycles (contended 5), 32 of 32 pairs | met |
| Static IR drop, lane | 1% | 0.034% | 0.030% | 0.031% | met |
| Static IR drop, top | 2% | 0.117% | 0.209% | 0.179% | met |
| Outline, lane | die frozen at 679,747 um2 | die 806.40 x 842.94 um, core 796.80 x 835.38 um | the same | the same | met |
| Outline, top | die frozen at 11,407,227 um2 | die 3,444.96 x 3,311.28 um, core 3,424.80 x 3,288.60 um | the same | the same | met |
| Starting utilization | outline fixed at RTL freeze from 58% (lane) and 53% (top) | 57.36% and 52.93% | 54.93% and 52.33% in the same outlines | 54.95% and 52.34% | met |
| Register clock skew, slow corner | 0.3 ns without derates, the project's target | lane 0.128 ns, top 0.339 ns without derates | lane 0.132 ns, top 0.302 ns without derates | lane 0.120 ns, top 0.366 ns without derates (0.398 ns in release 1.2.2, 0.390 ns in 1.2 and 1.2.1) | lane met; top over by 66 ps, not judged by sign-off, in signoff/pending |
| Channels between lanes | at most 40 um | 39.84 um | 39.84 um | 39.84 um | met |
| Routing | no violation; detailed routing starts with no global route overflow | 0 violations, overflow 0 | 0 violations, overflow 0 | 0 violations, overflow 0 | met |
| Antennas across the lane edges | no marker | 0 markers by the stricter reading of the top's GDS | 0 markers | 0 markers | met |
| DRC and LVS, both levels | no violation | clean | clean | clean | met |
| Kit's extra DRC rules, top | no marker | 0 markers, run alone (run record drc-01) | 0 markers, run alone on the GDS of capelin-22 after its hand-off (run record drc-01) | not run on releases 1.2 to 1.2.3 | open |
| Deal bus slew | about 0.3 ns at the slow corner | 1.181 ns | 0.185 ns | not read on releases 1.2 to 1.2.3; 1,466 repeaters | not read |
| SRAM tie cells | shared through repair | 3,532 cells | 462 cells for 3,532 pins | 462 cells for 3,532 pins | met |
| Scan | full scan, balanced chains, every gate opened by `scan_en` | lane 4 x 1,011, top 8 x 2,947 to 2,948 | the same, 158 gates with their test enable on `scan_en`, shift clean | lane 4 x 1,013, top 8 x 2,953 to 2,954, the spare flip-flops on the chains, shift clean | met |
| Gate simulation, both levels | every run from random starts | 22 of 22 each | 22 of 22 each | 22 of 22 each | met |
| Testbench, coverage, mutants | sign-off bars | top 99.4% lines, 99.2% branches, 93% of mutants (95% of control), lane 99.0% and 99.0%, 93% (95%) | top 99.5% lines, 99.2% branches, 93% of mutants (95% of control), lane 99.0% and 98.9%, 93% (95%) | top 99.5% lines, 99.2% branches, 97% of mutants (100% of control), lane 99.0% and 98.9%, 93% (95%) | met |
| Cells, synthesized | lane ceiling 34,000, top 72,000 | 17,082 and 36,042 | 15,059 and 27,664 | 15,054 and 27,701 | met |
| Hand-off views | readable on their own | 48 files | 48 files, every constraint file read back in a fresh session with no message | 52 files, both DEFs, the spare reports and the layout thread count | met |

## Open items

- The top's registers spread over 0.366 ns of clock insertion without
  derates at the slow corner in release 1.2.3, 66 ps over the project's
  target of 0.3 ns (0.398 ns in release 1.2.2, 0.390 ns in releases 1.2
  and 1.2.1, 0.302 ns in release 1.1). It stands in signoff/pending after
  four attempts (run records capelin-21, gating-01 and capelin-31), so
  the design is not signed off against that target. Outside the two
  gated branches that release 1.2.3 brought earlier, the registers still
  spread over 0.362 ns, between the distributor's and ingress's earliest
  and the crossbar's and history banks' latest, which needs the main tree
  balanced again across those regions. Sign-off does not judge it, and
  setup, hold and every lane port budget are met with it.
- Sign-off reads the SRAM power with the enable gating 9.65 mW under that
  of release 1.2, which equals the reading of run record power-03 that
  multiplies the pins' duties; the macro's state table supports a saving
  of about 0.70 mW at the typical corner, so the chip of release 1.2.3
  more likely draws about 93.55 mW rather than 84.60 mW, an inference
  that was not measured (run records capelin-28, section 3.3, and
  capelin-30). The target of 94.20 mW is met either way.
- The top's share of the hold budget at lane 0's request outputs is held
  by fourteen delay cells that a committed list of pins places after
  the routed repair (run record capelin-29). A layout that changes ahead
  of that step needs the list read again from flat timing, and the
  flow's repair itself does not see these budgets.
- Each lane draws 0.25 mW more in releases 1.2.2 and 1.2.3 than in
  release 1.2, in a layout with 1,013 fewer placed cells; the cause was
  not analysed.
- On the layouts of release 1.2 the routed repair's setup margin (0.31 ns)
  and the lane's setup margin (0.01 ns) no longer cover the worst 1% of
  the amount by which the flow reads an endpoint better than sign-off
  (run record margin-03). Sign-off passes with them, and they were not
  changed.
- The metal-only stage of release 1.2.1 mends an antenna of its change
  with a free diode of the cluster; no net of that release broke the
  rule, so that branch of the stage has not run.
- Up to release 1.1 the top's scan stitching ran before any placement,
  where every cell stood at the origin, so its chains followed the
  netlist's order rather than the placement. From release 1.2 it runs
  after the global placement with the pins, behind the spare clusters.
- The comparison of the rebuilt base was seen to fail on the sums of
  another layout and of another commit, but not on a base built at
  another thread count, because the flow gave byte-equal layouts at 8, 4
  and 1 thread (run record base-01).
- The kit's density rules were not run, because the GDS carries no fill.
  The kit's extra DRC rules were not run on releases 1.2 to 1.2.3. The
  deal bus slew was not read on them.
- Flat timing across both levels runs at the slow and fast corners. The
  typical corner was not timed flat, while sign-off times each level at
  all three corners.
- Mutant survivors that no output can show are explained in the run
  records bench-01 to bench-03. The top's mutant in the collector's
  record attach (numbered 102 up to release 1.2.1 and 103 in release
  1.2.2) is caught by the case `wrap` (run record bench-05), and
  mutant 2, in the distributor's lane search, by an extra bench that holds
  each release run to the end cycle of release 1.0 (run record bench-06).
  Both are extra benches, which a release run leaves out. The cycle counts
  are those of sign-off's two-state simulation, and a four-state
  simulator counts some runs differently (run record bench-06). The
  lane's release run likewise lists mutants 97 and 109, which the lane
  port bench, also an extra bench, catches. A mutant that keeps an SRAM's
  read or write pin high while it is disabled changes no output; the
  enable duty run catches it (run record power-03), but a write pin held
  high in a bank that the workload never writes while disabled raises no
  count. Some clock gates can be held open without any output showing it
  (Capelin-MUD checks, section 9.4); the enable duty run fails on a gate
  open in every cycle of the workload and on any gate or SRAM enabled in
  more cycles than its baseline, which was written from the RTL of
  release 1.1, so a needless enable that release 1.1 already had stands
  in that baseline (Capelin-MUD checks, section 12).

## Building

Every release was built with `make signoff NUM_CORES=8`, and each
level's build records its layout thread count, which the hand-off gives
in BUILD.csv. Release 1.1 rebuilt byte for byte at 8, 4 and 1 thread
(run record base-01). The metal-only change of release 1.2.1 (flow/eco/:
its stage, the base commit and thread count, and the sums of the base)
runs with the Makefile of commit `47960f2`, where `make eco-base` rebuilt
release 1.2 in `build/base` and compared it with those sums before `make
top` made the change (integration notes, section 7.6). From release
1.2.2 on, the build and CI read nothing in flow/eco/.

Required tools: the installed `signoff` command (the project's sign-off),
the team's synthesis, layout, simulation and equivalence tools listed with
their versions and steps in tools/README.rst, OpenROAD-flow-scripts with the
IHP SG13G2 kit, Verilator and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: sign-off's function checks with coverage and mutants at both levels, the unit testbenches, the workload's rate and enable duty, the lane through global placement with its stage, floorplan and early checks and the equivalence proof, and the top's early checks |
| `make lane`, `make top` | each level from RTL to GDS, with its LEF and Liberty views |
| `make LEVEL=capelin spares`, `make LEVEL=capelin spare-picture` | the spare report of the final layout, failing at the top unless each SRAM has two free AND2 within 130 um of `A_MEN`, and the picture of the clusters in doc/ |
| `make check-macro-pins`, `make pin-distance` | slack and slew at every SRAM's `A_MEN`, `A_WEN` and `A_REN`, and the slew and slack of a spare AND2 against its distance (run record pins-01) |
| `make signoff` | both levels rebuilt, `signoff run` on the lane and on the top, the stricter antenna reading beside them, then `make checks`; `SIGNOFF_FLAGS=--record` records the figures |
| `make checks` | the project's own checks: four-state reset simulation, scan trace with the spare flip-flops listed, scan shift, flat timing with the lane port budgets pin by pin, clock report, history latency, sustained rate, enable duty of the clock gates and SRAMs, the SRAM control pins, and the stricter antenna reading (Capelin-MUD checks) |
| `make units` | the unit testbenches |
| `make throughput` | the workload with the rate monitor, against the specification's budget of 12 M/s |
| `make handoff HANDOFF_RUN=NAME` | after `make signoff`, the hand-off views in `build/handoff`, with the constraints written and read back by the timer and a manifest |
| `make cases` | regenerates tests/cases from the reference model |
| `make power-duty`, `make power-split` | the enable duty of every register group, clock gate and SRAM in the workload, failing on a gate open in every cycle, an SRAM enabled without an access or with `A_REN` or `A_WEN` high while disabled, or a gate or SRAM enabled in more cycles than its baseline, and sign-off's per-instance power split by kind, unit, clock sub-tree and spare cells (run records power-01 to power-03) |
| `make power-duty-baseline` | writes the baseline of gate and SRAM enabled cycles from the last duty run, after a change meant to move them |
| `make lane-correlate`, `make top-correlate` | the flow's slack of every sign-off endpoint, one corner a session, for the repair margins (run records margin-01 to margin-03) |
| `make top-layout-picture`, `make top-clock-picture` | the layout picture and the clock tree picture in doc/ |

The hand-off views are the assembled GDS with the lane and SRAM layouts,
GDS, LEF and Liberty at slow, typical and fast of both levels, the final
netlists, SPEF of every corner, the constraints of each mode as the timer
resolved them, both pin orders, both DEFs, the spare reports, the lane
port budgets, and the flat timing and IR drop reports, each listed with
its checksum, run and commit in MANIFEST.csv, and BUILD.csv with the
layout thread count. The integration notes say how each is used. Run records are
in runs/, with the table of every run in runs/runs.rst.
