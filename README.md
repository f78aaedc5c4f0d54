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

![Routed top: four slices around the spine](runs/final_trout_top.png)

The routed top of run R13 (`runs/runs.rst`): the four slices in grey, the
spine between them with its trace buffer macros in the north, and the M8 and
M9 supply mesh over the whole die.

## Status

Nothing is signed off at this commit from one whole `make signoff`. The
slice with a SIGNOFF PASS verdict is still R14b, made from R12 by running
the ECO stage's commands by hand (`runs/signoff_trout_slice.txt`); the top
of record is R13, which is not signed off.

The third `make signoff` started from a clean clone at 97688ac
(`runs/seventh_pass.rst`). Its slice R20, built with the long-net split
of e4371de, routed clean in 4,132 s, but the routed ECO stage's first round
stopped three times: on a DRT-1231 retry that looked the pin up under the
wrong name (fixed in 4d29f3c), then twice on markers that a second route in
the same session kept from the aborted first one (169 and 92). With the
round now run again from its input after DRT-1231 (1debb6f), R20 was built
in the same clone: setup +15.1 ps at SS, hold +3.0 ps at FF, no slew or
load miss, 54.7% utilization. Its own checks passed (late-change slack
550.7 and 117.1 ps, latency 5 edges, scan shift of all eight chains).
Its whole sign-off, run on R20's final files with `--record`, ended in
SIGNOFF PASS (27 checks passed; `runs/signoff_trout_slice_r20.txt`): setup
+13.6 ps, hold +3.0 ps, IR drop 0.43% and 0.37%, 0 routing violations,
51.4 mW. R20 is the first slice built by `make` with a SIGNOFF PASS, but
not from one whole `make signoff`: its ECO round ran four times, at three
commits, in one build folder (stages to the detailed route at 97688ac, the
ECO stage onwards at 1debb6f, the sign-off and own checks at 1efb9f7;
picture `runs/final_trout_slice_r20.png`).
The top, the late-change ECO and their sign-off runs did not run in this
pass, so neither the top nor the ECO has a database from this pass.

Every ECO round of the last passes repaired long nets with one small
driver, which read far worse routed than on the global route (the slice's
DMA bus bits, 140 um from port buffer to register; a 175 um scan stitch
at the top), and each round re-routes the whole die, 49 minutes on R18.
Repair now splits every signal net over 100 um (e4371de). At the top,
trial W2 at e4371de (R17's global placement on R16's views) routed with 0 markers,
and its ECO stage found nothing to repair: setup +29.7 ps at SS, hold
+3.4 ps at FF, no slew or load miss, so its round routed nothing. At the
slice, R20 routed with it to 0 markers, and its ECO stage found no slew or
load miss; its one ECO round was for hold (+1.9 ps against the round's
3 ps margin) and added one delay cell.

The late change has no ECO database yet. Its ECO on R14b made its netlist
edits (1,394 new cells, 59 spares, 734 cells removed), but its plain route
stalled near 1,000 markers under the north SRAMs, where the banks' new
cells had gathered (L5); the new cells now keep two free sites on either
side while placed (36f3e61). With that, trial L6's route went from 8,653
markers after its first pass to 0 after its eleventh (L5: 956 after its
eighth), 110 minutes into the stage, which was still writing its database
when the sixth pass ended and was stopped with it. The ECO slice's sign-off
configuration now has its layout part (the [frozen] table and the cells
that the ECO removes, written per run), and `make signoff` now builds the
ECO and signs it off beside the top, untried in one piece.

Every miss stands in `signoff/pending` with its figure, run and cause:
the top's scan-input slew (R13) and the slice's utilization. The list
below names the rest.

## RTL freeze

The RTL is frozen at commit 610cfeb, which fixed the ring node's answer to
a second access (found by the bench run `second_access`). Any later RTL
change needs a reason from a report, a review or a failing test, written in
its commit.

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
(3.510 um) around the larger slices.

## Targets and measured results

