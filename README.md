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

The routed top of run R9 (`runs/runs.rst`): the four slices in grey, the
spine between them with its trace buffer macros in the north, and the M8 and
M9 supply mesh over the whole die.

## Status

The design is **not signed off**. Both levels have been taken through the
first full pass: clock trees, global and detailed routing, fill, GDS, views
and a whole run of `signoff`. The slice of that pass (R7) passes 24 checks
and leaves IR drop, DRC, setup slack and slew open. The top (R9), built on
R7's views, passes 21 checks and leaves IR drop, DRC, hold (0.5 ps), slew,
the RTL comparison (recoded state machines) and levels open; its gate
simulation failed on a fault of the bench, which is fixed and then passed.
Every miss stands in `signoff/pending` with its figure and cause, and the
list below names the rest.

The first pass was built from the RTL before RTL freeze. A slice on the
committed grid (R8) was routed to 90 router markers before its stage
time-out, so the committed flow has not yet been run to GDS in one piece;
`make signoff` does that, and its failures are the next work.

## RTL freeze

The RTL is frozen at commit 610cfeb, which fixed the ring node's answer to
a second access (found by the bench run `second_access`). Any later RTL
change needs a reason from a report, a review or a failing test, written in
its commit.

## Outline

The routed slice of R7 holds 5,123.9 um2 of cells and taps and 1,685.4 um2
of SRAM, 6,809.3 um2 in all. At 54% utilization and 1.6 tall to wide, with
the present core margins, that gives the outline below
(`scripts/check_floorplan.tcl` on R7's final database).

| Level | Trial die (built) | Proposed die |
|---|---|---|
| slice | 81.432 x 130.410 um (67.5% utilization) | 90.990 x 145.260 um, core 88.830 x 142.020 um (54.0%) |
| top | 208.872 x 272.160 um | 227.988 x 301.860 um |

The top keeps its margins, spine width (39.960 um) and channel
(3.510 um) around the larger slices.

## Targets and measured results

The targets are the specification's. Each figure names the run that made it
(`runs/runs.rst`) and the commit it was made at or over.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, signed off | 0 ps, with 5% OCV, 35 ps uncertainty | slice -15.3 ps (open); top +27.5 ps | `signoff` on R7 and R9 at f433ea1 |
| Hold, signed off | 0 ps | slice +5.5 ps; top -0.5 ps on one endpoint (open) | same runs |
| Flat timing, four placements | no negative slack | `func`: setup +20.8 ps at SS, hold -12.1 ps at FF on 454 endpoints (open); `shift`: untimed behind clock gates (open); slices' clock 35.3 ps from the top's own, against 30 ps (open) | `make flat-timing` on R9 with R7 (`runs/flat_timing_r9.txt`) |
| Slice size | about 26,000 cells | 25,517 logic cells at synthesis, 6 classes; 31,430 routed | `signoff` size on R7 |
| Top's own size | about 14,000 cells | 17,773 cells at synthesis; 27,766 placed with taps, tree and repair | R9 |
| SLVT share | at most 25% of cells | slice 1.5%, top 0.0% | R7, R9 |
| Slice outline | 1.6 tall to wide | 81.432 x 130.410 um die, 1.6015 | R7 |
| Slice utilization | 54% | 67.5% routed on the trial core (open) | R7 |
| Channels between slices | at most 12 um | 3.51 um | R9 |
| Completions per cycle | at least 2.0 | slice 2.000, top 2.000 (slowest slice) | `signoff` bench at 610cfeb |
| Latency, slice pins to counter | within 6 cycles | 5 edges for all 788 completions, RTL, synthesized and routed netlist | `make check-latency` (in CI since 82ce2da) |
| Static IR drop | 3% (0.5% slice, 2.5% top) | slice 1.79%, top 4.68% VDD and 6.57% VSS (open); sum 6.5% and 8.2% (`make check-ir-sum`) | `signoff` ir on R7 and R9 |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.6% and 99.3% | `signoff` coverage at 610cfeb |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30 and 19 of 20 (610cfeb), top 28 of 30 and 17 of 20 (f433ea1) | `signoff` mutants |
| Bench run time | all runs under 40 s | slice 3.3 s, top 24 s of simulation | `signoff` bench at 29bffe6 |
| Reset, four-state | no unknown control output | none, both levels, RTL and netlist | `make check-reset-x` at de28de8 |
| Scan chains | every chain shifts | slice routed: 8 chains pass; top routed, flat with the slice netlist in all four places: 8 chains of 4,273 to 1,284 flops pass | `scan_shift_sim` on R7 and on R9 (`runs/scan_shift_r9.txt`) |
| Power, slice workload | none stated | 51.2 mW at TT | `signoff` power on R7 |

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

- The committed flow has not been run to GDS in one piece. Its slice grid
  (M2 rails, M5 pairs every 2.7 um) was routed to 90 router markers and then
  stopped (R8), so the IR fix it carries is unmeasured; `make signoff` is the
  next run.
- Slice IR drop 1.79% against 0.5% on R7, from the M1 rails alone; the grid
  is changed but not yet measured.
- Slice DRC on R7: 17 V1.M1.EN.1 markers on the `SE` and `ENA` pins of the
  clock gates and 71 V1.S.3 markers under the old grid's strap columns, in
  the 36 of 126 windows that the deck sampled.
- Slice setup at SS -15.3 ps and 114 slew misses on R7. The ECO stage finds
  36 threshold-voltage swaps that would give +15.7 ps, but a swap drops the
  wires of the cell's nets in this OpenROAD and routing them again in one
  session failed, so the swaps are reported and not applied
  (`make check-eco` fails).
- The increment loop keeps 25.7 ps at SS on R7, against the 100 ps that the
  late change needs (`make check-late-change`).
- Slice utilization 67.5% on the trial core against 54%; the proposed outline
  is above and is taken by the next pass.
- Top IR drop 4.68% (VDD) and 6.57% (VSS) against 2.5% on R9: a third of
  the VSS bump pads covered no VSS strap with M9 pairs every 21.6 um. The
  pitch is now 10.8 um, not yet measured; the sum over both levels is over
  3% on both rails.
- Top hold at FF -0.5 ps on one endpoint (`scan_in[0]` into `u_slice2`), 4
  slew misses on routed scan wires, and the same two V1 DRC classes as the
  slice.
- The top's RTL comparison fails on `ring_out_ready`: synthesis recoded the
  state machines of the ring root and the top's register block, so three
  ring-clock registers have no partner in the RTL. Synthesis must keep their
  encoding in the next pass.
- The top's gate simulation failed on R9 because the bench judged
  `ring_out_valid` in the first ring cycles after time 0, before the
  synchronous reset had reached it; the bench now counts both resets as
  falling at time 0, and the gate simulation on R9 then passed (14 of 14).
- Flat timing in `shift` fails by construction of the timer: OpenSTA cuts
  the clock through every clock gate whose `SE` is held at 1, which leaves
  15,411 endpoints untimed. Those paths are timed in `func`, and each
  level's `signoff` run times `shift` itself.
- The top's own logic is 17,773 cells against the estimate of 14,000, mostly
  the eight link buffers.
- Mutants that survive the benches: in the slice, the full flag of the ring
  request FIFO (a node writes it only when no access is outstanding), the
  sweep-done flag of one bank (READY is the AND of all four), and the reset of
  a matcher bypass register; in the top (`signoff` mutants over f433ea1), a
  synchronizer first stage of one slice's request FIFO, a forwarding
  register bit and the forwarding select of one bank, bit 11 of a bank's
  wait counter (an access there waits at most six cycles), and the root's
  marker timing.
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
