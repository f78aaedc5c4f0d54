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

![Routed top R29: four slices around the spine](runs/final_trout_top_r29.png)

The routed top R29 (`runs/runs.rst`, seventh `make signoff` at da78d80):
the four slices, the spine between them with its trace buffer macros in the
north, and the M8 and M9 supply mesh over the whole die. The routed ECO
slice L14 is in `runs/final_trout_slice_eco_l14.png`.

## Status

The builds of record are the slice R28, the top R29 on R28's views, and
the late-change ECO slice L14 on R28. All three were built and signed off
by the seventh `make signoff`, from a clean clone of main at da78d80 with
an empty `build/` (`runs/thirteenth_pass.rst`, section 2, and the excerpts
named below).

| Build | Sign-off (`signoff`) | Own checks |
|---|---|---|
| R28, slice | **SIGNOFF PASS**, 27 checks: setup +9.3 ps at SS, hold +3.3 ps at FF (`runs/signoff_trout_slice_r28.txt`) | all pass |
| R29, top on R28's views | **SIGNOFF PASS**, 28 checks: setup +76.8 ps, hold +5.2 ps (`runs/signoff_trout_top_r29.txt`) | all pass, flat timing with R28 in the four places among them |
| L14, late-change ECO on R28 | **SIGNOFF PASS**, 28 checks: setup +12.5 ps, hold +0.3 ps (`runs/signoff_trout_slice_eco_l14.txt`); the top R29 on L14: **SIGNOFF PASS**, 29 checks (`runs/signoff_trout_top_eco_l14.txt`) | two miss: routed utilization 54.4% against 54.0%, and `make check-lib-arcs` (2,610 of 2,736 boundary arcs at SS and 2,343 at FF moved by more than 0.5 ps, up to 20.86 ps on `bus_in*`, whose budget is 390 ps); the rest pass, flat timing with L14 among them (`runs/eco_l14.txt`, `runs/flat_timing_r29_l14.txt`) |

Both misses are listed in `signoff/pending`. `make release` has not been
run on these builds, so release 1.0 is not declared.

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
(3.510 um) around the larger slices. The builds of record stand at the
same outline: the slice R28 90.936 x 145.530 um, aspect 1.6004, 53.7%
routed; the top R29 227.880 x 302.400 um, 42.9% outside the slices,
channels 3.510 um (`make check-floorplan-final`, seventh `make signoff`).

## Targets and measured results