The targets are the specification's. Each figure names the run that made it
(`runs/runs.rst` and the records it lists). R14b is the slice of record:
R12 (built at the sources of 425e28a to 968ab28) after the routed ECO
stage of 6483ac6's `flow/eco_buffers.tcl` with the flow constraints of
9b68b60, run by hand with the Makefile's commands. R13 is the top of
record, built at 161bbf8 on R12's views. The slice's whole sign-off of
R14b and the top's partial one of R13 are in `runs/signoff_trout_slice.txt`
and `runs/signoff_trout_top.txt`, flat timing in
`runs/flat_timing_r14b.txt`. Rows that name R10 or R11 were not run again:
R10 was built at 499d04b's sources (its sign-off at 4e197ce), R11 at
2a5d4d0.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, signed off | 0 ps, with 5% OCV, 35 ps uncertainty | slice +16.1 ps; top met (slack check) | `signoff` on R14b and R13 (`runs/signoff_trout_*.txt`) |
| Hold, signed off | 0 ps | slice +2.0 ps; top met on R12's derated slice views | same runs |
| Flat timing, four placements | no negative slack | PASS in `func` and `shift` at SS and FF: setup +22.5 ps at SS, hold +15.9 ps at SS and +3.0 ps at FF; the four slices' mean clock arrivals within 1.2 ps at SS | `make -f flow/checks.mk flat-timing` on R13 with R14b (`runs/flat_timing_r14b.txt`) |
| Slice size | about 26,000 cells | 25,565 logic cells at synthesis; 31,875 routed, 312 spare cells and 78 ties among them | R14b |
| Top's own size | about 14,000 cells | 17,716 logic cells at synthesis; 27,207 routed with taps, tree, timestamp tree and repair | R13 |
| SLVT share | at most 25% of cells | slice 2.5% (793 cells), top 15 cells | R14b, R13 |
| Slice outline | 1.6 tall to wide | 90.936 x 145.530 um die, 1.6004 | R10, R12 |
| Slice utilization | 54% | 54.3% routed with the spare cells, about 53.9% without them (open); 54.7% on R20 with the long-net buffers | R14b, R20 |
| Channels between slices | at most 12 um | 3.51 um | R11, R13 |
| Completions per cycle | at least 2.0 | slice 2.000, top 2.000 (slowest slice) | `signoff` bench on R10 and at 499d04b |
| Latency, slice pins to counter | within 6 cycles | 5 edges for all 788 completions, RTL, synthesized and routed netlist | `scripts/latency_sim.tcl` on R14b's netlist (in CI since 82ce2da) |
| Static IR drop | 3% (0.5% slice, 2.5% top) | slice 0.45% and 0.41%; top 1.19% on both rails; sum 1.64% (VDD) and 1.60% (VSS) | `signoff` ir on R14b and R13, `scripts/ir_sum.tcl` on the R12 and R13 reports |
| Late change, slack kept at SS | 100 ps on E3 to E4 and the increment loop | 573.3 ps and 117.4 ps, the loop timed through the forwarding registers too | `scripts/late_change_slack.tcl` on R14b |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.6% and 99.3%; late-change RTL and bench 100% and 100% | `signoff` coverage on R14b, over 2a5d4d0, and of `signoff/trout_slice_eco.toml` at 03813cf |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30 and 19 of 20, top 28 of 30 and 18 of 20; late change 28 of 30 and 19 of 20 | `signoff` mutants on R14b, over 2a5d4d0, and of the ECO configuration at 03813cf |
| Bench run time | all runs under 40 s | slice 2.4 s (R12), top 19.9 s of simulation (over 2a5d4d0) | same runs |
| Reset, four-state | no unknown control output | none, both levels, RTL and netlist | `make check-reset-x` in CI at 499d04b |
| Scan chains | every chain shifts | slice routed: 8 chains pass; top routed, flat with the slice netlist in all four places: 8 chains of 4,273 to 1,291 flops pass | `scan_shift_sim` on R14b (slice) and R11 (top, `runs/scan_shift_r11.txt`) |
| Power, workload | none stated | slice 51.2 mW at TT (R14b); top 217.9 mW with each slice at its own 51.06 mW (R11; not run on R13) | `signoff` power on R14b and R11 |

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
| `make release` | the release bars (`signoff run ... --release`) of the four configurations, each in a run of its own, after the record of `make signoff` is committed (not yet run) |
| `make flat-timing` | flat timing of the cluster with each slice copy's parasitics, at SS and FF, in `func` and `shift` |
| `make check-floorplan-final`, `make check-latency`, `make check-ir-sum` | routed utilization, outline, channels, SLVT share and scan; the six-cycle latency; the IR sum of both levels |
| `make check-late-change`, `make test-late-change`, `make check-eco` | the slack kept for the late change on the routed slice in mode `func`, and its bad input (a 1,000 ps limit); each level's routed timing after the ECO stage's threshold-voltage swaps and its slew and hold repair |
| `make late-rtl`, `make late-synth`, `make late-tb` | the RTL and bench patches of the late change (`eco/`) applied to copies under `build/late`, and the patched slice synthesized |
| `make test-late-bench-cases` | each planted bug of `tests/cases/late_*.patch` must fail the late-change bench (`signoff/trout_slice_eco.toml`) |
| `make late-eco`, `make late-gds`, `make late-views`, `make late-top-gds`, `make late-signoff-config` | the late change as an ECO on the routed slice (`flow/late_eco.tcl`), its GDS and views, the frozen top's layout with the ECO slice's GDS, and `build/late/trout_slice_eco.toml`, the ECO slice's sign-off configuration with the cells that the ECO removed listed as [frozen] exceptions (`scripts/eco_signoff_config.py`) |
| `make late-flat-timing`, `make late-change-slack`, `make late-latency`, `make late-scan-shift`, `make late-reset-x` | the own checks on the ECO slice: flat timing with its netlist and parasitics in the four places, the late-change slack, the six-cycle latency (the latency bench patched for the new bins), scan shift, and the four-state reset simulation of the patched slice |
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

