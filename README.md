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

The routed top of run R11 (`runs/runs.rst`): the four slices in grey, the
spine between them with its trace buffer macros in the north, and the M8 and
M9 supply mesh over the whole die.

## Status

The slice is **signed off**; the cluster is **not**. The committed flow has
taken both levels from RTL to GDS and views by `make`, at the 54% outline: the
slice first (R10), then the top on R10's routed views (R11). The slice's whole
`signoff` run on R10 ends `SIGNOFF PASS` with 28 checks passed. The top's
sign-off on R11, in the runs listed in `runs/signoff_trout_top.txt`, which
together ran every check, misses three: IR drop (3.73% on VDD and 3.41% on VSS
against its 2.5%), hold at FF (-3.3 ps on 17 tap inputs into `u_slice3`) and
slew at SS (6 pins, the drivers of the `slice_time` bus). Every miss stands in
`signoff/pending` with its figure and cause, and the list below names the
rest.

`make signoff` has not been run from a clean checkout in one piece: the
runs above were made stage by stage from this checkout, and R11's routed
database (`5_2_route.odb`) was deleted by a second `make` started by
mistake, after the later stages had been built from it
(`runs/second_pass.rst`, section 3).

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
(`runs/runs.rst`, `runs/second_pass.rst`) and the commit it was made at or
over. R10 and R11 are the slice and the top of the committed flow at the 54%
outline; the slice's sign-off is the whole run at 4e197ce's sources
(`runs/signoff_trout_slice.txt`), the top's are the runs listed in
`runs/signoff_trout_top.txt`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, signed off | 0 ps, with 5% OCV, 35 ps uncertainty | slice +10.2 ps; top +28.7 ps | `signoff` on R10 and R11 |
| Hold, signed off | 0 ps | slice +2.6 ps at FF; top -3.3 ps at FF on 17 tap inputs into `u_slice3` (open) | same runs |
| Flat timing, four placements | no negative slack | `func`: setup +15.7 ps at SS; hold -6.9 ps at SS on 73 endpoints and -18.2 ps at FF on 380, from top inputs into the slices (open); `shift` now timed: the same hold misses (open); slices' clock 21.8 ps (SS) and 18.7 ps (FF) from the top's own, against 30 ps | `make flat-timing` on R11 with R10 (`runs/flat_timing_r11.txt`) |
| Slice size | about 26,000 cells | 25,555 logic cells at synthesis; 31,258 routed | R10 |
| Top's own size | about 14,000 cells | 17,716 logic cells at synthesis; 26,961 routed with taps, tree and repair | R11 |
| SLVT share | at most 25% of cells | slice 1.0% (315 cells), top 7 cells | R10, R11 |
| Slice outline | 1.6 tall to wide | 90.936 x 145.530 um die, 1.6004 | R10 |
| Slice utilization | 54% | 53.8% routed | R10 |
| Channels between slices | at most 12 um | 3.51 um | R11 |
| Completions per cycle | at least 2.0 | slice 2.000, top 2.000 (slowest slice) | `signoff` bench on R10 and at 499d04b |
| Latency, slice pins to counter | within 6 cycles | 5 edges for all 788 completions, RTL, synthesized and routed netlist | `make check-latency-final` on R10 (in CI since 82ce2da) |
| Static IR drop | 3% (0.5% slice, 2.5% top) | slice 0.42%; top 3.73% on VDD and 3.41% on VSS (open); sum 4.16% and 3.77% (open) | `signoff` ir on R10 and R11, `make check-ir-sum` |
| Late change, slack kept at SS | 100 ps on E3 to E4 and the increment loop | 556.5 ps and 24.6 ps (open) | `make check-late-change` on R10 |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.6% and 99.3% | `signoff` coverage on R10 and over 2a5d4d0 |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30 and 19 of 20, top 28 of 30 and 18 of 20 | `signoff` mutants, same runs |
| Bench run time | all runs under 40 s | slice 3.2 s, top 19.9 s of simulation | same runs |
| Reset, four-state | no unknown control output | none, both levels, RTL and netlist | `make check-reset-x` in CI at 499d04b |
| Scan chains | every chain shifts | slice routed: 8 chains pass; top routed, flat with the slice netlist in all four places: 8 chains of 4,273 to 1,291 flops pass | `scan_shift_sim` on R10 and R11 (`runs/scan_shift_r11.txt`) | `scan_shift_sim` on R10 and R11 |
| Power, workload | none stated | slice 51.1 mW at TT; top 217.9 mW with each slice at its own 51.06 mW | `signoff` power on R10 and R11 |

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
| `make ci` | the landing checks (the test command): function, coverage and mutants at both levels, the slice flow through placement with its checks, early sign-off of both levels, the reset and latency simulations, and the bad inputs of the own checks |
| `make gds`, `make views` | both levels to GDS and views, into `build/trout_slice` and `build/trout_top` |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of each level in `build/handoff/LEVEL/` |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs, then the routed floorplan, reset, scan, latency, flat timing and IR sum checks |
| `make flat-timing` | flat timing of the cluster with each slice copy's parasitics, at SS and FF, in `func` and `shift` |
| `make check-floorplan-final`, `make check-latency`, `make check-ir-sum` | routed utilization, outline, channels, SLVT share and scan; the six-cycle latency; the IR sum of both levels |
| `make check-late-change`, `make check-eco` | the slack kept for the late change on the routed slice; the routed setup slack of each level after the ECO stage's threshold-voltage swaps |
| `make bump-sources`, `make check-bump-sources` | write the top's IR feed points under the bump pads into its sign-off configuration from its power grid; check that the committed points match the grid (run by `make signoff` before the top's sign-off) |
| `make check-reset-x`, `make check-scan-shift-final` | the four-state reset and the scan shift simulations |
| `make test-bench-cases` | each planted RTL bug of `tests/cases` must fail its bench |
| `signoff run signoff/trout_slice.toml` | the sign-off of the slice (and likewise the top) |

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

## Open items

- Top IR drop on R11: 3.73% on VDD and 3.41% on VSS against 2.5%, worst
  inside the slices farthest from the pads; the sum over both levels is
  4.16% and 3.77% against 3% (`make check-ir-sum`).
- Top hold at FF on R11: -3.3 ps on 17 tap inputs into `u_slice3`, and 6
  slew misses at SS on the drivers of the `slice_time` bus to all four
  slices. The ECO stage adds no buffers.
- Flat timing of R11 with R10: hold misses on paths from the top's tap
  inputs into the slices, -6.9 ps at SS (73 endpoints) and -18.2 ps at FF
  (380), in `func` and `shift` alike (`u_slice3`, whose clock comes 7 ps
  after the other slices', has the worst). The top's own sign-off on the
  slice views reads the same paths about 15 ps better.
- The late change: the increment loop keeps 24.6 ps at SS on R10 against
  100 ps. An ECO that keeps 100 ps at the histogram SRAMs' clock pins gave
  117.1 ps in a trial, but it changes the slice's views, so it waits for
  the next pass of both levels (`runs/second_pass.rst`, section 2).
- The ECO stage makes threshold-voltage swaps only; hold, slew and load
  misses on a routed level need buffers, which it does not add.
- R11's routed database `5_2_route.odb` was deleted (see Status), so a
  `make` of the top redoes its detailed route; `make signoff` from a clean
  checkout has not been run in one piece.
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
