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

![Placed top: four slices around the spine](runs/place_trout_top.png)

The placed top of run R5 (`runs/runs.rst`): the four slices in grey, the
spine with its trace buffer macros between them.

## Status

The design is **not signed off**. The RTL, testbench, constraints and the
flow through placement are in place at both levels. The back-end stages
(clock tree, global and detailed routing, fill, GDS and views) are written
and in development: the slice has been taken through its clock tree and
global routing, no level has been routed to GDS yet, and the whole sign-off
run has not been made. Open items stand in `signoff/pending` and in the list
below.

## Targets and measured results

The targets are the specification's. Each figure names the run that made it
(`runs/runs.rst`) and the commit it was made at or over.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, placed (trial) | worst setup slack at least -62 ps | slice -0.2 ps, top +130.9 ps | R6 at e76bdfa, R5 over 2eba55b |
| Core clock at SS, signed off | 0 ps, with 5% OCV, 35 ps uncertainty | not yet routed | |
| Hold at FF | 0 ps | not yet (no clock tree) | |
| Slice size | about 26,000 cells | 25,533 cells at synthesis, 6 classes | R4 over 2eba55b |
| Top's own size | about 14,000 cells | 17,773 cells at synthesis | R5 over 2eba55b |
| SLVT share | at most 25% of cells | slice 0.4%, top 0.0% | R4, R5 |
| Slice outline | 1.6 tall to wide | 81.432 x 130.410 um die, 1.6015 | R6 |
| Slice utilization | 54% | 63.4% placed on the trial core (open) | R6 |
| Channels between slices | at most 12 um | 3.51 um | R5 |
| Completions per cycle | at least 2.0 | slice 2.000, top 2.000 (slowest slice) | `signoff` bench at 2eba55b and b5c43f6 |
| Latency, slice pins to counter | within 6 cycles | 5 edges by construction (E0 to E5); not yet measured by a script | |
| Static IR drop | 3% (0.5% slice, 2.5% top) | not yet run | |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 93.3% and 90.0%, top 90.0% and 80.0% | `signoff` mutants at d2b0e72 and b5c43f6 |
| Bench run time | all runs under 40 s | slice 2.9 s, top 54 to 68 s (open) | `signoff` bench at d2b0e72 and b5c43f6 |
| Reset, four-state | no unknown control output | none, both levels, RTL and netlist | `make check-reset-x` at de28de8 |
| Scan chains | every chain shifts | slice: 8 chains, 845 to 239 flops, pass | `scan_shift_sim` over e76bdfa |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. It also needs Yosys (with `read_slang`),
OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Nothing of
the kit is copied into the repository.

## Use

| Command | Effect |
|---|---|
| `make ci` | the landing checks (the test command): function checks and mutants at both levels, the slice flow through placement with its checks, early sign-off of both levels, the reset simulation |
| `make slice-place` | the slice through placement, into `build/trout_slice` |
| `make slice-gds`, `make slice-views` | the slice's back end, in development |
| `make top-place` | the top through placement on the routed slice's views (in development) |
| `make check-floorplan` | the placed levels against the floorplan and scan targets |
| `make check-reset-x`, `make check-scan-shift` | the four-state reset and scan shift simulations |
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

- The slice fills 63.4% of the trial core against 54%. The outline is derived
  again from the routed area of the first full pass.
- The top's own logic is 17,773 cells against the estimate of 14,000, mostly
  the eight link buffers.
- No clock tree, routing, GDS or whole sign-off run yet, so hold, IR drop,
  DRC, LVS and flat timing are unmeasured.
- The six-cycle latency and the flat timing of the cluster have no script
  yet.
- The top's seven bench runs take 54 to 68 s together, over the 40 s that keeps
  gate simulation and mutants quick.
- Mutants that survive the benches (named by `signoff`, each without a test
  that catches it yet): in the slice, the full flag of the ring request FIFO
  (one access at a time never fills it), the sweep-done flag of one bank, an
  access arriving while the previous answer is delivered, and the reset of a
  matcher bypass register; in the top, a synchronizer stage and a tap QoS bit
  of one slice, one threshold bit, the BUSY time-out counter and a forwarding
  select of one bank, and the root's marker timing.
- The benches cannot see the cycle in which a register write lands, so a
  W1C clear against a hardware set in that same cycle is not tested at the
  pins; the status bits that stay set under a continuous set are.
- Counter wrap at 2^32 and the saturation of window counts are out of reach
  of short runs and are not tested.