The targets are the specification's. Every figure below was measured on
the builds of record (R28, R29 and L14) of the seventh `make signoff` at
da78d80, by the check that its row names; `runs/signoff.csv`
holds the sign-off figures of all four configurations. Figures of earlier
builds are in `runs/runs.rst` and the records it lists.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Core clock at SS, signed off | 0 ps, with 5% OCV, 35 ps uncertainty | slice R28 +9.3 ps; top R29 +76.8 ps; ECO slice L14 +12.5 ps; R29 on L14 +76.8 ps | `signoff` (`runs/signoff_trout_slice_r28.txt`, `runs/signoff_trout_top_r29.txt`, `runs/signoff_trout_slice_eco_l14.txt`, `runs/signoff_trout_top_eco_l14.txt`) |
| Hold, signed off | 0 ps | R28 +3.3 ps at FF; R29 +5.2 ps; L14 +0.3 ps; R29 on L14 +5.2 ps | `signoff`, same runs |
| Flat timing, four placements | no negative slack | R29 with R28: PASS in `func` and `shift` at SS and FF, setup +18.6 ps at SS, hold +17.1 ps at SS and +2.7 ps at FF, the four slices' mean clock arrivals within 3.1 ps at SS and 2.5 ps at FF (both clocks); R29 with L14: PASS, setup +17.8 ps at SS, hold +12.4 ps at SS and +0.6 ps at FF | `make flat-timing`, `make late-flat-timing` (`runs/flat_timing_r29_l14.txt`) |
| Late change, own checks on the ECO | utilization at most 54.0%; boundary arcs within 0.5 ps | L14: 54.4% (miss); 2,610 arcs at SS and 2,343 at FF moved, up to 20.86 ps on `bus_in*` (miss); abstract equal to R28's; late-change slack 339.1 and 85.2 ps, latency, scan shift and reset pass | `make late-floorplan`, `make check-lib-arcs`, `make check-abstract` and the other late checks (`runs/eco_l14.txt`) |
| Slice size | about 26,000 cells | 25,565 logic cells at synthesis; 32,104 placed in the routed slice R28, 312 spare cells and 80 tie cells among them | `signoff` size and placement on R28; ties counted in R28's final netlist |
| Top's own size | about 14,000 cells | 17,765 logic cells at synthesis; 27,439 placed in the routed top R29 with taps, tree, timestamp tree, long-net buffers and repair | `signoff` size and placement on R29 |
| SLVT share | at most 25% of cells | slice R28 1.6% (528 of 32,104 cells), top R29 10 of 27,439 cells, ECO slice L14 1.7% (555 of 33,164) | counted in the final netlists |
| Slice outline | 1.6 tall to wide | 90.936 x 145.530 um die, 1.6004 (R28) | `make check-floorplan-final` |
| Slice utilization | 54% | 53.7% routed (R28) | `make check-floorplan-final` |
| Channels between slices | at most 12 um | 3.510 um (R29) | `make check-floorplan-final` |
| Completions per cycle | at least 2.0 | slice 2.000, top 2.000 (slowest slice), the ECO configurations 2.000 | `signoff` bench on R28, R29 and L14 |
| Latency, slice pins to counter | within 6 cycles | 5 edges for all 788 completions on R28's routed netlist; the RTL and synthesized netlist in every CI run | `make check-latency-final`; `make check-latency` in `make ci` |
| Static IR drop | 3% (0.5% slice, 2.5% top) | slice R28 0.40% and 0.35%; top R29 1.20% on both rails; sum 1.60% (VDD) and 1.55% (VSS) | `signoff` ir, `make check-ir-sum` (`runs/flat_timing_r29_l14.txt`) |
| Late change, slack kept at SS | 100 ps on E3 to E4 and the increment loop | R28: 555.6 ps and 117.4 ps, the loop timed through the forwarding registers too | `make check-late-change` |
| Coverage | 90% of lines and branches | slice R28 100% and 100%; top R29 99.6% and 99.3%; ECO configuration L14 100% of 607 lines and 248 branches | `signoff` coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | slice R28 28 of 30 and 19 of 20; top R29 28 of 30 and 18 of 20; ECO configuration L14 28 of 30 and 19 of 20 | `signoff` mutants |
| Bench run time | all runs under 40 s | slice 2.5 s, top 25.4 s, ECO slice 4.6 s, top on L14 17.7 s of RTL simulation | `signoff` bench |
| Reset, four-state | no unknown control output | none, both levels, RTL and netlists (R28's and R29's synthesis); none on the patched slice's synthesized netlist | `make check-reset-x`, `make late-reset-x` |
| Scan chains | every chain shifts | slice R28: 8 chains (845 x 6, 841 and 242 flops) pass; top R29, flat with the slice netlist in all four places: 8 chains of 4,273 to 1,291 flops pass | `make check-scan-shift-final` |
| Power, workload | none stated | slice R28 51.4 mW at TT; top R29 219.2 mW with each slice at its own figure; L14 51.4 mW, R29 on L14 219.5 mW | `signoff` power |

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
| `make release` | the release bars (`signoff run ... --release`) of the four configurations, each in a run of its own, after the record of `make signoff` is committed; `RELEASE_CONFIGS` names fewer and `RELEASE_JOBS` sets the cores of each run (not yet run on the builds of record) |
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

- The seventh `make signoff` ended with one part failing,
  `make check-lib-arcs` on L14, and with the ECO's utilization reported
  OPEN (54.4% against 54.0%; R28 reads 53.7%). The ECO adds 1,806 cells,
  412 of them split buffers that keep the new inputs off the frozen
  fanout-tree roots, and removes 752. Its boundary arcs moved by up to
  20.86 ps, within every port budget, which flat timing with L14 judges
  (`runs/eco_l14.txt`, `signoff/pending`). Three ECO builds have been
  judged by `signoff` (L9, L11, L14); L14 is the first to pass it.
- `make release` has not been run on R28, R29 and L14, so release 1.0 is
  not declared. `signoff` refuses `--release` in a run that writes the
  record (`--record`), since the release bars compare the figures with the
  committed record; `make signoff` therefore records only, and
  `make release` runs the release bars of the four configurations, each in
  a run of its own, once the record is committed.
- The long-net split of e4371de routed clean at both levels. The slice's
  ECO round runs for hold under its 3 ps margin; on R20 and R21 it took 46
  to 47 minutes for one delay cell, since its route passes over the whole
  die.
- The routed ECO round's route made 88 markers at 30% of its first pass on
  R20 in every run and on R21 (6830594), from a route of three nets; they cleared after seven
  passes, but their cause is not found.
- The V1.M1.EN.1 markers of R7 and R9 (router vias at the end of the clock
  gates' 18 nm `SE` and `ENA` pins) did not appear in sign-off's DRC of
  R10, R21 or R22 (6830594); their cause in the router is not removed.
- The top's own logic is 17,765 cells at synthesis (R29) against the
  estimate of 14,000, mostly the eight link buffers.
- Mutants that survive the benches: in the slice, the full flag of the ring
  request FIFO (a node writes it only when no access is outstanding), the
  sweep-done flag of one bank (READY is the AND of all four), and the reset of
  a matcher bypass register (R28); in the top (R29), a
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