- `make signoff` has not passed in one piece. Its first run (2ad69ce)
  failed the slice's routing and DRC and the top's clock-tree stage; its
  second (8684467) built and checked the slice clean but for two stale
  pending rows, and its top was stopped by hand at the start; its third
  (97688ac) stopped in the slice's ECO round, which was fixed and run
  again in the same clone up to R20 (`runs/seventh_pass.rst`), and its
  top and late-change ECO did not run. No top has
  been built by `make` since R13's pass, and no top has been through the
  routed ECO stage's route. On R18's times, a whole run without ECO rounds
  takes about 4 h 30 min; each ECO round adds about 50 minutes on the
  slice and an hour on the top.
- The long-net split of e4371de routed clean at the slice (R20) and the
  top (W2, a trial); no top built by make with it has been signed off. It
  adds 0.3 points of slice utilization. The slice's ECO round still runs
  for hold under its 3 ps margin, and takes 47 minutes for one delay cell,
  since its route passes over the whole die (R20).
- The routed ECO round's route made 88 markers at 30% of its first pass on
  R20 in every run, from a route of three nets; they cleared after seven
  passes, but their cause is not found.
- Top: one scan input misses slew at SS on R13
  (`u_link_summary1.entry_data[492]_reg/SI`, 404.5 ps against 320 ps),
  a 175 um stitch that e4371de now splits. DRC, LVS, function and
  gate-level checks of the top were last run on R11.
- Slice utilization 54.3% routed on R14b and 54.4% on R16 and R18 against
  54.0%, from the 312 spare cells that the outline of R7 did not hold, and
  54.7% on W1's global route and routed on R20 with the long-net buffers.
- The late change: no ECO database yet (L4 stopped, L5 not converging, L6
  see above), so no run of the ECO configurations' layout checks, of
  `signoff/trout_top_eco.toml`, of flat timing with the ECO slice or of
  `make handoff` for the ECO, and no release 1.0.
- `signoff` refuses `--release` in a run that writes the record
  (`--record`), since the release bars compare the figures with the
  committed record: R20's sign-off, started with `scripts/signoff_all.sh`'s
  command as it stood at 1efb9f7, stopped so at once. `make signoff` now records only, and
  `make release` runs the release bars of the four configurations, each in
  a run of its own, after the record is committed; it has not been run.
- The V1.M1.EN.1 markers of R7 and R9 (router vias at the end of the clock
  gates' 18 nm `SE` and `ENA` pins) did not appear in the windows that
  sign-off sampled on R10; their cause in the router is not removed.
- The top's own logic is 17,716 cells against the estimate of 14,000,
  mostly the eight link buffers.
- Mutants that survive the benches: in the slice, the full flag of the ring
  request FIFO (a node writes it only when no access is outstanding), the
  sweep-done flag of one bank (READY is the AND of all four), and the reset of
  a matcher bypass register; in the top (`signoff` mutants over 2a5d4d0), a
  synchronizer first stage of one slice's request FIFO, a forwarding
  register bit of one bank, bit 11 of a bank's wait counter (an access
  there waits at most six cycles), and the root's marker timing.
- The slice bench's `second_access` run meets only the case where both
  answers are ready in the same ring cycle; the order where `BUSY` goes first
  was seen only in a unit bench that is not committed.
- A run of `READ` or `READ_CLEAR` packets sent back to back to a node that
  refuses them loses responses (specification section 7.3); the root never
  sends one.
- The benches cannot see the cycle in which a register write lands, so a
  W1C clear against a hardware set in that same cycle is not tested at the
  pins; the status bits that stay set under a continuous set are. Odd BINS
  boundaries cannot be reached with six classes (42 bins).
- Counter wrap at 2^32 is out of reach of short runs and is not tested.
- The scan check does not tell the ring order of the four slices' chains, as
  long as the chains connect and their lengths are right.
