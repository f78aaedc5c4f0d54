# Trout-PMU

Trout-PMU is the transaction-latency profiling cluster of a server SoC, built
in ASAP7 at 800 MHz. Four mirrored monitor slices (`trout_slice`, one hardened
partition placed four times) watch four memory-side fabric ports through
176-bit AXI observation taps, measure the latency of every read and write,
and keep per-class latency, bandwidth and occupancy histograms in SRAM. The
spine (`trout_top`) holds the timebase, the merge of outlier records and
window summaries, a 512-record trace buffer, threshold interrupts and the root
of a 16-bit register ring. The DMA engine's two 257-bit buses pass through the
slices, one register stage in each.

![Routed top: four slices around the spine](runs/final_trout_top_r25.png)

The routed top R29 and the ECO slice L14 of the seventh `make signoff` are in `runs/final_trout_top_r29.png` and `runs/final_trout_slice_eco_l14.png`.

The routed top of run R25 (`runs/runs.rst`, the fifth `make signoff` at
98508cf; R27 of the sixth read the same figures): the four slices in red, the spine between them with its trace
buffer macros in the north, and the M8 and M9 supply mesh over the whole die.

## Status

The seventh `make signoff` (clone of main at da78d80, `runs/thirteenth_pass.rst`)
rebuilt both levels with the mended ring root (4c3dedf). The slice R28
(equal to R26), the top R29, the late-change ECO slice L14 and the top on
L14 each ended in **SIGNOFF PASS**, and flat timing passes with both
slices. Two own checks of the ECO miss and stand in `signoff/pending`: its
utilization (54.4% against 54.0%) and `make check-lib-arcs` (arcs moved up
to 20.86 ps). `make release` has not been run on this build, so release
1.0 is not declared. The paragraphs below describe the sixth run.

The sixth `make signoff` ran from a clean clone of main at 993d862, with
`build/` an empty folder outside the checkout, from 02:13 UTC
(`runs/tenth_pass.rst`, section 4). Every part of the frozen design passed again, with the same figures as
the fifth; the late change's ECO was built, routed and given its first
sign-off verdict, and fails on setup:

- The slice R26, built from the same sources as R24 of the fifth run, came
  out equal to it (same route, same 15 swaps, 32,104 cells at 53.7%), and
  its whole sign-off ended in **SIGNOFF PASS**, 27 checks passed: setup
  +9.3 ps at SS, hold +3.3 ps at FF, IR drop 0.40%, 0 routing violations,
  no DRC marker, 51.4 mW (`runs/signoff_trout_slice_r24.txt` holds the
  same figures for R24). The late-change slack (555.6 and 117.4 ps), the
  six-cycle latency, the slice's scan shift and its hand-off passed.
- The top R27 was built on R26's views in 10,678 s at 7 threads and
  equals R25; its whole sign-off ended in **SIGNOFF PASS**, 28 checks
  passed: setup +25.6 ps, hold +5.7 ps, IR drop 1.20% on both rails
  (sum with R26 1.60% and 1.55% against 3%), 219.3 mW. Flat timing of R27
  with R26 in all four placements passes in `func` and `shift` at SS and
  FF (setup +18.6 ps at SS, hold +18.4 ps at SS and +4.1 ps at FF), and
  the top's scan shift (8 chains), the floorplan check (slice 53.7%, top
  42.8%, channels 3.510 um), the ECO stage's check and the IR sum pass.
- The late change's ECO L11 on R26 added 182 split buffers so that no
  frozen fanout-tree root takes the new inputs, and routed in one run to
  0 markers. Its sign-off gave its first verdict, **SIGNOFF FAIL** with
  26 checks passed (`runs/signoff_trout_slice_eco_l11.txt`): the [frozen]
  table (pins, pin order, outline, placement with the removed cells as
  exceptions), equivalence with the patched RTL, the patched bench on RTL
  and netlist, coverage, mutants, LVS, DRC and IR drop pass, and setup
  (-195.2 ps at SS) and slew (36 new cells' inputs up to 384 ps) fail. Its
  abstract equals R26's, and latency, scan shift and the four-state reset
  pass on it. The cause is in the new nets' wires: in the banks' busiest
  rows the router takes some of them up to five times their
  half-perimeter, which the stage's repair on placement estimates cannot
  see; sizing the new cells on the extracted wires read -40.2 ps under the
  flow's SDC in trial P2 (not legalized or rerouted). Its utilization is
  54.2% against 54.0%, and its boundary arcs moved by up to 19.0 ps (on
  `bus_in*`, whose budget is 390 ps; flat timing judges the budgets). The top's sign-off on the ECO slice passed 27
  checks and failed `levels` (the ECO slice fails) and `frozen`, whose
  configuration names the top's own final database as its reference
  (`runs/signoff_trout_top_eco_l11.txt`). `make signoff` ended on its own
  in 5 h 58 min.

So the frozen design is signed off at both levels again from one
`make signoff`, and the late change is not; release 1.0 is not declared.

Since that run, the ECO stage repairs the new cells on the global route's
parasitics before its detailed route (`runs/eleventh_pass.rst`), starts
each split buffer at its present driver, moves new inputs from a frozen
fanout tree's root to its nearest leaf, and sizes up in place the
combinational driver of a present net that still reads over 290 ps
(`runs/twelfth_pass.rst`). Trial P10 ran that stage (f75c096) on R26 up to its
global route: -128.1 ps before and +16.6 ps after the repair at SS under
the flow's SDC, no slew violation, two drivers sized (not routed). The
ECO L12 (f6dfab6, on R26) repeated it, routed the whole slice to
0 violations in 14 passes, and then stopped on DPL-0033: the fill placed
after the route overlapped the two sized drivers, since the legalizer still
held the cells that it had read before the sizing. No database was kept
after the route, so L12 has no sign-off figure. The stage now makes the
legalizer read the sized cells again and checks the placement before the
route (trial P11 placed and checked the fill there, with no slew violator on the global route; `runs/placed_trout_slice_eco_p11.png`), and keeps its routed
database. L13 ran the mended stage (1a0bdeb) and was ended in its route (903 violations after four passes) before this landing. L11 stays the ECO of record.

`make release` ran the release bars of the two frozen configurations on
the sixth run's build (R26, R27) from a clone at f6dfab6: **SIGNOFF PASS**
at both levels (`runs/release_frozen_r26_r27.txt`). The two ECO
configurations have not been signed off, so release 1.0 is not declared.

## RTL freeze

The RTL is frozen at commit 610cfeb, which fixed the ring node's answer to
a second access (found by the bench run `second_access`). One change has
followed: 4c3dedf mends the root's host framing, so that a host packet with
a gap between its flits is answered `ERROR` only after its last flit and
none of its flits is taken as a header, and a host packet is four flits for
WRITE and two for every other opcode. The top bench's `framing` run
(da78d80) fails on the root before it. The slice's synthesized netlist is
unchanged by it (compared byte for byte in the seventh `make signoff`). Any
later RTL change needs a reason from a report, a review or a failing test,
written in its commit.

## Outline

The routed slice of R7 held 5,123.9 um2 of cells and taps and 1,685.4 um2
of SRAM, 6,809.3 um2 in all. At 54% and 1.6 tall to wide, with the die
width kept 0.024 um off the M5 pitch and the north SRAMs 0.15 um under the
core top, that gave the outline below, which R10 and R11 were built at
(`scripts/check_floorplan.tcl` on their final databases).

| Level | Trial die (R7, R9) | Die of R10 and R11 |
|---|---|---|
| slice | 81.432 x 130.410 um (67.5% utilization) | 90.936 x 145.530 um, core 88.776 x 142.290 um; 53.8% routed, aspect 1.6004 |
| top | 208.872 x 272.160 um | 227.880 x 302.400 um; 42.4% outside the slices, channels 3.510 um |

The top keeps its margins, spine width (39.960 um) and channel
(3.510 um) around the larger slices. The fourth `make signoff` (6830594)
built R21 and R22 at the same outline: slice 90.936 x 145.530 um, aspect
1.6004, 54.7% routed; top 227.880 x 302.400 um, 42.9% outside the slices,
channels 3.510 um (`make check-floorplan-final`, `runs/eighth_pass.rst`).
The fifth (98508cf) built R24 and R25 at the same outline, with the slice
at 53.7% routed and the top at 42.8% outside the slices
(`make check-floorplan-final`, `runs/ninth_pass.rst`).

## Targets and measured results

The targets are the specification's. Each figure names the run that made it
(`runs/runs.rst` and the records it lists). R24 (slice) and R25 (top, on
R24's views) are the design of record: both were built and signed off by
the fifth `make signoff`, from a clean clone at 98508cf
(`runs/ninth_pass.rst`; sign-off excerpts `runs/signoff_trout_slice_r24.txt`
and `runs/signoff_trout_top_r25.txt`, flat timing and IR sum
`runs/flat_timing_r25.txt`), and `runs/signoff.csv` holds their figures.
The sixth `make signoff` (993d862, `runs/tenth_pass.rst`) rebuilt them as
R26 and R27 and read the same sign-off, flat-timing, IR-sum, scan and
floorplan figures. The figures of R24 and R25 below are read from the fifth's sign-off
reports and check logs; the SLVT shares are counted from its final
netlists. Rows that name R21 and R22 (the fourth `make signoff`, 6830594,
`runs/eighth_pass.rst`) were not run again in the fifth; the ECO configuration's coverage and
mutants were run at 920b765, outside `make signoff`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, signed off | 0 ps, with 5% OCV, 35 ps uncertainty | slice +9.3 ps; top +76.8 ps (R29, mended root); ECO slice L14 and the top on it SIGNOFF PASS | `signoff` on R28 and R29, seventh `make signoff` at da78d80 (`runs/signoff_trout_slice_r28.txt`, `runs/signoff_trout_top_r29.txt`, `runs/signoff_trout_slice_eco_l14.txt`, `runs/signoff_trout_top_eco_l14.txt`); R24/R25 at 98508cf read slice +9.3, top +25.6 |
| Hold, signed off | 0 ps | slice +3.3 ps at FF; top +5.2 ps (R29) | same runs |
| Flat timing, four placements | no negative slack | PASS in `func` and `shift` at SS and FF: setup +18.6 ps at SS, hold +18.4 ps at SS and +4.1 ps at FF; the four slices' mean clock arrivals within 4.6 ps at SS and 3.2 ps at FF (both clocks) | `make flat-timing` on R25 with R24, 98508cf (`runs/flat_timing_r25.txt`) |
| Flat timing with the mended top | no negative slack | R29 with R28: PASS, func SS setup +18.6 ps, FF hold +2.7 ps; R29 with the ECO slice L14: PASS, func SS setup +17.8 ps, FF hold +0.6 ps | `make flat-timing`, `make late-flat-timing`, da78d80 (`runs/flat_timing_r29_l14.txt`) |
| Late change, own checks on the ECO | utilization at most 54.0%; boundary arcs within 0.5 ps | 54.4% (miss); 2,343 arcs moved, up to 20.86 ps on `bus_in*` (miss); late-change slack 339.1 and 85.2 ps, latency, scan shift, reset pass | L14, da78d80 (`runs/eco_l14.txt`) |
| Slice size | about 26,000 cells | 25,565 logic cells at synthesis; 32,104 placed in the routed slice, 312 spare cells and 78 ties among them | R24 |
| Top's own size | about 14,000 cells | 17,718 logic cells at synthesis; 27,322 placed in the routed top with taps, tree, timestamp tree, long-net buffers and repair | R25 |
| SLVT share | at most 25% of cells | slice 1.6% (528 of 32,104 cells), top 18 cells | R24, R25 (final netlists) |
| Slice outline | 1.6 tall to wide | 90.936 x 145.530 um die, 1.6004 | `make check-floorplan-final` on R24, 98508cf |
| Slice utilization | 54% | 53.7% routed on R24, with the fanout trees of 98508cf (BUFx3, BUFx8 only on nets with macro loads); 54.7% on R21 with BUFx8 trees | `make check-floorplan-final` on R24 and R25 (fifth `make signoff`, 98508cf) and on R21, 6830594 |
| Channels between slices | at most 12 um | 3.510 um | `make check-floorplan-final` on R25, 98508cf |
| Completions per cycle | at least 2.0 | slice 2.000, top 2.000 (slowest slice) | `signoff` bench on R24 and R25, 98508cf |
| Latency, slice pins to counter | within 6 cycles | 5 edges for all 788 completions, RTL, synthesized and routed netlist | `make check-latency-final` on R24's netlist (98508cf; in CI since 82ce2da) |
| Static IR drop | 3% (0.5% slice, 2.5% top) | slice 0.40% and 0.35%; top 1.20% on both rails; sum 1.60% (VDD) and 1.55% (VSS) | `signoff` ir on R28 and R29, `make check-ir-sum`, da78d80 (same figures on R24 and R25, 98508cf) |
| Late change, slack kept at SS | 100 ps on E3 to E4 and the increment loop | 555.6 ps and 117.4 ps, the loop timed through the forwarding registers too | `make check-late-change` on R24, 98508cf |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.6% and 99.3%; late-change RTL and bench 100% of 607 lines and 248 branches | `signoff` coverage on R24 and R25 (98508cf), and of `signoff/trout_slice_eco.toml` at 920b765 |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30 and 19 of 20, top 28 of 30 and 18 of 20; late change 28 of 30 and 19 of 20 | `signoff` mutants on R24 and R25 (98508cf), and of the ECO configuration at 920b765 |
| Bench run time | all runs under 40 s | slice 3.4 s, top 21.0 s of simulation | `signoff` on R24 and R25, 98508cf |
| Reset, four-state | no unknown control output | none, both levels, RTL and netlist | `make check-reset-x` in the fifth `make signoff` (98508cf) and in CI |
| Scan chains | every chain shifts | slice routed: 8 chains (845 x 6, 841 and 242 flops) pass on R24; top routed, flat with the slice netlist in all four places: 8 chains of 4,273 to 1,291 flops pass on R25 | `scan_shift_sim` on R24 and R25 (98508cf) |
| Power, workload | none stated | slice 51.4 mW at TT; top 219.3 mW with each slice at its own figure | `signoff` power on R24 and R25, 98508cf |

No SDC limits the slew on clock paths, so the clock-tree slew of each level
is judged by the `signoff` clocks check (60 ps at TT) and reported by the
flow at each stage.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. It also needs Yosys (with `read_slang`),
OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Nothing of
the kit is copied into the repository.

## Use

| Command | Effect |
|---|---|
| `make ci` | the landing checks (the test command), in parallel lanes within `CI_CORES` (default 15): function, coverage and mutants at both levels, the slice flow through placement with its checks, early sign-off of both levels, the reset and latency simulations, the unit benches, and the bad inputs of the own checks |
| `make gds`, `make views` | both levels to GDS and views, into `build/trout_slice` and `build/trout_top` |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and stand-alone SDC by mode and corner of each level in `build/handoff/LEVEL/`, and of the ECO slice in `build/handoff/eco/` where it has been built |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs with `--record`, and the routed floorplan, reset, scan, latency, late-change, ECO, flat timing and IR sum checks, the slice's sign-off beside the top's build; beside them the late-change ECO, its sign-off and checks, and the top's sign-off on the ECO slice; then `make handoff` of both levels and the ECO (wall times in `build/signoff_all/times.txt`) |
| `make release` | the release bars (`signoff run ... --release`) of the four configurations, each in a run of its own, after the record of `make signoff` is committed; `RELEASE_CONFIGS` names fewer and `RELEASE_JOBS` sets the cores of each run (run on the frozen configurations only, on R26 and R27) |
| `make flat-timing` | flat timing of the cluster with each slice copy's parasitics, at SS and FF, in `func` and `shift` |
| `make check-floorplan-final`, `make check-latency`, `make check-ir-sum` | routed utilization, outline, channels, SLVT share and scan; the six-cycle latency; the IR sum of both levels |
| `make check-late-change`, `make test-late-change`, `make check-eco` | the slack kept for the late change on the routed slice in mode `func`, and its bad input (a 1,000 ps limit); each level's routed timing after the ECO stage's threshold-voltage swaps and its slew and hold repair |
| `make late-rtl`, `make late-synth`, `make late-tb` | the RTL and bench patches of the late change (`eco/`) applied to copies under `build/late`, and the patched slice synthesized |
| `make test-late-bench-cases` | each planted bug of `tests/cases/late_*.patch` must fail the late-change bench (`signoff/trout_slice_eco.toml`) |
| `make late-bench-classes` | the late-change bench's bin map run (`+test=late_bins`) on copies of the patched RTL and bench at 8, 10 and 12 classes |
| `make late-eco`, `make late-gds`, `make late-views`, `make late-top-gds`, `make late-signoff-config` | the late change as an ECO on the routed slice (`flow/late_eco.tcl`), its GDS and views, the frozen top's layout with the ECO slice's GDS, and `build/late/trout_slice_eco.toml`, the ECO slice's sign-off configuration with the cells that the ECO removed listed as [frozen] exceptions (`scripts/eco_signoff_config.py`) |
| `make late-flat-timing`, `make late-change-slack`, `make late-latency`, `make late-scan-shift`, `make late-reset-x`, `make late-floorplan` | the own checks on the ECO slice: flat timing with its netlist and parasitics in the four places, the late-change slack, the six-cycle latency (the latency bench patched for the new bins), scan shift, the four-state reset simulation of the patched slice, and the floorplan targets on the ECO database (utilization at most 54.0%, with the spares that the ECO took counted apart) |
| `make test-late-eco-flops` | the ECO stage must stop on a copy of the routed slice without `u_csr.status_bits[14]_reg` (`tests/cases/late_status_flop_removed.tcl`) |
| `make check-abstract`, `make test-abstract`, `make check-lib-arcs`, `make test-lib-arcs` | the ECO slice's LEF and Liberty boundary arcs against the frozen slice's, and their bad inputs (a moved pin, a moved arc) |
| `make bump-sources`, `make check-bump-sources` | write the top's IR feed points under the bump pads into its sign-off configuration from its power grid; check that the committed points match the grid (run by `make signoff` before the top's sign-off) |
| `make check-reset-x`, `make check-scan-shift-final` | the four-state reset and the scan shift simulations |
| `make test-bench-cases` | each planted RTL bug of `tests/cases` must fail its bench |
| `signoff run signoff/trout_slice.toml` | the sign-off of the slice (and likewise the top); `signoff/trout_slice_eco.toml` and `signoff/trout_top_eco.toml` sign off the late change, and `signoff/trout_top.common.toml` holds the top's settings that both top configurations share |

Each flow stage writes a database under `build/LEVEL/` and is redone only
when the content of its inputs changes. `build/` is not committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the slice, the top and the shared ring, FIFO and wrapper modules; `rtl/macros` holds behavioural models of the SRAM macros |
| `model/` | reference model |
| `tb/` | testbenches of both levels |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the settings of each level |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `scripts/` | the project's own checks and the landing script |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table and records of the runs, report excerpts and pictures |
| `tests/` | inputs of the own checks, including the bad inputs they must reject |
| `eco/` | the late change as patches of the frozen RTL and bench |

## Open items

- No whole `make signoff` has passed: the fourth (6830594), the fifth
  (98508cf) and the sixth (993d862) signed off the frozen design, but the
  late change fails in each (`runs/eighth_pass.rst`,
  `runs/ninth_pass.rst`, `runs/tenth_pass.rst`). In the sixth, the slice
  took 1 h 59 min (its route slowed by a CI run beside it), the top
  2 h 58 min at 7 threads and the late ECO 2 h at 8 threads in one run.
- The late change's ECO (L11 on R26, sixth `make signoff`) misses setup
  at SS by 195.2 ps under sign-off's constraints (295.2 ps under the
  flow's, -151.3 ps on the increment loop in `make late-change-slack`)
  and slew on 36 pins (up to 384 ps), on new cells' inputs and on present
  nets that took new loads (`runs/signoff_trout_slice_eco_l11.txt`). The
  router takes some new nets in the banks' busiest rows up to five times
  their half-perimeter, and present nets that the edits touched were
  routed again around the new wires (`_12829_`: 99.8 ps of slew in R26,
  358.5 ps in L11). The stage now repairs on the global route, which sees
  those wires, and keeps present nets short (trial P10: +16.6 ps and no
  slew violation on the global route, not routed); its first run in
  `make` (L12) routed clean and stopped on the fill (see Status), so no routed
  figure of it exists yet. Two attempts (L9, L11) have been judged by
  sign-off and failed; the third is not yet judged. The ECO's utilization
  is 54.2% against 54.0% (L11); P10 puts 412 split buffers where L11 put
  182, so it will not fall. L11's boundary arcs moved by up to 19.0 ps at
  SS (`make check-lib-arcs` fails on any move over 0.5 ps), and its wire
  length grew by 32,400 um, of which 29,080 um is on new nets, so the
  router redraws present nets too. Flat timing with the ECO slice fails
  only in `func` at SS (-195.2 ps, 296 endpoints) (`signoff/pending`,
  rows `late_eco/trout_slice` and
  `check_floorplan/trout_slice_eco/utilization`).
- L7's fill stall is fixed (21e8e69): the stage released its locked
  cells through handles of fill cells that it had destroyed, which broke
  the instance table's free list; L9's fill placed 30,229 cells at once.
- The long-net split of e4371de routed clean at the slice (R20, R21, R24)
  and the top (W2, R22), and R22 has no slew miss. The slice's ECO round
  runs for hold under its 3 ps margin, and took 46 to 47 minutes for one
  delay cell on R20 and R21, since its route passes over the whole die;
  R24 needed none.
- The routed ECO round's route made 88 markers at 30% of its first pass on
  R20 in every run and on R21 (6830594), from a route of three nets; they cleared after seven
  passes, but their cause is not found.
- `signoff` refuses `--release` in a run that writes the record
  (`--record`), since the release bars compare the figures with the
  committed record: R20's sign-off, started with `scripts/signoff_all.sh`'s
  command as it stood at 1efb9f7, stopped so at once. `make signoff` now records only, and
  `make release` runs the release bars of the four configurations, each in
  a run of its own, after the record is committed; it has been run on the
  two frozen configurations only (both **SIGNOFF PASS** on R26 and R27,
  `runs/release_frozen_r26_r27.txt`), since the ECO configurations do not
  sign off.
- The V1.M1.EN.1 markers of R7 and R9 (router vias at the end of the clock
  gates' 18 nm `SE` and `ENA` pins) did not appear in sign-off's DRC of
  R10, R21 or R22 (6830594); their cause in the router is not removed.
- The top's own logic is 17,718 cells at synthesis (R22, 6830594) against
  the estimate of 14,000,
  mostly the eight link buffers.
- Mutants that survive the benches: in the slice, the full flag of the ring
  request FIFO (a node writes it only when no access is outstanding), the
  sweep-done flag of one bank (READY is the AND of all four), and the reset of
  a matcher bypass register; in the top (`signoff` mutants over 2a5d4d0, and
the same four over da78d80), a
  synchronizer first stage of one slice's request FIFO, a forwarding
  register bit of one bank, bit 11 of a bank's wait counter (an access
  there waits at most six cycles), and the root's marker timing.
- The slice bench's `second_access` run meets only the case where both
  answers are ready in the same ring cycle; the order where `BUSY` goes first
  was seen only in a unit bench that is not committed.
- A run of `READ` or `READ_CLEAR` packets sent back to back to a node that
  refuses them loses responses (specification section 7.3); the root never
  sends one.
- The frozen slice's bench does not place a W1C clear of its status bits in
  the cycle of a hardware set. The late-change bench does so for the
  SATURATED bits: its `late_status` run aligns the ring write to `clk` and
  requires the clear before the common cycle and the set from it on (this
  rests on the bench's ring clock of 2 x 2.503 ns and the 1.25 ns core
  clock). Odd BINS cannot be reached with six classes (42 bins), so
  `make late-bench-classes` runs the bin map at 8, 10 and 12 classes on
  copies of the patched RTL; the slice itself is built only at six.
- Counter wrap at 2^32 is out of reach of short runs and is not tested.
- The scan check does not tell the ring order of the four slices' chains, as
  long as the chains connect and their lengths are right.
